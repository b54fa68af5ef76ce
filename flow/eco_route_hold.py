"""Routed ECO, routing step: scratch DEFs of the routing windows, in which every wire that must stay is a special wire.

Run with OpenROAD's Python:
  openroad -python -exit flow/eco_route_hold.py EDITED.odb TOUCHED ROOT [--margin UM]
      [--markers DRC.rpt --radius UM]

The detailed router leaves special nets alone and routes around their shapes,
so each net outside the touched list becomes special here, with its wire
written as special boxes. Given the old wires as ordinary nets, the router
rips them up and routes them again.

A scratch design holds only a window: the pin boxes of its nets grown by the
margin, where the router may lay wires, and a ring around it whose cells and
wires stay in as obstacles. Routing blockages cover the rest, and the die is
cut down to the window. Windows that lie apart become scratch designs of their
own (ROOT_c1.def, ROOT_c2.def and so on, each with its .routes list, and
ROOT.clusters naming them). Every router pass walks its whole die, whether or
not there is anything to route, and the pass on stubborn tiles grew by about
2 GB for each tenth of the die, so small dies keep it affordable.

The nets to route are the touched nets, or with the markers of an earlier
pass, the signal nets and clock leaf nets with a wire within the radius of a
marker. The clock tree's upper nets are held, as is every other net, touched
before or not.
"""
import argparse
import re
import time

import odb

