#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate-level netlist (at most 25%)."""
import argparse
import re
import sys

MACROS = {"fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    unknown = set()
    modules = 0
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                if line.lstrip().startswith("module "):
                    modules += 1
                continue
            master = match.group(1)
            flavor = CELL.search(master)
            if flavor:
                counts[flavor.group(1)] += 1
            elif master in MACROS:
                macros += 1
            else:
                unknown.add(master)

    total = sum(counts.values())
    if modules != 1 or total == 0 or unknown:
        print(f"FAIL: {args.netlist}: {modules} modules, {total} cells, unknown masters {sorted(unknown)[:10]}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']}  macros {macros}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% (limit {args.limit:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
