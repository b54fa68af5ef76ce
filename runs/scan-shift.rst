Scan shift through the placed netlist
=====================================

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

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - result
   * - 0 to 13
     - clk
     - 1,152
     - pass
   * - 14
     - clk
     - 1,144
     - pass
   * - 15
     - audio_clk
     - 29
     - pass

::

    scan flops: 17301, on chains: 17301, unstitched: 0
    nets with more than one driver: 0
    SCAN PASS

The check was also run on two broken copies of the netlist: one flop's SI
moved to a flop of another chain, and one chain-15 flop moved to clk. Both
gave SCAN FAIL. Placed timing after the fix is unchanged (+8.2 ps).

Not checked: the capture cycle, and the timing of the shift (the shift
mode's static timing covers it).

Shift in Verilator
------------------

In CI the check follows placement on the critical path, and in Icarus it
took 10 minutes on the placed netlist of the fourth full run, nearly all of it
in vvp. The shift now runs in Verilator by default. Yosys reads the cell
models from the kit's TT Liberty files (read_liberty), and the script adds the
integrated clock gate, which has no Liberty function, as the kit's Verilog
describes it: a latch open while CLK is low, ANDed with CLK. The tracing,
the bench, the pattern and the comparison are unchanged, so every flop of
every chain still passes at least 160 compared random bits (with the default
seed, at least 69 of each value) and each chain's shifted length and polarity
must equal the traced ones.

The Verilator build starts while the chains are traced. The simulation of the
1,306 cycles takes under 2 s, and almost all the time goes into the build
(130 s converting the netlist and 86 s compiling the C++ with 2 threads). DFG
and C++ optimisation are switched off, because on this netlist they doubled
the build and gained nothing in a run this short. The old run with the kit's
Verilog models is still available with ``--simulator icarus``.

The runs below used 3 threads at most on a shared machine whose load average
was 10 to 20 throughout, so the two Icarus runs differ by two minutes. On the
placed netlist both simulators gave the same scan_out bits in all 160 compared
cycles.

.. list-table::
   :header-rows: 1

   * - netlist
     - simulator
     - wall time
     - peak memory
     - result
   * - placed.v
     - Icarus, kit Verilog models (script before this change)
     - 10 min 0 s
     - 1.8 GB
     - pass
   * - placed.v
     - Icarus, kit Verilog models (``--simulator icarus``)
     - 12 min 2 s
     - 1.8 GB
     - pass
   * - placed.v
     - Verilator, Liberty models
     - 4 min 12 s
     - 2.3 GB
     - pass
   * - final.v (128,797 instances)
     - Verilator, Liberty models
     - 4 min 28 s
     - 2.5 GB
     - pass

Copies of the placed netlist with one fault each gave SCAN FAIL in Verilator.
The first and third were run before opt was added to the model step, and the
second was run with and without it.

.. list-table::
   :header-rows: 1

   * - fault
     - found by
   * - SI of a chain-5 flop left open
     - trace (broken after 646 flops) and shift (pattern never seen)
   * - ENA and SE of the clock gate of score_store stream 0 tied low
     - shift only (chains 1 to 5, pattern never seen)
   * - a chain-0 and a chain-15 flop exchanged (SI and QN nets)
     - trace (clock of both chains) and shift (1,145 and 28 flops shifted
       against 1,146 and 29 traced)

Verilator has two states, so an X can no longer reach scan_out. A net without
a driver or with two drivers on a chain is still found by the trace, and a
flop that is never clocked holds a constant, which fails the comparison.
Two flops exchanged within a chain, or between chains of the same clock, still
make working chains. No reference order is kept, so the check passes them.
