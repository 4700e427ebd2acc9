#!/usr/bin/env python3
# Floorplan generator for smu

import argparse
import math
import os
import re
import sys

LOCK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
WAITER_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
NUM_BANKS = 4
NUM_PORTS = 8

TARGET_UTILIZATION = 0.5
ASPECT_RATIO = 1.6
# Core of the outline fixed at RTL freeze, at 50% starting utilization and aspect 1.6:1 (die 2700.0 x 1687.5 um)
# Later changes of the RTL and of synthesis keep this outline, and only the starting utilization follows them.
FROZEN_CORE_UM = (2661.6, 1663.2)
DEFAULT_CELL_AREA_UM2 = 600000.0
PLAIN_FLOP = "sg13g2_dfrbpq_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")

HALO_UM = 40.0
SPINE_WIDTH_UM = 160.0
CHANNEL_HEIGHT_UM = 180.0
PIN_PITCH_UM = 2.1
CLOCK_PIN_GAP_SLOTS = 3
RESERVED_EVERY = 5

# Grid: TopMetal1 pairs and Metal5 macro straps, in reserved-track periods
TOP_STRAP_WIDTH_UM = 3.6
TOP_STRAP_PERIODS = 24
MACRO_STRAP_WIDTH_UM = 1.2
MACRO_STRAP_PERIODS = 4

SOUTH_FIELDS = [
    ("req_valid", 1), ("req_ready", 1), ("req_opcode", 4), ("req_thread", 4),
    ("req_index", 10), ("req_operand", 32),
    ("rsp_valid", 1), ("rsp_ready", 1), ("rsp_data", 32), ("rsp_status", 3), ("rsp_thread", 4),
    ("wak_valid", 1), ("wak_ready", 1), ("wak_index", 10), ("wak_thread", 4),
]
NORTH_WEST = ["rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready", "ring_in_data",
              "ring_out_valid", "ring_out_ready", "ring_out_data"]
NORTH_EAST = ["scan_en", "scan_mode", "scan_in", "scan_out", "bist_en", "bist_active", "bist_sel",
              "bist_port", "bist_men", "bist_wen", "bist_ren", "bist_addr", "bist_din", "bist_bm",
              "bist_dout"]
PORT_WIDTHS = {
    "clk": 1, "rst_n": 1, "ring_clk": 1, "ring_rst_n": 1, "ring_in_valid": 1, "ring_in_ready": 1,
    "ring_in_data": 16, "ring_out_valid": 1, "ring_out_ready": 1, "ring_out_data": 16,
    "scan_en": 1, "scan_mode": 1, "scan_in": 8, "scan_out": 8, "bist_en": 1, "bist_active": 1,
    "bist_sel": 4, "bist_port": 1, "bist_men": 1, "bist_wen": 1, "bist_ren": 1, "bist_addr": 8,
    "bist_din": 32, "bist_bm": 32, "bist_dout": 32,
}


def log(message):
    print(f"floorplan: {message}", flush=True)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_nearest(value, grid):
    return round(value / grid) * grid


def um(value):
    return f"{value:.3f}"


def lcm_um(a, b):
    ia, ib = round(a * 1000), round(b * 1000)
    return ia * ib // math.gcd(ia, ib) / 1000.0


# Read the technology LEF
def read_tech_lef(path):
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        layers[name] = {
            "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
            "pitch": float(re.search(r"PITCH\s+([\d.]+)", body).group(1)),
            "offset": float(re.search(r"OFFSET\s+([\d.]+)", body).group(1)),
            "width": float(re.search(r"\n\s*WIDTH\s+([\d.]+)", body).group(1)),
            "spacing": float(re.search(r"\n\s*SPACING\s+([\d.]+)", body).group(1))
            if re.search(r"\n\s*SPACING\s+([\d.]+)", body) else None,
        }
    order = [m for m in re.findall(r"^LAYER\s+(\S+)", text, re.M) if m in layers]
    return layers, order


