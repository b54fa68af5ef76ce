"""Routed ECO: metal of the rerouted nets that overlaps another net's wire or pin, written as router markers.

Run with OpenROAD's Python:
  openroad -python -exit flow/eco_overlaps.py DATABASE.odb REROUTED REPORT

The scratch designs hold every kept wire as a special wire, and the router
does not report every short against those. On revision B's ECO it left 42
wires of the rerouted nets over kept wires and cell pins, which sign-off's
LVS found as 57 shorts. This step finds them in the spliced database and
writes each as a Short in the router's report format, so that a later pass
routes both nets again as ordinary nets.
"""
import collections
import sys

import odb

RECT_OPCODE = 14
CELL_SIZE = 2000


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), box.xMin() + point.getX(), box.yMin() + point.getY(),
                                       box.xMax() + point.getX(), box.yMax() + point.getY()))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Patch rectangles are not in the path iterator
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 31 == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.RECT:
            index = rects[count]
            count += 1
            x, y = decoder.getPoint()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((decoder.getLayer().getName(), x + dx1, y + dy1, x + dx2, y + dy2))
    if count != len(rects):
        raise SystemExit(f"FAIL: {wire.getNet().getName()}: {count} patches decoded, {len(rects)} encoded")
    return shapes


def cells(box):
    for x in range(box[1] // CELL_SIZE, box[3] // CELL_SIZE + 1):
        for y in range(box[2] // CELL_SIZE, box[4] // CELL_SIZE + 1):
            yield x, y


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_overlaps.py DATABASE.odb REROUTED REPORT")
    database, rerouted_path, report_path = sys.argv[1:]
    with open(rerouted_path) as handle:
        rerouted = sorted({line.strip() for line in handle if line.strip()})
    if not rerouted:
        raise SystemExit(f"FAIL: {rerouted_path} names no net")

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Rerouted metal, by grid cell
    grid = collections.defaultdict(list)
    for name in rerouted:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"FAIL: rerouted net {name} is not in {database}")
        if net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            for cell in cells(shape):
                grid[cell].append((name,) + shape)

    found = {}

    def compare(name, shape):
        for cell in cells(shape):
            for other in grid.get(cell, ()):
                if other[0] == name or other[1] != shape[0]:
                    continue
                if other[2] <= shape[3] and shape[1] <= other[4] and other[3] <= shape[4] and shape[2] <= other[5]:
                    key = tuple(sorted((other[0], name))) + (shape[0],)
                    if key not in found:
                        found[key] = (max(other[2], shape[1]), max(other[3], shape[2]),
                                      min(other[4], shape[3]), min(other[5], shape[4]))

    # Every other wire, special wires too
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if box.isVia() or layer is None:
                        continue
                    compare(name, (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif net.getWire() is not None:
            for shape in wire_shapes(net.getWire()):
                compare(name, shape)

    # Cell pins near the rerouted metal
    for inst in block.getInsts():
        box = inst.getBBox()
        if not any(cell in grid for cell in cells(("", box.xMin(), box.yMin(), box.xMax(), box.yMax()))):
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            for mpin in iterm.getMTerm().getMPins():
                for pin_box in mpin.getGeometry():
                    layer = pin_box.getTechLayer()
                    if layer is None:
                        continue
                    corners = [odb.Point(pin_box.xMin(), pin_box.yMin()), odb.Point(pin_box.xMax(), pin_box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.getX() for corner in corners)
                    ys = sorted(corner.getY() for corner in corners)
                    compare(net.getName(), (layer.getName(), xs[0], ys[0], xs[1], ys[1]))

    with open(report_path, "w") as handle:
        for (first, second, layer), (x1, y1, x2, y2) in sorted(found.items()):
            handle.write("violation type: Short\n")
            handle.write(f"\tsrcs: net:{first} net:{second}\n")
            handle.write(f"\tbbox = ({x1 / dbu:.4f}, {y1 / dbu:.4f}) - ({x2 / dbu:.4f}, {y2 / dbu:.4f}) on Layer {layer}\n")
    print(f"eco_overlaps: {len(found)} overlaps of {len(rerouted)} rerouted nets with other nets")


main()
