Clock-window trial
==================

The stream-column trial's placed database (frozen RTL ece8047, flow of
commit 3d5c34d) was taken through the clock tree and global routing again
with the clock tree stage of commit 84cca21, at 8 threads. That stage tunes
every macro's tap into an SS lead of 105 to 135 ps over the registers that
drive it, and delays port registers that come out early. This trial ran it
with a port window of 30 ps, which the commit widens to 45 ps because 30 ps
did not settle (below). Global routing ran with the 20% slew margin of the
same commit.

The detailed route of the stream-column trial was stopped in its first pass
to give the machine to this trial, so the routed figures of the stream
columns come from this trial's database (below).

Macro window
------------

The stream-column trial's taps came out between 53 and 250 ps of lead at SS,
and four banks and two back-pointer macros had capture lags of 226 to
270 ps, which is where its read-data hold misses at global routing came
from (-46.5 ps at ``gather.spine_data[2][49]``). Here the tuning took three
rounds and left every macro between 97 and 142 ps::

   window round 1: macro gather.g_bank\[3\].u_bank.u_macro leads by 33.1 ps, tap moved to clknet_1_0_0_clk_regs
   window round 1: macro gather.g_bank\[5\].u_bank.u_macro leads by 159.2 ps, 2 delay buffers added
   window round 2: macro gather.g_bank\[7\].u_bank.u_macro leads by 142.2 ps, 1 delay buffers added
   window round 6: macro gather.g_bank\[0\].u_bank.u_macro leads by 97.5 ps, tap moved to clknet_0_clk_regs

Bank 0's tap was already on the root net, so rounds 4 to 6 changed nothing
for it. The commit stops such a macro's rounds. ``scripts/check_clock.tcl``
on the tree database:

.. list-table::
   :header-rows: 1

   * -
     - stream-column trial
     - this trial
   * - SS lead over the drivers
     - 52.9 to 189.2 ps
     - 96.8 to 141.5 ps
   * - SS lag of the last capture register
     - up to 269.8 ps
     - up to 218.8 ps
   * - FF lead over the drivers
     - 22.4 to 110.8 ps
     - 28.8 to 75.9 ps (banks 0 to 2 under 45)
   * - check at SS / FF
     - 16 / 4 failures
     - pass / 3 failures
   * - clk insertion at SS (skew)
     - 496.3 to 607.3 ps (111.0)
     - 464.4 to 569.2 ps (104.8)

The FF floor is missed by banks 0 to 2 (28.8, 35.5 and 35.8 ps). Their taps
hang on the root nets with long wires, whose delay does not shrink at FF as
the register tree's does. A tuning on both corners that moves taps was tried
on this tree database (outside the flow) and did not settle in six rounds:
each move loads a shared tree net and moved other macros by up to 50 ps. It
was not committed. A branch of the macros' own, trimmed at each macro, is
the next step.

Port registers
--------------

With a 30 ps window the stage added 304 delay buffers in three rounds
without settling, since the mean rose with each round and 226 registers
were late by more than 30 ps, which delay buffers cannot fix::

   port round 1: 793 port registers, mean 495.2 ps, 108 delay buffers added, 226 late by more than 30 ps
   port round 3: 793 port registers, mean 500.7 ps, 134 delay buffers added, 226 late by more than 30 ps

Sign-off allows 62.5 ps, so the commit aims at 45 ps. ``check_clock``
(which counts fewer port registers, 271) found the worst +33.9 ps at SS.
The 45 ps setting has not been run.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - stream-column trial
     - this trial
   * - hold endpoints after the tree, before repair
     - 1,223
     - 1,164
   * - hold buffers at the tree / at global routing
     - 2,249 / 2,091
     - 2,270 / 2,207
   * - cells after global routing
     - 105,391
     - 106,672
   * - global routing overflow
     - 0
     - 0
   * - setup at global routing (worst / total)
     - -1.8 / -2.2 ps
     - -3.2 / -22.0 ps
   * - hold at global routing (worst / total)
     - -46.5 / -2,771.6 ps
     - -10.5 / -430.4 ps
   * - time of the tree / global routing stage
     - about 68 / 60 min at 6 threads
     - 25 / 77 min at 8 threads

The worst hold at global routing is now ``lanes.snap_full[88]`` (-10.5 ps),
and the worst read-data hold ``gather.spine_data[2][92]`` (-4.4 ps). Global
routing's hold repair spent most of its 77 minutes on one scan input,
``gather.spine_data[3][52]/SI`` at -10.9 ps, which it could not mend while
it inserted buffers elsewhere.

Detailed route
--------------

