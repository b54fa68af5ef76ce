Design plan
===========

The beam search decoder runs the transducer beam search of the in-cabin speech
chip for four seat-zone streams. It takes the NPU's log-probabilities at one
256-bit beat a cycle, keeps the best ``BEAM`` (6) hypotheses of each stream,
sends their parents' predictor states to the NPU and takes the new states
back, and sends the best path as a partial transcript. It is built in ASAP7
at 800 MHz (SS, 0.63 V, 100 C) and hardened flat as one level,
``beam_search_decoder``. What is seen at the ports is specified in the
interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - ingest
     - ``score_ingest``
     - port register, beat and hypothesis counters, frame checks, command
       queues, stream states, stage D1
   * - score table
     - ``score_table``
     - scores, links, ancestors and pruning masks of every stream, in
       flip-flops
   * - lanes
     - ``lane_array``, ``score_lane``
     - 16 lanes: add, log-add a known duplicate, insert into a sorted list of
       ``BEAM`` entries, snapshot at the frame's end
   * - merge
     - ``beam_merge``
     - pops the best ``BEAM`` from the snapshots, updates the records, finds
       the next frame's links, writes the back-pointer word
   * - gather, return
     - ``state_gather``, ``state_return``
     - parent states out of the current bank, returned states into the next
   * - traceback
     - ``traceback``, ``transcript_fifo``
     - back-pointer rings, fixed-lag traceback, transcript words and the
       crossing into ``audio_clk``
   * - wrappers
     - ``sram_64x256``, ``sram_256x128``, ``sram_128x64``, ``clock_gate``,
       ``sync_cell``, ``reset_sync``
     - macros, clock gate, synchronizers

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I0
     - score port register
   * - D1
     - hypothesis and label base, duplicate match per lane, pruning mask,
       parent score into replicated registers (lanes 0 to 7 their own, lanes
       8 to 15 two shared copies)
   * - A2
     - candidate = parent score + log-probability, saturated
   * - X3
     - log-add difference and maximum
   * - C4
     - correction index, table and add (the revision B change lands here)
   * - S5
     - compare with every list entry and insert, the only one-cycle loop
   * - P6
     - snapshot after the last beat

Counting from the cycle that captures a frame's last beat (c0), the list is
final after c5 and the snapshot is taken in c6. The merge pops a winner every
two cycles from c8, and the first parent address reaches its bank at c10. The
word passes the macro, the spine register and the stream multiplexer register
to the ``state_out`` register at c14, which leaves 16 of the 30 cycles of the
turnaround budget for wire stages.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - predictor states
     - ``fakeram7_64x256``
     - 8
     - current and next bank per stream, word = hypothesis x 8 + beat
   * - back-pointers
     - ``fakeram_256x128``
     - 4
     - one ring of 256 frames per stream
   * - hypothesis records
     - ``fakeram7_128x64``
     - 1
     - 32 words per stream, current and next half

The macros take 18,430 um2: 8 x 1,556 um2, 4 x 1,404 um2 and 361 um2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (hold, setup)
   * - ``clk``
     - 1.25 ns
     - 8 ps, 35 ps
   * - ``audio_clk``
     - 5.086 ns, asynchronous
     - 8 ps, 120 ps
   * - both in shift mode
     - 10 ns
     - as above

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1). There are 16 scan chains, 15 on ``clk`` and one on ``audio_clk``.
The only crossings are the transcript FIFO's Gray pointers, its words and the
reset copies. Each reset pin enters its own reset synchronizer, which clears
that clock's logic at once and releases it on its clock. The audio reset's
copy in ``clk`` goes through a plain two-flop synchronizer of ``clk``,
because ``word_ready`` carries it into traceback registers that the audio
reset does not clear, so it changes only on a ``clk`` edge. The core reset's
copy in ``audio_clk`` comes from a reset synchronizer of ``audio_clk``. It
clears ``transcript_valid`` and the write pointer's synchronizer at once and
the read pointers at the next edges, and it reaches no other ``audio_clk``
register.

Floorplan
---------

The outline is a 1.6:1 rectangle less its north-east corner (40% of the
width, 35% of the height), which the NPU's activation buffer takes. The core
is sized for 52% utilization over the L-shape, counted on the scan netlist
with taps. With an estimated 8,500 um2 of cells at synthesis, 1,060 um2 of
scan, 200 um2 of taps and 18,430 um2 of macros, that is 28,190 um2 over
0.52, or about 54,200 um2: a rectangle of about 318 x 199 um less a notch of
127 x 70 um. The sizes are computed again from each synthesis by the flow.

