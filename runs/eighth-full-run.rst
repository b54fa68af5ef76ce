Eighth full run
===============

The eighth full run is one ``make signoff`` from an empty build folder, in a
checkout of commit 45b07b4 (RTL of 42e137a) on a machine whose build folder
had been lost:

.. code-block:: text

   make -j2 -k signoff CHECK_THREADS=4 SIGNOFF_ARGS="-j 7 --record"

It built revision A from synthesis to GDS at the pinned 14 threads, ran the
whole ``signoff run`` and the project's checks on its final database, made
revision B's ECO on that database, and ran the whole ``signoff run`` and the
project's checks on revision B's final database. It started at 20:21 and
ended at 00:48, 4 hours 27 minutes later, with no target failed. Both
``signoff run`` results are SIGNOFF PASS and every other project check
passed, with the four-state check of revision B's RTL run by hand after
the run. The cycle-reference comparison ended OPEN with its 21 listed
differences, so neither revision is signed off.

.. image:: ../doc/images/routed-eighth-run.png
   :alt: Final database of the eighth full run

The flow differs from the seventh run's (7785cf0) in two commits:

* 9f7f5c3 reads the grid stage's supply stacks through one procedure. From
  the seventh run's scan database it gave the same 154,091 supply shapes and
  82 obstructions.
* 45b07b4 adds a second setup step to the Vt swaps: every path from a lane's
  C4 register (``c4_maximum``, ``c4_distance``) under 165 ps of setup slack
  gets faster cells, one step at a time, while hold stays where it was. The
  revision B headroom check asks for 150 ps at the final database; the
  15 ps more are for the hold ECO's wires and clock sink buffers, which took
  the seventh run's stage C4 from its Vt-swap figure down to 145.9 ps.

Every stage up to the Vt swaps gave the seventh run's figures again, at the
same thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 12 min (beside the cycle reference and the reset probes)
     - 94,679 cells at synthesis (SLVT 9.0%); setup +12.8 ps and hold
       +11.3 ps at SS on placement parasitics
   * - clock tree
     - 7 min
     - 1,754 hold buffers, 101,823 cells; setup +5.2 ps, hold -1.7 ps
   * - global routing
     - 52 min
     - no overflow, 1,188,810 um of wire; 3,315 hold buffers; setup
       -1.1 ps, hold +12.0 ps at the estimate
   * - detailed routing and extraction
     - 34 and 1 min
     - 30 router markers (39,262 after the first pass, 47 after the fifth,
       30 after the eighth)
   * - Vt swaps
     - 9 min
     - 3 drivers faster for slew, 10 cells faster for setup (20 ps step)
       and 3 for stage C4 (165 ps step: 3 paths under it in the first
       round, 1 in the second, which no swap lifted); the session with SS
       and FF loaded reads setup -27.7 ps before and -3.2 ps after
   * - hold ECO
     - 16 min
     - 17 cells (one removed), 53 nets routed again (4 clock nets); the
       detailed router on the whole design went from 851 violations after
       its first pass to 56, 25, 3, 3 and 0 after the sixth
   * - final stage and GDS
     - 2 min
     - no antenna violation, 879,041 filler cells, the 52 M2 obstructions
       round the macros removed

Every figure of those stages equals the seventh run's. From the Vt swaps on,
the C4 step made 3 more cells faster, and the revision B headroom check on
the final database reads 163.6 ps of stage C4 setup slack, where the
seventh run's final database read 145.9 ps. The hold ECO made 17 edits, as
in the seventh run, and its route ended with 0 violations after six
passes.

Revision A's sign-off
---------------------

``signoff run signoff/beam_search_decoder.toml -j 7 --record`` on the final
database took 56 minutes on 7 cores, beside revision B's ECO and the start
of its sign-off, and ended:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1014 s
   PASS  slack        45 of 45 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 2005 s
   PASS  clocks       16 of 16 items passed, 2658 s
   PASS  ir           2 of 2 items passed, 2675 s
   PASS  routing      5 of 5 items passed, 3372 s
   figures: ... wire_length_um=1.001e+06 power_mw=76.536 period_ns=1.25
     setup_slack_ns=0.02162 hold_slack_ns=0.008949 timed_endpoints=74735
   SIGNOFF PASS beam_search_decoder: 28 passed; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

Sign-off's worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +21.6 (``merge.pointer[9][1]`` to ``merge.group_entry[2][22]``)
     - +28.1
   * - func
     - TT
     - +229.1
     - +17.2
   * - func
     - FF
     - +329.5
     - +8.9 (``gather.spine_data[0][169]`` to ``[189]``, scan input)
   * - shift
     - SS
     - +104.0
     - +28.1
   * - shift
     - TT
     - +353.7
     - +17.2
   * - shift
     - FF
     - +505.9
     - +8.9

