#!/usr/bin/env python3
"""List the unproven points of a Yosys equiv_status log, one line a signal."""
import re
import sys


def ranges(bits):
    spans = []
    for bit in sorted(bits):
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{high}:{low}" for low, high in reversed(spans))


# Exit status: 0 proven, 1 unproven points (on a DIFF line), 2 unreadable
def broken(text):
    print(f"FAIL: {text}")
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        broken("usage: equiv_points.py EQUIV.log")
    with open(sys.argv[1]) as handle:
        log = handle.read()

    status = re.search(r"Found (\d+) \$equiv cells in equiv:\n\s+Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not status:
        broken("equivalence, no equiv_status result in the log")
    total, proven, unproven = map(int, status.groups())
    if total == 0:
        broken("equivalence, no matched points")

    signals = {}
    for name, bit in re.findall(r"^\s+Unproven \$equiv \S+: \\?(\S+)_gold(?: \[(\d+)\])? ", log, re.M):
        signals.setdefault(name, set()).add(int(bit or 0))
    if sum(map(len, signals.values())) != unproven:
        broken(f"equivalence, {unproven} unproven points but {sum(map(len, signals.values()))} listed")

    for name in sorted(signals):
        print(f"  {name} [{ranges(signals[name])}]")
    if unproven:
        print(f"DIFF equiv:points {unproven} of {total} points unproven in {len(signals)} signals")
        raise SystemExit(f"FAIL: equivalence, {unproven} of {total} points unproven in {len(signals)} signals")
    print(f"PASS: equivalence, {total} points proven")


if __name__ == "__main__":
    main()
