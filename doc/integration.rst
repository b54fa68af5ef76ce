Integration of the beam search decoder
======================================

The beam search decoder is a hard block, ``beam_search_decoder``, built flat
in ASAP7 with 13 SRAM macros and closed at 800 MHz at SS (0.63 V, 100 C). Its
outline is an L: a rectangle of 344.844 x 215.730 um less its north-east
corner of 137.916 x 75.330 um, which is left for the NPU's activation buffer.
The NPU's ports face that notch, so the score and state buses cross it
directly, and every other port enters from the west edge. This page gives
what the chip needs to place, connect, time and power the block. What the
ports do is in the interface specification.

Unless a passage names another run, every figure here is revision A's and
comes from the eighth full run's final database (RTL of commit 42e137a,
which mends four port faults, flow of commit 45b07b4; run record "Eighth
full run"). That run was one ``make signoff`` from an empty build folder: it
ended SIGNOFF PASS for both revisions, and every other project check
passed, with the four-state check of revision B's RTL run by hand after it.
Neither revision is signed off: the cycle-reference comparison ends OPEN,
with its 21 differences listed in signoff/pending. The slack, clock, power
and drop figures come from the whole ``signoff run`` of revision A's final
database.
The views and their check come from the hand-off run of the same database
(``make handoff-A handoff-check-A``). Revision B's figures are given in
"Revision A or B".

Hand-off views
--------------

``make handoff`` writes the views of each revision into
``build/handoff/A`` and ``build/handoff/B``, and ``manifest.txt`` in each
folder gives every file's sha256 and size, the database it came from and
the repository commit. Times are in ps and capacitances in fF, as in the
kit's Liberty.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``beam_search_decoder.gds``
     - the final GDS; the fakeram macros are empty cells, since the kit
       ships no layout for them
   * - abstract
     - ``beam_search_decoder.lef``
     - pins, and obstructions in the L-shaped outline on every layer
   * - timing, late
     - ``beam_search_decoder_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - setup and hold arcs, the latest clock-to-output, clock insertion
   * - timing, early
     - ``beam_search_decoder_SS_early.lib``, ``_TT_early.lib``,
       ``_FF_early.lib``
     - the same, with the earliest clock-to-output
   * - netlist
     - ``beam_search_decoder.v``
     - the final netlist, without filler
   * - parasitics
     - ``beam_search_decoder_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the final database's extraction
   * - constraints
     - ``beam_search_decoder_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode
   * - reference RTL
     - ``rtl/``
     - the revision's RTL and header; ``rtl/files.txt`` gives the order

The kit's extraction rules hold one process corner, so the three SPEF files
are the same extraction under each corner's name. For the eighth full run's
database each of them equals sign-off's parasitics of the same corner line
for line apart from the date (compared with ``diff``).

The SDC files are the block's own constraints written out by
``write_sdc``, with each port budget's reference register named. The
reference is the register whose clock arrival is nearest the mean at SS, TT
and FF together, where sign-off takes the nearest at each corner alone.
That difference moved setup slack by 1.2 ps at TT and 2.5 ps at FF (run
record "Final timing against sign-off"). Read back on the fourth full run's
final database, the func SDC gave sign-off's slack at SS (setup +4.7 ps,
hold -7.7 ps) and setup 2.5 ps better at FF (+368.1 against +365.6 ps,
hold -4.8 ps equal), and the shift SDC gave sign-off's slack at SS (+56.6
and -7.7 ps). The SDC files of later databases have not been read back.

Sign-off's timing of the final database gives these worst slacks:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +21.6 (``merge.group_entry[2][22]``)
     - +28.1 (``trace.next_frame[2][6]``)
   * - func
     - TT
     - +229.1
     - +17.2
   * - func
     - FF
     - +329.5
     - +8.9 (``gather.spine_data[0][189]``)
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

Outline and pins
----------------

LEF has no outline polygon other than an obstruction on a layer of type
``OVERLAP``, and the kit's technology LEF has no such layer. The abstract's
``SIZE`` is therefore the bounding box, 344.844 x 215.730 um, and the notch
shows in the obstructions: on every layer from the implants up to ``Pad``
the obstruction is the L-shaped polygon (``POLYGON`` in ``OBS``), so no
obstruction and no pin lies in the notch. OpenROAD reads each polygon as two
rectangles. A router can use the notch on every layer, but a placer takes
the block as its bounding box, so the chip's floorplan must allow the
activation buffer to overlap the block's ``SIZE`` there.

