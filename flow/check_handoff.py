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
EDGES = {"S": "south", "N": "north", "W": "west", "E": "east"}
MODES = ["func", "shift"]
EXCEPTIONS = ["set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"]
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
    table = {name: (side, layer, dbu(x), dbu(y)) for name, side, layer, x, y in
             re.findall(r"^\s*\{\{(\S+)\}\s+([SNWE])\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\}", data, re.M)}
    every = int(re.search(r"reserved_every\s+(\d+)", data).group(1))
    origin = dbu(re.search(r"reserved_origin\s+([-\d.]+)", data).group(1))
    tracks = {}
    for name, x_offset, x_pitch, y_offset, y_pitch in re.findall(
            r"make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)",
            read(os.path.join(folder, "tracks.tcl"))):
        tracks[name] = {"x": (dbu(x_offset), dbu(x_pitch)), "y": (dbu(y_offset), dbu(y_pitch))}
    return die, srams, every, origin, tracks, table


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
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        antenna = {}
        for kind, value, layer_name in re.findall(r"^\s*ANTENNA(PARTIALMETALAREA|DIFFAREA|GATEAREA)\s+([\d.]+)"
                                                  r"(?:\s+LAYER\s+(\w+))?\s*;", body, re.M):
            antenna[kind] = (float(value), layer_name)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *[dbu(value) for value in words[1:5]]))
        pins[name] = {"use": use.group(1) if use else None, "rects": rects, "antenna": antenna,
                      "direction": direction.group(1) if direction else None}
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


# Parse the hand-off pin order: pin, edge, layer and position in each line
def read_pin_order(path):
    order = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in EDGES.values() or not re.fullmatch(r"-?\d+(\.\d+)?", words[3]):
            fail(f"pin_order.txt line {number} is not 'pin edge layer position': {line.strip()}")
            continue
        order.append((words[0], words[1], words[2], dbu(words[3]), number))
    return order


# Return the edge that a pin rectangle touches and its centre along that edge
def pin_edge(rect, die):
    _, x0, y0, x1, y1 = rect
    if y0 == die[1]:
        return "south", (x0 + x1) // 2 - die[0]
    if y1 == die[3]:
        return "north", (x0 + x1) // 2 - die[0]
    if x0 == die[0]:
        return "west", (y0 + y1) // 2 - die[1]
    if x1 == die[2]:
        return "east", (y0 + y1) // 2 - die[1]
    return None, None


# Parse the netlist's ports of module smu and their directions
def read_netlist_ports(path):
    ports = {}
    module = None
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        print(f"ERROR check_handoff: cannot read {path}: {error}", flush=True)
        sys.exit(1)
    with stream:
        for line in stream:
            start = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if start and module is None:
                module = start.group(1)
                continue
            port = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire\b|endmodule\b|\S+\s+\S+\s*\()", line):
                break
    return module, ports


# Parse the Liberty pins of cell smu and their directions
def read_liberty_pins(text):
    return dict(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))


# Return each command of an SDC text with its first line number, joined across braces and brackets
def sdc_commands(text):
    commands = []
    lines = text.splitlines()
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth == 0:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            commands.append([number, line])
        else:
            commands[-1][1] += " " + line
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
    return commands, lines


