"""Hand-off views of smu"""

import argparse
import os
import re
import sys

VIEWS = ["smu.gds", "smu.lef", "smu_slow.lib", "smu_fast.lib", "smu_typ.lib", "smu.v", "smu_slow.spef",
         "smu_fast.spef", "smu_typ.spef", "smu_func.sdc", "smu_shift.sdc", "pin_order.txt"]
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNER_VOLTAGE = {"slow": 1.08, "fast": 1.32, "typ": 1.20}
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88}
DBU = 1000
problems = []


def log(message):
    print(f"check_handoff: {message}", flush=True)


def fail(message):
    problems.append(message)
    print(f"  miss: {message}", flush=True)


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError as error:
        print(f"ERROR check_handoff: cannot read {path}: {error}", flush=True)
        sys.exit(1)


def dbu(text):
    return round(float(text) * DBU)


# Read layer direction, width and minimum spacing from the technology LEF
def read_tech(path):
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1\b", read(path), re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        spacing = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body, re.S) or \
            re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"vertical": "VERTICAL" in re.search(r"DIRECTION\s+(\w+)", body).group(1),
                        "width": dbu(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1)),
                        "spacing": dbu(spacing.group(1))}
    return layers


# Read the die, the SRAM boxes and the reserved-track rule from the floorplan
def read_floorplan(folder, sram_lefs):
    data = read(os.path.join(folder, "floorplan_data.tcl"))
    die = [dbu(value) for value in re.search(r"floorplan_die\s+\{([^}]*)\}", data).group(1).split()]
    sizes = {}
    for path in sram_lefs:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path), re.S):
            sizes[name] = (dbu(width), dbu(height))
    srams = []
    for master, x, y, orient in re.findall(r"\{\w+ \d+ (\S+) ([\d.]+) ([\d.]+) (\w+)\}", data):
        width, height = sizes[master][::-1] if orient in ("R90", "R270", "MXR90", "MYR90") else sizes[master]
        srams.append((dbu(x), dbu(y), dbu(x) + width, dbu(y) + height))
    every = int(re.search(r"reserved_every\s+(\d+)", data).group(1))
    origin = dbu(re.search(r"reserved_origin\s+([-\d.]+)", data).group(1))
    tracks = {}
    for name, x_offset, x_pitch, y_offset, y_pitch in re.findall(
            r"make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)",
            read(os.path.join(folder, "tracks.tcl"))):
        tracks[name] = {"x": (dbu(x_offset), dbu(x_pitch)), "y": (dbu(y_offset), dbu(y_pitch))}
    return die, srams, every, origin, tracks


# Return the reserved track centres of a layer and the spans open on each
def reserved_tracks(name, layer, die, srams, every, origin, tracks):
    axis = "x" if layer["vertical"] else "y"
    offset, pitch = tracks[name][axis]
    low, high = (die[0], die[2]) if layer["vertical"] else (die[1], die[3])
    along = (die[1], die[3]) if layer["vertical"] else (die[0], die[2])
    half = layer["width"] // 2
    open_spans = {}
    for position in range(offset, high, pitch):
        if position <= low or (position - origin) % (pitch * every):
            continue
        spans = [along]
        # Close a Metal4 track over each SRAM its wire would overlap
        if name == "Metal4":
            for box in srams:
                if position + half <= box[0] or position - half >= box[2]:
                    continue
                spans = [piece for start, end in spans
                         for piece in ((start, min(end, box[1])), (max(start, box[3]), end)) if piece[0] < piece[1]]
        open_spans[position] = spans
    return open_spans


# Parse the macro's size, pins and obstructions
def read_lef(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *[dbu(value) for value in words[1:5]]))
        pins[name] = {"use": use.group(1) if use else None, "rects": rects}
    obs = {}
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obs.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            obs[layer].append(tuple(dbu(value) for value in words[1:5]))
    return (tuple(dbu(value) for value in size.groups()) if size else None), pins, (obs if block else None)


# Return the merged intervals of a list
def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


