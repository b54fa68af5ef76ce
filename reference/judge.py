#!/usr/bin/env python3
"""Judge the comparison's differences against the listed misses in signoff/pending.

A difference is a line 'DIFF KEY FIGURE' of the comparison's output. Its miss
is the pending row 'cycle-reference:KEY', whose reason starts with exactly that
figure. The judge fails on a difference without its row, on a row whose figure
differs, and on a row under which no difference was found.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: judge.py COMPARISON.out PENDING")
    with open(sys.argv[1]) as handle:
        found = {}
        for line in handle:
            match = re.match(r"DIFF (\S+) (.+)$", line.rstrip("\n"))
            if match:
                if match.group(1) in found:
                    raise SystemExit(f"FAIL: difference {match.group(1)} found twice")
                found[match.group(1)] = match.group(2)
    rows = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            match = re.match(r"cycle-reference:(\S+)\s+(.+)$", line.rstrip("\n"))
            if match:
                rows[match.group(1)] = match.group(2)

    failures = []
    for key, figure in sorted(found.items()):
        if key not in rows:
            failures.append(f"{key} {figure}: not listed")
        elif not rows[key].startswith(figure):
            failures.append(f"{key} {figure}: listed as '{rows[key][:len(figure) + 20]}'")
        else:
            print(f"listed miss: {key} {figure}")
    for key in sorted(rows.keys() - found.keys()):
        failures.append(f"{key}: listed, but no such difference was found")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        raise SystemExit(f"FAIL: {len(failures)} differences or rows do not match the pending list")
    print(f"{len(found)} differences, each listed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
