#!/usr/bin/env python3
"""Compare the port traces that two runs of the bench copy printed."""
import bisect
import sys


# Exit status: 0 equal, 1 differences (each on a DIFF line), 2 unreadable
def broken(text):
    print(f"FAIL: {text}")
    sys.exit(2)


def read_trace(path):
    samples = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("PORT"):
                continue
            fields = line.split()
            try:
                group, time = fields[1], int(fields[2])
                values = dict(field.split("=", 1) for field in fields[3:])
            except (IndexError, ValueError):
                broken(f"unparsed trace line in {path}: {line.strip()[:160]}")
            if group not in ("clk", "in", "audio") or not values or (group, time) in samples:
                broken(f"unexpected trace line in {path}: {line.strip()[:160]}")
            samples[group, time] = values
    if len(samples) < 1000:
        broken(f"only {len(samples)} port samples in {path}")
    return samples


def main():
    if len(sys.argv) != 3:
        broken("usage: compare_trace.py REFERENCE.log CURRENT.log")
    reference = read_trace(sys.argv[1])
    current = read_trace(sys.argv[2])

    # cycle n starts at the n-th rising edge of its clock
    edges = {group: sorted(time for (name, time) in reference if name == group) for group in ("in", "audio")}
    edges["clk"] = edges["in"]

    first = {}
    cycles = {}
    for key in sorted(reference.keys() & current.keys(), key=lambda key: key[1]):
        group, time = key
        cycle = bisect.bisect_right(edges[group], time)
        for port in reference[key].keys() | current[key].keys():
            if reference[key].get(port) != current[key].get(port):
                first.setdefault(port, (cycle, time, group, reference[key].get(port), current[key].get(port)))
                cycles.setdefault(port, set()).add(cycle)

    for port, (cycle, time, group, old, new) in sorted(first.items(), key=lambda item: item[1][:2]):
        clock = "audio_clk" if group == "audio" else "clk"
        print(f"{port}: first differs in {clock} cycle {cycle} ({time} ps: {old[:24]} now {new[:24]}), "
              f"{len(cycles[port])} cycles differ")
        print(f"DIFF trace:{port} from {clock} cycle {cycle}, {len(cycles[port])} cycles")
    only_reference = len(reference.keys() - current.keys())
    only_current = len(current.keys() - reference.keys())
    if only_reference or only_current:
        print(f"{only_reference} samples only in the reference trace, {only_current} only in the current one "
              f"(ends at {max(key[1] for key in reference)} and {max(key[1] for key in current)} ps)")
        print(f"DIFF trace:samples {only_reference} only in the reference, {only_current} only in the current run")
    if first or only_reference or only_current:
        raise SystemExit(f"FAIL: port traces differ on {len(first)} ports")
    print(f"PASS: port traces equal over {len(reference)} samples")


if __name__ == "__main__":
    main()
