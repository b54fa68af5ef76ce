Fifth full run
==============

The fifth full run started from an empty build folder at commit 60ca2dc
(frozen RTL ece8047) with ``make place`` at the pinned 14 threads, and took
the clock tree and global routing stages of the commits named below, as
they landed during the run. Every stage is stamped by content, so the
stages that ran keep their results for the next session.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time at 14 threads
     - result
   * - synthesis to detailed placement
     - 60ca2dc
     - 21.5 min
     - 94,589 cells at synthesis (SLVT 9.9%), 100,163 placed; setup +3.2 ps
       and hold +11.3 ps at SS on placement parasitics
   * - clock tree
     - 8f3b1e1
     - 15.2 min
     - the tree trial's figures (run record "Macro branch and scan-enable
       tree"): macros 115.8 to 135.5 ps at SS and 62.4 to 83.1 ps at FF, clk
       442.1 to 502.7 ps at SS (skew 60.7 ps), port registers within
       14.6 ps of their mean; 1,408 hold buffers, setup +9.3 ps and hold
       -0.9 ps after repair; 106,745 cells (SLVT 8.8%)
   * - global routing
     - 88d543e, bc110ab, 8a707e6
     - stopped after 65, 65 and 62 min
     - see below
   * - global routing
     - 83e37ed
     - 58.1 min
     - no overflow, 1,204,156 um of wire; 665 electrical repair buffers and
       3,307 hold buffers; setup -5.9 ps (one endpoint) and hold +9.3 ps at
       the stage's estimate
   * - detailed routing
     - 83e37ed
     - 60.9 min, peak 19.0 GB
     - 2 markers left after the 8th pass
   * - extraction
     - 83e37ed
     - 1.7 min
     - 108,611 nets
   * - Vt swaps
     - 83e37ed
     - 4.4 min
     - setup -17.5 ps and hold +2.3 ps on the routed extraction (SS and FF);
       4 cells made faster for slew, none slower for hold
   * - hold and setup ECO
     - 7a9f171
     - 18.3 min
     - 7 cells added or resized, 21 nets routed again in 2 windows; pass 1
       left 1 marker, pass 2 none
   * - final stage and GDS
     - 7a9f171
     - 2.7 min
     - final.odb, final.def, final.v, final.spef and final.gds

The clock tree stage found the trunk's three nets, hung the 13 macros on
their branch and rebuilt the scan-enable net::

   clk trunk: 3 nets, ending on net4209
   macro branch: worst lead 116.5 ps (SS)
   scan_en: 17216 loads, 299 repair buffers replaced by a tree of 618

Global routing
--------------

Global routing was started three times as the repair's margins were
derived during the run (hold margin 20 ps, then the inputs' share cut to
25 ps so that they keep 45 ps in all, then the capacitance margin of 20%).
Each start routed the design with no overflow (1,186,980 um of wire) and
read -237.2 ps of setup and -44.5 ps of hold before repair, against -182.1
and -46.0 ps in the clock-window trial. The electrical repair found 466
slew violations and added 673 buffers.

The hold repair then met every endpoint but one, ``ingest.port_last`` at
-8.8 ps behind the ``score_tlast`` input buffer's long wire, by its 870th
iteration, and went on adding buffers without moving it. The cap of 1,000
iterations in commit 88d543e did not stop it: the count went past 1,380
with 3,007 hold buffers.
The clock-window trial's global routing spent most of its 77 minutes the
same way on one scan input. Commit bc110ab capped the repair's passes
(``-max_passes 1000``) instead, and the fourth start looped the same way::

   1380 |  0 | 3007 |  0 | +0.7% |  -8.753 |  -8.753 | ingest.port_last$_DFF_P_/D

Both starts were stopped after about 65 minutes, and the option was taken
out again.

What the hold repair was doing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read again, the log shows no loop on one endpoint. Its WNS column is the
worst slack of the design and its TNS the sum of the negative slacks, while
the repair goes on as long as any endpoint lies below the 20 ps margin. From
iteration 650 ``ingest.port_last`` was the only endpoint with negative slack
and the worst, and the repair went on mending endpoints between 0 and 20 ps,
one a pass: from iteration 650 to 1,370 the buffer count rose from 2,006 to
2,994 while the worst slack stayed at -8.753 ps. At its start the repair had
found 10,234 endpoints below the margin. So the stage was slow rather than
stuck, and ``port_last`` was the one endpoint that the repair could not
mend.

We saved the design just before the hold repair (global route, electrical
and setup repair as in the stage, about 16 minutes at 8 threads) and tried three
fixes for ``port_last`` on it, each in a session of 7 threads:

