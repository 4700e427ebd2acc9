"""Cells of a database by kind and origin, and the cells that serve nothing"""

import argparse
import collections
import re
import sys

import layout_shapes

CHECK = "unused_cells"

# Origin by instance name, first match wins
ORIGINS = [
    (re.compile(r"^ANTENNA_\d+$"), "antenna repair"),
    (re.compile(r"^FILLER_"), "fill"),
    (re.compile(r"^clkload\d+$"), "clock tree, dummy load"),
    (re.compile(r"^clkbuf_(sram|split)_\d+(_branch_\d+)?$"), "clock fixes after the tree"),
    (re.compile(r"^(clkbuf|delaybuf)"), "clock tree"),
    (re.compile(r"^enable_room_\d+$"), "clock gate placement"),
    (re.compile(r"^(input|output)\d+$"), "port buffering"),
    (re.compile(r"(_port_buffer|^scan_lockup(_tie)?_\d+)$"), "scan stitching"),
    (re.compile(r"^place\d+$"), "design repair in global placement"),
    (re.compile(r"^(fanout|wire|max_cap|load_slew|max_length)\d+$"), "design repair"),
    (re.compile(r"^(rebuffer|split|clone)\d+$"), "setup repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
]

# Kind by master name
KINDS = [
    (re.compile(r"^sg13g2_s?df"), "flop"),
    (re.compile(r"^sg13g2_dl[lh]"), "latch"),
    (re.compile(r"^sg13g2_s?lgcp"), "clock gate"),
    (re.compile(r"^sg13g2_tie(hi|lo)$"), "tie"),
    (re.compile(r"^sg13g2_buf_"), "buffer"),
    (re.compile(r"^sg13g2_dlygate"), "delay cell"),
    (re.compile(r"^sg13g2_inv_"), "inverter"),
]


def kind_of(master):
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diode"
    for pattern, kind in KINDS:
        if pattern.search(master.getName()):
            return kind
    return "gate"


def origin_of(name, kind):
    for pattern, origin in ORIGINS:
        if pattern.search(name):
            return origin
    if kind == "tie":
        return "tie repair at the floorplan"
    return "synthesis"


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


# Mark the cells that reach a port, a macro or a diode through their outputs
# Clock tree dummy loads count as used, since the tree builder adds them to balance the load on purpose.
def live_cells(block, kinds, origins):
    live = set()
    queue = []
    for inst in block.getInsts():
        name = inst.getName()
        if kinds[name] in ("macro", "antenna diode") or origins[name] == "clock tree, dummy load":
            live.add(name)
            queue.append(inst)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getIoType() not in ("OUTPUT", "INOUT"):
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and iterm.getInst().getName() not in live:
                live.add(iterm.getInst().getName())
                queue.append(iterm.getInst())
    while queue:
        inst = queue.pop()
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None or iterm.isOutputSignal():
                continue
            for driver in net.getITerms():
                if driver.isOutputSignal() and driver.getInst().getName() not in live:
                    live.add(driver.getInst().getName())
                    queue.append(driver.getInst())
    return live


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--max-unused", type=int, help="fail when more cells than this drive nothing that is used")
    parser.add_argument("--list", type=int, default=5, help="unused cells to name per origin")
    args = parser.parse_args(sys.argv[1:])

    # Load the database
    design, block = layout_shapes.load(CHECK, args.db)
    if not block.getInsts():
        layout_shapes.fail_to_run(CHECK, f"no cells in {args.db}")
    dbu = block.getDbUnitsPerMicron()

    # Classify every cell
    kinds = {}
    origins = {}
    areas = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        kinds[name] = kind_of(master)
        origins[name] = origin_of(name, kinds[name])
        areas[name] = master.getWidth() * master.getHeight() / dbu / dbu

    # Find the cells whose outputs serve nothing
    live = live_cells(block, kinds, origins)
    unused = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        has_output = any(iterm.isOutputSignal() for iterm in signal_iterms(inst))
        if has_output and name not in live:
            unused[(kinds[name], origins[name])].append(name)

    # Tabulate by kind and origin
    counts = collections.Counter()
    kind_areas = collections.Counter()
    for name, kind in kinds.items():
        counts[(kind, origins[name])] += 1
        kind_areas[(kind, origins[name])] += areas[name]
    print(f"{'kind':14} {'origin':36} {'cells':>8} {'area_um2':>11} {'unused':>7}")
    for key in sorted(counts, key=lambda key: (key[0], -counts[key])):
        print(f"{key[0]:14} {key[1]:36} {counts[key]:8} {kind_areas[key]:11.0f} {len(unused.get(key, [])):7}")
    total = sum(counts.values())
    fill = sum(count for key, count in counts.items() if key[0] == "fill")
    unused_count = sum(len(names) for names in unused.values())
    print(f"cells {total}, without fill {total - fill}, unused {unused_count}")
    for key, names in sorted(unused.items()):
        print(f"  unused {key[0]} from {key[1]}: {len(names)}, e.g. {' '.join(names[:args.list])}")

    # Judge the unused cells
    if args.max_unused is not None:
        if unused_count > args.max_unused:
            print(f"FAIL {CHECK}: {unused_count} cells drive nothing that is used (at most {args.max_unused})")
            sys.exit(1)
        print(f"PASS {CHECK}: {unused_count} cells drive nothing that is used (at most {args.max_unused})")


main()
