Macro branch and scan-enable tree
=================================

The clock tree stage was changed in three ways and tried on the flow's
placement of commit 60ca2dc (frozen RTL ece8047), at 6 threads, one trial a
change, each read with ``scripts/check_clock.tcl`` at SS and FF on the tree
database. The stage of commit 8f3b1e1 is the last trial's.

Macro branch
------------

In the clock-window trial the 13 macros' taps hung on the register tree's
root nets by long wires, and banks 0 to 2 kept only 29 to 36 ps of lead at
FF for 97 to 106 ps at SS, since a wire does not speed up at FF. Here the
macros hang on a branch of their own from the trunk's last net
(``net4209``, about 110 ps at SS): a root buffer, then for each macro a
chain of repeaters along the row and then the pin column, and delay buffers
ahead of each tap that trim that macro alone.

The first chains (BUFx8, LVT, 40 to 60 um apart) were too slow for the far
macros. A hop took 42 ps at SS, and the records macro, 266 um from the root,
arrived at 411 ps::

   clk_macro_branch_24   BUFx8_ASAP7_75t_L  ( 326.0,  25.9) in  360.6 out-load  411.1
   clk_macro_branch_19   BUFx8_ASAP7_75t_L  ( 154.4, 119.3) in  153.1 out-load  193.0
   clk_macro_branch_0    BUFx12_ASAP7_75t_L ( 155.1, 119.1) in  118.4 out-load  153.1

BUFx12 repeaters 80 um apart brought the back-pointer macros into the
window and left the records macro at 80 ps, and SLVT repeaters at the same
pitch brought it to 119 ps.

.. list-table::
   :header-rows: 1

   * -
     - clock-window trial
     - LVT BUFx8, 60 um
     - LVT BUFx12, 80 um
     - SLVT BUFx12, 80 um
   * - SS lead over the drivers
     - 96.8 to 141.5 ps
     - 46.4 to 134.6 ps
     - 81.1 to 133.6 ps
     - 113.7 to 135.5 ps
   * - FF lead over the drivers
     - 28.8 to 75.9 ps
     - 35.5 to 92.1 ps
     - 49.5 to 86.8 ps
     - 62.4 to 83.1 ps
   * - SS lag of the last capture register
     - up to 218.8 ps
     - up to 162.4 ps
     - 
     - up to 167.5 ps
   * - check at SS / FF
     - pass / 3 failures
     - 3 / 1 failures
     - 1 failure / pass
     - pass / pass
   * - clk insertion at SS (skew)
     - 464.4 to 569.2 ps (104.8)
     - 442.0 to 502.7 ps (60.7)
     - 442.0 to 502.7 ps (60.7)
     - 442.1 to 502.7 ps (60.6)
   * - clk insertion at FF (skew)
     - 284.6 to 373.9 ps (89.3)
     - 282.3 to 328.9 ps (46.5)
     - 282.3 to 328.9 ps (46.5)
     - 282.3 to 328.9 ps (46.5)
   * - worst port register from the mean at SS
     - +33.9 ps
     - -14.6 ps
     - -14.6 ps
     - -14.7 ps
   * - hold after the tree's repair, SS and FF
     -
     - -0.9 ps (686 endpoints, 1,408 hold buffers)
     - -0.9 ps (same)
     - -0.9 ps (same)

With the branch made of cells the FF lead is about 0.6 to 0.7 times the SS
lead for every macro, and the FF floor of 45 ps holds with 17 ps to spare.
Taking the taps off the register tree's nets also cut its skew from 105 to
61 ps at SS, and the tree's hold repair added 1,408 buffers against 2,270
in the clock-window trial. The register tree itself is still the builder's,
with 442 to 503 ps of insertion at SS against the goal of 300 to 350 ps.

The first two trials' placements (that of the clock-window trial, made at 8
threads, and the flow's at 14) gave the same tree figures to the tenth of a
ps.

Non-default rules
-----------------

The 21 markers of the clock-window trial's detailed route were all on the
trunk (double width and spacing) and the builder's root nets (double
spacing), 18 of them "Rect Only" on M4 and M5. The technology LEF's width
tables allow 0.024 um and then 0.12 um on M4 and M5, so a doubled width is
not a legal width there. The stage now builds the tree with
``-apply_ndr none`` and puts no rule on the trunk. This has not yet been
routed.

Scan-enable tree
----------------

After the restitch the stage takes off the 299 buffers that repair had put
on ``scan_en`` and builds a tree over its 17,216 loads. A first version
halved groups until they fitted 32 loads, which gave 1,024 leaves of about
17 loads and 1,057 buffers. The committed one cuts each group into as many
parts as the limit needs: 538 leaves of 31 or 32 loads, 68, 9, 2 and 1
upper buffers of at most 8 loads (checked on random points, not yet on the
design). Without repair in the tree stage the upper nets of the first
version had slews up to 892 ps. Global routing's repair, with the test
controls free, is left to buffer them; that has not yet been run.

Not run
-------

The committed stage as a whole (SLVT chains with the 32 and 8 load tree)
runs first in the fifth full run. No trial went on to global or detailed
routing.