.. list-table::
   :header-rows: 1

   * - fix
     - hold at SS before repair
     - result
   * - none
     - -35.1 ps
     - (the run above)
   * - input buffer ``input500`` resized from BUFx2 to BUFx6f, inside the
       incremental route
     - -56.3 ps
     - worse: the slow slew of the long wire had been adding delay. The repair
       then stopped with EST-0104 (inconsistent parasitics state)
   * - a BUFx2 beside the register, inserted inside the incremental route
     - (not reached)
     - ``insert_buffer`` crashed with signal 8
   * - a BUFx2 beside the register, inserted before global routing, then
       ``detailed_placement``
     - -17.7 ps
     - the repair passed ``port_last`` and reached a worst slack of +1.6 ps
       at iteration 760 with 2,109 buffers, still mending lane snapshot and
       ``lane_logprob`` registers below the margin; stopped there to start the
       stage

Commit 8a707e6 puts that buffer (``port_last_hold``) into the stage ahead
of global routing and bounds the hold repair at 3% of the instances in
buffers (``-max_buffer_percent 3``, about 3,200). What the bound leaves
below the margin is left to the hold ECO after routing.

Global routing with both fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing ran again from the clock tree's database at commit 8a707e6.
The first start, at commit 8a707e6, routed with no overflow (1,204,156 um
of wire) and read -180.3 ps of setup and -44.5 ps of hold before repair.
The electrical repair added 665 buffers, and hold repair found 10,161
endpoints below the margin. It passed ``port_last`` and ended at its bound
with the worst slack at +9.3 ps::

   1680 |  0 | 3305 |  0 | +0.7% |   9.267 |   0.000 | lane_parent_score[157]$_DFF_P_/SI
   final |  0 | 3307 |  0 | +0.7% |   9.267 |   0.000 | lane_parent_score[157]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3307 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

RSZ-0060 is an error, so the stage stopped there after 62 minutes without
a result. Commit 83e37ed catches that one error and takes it as the
repair's end. Any other error still stops the stage. Global routing was
started again at that commit.

The start at commit 83e37ed ran the same way and ended its hold repair at
the bound after 3,307 buffers, with the worst hold slack at +9.3 ps
(``lane_parent_score[157]/SI``, the worst from iteration 1,160 on). It took
58.1 minutes, of which about 40 were hold repair. After the repair's
legalization (largest move 16.8 um, wire length up 1%) the stage read::

   worst slack max -5.9     (ingest.frame_count[2][15]/D, SS)
   worst slack min 9.3      (lane_parent_score[157]/SI)

Setup had been +1.3 ps after its repair (``lanes.snap_gate/ENA``), before
the hold buffers and their legalization. Detailed routing took setup 20 to 45 ps further up than global
routing's estimate on the blocks of the sign-off tool's closing notes, so
detailed routing was started on this database without a further repair.

Channel use on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/channel_usage.py`` on this stage's database and guides gives the
share of vertical tracks used at the worst cut of each bank channel:

.. code-block:: text

   channel  x0..x1 (um)      layer  tracks  worst cut y (um)  nets  share
         0    35.4..  52.4     all    1091                     658  60.3%
         1    85.7.. 102.7     all    1091                     764  70.0%
         2   135.9.. 152.9     all    1091                     833  76.4%
         3   186.2.. 203.2     M3      472              81.0   446  94.5%
         3   186.2.. 203.2     all    1091                     817  74.9%

Channels 0 to 2 are worst at y 34 to 50 um, between the read bands of the
two banks, as design-review row C1 expected. Channel 3, with no bank to its
east, has the fullest single layer (M3 at 94.5% at y 81 um, above its banks),
which is row C3's case.

Detailed routing and after
--------------------------

Detailed routing took 60.9 minutes at 14 threads with a peak of 19.0 GB,
against 152 minutes and about 40 GB on the clock-window trial's database,
whose clock nets still carried the doubled rules. The router's count by
pass was::

   0th 42396   1st 7051   2nd 5250   3rd 230   4th 51
   5th 23      6th 22     7th 22     8th (stubborn tiles) 2

The 2 markers left are M6 spacing between a VSS strap and the signal nets
``net2837`` and ``net1997`` at x 186.13 um, the west edge of bank channel 3.
None is in a channel between banks.

On the routed extraction, read at SS and FF in the Vt-swap stage, hold met
at +2.3 ps and setup missed by 17.5 ps. The 20 ps hold margin of global
routing covered what detailed routing took from hold, so the swaps had no
hold miss to mend, and they do not touch setup. The hold ECO found no hold
violation either. Its repairs resized ``ingest.in_frame`` and one gate and
added five repeaters (``wire9609`` to ``wire9613``), 7 cells in all, which
its estimate put at +6.8 ps of setup. It routed the 21 touched nets again, one of them the
clock leaf net of the resized register, in two windows, and every other
wire was kept. Pass 1 left one marker and pass 2 cleared it.

