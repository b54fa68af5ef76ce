#!/usr/bin/env python3
"""Hold the placed worst setup slack at SS to 5% of the clk period."""
import re
import sys

LIMIT_PS = -62.0


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_placed_slack.py REPORTS/placed_slack.txt")
    figures = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.fullmatch(r"(worst slack max|tns max|worst slack min) (-?[0-9.]+)\s*", line)
            if not match:
                raise SystemExit(f"FAIL: unparsed line: {line.strip()}")
            figures[match.group(1)] = float(match.group(2))
    missing = {"worst slack max", "tns max", "worst slack min"} - set(figures)
    if missing:
        raise SystemExit(f"FAIL: missing {', '.join(sorted(missing))}")
    setup = figures["worst slack max"]
    print(f"placed worst setup slack {setup:.1f} ps, TNS {figures['tns max']:.1f} ps, "
          f"worst hold slack {figures['worst slack min']:.1f} ps")
    if setup < LIMIT_PS:
        raise SystemExit(f"FAIL: setup slack below {LIMIT_PS} ps (5% of the 1.25 ns period)")
    print("PASS: placed setup slack within 5% of the period")


if __name__ == "__main__":
    main()
