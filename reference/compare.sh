#!/bin/bash
# rtl/ against the frozen cycle reference in reference/rtl/
set -uo pipefail
cd "$(dirname "$0")/.."
REF=${REF:-reference/rtl}
RTL=${RTL:-rtl}
CASES=${CASES:-tests/cases}
PENDING=${PENDING:-signoff/pending}
JOBS=${JOBS:-4}
out=$(realpath -m "${BUILD:-build}/reference")
rm -rf "$out"
mkdir -p "$out/gold"
broken=0

for tool in yosys verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# A step exits 0 when equal, 1 with its differences on DIFF lines, and
# anything else, or 1 without a DIFF line, when it could not judge.
judge_step() {
    local status=$1 log=$2
    [ $status = 0 ] && return
    [ $status = 1 ] && grep -q '^DIFF ' "$log" && return
    echo "FAIL: the step could not judge (exit status $status)"
    broken=1
}

# reference copy with every module renamed ref_*
modules=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$REF"/*.v)
pattern=$(echo $modules | sed 's/ /\\|/g')
for file in "$REF"/*.v; do
    sed "s/\b\($pattern\)\b/ref_\1/g" "$file" > "$out/gold/$(basename "$file")"
done
cp "$REF"/*.vh "$out/gold/"

# Sequential equivalence of the two tops in func mode, macros as black boxes.
# scan_mode and scan_en are tied low in both, since the reference is of the
# design's function and its test mode bypasses the reset synchronizers.
echo "== equivalence: $RTL against $REF, func mode"
yosys -q -l "$out/equiv.log" -p "
read_verilog -lib models/fakeram7_64x256.v models/fakeram7_128x64.v tb/unit/traceback_ram.v
read_slang -I$out/gold $out/gold/*.v --top ref_beam_search_decoder
rename ref_beam_search_decoder gold
read_slang -I$RTL $RTL/*.v --top beam_search_decoder
rename beam_search_decoder gate
proc; memory; opt_clean
expose -evert t:fakeram*
async2sync
delete -port gold/scan_mode gold/scan_en gate/scan_mode gate/scan_en
cd gold
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
cd ..
cd gate
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
cd ..
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
" > "$out/equiv.out" 2>&1 || { tail -n 5 "$out/equiv.out"; echo "FAIL: yosys"; broken=1; }
python3 reference/equiv_points.py "$out/equiv.log" | tee "$out/equiv.diff"
judge_step ${PIPESTATUS[0]} "$out/equiv.diff"

# port traces over the workload, bench copy with the port monitor
echo "== port traces: $RTL against $REF over the workload run"
sed '$d' tb/bsd_tb.sv > "$out/bsd_tb.sv"
tail -n 1 tb/bsd_tb.sv | grep -qx endmodule || { echo "FAIL: bench does not end in endmodule"; broken=1; }
cat reference/port_monitor.svh >> "$out/bsd_tb.sv"
echo endmodule >> "$out/bsd_tb.sv"
mkdir -p "$out/run/tests"
ln -s "$(realpath "$CASES")" "$out/run/tests/cases"

: > "$out/runs.diff"
for side in reference current; do
    sources=$RTL
    [ $side = reference ] && sources=$REF
    verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style -I"$sources" "$sources"/*.v \
        "$out/bsd_tb.sv" models/*.v tb/unit/traceback_ram.v --top-module bsd_tb \
        -Mdir "$out/$side" -o trace_sim > "$out/$side.build.log" 2>&1 \
        || { tail -n 10 "$out/$side.build.log"; echo "FAIL: $side trace build"; broken=1; continue; }
    (cd "$out/run" && timeout 900 "$out/$side/trace_sim" +test=workload +verilator+quiet) > "$out/$side.log" 2>&1
    status=$?
    [ $status = 124 ] && { echo "FAIL: $side workload run timed out"; broken=1; }
    if ! grep -qx "BENCH PASS" "$out/$side.log" || grep -q "BENCH FAIL" "$out/$side.log"; then
        # The current RTL must pass its own bench. The reference may not,
        # where a later fix changed what the ports show.
        if [ $side = current ]; then
            echo "FAIL: current workload run did not pass"; broken=1
        else
            echo "DIFF run:reference the reference's workload run fails the bench, first $(grep -m 1 -o 'at cycle [0-9]*' "$out/$side.log" || echo 'no cycle')" \
                | tee -a "$out/runs.diff"
        fi
    fi
done
if [ -s "$out/reference.log" ] && [ -s "$out/current.log" ]; then
    python3 reference/compare_trace.py "$out/reference.log" "$out/current.log" | tee "$out/trace.diff"
    judge_step ${PIPESTATUS[0]} "$out/trace.diff"
else
    echo "FAIL: no trace to compare"; broken=1
fi

# Every difference must be a listed miss, with its figure
cat "$out/equiv.diff" "$out/runs.diff" "$out/trace.diff" 2>/dev/null > "$out/comparison.out"
if [ $broken = 1 ]; then
    echo "CYCLE REFERENCE FAIL: a step could not judge"
    exit 1
fi
if ! grep -q '^DIFF ' "$out/comparison.out"; then
    echo "CYCLE REFERENCE PASS"
    exit 0
fi
python3 reference/judge.py "$out/comparison.out" "$PENDING" || { echo "CYCLE REFERENCE FAIL"; exit 1; }
echo "CYCLE REFERENCE OPEN: every difference is a listed miss"