Every signal pin is a rectangle 0.4 um deep that ends on the outline. Pins
on M4 and M5 are 0.024 um wide and pins on M6 and M7 0.032 um, and the two
layers alternate from one pin to the next.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
     - span (um)
   * - notch, horizontal (y = 140.400), west to east
     - ``score_tdest[0]``, ``score_tdest[1]``, ``score_tlast``,
       ``score_tready``, ``score_tuser``, ``score_tvalid``, then
       ``score_tdata[0]`` to ``score_tdata[255]``
     - M5, M7
     - x 209.196 to 342.608
   * - notch, vertical (x = 206.928), south to north
     - ``state_out_tdata[0]`` to ``[255]``, ``state_out_tdest[1:0]``,
       ``state_out_tlast``, ``state_out_tready``, ``state_out_tuser[0]`` to
       ``[13]``, ``state_out_tvalid``, then ``state_in_tdest[1:0]``,
       ``state_in_tlast``, ``state_in_tready``, ``state_in_tvalid``,
       ``state_in_tdata[0]`` to ``[255]``
     - M4, M6
     - y 142.476 to 213.648
   * - west (x = 0), south to north
     - ``transcript_data[0]`` to ``[31]``, ``transcript_ready``,
       ``transcript_valid``, ``audio_rst_n``, ``audio_clk``, ``clk``,
       ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``
     - M4, M6
     - y 104.316 to 212.944

The 536 state pins share 71.2 um of the notch's vertical edge (0.133 um
apart), and the 262 score pins 133.4 um of its horizontal edge. The supply
pins are described under "Power".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 35 ps, 8 ps
     - core clock
   * - ``audio_clk``
     - 5.086 ns
     - 120 ps, 8 ps
     - asynchronous to ``clk``
   * - both, shift mode
     - 10 ns
     - as above
     -

The only crossings between the two clocks are inside the block (the
transcript FIFO and the reset copies), so the chip needs no relation between
them.

