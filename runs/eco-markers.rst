Routed ECO: markers against kept wires
======================================

The routed ECO (flow/eco_route.mk) routes the nets that it touches in
scratch designs where every kept wire is a special wire. On the fifth full
run every marker that sign-off found in either revision's layout was of one
kind. A net that the ECO had routed again stood too close to a kept wire,
or over a kept wire or pin, and the router had reported nothing in its
scratch design:

- revision A, hold ECO of flow 0026d18: 5 corner-spacing markers on M3 in
  the routing check, and 2 M3.S.6 markers at two of the same spots in drc;
- revision B, ECO of flow 3738a11: 18 shorts, 138 corner-spacing markers,
  15 end-of-line keep-out markers and 1 spacing marker in the routing
  check, 17 LVS shorts and 47 drc markers.

The router judges the special wires of a scratch design for some rules
only. Corner spacing is one that it leaves out, and shorts against kept
wires and unconnected pins went unseen too. flow/eco_overlaps.py, which
revision B's clean stage runs, finds overlaps of wires and connected pins
only. Nothing in the flow looked at the spliced database as one design.

The check
---------

flow/eco_route_check.tcl reads the spliced database and runs the detailed
router's own rule checker (``drt::check_drc``) over the whole die, with
every wire an ordinary one. A marker counts only if the ECO's input has no
marker of the same rule, sources and box, because the input keeps the
markers that stock cells and the supply grid have everywhere (525 on the
fifth run's 12_eco_vt.odb). Each pass of the ECO now ends with this check,
and its new markers join the router's own for the next pass. The stage
checks its input once at the start.

On the fifth run's 12_eco_hold.odb, the database whose sign-off found the 5
corner-spacing markers, the check found 528 markers on the die and 5 new
ones, exactly sign-off's 5. The check took 161 s and 18 GB at 14 threads.

.. code-block:: text

   eco_route_check: 528 markers on the die, 525 in the input, 5 new
   Corner Spacing  net:_005042_ net:clknet_leaf_533_clk_regs   (149.0220, 81.4370) M3
   Corner Spacing  net:_074208_ net:net1831                    (195.9660, 95.6390) M3
   Corner Spacing  net:bank_write_data[44] net:net9598         (202.6620, 69.8350) M3

Freeing both nets diverges
--------------------------

The first version of the later passes routed again every net within 0.05 um
of a marker, the kept net of each pair included. On revision A's ECO
(flow of this record's commit, first try) each pass made more markers
than it cleared, and the stage stopped after its fourth pass:

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed
     - new markers after it
   * - 1 (touched nets)
     - 22
     - 2
   * - 2
     - 13
     - 13
   * - 3
     - 51
     - 40
   * - 4
     - 166
     - 90

A kept net that is freed is routed next to other kept wires, which the
router again misjudges, so every freed net brings new neighbours in.

Blocked spots
-------------

A later pass now routes again only the nets that the ECO has already
routed, where a marker has any near it, and the kept nets stay. The box of
every earlier marker, grown by 5 nm, becomes a routing blockage on its
layer in the pass's scratch designs, so the new wire keeps clear of the
spot where the router misjudged a kept wire. A marker with no ECO net near
it still frees every net there, as before. The same applies in revision
B's clean stage.

On revision A's ECO the first pass was the same as in the first try (22
nets, 2 new markers). The second pass routed the 2 ECO nets of those
markers with their 2 spots blocked, and left no new marker. The die then
had 523 markers against the input's 525, since the 2 markers that the
detailed route had left were cleared by the ECO.

.. code-block:: text

   eco_route_check: 525 markers on the die, 525 in the input, 2 new
   eco_route_hold: ... 2 marker spots blocked, 2 nets to route
   eco_route_detail: 0 violations
   eco_route_check: 523 markers on the die, 525 in the input, 0 new

Setup margin in the Vt swaps
----------------------------

On the fifth run the hold ECO's clock sink buffers moved the launching
clock of ``ingest.in_frame`` and took the path to
``ingest.frame_count[2][15]`` from +13.2 ps (flow's final timing before the
ECO) to +2.1 ps at SS, and revision B's rerouted wires cost it 5.7 ps more.
The Vt swap stage (flow/eco_vt.tcl) now has a setup step in the func mode:
the cells of each register-to-register path under a margin, from the
endpoint back, go one Vt step faster while the worst hold stays where it
was. Port paths are left out, since with two corners loaded their budgets
are not sign-off's.

As run here, the step compared the margin of 20 ps in seconds, where the
path search and the pins' slack are in the SDC's unit (ps), so it acted on
paths under 0 ps only. It made 9 cells faster on 3 register paths, and the
stage's worst setup went from -17.5 to -5.1 ps. That worst path is
``ingest.port_valid`` to ``return_unit.port_valid``, which no cell swap
could mend and which sign-off times with positive slack. Why the stage's
session, with SS and FF loaded together, reads it 5 ps short has not been
read. Commit 3687be1 gives the margin in ps, and has not been run.

.. code-block:: text

   func: setup -17.5 ps, hold 2.3 ps
   setup round 1: 3 register paths under 20.0 ps, 8 cells faster, setup -7.2 ps
   setup round 2: 1 register paths under 20.0 ps, 1 cells faster, setup -5.1 ps
   setup round 3: 1 register paths under 20.0 ps, 0 cells faster, setup -5.1 ps
   after: setup -5.1 ps, hold 2.4 ps, 4 faster for slew, 0 slower and 9 faster for setup

Revision A
----------

The Vt swaps, the hold ECO, the final stage and the GDS ran again at 14
threads with the flow of commit 5d092e4, on the fifth run's routed and
extracted database:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - Vt swaps
     - 12 min
     - 4 cells faster for slew, 9 faster for setup, none slower
   * - hold ECO, edits
     - 6 min
     - 2 clock leaves split (5 sinks each, up to 88.3 ps at SS before,
       16.3 ps after), no hold buffer; 7 cells added and 1 resized, 22 nets
       touched (4 clock nets)
   * - hold ECO, routing (first try)
     - 30 min
     - stopped after 4 passes with 90 new markers (see above)
   * - hold ECO, routing
     - 10 min
     - pass 1: 22 nets, 2 new markers; pass 2: 2 nets with 2 spots blocked,
       no new marker
   * - final stage and GDS
     - 3 min
     -

scripts/compare_wires.py (``make eco-hold-check``) passed: every net
outside the 22 routed ones keeps its wire, and only the ECO's 8 cells
changed.

The whole ``signoff run -j 6 --record`` took 83 minutes on 7 cores beside
revision B's ECO and ended SIGNOFF FAIL with 26 checks passed. The routing
and drc checks failed only on their pending rows, under which nothing
failed any more, so the rows were removed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 4950 s
           fail pending/rules/*: nothing fails under the pending row beam_search_decoder:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed, 3022 s
           fail pending/rule/*: nothing fails under the pending row beam_search_decoder:drc:rule/*: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run, hold ECO of 0026d18
     - hold ECO of 5d092e4
   * - routing markers
     - 5 (corner spacing, M3)
     - 0
   * - drc markers on 154 of 770 windows
     - 2 (M3.S.6)
     - 0
   * - setup at SS, func
     - +2.1 ps
     - +6.5 ps
   * - hold at SS / FF
     - +4.1 / +2.3 ps
     - +17.8 / +2.4 ps
   * - port-register skew (clk, SS)
     - 23.2 ps
     - 27.0 ps
   * - worst clock slew at TT
     - under 60 ps
     - 39.6 ps
   * - power, drop on VDD / VSS
     - 76.3 mW, 0.82% / 1.62%
     - 76.3 mW, 0.82% / 1.62%

With the two rows removed, ``signoff run --release -j 5`` of the same
database took 87 minutes on 7 cores:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2908 s
   PASS  drc          3 of 3 items passed, 3818 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS beam_search_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run of the previous database had failed its rtl check
with 1,215 of 17,887 registers differing, on a database whose normal run
had proved them. This one proved them, so that failure did not come back.
Its cause was not read. That run had shared the machine with revision B's
ECO and sign-off, and its rtl check took 9,105 s against 2,908 s here.

``make final-checks`` passed on the final database: SLVT share 8.4%,
utilization 51.99%, floorplan as planned, routed clock tree (macro leads
111.1 to 141.2 ps at SS and 69.4 to 85.5 ps at FF, clk insertion 436.8 to
518.1 ps at SS with 81.3 ps of skew), revision B headroom (stage C4 229.0 ps),
scan shift of all 16 chains (17,216 flops), the wire comparison, the
four-state reset check and the cycle reference.

Revision B
----------

Revision B's ECO ran on revision A's new final database with 14 threads on
8 cores, beside revision A's sign-off. The edit was the same as before (298
SLVT cells, 685 nets touched, none of them a clock net). Its first pass
routed 684 of the 685 nets in one scratch design of 10,289 um2 in 40
minutes, and the router reported 52 markers there. The whole-die check
found 230 new ones:

.. code-block:: text

   eco_route_check: 753 markers on the die, 523 in the input, 230 new
   109 Short, 81 Corner Spacing, 31 Lef58EolKeepOut, 6 Metal Spacing, 3 Lef58SpacingEndOfLine

Two starts of the later passes followed:

.. list-table::
   :header-rows: 1

   * - start
     - pass 2
     - after it
   * - flow of 5d092e4: ECO nets near a marker routed again, the router's
       and the check's markers blocked
     - 285 nets, 282 spots blocked; the router reported 157 markers, 96 of
       them against the blockages
     - 205 new markers, 94 of them exactly as after pass 1 (stopped there)
   * - flow of b4dafdf: only the check's markers count and are blocked
     - 285 nets; the router reported 114 markers
     - 208 new markers, 94 of them exactly as after pass 1

Each of the 94 that stayed lies at an ECO net's new pin next to a kept wire,
for example ``_008964_`` (an ECO net) against the clock leaf
``clknet_leaf_328_clk_regs``, which sign-off had also found on the ECO
of 3738a11. Blocking the spot cannot move a pin, so the flow of b4dafdf
frees every net near a marker that a pass left unmoved. Its third pass
routed 548 nets in a scratch design of 24,969 um2 (292 x 185 um), with 438
spots blocked and 14 upper clock nets near markers held, in 22 minutes,
and left 150 new markers, only 4 of them unmoved:

.. code-block:: text

   eco_route_hold: 208 markers, 94 of them left unmoved by the pass before
   eco_route_check: 673 markers on the die, 523 in the input, 150 new
   105 Corner Spacing, 29 Short, 13 Lef58EolKeepOut, 3 Metal Spacing

Shorts fell from 108 to 29, but corner-spacing markers rose from 57 to 105,
at the kept nets that the pass freed and routed next to other kept wires,
as in revision A's first try. A fourth pass, run by hand in the same way,
routed 165 nets with 588 spots blocked in 23 minutes and left 99 new
markers (47 corner spacing, 26 shorts, 16 end-of-line keep-out, 6 metal
spacing, 4 end-of-line spacing), 4 of them unmoved. The ECO has not
converged in four passes, though each pass leaves fewer markers.

The make run was stopped by mistake after the second pass's route, and
the second pass's splice and check and the third and fourth passes were
run by hand with the recipe's own commands. The ECO has no final database
on revision A's new one, and revision B's sign-off was not run again.