* East part, under the notch: the 16 lanes in order along the score pins,
  then the merge, the score table and the records macro.
* South-west: the 8 predictor macros in four stream columns, each column
  the two banks of one stream stacked with their pins facing east into a
  17 um channel of that stream's own (below).
* North-west: the 4 back-pointer macros against the north edge, in pairs
  facing 15 um channels, with the traceback below them.
* Between: the state ports' registers, the stream multiplexer and the gather
  and return control, behind the notch's vertical edge.
* West edge: clock entry, reset synchronizers, scan ports and the FIFO's
  audio side.

Predictor banks
~~~~~~~~~~~~~~~

A bank (33.25 x 46.8 um) has all of its pins on one edge on M4, at the M4
pitch of 48 nm: 256 read-data pins in a 12.24 um band at the bottom, 256
write-data pins in a band from 19.5 to 31.8 um, and the address, enables and
clock near the top. Every M4 track in a band carries a pin, so each wire must
turn onto a vertical layer within a few microns of the edge. No wire runs
on M2 within 0.1 um of a macro, where a via's M2 enclosure would come too
near the macro's own M2 obstruction. The read data of
a stream's two banks meets in its read multiplexer and spine register
(256 bits), and the write data is one 256-bit bus to all eight banks.

Until the fourth full run, the two banks of a stream faced each other across
a 25 um channel, in two rows of two streams. Each channel then took 1,042
pins on one 46.8 um stretch, with the two banks' read bands on the same M4
tracks from both sides, and the upper channels also carried the lower row's
spine data and write bus north. Detailed routing left its markers there in
every run (89 of the fourth run's 136 in one 2 um spot).

Now each stream has a column: its two banks stacked (both MY, a row apart),
pins east, and a 17 um channel beside them that opens north towards the
gather. The next column's banks show the channel their backs, so a channel
holds one stream's pins and no other stream's wires. Its read bands lie at
0 to 12.3 and 47.1 to 59.4 um above the core's south edge and never share an
M4 track. Four columns of 33.25 + 17 um take 201 um of the west part's 205.

.. list-table::
   :header-rows: 1

   * - per channel
     - facing pairs, 25 um
     - stream column, 17 um
   * - pins on the channel
     - 1,042 on 46.8 um, both sides
     - 1,042 on 93.9 um, one side
   * - pins on one M4 track
     - up to 2
     - 1
   * - vertical tracks (M3, M5 less straps, M7)
     - 694 + 486 + 390
     - 472 + 330 + 265
   * - wires across the worst horizontal cut, counted
     - about 1,300 (two read bands, write bus, the lower row's spine and bus)
     - about 520 (one read band or the spine, and the write bus)
   * - nets across the worst cut in global routing
     - 810 and 1,177 (fourth full run)
     - 630 to 853 (stream-column trial)

The count assumed that each stream's read multiplexer sits above both read
bands. Global placement puts it between them, so the cut under the upper
read band carries both read buses or the spine as well as the write bus, and
global routing used 58 to 78% of the column channels' vertical tracks, with
M3 at up to 94% in channel 3, against 50 and 73% in the facing-pair channels
(run record "Stream-column floorplan trial"). Whether the single-sided pin
escape routes cleaner than the facing pairs is judged by detailed routing,
which has not been run on this floorplan yet.

Score pins are on the notch's horizontal edge (M5 and M7, lane order), state
pins on its vertical edge (M4 and M6), and the transcript, clocks, resets and
scan on the west edge. Signals route on M1 to M7, and M8 and M9 carry power.

Clock tree
----------

The tree builder starts from the ``clk`` port on the west edge. It places its
root buffer at the registers' centre and buffers the wire from the port to
it, which gives a trunk of three nets. No clock net carries a non-default
rule. ASAP7's width tables allow no double width on M2 to M7 (M4 and M5 take
0.024 um and then 0.12 um), and the doubled spacing that the builder puts on
its root nets still left "Rect Only" markers at their pins, 21 of them in
the clock-window trial's detailed route. The five clock gates (one for the
lanes' snapshot, one for each stream's score table) start trees of their
own, and the flow puts delay buffers ahead of a gate until its registers'
median arrival is within 10 ps of the free registers'.

