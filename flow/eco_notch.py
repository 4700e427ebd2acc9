# Notch patch on the repaired routed database (openroad -python)
#
# The detailed router's checker takes one net's metal as one shape, and passes a place where that metal faces itself
# closer than the layer's minimum spacing across a step of a few nanometres: a Via2 pad is 0.21 um wide on a 0.20 um
# Metal2 wire, and where the wire turns into a jog 0.205 um beside the pad's step, the kit's rule Mn.b ("space or
# notch") reads the step and the jog as a notch (M2.b at 0.2099 um). This step finds such notches in each net's own
# metal on Metal2 to TopMetal1 and fills each with a patch of that net, as the router's own patches are written.
#
# The step dumps every routing-layer shape of the database, runs flow/notch_find.py (KLayout's notch check on each
# layer's merged signal metal, with the layer's minimum spacing from the technology) in $NOTCH_PYTHON, adds the patches
# that it returns to the nets' wires, then dumps and checks again. It writes 5_2_notch_route.odb, which the fill reads.
# A notch that no patch clears stays in the database and is listed; the sign-off's drc then reports it.

import os
import subprocess
import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

results_dir = os.environ["RESULTS_DIR"]
reports_dir = os.environ["REPORTS_DIR"]
flow_dir = os.environ["SMU_FLOW_DIR"]
python_exe = os.environ.get("NOTCH_PYTHON") or os.environ.get("PYTHON_EXE") or "python3"
in_db = os.path.join(results_dir, os.environ.get("NOTCH_IN_DB", "5_2_eco_route.odb"))
out_db = os.path.join(results_dir, os.environ.get("NOTCH_OUT_DB", "5_2_notch_route.odb"))

if subprocess.run([python_exe, "-c", "import klayout.db, numpy"], capture_output=True).returncode != 0:
    sys.exit(f"eco_notch: {python_exe} cannot import klayout.db and numpy; set NOTCH_PYTHON to a Python that can")

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
db_tech = block.getDb().getTech()
layers = {name: db_tech.findLayer(name) for name in LAYERS}
for name, layer in layers.items():
    if layer is None or layer.getSpacing() <= 0:
        sys.exit(f"eco_notch: layer {name} or its minimum spacing is missing from the technology")


