"""DC current density of the power grid"""

import argparse
import collections
import csv
import math
import os
import re
import sys

import odb

import layout_shapes

CHECK = "electromigration"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET_UM = 5.0
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10


# Read the DC current limits of each layer from the technology LEF
# Routing layers give mA per um of width; cut layers are taken as mA per cut.
def read_limits(path):
    try:
        text = open(path).read()
    except OSError as error:
        layout_shapes.fail_to_run(CHECK, f"cannot read {path}: {error}")
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if match:
            limits[name] = float(match.group(1))
    if not limits:
        layout_shapes.fail_to_run(CHECK, f"no DCCURRENTDENSITY in {path}")
    return limits


def buckets(box, step):
    for i in range(math.floor(box[0] / step), math.floor(box[2] / step) + 1):
        for j in range(math.floor(box[1] / step), math.floor(box[3] / step) + 1):
            yield i, j


# Index the metal and the via arrays that the solver sees for a net
# The solver merges the net's special wires, via enclosures and pins into one polygon per layer.
def index_net(net, dbu):
    step = BUCKET_UM * dbu
    metal = collections.defaultdict(list)
    arrays = []
    array_buckets = collections.defaultdict(list)

    def add_metal(layer, box):
        for i, j in buckets(box, step):
            metal[(layer, i, j)].append(box)

    # Collect special wires and via arrays
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                add_metal(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            cuts = []
            for layer, box in layout_shapes.via_boxes(via, x, y):
                if layer.getType() == "CUT":
                    cuts.append((layer.getName(), box))
                elif layer.getType() == "ROUTING":
                    add_metal(layer.getName(), box)
            if not cuts:
                continue
            cut_box = (min(box[0] for _, box in cuts), min(box[1] for _, box in cuts),
                       max(box[2] for _, box in cuts), max(box[3] for _, box in cuts))
            arrays.append((cuts[0][0], len(cuts), cut_box, x, y))
            for i, j in buckets(cut_box, step):
                array_buckets[(cuts[0][0], i, j)].append(len(arrays) - 1)

    # Collect the pins
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                add_metal(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.isVia() or geometry.getTechLayer() is None:
                    continue
                low = odb.Point(geometry.xMin(), geometry.yMin())
                high = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                add_metal(geometry.getTechLayer().getName(), (min(low.x(), high.x()), min(low.y(), high.y()),
                                                              max(low.x(), high.x()), max(low.y(), high.y())))
    return metal, arrays, array_buckets, step


def distance(box, x, y):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)


# Measure the narrowest metal cross section along a segment
# The segment runs along its longer side, as in the solver. Each stretch between box edges takes the width of the
# joined metal that holds the band between the nodes, so a segment across a rail from one cell's pin to the next
# gets the pin width and not the sliver where the two pins overlap. None means the band leaves the metal.
def metal_width(boxes, x0, y0, x1, y1):
    if abs(x1 - x0) > abs(y1 - y0):
        along0, along1 = sorted((x0, x1))
        across0, across1 = sorted((y0, y1))
        boxes = list(boxes)
    else:
        along0, along1 = sorted((y0, y1))
        across0, across1 = sorted((x0, x1))
        boxes = [(b[1], b[0], b[3], b[2]) for b in boxes]
    edges = sorted({along0, along1} | {e for b in boxes for e in (b[0], b[2]) if along0 < e < along1})
    slabs = list(zip(edges, edges[1:])) or [(along0, along1)]
    width = math.inf
    for start, end in slabs:
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= start and b[2] >= end)
        found = None
        merged = None
        for span in spans + [(math.inf, math.inf)]:
            if merged is not None and span[0] <= merged[1]:
                merged = (merged[0], max(merged[1], span[1]))
                continue
            if merged is not None and merged[0] <= across0 and merged[1] >= across1:
                found = merged
                break
            merged = span
        if found is None:
            return None
        width = min(width, found[1] - found[0])
    return width


# Gather the metal boxes of a layer that touch the band between two points
def nearby(metal, step, layer, x0, y0, x1, y1):
    band = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return {box for i, j in buckets(band, step) for box in metal[(layer, i, j)]
            if box[0] <= band[2] and box[2] >= band[0] and box[1] <= band[3] and box[3] >= band[1]}