Router violations 0, IR drop 1.652% (11.6 mV on ``VSS``), power 76.5 mW at
TT over the workload, clock slew 41.9 ps at TT, port registers within
24.8 ps of their clock's mean at SS, 105,818 placed cells, coverage 99.9% of
lines and 98.8% of branches, 28 of 30 mutants caught (20 of 20 in control
logic; the two survivors are those listed in the README). The drc deck ran
on 154 of the 770 windows. The figures are in runs/signoff.csv.

The project's checks on revision A (``make signoff``'s ``final-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (scripts/check_slvt.py on final.v)
     - PASS, 7.6%
   * - floorplan (scripts/check_floorplan.tcl)
     - PASS, starting utilization 52.03%, 54.38% placed over the L-shaped
       core
   * - routed clock tree (scripts/check_clock.tcl)
     - PASS at SS and FF; clk insertion 422.8 to 494.7 ps at SS (skew
       71.9 ps), 280.4 to 328.2 ps at FF (47.8 ps); macro leads 108.3 to
       138.3 ps at SS (last capture 175.1 ps after) and 67.9 to 98.0 ps at
       FF
   * - revision B headroom (scripts/check_revb.tcl)
     - PASS: stage C4's worst setup slack 163.6 ps over 432 registers (at
       least 150); lanes' worst placement density 52.6% (at most 65%)
   * - scan shift (scripts/scan_shift.py on final.v)
     - PASS, 17,218 flops on 16 chains
   * - hold ECO wire comparison (scripts/compare_wires.py)
     - PASS, 44 nets outside the touched ones routed again, none a clock net
   * - four-state reset check, reset crossing probe, cycle reference
     - XCHECK PASS; PASS for the core and the audio reset (9 and 13 changes
       checked); CYCLE REFERENCE OPEN, every difference a listed miss (21)

Revision B on this database
---------------------------

Within the same run, the ECO (flow/eco_route_full.tcl with
eco/revb/eco.tcl) took 21 minutes at 14 threads: 279 SLVT cells (15 to 21
a lane, the most in lanes 6 and 15), none removed, resized or moved, 607
reconnections and 639 touched nets, none a clock net. The global router
routed 636 of them (4,639 um), and the detailed router on the whole design
went from 751 violations after its first pass to 161, 159, 15 and 0 after
the fifth. These are the seventh run's figures.

``signoff run signoff/beam_search_decoder_revb.toml -j 7 --record`` took 94
minutes on 7 cores, beside revision A's sign-off and the hand-off runs:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  slack        45 of 45 items passed, 2484 s
   PASS  clocks       16 of 16 items passed, 4528 s
   PASS  routing      5 of 5 items passed, 5634 s
   SIGNOFF PASS beam_search_decoder_revb: 29 passed; not applicable: antenna,
     rebuilt, levels, faults, record
   frozen check pass: cells_added 279, cells_resized 0, cells_moved 0, 279 in
     all (at most 300)
   PASS: ECO size

Setup +21.7 ps (func, SS), hold +8.9 ps (FF), IR drop 1.65%, power 76.6 mW,
106,097 placed cells, 0 router violations, port registers within 24.9 ps
of their clock's mean. The project's checks on revision B (``make
signoff``'s ``final-checks-revb``): SLVT 7.9%, floorplan (52.03%), routed
clock tree (revision A's figures to 0.1 ps: macro leads 108.3 to 138.4 ps
at SS, 67.9 to 98.0 ps at FF) and scan shift (17,218 flops) pass, and the
wire comparison passes with 104 nets outside the touched ones routed again,
3 of them clock nets. The four-state reset check on the patched RTL
(``scripts/xcheck.py --rtl build/revb/src/rtl``), run by hand after the
run, passed.

Hand-off views
--------------

After the run, ``make handoff-A handoff-check-A`` and the same for B wrote
both revisions' views and checked them under the small top. Each passed
with 5,130 figures within 10 ps of the block's, the largest 7.44 ps apart
(``transcript_data[27]``, late clock-to-output at SS). The SPEF of each
corner in revision A's views equals sign-off's parasitics of that corner
line for line apart from the date. ``make handoff-check-bad`` on revision
A's views passed: its five bad sets failed with 1, 1, 1,501, 87 and 2
failures, each for its own reason.

Excerpt of revision A's hand-off check:

.. code-block:: text

   | SS | latest input arrival (setup) | 541 | 1005.4 to 5004.8 | +7.13 | state_in_tdata[240] |
   | SS | earliest input arrival (hold) | 539 | -6.5 to 338.0 | +6.45 | scan_in[0] |
   | SS | clock-to-output, late | 315 | 233.5 to 949.9 | -7.44 | transcript_data[27] |
   | SS | clock-to-output, early | 315 | 195.6 to 809.0 | -6.26 | scan_out[15] |
   PASS: hand-off check, 5130 figures within 10.0 ps