# Check a hand-off SDC that must stand alone, against its committed source
def check_sdc(mode, text, committed, pin_names):
    found = 0
    if "at_mean_arrival" in text:
        fail(f"smu_{mode}.sdc calls at_mean_arrival, a helper of the sign-off installation")
        found += 1
    commands, lines = sdc_commands(text)
    for number, command in commands:
        words = command.split()
        if words[0] == "source":
            fail(f"smu_{mode}.sdc line {number} sources {words[1] if len(words) > 1 else 'a file'}")
            found += 1
        if words[0] in EXCEPTIONS and (number < 2 or not lines[number - 2].lstrip().startswith("#")):
            fail(f"smu_{mode}.sdc line {number}: {words[0]} has no reason in a comment right above it")
            found += 1
        if words[0] in ("set_input_delay", "set_output_delay"):
            if "{*}" in command or "-reference_pin" in command or \
                    not re.search(r"-clock\s+\w+", command) or \
                    not re.search(r"(^|\s)-?\d+(\.\d+)?(\s|$)", command):
                fail(f"smu_{mode}.sdc line {number}: {words[0]} without a clock and a number")
                found += 1
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", command):
            for name in group.strip("{}").split():
                bus = re.escape(name).replace(r"\*", ".*").replace(r"\?", ".")
                if not any(re.fullmatch(rf"{bus}(\[\d+\])?", pin) for pin in pin_names):
                    fail(f"smu_{mode}.sdc line {number} names port {name}, which the LEF does not have")
                    found += 1
    # Keep the committed comments and every command that sets no port budget
    kept = [line.strip() for line in committed.splitlines() if line.strip().startswith("#")]
    kept += [command for _, command in sdc_commands(committed)[0]
             if command.split()[0] not in ("source", "set_input_delay", "set_output_delay")
             and "at_mean_arrival" not in command]
    stripped = {line.strip() for line in lines} | {command for _, command in commands}
    for line in kept:
        if line not in stripped:
            fail(f"smu_{mode}.sdc lacks the committed line '{line[:70]}'")
            found += 1
            break
    delays = [command for _, command in commands if command.split()[0] in ("set_input_delay", "set_output_delay")]
    committed_delays = [command for _, command in sdc_commands(committed)[0]
                        if command.split()[0] in ("set_input_delay", "set_output_delay")]
    if len(delays) != len(committed_delays):
        fail(f"smu_{mode}.sdc has {len(delays)} port delays, the committed file {len(committed_delays)}")
        found += 1
    return found, len(commands), len(delays)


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
    parser.add_argument("--constraints-dir", default="constraints", help="folder of the committed SDC files")
    args = parser.parse_args()
    tech = read_tech(args.tech_lef)
    die, srams, every, origin, tracks, table = read_floorplan(args.floorplan_dir, args.sram_lef)
    log(f"{len(table)} pins in the floorplan's pin table, die {die[2] / DBU} x {die[3] / DBU} um, {len(srams)} SRAMs")

    # Check that every view is there
    for view in VIEWS:
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{view} is missing or empty")
    log(f"{len(VIEWS)} views looked for in {args.dir}")
    if problems:
        return finish()

    # Check the pin order against the floorplan's pin table and its own order
    order = read_pin_order(os.path.join(args.dir, "pin_order.txt"))
    signal_pins = {name: layer for name, _, layer, _, _ in order}
    if len(signal_pins) != len(order):
        fail(f"pin_order.txt lists {len(order) - len(signal_pins)} pins twice")
    if set(signal_pins) != set(table):
        fail(f"pin_order.txt and the floorplan's pin table differ in "
             f"{sorted(set(signal_pins) ^ set(table))[:5]}")
    edges_seen = []
    previous = None
    for name, edge, layer, position, number in order:
        if name in table:
            side, table_layer, x, y = table[name]
            expected = x - die[0] if side in "SN" else y - die[1]
            if (EDGES[side], table_layer, expected) != (edge, layer, position):
                fail(f"pin_order.txt line {number}: {name} {edge} {layer} {position / DBU:.3f}, the pin table has "
                     f"{EDGES[side]} {table_layer} {expected / DBU:.3f}")
        if not edges_seen or edges_seen[-1] != edge:
            if edge in edges_seen:
                fail(f"pin_order.txt line {number}: the {edge} edge is listed in two parts")
            edges_seen.append(edge)
        elif position <= previous:
            fail(f"pin_order.txt line {number}: {name} at {position / DBU:.3f} um is out of edge order")
        previous = position
    log(f"pin_order.txt: {len(order)} pins, " +
        ", ".join(f"{sum(1 for pin in order if pin[1] == edge)} {edge}" for edge in edges_seen))

    # Check the LEF's size and pins against the pin order
    size, pins, obs = read_lef(os.path.join(args.dir, "smu.lef"))
    if size != (die[2] - die[0], die[3] - die[1]):
        fail(f"LEF SIZE {size} is not the die's")
    for name, edge, layer, position, number in order:
        rects = [rect for rect in pins.get(name, {}).get("rects", []) if rect[0] == layer]
        if not rects:
            fail(f"LEF pin {name} missing or without a {layer} shape")
        elif not any(pin_edge(rect, die) == (edge, position) for rect in rects):
            fail(f"LEF pin {name} is not at {position / DBU:.3f} um on the {edge} edge, as pin_order.txt line "
                 f"{number} says")
        if layer not in tech or layer == "TopMetal2":
            fail(f"pin {name} is on {layer}, not a routing layer of the block")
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

    # Check each signal pin's antenna data
    # Every input reaches a gate and every output a driver; the pin's own metal is at least its shape.
    counts = {"PARTIALMETALAREA": 0, "GATEAREA": 0, "DIFFAREA": 0}
    lacking = []
    for name, layer in signal_pins.items():
        pin = pins.get(name)
        if not pin:
            continue
        antenna = pin["antenna"]
        shape = max((r[3] - r[1]) * (r[4] - r[2]) for r in pin["rects"]) / DBU / DBU if pin["rects"] else 0.0
        needed = ["PARTIALMETALAREA"] + {"INPUT": ["GATEAREA"], "OUTPUT": ["DIFFAREA"]}.get(pin["direction"], [])
        for kind in needed:
            value, on = antenna.get(kind, (0.0, None))
            floor = shape - 0.0001 if kind == "PARTIALMETALAREA" else 0.0
            if value <= floor or on != layer:
                lacking.append(f"{name} {kind}")
        for kind in counts:
            counts[kind] += kind in antenna
    if lacking:
        fail(f"LEF lacks the antenna data of {len(lacking)} signal pins, such as {lacking[:3]}")
    log("LEF antenna data: " + ", ".join(f"{kind} on {count} pins" for kind, count in counts.items()))

    # Check the netlist's ports against the LEF
    module, ports = read_netlist_ports(os.path.join(args.dir, "smu.v"))
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    if module != "smu":
        fail(f"smu.v's first module is {module}, not smu")
    if set(ports) != set(pins):
        fail(f"smu.v ports and LEF pins differ in {sorted(set(ports) ^ set(pins))[:5]}")
    turned = [name for name in set(ports) & set(pins) if directions.get(pins[name]["direction"]) != ports[name]]
    if turned:
        fail(f"smu.v and the LEF give {len(turned)} pins different directions, such as {sorted(turned)[:3]}")
    log(f"smu.v: module {module}, {len(ports)} ports")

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
        liberty_pins = read_liberty_pins(text)
        extra = sorted(set(liberty_pins) - set(signal_pins))
        if extra:
            fail(f"smu_{corner}.lib has pins outside the pin order: {extra[:3]}")
        turned = [name for name, direction in liberty_pins.items()
                  if name in pins and directions.get(pins[name]["direction"]) != direction]
        if turned:
            fail(f"smu_{corner}.lib and the LEF give {len(turned)} pins different directions, such as {turned[:3]}")
        supplies = dict(re.findall(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?pg_type\s*:\s*(\w+)', text))
        if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
            fail(f"smu_{corner}.lib has the supply pins {supplies}, not VDD as primary power and VSS as primary ground")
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

    # Check that each mode's constraints stand alone and keep the committed ones
    for mode in MODES:
        text = read(os.path.join(args.dir, f"smu_{mode}.sdc"))
        committed = read(os.path.join(args.constraints_dir, f"smu_{mode}.sdc"))
        found, commands, delays = check_sdc(mode, text, committed, set(signal_pins) | {"VDD", "VSS"})
        log(f"smu_{mode}.sdc: {commands} commands, {delays} port delays, {found} problems")
    return finish()


def finish():
    if problems:
        print(f"FAIL check_handoff: {len(problems)} problems", flush=True)
        return 1
    print("PASS check_handoff: every view is there and complete", flush=True)
    return 0


sys.exit(main())