# Read the site and the macro sizes
def read_site(path, site_name):
    text = open(path).read()
    match = re.search(rf"SITE\s+{site_name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def read_macro(path, master):
    text = open(path).read()
    size = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    signal_y = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        for rect in re.findall(r"RECT\s+([^;]+);", body):
            x0, y0, x1, y1 = map(float, rect.split())
            signal_y.append((y0 + y1) / 2)
    return {"width": width, "height": height, "pin_y_min": min(signal_y), "pin_y_max": max(signal_y)}


# Read the synthesis cell area and flop count
def read_synth_report(path, macro_areas):
    if not path or not os.path.exists(path):
        log(f"no synthesis area report at {path or '(none)'}, assuming {DEFAULT_CELL_AREA_UM2:.0f} um2 and no flops")
        return DEFAULT_CELL_AREA_UM2, 0
    text = open(path).read()
    plain = text.strip()
    if re.fullmatch(r"[\d.eE+]+", plain):
        return float(plain), 0
    logic = re.search(r"^logic_area_um2\s+([\d.eE+]+)", text, re.M)
    flops = re.search(r"^flops\s+(\d+)", text, re.M)
    if logic:
        if not flops:
            sys.exit(f"floorplan: {path} has logic_area_um2 but no flop count")
        log(f"cell area {float(logic.group(1)):.0f} um2 (logic without ABC buffers), {flops.group(1)} flops, from {path}")
        return float(logic.group(1)), int(flops.group(1))
    areas = re.findall(r"Chip area for (?:top )?module '\\?smu':\s*([\d.eE+]+)", text)
    if not areas:
        sys.exit(f"floorplan: no 'Chip area' line for smu in {path}")
    area = float(areas[-1])
    for master, macro_area in macro_areas.items():
        counts = re.findall(rf"^\s*(\d+)\s+(?:[\d.eE+]+\s+)?{master}\s*$", text, re.M)
        if counts:
            area -= int(counts[-1]) * macro_area
    log(f"cell area {area:.0f} um2 from {path}, flop count unknown")
    return area, 0


# Read cell areas from the Liberty file
def read_liberty_areas(path, cells):
    if not os.path.exists(path):
        sys.exit(f"floorplan: no Liberty file at {path}")
    text = open(path, errors="replace").read()
    areas = {}
    for cell in cells:
        match = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)\s*\{{.*?\barea\s*:\s*([\d.]+)', text, re.S)
        if not match:
            sys.exit(f"floorplan: no area for {cell} in {path}")
        areas[cell] = float(match.group(1))
    return areas


# Count the pins that the floorplan gives a tie cell each
# The floorplan's tie fanout repair gives every pin on a tie net its own tie cell, looking through the ABC buffers
# that it removes next. Flops without reset tie RESET_B high, so these cells run to thousands.
def count_tied_pins(path):
    text = open(path).read()
    module = re.search(r"module\s+smu\s*\((.*?)\);(.*?)endmodule", text, re.S).group(2)
    outputs = set()
    for msb, lsb, names in re.findall(r"output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module):
        for name in names.split(","):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                outputs.update(f"{name.strip()}[{i}]" for i in range(low, high + 1))
            else:
                outputs.add(name.strip())
    loads = {}
    buffer_outputs = {}
    tie_nets = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\n\s*\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for master, name, body in instance.findall(text):
        for pin, expression in connection.findall(body):
            nets = [n.strip() for n in expression.strip("{} \n").split(",")]
            if master in TIE_CELLS:
                tie_nets[nets[0]] = master
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "X":
                buffer_outputs[name] = nets[0]
            elif pin not in ("X", "Y", "Q", "Q_N", "GCLK") and not pin.endswith("_DOUT"):
                for net in nets:
                    loads.setdefault(net, []).append(name)

    def sinks(net):
        count = 1 if net in outputs else 0
        for name in loads.get(net, []):
            count += sinks(buffer_outputs[name]) if name in buffer_outputs else 1
        return count

    tied = {master: 0 for master in TIE_CELLS}
    for net, master in tie_nets.items():
        tied[master] += sinks(net)
    return tied


# Read port widths from the netlist
def read_port_widths(path):
    if not path or not os.path.exists(path):
        log("no netlist given, port widths from the design's port table")
        widths = dict(PORT_WIDTHS)
        for field, width in SOUTH_FIELDS:
            widths[field] = width * NUM_PORTS
        return widths
    text = open(path).read()
    module = re.search(r"module\s+smu\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"floorplan: module smu not found in {path}")
    widths = {}
    for msb, lsb, names in re.findall(r"(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                      module.group(2)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            widths[name.strip().lstrip("\\")] = width
    log(f"{len(widths)} ports read from {path}")
    return widths


def bit_names(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def main():
    parser = argparse.ArgumentParser(description="Generate the smu floorplan files")
    parser.add_argument("--synth-area", help="synthesis area: a cell count report with logic_area_um2, a yosys stat, or a number in um2")
    parser.add_argument("--netlist", help="synthesized netlist, for the port widths")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--sc-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
                        help="standard cell Liberty file, for the flop and tie cell areas")
    parser.add_argument("--sram-lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                               "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the kit
    layers, layer_order = read_tech_lef(args.tech_lef)
    site_width, row_height = read_site(args.sc_lef, "CoreSite")
    lock = read_macro(os.path.join(args.sram_lef_dir, LOCK_MASTER + ".lef"), LOCK_MASTER)
    waiter = read_macro(os.path.join(args.sram_lef_dir, WAITER_MASTER + ".lef"), WAITER_MASTER)
    log(f"site {site_width} x {row_height} um, lock array {lock['width']} x {lock['height']} um, "
        f"waiter array {waiter['width']} x {waiter['height']} um")

    # Choose orientations from the pin edge
    for macro in (lock, waiter):
        if macro["pin_y_max"] > 1.0:
            sys.exit("floorplan: SRAM signal pins are not all on the bottom edge, orientations need review")
    lock_orient, waiter_orient = "R0", "MX"
    log("SRAM signal pins lie on the bottom edge: lock arrays R0 (pins down), waiter arrays MX (pins up)")

    # Derive the track grids
    x_pitch = layers["Metal2"]["pitch"]
    y_pitch = layers["Metal1"]["pitch"]
    m4_pitch = layers["Metal4"]["pitch"]
    m5_pitch = layers["Metal5"]["pitch"]
    m4_period = RESERVED_EVERY * m4_pitch
    m5_period = RESERVED_EVERY * m5_pitch
    tracks = []
    for name in layer_order:
        layer = layers[name]
        if layer["pitch"] < 1.0:
            tracks.append((name, 0.0, x_pitch, 0.0, y_pitch))
        else:
            tracks.append((name, layer["offset"], layer["pitch"], layer["offset"], layer["pitch"]))
    log(f"tracks {x_pitch} um in x and {y_pitch} um in y up to Metal5, reserved every "
        f"{m4_period:.2f} um on Metal4 and {m5_period:.2f} um on Metal5")

    # Size the core
    macro_areas = {LOCK_MASTER: lock["width"] * lock["height"], WAITER_MASTER: waiter["width"] * waiter["height"]}
    macro_area = NUM_BANKS * sum(macro_areas.values())
    logic_area, flops = read_synth_report(args.synth_area, macro_areas)
    cell_areas = read_liberty_areas(args.liberty, [PLAIN_FLOP, SCAN_FLOP, *TIE_CELLS])

    # Add the scan flops and tie cells that the floorplan stage brings in
    # The scan area assumes that every flop is the plain reset flop; warn if the synthesis flop area says otherwise.
    scan_area = flops * (cell_areas[SCAN_FLOP] - cell_areas[PLAIN_FLOP])
    flop_area = re.search(r"^flop_area_um2\s+([\d.]+)", open(args.synth_area).read(), re.M) \
        if flops else None
    if flop_area and abs(float(flop_area.group(1)) / flops - cell_areas[PLAIN_FLOP]) > 0.5:
        log(f"warning: flops average {float(flop_area.group(1)) / flops:.2f} um2, not all {PLAIN_FLOP}; "
            "the scan area is an estimate")
    log(f"scan replacement: {flops} flops x ({cell_areas[SCAN_FLOP]} - {cell_areas[PLAIN_FLOP]}) um2 "
        f"= {scan_area:.0f} um2 from {args.liberty}")
    tie_area = 0.0
    if args.netlist and os.path.exists(args.netlist):
        tied = count_tied_pins(args.netlist)
        tie_area = sum(count * cell_areas[master] for master, count in tied.items())
        log(f"tie cells: {', '.join(f'{count} {master}' for master, count in tied.items())}, {tie_area:.0f} um2")
    else:
        log("no netlist given, tie cells not counted")
    cell_area = logic_area + scan_area + tie_area
    core_area = (cell_area + macro_area) / TARGET_UTILIZATION
    x_grid = lcm_um(site_width, m4_period)
    y_grid = lcm_um(row_height, m5_period)
    core_width = snap_nearest(math.sqrt(core_area * ASPECT_RATIO), x_grid)
    core_height = snap_nearest(core_width / ASPECT_RATIO, row_height)
    log(f"outline at {TARGET_UTILIZATION:.0%} for this synthesis: core {core_width:.2f} x {core_height:.2f} um; "
        f"the frozen core {FROZEN_CORE_UM[0]:.2f} x {FROZEN_CORE_UM[1]:.2f} um is used")
    core_width, core_height = FROZEN_CORE_UM
    if abs(core_width / x_grid - round(core_width / x_grid)) > 1e-6 or \
            abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
        sys.exit(f"error: the frozen core {core_width} x {core_height} um is off the {x_grid} x {row_height} um grid")

    # Size the die at the outline's aspect around the core
    # The core's corner stays on the grid of rows and Metal5 reserved-track periods (18.9 um), and the x margin on the
    # grid of sites and Metal4 periods, so that rows, macros and reserved tracks keep their phase. The narrowest such
    # die at the aspect that leaves at least 5 um above the core is taken.
    margin_x, margin_y = snap_up(10.0, x_grid), y_grid
    while (core_width + 2 * margin_x) / ASPECT_RATIO < margin_y + core_height + 5.0:
        margin_x += x_grid
    die_width = core_width + 2 * margin_x
    die_height = round(die_width / ASPECT_RATIO, 3)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, die_width, die_height)
    if abs(die_width / die_height - ASPECT_RATIO) > 1e-6 or abs(die_height * 1000 - round(die_height * 200) * 5) > 1e-6:
        sys.exit(f"error: die {die_width:.3f} x {die_height:.3f} um misses the aspect {ASPECT_RATIO} or the 5 nm grid")
    log(f"floorplan cells {cell_area / 1e6:.3f} mm2 + macros {macro_area / 1e6:.3f} mm2 at "
        f"{TARGET_UTILIZATION:.0%}: core {core_width:.2f} x {core_height:.2f} um, "
        f"die {die[2]:.2f} x {die[3]:.2f} um, utilization {(cell_area + macro_area) / (core_width * core_height):.1%}")

    # Place the bank tiles around the spine
    centre_x = (core[0] + core[2]) / 2
    macro_y_grid = m5_period
    top_lock_y = snap_down(core[3] - HALO_UM - lock["height"], macro_y_grid)
    top_waiter_y = snap_down(top_lock_y - CHANNEL_HEIGHT_UM - waiter["height"], macro_y_grid)
    bottom_lock_y = snap_down(top_waiter_y - 2 * HALO_UM - lock["height"], macro_y_grid)
    bottom_waiter_y = snap_down(bottom_lock_y - CHANNEL_HEIGHT_UM - waiter["height"], macro_y_grid)
    west_lock_x = snap_down(centre_x - SPINE_WIDTH_UM / 2 - lock["width"], site_width)
    west_waiter_x = snap_down(west_lock_x + lock["width"] - waiter["width"], site_width)
    east_lock_x = snap_up(centre_x + SPINE_WIDTH_UM / 2, site_width)
    east_waiter_x = east_lock_x
    band_top = bottom_waiter_y - HALO_UM
    if band_top - core[1] < 2 * HALO_UM:
        sys.exit(f"floorplan: south band only {band_top - core[1]:.1f} um tall")
    rows = {0: (bottom_lock_y, bottom_waiter_y), 1: (bottom_lock_y, bottom_waiter_y),
            2: (top_lock_y, top_waiter_y), 3: (top_lock_y, top_waiter_y)}
    columns = {0: (west_lock_x, west_waiter_x), 2: (west_lock_x, west_waiter_x),
               1: (east_lock_x, east_waiter_x), 3: (east_lock_x, east_waiter_x)}
    sites = []
    for bank in range(NUM_BANKS):
        sites.append(("lock", bank, LOCK_MASTER, columns[bank][0], rows[bank][0], lock_orient))
        sites.append(("waiter", bank, WAITER_MASTER, columns[bank][1], rows[bank][1], waiter_orient))
    for role, bank, master, x, y, orient in sites:
        log(f"bank {bank} {role:6s} at ({x:.2f}, {y:.2f}) {orient}")
    log(f"south band {core[1]:.2f} to {band_top:.2f} um, spine {west_lock_x + lock['width']:.2f} "
        f"to {east_lock_x:.2f} um")

    # Order the pins
    widths = read_port_widths(args.netlist)
    south = []
    for port in range(NUM_PORTS):
        for field, width in SOUTH_FIELDS:
            if widths.get(field) != width * NUM_PORTS:
                sys.exit(f"floorplan: port {field} is {widths.get(field)} bits, expected {width * NUM_PORTS}")
            south += [f"{field}[{port * width + i}]" if width * NUM_PORTS > 1 else field for i in range(width)]
    north_west = [b for name in NORTH_WEST if name in widths for b in bit_names(name, widths[name])]
    north_east = [b for name in NORTH_EAST if name in widths for b in bit_names(name, widths[name])]
    known = set(f for f, _ in SOUTH_FIELDS) | set(NORTH_WEST) | set(NORTH_EAST) | {"clk"}
    unknown = sorted(set(widths) - known)
    if unknown:
        sys.exit(f"floorplan: ports without a side: {' '.join(unknown)}")

    # Place the south pins
    pin_layer = "Metal2"
    pins = []
    span = (len(south) - 1) * PIN_PITCH_UM
    start = (die[0] + die[2]) / 2 - span / 2
    for index, name in enumerate(south):
        pins.append((name, "S", pin_layer, snap_nearest(start + index * PIN_PITCH_UM, x_pitch), die[1]))

    # Place the north pins, clk above the spine
    clock_x = snap_nearest(centre_x, x_pitch)
    pins.append(("clk", "N", pin_layer, clock_x, die[3]))
    for index, name in enumerate(north_west):
        x = clock_x - (CLOCK_PIN_GAP_SLOTS + 1 + index) * PIN_PITCH_UM
        pins.append((name, "N", pin_layer, snap_nearest(x, x_pitch), die[3]))
    for index, name in enumerate(north_east):
        x = clock_x + (CLOCK_PIN_GAP_SLOTS + 1 + index) * PIN_PITCH_UM
        pins.append((name, "N", pin_layer, snap_nearest(x, x_pitch), die[3]))
    for side in "SN":
        xs = sorted(p[3] for p in pins if p[1] == side)
        gaps = [b - a for a, b in zip(xs, xs[1:])]
        if min(gaps) < 3 * x_pitch - 1e-6 or xs[0] < core[0] or xs[-1] > core[2]:
            sys.exit(f"floorplan: {side} pins do not fit the edge")
        log(f"{side} edge: {len(xs)} pins on {pin_layer} from {xs[0]:.2f} to {xs[-1]:.2f} um, "
            f"gaps {min(gaps):.2f} to {max(gaps):.2f} um")

    # Lay out the grid
    # pdngen measures a stripe offset to the stripe's centre line, from the core or the SRAM's lower edge.
    strap_pitch = TOP_STRAP_PERIODS * m4_period
    first_strap = snap_up(core[0] + HALO_UM / 4, m4_period) + m4_period / 2
    macro_strap_pitch = MACRO_STRAP_PERIODS * m5_period
    macro_strap_offset = m5_period / 2
    grid = {
        "top_layer": "TopMetal1",
        "top_width": TOP_STRAP_WIDTH_UM,
        "top_pitch": strap_pitch,
        "top_offset": first_strap - core[0],
        "top_spacing": strap_pitch / 2 - TOP_STRAP_WIDTH_UM,
        "rail_width": 0.44,
        "macro_layer": "Metal5",
        "macro_width": MACRO_STRAP_WIDTH_UM,
        "macro_pitch": macro_strap_pitch,
        "macro_offset": macro_strap_offset,
        "macro_spacing": macro_strap_pitch / 2 - MACRO_STRAP_WIDTH_UM,
        "reserved_every": RESERVED_EVERY,
        "reserved_origin": 0.0,
    }
    log(f"TopMetal1 straps {TOP_STRAP_WIDTH_UM} um wide, a pair every {strap_pitch:.1f} um from "
        f"x = {first_strap:.2f}; Metal5 macro straps {MACRO_STRAP_WIDTH_UM} um every {macro_strap_pitch / 2:.2f} um")

    # Write the make variables
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"export DIE_AREA = {' '.join(um(v) for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")
        out.write(f"export MAKE_TRACKS = {os.path.abspath(os.path.join(args.out, 'tracks.tcl'))}\n")
        out.write(f"export FLOORPLAN_DIR = {os.path.abspath(args.out)}\n")

    # Write the tracks
    with open(os.path.join(args.out, "tracks.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py from the technology LEF\n")
        for name, x_offset, x_step, y_offset, y_step in tracks:
            out.write(f"make_tracks {name} -x_offset {um(x_offset)} -x_pitch {um(x_step)} "
                      f"-y_offset {um(y_offset)} -y_pitch {um(y_step)}\n")

    # Write the floorplan data
    with open(os.path.join(args.out, "floorplan_data.tcl"), "w") as out:
        out.write("# Generated by flow/floorplan.py\n")
        out.write(f"set ::floorplan_die {{{' '.join(um(v) for v in die)}}}\n")
        out.write(f"set ::floorplan_core {{{' '.join(um(v) for v in core)}}}\n")
        out.write(f"set ::floorplan_halo {um(HALO_UM)}\n")
        out.write(f"set ::floorplan_utilization {TARGET_UTILIZATION}\n")
        out.write(f"set ::floorplan_cell_area {cell_area:.1f}\n")
        out.write("set ::floorplan_macros {\n")
        for role, bank, master, x, y, orient in sites:
            out.write(f"  {{{role} {bank} {master} {um(x)} {um(y)} {orient}}}\n")
        out.write("}\n")
        out.write("set ::floorplan_grid {\n")
        for key, value in grid.items():
            out.write(f"  {key} {um(value) if isinstance(value, float) else value}\n")
        out.write("}\n")
        out.write("set ::floorplan_pins {\n")
        for name, side, layer, x, y in pins:
            out.write(f"  {{{{{name}}} {side} {layer} {um(x)} {um(y)}}}\n")
        out.write("}\n")

    # Write the pin order
    with open(os.path.join(args.out, "pin_order.txt"), "w") as out:
        out.write("# smu pin order: side, index from the west end, pin, layer, x and y in um\n")
        for side in "SN":
            side_pins = sorted((p for p in pins if p[1] == side), key=lambda p: p[3])
            for index, (name, _, layer, x, y) in enumerate(side_pins):
                out.write(f"{'south' if side == 'S' else 'north'} {index} {name} {layer} {um(x)} {um(y)}\n")
    log(f"wrote floorplan.mk, tracks.tcl, floorplan_data.tcl and pin_order.txt in {args.out}")


if __name__ == "__main__":
    main()
