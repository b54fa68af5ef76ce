"""Net by net comparison of the wires of two databases, for ECOs that must keep every untouched wire.

Run with OpenROAD's Python:
  openroad -python -exit scripts/compare_wires.py BEFORE.odb AFTER.odb --touched NETS... \
      [--cells CELLS] [--routed SCRATCH.odb...] [--neighbours] [--report FILE]

NETS lists, one a line, the nets whose wires the ECO was allowed to change or add.
The check fails when a net outside those lists has a different wire (or lost it),
when a net or special net disappears (unless it went with a cell that the ECO
removed, its other pins now on touched nets), when a touched net with two or more pins
is left without a wire, or when a cell outside the ECO moved. Filler cells (of
the LEF class CORE SPACER) are counted apart, since an ECO on a filled database
places them again. With --neighbours, for an ECO routed by the detailed router on
the whole design, nets outside the lists may change as well: they are listed and
counted, clock nets apart, and every other failure stands.
"""
import argparse
import hashlib
import sys

import odb

D = odb.dbWireDecoder
RECT_OPCODE = 14


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL: no block in {path}")
    return db, chip.getBlock()


def layer_name(layer):
    return layer.getName() if layer is not None else "-"


# Every opcode of the wire, with the names of layers, vias and pins, so that
# two databases compare without their object ids. A patch rectangle's offsets
# are not handed to Python by the decoder, so they come from the raw entries.
def wire_words(wire):
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 31 == RECT_OPCODE]
    decoder = D()
    decoder.begin(wire)
    words = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            word = ("PATH", layer_name(decoder.getLayer()), decoder.getWireType())
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            word = (op, layer_name(decoder.getLayer()), decoder.getJunctionValue(),
                    decoder.getWireType())
        elif op == D.POINT:
            word = ("P", tuple(decoder.getPoint()))
        elif op == D.POINT_EXT:
            word = ("PE", tuple(decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            word = ("TV", decoder.getTechVia().getName())
        elif op == D.VIA:
            word = ("V", decoder.getVia().getName())
        elif op == D.RECT:
            index = rects[sum(1 for word in words if word[0] == "R")]
            word = ("R", layer_name(decoder.getLayer()),
                    tuple(wire.getData(index + offset) for offset in range(4)))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            word = ("I", iterm.getInst().getName(), iterm.getMTerm().getName())
        elif op == D.BTERM:
            word = ("B", decoder.getBTerm().getName())
        elif op == D.RULE:
            word = ("RULE", decoder.getRule().getName())
        else:
            raise SystemExit(f"FAIL: unknown wire opcode {op} on {wire.getNet().getName()}")
        words.append(word)
    return words


# The raw entries also go into the code, so that any change of the encoding
# counts, even one that leaves the shapes alone
def wire_code(wire):
    if wire is None:
        return None
    raw = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    return hashlib.sha1(repr((wire_words(wire), raw)).encode()).hexdigest()


def swire_code(net):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
            else:
                name = layer_name(box.getTechLayer())
            boxes.append((swire.getWireType(), name, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                          box.getWireShapeType()))
    return hashlib.sha1(repr(sorted(boxes)).encode()).hexdigest()


def net_codes(block):
    codes = {}
    for net in block.getNets():
        if net.isSpecial():
            codes[net.getName()] = ("special", swire_code(net), net.getWire() is not None)
        else:
            codes[net.getName()] = ("signal", wire_code(net.getWire()),
                                    len(net.getITerms()) + len(net.getBTerms()))
    return codes


def cell_states(block):
    states = {}
    for inst in block.getInsts():
        location = inst.getLocation()
        states[inst.getName()] = (inst.getMaster().getName(), location[0], location[1],
                                  inst.getOrient(), inst.getPlacementStatus(),
                                  inst.getMaster().getType() == "CORE_SPACER")
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, nargs="+", help="files of nets the ECO may change, one a line")
    parser.add_argument("--cells", help="cells the ECO may add, move or resize, one a line")
    parser.add_argument("--routed", nargs="+", help="the routing passes' scratch databases, in order. "
                        "Each net routed there (not special) must carry the wire of the last pass "
                        "that routed it.")
    parser.add_argument("--neighbours", action="store_true",
                        help="a router on the whole design may route nets near the touched ones again: "
                        "list them, counting clock nets apart, instead of failing on them")
    parser.add_argument("--report", help="also write the summary and the lists here")
    args = parser.parse_args()

    touched = set()
    for path in args.touched:
        with open(path) as handle:
            touched |= {line.strip() for line in handle if line.strip()}
    allowed_cells = set()
    if args.cells:
        with open(args.cells) as handle:
            allowed_cells = {line.strip() for line in handle if line.strip()}

    _, before_block = read_block(args.before)
    before = net_codes(before_block)
    before_cells = cell_states(before_block)
    _, after_block = read_block(args.after)
    after = net_codes(after_block)
    after_cells = cell_states(after_block)

    unchanged, changed, new, removed = [], [], [], []
    for name, code in after.items():
        if name not in before:
            new.append(name)
        elif before[name][:2] == code[:2]:
            unchanged.append(name)
        else:
            changed.append(name)
    removed = sorted(set(before) - set(after))

    failures = []
    outside = sorted(name for name in changed + new if name not in touched)
    clock_outside = sorted(name for name in outside if after_block.findNet(name).getSigType() == "CLOCK")
    if outside and not args.neighbours:
        failures.append(f"{len(outside)} nets outside the touched list changed or appeared: "
                        + " ".join(outside[:20]))
    # A net may go with a cell that the ECO removed (a buffer whose loads move
    # to its input net): it must have reached such a cell, no port, and every
    # other pin of it must now be on a touched net.
    removed_cells = {name for name in allowed_cells
                     if before_block.findInst(name) is not None and after_block.findInst(name) is None}

    def went_with_removed_cell(name):
        net = before_block.findNet(name)
        if net.getBTerms():
            return False
        pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
        if not any(cell in removed_cells for cell, _ in pins):
            return False
        for cell, pin in pins:
            if cell in removed_cells:
                continue
            inst = after_block.findInst(cell)
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in touched:
                return False
        return True

    lost = sorted(name for name in removed if name not in touched and not went_with_removed_cell(name))
    if lost:
        failures.append(f"{len(lost)} nets outside the touched list were removed: " + " ".join(lost[:20]))
    special_changed = sorted(name for name in changed if after[name][0] == "special")
    if special_changed:
        failures.append("special nets changed: " + " ".join(special_changed))
    unrouted = sorted(name for name in touched
                      if name in after and after[name][0] == "signal"
                      and after[name][1] is None and after[name][2] >= 2)
    if unrouted:
        failures.append(f"{len(unrouted)} touched nets have no wire: " + " ".join(unrouted[:20]))
    missing = sorted(name for name in touched if name not in after and name not in before)
    if missing:
        failures.append(f"{len(missing)} touched nets are in neither database: " + " ".join(missing[:20]))
    same_touched = sorted(name for name in touched if name in before and name in after
                          and before[name][:2] == after[name][:2])

    spliced = None
    if args.routed:
        expected = {}
        for path in args.routed:
            _, routed_block = read_block(path)
            for net in routed_block.getNets():
                if not net.isSpecial() and net.getWire() is not None:
                    expected[net.getName()] = wire_words(net.getWire())
        spliced = 0
        for name in sorted(expected):
            target = after_block.findNet(name)
            if name not in touched:
                failures.append(f"net {name} was routed but is not in the touched lists")
            elif target is None or target.getWire() is None or wire_words(target.getWire()) != expected[name]:
                failures.append(f"touched net {name} differs from its routed wire")
            else:
                spliced += 1
        unrouted_touched = sorted(name for name in touched if name in after and after[name][2] >= 2
                                  and after[name][0] == "signal" and name not in expected)
        if unrouted_touched:
            failures.append(f"{len(unrouted_touched)} touched nets were routed in no pass: "
                            + " ".join(unrouted_touched[:20]))

    moved, resized, added, deleted = [], [], [], []
    fillers = 0
    for name, state in after_cells.items():
        old = before_cells.get(name)
        if state[5] or (old is not None and old[5]):
            fillers += old != state
            continue
        if old is None:
            added.append(name)
            continue
        if old[0] != state[0]:
            resized.append(name)
        if old[1:4] != state[1:4]:
            moved.append(name)
    for name in set(before_cells) - set(after_cells):
        if before_cells[name][5]:
            fillers += 1
        else:
            deleted.append(name)
    deleted.sort()
    if args.cells:
        stray = sorted(name for name in set(moved + resized + added + deleted) if name not in allowed_cells)
        if stray:
            failures.append(f"{len(stray)} cells outside the ECO changed: " + " ".join(stray[:20]))

    lines = [
        f"nets in before: {len(before)}, in after: {len(after)}",
        f"nets unchanged: {len(unchanged)}",
        f"nets changed: {len(changed)}",
        f"nets new: {len(new)}",
        f"nets removed: {len(removed)}",
        f"touched list: {len(touched)}, touched and unchanged: {len(same_touched)}",
        f"changed or new equals the touched list: {'yes' if set(changed + new) == touched else 'no'}",
        f"touched nets equal to their routed wire: {spliced if spliced is not None else 'not checked'}",
        f"nets outside the touched list changed or new: {len(outside)} ({len(clock_outside)} clock nets)",
        f"cells: {len(added)} added, {len(deleted)} removed, {len(resized)} resized, {len(moved)} moved",
        f"filler cells added, removed or moved: {fillers}",
    ]
    lines += ["changed: " + name for name in sorted(changed)]
    lines += ["new: " + name for name in sorted(new)]
    lines += ["removed: " + name for name in removed]
    lines += ["touched, same wire: " + name for name in same_touched]
    lines += ["cell added: " + name for name in sorted(added)]
    lines += ["cell moved: " + name for name in sorted(moved)]
    lines += ["cell resized: " + name for name in sorted(resized)]
    lines += ["FAIL: " + text for text in failures]
    lines.append("wire comparison: " + ("FAIL" if failures else "PASS"))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith(("changed: ", "new: ", "cell ", "removed: ", "touched, same")):
            print(line)
    sys.exit(1 if failures else 0)


main()