RECT_OPCODE = 14
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def held_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                shapes.append(("via", via, point.getX(), point.getY(), box))
            else:
                shapes.append(("rect", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Patch rectangles are not in the path iterator. The decoder gives their
    # layer and anchor point, and the raw entries after each rectangle opcode
    # hold its offsets.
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
            shapes.append(("rect", decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2))
    if count != len(rects):
        raise SystemExit(f"FAIL: {wire.getNet().getName()}: {count} patches decoded, {len(rects)} encoded")
    return shapes


def read_markers(path, dbu, layers=False):
    markers = []
    against_cell = False
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                against_cell = "inst:" in line
            if "bbox =" in line:
                numbers = re.findall(r"-?[0-9]+\.[0-9]+", line.split("=", 1)[1])
                layer = re.search(r"on Layer (\S+)", line)
                if len(numbers) < 4 or (layers and layer is None):
                    raise SystemExit(f"FAIL: unparsed marker line in {path}: {line.strip()}")
                box = tuple(int(round(float(value) * dbu)) for value in numbers[:4])
                markers.append((box, layer.group(1), against_cell) if layers else box)
    return markers


def marker_keys(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [tuple(lines[index:index + 3]) for index, line in enumerate(lines) if line.startswith("violation type")]


def near(box, markers, radius):
    x1, y1, x2, y2 = box
    return any(x1 <= mx2 + radius and x2 >= mx1 - radius and y1 <= my2 + radius and y2 >= my1 - radius
               for mx1, my1, mx2, my2 in markers)


def shape_box(shape):
    if shape[0] == "via":
        box = shape[4]
        return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return shape[2:6]


TILE_UM = 1.08
MARKER_GROW_UM = 0.005
# A marker against a cell's own shapes, such as a macro's obstruction at its
# pin edge, blocks a wider spot. On the sixth full run a bank's write-data net
# kept a short M2 jog 15 nm from its macro's edge through six passes, moving
# along the edge from pass to pass.
CELL_MARKER_GROW_UM = 0.3
RING_UM = 3.24
GAP_TILES = 2


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def pin_box(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        return None
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


class Grid:
    """Tiles of the die, as sets of (column, row)"""

    def __init__(self, die, size):
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.size = size
        self.columns = (die.xMax() - self.x0) // size + 1
        self.rows = (die.yMax() - self.y0) // size + 1

    def span(self, x1, y1, x2, y2):
        return (max(0, (x1 - self.x0) // self.size), min(self.columns - 1, (x2 - self.x0) // self.size),
                max(0, (y1 - self.y0) // self.size), min(self.rows - 1, (y2 - self.y0) // self.size))

    def cover(self, box):
        c1, c2, r1, r2 = self.span(*box)
        return {(column, row) for column in range(c1, c2 + 1) for row in range(r1, r2 + 1)}

    def grow(self, tiles, count):
        grown = set()
        for column, row in tiles:
            for near_column in range(column - count, column + count + 1):
                for near_row in range(row - count, row + count + 1):
                    if 0 <= near_column < self.columns and 0 <= near_row < self.rows:
                        grown.add((near_column, near_row))
        return grown

    def touches(self, tiles, x1, y1, x2, y2):
        c1, c2, r1, r2 = self.span(x1, y1, x2, y2)
        if (c2 - c1 + 1) * (r2 - r1 + 1) > len(tiles):
            return any(c1 <= column <= c2 and r1 <= row <= r2 for column, row in tiles)
        return any((column, row) in tiles for column in range(c1, c2 + 1) for row in range(r1, r2 + 1))

    def box(self, tiles):
        return (self.x0 + min(column for column, _ in tiles) * self.size,
                self.y0 + min(row for _, row in tiles) * self.size,
                self.x0 + (max(column for column, _ in tiles) + 1) * self.size,
                self.y0 + (max(row for _, row in tiles) + 1) * self.size)

    # Rectangles over every tile of the clip box outside the window: runs
    # along each row, merged upwards while the next row has the same run
    def outside(self, window, clip):
        c1, c2, r1, r2 = self.span(clip[0], clip[1], clip[2] - 1, clip[3] - 1)
        open_runs = {}
        rectangles = []
        for row in range(r1, r2 + 2):
            runs = set()
            if row <= r2:
                column = c1
                while column <= c2:
                    if (column, row) in window:
                        column += 1
                        continue
                    start = column
                    while column <= c2 and (column, row) not in window:
                        column += 1
                    runs.add((start, column))
            for run in list(open_runs):
                if run not in runs:
                    rectangles.append((run[0], open_runs.pop(run), run[1], row))
            for run in runs:
                open_runs.setdefault(run, row)
        boxes = []
        for column1, row1, column2, row2 in rectangles:
            box = (max(clip[0], self.x0 + column1 * self.size), max(clip[1], self.y0 + row1 * self.size),
                   min(clip[2], self.x0 + column2 * self.size), min(clip[3], self.y0 + row2 * self.size))
            if box[0] < box[2] and box[1] < box[3]:
                boxes.append(box)
        return boxes


# Windows closer than a few tiles share a scratch design, so that no pass
# lays two new wires side by side without seeing both
def clusters(grid, windows):
    tiles = {}
    for name, window in windows.items():
        for tile in window:
            tiles.setdefault(tile, []).append(name)
    grown = grid.grow(set(tiles), GAP_TILES // 2 + 1)
    label = {}
    groups = []
    for seed in sorted(grown):
        if seed in label:
            continue
        label[seed] = len(groups)
        stack = [seed]
        members = set()
        while stack:
            column, row = stack.pop()
            members.update(tiles.get((column, row), []))
            for near in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
                if near in grown and near not in label:
                    label[near] = len(groups)
                    stack.append(near)
        groups.append(sorted(members))
    return [group for group in groups if group]


def write_scratch(path, routes, window, held_path, routes_path, grid_size, dbu, wire_boxes, blockages=()):
    db, block = read_block(path)
    tech = db.getTech()
    grid = Grid(block.getDieArea(), grid_size)
    kept = grid.grow(window, int(round(RING_UM / TILE_UM)))
    near_window = grid.grow(window, 1)

    # A cell near the window, a macro above all, may reach past the ring, and
    # the global router stops on a pin outside the die. Cells that only cross
    # the ring's edge are left out.
    x1, y1, x2, y2 = grid.box(kept)
    for inst in block.getInsts():
        box = inst.getBBox()
        if grid.touches(near_window, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            x1, y1 = min(x1, box.xMin()), min(y1, box.yMin())
            x2, y2 = max(x2, box.xMax()), max(y2, box.yMax())
    die = block.getDieArea()
    clip = (max(die.xMin(), x1), max(die.yMin(), y1), min(die.xMax(), x2), min(die.yMax(), y2))

    def inside(box):
        return clip[0] <= box[0] and clip[1] <= box[1] and box[2] <= clip[2] and box[3] <= clip[3]

    removed_cells = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not inside(box) or not grid.touches(kept, *box):
            odb.dbInst.destroy(inst)
            removed_cells += 1

    held = 0
    boxes = 0
    for net in list(block.getNets()):
        name = net.getName()
        net.clearGuides()
        if net.isSpecial():
            outside = []
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not grid.touches(kept, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                        outside.append(sbox)
            for sbox in outside:
                odb.dbSBox.destroy(sbox)
            continue
        wire = net.getWire()
        if name in routes:
            # A net freed on purpose (ECO_FREE_NETS, markers) still has its old wire
            if wire is not None:
                odb.dbWire.destroy(wire)
            continue
        shapes = []
        if wire is not None:
            if grid.touches(kept, *wire_boxes[name]):
                shapes = [shape for shape in held_shapes(wire) if grid.touches(kept, *shape_box(shape))]
            odb.dbWire.destroy(wire)
        if not shapes and len(net.getITerms()) == 0:
            odb.dbNet.destroy(net)
            continue
        # A kept net without a wire is made special too, so that it is never routed here
        net.setSpecial()
        if shapes:
            swire = odb.dbSWire.create(net, "ROUTED")
            for shape in shapes:
                if shape[0] == "via":
                    _, via, x, y, box = shape
                    sbox = odb.dbSBox.create(swire, via, x, y, "NONE")
                    if (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()) != \
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                        raise SystemExit(f"FAIL: {name}: via {via.getName()} moved when held")
                else:
                    odb.dbSBox.create(swire, *shape[1:], "NONE")
            boxes += len(shapes)
        held += 1

    block.setDieArea(odb.Rect(*clip))
    for row in list(block.getRows()):
        box = row.getBBox()
        if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            odb.dbRow.destroy(row)
    for bterm in list(block.getBTerms()):
        box = bterm.getBBox()
        if bterm.getNet() is not None and bterm.getNet().getName() in routes:
            continue
        if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            odb.dbBTerm.destroy(bterm)

    # Routing blockages outside the window
    outside = grid.outside(window, clip)
    for layer_name in BLOCKED_LAYERS:
        layer = tech.findLayer(layer_name)
        for box in outside:
            odb.dbObstruction.create(block, layer, *box)

    # Earlier markers against kept wires become small blockages, so that the
    # nets routed again keep clear of the spots that the router misjudged
    spots = 0
    for (x1, y1, x2, y2), layer_name, against_cell in blockages:
        grow = int(round((CELL_MARKER_GROW_UM if against_cell else MARKER_GROW_UM) * dbu))
        box = (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise SystemExit(f"FAIL: marker layer {layer_name} is not in the technology")
        if inside(box):
            odb.dbObstruction.create(block, layer, *box)
            spots += 1

    odb.write_def(block, held_path)
    with open(routes_path, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(routes)))
    area = len(window) * TILE_UM * TILE_UM
    return (f"window {area:.0f} um2, die {(clip[2] - clip[0]) / dbu:.1f} x {(clip[3] - clip[1]) / dbu:.1f} um, "
            f"{removed_cells} cells left out, {held} nets held ({boxes} boxes), {spots} marker spots blocked, "
            f"{len(routes)} nets to route")


def leaf_clock(net):
    # A leaf's wire may go again: its buffer, places and sinks stay, and a new
    # cell's pin under its old wire can leave a short that no signal route mends
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        for other in iterm.getInst().getITerms():
            other_net = other.getNet()
            if other.isOutputSignal() and other_net is not None and other_net.getSigType() == "CLOCK":
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("touched")
    parser.add_argument("root")
    parser.add_argument("--markers", help="router markers of an earlier pass on EDITED.odb")
    parser.add_argument("--radius", type=float, default=0.05,
                        help="um around a marker within which signal nets are routed again")
    parser.add_argument("--rerouted", help="nets that the ECO has routed so far: of the nets near a marker, "
                        "only these are routed again where there are any")
    parser.add_argument("--blockages", nargs="*", default=[],
                        help="marker reports whose boxes are blocked for the nets routed in this pass")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="um around each routed net's pins where the router may lay wires")
    args = parser.parse_args()
    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    start = time.time()
    db, block = read_block(args.edited)
    dbu = block.getDbUnitsPerMicron()
    missing = sorted(name for name in touched if block.findNet(name) is None)
    if missing:
        raise SystemExit(f"FAIL: touched nets not in the database: {' '.join(missing[:10])}")

    # Nets to route in this pass
    clocks_held = []
    if args.markers:
        markers = read_markers(args.markers, dbu)
        radius = int(round(args.radius * dbu))
        rerouted = set()
        if args.rerouted:
            with open(args.rerouted) as handle:
                rerouted = {line.strip() for line in handle if line.strip()}
        # Nets near each marker. Where one of them was routed by the ECO, the
        # kept ones stay: the marker's spot is blocked for the ECO's net instead.
        # A marker that an earlier pass had already left unmoved frees every
        # net near it, since a pin can pin the ECO's wire to its spot.
        keys = marker_keys(args.markers)
        if len(keys) != len(markers):
            raise SystemExit(f"FAIL: {args.markers}: {len(markers)} boxes for {len(keys)} markers")
        earlier = set()
        for path in args.blockages:
            if path != args.markers:
                earlier.update(marker_keys(path))
        near_marker = [set() for _ in markers]
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            boxes = [shape_box(shape) for shape in held_shapes(net.getWire())]
            extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
            for index, marker in enumerate(markers):
                if near(extent, [marker], radius) and any(near(box, [marker], radius) for box in boxes):
                    near_marker[index].add(net)
        routes = set()
        stuck = 0
        for key, nets in zip(keys, near_marker):
            own = {net for net in nets if net.getName() in rerouted}
            if key in earlier:
                own = set()
                stuck += 1
            for net in own or nets:
                if net.getSigType() == "CLOCK" and not leaf_clock(net):
                    clocks_held.append(net.getName())
                else:
                    routes.add(net.getName())
        if not routes:
            raise SystemExit(f"FAIL: no signal net near the {len(markers)} markers of {args.markers}")
        print(f"eco_route_hold: {len(markers)} markers, {stuck} of them left unmoved by the pass before")
    else:
        routes = set(touched)
    blockages = []
    for path in args.blockages:
        blockages += read_markers(path, dbu, layers=True)

    # Windows and the scratch designs that share them
    grid_size = int(round(TILE_UM * dbu))
    grid = Grid(block.getDieArea(), grid_size)
    margin = int(round(args.margin * dbu))
    windows = {}
    for name in routes:
        net = block.findNet(name)
        if net.isSpecial():
            raise SystemExit(f"FAIL: net {name} to route is a special net")
        box = pin_box(net)
        if box is not None:
            windows[name] = grid.cover((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    groups = clusters(grid, windows)

    # Bounding boxes of the wires, so that each scratch design decodes only the wires near it
    wire_boxes = {}
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            boxes = [shape_box(shape) for shape in held_shapes(net.getWire())]
            wire_boxes[net.getName()] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                         max(box[2] for box in boxes), max(box[3] for box in boxes))
    del db

    roots = []
    for index, group in enumerate(groups, 1):
        root = f"{args.root}_c{index}"
        window = set().union(*(windows[name] for name in group))
        # Nets without pins go with the first scratch design, which destroys their old wires
        extra = sorted(routes - set(windows)) if index == 1 else []
        summary = write_scratch(args.edited, set(group) | set(extra), window, root + ".def", root + ".routes",
                                grid_size, dbu, wire_boxes, blockages)
        print(f"eco_route_hold: {root}: {summary}")
        roots.append(root)
    with open(args.root + ".clusters", "w") as handle:
        handle.write("".join(root + "\n" for root in roots))
    with open(args.root + ".routes", "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(routes)))
    if clocks_held:
        print(f"eco_route_hold: clock nets near markers, held: {' '.join(sorted(clocks_held))}")
    print(f"eco_route_hold: {len(routes)} nets to route in {len(roots)} scratch designs, {time.time() - start:.0f} s")


main()
