#!/bin/bash
# Show that rtl/ behaves exactly as the frozen cycle reference in reference/rtl/
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/reference
rm -rf "$out"
mkdir -p "$out/ref_rtl"

# reference copy with every module renamed ref_*
modules=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' reference/rtl/*.v)
pattern=$(echo $modules | sed 's/ /\\|/g')
for file in reference/rtl/*.v; do
    sed "s/\b\($pattern\)\b/ref_\1/g" "$file" > "$out/ref_rtl/$(basename "$file")"
done
cp reference/rtl/*.vh "$out/ref_rtl/" 2>/dev/null || true

# sequential equivalence of the two tops, macros as black boxes
yosys -q -l "$out/equiv.log" -p "
read_verilog -lib models/fakeram7_64x256.v models/fakeram7_128x64.v tb/unit/traceback_ram.v
read_slang -I$out/ref_rtl $out/ref_rtl/*.v --top ref_beam_search_decoder
rename ref_beam_search_decoder gold
read_slang -Irtl rtl/*.v --top beam_search_decoder
rename beam_search_decoder gate
proc; memory; opt_clean
expose -evert t:fakeram*
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"
echo "equivalence: PASS"

# port traces over the workload
for side in reference current; do
    if [ $side = reference ]; then sources="$out/ref_rtl/*.v"; include=$out/ref_rtl; top_rename=1; else sources="rtl/*.v"; include=rtl; top_rename=0; fi
    mkdir -p "$out/$side"
    ln -sfn "$PWD/tests" "$out/$side/tests"
    # bench copy that also prints the design's ports at every edge
    bench_copy=$(sed 's/\bbeam_search_decoder dut\b/ref_beam_search_decoder dut/' tb/bsd_tb.sv)
    [ $top_rename = 1 ] || bench_copy=$(cat tb/bsd_tb.sv)
    printf '%s\n' "$bench_copy" | sed '$d' > "$out/$side/bsd_tb.sv"
    tail -n 1 tb/bsd_tb.sv | grep -q '^endmodule' || { echo "FAIL: bench does not end in endmodule"; exit 1; }
    cat reference/port_monitor.svh >> "$out/$side/bsd_tb.sv"
    echo endmodule >> "$out/$side/bsd_tb.sv"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$include $sources \
        "$out/$side/bsd_tb.sv" models/*.v tb/unit/traceback_ram.v --top-module bsd_tb \
        -Mdir "$out/$side/obj" -o trace_sim > "$out/$side/build.log" 2>&1 \
        || { tail -n 20 "$out/$side/build.log"; echo "FAIL: $side trace build"; exit 1; }
    (cd "$out/$side" && obj/trace_sim +test=workload +verilator+quiet > run.log) \
        || { tail -n 5 "$out/$side/run.log"; echo "FAIL: $side workload run"; exit 1; }
    grep -qx "BENCH PASS" "$out/$side/run.log" && ! grep -q "BENCH FAIL" "$out/$side/run.log" || { echo "FAIL: $side workload run did not pass"; exit 1; }
done
python3 reference/compare_trace.py "$out/reference/run.log" "$out/current/run.log"