The chip must balance its own registers against the mean clock arrival at
the block's registers, since every port budget below counts from it. The
Liberty also gives each clock pin's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, counted from the pin
with no driver and with the block's derates (the minimum early, the maximum
late). The register arrivals are midway between early and late at each
register, with a BUFx4_ASAP7_75t_L driving the clock port, as the port
budgets count them.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` at the registers: earliest, mean, latest (ps)
     - ``clk`` in the Liberty: min, max, rising edge (ps)
     - ``audio_clk`` at the registers, mean (ps)
     - ``audio_clk`` in the Liberty: min, max (ps)
   * - SS
     - 397.1, 426.3, 464.1
     - 250.7, 469.8
     - 85.9
     - 59.3, 72.4
   * - TT
     - 311.6, 330.0, 364.2
     - 193.2, 373.8
     - 65.7
     - 48.0, 59.3
   * - FF
     - 263.7, 276.0, 308.2
     - 160.2, 319.0
     - 54.2
     - 41.5, 51.5

The ``clk`` figures are over its 17,207 registers and the ``audio_clk``
figures over its 42 (hand-off check of the eighth full run's database).
For example, at SS an NPU register whose clock arrives 426.3 ps after the
edge at the block's ``clk`` pin sees the budgets below exactly. The Liberty
minimum of ``clk`` lies 146 ps below the earliest register at SS. It is probably set by a clock pin that is not a register's
(a macro, which leads by design, or a clock gate), but which pin sets it was
not looked up.

I/O budgets
-----------

Each budget counts from the mean clock arrival at the block's registers, so
it is the chip's share of the path when the chip's registers clock at that
same time. The block was closed with a BUFx4_ASAP7_75t_L driving every
input (clocks too) and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, latest and earliest arrival
     - output, external delay max and min
   * - ``score_*``, ``state_out_*``, ``state_in_*``
     - ``clk``
     - 500 ps, 0 ps
     - 560 ps, 0 ps
   * - ``transcript_*``
     - ``audio_clk``
     - 2,500 ps, 0 ps
     - 2,500 ps, 0 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 ps, 0 ps
     - 560 ps, 0 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``audio_clk``
     - 500 ps, 0 ps
     - 560 ps, 0 ps
   * - ``rst_n``, ``audio_rst_n``
     - none
     - at most 1,250 ps from the pin to every register, no hold check
     -

For example, a score beat launched by an NPU register that clocks with the
block's registers may take up to 500 ps to reach ``score_tdata``, and a state
word sent by the block leaves the NPU 560 ps of the cycle to capture it. The
same budgets hold in shift mode.

Using the timing models
-----------------------

The models are written in func mode (``scan_mode`` and ``scan_en`` at 0),
one corner to an OpenROAD session, from the block's SDC without its driving
cells and loads. ``write_timing_model`` leaves out the SDC's derates (run
record "Hand-off views of the fourth full run's database"), so they are
carried in through derated copies of the cell Liberty (5% early and late on
cells, 10% on the macros) and of the SPEF (5% on wire resistance), read for
max and min paths. The models therefore hold the block's derates but not
its clock uncertainty, which the chip sets on its own clocks. The chip reads
each corner's pair as its max and min library and gives the block's
instance no further derate:

::

    read_liberty -corner SS -max beam_search_decoder_SS.lib
    read_liberty -corner SS -min beam_search_decoder_SS_early.lib
    set_timing_derate -early 1.0 [get_cells u_decoder]
    set_timing_derate -late 1.0 [get_cells u_decoder]

(``u_decoder`` stands for the chip's instance of the block.) A Liberty arc has
one delay, and the late model's clock-to-output is the latest. In the early
copy every output table is moved to the earliest arrival, and hold at the
NPU's registers must be judged with it. The scan ports carry their func-mode
arcs only, so shift-mode timing at the ports is not modelled.

The resets appear as setup arcs to their own clock, as if they were
synchronous inputs. The block's own constraint on them is only the 1,250 ps
bound above, since inside they reach the reset synchronizers and the
unscanned flops behind the handshake outputs.

Resets
------

Both resets are active low, asserted asynchronously and released after two
edges of their own clock. ``score_tready``, ``state_in_tready``,
``state_out_tvalid`` and ``transcript_valid`` fall as soon as their reset is
asserted and rise only once the logic behind them is out of reset. After
``rst_n`` rises, ``score_tready`` is first high at the fourth rising edge of
``clk`` and ``state_in_tready`` at the fifth. In scan mode the reset
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset alone
     - domain
     - what it clears
     - the other domain
   * - ``rst_n``
     - ``clk``
     - every stream to idle, the command queues, any gather and return, the
       error queue, and the transcript FIFO, whose audio side is reset at
       once through a reset synchronizer of ``audio_clk``, so
       ``transcript_valid`` falls with ``rst_n`` too; the words in the FIFO
       are lost
     - keeps running
   * - ``audio_rst_n``
     - ``audio_clk``
     - the transcript FIFO (its core side through a synchronized copy);
       the words in it are lost
     - keeps running; later transcript words wait until the audio side is
       out of reset

Port timing against the first passing RTL
-----------------------------------------

The cycle reference is the first RTL that passed the testbench (commit
68f283e). The ports differ from it in these places, each a listed miss of
the comparison (run record "Cycle reference"):

- ``score_tready`` and ``state_in_tready`` rise one edge of ``clk`` later
  after a reset (the fourth and fifth against the third and fourth), and so
  does every later transfer that the bench paces by them. Their flops follow
  the core reset synchronizer's last stage: a flop on its first stage would
  make that stage feed more than the second, which sign-off's crossing check
  refuses, and a second synchronizer could release a cycle ahead of the core;

- where the reference had one of the four faults that this RTL mends (the
  interface specification gives the rules): it read beat-0 lanes 6 and 7 of
  frames of six hypotheses, took a second end word or a wrong return when a
  start met an initial return, and lost a blank candidate after a hash
  collision;
- ``state_out_tdest`` and ``state_out_tlast`` are 0 after a core reset, where
  the reference held their last values (``state_out_tvalid`` is low then);
- the state_out register slice, its queue and its credit, which timing
  needs, are not proven equal to the reference's state_out logic, although
  no port cycle differed in the runs that compared them;
- ``transcript_valid`` falls at once with a core reset, where the reference
  could complete one more transfer at the next edge of ``audio_clk``.

Scan and test controls
----------------------

``scan_mode`` and ``scan_en`` are both 0 in functional mode and both 1 in
shift mode, where both clocks run at 10 ns. Each of the 16 chains runs from
``scan_in[i]`` to ``scan_out[i]`` within one clock, so there is no lockup
latch. The scan flops (SDFH cells, most of them SDFHx1_ASAP7_75t_L) pass on
their inverted output, so the data is inverted at every stage and a pattern
tool must take each chain's polarity from the netlist.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - ``clk``
     - 1,146
   * - 14
     - ``clk``
     - 1,145
   * - 15
     - ``audio_clk``
     - 29

The chains are stitched in clock-tree order. ``scripts/scan_shift.py``
(``make final-scan``) followed every chain of the eighth full run's final
netlist from ``scan_in[i]`` to ``scan_out[i]`` through the flops' scan
inputs, with the lengths above (17,218 flops), and shifted each of them.
The capture cycle and the patterns are not part of the hand-off.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are its M9
straps: vertical, 1.6 um wide, 44 for each net, every 10.8 um for each net
over the west part and every 5.4 um over the east part under the notch. The
chip lands its bumps on these straps. The block's drop was judged with bumps
50 um apart on each rail, each under a 16 um pad, the ``VSS`` grid half a
pitch off the ``VDD`` grid in both axes, and the supply fed at points every
2 um along the M9 straps under each pad (``scripts/power_sources.py``). On
the L-shaped outline that gives 25 ``VDD`` pads and 18 ``VSS`` pads. Another
bump pattern needs the drop to be judged again.

Of the 2% static drop allowed on each rail, the block uses 0.89% on ``VDD``
and 1.65% on ``VSS``, which leaves the chip 1.11% and 0.35% from its supply
down to the block's M9. ``VSS`` takes more because fewer of its pads fit on
the outline. The block draws 76.5 mW at TT over the bench workload. These
figures come from sign-off's run on the final database, whose power and drop
checks passed. The grid has no M5-M8 stack within 3 um of a macro's signal
pins (plan, "Power grid").

Revision A or B
---------------

Both revisions ship, and the chip takes one of them. They differ only in
the log-add correction index of the 16 lanes: revision A takes ``d >> 7``
and revision B rounds with ``(d + 64) >> 7`` (interface specification,
"Number formats"). Which one goes on the chip is the system's choice of
rounding rule.

Revision B is made as a functional ECO on revision A's final routed
database, with the clock tree, the macros, the pins and their order, the
outline and the ports frozen, and its sign-off holds it to that. The two
revisions therefore have the same pins, outline and clocks, so one
floorplan and the port budgets above serve either of them. The netlist,
parasitics and timing models of each are its own, and the chip must take
every view from one revision's folder, ``build/handoff/A`` or
``build/handoff/B``. ``make handoff`` writes revision A, and revision B as
soon as its final database exists in ``build/beam_search_decoder_revb``.
``make handoff HANDOFF_REVISIONS="A B"`` fails while it is missing.
Revision A's reference RTL is the repository's ``rtl`` folder, and
revision B's is the patched copy that ``make revb-src`` writes into
``build/revb/src/rtl``.

Revision B's ECO (doc/revision_b.rst) on revision A's final database of the
eighth full run added 279 cells and removed, resized and moved none, and
routed the 639 nets that it touched with the detailed router on the whole
design, which ended with no violation. The whole ``signoff run`` of its
final database ended SIGNOFF PASS within the same ``make signoff``, and
revision B's project checks passed, with the four-state check of its RTL
run by hand after it. It is not signed off, as revision A is not, while the
cycle-reference comparison's misses stand in signoff/pending. The frozen
parts are equal to revision A's, setup is met by +21.7 ps (func, SS) and
hold by +8.9 ps (FF), the drop is 1.65% and the power 76.6 mW. The clock tree's
figures on its final database are revision A's to 0.1 ps (macro leads 108.3
to 138.4 ps at SS and 67.9 to 98.0 ps at FF), and its scan chains are
revision A's. Its views, written by ``make handoff-B`` into
``build/handoff/B``, passed the hand-off check: 5,130 figures within 10 ps
of the block's at SS, TT and FF, the largest 7.44 ps apart, as for revision
A.

Estimates
---------

The fakeram macros have a single typical timing view, used at every corner
with a 10% derate in place of slow and fast views. Every figure that goes
through a macro arc is therefore an estimate: the block's internal slack on
macro paths and the macros' clock lead. The port timing does
not go through a macro arc, since every port has a register directly behind
it, but the clock tree's delays include the macros' clock pin loads. The
static drop and the power rest on an estimate of the macros' power (1.6 mW
for each predictor and back-pointer macro, 0.6 mW for the records macro),
and the Liberty minimum insertion may be a macro's clock pin. The GDS has no
macro layout.

Checking the views
------------------

``make handoff-check`` first compares each revision's folder with its
manifest and fails on any view that is missing, empty, unlisted or changed.
It then loads the abstract and the Liberty of each corner in a fresh
OpenROAD session, under a top (``tests/cases/handoff_top``) that
instantiates the block with BUFx4_ASAP7_75t_L driving every input and 10 fF
on every output. Every port is given zero delay from its clock, so that the
setup and hold slack of an input read as the latest and earliest arrival
that it allows after the clock edge at the port, and the arrival at an
output as its clock-to-output. The same figures are taken from the final
database at the same corner, read as the final timing reads it, with the
block's own SDC, its clocks propagated from the ports and the same port
constraints. Since both sides count from the clock at the port, a difference
in these figures is the difference in port slack that the chip would see
against the block's own sign-off budgets. The check also fails on differing
port constraints, and on an abstract whose obstructions or pins enter the
notch, whose pins leave the outline's edge or whose obstructions do not
cover the outline on every metal layer.

The tolerance is 10 ps on every figure. It is the hold margin that the
block's own timing repair keeps, so a model error within it cannot use more
than that margin. On the views of the eighth full run's database
(``make handoff-A handoff-check-A``) the check passed at all three corners,
with 1,710 figures a corner (5,130 in all) within the tolerance. The largest
difference of each kind, the top's figure less the block's:

.. list-table::
   :header-rows: 1

   * - corner
     - latest input (setup)
     - earliest input (hold)
     - clock-to-output, late
     - clock-to-output, early
   * - SS
     - +7.13 ps (``state_in_tdata[240]``)
     - +6.45 ps (``scan_in[0]``)
     - -7.44 ps (``transcript_data[27]``)
     - -6.26 ps (``scan_out[15]``)
   * - TT
     - +6.67 ps (``state_in_tdata[238]``)
     - +7.19 ps (``scan_in[0]``)
     - +4.47 ps (``scan_out[7]``)
     - -2.85 ps (``scan_out[15]``)
   * - FF
     - +5.29 ps (``state_in_tdata[238]``)
     - +5.87 ps (``scan_in[0]``)
     - +4.38 ps (``scan_out[7]``)
     - +2.22 ps (``state_out_tdata[75]``)

A difference is optimistic where the top allows a later latest input or an
earlier earliest input, or sees an earlier late or a later early
clock-to-output, than the block does: a positive setup figure, a negative
hold figure, a negative late or a positive early clock-to-output. ``scan_en``,
``scan_mode`` and ``transcript_data[19:10]`` have no path on either side
(case analysis and constant outputs), and neither has the hold of the two
resets.

``make handoff-check-bad`` runs the check on five bad sets of revision A's
views, each with a manifest written for it, and passes only if each fails for
its own reason: the SS models with the setup arc of ``score_tdata[17]``
30 ps later, the SS models without its hold arc, the SS models offered as
the FF views, an abstract obstructed over its bounding box, and a folder
without the TT early model. On the views of the eighth full run's database
they gave 1, 1, 1,501, 87 and 2 failures, and the bad-view check passed.

Open items
----------

- Revision A's drc deck ran on 154 of the die's 770 windows and found no
  marker there. The other windows were not checked.
- The models hold func mode only. Shift-mode timing at the scan ports and
  the resets' own bound are not modelled.
- The check's figures differ by up to 7.4 ps, and the inputs' setup figures
  are optimistic by up to 7.1 ps at SS. On the fifth full run's views the setup
  and hold figures of the ``clk`` inputs moved together at each corner, by
  about 4 to 5 ps on average (not measured again), as if the top clocked the block's registers that much later. We
  take that to be the chip's driver seeing the ``clk`` pin's capacitance
  lumped (16.0 fF at SS), where inside the block it drives a resistive
  trunk, but that was not shown. Until it is, the chip should keep the
  10 ps tolerance as margin at the block's ports.
- The SDC files name reference registers chosen at the three corners
  together (see "Hand-off views"). They were read back on the fourth full
  run's database only, at SS in both modes and at FF in func mode.
- The macros' views are typical only (see "Estimates"), and the GDS holds
  no macro layout.
- The drop figures rest on an assumed bump pattern, which the chip's bump
  plan must confirm.