The detailed route's two markers were not among the ECO's nets, so they are
still in the final database. Commit 4df8b8b makes the hold ECO route the
nets of the detailed route's last markers again as well. That change came
after the run, so the database described here does not have it.

Final timing and part of sign-off
---------------------------------

The flow's final timing (one session for each mode and corner, 24 minutes
in all) and ``signoff run --only parasitics,slack,clocks,electrical,lvs``
(``-j 14``, configuration and pending list of commit 7a9f171) ran on the
final database. They gave the same worst slacks:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +12.8 ps (``merge.pointer[0][0]/D``)
     - +3.4 ps
   * - func
     - TT
     - +249.9 ps
     - +14.3 ps
   * - func
     - FF
     - +357.0 ps
     - +2.3 ps
   * - shift
     - SS
     - +44.0 ps
     - +3.4 ps
   * - shift
     - TT
     - +321.8 ps
     - +14.3 ps
   * - shift
     - FF
     - +491.2 ps
     - +2.3 ps

Sign-off's lines::

   FAIL  lvs          7 of 8 items passed, 1059 s
           fail pending/shorts: nothing fails under the pending row beam_search_decoder:lvs:shorts: remove the row
   FAIL  electrical   13 of 14 items passed, 1500 s
           fail pending/slew/*: nothing fails under the pending row beam_search_decoder:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 1511 s
   FAIL  slack        45 of 46 items passed, 1514 s
           fail pending/hold/*: nothing fails under the pending row beam_search_decoder:slack:hold/*: remove the row

So slack, electrical and lvs met every item of their own, and their rows
left from the fourth run were taken out of signoff/pending. Against the
fourth run, hold went from -7.7 ps at SS and -13.5 ps at FF to +3.4 and
+2.3 ps, setup at SS from +4.7 to +12.8 ps, slew from 67 pins over the limit
to none, and LVS from 15 shorts to none.

The clocks check ended later (3,287 s)::

   FAIL  clocks       14 of 17 items passed, 3287 s
           fail slew/func/TT: 68.475 ps (at most 60), gather.spine_data[0][8]$_DFFE_PP_/CLK; 10 of 17247 pins over
           fail slew/shift/TT: 68.475 ps (at most 60), gather.spine_data[0][8]$_DFFE_PP_/CLK; 10 of 17247 pins over
           fail pending/port_skew/*: nothing fails under the pending row beam_search_decoder:clocks:port_skew/*: remove the row

Port skew passed, so its row went as well. The clock slew at TT is new: in
the fourth run the clocks check failed only on port skew. It is listed in
signoff/pending with its figure. The leaf nets behind those 10 pins have
not been read, so its cause is open.

Not run on this database: routing, drc, power, ir,
the function and structure checks, and the project's final checks were not
run. The detailed route's 2 markers are in it, so routing and probably drc
would fail on them.


The ECO again
-------------

The hold ECO was then run again from the Vt-swap database at commit
0026d18, with two changes. It routes the nets of the detailed route's two
markers again (4df8b8b), and it splits clock leaf nets whose sinks are too
slow (9658efe). The two leaves behind the 10 slow sinks,
``clknet_leaf_551_clk_regs`` and ``clknet_leaf_560_clk_regs``, feed 24
spine registers each, with the farthest 50 and 47 um from the leaf buffer,
the two longest reaches of the 727 leaves, and 23 and 16 fF of wire. At TT their far five sinks read 65 to 68.5 ps, while
the next slowest sink of the design was under 55 ps. At SS the same sinks
read 79 to 81 ps, 1.16 to 1.24 times their TT slew, and nothing else was
over 67.4 ps. The ECO session loads SS and FF only, so it takes a sink over
68 ps at SS as over the TT limit, and gives the slow sinks of a leaf a
BUFx4f of their own at their centre::

   eco_hold: clknet_leaf_551_clk_regs: 5 sinks up to 81.4 ps at SS moved to eco_clock_net_9592, now 16.3 ps
   eco_hold: clknet_leaf_560_clk_regs: 5 sinks up to 88.3 ps at SS moved to eco_clock_net_9593, now 15.6 ps

The "now" figures are estimates without the new nets' wires. The setup
repair then resized two cells (setup -17.5 to +6.8 ps at the estimate), and
hold repair added one buffer in front of a spine register whose clock now
comes one buffer later (``gather.spine_data[1][19]``, -2.4 to +0.7 ps). The edits came to 10 cells
(2 clock buffers, 1 hold buffer, 5 repeaters and 2 resized cells) and 29
touched nets, 5 of them clock nets. Pass 1 routed the 29 nets in one window
with no marker, so no second pass ran. The edit session took 8.5 minutes,
the route 4.8, and the final stage with its GDS 3.6, 17 minutes in all at 14
threads.

Whole sign-off
--------------

``make signoff-run final-checks`` then ran on that final database with
``SIGNOFF_ARGS="-j 8 --record"`` on 8 cores, beside revision B's ECO on the
others (configuration and pending list of commit 0026d18). The whole
``signoff run`` took 85 minutes (5,093 s), the routing check being the
last to end, against 148 minutes at ``-j 14`` in the fourth run, whose
routing check had 136 markers to report. Its verdict::

   SIGNOFF FAIL beam_search_decoder (not signed off): 25 passed; failed: routing, clocks; open: drc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Two of the failures are rows of signoff/pending under which nothing fails
any more (routing shorts, and the clock slew at TT, which the split leaves
mended). Both rows were removed (bcef65b). What is left::

   FAIL  routing      4 of 6 items passed, 5093 s
           fail rules/Corner_Spacing/M3: 5 in .../signoff/routing/violations.txt
   OPEN  drc          3 of 4 items passed, 2496 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           at (202.67, 69.84) in beam_search_decoder, (195.97, 95.64) in beam_search_decoder

The five corner-spacing markers are::

   _005042_ and clknet_leaf_533_clk_regs at 149.031 81.439 um
   _074208_ and net1831 at 195.975 95.641 um
   bank_write_data[44] and net9598 at 202.671 69.835 um
   clknet_leaf_533_clk_regs and scan_enable_net_142 at 149.319 69.492 um
   merge.stream[1] and scan_enable_net_150 at 149.643 83.802 um

In each pair one net is among the 29 that the hold ECO routed again
(``clknet_leaf_533_clk_regs``, ``net1831``, ``net9598``,
``scan_enable_net_150``), and the other is a kept wire. The ECO's windows
hold kept wires as special wires, and the router's own check in the window
found nothing, so it does not judge corner spacing against them. The drc
check's two markers lie at two of the same spots. The deck ran on 154 of
the 770 windows, so others may hold more. These rows stay pending with
their figures. The fix (a marker pass that frees both nets of each pair, so
that the router sees the rule) is not made.

Every other check passed or did not apply. The slack and clock figures:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +2.1 ps (``ingest.in_frame`` to ``ingest.frame_count[2][15]``)
     - +4.1 ps
   * - func
     - TT
     - +251.8 ps
     - +14.3 ps
   * - func
     - FF
     - +356.9 ps
     - +2.3 ps
   * - shift
     - SS
     - +44.0 ps
     - +4.1 ps
   * - shift
     - TT
     - +321.8 ps
     - +14.3 ps
   * - shift
     - FF
     - +491.2 ps
     - +2.3 ps

Setup at SS fell from +12.8 ps before the ECO ran again to +2.1 ps. The
worst path is the one whose -17.5 ps on the routed extraction the ECO's
setup repair mended by resizing ``ingest.in_frame``. The clock check found no
sink over 60 ps at TT, port registers within 23.2 ps of their mean (limit
62.5 ps), and clk arriving at 433.4 ps on average at SS. Power is 76.3 mW at
TT over the bench workload, and the static drop 0.82% on VDD and 1.62% on
VSS (limit 2%).

The project's final checks on the same database all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (scripts/check_slvt.py)
     - 8.4% of 113,517 cells (limit 25%)
   * - utilization and floorplan (scripts/check_floorplan.tcl)
     - 51.99% at the start over the L-shaped core, 54.33% placed; keep-outs,
       pins, macro orientation, layers and chains as planned
   * - routed clock tree (scripts/check_clock.tcl)
     - clk insertion 441.9 to 535.0 ps at SS with the SDC's late derate
       (skew 93.1 ps); macro leads
       119.8 to 149.9 ps at SS with the last capture at most 220.1 ps after
       the macro, and 70.8 to 86.9 ps at FF; window met at both corners
   * - revision B headroom (scripts/check_revb.tcl)
     - stage C4 setup slack 224.0 ps (at least 150); lanes' worst density
       57.5% (at most 65%)
   * - scan shift (scripts/scan_shift.py)
     - all 16 chains shift, 17,216 flops
   * - hold ECO's wires (scripts/compare_wires.py)
     - every untouched net unchanged
   * - four-state reset check (scripts/xcheck.py)
     - no control output unknown