The global-routed database was then routed at 14 threads (flow/detail_route.tcl,
eight passes): 152 minutes, peak 39.6 GB. The router ended with 21 markers,
against 183 after the fourth full run's first detailed route, whose markers
sat in the facing-pair channels (116 of them in one 20 um square at the
channel of banks 4 and 5). None of the 21 is in a bank channel. All lie on
the clock trunk (``clk``, 9) and on two nets from the tree's root buffers
(``net4210``, 8, and ``net4209``, 3, one of them against VDD), 18 of them
"Rect Only" on M4 and M5 and 3 metal spacing on M4::

   [INFO DRT-0199]   Number of violations = 44252.
   [INFO DRT-0199]   Number of violations = 7022.
   [INFO DRT-0199]   Number of violations = 5158.
   [INFO DRT-0199]   Number of violations = 305.
   [INFO DRT-0199]   Number of violations = 102.
   detailed route: 21 violations

"Rect Only" on the double-width wires of the trunk's non-default rule points
at that rule's shapes, not at congestion. The technology LEF's width tables
confirm it: M4 and M5 allow 0.024 um and then 0.12 um, so the doubled
0.048 um is not a legal width (macro-branch record).

After detailed routing
----------------------

The routed database was then taken on with the post-route chain of commit
60ca2dc, at 8 threads, in a build folder of its own (the stages above
declared made with ``make adopt-stamps``).

The threshold-voltage swaps (flow/eco_vt.tcl) took 49 minutes, most of them
in six hold rounds of 1,000 endpoints each. Rounds 3 to 6 left the worst
endpoint where round 2 had put it, so commit 90dec12 stops after a round
that gains less than 1 ps::

   before: setup -2.6 ps, hold -25.7 ps
   hold round 1: 1000 endpoints, 1148 cells slower, hold -20.1 ps
   hold round 2: 1000 endpoints, 937 cells slower, hold -17.5 ps
   hold round 6: 1000 endpoints, 49 cells slower, hold -17.5 ps

The hold ECO that keeps every untouched wire (flow/eco_hold.tcl through the
eco_route rules) then added 1,209 hold buffers for 1,035 endpoints and
touched 2,468 nets all over the die. Their routing windows merged into one
scratch design as large as the die, and its detailed route grew to 45.5 GB
and was killed by the kernel 33 minutes in, with 74 markers left in its
stubborn-tiles passes (``Out of memory: Killed process ... openroad.bin
... anon-rss:45486596kB``). Two changes follow from it. Global routing now
repairs hold with a 20 ps margin, the shift that routing caused here
(-10.5 ps at global routing, -25.7 ps routed), so that the ECO after routing
stays small (commit 8b5a241), and the ECO's windows are to be bounded in
size.

The final stage was run on the swapped database without the hold ECO, and
sign-off's routing, drc, lvs, electrical and slack checks on its result
(``--only``, 4 jobs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup
     - -2.6 ps at SS in func (1 endpoint, ``ingest.frame_count[2][15]``), met
       elsewhere
   * - slack, hold
     - met at SS; -4.6 ps at TT (9 endpoints) and -17.5 ps at FF (1,035
       endpoints, total -3.99 ns), both modes, all on lane list registers
       into ``lanes.snap_entry``
   * - electrical
     - 8 slew pins at each corner (worst 381 ps at ``wire1994/A``), none of
       them on scan enable
   * - lvs
     - no short and no open; 10 wires of the database missing from the GDS,
       on M2
   * - drc
     - 33,322 V1 enclosure markers (V1.M2.EN.2) and 4,793 corner spacing
       markers on M2 and M3 over the whole die, and 18 markers on the clock
       trunk's double-width shapes (M4.W.3, M5.W.3, M5.AUX.3, M6.W.3)

The enclosure and corner markers come from the flow, not the layout. The
Vt-swap stage extracted its parasitics in the session that wrote its
database, and extract_parasitics drops the router's patch rectangles from
the block. On this route the written DEF held 174,994 patch rectangles
before extraction and 13 after it. Commit 87402a6 extracts in a session of
its own (flow/extract.tcl) and makes the routed ECO require a SPEF.

So the detailed route itself was taken straight to the final stage, with
its patches, and sign-off's routing, drc and lvs checks run on that GDS:

.. list-table::
   :header-rows: 1

   * - check
     - fourth full run
     - clock-window trial, detailed route only
   * - lvs
     - 15 shorts
     - passes (no short, no open, every database wire in the GDS)
   * - drc, on 154 of 770 windows
     - 13 markers in 5 rules, 5 of them in the channel of banks 4 and 5
     - 19 markers in 5 rules (M4.AUX.3, M4.W.3, M5.AUX.3, M5.W.3, M6.W.3),
       all on the clock trunk's and root nets' non-default shapes at
       (155, 119 to 123) um and (247, 88) um; none in a bank channel
   * - routing
     - 136 markers
     - not judged: one of its tiles was killed by the kernel (exit -9) while
       the machine was short of memory

.. image:: ../doc/images/routed-clock-window-trial.png

The picture is that final database (``make picture-final``, reduced): the
four stream columns of banks in the south-west, the back-pointer macros
along the north edge, and the east part under the notch.

The drc markers are the widths and bends that the doubled-width rule made,
which the tree stage of commit 8f3b1e1 no longer applies. Hold and slew are
not repaired in this layout, so its slack is that of the table above.
