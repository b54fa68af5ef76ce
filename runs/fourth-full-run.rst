Fourth full run: the timing ECO
===============================

The frozen RTL (commit ece8047) was rebuilt from an empty build folder with
the flow of the third full run, and this time the timing ECO ran on the
routed database. Synthesis to global routing ran at 7 threads and the first
detailed route at 8, as in the third run, and they gave the same figures. The
ECO is that of commit 31791bf. Its repair and global route ran at 8 threads
and its detailed route at 14.

.. image:: ../doc/images/routed-fourth-run.png
   :alt: Routed design of the fourth full run

Stages up to the first detailed route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to placement
     - setup +6.5 ps, hold +11.3 ps (ideal clocks)
     - 19 min
   * - clock tree
     - 13,488 hold buffers
     - 21 min
   * - global route and repair
     - no overflow; setup -10.2 ps, hold -11.2 ps with the input ports' 40 ps
       margin
     - 33 min
   * - detailed route
     - 42,332 markers after the first pass, 183 after the ninth; peak 38.1 GB
     - 161 min

Every figure matches the third run's. The detailed route's passes took 48,
52, 32 and 16 minutes, then 2 to 4 minutes each. The third run's record gives
75 minutes for the same route, which was not repeated here.

What the ECO changed
--------------------

A test on the placed database showed that read_spef alone leaves the resizer
with no wire on a net that it changes. After ``insert_buffer`` the new net had
0 fF of wire, where a placement estimate gave 0.85 fF. The ECO now estimates
from placement first and reads the SPEF over the estimate, so untouched nets
keep their extracted values and changed ones are estimated again.

The third run's router markers sat where the read-data multiplexers of banks
4 and 5 packed 2.5 um bins to 90-105%, against about 55% elsewhere. On the
placed database, 50 bins were over 85%, all but one of them in the two north
bank channels. flow/spread.tcl frees the cells of such bins and puts a hard
blockage strip, a quarter of a bin wide, down the middle of each bin. The
legalizer then moves those cells into the nearest free sites, and the strips
are removed. On the placed database this moved 1,002 cells by 5.7 um on
average (13.4 um at most) and left 7 bins over 85%. The ECO does this before
its repair, so that the repair times the moved cells' nets.

The hold margin of the ECO's repair is now 10 ps, against 5 ps before, since
the whole design is routed again after it.

ECO on the routed database
--------------------------

From reports/eco_slack.txt and the stage's log (build/.../logs/12_eco.log):

.. list-table::
   :header-rows: 1

   * -
     - before repair
     - after repair
   * - setup, SS and FF
     - -7.9 ps
     - +15.1 ps
   * - hold, SS and FF, with the input ports' 40 ps margin and 10 ps of repair
       margin
     - -26.5 ps (TNS -17,518.9 ps)
     - +10.0 ps
   * - slew
     - 123 nets
     - 3 pins left, worst 367 ps against 320

- Bins over 85% after the clock tree and the route's repair: 80, with 2,465
  cells. Legalizing them moved cells 8,309 um in total, 14.6 um at most.
- The repair added 6,419 cells, 6,245 of them BUFx2 for hold, 174 buffers
  on 123 slew misses, and resized 26. The second legalization moved cells up
  to 38.3 um.
- Global routing of all 118,077 signal nets again: no overflow. M2 is at
  34.3% and M3 at 30.5%, against 33.4% and 29.5% at the global route stage.
- The stage took 15 minutes.

Detailed route after the ECO
----------------------------

The ECO's route (flow/detail_route.tcl, 14 threads) took 99 minutes, with a
peak of 40.6 GB. Its markers by pass were 43,289, 7,798, 5,731, 1,091, 577,
398, 271, 182 and 136, against 183 after the ninth pass of the first route.
From reports/eco_drc.rpt, the 136 are 57 end-of-line keep-out, 33 shorts
and 1 cut short, 16 metal spacing, 14 end-of-line spacing, 9 rect-only and
6 cut spacing, 76 of them on M2. By place:

.. list-table::
   :header-rows: 1

   * - place
     - after the ECO
     - first route
   * - channel of banks 4 and 5
     - 89, at x 47.4 to 49.5 um, y 57.9 to 59.8 um
     - 136
   * - channel of banks 6 and 7
     - 13
     - 26
   * - channel of banks 2 and 3
     - 22, at x 131.2 to 132.8 um, y 6.7 to 8.8 um
     - none
   * - elsewhere
     - 12
     - 21

