Clock tree and global route trial
=================================

A first clock tree (flow/cts.tcl) and global route (flow/global_route.tcl)
were run on the placed design of the RTL of f9d880c, with the flow of
719f133 (``make cts groute``, 8 threads). The tree is not accepted yet, and
detailed routing was not started.

The tree runs a trunk from the clk pin on the west edge to the register
centroid at (186, 103) um through three BUFx24 repeaters with double width and
spacing, and builds the tree below it. The 13 macros' clock pins are taken off
before the tree is built and hung on taps chosen to put them about 130 ps
ahead of the registers that drive them. A first attempt left banks 6 and 7
at 47 and 48 ps ahead at FF, short of the 55 ps of review finding R9, so a
second round of taps was added for the short ones.

.. list-table::
   :header-rows: 1

   * - figure
     - tree 1
     - tree 2
   * - setup / hold WNS at SS, placement parasitics
     - +1.7 / -17.2 ps
     - +2.2 / -2.9 ps
   * - setup / hold WNS at FF
     - +319 / -14.7 ps
     - +319 / -1.7 ps
   * - clk insertion at SS (skew)
     - 382 to 650 ps (268 ps)
     - 382 to 637 ps (255 ps)
   * - clk insertion at FF (skew)
     - 237 to 423 ps (186 ps)
     - 237 to 412 ps (175 ps)
   * - macros' lead at SS / FF
     - 81 to 183 / 47 to 123 ps
     - 125 to 182 / 65 to 126 ps
   * - worst port register from the mean at SS
     - +55.6 ps
     - +43.5 ps
   * - instances
     - 118.6k
     - 118.5k

From reports/clock_SS.txt of tree 2::

    SS clk: 17290 registers, insertion 381.9 to 637.0 ps, mean 538.6, skew 255.2
    SS macro gather.g_bank\[7\].u_bank.u_macro: clock 357.4 ps, 99 drivers from 539.6, lead 182.3
    FAIL: clk port register gather.state_out_tdata\[187\]$_DFFE_PP_ is +43.5 ps from the mean, limit 30

Global routing on tree 2 (M2 to M7, adjustment 0.25) ended with no overflow
after 10 extra iterations, at 21.3% use and 1.136 m of wire. The heaviest
use is between the south-west banks and in the band north of them, where
the gather logic sits.

.. image:: ../doc/images/groute-congestion-trial.png
   :alt: Global route congestion of the trial

On global-route parasitics the worst setup slack is -39.9 ps (TNS -3.6 ns,
return_unit.port_dest) and the worst hold slack -54.9 ps (TNS -11.5 ns,
gather.spine_data[3][255]). No repair has run on them yet.

The cause to fix first is skew. Built with the trunk kept as drawn, the
gated branches are not balanced: the four score-table gate branches arrive
about 100 ps early and parts of the gather in the bank channels late. That
skew also made the hold repair insert about 19,900 buffers, mostly on scan
inputs (98.7k to 118.5k instances). Signals route on M2 to M7 in this trial,
where the plan allows M1 to M7.

Not run: detailed routing, the clock check on routed parasitics, and the
shift mode's timing with propagated clocks.
