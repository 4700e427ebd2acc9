"""Find notches in each net's own metal and choose a patch for each ($PYTHON_EXE, with KLayout's module)

Usage: notch_find.py SHAPES PATCHES

SHAPES is written by flow/eco_notch.py: 'L layer spacing_dbu' for each layer, then 'S layer net x0 y0 x1 y1' for
each shape of a signal net's metal (wires, via pads, patches, pins) and 'O layer name x0 y0 x1 y1' for all other
metal (supply grid, obstructions, unconnected pins), in database units.

On each layer the signal metal is merged and KLayout's notch check is run at the layer's minimum spacing with the
Euclidean metric: a notch is a place where one piece of metal faces itself closer than that spacing. For each net and
layer with a notch, a patch is grown from the shapes that touch one of the notch's two edges: the patch is their
bounding box, which squares off the few nanometres by which a via pad and a wire differ. The patch with the smaller
added area is taken if it stays the minimum spacing away from all other metal, is no wider than 0.39 um across (the
wide-metal spacing rule starts above that), and adds at most 0.1 um2; then the net is checked again, up to eight
patches for each net and layer.

PATCHES gets 'NOTCH', 'PATCH net layer x0 y0 x1 y1' and 'UNRESOLVED' lines and, last, 'NOTCHES found unresolved'.
Exit code 0 when every notch has a patch, 1 when some have none, 2 on an input that cannot be read.
"""

import sys

import klayout.db as db
import numpy

MAX_PATCHES = 8
MAX_NARROW_DBU = 390
MAX_ADDED_DBU2 = 100000


def fail(message):
    print(f"notch_find: {message}", file=sys.stderr)
    sys.exit(2)


def read_shapes(path):
    spacing = {}
    signal = {}
    other = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "L" and len(fields) == 3:
                    spacing[fields[1]] = int(fields[2])
                elif fields[0] in ("S", "O") and len(fields) == 7:
                    box = db.Box(*map(int, fields[3:7]))
                    if fields[1] not in spacing:
                        fail(f"{path}:{number}: layer {fields[1]} has no L line")
                    if fields[0] == "S":
                        signal.setdefault(fields[1], {}).setdefault(fields[2], []).append(box)
                    else:
                        other.setdefault(fields[1], []).append(box)
                else:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not spacing:
        fail(f"{path} names no layer")
    return spacing, signal, other


def notches(boxes, spacing):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    region.merge()
    return region, list(region.notch_check(spacing, False, db.Metrics.Euclidian).each())


def choose_patch(boxes, region, pair, spacing, others):
    """The patch for one notch, or None"""
    candidates = []
    for edge in (pair.first, pair.second):
        touch = edge.bbox().enlarged(1, 1)
        touching = [box for box in boxes if box.touches(touch)]
        if not touching:
            continue
        patch = db.Box()
        for box in touching:
            patch += box
        added = (db.Region(patch) - region).area()
        if added > 0:
            candidates.append((added, patch))
    for added, patch in sorted(candidates, key=lambda item: (item[0], str(item[1]))):
        if min(patch.width(), patch.height()) > MAX_NARROW_DBU or added > MAX_ADDED_DBU2:
            continue
        window = patch.enlarged(spacing, spacing)
        near = db.Region()
        for box in others.get(window):
            near.insert(box)
        patch_region = db.Region(patch)
        if not (patch_region & near).is_empty():
            continue
        if not patch_region.separation_check(near, spacing, False, db.Metrics.Euclidian).is_empty():
            continue
        return patch
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: notch_find.py SHAPES PATCHES")
    spacing, signal, other = read_shapes(sys.argv[1])
    out = open(sys.argv[2], "w")
    found = 0
    unresolved = 0
    for layer in sorted(spacing):
        layer_signal = signal.get(layer, {})
        merged = db.Region()
        for boxes in layer_signal.values():
            for box in boxes:
                merged.insert(box)
        merged.merge()
        pairs = list(merged.notch_check(spacing[layer], False, db.Metrics.Euclidian).each())
        print(f"{layer}: {sum(len(boxes) for boxes in layer_signal.values())} signal shapes, {len(pairs)} notches "
              f"at {spacing[layer]} dbu")
        if not pairs:
            continue
        found += len(pairs)
        # The net of each notch: the one whose shapes touch both edges
        net_names = sorted(layer_signal)
        flat = [(index, box) for index, net in enumerate(net_names) for box in layer_signal[net]]
        owner = numpy.array([index for index, _ in flat])
        x0, y0, x1, y1 = (numpy.array([getattr(box, side) for _, box in flat])
                          for side in ("left", "bottom", "right", "top"))

        def touching_nets(edge):
            area = edge.bbox().enlarged(1, 1)
            hit = (x1 >= area.left) & (x0 <= area.right) & (y1 >= area.bottom) & (y0 <= area.top)
            return set(owner[hit].tolist())

        nets = {}
        for pair in pairs:
            owners = [net_names[index] for index in sorted(touching_nets(pair.first) & touching_nets(pair.second))]
            where = f"({pair.bbox().center().x / 1000:.3f}, {pair.bbox().center().y / 1000:.3f})"
            if len(owners) != 1:
                out.write(f"UNRESOLVED {layer} {where}: {len(owners)} nets touch both edges\n")
                print(f"{layer} notch at {where}: {len(owners)} nets touch both edges")
                unresolved += 1
                continue
            out.write(f"NOTCH {layer} {owners[0]} {where} {pair}\n")
            print(f"{layer} notch at {where} in {owners[0]}: {pair}")
            nets.setdefault(owners[0], []).append(pair)
        all_metal = db.Region()
        for boxes in layer_signal.values():
            for box in boxes:
                all_metal.insert(box)
        for box in other.get(layer, []):
            all_metal.insert(box)
        for net in sorted(nets):
            boxes = list(layer_signal[net])
            own = db.Region()
            for box in boxes:
                own.insert(box)
            own.merge()

            class Near:
                def get(self, window):
                    found_metal = (all_metal & db.Region(window)) - own
                    return [polygon.bbox() for polygon in found_metal.each()]

            near = Near()
            patches = []
            region, remaining = notches(boxes, spacing[layer])
            while remaining and len(patches) < MAX_PATCHES:
                patch = choose_patch(boxes, region, remaining[0], spacing[layer], near)
                if patch is None:
                    break
                patches.append(patch)
                boxes.append(patch)
                region, remaining = notches(boxes, spacing[layer])
            for patch in patches:
                out.write(f"PATCH {net} {layer} {patch.left} {patch.bottom} {patch.right} {patch.top}\n")
                print(f"{layer} patch for {net}: {patch}")
            if remaining:
                unresolved += 1
                out.write(f"UNRESOLVED {layer} {net}: {len(remaining)} notches left after {len(patches)} patches\n")
                print(f"{layer} {net}: {len(remaining)} notches left after {len(patches)} patches")
    out.write(f"NOTCHES {found} {unresolved}\n")
    out.close()
    print(f"notch_find: {found} notches, {unresolved} without a patch")
    sys.exit(1 if unresolved else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