Thinning out the bins shrank the cluster between banks 4 and 5 to about
2 um square but did not clear it, and a new one formed between banks 2 and
3.

Timing on extracted parasitics
------------------------------

From reports/final_slack.txt (the flow's extraction of the final database,
SS and FF together, without the ECO's margins):

.. list-table::
   :header-rows: 1

   * -
     - third run (no ECO)
     - fourth run (ECO)
   * - worst setup slack
     - -7.9 ps
     - +4.7 ps
   * - worst hold slack
     - -24.8 ps
     - -13.5 ps
   * - hold TNS
     - -17,470.7 ps
     - -149.7 ps
   * - slew misses (reports/final_electrical.txt)
     - 130 pins at sign-off
     - 72 pins, worst 430 ps against 320

The worst hold misses end at gather.spine_data[1][231]/D at SS (-7.7 ps) and
gather.spine_data[1][237]/SI at FF (-13.5 ps), where the new routes moved
arrivals that the ECO had timed on the first route's parasitics. The worst
setup path ends at merge.pointer[9][3].

Whole sign-off of the ECO's result
----------------------------------

``make signoff-run SIGNOFF_ARGS="-j 14 --record"`` on the database above took
148 minutes. Most of it went to two single-threaded timing audits at SS (about
20 minutes each) and to the routing check's tiles. The verdict::

    SIGNOFF OPEN beam_search_decoder (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

Every miss falls under a row of signoff/pending, and those rows now carry
this run's figures (commit d1e24fb). From the timing reports (sta.tsv of
each mode and corner):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +4.7 ps
     - -7.7 ps (15 endpoints)
   * - func
     - TT
     - +252.6 ps
     - +4.9 ps
   * - func
     - FF
     - +365.6 ps
     - -13.5 ps (45 endpoints)
   * - shift
     - SS
     - +56.6 ps
     - -7.7 ps (15 endpoints)
   * - shift
     - TT
     - +327.4 ps
     - +4.9 ps
   * - shift
     - FF
     - +492.0 ps
     - -13.5 ps (45 endpoints)

.. list-table::
   :header-rows: 1

   * - check
     - third run
     - fourth run
   * - hold, SS / TT / FF
     - -24.8 / -18.8 / -17.6 ps
     - -7.7 / +4.9 / -13.5 ps
   * - slew pins over 320 ps, SS / TT / FF
     - 130 / 11 / 11
     - 67 / 22 / 27
   * - port-register skew
     - 67.2 ps
     - 71.7 ps (ingest.port_data[24])
   * - DRC markers (154 of 770 windows)
     - 13 in 4 rules
     - 13 in 5 rules
   * - LVS shorts
     - 23
     - 15
   * - routing markers (shorts)
     - 183 (38)
     - 136 (34)
   * - IR drop, VDD / VSS
     - PASS
     - 0.72% / 1.61%
   * - power at TT
     - 75.5 mW
     - 75.7 mW

The sign-off's worst hold paths are the flow's: bank 3's rd_out[231] to
gather.spine_data[1][231]/D at SS, and merge.record_hash[7][16] through two
hold buffers and two repeaters to gather.spine_data[1][237]/SI at FF. The
capture clock of the latter arrives 111 ps after the launch clock at FF. The
worst TT and FF slew misses are SE pins on one scan-enable repeater net of
51 loads (bp_frame[8]/SE, 364 ps at FF), which the ECO's repair did not
see, since the func mode holds scan_en at 0.

A second round that keeps the routes (stopped)
----------------------------------------------

The ECO routes every net again, the clock nets too, so its repair was timed
on wires that then moved. A second round was written to repair on the new
routes and route again only the nets that it changed, with the nets of the
cells beside each changed cell (commit 5f4ab1d). Its repair went well, on
the flow's extraction:

.. list-table::
   :header-rows: 1

   * -
     - before
     - after repair
   * - setup
     - +4.7 ps
     - +4.7 ps
   * - hold, with 5 ps of margin
     - -13.5 ps
     - +5.0 ps
   * - cells added or resized
     -
     - 284 (198 hold buffers, 70 slew buffers, 16 resized)
   * - nets whose wires were removed
     -
     - 3,396 of 124,846

Its detailed route, in a session of its own, did not keep the other wires.
It reported 1,706,555 markers at 40% of its first pass with 42.6 GB in use,
as the first run's attempt at an incremental route had, and it was stopped.
The stage was removed (commit f33d182).

Threshold-voltage swaps
-----------------------

A swap between the LVT, RVT and SLVT form of a cell keeps its size and pins,
so no wire moves. flow/eco_vt.tcl (stage 12_eco_vt, commit f33d182) times
the routed database on its extraction at SS and FF, with scan_en and
scan_mode free. It first moves each driver of a slew miss to a faster Vt as
long as the worst hold slack stays. Then, for each hold-missing endpoint, it
moves the cells of the path, from the endpoint back to the launching
register, one step slower as long as setup stays met. From
reports/eco_vt.txt::

    before: setup 4.7 ps, hold -13.5 ps
    slew: 25 drivers faster, 28 pins still over
    hold round 1: 60 endpoints, 55 cells slower, hold -7.7 ps
    hold round 2: 17 endpoints, 1 cells slower, hold -7.7 ps
    hold round 3: 16 endpoints, 0 cells slower, hold -7.7 ps
    after: setup 4.7 ps, hold -7.7 ps, 25 faster and 56 slower cells

A comparison of the two databases' masters counts the 81 swaps: 35 LVT to
RVT and 21 SLVT to LVT for hold, and 23 RVT to SLVT and 2 LVT to SLVT for
slew.

The 15 endpoints that sign-off then reports at SS are spine registers of
the gather fed by macro read data, 14 of them from bank 3, whose clock leads
its drivers by 167 ps at SS (scripts/check_clock.tcl), the most of any
bank. On the worst of them (spine_data[1][231]) every cell between the
macro and the register is RVT already (hold buffer, INVx1, OA211x2,
AOI21x1), and the macro's clock, which leads by design (R9), launches 308 ps
before the register's clock arrives at SS. The other paths were not read.
These need a delay cell in the path, and so new wires. The stage was run
with the SPEF that its own first attempt had extracted from the same
database (ECO_VT_SPEF), since that attempt stopped in the hold loop on a
freed path object.

Project checks on the final database
------------------------------------

``make -k final-checks`` on the final database, which carries the swaps:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 7.3% (limit 25%)
   * - utilization at the start, over the L-shaped core
     - 51.96%
   * - floorplan, keep-outs, pins, macro orientation, layers, chains
     - PASS
   * - revision B headroom
     - C4 setup slack 316.1 ps (at least 150), lanes' worst density 58.7%
   * - scan shift of final.v
     - all 16 chains, 17,216 flops
   * - four-state reset check
     - PASS
   * - cycle reference
     - PASS, port traces equal over 17,779 lines
   * - check_clock at SS
     - FAIL: skew 155.2 ps; banks 0, 1, 4 and 5 lead by 56.4 to 87.9 ps (limit
       90); score_ready 37.6 ps before the mean (limit 30)
   * - check_clock at FF
     - FAIL: banks 0, 1, 4 and 5 lead by 25.3 to 41.5 ps (limit 55);
       state_out_tdata[161] 30.3 ps after the mean; hold at the macro inputs
       +35.5 ps

What failed or was not checked
------------------------------

- The whole sign-off above is of the ECO's routed result before the swaps.
  A whole ``signoff run`` of the final database with the swaps was started
  (SIGNOFF_ARGS="-j 14 --record") and had not ended when this record was
  written, so its verdict is not known. The lines that it had printed:
  slack OPEN, with setup as above at every mode and corner, hold -7.7 ps at
  SS (15 endpoints), -4.8 ps at FF (one endpoint, ingest.start_stream[1]
  through one hold buffer to ingest.stream[1]/SI) and +10.1 ps at TT;
  electrical OPEN, 18 slew pins at SS, 20 at TT and 26 at FF; drc OPEN with
  the same 13 markers; lvs OPEN with the same 15 shorts; lock, design, bench, coverage,
  mutants, equiv, gatesim, rtl, placement, crossings, parasitics, corners,
  size, structure, power and grid PASS. The flow's extraction had shown no hold miss at
  FF. No cell on the path to ingest.stream[1]/SI was swapped (its launching
  flop and hold buffer are RVT), and why sign-off sees a miss there was not
  looked into.
- Hold at SS still misses on 15 macro read paths, which only a delay cell,
  and so new wires, can mend. A routed second round failed as described.
- 136 router markers remain, in three clusters. The bin threshold of 85%
  was not varied, and the cells left around the bank 4 and 5 cluster were not
  looked at.
- The ECO's detailed route ran at 14 threads, so ``make`` at its default of 8
  threads does not repeat it exactly. The swaps ran once on a SPEF that an
  earlier attempt of the same stage had extracted from the same database.
- The swaps were judged with scan_en and scan_mode free, in one session at
  SS and FF. TT and the sign-off's per-mode port budgets were not modelled.
