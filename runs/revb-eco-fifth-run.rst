Revision B's ECO on the fifth full run's database
=================================================

These runs made revision B's ECO on the databases of the fifth full run (RTL
ece8047), with the ECO routed in scratch windows that held every other wire
as a special wire. The flow is that of the commits named below.

On revision A's final database, the edit added 298 cells (16 to 26 a lane)
and reconnected 561 pins. Legalization moved none of them, and 685 nets lost
their wires for routing again, none of them a clock net. The estimated worst
slack after the edits was the same as before them (setup 4.7 ps, hold -7.7 ps,
both on paths outside the lanes), so nothing was repaired. Sign-off's frozen
check on the edited database, before routing, passed its five items with 298
cells added and none removed, resized or moved, and its equiv check against
build/revb/synth.v passed all six items with no point left unproved. These
figures are from the fourth run's database, before routing.

The ECO was then routed once, on the clock-window trial's final database
(stream columns, flow of commit 60ca2dc, without the hold ECO), with
``make eco-revb`` at 8 threads. The edit again added 298 cells and touched
685 nets, none of them clock nets. The touched nets' windows made one
scratch design of 10,687 um2 of window in a 191.9 x 100.9 um die, and every
other wire of the design was held. The first pass routed 684 of the 685
nets and left 29 markers. The second pass routed again the 77 nets near
them and left one, a short on M2 between ``revb_lane4_index3`` and the
clock leaf net ``clknet_leaf_323_clk_regs``, which the pass held because
it never routes a clock net again. So the stage stopped after its two
passes (86 minutes in all, most of it in the first pass's route), and its
GDS and sign-off were not made.

A later pass now routes again the clock leaf nets near its markers as well,
and the ECO may take up to four passes (0026d18, 49c38df). With that, the
ECO was run on the fifth full run's final database (flow 0026d18), with
14 threads on 13 cores beside revision A's sign-off:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - edit and mapping
     - 11 min
     - 298 cells added (16 to 26 a lane), none removed, resized or moved;
       685 nets touched, none of them a clock net; estimated worst slack
       unchanged (setup +2.1 ps, hold +2.3 ps)
   * - pass 1
     - 28 min
     - 684 of 685 nets routed in one window of 10,289 um2, 60 markers
   * - pass 2
     - 10 min
     - the 159 nets near them routed again, 4 markers left, all between
       ``_008938_`` and ``_008939_`` on M2 at (229.41, 92.97) um; two upper
       clock nets near markers held
   * - pass 3
     - 3 min
     - 3 nets routed again in a window of 709 um2, no marker

A first start with two passes stopped on those 4 markers, and the same
passes were then run again with the limit of four. 782 nets were routed in
all, and every other wire of revision A was kept.
The views (database, DEF, netlist and parasitics) and the GDS are written
by ``make eco-revb`` into build/beam_search_decoder_revb.

A whole ``signoff run`` of that layout (``-j 10``) was stopped after about 40
minutes, once two of its checks had failed:

* lvs found 57 shorts, among them ``_040320_`` to ``revb_lane9_carry2`` and
  ``_002127_`` to ``clknet_leaf_333_clk_regs``. A search of the spliced
  database (flow/eco_overlaps.py) found 42 places on M2 where a wire of a
  rerouted net lies over a wire of a kept one, most of them via
  enclosures on kept M2 wires (``_002147_``'s VIA23 on ``_002125_`` at
  (220.28, 100.04) um, for example). The scratch design had the kept wire,
  written as a special wire, and the router reported neither a short nor
  any other marker there. It reported 32 other shorts in the first pass,
  which the later passes mended, so it judges shorts against special wires
  only in part.
* slack failed setup at SS by 31.0 ps on 9 endpoints, all in stage C4 of
  the lanes (worst ``lanes.lane[6].lane_unit.c4_distance[2]`` to
  ``s5_key[8]``). The new RVT cells on that path took 281 ps from the
  distance flop's clock to the index (OR5x1 138 ps, OR2x2 71 ps, XNOR2x1
  72 ps), where the edit's estimate had shown no loss of slack.

Its frozen (5 of 5), equiv, bench, coverage and mutants checks had passed.
So the mapping now places SLVT cells (3738a11), and a stage after the
routed ECO (``14_revb_clean`` in flow/revb.mk) searches the spliced
database for overlaps and routes both nets of each again, with the nets of
the router's last markers, until none is left.

The ECO was then run again from the start with both changes, on the same
base and with 14 threads on 13 cores:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - edit and mapping
     - 15 min
     - 298 SLVT cells added, none removed, resized or moved; 685 nets
       touched, none of them a clock net
   * - passes 1 to 3
     - 38, 12 and 4 min
     - 685, 167 and 6 nets routed, leaving 49, 6 and 0 router markers
   * - overlap search
     - 2 min
     - 42 overlaps of the 792 rerouted nets with other nets, all on M2
   * - clean passes 1 and 2
     - 12 and 6 min
     - 222 nets routed again (1 marker left), then 4 (none); no overlap
       left among the 932 rerouted nets

The whole ECO took 92 minutes, and its views and GDS 7 more.


The ECO on revision A's remade final database
---------------------------------------------

Revision A's final database was made again with the flow of commit
5d092e4, whose routed ECO checks the spliced database over the whole die
and blocks the spots of its markers (run record "Routed ECO: markers
against kept wires"). Revision B's ECO on it made the same edit, 298 SLVT
cells and 685 touched nets. The whole-die check found 230 markers after
its first pass where the scratch router had reported 52, and later passes
took that to 205 and 208. Of those, 94 stayed exactly where they were,
each at a new pin of the ECO next to a kept wire, so the flow of commit
b4dafdf frees every net near a marker that a pass left unmoved. Its
third pass left 150 markers, with fewer shorts and more corner-spacing
markers at the kept nets that it freed, and a fourth 99. That ECO has not ended, so revision B has no final database on revision A's new one
and its sign-off figures above still belong to the previous database.
