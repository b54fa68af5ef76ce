Seventh full run
================

The seventh full run lays out the RTL of commit 42e137a (four port faults
mended, ready flops on the core reset synchronizer's last stage) at the
pinned 14 threads. Synthesis and placement were made again in the sixth
run's build folder, since the flow's settings had changed; the clock tree and
everything after it are new.

.. image:: ../doc/images/routed-seventh-run.png
   :alt: Final database of the seventh full run

Two flow changes aim at the sixth run's detailed-route markers (commit
deb22c0):

* no M5-M8 stack of the power grid within 3 um of a macro's signal pins
  (its 2 um halo and 1 um more): 336 of the 5,318 stacks go, and the M5
  straps there are fed through their other stacks. The sixth run's ten M6
  markers lay against such stacks' 0.6 um pads at bank 7's pin edge.
* an M2 obstruction 0.1 um wide round each macro, so that no via's M2
  enclosure comes within 18 nm of a macro's M2 obstruction, as ``net2385``'s
  did at bank 3's edge.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time
     - result
   * - synthesis to detailed placement
     - deb22c0
     - 9 min
     - 94,679 cells at synthesis (SLVT 9.0%); setup +12.8 ps and hold
       +11.3 ps at SS on placement parasitics, the same as 42e137a's
       placement before the change
   * - clock tree
     - deb22c0
     - 5 min
     - 1,754 hold buffers, 101,823 cells; setup +5.2 ps, hold -1.7 ps
   * - global routing
     - deb22c0
     - 47 min
     - no overflow, 1,188,810 um of wire; 664 electrical repair buffers and
       3,315 hold buffers (the bound); setup -1.1 ps, hold +12.0 ps at the
       estimate
   * - detailed routing and extraction
     - deb22c0
     - 23 and 1 min
     - 30 router markers (39,262 after the first pass, 47 after the fifth,
       30 after the eighth)
   * - Vt swaps
     - deb22c0
     - 9 min
     - 3 drivers faster for slew and 10 cells faster for setup; the session
       with SS and FF loaded reads setup -27.7 ps before and -3.2 ps after
   * - hold ECO
     - 7785cf0
     - 13 min
     - 17 cells (one removed), 53 nets routed again (4 clock nets, the 22
       nets of the detailed route's markers and one scan-enable net); the
       detailed router on the whole design went from 851 violations after
       its first pass to 56, 25, 3, 3 and 0 after the sixth
   * - final stage, GDS and final timing
     - 7785cf0
     - 1, 1 and 12 min
     - no antenna violation, 879,041 filler cells; the 52 M2 obstructions
       round the macros removed from the final database; setup and hold
       met in both modes at SS, TT and FF (below)

The hold ECO was tried three ways on this run's database:

.. list-table::
   :header-rows: 1

   * - flow
     - result
   * - deb22c0: routing passes in scratch windows, whole-die check after each
     - 22, 27 and 16 new markers after the first three of six passes, at the
       pin edges of banks 1, 3 and 7 and against the new M2 obstructions;
       stopped
   * - the detailed router on the whole design with the markers' nets
     - stopped 7 minutes into its first pass with DRT-1231: the scan enable
       pin of ``lanes.snap_entry[1201]``, on ``scan_enable_net_226``, which
       the edits did not touch, had no access point
   * - 7785cf0: the same, with that net routed again as well
       (flow/eco_hold_free_nets.txt)
     - 0 violations after six passes

Final timing (flow/final_timing.tcl, one session a mode and corner, on the
final database's extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +21.6
     - +28.1
   * - func
     - TT
     - +228.7
     - +17.5
   * - func
     - FF
     - +329.4
     - +8.9
   * - shift
     - SS
     - +104.0
     - +28.1
   * - shift
     - TT
     - +353.7
     - +17.5
   * - shift
     - FF
     - +505.9
     - +8.9

What the detailed route left and the hold ECO cleared: 20 M6 markers
against stack pads over banks 4 and 5 (x 105 to 132 um), 6 M4 markers at the
pin edges of banks 1, 5, 6 and 7, and 4 M2 markers within the new
obstruction at the pin edges of banks 1, 3 and 7, 13 nm deep at most. The
stacks were removed only within 3 um of the pins, so those over the banks'
middle stayed, and the router still came down to M2 beside three pin edges.
The whole-design route after the hold ECO cleared all of them.

Sign-off
--------

``signoff run signoff/beam_search_decoder.toml -j 7 --record`` on the final
database (flow of commit 7785cf0, RTL of 42e137a) took 48 minutes on 7 cores
and ended:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  drc          3 of 3 items passed, 1633 s
   PASS  clocks       16 of 16 items passed, 2297 s
   PASS  routing      5 of 5 items passed, 2849 s
   figures: ... wire_length_um=1.001e+06 power_mw=76.529 period_ns=1.25
     setup_slack_ns=0.02157 hold_slack_ns=0.008949 timed_endpoints=74735
   SIGNOFF PASS beam_search_decoder: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Its slack figures equal the flow's final timing above to the tenth of a
picosecond. Router violations 0, IR drop 1.652% (11.6 mV), power 76.5 mW at
the power corner, 105,818 placed cells. The figures are in runs/signoff.csv.

The project's checks on the final database (``make final-checks`` targets,
one by one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (scripts/check_slvt.py on final.v)
     - PASS, 7.6% of 113,783 cells
   * - floorplan (scripts/check_floorplan.tcl)
     - PASS, starting utilization 52.03%, 54.38% placed over the L-shaped
       core
   * - routed clock tree (scripts/check_clock.tcl)
     - PASS at SS and FF; clk insertion 422.8 to 494.7 ps at SS (skew
       71.9 ps), 280.4 to 328.2 ps at FF (47.8 ps); port registers within
       8.4 ps of the mean
   * - revision B headroom (scripts/check_revb.tcl)
     - FAIL: stage C4's worst setup slack is 145.9 ps over 432 registers,
       where the check asks for 150 ps; the lanes' worst placement density
       is 52.6% (at most 65%)
   * - scan shift (scripts/scan_shift.py on final.v)
     - PASS, 17,218 flops on 16 chains
   * - hold ECO wire comparison (scripts/compare_wires.py)
     - FAIL at first: the net of the buffer that the ECO removed counted as
       lost; PASS with the rule of commit 165d2c2 (44 neighbouring nets
       routed again, none a clock net)
   * - four-state reset check, reset crossing probe, cycle reference
     - PASS, PASS, OPEN with its 21 listed differences (``make xcheck
       reset-probe compare-reference``, run on the RTL of 42e137a beside the
       flow); the four-state check passes on revision B's patched RTL too
       (``scripts/xcheck.py --rtl build/revb/src/rtl``)

Revision B on this database
---------------------------

``make eco-revb`` (flow of commit 7785cf0) made revision B's ECO on the final
database in 20 minutes at 14 threads on 8 cores: 279 SLVT cells (15 to 21 a
lane), none removed, resized or moved, 607 reconnections and 639 touched
nets, none a clock net. The detailed router on the whole design went from
751 violations after its first pass to 161, 159, 15 and 0 after the fifth.

``make signoff-revb SIGNOFF_ARGS="-j 8 --record"`` took 79 minutes on 8
cores beside the hand-off runs, after its five pending rows, all of them
figures of the fifth full run's ECO, were removed: the first try ended its
lvs check on the stale row "nothing fails under the pending row", so it was
stopped and started again without them.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1508 s
   PASS  slack        45 of 45 items passed, 2363 s
   PASS  routing      5 of 5 items passed, 4708 s
   SIGNOFF PASS beam_search_decoder_revb: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   frozen check pass: cells_added 279, cells_resized 0, cells_moved 0, 279 in
     all (at most 300)
   PASS: ECO size

Setup +21.7 ps (func, SS), hold +8.9 ps (FF), IR drop 1.65%, power 76.6 mW,
106,097 placed cells, 0 router violations. ``make final-checks-revb``: SLVT
7.9%, floorplan, routed clock tree (revision A's figures to 0.1 ps) and scan
shift pass, and the wire comparison passes with 104 nets outside the touched
ones routed again, 3 of them clock nets.

Hand-off views
--------------

``make handoff-A handoff-check-A`` and the same for B wrote both revisions'
views and checked them under the small top: each passed with 5,130 figures
within 10 ps of the block's, the largest 7.44 ps apart (``transcript_data[27]``,
late clock-to-output at SS).