The 13 macros' clock pins are taken off before the tree is built and hang
on a branch of their own from the end of the trunk. A root buffer sits
there, and each macro gets a chain of SLVT repeaters about 80 um apart that
runs along the row to the macro's pin column, then along the column, and
ends on a tap beside the clock pin. The chains are made of cell delays, so
the branch speeds up at FF as the register tree does, and the macros no
longer load the register tree's nets. Delay buffers ahead of each tap trim
that macro alone. How far the macro's clock must arrive ahead of the
registers that drive it is bounded on both sides, and the bounds come from
the macros' typical-only views, which keep the same access time (218 ps) and
input hold (50 ps) at every corner while the tree slows down at SS.

* At FF the lead must cover the 50 ps input hold, the 8 ps hold uncertainty
  and the derate on the unshared clock branches, less the driver's
  clock-to-output and the shortest input path. That is about 45 ps at FF.
  In the stream-column CTS trial the FF lead came out at 0.6 times the SS
  lead less 10 ps across all 13 macros, so the floor is 92 ps at SS.
* At SS the read word arrives 196 ps after the macro's clock (218 ps with
  the 0.9 early derate) plus the bank multiplexer and the spine register's
  enable, three gates. The trial's read-data hold slack at SS was about
  265 ps less the lag of the last capture register behind the macro, and
  global routing took another 44 ps off it. A lag of at most 225 ps keeps
  the hold without delay cells on the read bus. The capture registers trail
  the drivers by up to 95 ps, so the lead over the drivers must stay under
  about 150 ps at SS.

The window is therefore a lead of 92 to 150 ps at SS over the drivers, at
least 45 ps at FF, and a capture lag of at most 225 ps at SS. The flow
measures every macro's lead at SS and trims its chain with delay buffers
(BUFx2, about 25 ps each) ahead of the tap until it sits between 110 and
135 ps, which keeps 18 ps inside the low edge for the estimate's error.
A trim moves only its own macro. ``scripts/check_clock.tcl`` judges the
window at SS and FF, after the tree and on the final extracted wires.

The FF floor follows from the SS window only because the branch is made of
cells. In the clock-window trial the taps hung on the root nets with long
wires, which do not speed up at FF, and banks 0 to 2 kept only 29 to 36 ps
at FF for 97 to 106 ps at SS. With the macro branch on the same placement
(run record "Macro branch and scan-enable tree") the banks' FF lead came out
at about 0.7 times their SS lead, 80 to 92 ps for 117 to 135 ps, and every
macro that met the SS window met the FF floor.

Port registers follow sign-off's rule of 5% of the period from the mean
arrival of their clock's port registers (62.5 ps), and the tree stage aims
at 45 ps to leave room for the estimate's error. The registers nearest the
root come out early, so each one more than 45 ps early gets delay buffers on
its own clock pin, once after the gate delays and again after the scan chains are
reordered, since a reordered chain ends on another flop. A register that is
late by more than 45 ps is only reported.

Sign-off limits the slew at every clock sink to 60 ps at TT. The tree
stage's estimate keeps the leaves well inside it, but in the fifth full run
the routed wires of two leaf nets in the gather took five sinks each to 65 to
68 ps at TT. Their farthest sinks lie 47 and 50 um from the leaf buffer, the
two longest reaches of the 727 leaves, with 16 to 23 fF of wire, and one
leaf buffer is fed with a 92 ps slew. The hold ECO after
routing loads SS and FF only. There those sinks read 1.16 to 1.24 times their
TT slew, so the ECO takes a sink over 68 ps at SS as over the limit and
gives the slow sinks of each leaf a buffer of their own at their centre.
They then lag their leaf by one buffer, which the ECO's hold and setup repair
that follows sees.

Scan chains are stitched by location after global placement, along a
serpentine of bands. That pairs flops on distant branches of the tree, and
the hold check of each such pair carries the 5% derate on both unshared
branches: with about 500 ps of insertion at SS that is up to 50 ps, more
than a flop's clock-to-output at FF. In the fourth full run 6,001 endpoints
missed hold after the tree (worst -60.8 ps, nearly all scan inputs), and
repair added 13,488 hold buffers. So once the tree is built, each chain keeps
its flops, ports and length but is put in the order in which a depth-first
walk of the tree reaches the flops' leaf nets. Neighbours in a chain then
share all of the tree but its last stage, and their common path is removed
from the derate.

