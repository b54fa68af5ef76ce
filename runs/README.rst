Runs
====

Each row is a run that decided something. The records beside this table give
the cause, the fix and excerpts of the reports. Figures are at SS (0.63 V,
100 C) with ideal clocks and placement parasitics unless a record says
otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - what it decided
     - record
   * - trial synthesis at BEAM 8, 7 and 6
     - b9ed2fc
     - BEAM is 6
     - beam-size.rst
   * - first placement, BEAM 8
     - b9ed2fc
     - three RTL timing fixes
     - place-beam8.rst
   * - placement, BEAM 6 with the timing fixes
     - f9d880c
     - placed timing met (+8.2 ps); the figures of the README
     - place-f9d880c.rst
   * - cycle-reference comparison
     - f9d880c against 68f283e, then against itself
     - the reference was frozen again at f9d880c
     - cycle-reference.rst
   * - scan shift of the placed netlist
     - f9d880c, flow of 719f133
     - tie-off buffers removed from scan_out at stitching; all 16 chains shift
     - scan-shift.rst
   * - clock tree and global route trial
     - f9d880c, flow of 719f133
     - R9 macro lead met; skew of 255 ps to fix before routing
     - cts-groute-trial.rst
   * - cycle-reference comparison after the reset of state_out_tdest and tlast
     - ece8047 against f9d880c, then against itself
     - the reference was frozen again at ece8047, the frozen RTL
     - cycle-reference.rst
   * - clock tree from the port with balanced gated branches
     - ece8047, flow of 1443274
     - skew 102 ps at SS, R9 lead met; the tree of the full run
     - clock-tree.rst
   * - first full run to GDS and sign-off
     - ece8047, flow of faa9f0c
     - the misses of signoff/pending; grid, bank spacing and ECO fixes
     - first-full-run.rst
   * - second full run to GDS and sign-off
     - ece8047, flow of be8341c with the routing setting of 096a578
     - the grid clears the drop and the grid's DRC; global routing adjustment
       0.15; the misses of signoff/pending; routing congestion at the banks'
       east edge is next
     - second-full-run.rst
   * - third full run to GDS and sign-off
     - ece8047, flow of 9cc7353
     - synthesis without memory_share (rtl check passes); banks stay MY and R0
       with open channels; detailed routing 183 markers; the timing ECO is next
     - third-full-run.rst
   * - fourth full run: the timing ECO
     - ece8047, flow of 9cc7353 with the ECO of 31791bf, then the swaps of
       f33d182
     - the timing ECO runs to its end: sign-off hold -24.8 to -7.7 ps at SS and
       -17.6 to -13.5 ps at FF, TT met, router markers 183 to 136; a routed
       second round fails (router lays wires over kept ones); Vt swaps on the
       routed database take sign-off hold at FF to -4.8 ps (one endpoint) and
       leave SS at -7.7 ps
     - fourth-full-run.rst
   * - stream-column floorplan trial to global routing
     - ece8047, flow of the commit that adds the record
     - scan restitch in clock-tree order cuts the tree's hold buffers from
       13,488 to 2,249; global routing has no overflow, but the column
       channels use 58 to 78% of their vertical tracks (facing pairs 50 and
       73%); detailed routing not run
     - stream-columns-trial.rst
   * - final timing against sign-off, fourth full run's final database
     - ece8047, flow of the commit that adds the record
     - one session a mode and corner, SPEF before the SDC, SEQ Liberty
       without the ICG arc condition: flow and sign-off slack equal at SS, TT
       and FF in both modes; ECO log's 520 hold buffers are the last stretch
       of 6,245
     - final-timing-correlation.rst
   * - hand-off views of the fourth full run's database
     - ece8047, flow of the commit that adds the record
     - views of revision A; the small top's port timing is within 10 ps of
       the block's at SS, TT and FF; write_timing_model leaves out the
       derates, so the views are written from derated copies
     - handoff-views.rst
   * - clock-window trial on the stream-column placement
     - ece8047, flow of 84cca21 (port window 30 ps)
     - macro SS leads 97 to 142 ps and capture lags at most 219 ps; hold at
       global routing -10.5 ps (total -430 ps) against -46.5 ps (-2,772 ps);
       FF lead of banks 0 to 2 still under 45 ps
     - clock-window-trial.rst
   * - routed hold ECO that keeps every untouched wire, fourth full run's
       12_eco_vt.odb
     - ece8047, flow of the commit that adds the record
     - first version: hold met at SS and FF, every untouched net unchanged,
       10 router markers left; second version (windows, blockages for
       global routing, marker passes) not run to its end on the full design
     - eco-keep-wires.rst
   * - detailed route of the clock-window trial
     - ece8047, flow of 84cca21
     - 21 markers (fourth run's first route: 183), none in a bank channel;
       all on the clock trunk's double-width wires and two root nets
     - clock-window-trial.rst
   * - macro branch and scan-enable tree, tree stage on the flow's placement
     - ece8047, flow of 8f3b1e1
     - the macros on SLVT repeater chains from the trunk's end: all 13 in
       the window at SS (113.7 to 135.5 ps) and FF (62.4 to 83.1 ps); clk
       skew 61 ps at SS against 105; no non-default rule on clock nets
     - macro-branch-trial.rst
   * - capacitance margin, fourth full run's 10_groute and 11_droute
     - ece8047, flow of the commit that adds the record
     - cap margin 20%: routed load 1.25 times the estimate or more on 1.8%
       of drivers at a quarter of their limit or more; no driver within 20%
       of its limit
     - cap-margin.rst
   * - lane order along the score pins, flow's placement and one with the
       lanes held under their pins
     - ece8047, flow of 60ca2dc
     - the order does not matter: the guided placement has 12.8% more wire
       and 82 dense windows against 2, and no lane path is near its limit
       in either; no guide in the flow
     - lane-order.rst
   * - clock-window trial's route through the post-route chain and part of
       sign-off
     - ece8047, flow of 60ca2dc
     - the hold ECO's die-wide window needs more than 45 GB (global routing
       now keeps 20 ps of hold); extraction dropped the router's patches
       (now in a session of its own); the stream-column route has no LVS
       short and 19 DRC markers, all on the clock rules' shapes
     - clock-window-trial.rst
   * - fifth full run, from an empty build folder
     - ece8047, flow of 60ca2dc to 7a9f171
     - placement and clock tree with the macro branch; global routing's
       hold repair mends one endpoint a pass, so it is bounded, and the one
       input register that it could not mend gets a buffer before routing;
       routed to GDS in 3.0 hours, and sign-off's slack, electrical and lvs
       met (setup +12.8 ps, hold +2.3 ps at worst); the hold ECO also
       routes the detailed route's marker nets
     - fifth-full-run.rst
   * - fifth full run: the hold ECO again, and the whole sign-off
     - ece8047, flow of 0026d18
     - clock sinks over the TT slew limit get their own leaf buffer; whole
       sign-off in 85 minutes at -j 8: slack (setup +2.1 ps, hold +2.3 ps),
       clocks, electrical, lvs, power and ir met; routing (5 M3
       corner-spacing markers) and drc (2 M3.S.6) open, all at nets that
       the ECO routed again next to kept wires; every project check passed
     - fifth-full-run.rst
   * - revision B's ECO on the fifth full run's final database, and its
       whole sign-off
     - ece8047 patched by eco/revb, flow of 49c38df, then of 3738a11
     - RVT cells left stage C4 31 ps short and the router left 42 wires
       over kept ones (57 LVS shorts), so the new cells are SLVT and an
       overlap search drives further passes; then 298 cells, 932 nets,
       frozen and equiv met, C4 met, but 17 LVS shorts, setup -3.6 ps on
       one ingest path and 47 drc markers
     - revb-eco-fifth-run.rst
   * - routed ECO with a whole-die check and blocked marker spots; revision
       A's Vt swaps and hold ECO again, whole sign-off; revision B's ECO
     - ece8047, flow of 5d092e4 (revision A) and b4dafdf (revision B)
     - the check finds exactly sign-off's 5 markers; freeing kept nets
       diverges (2 to 90 markers), blocking the ECO's own spots clears
       revision A in one more pass; revision A passes every sign-off check
       (setup +6.5 ps, hold +2.4 ps) with its two stale pending rows
       removed; revision B's ECO on it does
       not converge in four passes (230, 208, 150, 99 new markers)
     - eco-markers.rst
   * - cycle reference back on 68f283e's RTL, compared with the mended RTL
     - f45d390 and 42e137a against 68f283e
     - the comparison can fail again and judges its differences against the
       listed misses: OPEN with 7 on f45d390 (equal at every port over the
       workload with ece8047's cases), and with 21 on 42e137a, whose ready
       flops rise a cycle after the reference's again
     - cycle-reference.rst
   * - sixth full run, from an empty build folder, with the mended RTL
     - f45d390, flow of f45d390 to fb68534
     - routed to the Vt swaps in 2.3 hours (global routing setup +0.8 ps,
       hold +5.1 ps); the hold ECO's passes keep a write-data net's jog at
       predictor bank 3's edge, so no final database; revision B's edit
       routed on the whole design in a trial leaves 7 violations at the
       detailed route's own spots
     - sixth-full-run.rst
   * - seventh full run to GDS and sign-off
     - 42e137a, flow of 7785cf0 (compare_wires.py of 165d2c2)
     - the whole ``signoff run`` of both revisions' final databases ended
       SIGNOFF PASS (neither signed off: the headroom check fails and the
       cycle reference ends OPEN); the hold ECO routes on the whole design;
       revision B headroom check misses by 4.1 ps; both revisions' hand-off
       views pass their check
     - seventh-full-run.rst
   * - eighth full run: one ``make signoff`` from an empty build folder
     - 42e137a, flow of 45b07b4
     - SIGNOFF PASS for both revisions and every other project check
       passed (the four-state check of revision B's RTL by hand after the
       run); neither signed off: the cycle reference ends OPEN with its 21
       listed differences; the Vt swaps' C4 step lifts the revision B
       headroom to 163.6 ps; every stage before the Vt swaps repeats the
       seventh run; both revisions' hand-off views pass their check
     - eighth-full-run.rst
