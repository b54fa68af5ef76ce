"""Writes a copy of a hand-off Liberty with one timing arc of one pin removed or shifted, a bad input of the hand-off check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", action="store_true")
    action.add_argument("--shift-ps", type=float)
    parser.add_argument("source")
    parser.add_argument("pin")
    parser.add_argument("timing_type")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    if 'time_unit                      : "1ps";' not in text:
        sys.exit(f"error: {args.source} is not in ps")
    start = text.index(f'    pin("{args.pin}") {{')
    end = text.index("\n    }\n", start)
    block = text[start:end] + "\n"
    groups = list(re.finditer(r"      timing\(\) \{\n.*?\n      \}\n", block, re.S))
    chosen = [group for group in groups if f"timing_type : {args.timing_type};" in group.group(0)]
    if len(chosen) != 1:
        sys.exit(f"error: {len(chosen)} {args.timing_type} arcs on {args.pin}")
    arc = chosen[0]
    if args.drop:
        replacement = ""
        done = "removed"
    else:
        replacement, count = re.subn(
            r'values\("([^"]*)"\)',
            lambda match: 'values("' + ", ".join(f"{float(value) + args.shift_ps:.5f}" for value in match.group(1).split(",")) + '")',
            arc.group(0))
        if count == 0:
            sys.exit(f"error: no values in the {args.timing_type} arc of {args.pin}")
        done = f"shifted by {args.shift_ps:+.1f} ps"
    block = (block[: arc.start()] + replacement + block[arc.end():])[:-1]
    open(args.target, "w").write(text[:start] + block + text[end:])
    print(f"{args.target}: {args.timing_type} arc of {args.pin} {done}")


main()
