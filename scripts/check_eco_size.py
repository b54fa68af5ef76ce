#!/usr/bin/env python3
"""Size of a functional ECO, from the frozen check of a sign-off report.json: cells added, resized and moved."""
import argparse
import json
import math
import sys

FIGURES = ("cells_added", "cells_resized", "cells_moved")
LIMIT = 300


def figure(figures, name):
    # Sign-off writes each figure as a table whose value is the number
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError("%s is %r, not a number" % (name, value))
    if value < 0 or value != int(value):
        raise ValueError("%s is %r, not a count" % (name, value))
    return int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that includes the frozen check")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most cells added, resized and moved together")
    args = parser.parse_args()

    try:
        with open(args.report) as f:
            report = json.load(f)
        frozen = report["checks"]["frozen"]
        figures = frozen["figures"]
        counts = {name: figure(figures, name) for name in FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL: %s: no frozen figures (%s: %s)" % (args.report, type(error).__name__, error))
        return 1

    total = sum(counts.values())
    print("frozen check %s: %s, %d in all (at most %d)"
          % (frozen.get("status"), ", ".join("%s %d" % item for item in counts.items()), total, args.limit))
    if total > args.limit:
        print("FAIL: ECO size %d over %d" % (total, args.limit))
        return 1
    print("PASS: ECO size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