# Check that the obstructions leave open only reserved tracks and pin access on sampled lines
def check_cover(name, layer, rects, die, openings):
    vertical = layer["vertical"]
    across = (die[1], die[3]) if vertical else (die[0], die[2])
    lines = [across[0] + 3217 + 10000 * k for k in range((across[1] - across[0]) // 10000)]
    lines += [(box[1] + box[3]) // 2 if vertical else (box[0] + box[2]) // 2 for box in openings]
    low, high = (die[0], die[2]) if vertical else (die[1], die[3])
    gaps = 0
    for line in sorted(set(lines)):
        cut = [(r[0], r[2]) if vertical else (r[1], r[3]) for r in rects
               if (r[1] <= line <= r[3] if vertical else r[0] <= line <= r[2])]
        allowed = merge([(o[0], o[2]) if vertical else (o[1], o[3]) for o in openings
                         if (o[1] <= line <= o[3] if vertical else o[0] <= line <= o[2])])
        reach = low
        for start, end in merge(cut) + [[high, high]]:
            if start > reach and not any(a <= reach and start <= b for a, b in allowed):
                gaps += 1
                if gaps <= 3:
                    fail(f"{name} has no obstruction from {reach / DBU:.3f} to {start / DBU:.3f} um "
                         f"at {'y' if vertical else 'x'} = {line / DBU:.3f} um")
            reach = max(reach, end)
    if gaps > 3:
        fail(f"{name} has {gaps - 3} more openings beside no reserved track or pin")
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--floorplan-dir", required=True, help="folder with floorplan_data.tcl and tracks.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sram-lef", action="append", default=[])
    args = parser.parse_args()
    tech = read_tech(args.tech_lef)
    die, srams, every, origin, tracks = read_floorplan(args.floorplan_dir, args.sram_lef)
    pin_order = [line.split() for line in read(os.path.join(args.floorplan_dir, "pin_order.txt")).splitlines()
                 if line.strip() and not line.startswith("#")]
    signal_pins = {words[2]: words[3] for words in pin_order}
    log(f"{len(signal_pins)} signal pins in the pin order, die {die[2] / DBU} x {die[3] / DBU} um, {len(srams)} SRAMs")

    # Check that every view is there
    for view in VIEWS:
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{view} is missing or empty")
    log(f"{len(VIEWS)} views looked for in {args.dir}")
    if problems:
        return finish()

    # Check the LEF's size and pins
    size, pins, obs = read_lef(os.path.join(args.dir, "smu.lef"))
    if size != (die[2] - die[0], die[3] - die[1]):
        fail(f"LEF SIZE {size} is not the die's")
    for pin, layer in signal_pins.items():
        if pin not in pins or not any(rect[0] == layer for rect in pins[pin]["rects"]):
            fail(f"LEF pin {pin} missing or without a {layer} shape")
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        rects = pins.get(pin, {}).get("rects", [])
        if pins.get(pin, {}).get("use") != use or not rects or \
                any(r[0] != "TopMetal1" or r[4] - r[2] <= r[3] - r[1] for r in rects):
            fail(f"LEF pin {pin} is not USE {use} on vertical TopMetal1 straps")
    extra = set(pins) - set(signal_pins) - {"VDD", "VSS"}
    if extra:
        fail(f"LEF has pins outside the pin order: {sorted(extra)[:5]}")
    log(f"LEF size {size[0] / DBU} x {size[1] / DBU} um, {len(pins)} pins, "
        f"{len(pins.get('VDD', {}).get('rects', []))} VDD and {len(pins.get('VSS', {}).get('rects', []))} VSS straps")

    # Check the obstructions and the reserved tracks
    if obs is None:
        fail("LEF has no OBS section")
        obs = {}
    for name in OBS_LAYERS:
        if not obs.get(name):
            fail(f"LEF has no obstruction on {name}")
    if "TopMetal2" in obs:
        fail("LEF obstructs TopMetal2, where the chip's grid runs")
    for name in ("Metal4", "Metal5"):
        layer = tech[name]
        near = layer["width"] // 2 + layer["spacing"]
        open_spans = reserved_tracks(name, layer, die, srams, every, origin, tracks)
        period = tracks[name]["x" if layer["vertical"] else "y"][1] * every
        first = min(open_spans)
        covered = 0
        for rect in obs.get(name, []):
            low, high, start, end = (rect[0], rect[2], rect[1], rect[3]) if layer["vertical"] else \
                (rect[1], rect[3], rect[0], rect[2])
            track = first + max(0, -(-(low - near + 1 - first) // period)) * period
            while track < high + near and track in open_spans:
                if any(start < span_end and span_start < end for span_start, span_end in open_spans[track]):
                    covered += 1
                    if covered <= 3:
                        fail(f"{name} obstruction {[value / DBU for value in rect]} covers the reserved track at "
                             f"{track / DBU:.3f} um")
                track += period
        openings = [(t - near, s, t + near, e) if layer["vertical"] else (s, t - near, e, t + near)
                    for t, spans in open_spans.items() for s, e in spans]
        gaps = check_cover(name, layer, obs.get(name, []), die, openings)
        log(f"{name}: {len(obs.get(name, []))} obstructions, {len(open_spans)} reserved tracks every {period / DBU} um "
            f"from {first / DBU} um kept {near / DBU} um clear, {covered} covered, {gaps} other openings")
    for name in ("Metal1", "Metal2", "Metal3", "TopMetal1"):
        openings = [(r[1] - tech[name]["spacing"], r[2] - tech[name]["spacing"], r[3] + tech[name]["spacing"],
                     r[4] + tech[name]["spacing"]) for pin in pins.values() for r in pin["rects"] if r[0] == name]
        gaps = check_cover(name, tech[name], obs.get(name, []), die, openings)
        log(f"{name}: {len(obs.get(name, []))} obstructions, {gaps} openings beside no pin")

    # Check each corner's timing model
    for corner, voltage in CORNER_VOLTAGE.items():
        text = read(os.path.join(args.dir, f"smu_{corner}.lib"))
        names = set(re.findall(r'\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not re.search(r'\bcell\s*\(\s*"?smu"?\s*\)', text):
            fail(f"smu_{corner}.lib has no cell smu")
        missing = [pin for pin in signal_pins if pin not in names]
        if missing:
            fail(f"smu_{corner}.lib lacks {len(missing)} pins, such as {missing[:3]}")
        if not nominal or abs(float(nominal.group(1)) - voltage) > 0.005:
            fail(f"smu_{corner}.lib is not at {voltage} V")
        arcs = {kind: len(re.findall(rf"timing_type\s*:\s*{kind}\b", text)) for kind in ("setup_rising", "hold_rising",
                                                                                      "rising_edge")}
        if not all(arcs.values()):
            fail(f"smu_{corner}.lib lacks an arc kind: {arcs}")
        log(f"smu_{corner}.lib: {len(signal_pins) - len(missing)} of {len(signal_pins)} pins, arcs {arcs}")

    # Check each corner's parasitics and their scale against the typical corner
    totals = {}
    for corner in CORNER_VOLTAGE:
        nets = 0
        total = 0.0
        design = None
        with open(os.path.join(args.dir, f"smu_{corner}.spef"), errors="replace") as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    nets += 1
                    total += float(line.split()[2])
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
        if nets == 0 or design != "smu":
            fail(f"smu_{corner}.spef has {nets} *D_NET entries for design {design}")
        totals[corner] = total
        log(f"smu_{corner}.spef: {nets} nets, {total:.3f} pF in all")
    for corner, scale in CAPACITANCE_SCALE.items():
        if totals["typ"] <= 0 or abs(totals[corner] / totals["typ"] - scale) > 0.005:
            fail(f"smu_{corner}.spef holds {totals[corner]:.3f} pF, not {scale} x the typical {totals['typ']:.3f} pF")
    return finish()


def finish():
    if problems:
        print(f"FAIL check_handoff: {len(problems)} problems", flush=True)
        return 1
    print("PASS check_handoff: every view is there and complete", flush=True)
    return 0


sys.exit(main())