# Tell whether metal joins a node to a via's cuts
def joined(metal, step, layer, cut_box, x, y):
    near_x = min(max(x, cut_box[0]), cut_box[2])
    near_y = min(max(y, cut_box[1]), cut_box[3])
    return metal_width(nearby(metal, step, layer, x, y, near_x, near_y), x, y, near_x, near_y) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--current", required=True, action="append", help="NET.current.csv from the ir check")
    args = parser.parse_args(sys.argv[1:])
    limits = read_limits(args.tech_lef)
    design, block = layout_shapes.load(CHECK, args.db)
    tech = design.getTech().getDB().getTech()
    dbu = block.getDbUnitsPerMicron()

    # Find how far the solver may move a via's nodes
    # The solver puts a node on each cut of a via array and merges nodes closer than its node pitch, the smaller
    # of 10 um and 10 routing pitches. So one array becomes several segments, whose nodes can lie up to that
    # pitch away from the cuts, at times on the node of another via.
    reach = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            pitch = layer.getPitch()
            reach[layer.getName()] = NODE_PITCH_UM * dbu
            if pitch:
                reach[layer.getName()] = min(reach[layer.getName()], NODE_PITCH_TRACKS * pitch)

    misses = 0
    for path in args.current:
        net_name = os.path.basename(path).removesuffix(".current.csv")
        net = block.findNet(net_name)
        if net is None:
            layout_shapes.fail_to_run(CHECK, f"{path}: no net {net_name} in the database")
        print(f"{CHECK}: indexing the metal of {net_name}", flush=True)
        metal, arrays, array_buckets, step = index_net(net, dbu)
        if not os.path.isfile(path):
            layout_shapes.fail_to_run(CHECK, f"no current file at {path}")
        worst = {}
        segments = 0
        unmatched = 0
        via_owner = list(range(len(arrays)))
        via_rows = []

        def root(index):
            while via_owner[index] != index:
                via_owner[index] = via_owner[via_owner[index]]
                index = via_owner[index]
            return index

        def record(layer, density, unit, x, y):
            nonlocal misses
            ratio = density / limits[layer]
            if ratio > worst.get(layer, (0.0,))[0]:
                worst[layer] = (ratio, density, unit, x / dbu, y / dbu)
            if ratio > 1.0:
                misses += 1
                if misses <= 10:
                    print(f"  miss: {net_name} {layer} at ({x / dbu:.2f}, {y / dbu:.2f}) {density:.3f} {unit} "
                          f"against {limits[layer]}")

        with open(path) as stream:
            reader = csv.reader(stream)
            header = [field.strip() for field in next(reader, [])]
            if header != HEADER:
                layout_shapes.fail_to_run(CHECK, f"{path}: unknown header {header}")
            for number, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amps = row
                    x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                    milliamps = abs(float(amps)) * 1000.0
                except ValueError:
                    layout_shapes.fail_to_run(CHECK, f"{path} line {number} cannot be read: {row}")
                segments += 1

                # Divide a wire's current by the metal width along it
                if layer0 == layer1:
                    if layer0 not in reach:
                        layout_shapes.fail_to_run(CHECK, f"{path} line {number}: unknown layer {layer0}")
                    width = metal_width(nearby(metal, step, layer0, x0, y0, x1, y1), x0, y0, x1, y1)
                    if not width and milliamps == 0.0:
                        unmatched += 1
                        continue
                    if not width:
                        layout_shapes.fail_to_run(CHECK, f"{path} line {number}: no {layer0} metal of {net_name} "
                                                         f"along the segment")
                    if layer0 not in limits:
                        layout_shapes.fail_to_run(CHECK, f"no DCCURRENTDENSITY for {layer0} in {args.tech_lef}")
                    record(layer0, milliamps / (width / dbu), "mA/um", x0, y0)
                    continue

                # Find the via arrays behind a segment between layers
                # A node only merges with nodes on its own metal, so an array on a neighbouring pin or stripe is
                # left out even when it lies within reach.
                lower = tech.findLayer(layer0)
                upper = tech.findLayer(layer1)
                if lower is None or upper is None or layer0 not in reach or layer1 not in reach:
                    layout_shapes.fail_to_run(CHECK, f"{path} line {number}: unknown layer in {row}")
                if lower.getRoutingLevel() > upper.getRoutingLevel():
                    lower, upper = upper, lower
                    x0, y0, x1, y1 = x1, y1, x0, y0
                cut = lower.getUpperLayer().getName()
                lower_reach = reach[lower.getName()]
                upper_reach = reach[upper.getName()]
                area = (max(x0 - lower_reach, x1 - upper_reach), max(y0 - lower_reach, y1 - upper_reach),
                        min(x0 + lower_reach, x1 + upper_reach), min(y0 + lower_reach, y1 + upper_reach))
                found = set()
                if area[0] <= area[2] and area[1] <= area[3]:
                    for i, j in buckets(area, step):
                        for index in array_buckets[(cut, i, j)]:
                            box = arrays[index][2]
                            if (distance(box, x0, y0) <= lower_reach and distance(box, x1, y1) <= upper_reach
                                    and joined(metal, step, lower.getName(), box, x0, y0)
                                    and joined(metal, step, upper.getName(), box, x1, y1)):
                                found.add(index)
                if not found and milliamps == 0.0:
                    unmatched += 1
                    continue
                if not found:
                    layout_shapes.fail_to_run(CHECK, f"{path} line {number}: no {cut} via at the nodes")
                if cut not in limits:
                    layout_shapes.fail_to_run(CHECK, f"no DCCURRENTDENSITY for {cut} in {args.tech_lef}")
                first = min(found)
                for index in found:
                    via_owner[root(index)] = root(first)
                via_rows.append((first, milliamps))

        # Divide each via group's current by its cuts
        # Segments that may come from one array are pooled with it, so an array that the solver split is measured
        # whole, at its average current per cut.
        group_current = collections.defaultdict(float)
        for index, milliamps in via_rows:
            group_current[root(index)] += milliamps
        group_cuts = collections.defaultdict(int)
        group_site = {}
        for index, (cut, cuts, _, x, y) in enumerate(arrays):
            group = root(index)
            if group in group_current:
                group_cuts[group] += cuts
                group_site.setdefault(group, (cut, x, y))
        for group, milliamps in group_current.items():
            cut, x, y = group_site[group]
            record(cut, milliamps / group_cuts[group], "mA/cut", x, y)

        if segments == 0:
            layout_shapes.fail_to_run(CHECK, f"{path} holds no segments")
        print(f"{CHECK}: {net_name}, {segments} segments, {len(group_current)} via groups from {len(via_rows)} "
              f"segments between layers, {unmatched} without a via or metal and without current")
        for layer, (ratio, density, unit, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
            print(f"  {net_name} {layer}: worst {density:.4f} {unit} of {limits[layer]} ({100 * ratio:.1f}%) "
                  f"at ({x:.2f}, {y:.2f})")
    print(f"electromigration_misses {misses}")
    if misses:
        print(f"FAIL {CHECK}: {misses} grid segments over the technology's DC current density")
        sys.exit(1)
    print(f"PASS {CHECK}: every grid segment within the technology's DC current density")


main()