def box_of(rect, transform):
    """A master's box in the design's coordinates"""
    corners = [odb.Point(rect.xMin(), rect.yMin()), odb.Point(rect.xMax(), rect.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def wire_patches(wire):
    """The patches (RECT) of a wire, each with its layer: offsets from the point before it"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None:
                sys.exit(f"eco_notch: a patch of {wire.getNet().getName()} comes before any point")
            index = decoder.getJunctionId()
            if index + 3 >= wire.length():
                sys.exit(f"eco_notch: a patch of {wire.getNet().getName()} runs past the wire's end")
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield decoder.getLayer(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)


def dump(path):
    """Write every shape on the layers: S lines for a signal net's metal, O lines for all other metal"""
    counts = {"S": 0, "O": 0}
    master_shapes = {}
    with open(path, "w") as out:
        out.write("# layer spacing_dbu\n")
        for name, layer in layers.items():
            out.write(f"L {name} {layer.getSpacing()}\n")

        def put(kind, layer_name, net_name, box):
            out.write(f"{kind} {layer_name} {net_name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            counts[kind] += 1

        for net in block.getNets():
            special = net.isSpecial()
            name = net.getName().replace(" ", "_")
            kind = "O" if special else "S"
            wire = net.getWire()
            if wire is not None:
                path_itr = odb.dbWirePathItr()
                wire_path = odb.dbWirePath()
                path_shape = odb.dbWirePathShape()
                path_itr.begin(wire)
                while path_itr.getNextPath(wire_path):
                    while path_itr.getNextShape(path_shape):
                        shape = path_shape.shape
                        if shape.isVia():
                            via = shape.getTechVia() or shape.getVia()
                            x, y = path_shape.point.x(), path_shape.point.y()
                            for box in via.getBoxes():
                                layer = box.getTechLayer()
                                if layer is not None and layer.getName() in layers:
                                    put(kind, layer.getName(), name,
                                        (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                        elif shape.getTechLayer().getName() in layers:
                            put(kind, shape.getTechLayer().getName(), name,
                                (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                # The path iterator passes over the wire's patches (RECT): decode them from the wire's stream
                for layer, box in wire_patches(wire):
                    if layer.getName() in layers:
                        put(kind, layer.getName(), name, box)
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        if via is None:
                            continue
                        x, y = box.getViaXY()
                        for via_box in via.getBoxes():
                            layer = via_box.getTechLayer()
                            if layer is not None and layer.getName() in layers:
                                put("O", layer.getName(), name, (via_box.xMin() + x, via_box.yMin() + y,
                                                                 via_box.xMax() + x, via_box.yMax() + y))
                    elif box.getTechLayer().getName() in layers:
                        put("O", box.getTechLayer().getName(), name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() in layers:
                            put(kind, box.getTechLayer().getName(), name,
                                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # Instance pins join their net's metal; obstructions and unconnected pins are other metal
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() not in master_shapes:
                pins = []
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        for box in mpin.getGeometry():
                            layer = box.getTechLayer()
                            if layer is not None and layer.getName() in layers:
                                pins.append((mterm.getName(), layer.getName(), box))
                obstructions = []
                for box in master.getObstructions():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        obstructions.append((layer.getName(), box))
                master_shapes[master.getName()] = (pins, obstructions)
            pins, obstructions = master_shapes[master.getName()]
            if not pins and not obstructions:
                continue
            transform = inst.getTransform()
            for mterm_name, layer_name, box in pins:
                iterm = inst.findITerm(mterm_name)
                net = iterm.getNet() if iterm is not None else None
                if net is not None and not net.isSpecial():
                    put("S", layer_name, net.getName().replace(" ", "_"), box_of(box, transform))
                else:
                    put("O", layer_name, "-", box_of(box, transform))
            for layer_name, box in obstructions:
                put("O", layer_name, "-", box_of(box, transform))
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                put("O", box.getTechLayer().getName(), "-", (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return counts


def find(dump_path, patch_path, log_stem):
    command = [python_exe, os.path.join(flow_dir, "notch_find.py"), dump_path, patch_path]
    print("eco_notch: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(reports_dir, log_stem + ".txt"), "w") as log:
        log.write(result.stdout + result.stderr)
    sys.stdout.write(result.stdout + result.stderr)
    if result.returncode not in (0, 1):
        sys.exit(f"eco_notch: notch_find.py failed with exit code {result.returncode}")
    patches = []
    unresolved = None
    with open(patch_path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "PATCH":
                patches.append((fields[1], fields[2], *map(int, fields[3:7])))
            elif fields[0] == "NOTCHES":
                found, unresolved = int(fields[1]), int(fields[2])
    if unresolved is None:
        sys.exit(f"eco_notch: {patch_path} has no NOTCHES line")
    return found, unresolved, patches


dump_path = os.path.join(reports_dir, "eco_notch_shapes.txt")
counts = dump(dump_path)
print(f"eco_notch: {counts['S']} signal shapes and {counts['O']} other shapes on {', '.join(LAYERS)}", flush=True)
found, unresolved, patches = find(dump_path, os.path.join(reports_dir, "eco_notch_patches.txt"), "eco_notch_find")
print(f"eco_notch: {found} notches found, {len(patches)} patches, {unresolved} notches without a patch", flush=True)

for net_name, layer_name, x0, y0, x1, y1 in patches:
    net = block.findNet(net_name)
    if net is None or net.getWire() is None:
        sys.exit(f"eco_notch: net {net_name} of a patch has no wire")
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layers[layer_name], "ROUTED")
    encoder.addPoint(cx, cy)
    encoder.addRect(x0 - cx, y0 - cy, x1 - cx, y1 - cy)
    encoder.end()
    print(f"eco_notch: patch {net_name} {layer_name} ({x0 / 1000:.3f}, {y0 / 1000:.3f}) ({x1 / 1000:.3f}, "
          f"{y1 / 1000:.3f})", flush=True)

# Check the patched database again
if patches:
    counts = dump(dump_path)
    found_after, unresolved_after, _ = find(dump_path, os.path.join(reports_dir, "eco_notch_after.txt"),
                                            "eco_notch_find_after")
else:
    found_after = found
print(f"eco_notch: {found_after} notches after patching", flush=True)
os.remove(dump_path)
odb.write_db(block.getDb(), out_db)
if found_after > 0:
    print(f"eco_notch: WARNING {found_after} notches stay in {os.path.basename(out_db)}; sign-off's drc reports them",
          flush=True)
