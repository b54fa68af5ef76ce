# Vertical routing demand in each predictor-bank channel, from the global routes' guides
# Run: openroad -python scripts/channel_usage.py DB GUIDE
import collections
import sys

import odb

PITCH_UM = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
BANK_MASTER = "fakeram7_64x256"


def fail(message):
    print(f"channel usage FAIL: {message}")
    sys.exit(1)


def read_guides(path):
    boxes = collections.defaultdict(list)
    net = None
    count = 0
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                continue
            if fields == [")"]:
                net = None
                continue
            if len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                boxes[fields[4]].append((net, x0, y0, x1, y1))
                count += 1
                continue
            fail(f"{path}:{number}: unparsed line {line.strip()!r}")
    if count == 0:
        fail(f"{path} holds no guide")
    return boxes


def channels(block):
    # A channel is the gap on the pin side of a column of banks: east of MY
    # banks, west of R0 ones. Facing columns share one.
    dbu = block.getDbUnitsPerMicron()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    if len(banks) != 8:
        fail(f"expected 8 {BANK_MASTER}, found {len(banks)}")
    columns = collections.defaultdict(list)
    for bank in banks:
        columns[bank.getBBox().xMin()].append(bank)
    lefts = sorted(columns)
    spans = []
    for index, left in enumerate(lefts):
        column = columns[left]
        orientations = {bank.getOrient() for bank in column}
        if len(orientations) != 1:
            fail(f"banks at x {left / dbu:.2f} um differ in orientation")
        right = max(bank.getBBox().xMax() for bank in column)
        y0 = min(bank.getBBox().yMin() for bank in column)
        y1 = max(bank.getBBox().yMax() for bank in column)
        if orientations == {"MY"}:
            if index + 1 < len(lefts):
                spans.append((right, lefts[index + 1], y0, y1))
            else:
                spans.append((right, None, y0, y1))
        elif orientations == {"R0"}:
            if index == 0:
                fail("a column of R0 banks has no channel to its west")
            previous = max(bank.getBBox().xMax() for bank in columns[lefts[index - 1]])
            spans.append((previous, left, y0, y1))
        else:
            fail(f"banks at x {left / dbu:.2f} um are {orientations}")
    widths = [x1 - x0 for x0, x1, _, _ in spans if x1 is not None]
    if not widths:
        fail("no channel between columns of banks")
    found = {}
    for x0, x1, y0, y1 in spans:
        if x1 is None:
            x1 = x0 + max(widths)
        key = (x0, x1)
        if key in found:
            found[key] = (x0, min(y0, found[key][1]), x1, max(y1, found[key][3]))
        else:
            found[key] = (x0, y0, x1, y1)
    return dbu, [(index, *box) for index, box in enumerate(sorted(found.values()))]


def main():
    if len(sys.argv) != 3:
        fail("usage: channel_usage.py DB GUIDE")
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    if database is None:
        fail(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    dbu, found = channels(block)
    boxes = read_guides(sys.argv[2])
    worst_share = 0.0
    print("channel  x0..x1 (um)      layer  tracks  worst cut y (um)  nets  share")
    for index, x0, y0, x1, y1 in found:
        total_tracks = 0
        total_nets = 0
        for layer, pitch in PITCH_UM.items():
            tracks = int((x1 - x0) / dbu / pitch)
            cuts = collections.Counter()
            for net, bx0, by0, bx1, by1 in boxes.get(layer, []):
                if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
                    continue
                step = 1 * dbu
                start = max(by0, y0)
                for cut in range(start - start % step + step, min(by1, y1), step):
                    cuts[cut] += 1
            cut, nets = max(cuts.items(), key=lambda item: item[1], default=(y0, 0))
            share = nets / tracks
            total_tracks += tracks
            total_nets += nets
            print(f"{index:7d}  {x0 / dbu:6.1f}..{x1 / dbu:6.1f}  {layer:>5}  {tracks:6d}  {cut / dbu:16.1f}  {nets:4d}  {share:5.1%}")
        share = total_nets / total_tracks
        worst_share = max(worst_share, share)
        print(f"{index:7d}  {'':15}  {'all':>5}  {total_tracks:6d}  {'':16}  {total_nets:4d}  {share:5.1%}")
    print(f"channel usage: worst channel at {worst_share:.1%} of its vertical tracks")


main()
