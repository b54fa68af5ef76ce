#!/usr/bin/env python3
"""Compare the port traces of two VCD dumps of the top-level bench."""
import sys

PORTS = [
    "score_tready", "state_out_tvalid", "state_out_tdata", "state_out_tlast",
    "state_out_tdest", "state_out_tuser", "state_in_tready", "transcript_valid",
    "transcript_data", "scan_out",
    "clk", "rst_n", "audio_clk", "audio_rst_n", "score_tvalid", "score_tdata",
    "score_tlast", "score_tdest", "score_tuser", "state_out_tready",
    "state_in_tvalid", "state_in_tdata", "state_in_tlast", "state_in_tdest",
    "transcript_ready",
]


def read_vcd(path):
    """Return {port: [(time, value), ...]} for the ports of the dut scope."""
    codes = {}
    scope = []
    changes = {}
    time = 0
    in_header = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    name = words[4]
                    if scope and scope[-1] == "dut" and name in PORTS:
                        codes.setdefault(words[3], []).append(name)
                        changes[name] = []
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            head = words[0]
            if head.startswith("#"):
                time = int(head[1:])
            elif head[0] in "bB":
                for name in codes.get(words[1], []):
                    changes[name].append((time, head[1:].lstrip("0") or "0"))
            elif head[0] in "01xXzZ":
                for name in codes.get(head[1:], []):
                    changes[name].append((time, head[0]))
            elif head.startswith("$"):
                continue
            else:
                raise SystemExit(f"unparsed VCD line in {path}: {line.strip()}")
    return changes


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_trace.py REFERENCE.vcd CURRENT.vcd")
    reference = read_vcd(sys.argv[1])
    current = read_vcd(sys.argv[2])
    missing = [port for port in PORTS if port not in reference or port not in current]
    if missing:
        raise SystemExit(f"FAIL: ports missing from a trace: {' '.join(missing)}")
    differences = 0
    for port in PORTS:
        if reference[port] != current[port]:
            differences += 1
            pairs = zip(reference[port], current[port])
            first = next((pair for pair in pairs if pair[0] != pair[1]), None)
            print(f"differs: {port} first at {first}")
    events = sum(len(reference[port]) for port in PORTS)
    if events < 1000:
        raise SystemExit(f"FAIL: only {events} port events in the reference trace")
    print(f"ports {len(PORTS)}, reference events {events}, differing ports {differences}")
    if differences:
        raise SystemExit("FAIL: port traces differ")
    print("PASS: port traces equal")


if __name__ == "__main__":
    main()
