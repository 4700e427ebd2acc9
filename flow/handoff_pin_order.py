#!/usr/bin/env python3
# Pin order for the cluster fabric

import argparse
import re
import sys

EDGES = {"S": "south", "N": "north", "W": "west", "E": "east"}


def main():
    parser = argparse.ArgumentParser(description="Write the pin order from the floorplan's pin table")
    parser.add_argument("--floorplan-data", required=True, help="floorplan_data.tcl of the variant")
    parser.add_argument("--variant", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pin table that flow/io_pins.tcl places
    data = open(args.floorplan_data).read()
    die = [float(value) for value in re.search(r"floorplan_die\s+\{([^}]*)\}", data).group(1).split()]
    table = re.search(r"floorplan_pins\s+\{\n(.*?)^\}", data, re.M | re.S)
    if not table:
        sys.exit(f"handoff_pin_order: no pin table in {args.floorplan_data}")
    pins = []
    entry = r"^\s*\{\{(\S+)\}\s+([SNWE])\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\}"
    for name, side, layer, x, y in re.findall(entry, table.group(1), re.M):
        position = float(x) - die[0] if side in "SN" else float(y) - die[1]
        pins.append((list(EDGES).index(side), position, name, EDGES[side], layer))
    if not pins:
        sys.exit(f"handoff_pin_order: the pin table in {args.floorplan_data} is empty")

    # Write each edge from its west or south end
    pins.sort()
    with open(args.out, "w") as out:
        out.write(f"# smu pin order, variant {args.variant}: pin, edge, layer, position of the pin's centre in um\n")
        out.write(f"# The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. South and north positions count "
                  f"from the west edge,\n# east and west ones from the south edge.\n")
        for _, position, name, edge, layer in pins:
            out.write(f"{name} {edge} {layer} {position:.3f}\n")
    counts = {edge: sum(1 for pin in pins if pin[3] == edge) for edge in EDGES.values()}
    print(f"Wrote {args.out}, " + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count), flush=True)


if __name__ == "__main__":
    main()
