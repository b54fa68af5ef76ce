#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus Verilog: no control output may be X or Z after reset."""
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "xcheck_tb.v")
TOP = "xcheck_tb"

# The back-pointer macro takes the project's copy of the kit model with whole-word writes, as the scan shift does.
# The kit's own file ORs every write into the old word and has a specify path that Icarus cannot parse.
MACRO_MODELS = {
    "fakeram7_64x256": os.path.join(ROOT, "models", "fakeram7_64x256.v"),
    "fakeram7_128x64": os.path.join(ROOT, "models", "fakeram7_128x64.v"),
    "fakeram_256x128": os.path.join(ROOT, "tb", "unit", "traceback_ram.v"),
}


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def sources(rtl):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for path in design["files"]:
        if rtl and path.startswith("rtl/"):
            path = os.path.join(rtl, path[len("rtl/"):])
        files.append(os.path.join(ROOT, path))
    for macro in design["macros"]:
        if macro not in MACRO_MODELS:
            fail(f"no simulation model for macro {macro}")
        files.append(MACRO_MODELS[macro])
    missing = [path for path in files + [BENCH] if not os.path.exists(path)]
    if missing:
        fail(f"missing source {missing[0]}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/xcheck", help="folder for the compiled bench and the logs")
    parser.add_argument("--rtl", help="folder that stands in for rtl/, for a modified copy of the RTL")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles sampled after the resets")
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in seconds")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found (Debian package iverilog)")
    rtl = os.path.abspath(args.rtl) if args.rtl else None
    include = rtl or os.path.join(ROOT, "rtl")
    files = sources(rtl)
    os.makedirs(args.work, exist_ok=True)

    # compile
    binary = os.path.join(args.work, "xcheck.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    compile_log = os.path.join(args.work, "iverilog.log")
    command = ["iverilog", "-g2012", "-I", include, "-s", TOP, "-o", binary] + files + [BENCH]
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.exists(binary):
        fail(f"iverilog returned {result.returncode}, see {compile_log}")

    # simulate
    simulation_log = os.path.join(args.work, "vvp.log")
    with open(simulation_log, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", binary, f"+cycles={args.cycles}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran over {args.timeout} s, see {simulation_log}")
    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}, see {simulation_log}")

    # verdict
    failures = []
    passed = ended = False
    for line in open(simulation_log):
        line = line.rstrip("\n")
        if line.startswith("XCHECK FAIL "):
            failures.append(line)
        elif line == "XCHECK PASS":
            passed = True
        elif line == "XCHECK END":
            ended = True
        elif line.startswith("XCHECK"):
            fail(f"unparsed bench line: {line}")
        print(f"  {line}")
    if not ended:
        fail(f"simulation stopped before its end marker, see {simulation_log}")
    if failures or not passed:
        fail(f"X or Z on a control output, or traffic not finished, see {simulation_log}")
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
