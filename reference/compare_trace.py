#!/usr/bin/env python3
"""Compare the port traces that two runs of the bench copy printed."""
import sys


def read_trace(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.startswith("PORT ")]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_trace.py REFERENCE.log CURRENT.log")
    reference = read_trace(sys.argv[1])
    current = read_trace(sys.argv[2])
    if len(reference) < 1000:
        raise SystemExit(f"FAIL: only {len(reference)} port lines in the reference trace")
    for number, (old, new) in enumerate(zip(reference, current)):
        if old != new:
            print(f"reference: {old[:160]}")
            print(f"current:   {new[:160]}")
            raise SystemExit(f"FAIL: port traces differ at line {number + 1}")
    if len(reference) != len(current):
        raise SystemExit(f"FAIL: {len(reference)} port lines in the reference, {len(current)} now")
    print(f"PASS: port traces equal over {len(reference)} lines")


if __name__ == "__main__":
    main()
