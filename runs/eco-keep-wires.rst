Routed ECO that keeps every untouched wire
==========================================

The hold ECO after detailed routing must change only what it has to. The nets
that it touches lose their wires and are routed again, and every other wire,
the clock nets' above all, stays exactly as it was. The make macro
``eco_route`` (flow/eco_route.mk) does this for any edit script, and
``make eco-hold`` runs it with flow/eco_hold.tcl on 12_eco_vt.odb.

The design's figures here come from the fourth full run's 12_eco_vt.odb, with the SPEF
of its wires (the fourth run's 12_eco.spef, which the Vt swaps left valid),
copied into a build folder of its own. Nothing upstream was rebuilt.

How it works
------------

The edit session (flow/eco_route.tcl) reads the routed database and its SPEF,
sources the edit script, legalizes only the new and resized cells and
compares the netlist before and after. Every net whose pins changed or whose
cell changed is touched and loses its wire. The routing then runs in
scratch designs written as DEF (flow/eco_route_hold.py). In each of them every
kept net is a special net whose wire is written as special boxes, so the
router cannot rip it up, and the touched nets are ordinary nets. The router's
new wires are copied into the edited database with ``dbWire::append``
(flow/eco_route_splice.py), and scripts/compare_wires.py checks every net of
the result against the input.

A scratch design holds only a window: each routed net's pin box grown by
10 um, where the router may lay wires, and a ring of 3.24 um whose cells and
wires stay in as obstacles. Routing blockages cover the rest, the die is cut
down to the window, and windows that lie apart get scratch designs of their
own. If markers remain, a second pass starts from the first pass's result and
routes again, with the first pass's nets, every signal net that has a wire
within 0.05 um of a marker. Clock nets are never freed.

Causes and fixes
----------------

**Guides through full tracks.** The global router counts only the supply
nets' special wires against its capacity. In the previous attempt's scratch
design it saw the held wires as free space (usage 0.03%, resources reduced by
18 to 23%, which is the 0.15 adjustment and the grid alone), so the touched
nets' guides crossed tracks that held wires filled. The routing session now
lays every held shape on M2 to M7 down as a blockage for global routing only
and removes the blockages before detailed routing. On the previous attempt's
77 nets, in the same window, the held wires now count (M2 shown), the global
router needed extra iterations to remove overflow, and wire moved from M2 to
M4 (demand 942 to 530 on M2, 29 to 419 on M4):

.. code-block:: text

   Layer  Direction   Original  Derated  Reduction
   M2     Horizontal    300315   246155     18.03%   held wires not counted
   M2     Horizontal    133045   102875     22.68%   held wires as blockages

This alone did not clear the markers (15 after pass 5, against 10).

**The router stopped before the pass that clears them.** The first try ran
into the router's stubborn-tiles pass, which widens its search beyond the
guides, and was stopped by a watchdog at 21 GB. The previous attempt then cut
the route at pass 5 (``-droute_end_iter 5``), so the pass that clears stuck
markers never ran, and 10 markers stayed. Every router pass walks the whole
die, and the stubborn pass's workers are far larger than the others, so its
memory grows with the die it walks and the held shapes in it:

.. list-table::
   :header-rows: 1

   * - scratch design
     - threads
     - stubborn pass
   * - whole die, 2,519,318 held boxes (first try)
     - 4
     - 7.3 to 19.2 GB by 80%, stopped at 21.0 GB
   * - whole die, window of 14,313 um2 with 785,732 boxes
     - 4
     - 6.3 to 7.1 GB by 40%, stopped at 8.6 GB
   * - die cut to 185 x 214 um, 653,393 boxes (266 nets)
     - 8
     - 11.2 GB at 40%, stopped at 14.8 GB
   * - die cut to 54 x 94 um, one net
     - 2
     - 3 markers to 0, peak 5.2 GB

So the scratch designs are now cut to their windows, a group of nearby
windows to a scratch design, and the route runs up to 20 passes.

**Marker types of the previous attempt.** All ten involved a held shape next
to a new wire:

- five metal spacings to the grid: an M6 or M3 wire on the track next to the
  end of a stacked via's landing pad (DRCFILL boxes of 54 x 600 nm on M6 in
  the M5 to M8 stacks), 3 to 39 nm from it;
- four shorts with held signal wires on M2, M3 and M4, where a new segment lay
  on the same track;
- one V4 cut spacing to a held via.