Hold is repaired after the tree without a margin, because global routing
repairs it again on the routes' parasitics. There the input ports keep a
45 ps hold margin. Their budgets count from the mean arrival of the port
registers, and in the second full run the extracted tree put the input
registers up to 44 ps later than this stage's estimate, so that 386 input
paths missed hold at SS by up to 44 ps. The margin is that error, rounded
up to the 5 ps step of the others. The 5 ps that every hold repair keeps are the hold that a block lost
in flat timing at a top, by the sign-off tool's closing notes. Global
routing's hold repair keeps 20 ps, those 5 ps and the 15 ps by which
detailed routing took hold further down than the global-route estimate in
the clock-window trial (-10.5 ps after repair there, -25.7 ps on the routed
extraction). With 5 ps alone, the ECO after routing had 1,035 endpoints to
mend and routed a window as large as the die. Both errors come mostly from
the clock tree's wires, so they are not added at the inputs: those keep
45 ps in all, 25 ps in their minimum delay and the repair's 20 ps.

The repair at global routing mends one endpoint a pass, and about 10,000
endpoints start below its margin, most of them input registers and the
lanes' snapshot registers. It is bounded at 3% of the instances in buffers
(about 3,200), which it reached in the fifth full run with every endpoint at
+9.3 ps or more. Endpoints left between that and the margin are mended by
the hold ECO after routing, where the routed extraction shows which of them
need it.

Global routing's repair aims slews 20% under the limit. In the fourth full
run the routed slew of pins above 150 ps was at the median 1.01 times the
global-route estimate and 1.25 times or more on 1.7% of them. Of the pins
that repair had left between 245 and 288 ps (a 10% margin), 70 of 524 went
over 320 ps once routed, and of those between 218 and 256 ps only 8 of 660.

Its loads are aimed 20% under the capacitance limit too. In the fourth full
run the routed load of drivers at a quarter of their limit or more was at
the median 0.99 times the global-route estimate and 1.25 times or more on
1.8% of them. With a 10% margin about one driver in seven at the margin
would have gone over once routed, and with 20% about one in fifty. No
driver came within 20% of its limit in that run (the fullest, AOI21x1
cells, reached 76%), but the limit can come first. The SLVT AOI21x1 reaches
its 23.04 fF at SS with a 231 ps transition, under the 256 ps that slews
are aimed at.

The scan-enable net reaches every scan flop and the clock gates' test
enables, 17,216 loads. Repair after placement buffers it for slew alone,
which left repeater nets of 50 loads and more spread over the die. Once the
tree stage has put the chains in their final order, the net is built again
as a tree: leaf buffers of at most 32 loads, and upper buffers of at most 8,
each group cut along its longer side into as many parts as the limit needs.
That gives about 540 leaves and 80 upper buffers. During the repairs after
placement and after global routing, ``scan_en`` and ``scan_mode`` are free
of case analysis, so that this tree's long upper nets are buffered and its
buffers sized for their loads, which the func mode alone would leave as a
constant.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps at 5.4 um cross the whole core,
over the macros too, where M5 takes the macros' M4 supply pins. M8 and M9
straps of 1.6 um carry the supply from the bumps, with the block's pins on
M9. Their pitch is 10.8 um over the west part and 5.4 um over the east part,
where the lanes draw about 14 mW. The M5 straps reach M8 through stacks of
vias, except within 3 um of a macro's signal pins (its 2 um halo and 1 um
more), since a stack's M6 pad there stands in the way of the wires that
leave the pins; those straps are fed by their other stacks. We assume the chip's bumps land on our M9
at a 50 um pitch on each rail, each under a 16 um pad, and the static drop is
judged with feed points every 2 um along the M9 straps under each pad
(``scripts/power_sources.py``). ``make drop`` estimates the drop at placement.

Size
----

The plan's estimate was about 46,200 cells at synthesis and 52,000 placed
instances at a beam of 8. ``BEAM`` can be set from 6 to 8, and it is set to
the value that comes nearest the estimate. Trial synthesis of the complete
RTL with the flow's settings gave these counts (run record "Trial synthesis
for the BEAM choice"):

.. list-table::
   :header-rows: 1

   * - ``BEAM``
     - cells
     - cell area (um2)
   * - 8
     - 104,285
     - 13,387
   * - 7
     - 97,417
     - 12,587
   * - 6
     - 91,585
     - 11,785

So ``BEAM`` is 6. Even so, the design is about twice the estimate, mostly in
the lanes, the merge and the gather, and the floorplan is sized from the
synthesized area by the flow, not from the estimate above.
