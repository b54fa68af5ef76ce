# Scan shift through the placed netlist

scripts/scan_shift.py traces the 16 chains of the placed netlist from each
scan_out port back to its scan_in port and shifts a pseudo-random pattern
through all of them in Icarus Verilog, in shift mode (scan_mode and scan_en
high, both resets held inactive, both clocks at the 10 ns shift period).

The first run, on the placed netlist of f9d880c, failed on every chain. Each
scan_out port had two drivers: global_place.tcl disconnected the port from its
tie-off when it stitched the chain, but left the tie-off buffer driving the
old net, and write_verilog kept that net under the port's name. The shift
showed X at scan_out whenever a chain carried a 1. The stitching now removes
the buffer and its net, and the unloaded tie cell goes with the other unused
tie-offs.

| chains | clock | flops each | result |
|---|---|---|---|
| 0 to 13 | clk | 1,152 | pass |
| 14 | clk | 1,144 | pass |
| 15 | audio_clk | 29 | pass |

    scan flops: 17301, on chains: 17301, unstitched: 0
    nets with more than one driver: 0
    SCAN PASS

The check was also run on two broken copies of the netlist: one flop's SI
moved to a flop of another chain, and one chain-15 flop moved to clk. Both
gave SCAN FAIL. Placed timing after the fix is unchanged (+8.2 ps).

Not checked: the capture cycle, and the timing of the shift (the shift
mode's static timing covers it).