Where the stubborn pass ran, it cleared such markers, so they look like the
router's cheapest way through a place with no legal track left inside its
guides rather than shapes it failed to see. The fourth run's own routes leave
the same kind (4 and 2 M6 spacings to the grid in droute_drc.rpt and
eco_drc.rpt).

Results
-------

The edit session ran through make (``make BUILD=... THREADS=4 -o
.../12_eco_vt.odb .../12_eco_hold_edited.odb``, 11 minutes with the
Liberty unpacking):

.. code-block:: text

   before edits: setup 4.7 ps, hold -7.7 ps
   [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
   eco_hold: 1 nets split by 5 buffers, 0 pins still over
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco_hold: 0 delay cells
   edits: 35 cells added, resized, moved or removed (0 removed), 63 nets touched (0 of them clock nets)
   after edits, estimated on the touched nets: setup 4.7 ps, hold 0.1 ps

The first routing pass split the 63 touched nets into three scratch designs:

.. list-table::
   :header-rows: 1

   * - scratch design
     - nets
     - window
     - die
   * - c1
     - 25
     - 9,896 um2
     - 199.8 x 121.0 um
   * - c2
     - 33
     - 2,100 um2
     - 147.4 x 49.0 um
   * - c3
     - 5
     - 3,121 um2
     - 120.8 x 84.0 um

The routing of these scratch designs was not finished. A detailed route of
the whole design (another job, 39 GB) held the machine's memory, and a guard
that stops a session when less than 1.2 to 2 GB are left stopped each try:

.. list-table::
   :header-rows: 1

   * - scratch design
     - threads
     - markers after passes 0, 1, 2, 3
     - stopped
   * - c1
     - 4
     - 111, 55, 49, 26
     - in pass 4
   * - c3
     - 2
     - 18, 1
     - in pass 2
   * - c2
     - 2
     - 51, 23, 15, 4 (4 after pass 4)
     - in pass 5, the first stubborn pass

So the router's marker count, the wire comparison of the full result, the
timing on the new wires and the stage's run time are not known for this
version. The previous attempt's figures stand for its version:

.. list-table::
   :header-rows: 1

   * - 
     - previous attempt (one scratch design, whole die)
   * - router markers
     - 10
   * - nets routed again
     - 77 (63 touched, 14 freed by hand)
   * - untouched nets unchanged
     - 124,537 (41 changed and 35 new, all in the touched list)
   * - hold SS / FF, setup SS
     - +0.2 / +0.1 ps, +4.5 ps
   * - time, peak memory
     - 28 min at 4 threads, 8 GB

On the previous attempt's 77 nets, cut into three scratch designs in the same
way, the middle one (8 nets, 66.5 x 73.9 um, 2 threads) went from 38 markers
to 7 in the first five passes and to 1 after two stubborn passes (38, 24, 10,
7, 7, 15, 3, 1, 1), and was stopped in pass 9 to free memory.

The route rule and the check did run end to end through make on a small
case, the previous attempt's ECO on the platform's gcd design (a BUFx2 on one
net), with its files in place of 12_eco_hold_edited.odb and 12_eco_vt.odb:
one scratch design, 2 nets routed, 0 markers, compare PASS, in 61 s. The
second pass was run by hand there with a made-up marker: 6 nets freed around
it, routed with 0 markers, and the compare of both passes' wires passed.

scripts/compare_wires.py was seen to fail on a bad input. The input was the
previous attempt's ECO on the platform's gcd design (a BUFx2 on one net,
routed the same way), against ORFS's 5_route.odb: PASS as it is (442 nets
unchanged, 1 changed, 1 new), and FAIL with exit status 1 after three
changes, one kept net's wire removed, another's replaced by a third net's
wire, and one untouched cell moved by 54 nm:

.. code-block:: text

   FAIL: 2 nets outside the touched list changed or appeared: _106_ _212_
   FAIL: 1 cells outside the ECO changed: _271_
   wire comparison: FAIL

Not checked
-----------

- The new chain (11_droute, 12_eco_vt from 11_droute, 12_eco_hold, 13_final)
  was not run from 11_droute. After the fourth run's detailed route, hold was
  at -26.5 ps with a TNS of -17.5 ns, so the hold ECO there will be far larger
  than the 16 endpoints tried here.
- New wires next to a held clock wire with a non-default rule keep only the
  default spacing, since the held wire is special in the scratch design. A
  touched clock net keeps its rule (the DEF carries it). No clock net was
  touched here.
- ECO_FREE_NETS, ECO_KEEP_CLOCK and the filler handling for an input with
  fillers were not run.
- The router's markers are the only routing check. No sign-off DRC was run on
  the result.
