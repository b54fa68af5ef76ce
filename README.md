# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 6 hypotheses of each stream (`BEAM`, set from trial
synthesis), exchanges their predictor states with the NPU, and sends the best
path as a partial transcript. The target is ASAP7 at 800 MHz (SS, 0.63 V,
100 C) with 13 SRAM macros in an L-shaped outline beside the NPU, hardened
flat as one level, `beam_search_decoder`.

![Routed design of the fifth full run](doc/images/routed-fifth-run.png)

The picture is the final database of the fifth full run: the predictor-state
banks in four stream columns in the south-west, the back-pointer macros
against the north edge, and the lanes, merge and records macro in the east
part under the notch.

## Status

The RTL is frozen at commit ece8047, and so is the outline that it gave
(below). It has been taken five times from synthesis to a GDS, and four
times through a whole `signoff run` in both modes. It is not signed off.

Neither revision is signed off, and release 1.0 has not been made. The
latest whole sign-off is still that of the fourth full run (below). The
fifth full run, with the flow of commit 7a9f171, reached a final database
and GDS and has been through part of `signoff run` only (below). The
changes since the fourth run are:

- The predictor banks stand in four stream columns, each stream's two banks
  stacked with their pins facing east into a 17 um channel of its own
  (commit defb591). The clock tree stage restitches every scan chain in
  clock-tree order (3d5c34d).
- The 13 macros hang on a clock branch of their own from the end of the
  trunk, a chain of SLVT repeaters for each macro, trimmed by delay buffers
  at each tap (8f3b1e1). On the flow's placement every macro leads its
  drivers by 113.7 to 135.5 ps at SS and 62.4 to 83.1 ps at FF, inside the
  window of the plan at both corners, where the taps of the clock-window
  trial left banks 0 to 2 at 29 to 36 ps at FF. With the taps off the
  register tree, clk skew fell from 105 to 61 ps at SS (47 ps at FF), and
  the tree's hold repair added 1,408 buffers against 2,270. No clock net
  carries a non-default rule any more: the doubled widths are not in ASAP7's
  width tables, and all 21 router markers of the clock-window trial were on
  those rules. The scan-enable net is rebuilt after the restitch as a tree
  of at most 32 loads a leaf buffer. Run record "Macro branch and
  scan-enable tree".
- Global routing's repair keeps a 20% capacitance margin (69e7756, run
  record "Capacitance margin") and a 20 ps hold margin, 45 ps in all at the
  inputs (8b5a241, 0437183), derived in the plan.
- The clock-window trial's routed database was taken through the post-route
  chain and part of sign-off (run record "Clock-window trial", section
  "After detailed routing"). The hold ECO's 1,209 buffers made one routing
  window as large as the die, and its route was killed at 45.5 GB. Without
  that ECO, sign-off's slack check gave setup -2.6 ps at SS on one endpoint,
  hold met at SS, -4.6 ps at TT and -17.5 ps at FF (1,035 endpoints into
  the lanes' snapshot registers), and 8 slew pins. The routed layout has no
  LVS short and no open (the fourth run had 15 shorts). The same run found
  that the Vt-swap stage lost the router's 174,994 patch rectangles to
  extraction in its own session, which gave 33,322 V1 enclosure markers;
  extraction now runs in a session of its own (87402a6).
- The lanes need no guide into lane order along the score pins: a placement
  with each lane held under its pins had 12.8% more wire and 82 dense
  windows against 2, and no lane path is near its limit in either (run
  record "Lane order along the score pins").
- After detailed routing the chain is the Vt swaps and a hold and slew ECO
  that routes only the nets it touched and keeps every other wire
  (fe5a5a3). It met hold on the fourth run's database and kept every
  untouched net. On a die-wide ECO it needs routing windows of bounded size
  (above).
- Every stage rebuilds when the content of its inputs changes, not their
  dates, and the thread count is pinned at 14 (681bcee). A fresh clone over
  a kept build folder runs no stage, which was shown through placement.
- ``make handoff`` writes the hand-off views of each revision, and
  ``make handoff-check`` times a small top on them (5b0722b). On the fourth
  run's database the top's port figures are within 10 ps of the block's at
  SS, TT and FF. doc/integration.rst gives the chip team what it needs.
- The flow's final timing equals sign-off's slack at SS, TT and FF in both
  modes on the fourth run's database (15d5a95, run record "Final timing
  against sign-off").

The fifth full run started from an empty build folder at commit 60ca2dc,
at 14 threads, and took the stages of later commits as they landed (run
record "Fifth full run"). Synthesis to placement took 21.5 minutes (94,589
cells at synthesis, 100,163 placed, setup +3.2 ps and hold +11.3 ps at SS)
and the clock tree 15.2 minutes, with the macro window met at SS and FF,
61 ps of clk skew at SS and 1,408 hold buffers. Global routing's hold
repair mends one endpoint a pass, and about 10,000 start below its 20 ps
margin. It is now bounded at 3% of the instances in buffers, and the one
register that it could not mend (``ingest.port_last``, behind the
``score_tlast`` input buffer's long wire) gets a buffer beside it before
routing (83e37ed). Global routing then took 58.1 minutes with no overflow,
3,307 hold buffers and every endpoint at +9.3 ps of hold or more, and setup
at -5.9 ps on one endpoint, at the stage's estimate. Detailed routing took
61 minutes at a peak of 19.0 GB and left 2 markers (M6 spacing against a
VSS strap at the west edge of bank channel 3, none between banks). On the
routed extraction hold met at +2.3 ps and setup missed by 17.5 ps. The
Vt swaps had nothing to mend, and the ECO after them resized or added 7
cells and routed 21 nets again in 18 minutes, keeping every other wire.
The final stage and GDS took 3 minutes. Counted stage by stage, the run
from an empty build folder to the GDS took 3.0 hours at 14 threads, and
the flow's final timing another 24 minutes. A whole `signoff run` took
148 minutes in the fourth run, so `make signoff` from an empty build folder
would take about 5.9 hours against the goal of 5.5. That has not been run
in one piece.

The flow's own final timing of that database (flow/final_timing.tcl, one
session for each mode and corner, which equalled sign-off's slack on the
fourth run's database) meets setup and hold at every mode and corner:

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +12.8 ps | +3.4 ps |
| func | TT | +249.9 ps | +14.3 ps |
| func | FF | +357.0 ps | +2.3 ps |
| shift | SS | +44.0 ps | +3.4 ps |
| shift | TT | +321.8 ps | +14.3 ps |
| shift | FF | +491.2 ps | +2.3 ps |

`signoff run --only parasitics,slack,clocks,electrical,lvs` on that
database (at commit 7a9f171's flow, with signoff/pending of that commit)
gave the same slack, to the tenth of a ps, at every mode and corner: slack
passed every one of its items, and so did electrical (no slew,
capacitance or fanout miss) and lvs (no short, no open). Each of the three
failed only on its row of signoff/pending, under which nothing failed any
more, so those rows (hold, slew and LVS shorts) were taken out. The clocks
check passed port skew, whose row went too, but found 10 of 17,247 clock
sink pins over the 60 ps clock slew limit at TT in both modes (worst
68.5 ps at ``gather.spine_data[0][8]/CLK``), which is now a pending row.
Routing, drc, power, ir and the rest of the checks were not run on this
database.

The detailed route's 2 markers are still in that database. Commit 4df8b8b
makes the hold ECO route their nets again, so the next `make` redoes the
ECO and the final stage.

The latest whole sign-off is that of the fourth full run (run record "Fourth
full run: the timing ECO"), which ran the third run's flow and then the
timing ECO of commit 31791bf on the routed database. The figures below come
from it unless a row says otherwise (runs/signoff.csv, commit d1e24fb). It
gave SIGNOFF OPEN, 22 passed, with every miss under a row of
signoff/pending. Setup is met at every mode and corner (+4.7 ps at SS), and
hold is met at TT. Hold misses by 7.7 ps at SS (15 endpoints) and 13.5 ps at
FF (45), against 24.8 and 17.6 ps (737 and 2,958 endpoints) in the third run
without the ECO. Slew (67 pins at SS), port skew (71.7 ps), DRC (13
markers), LVS (15 shorts) and routing (136 markers) remain open. Power is
75.7 mW at TT.

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +4.7 ps | -7.7 ps (15 endpoints) |
| func | TT | +252.6 ps | +4.9 ps |
| func | FF | +365.6 ps | -13.5 ps (45 endpoints) |
| shift | SS | +56.6 ps | -7.7 ps (15 endpoints) |
| shift | TT | +327.4 ps | +4.9 ps |
| shift | FF | +492.0 ps | -13.5 ps (45 endpoints) |

The final stage now reads the database of flow/eco_vt.tcl (commit f33d182),
which swaps cells between LVT, RVT and SLVT after the ECO's route, so that
no wire changes. A whole `signoff run` of that final database was started
at commit f33d182 and had not ended when these figures were written. Its
slack and electrical checks had: setup is unchanged at every mode and
corner, hold misses by 7.7 ps at SS (the same 15 endpoints, on macro read
paths) and by 4.8 ps at FF (one endpoint,
ingest.stream[1]/SI), and TT meets hold by 10.1 ps. Slew misses on 18 pins
at SS, 20 at TT and 26 at FF. Its drc (13 markers) and lvs (15 shorts) lines
equal the table's run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | setup +4.7 ps, met at every mode and corner; hold -7.7 ps at SS (15 endpoints) and -13.5 ps at FF (45), on gather spine registers and a few others (missed) | fourth full run, `signoff` |
| score port acceptance | 100% | 100% | bench `workload`, ece8047 |
| turnaround | at most 30 cycles | 16 cycles | bench `workload`, ece8047 |
| SLVT share | at most 25% of cells | 9.9% at synthesis, 7.3% final | fourth full run |
| starting utilization over the L-shaped core | 52% | 51.96% | fourth full run |
| size | about 52,000 placed instances | 94,589 cells at synthesis, 128,797 final (without filler), at BEAM 6 (about twice the estimate) | fourth full run |
| stage C4 setup slack after routing (revision B headroom) | at least 150 ps | 316.1 ps; lanes' worst density 58.7% | scripts/check_revb.tcl, fourth full run |
| macros' clock window (R9) | lead over the drivers 92 to 150 ps at SS and at least 45 ps at FF, last read-data capture at most 225 ps after the macro at SS (plan, "Clock tree") | fourth full run: banks 0, 1, 4 and 5 lead by 25.3 to 41.5 ps at FF (missed); clock-window trial, after the tree: 96.8 to 141.5 ps at SS and lag at most 218.8 ps (met), banks 0 to 2 at 28.8 to 35.8 ps at FF (missed) | scripts/check_clock.tcl, fourth full run and clock-window trial |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | `signoff`, fourth full run |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `signoff`, fourth full run |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift in the final netlist | scripts/scan_shift.py, fourth full run |
| control outputs after reset | never unknown | none unknown | scripts/xcheck.py (Icarus), fourth full run |
| static IR drop | at most 2% per rail | 0.72% on VDD, 1.61% on VSS | `signoff`, fourth full run |
| power | none given | 75.7 mW at TT over the workload | `signoff`, fourth full run |

The frozen RTL synthesizes to 12,122.7 um2 of cells, with 1,261.5 um2 of scan
and 174.7 um2 of taps beside 18,427.9 um2 of macros. At 52% starting
utilization over the L-shaped core that gives a core of 61,601 um2 and a die
of 344.844 x 215.730 um less its north-east notch of 137.916 x 75.330 um,
which flow/settings.tcl now holds. The synthesis of commit 2593474 gives
12,113.9 um2 of cells and 1,255.0 um2 of scan, and starts at 51.90% in that
outline (third full run).

Open:

- A whole `signoff run` of the fifth full run's final database, and so
  the sign-off of the stream-column floorplan with the macro branch. Only
  the checks above have run on it. The detailed route's 2 markers are still
  in it (routing, and probably drc), and the next `make` redoes its ECO
  with their nets (4df8b8b). `make signoff` from an empty build folder has
  not been run in one piece (goal 5.5 hours, about 5.9 estimated).
- signoff/pending still holds the fourth run's rows for routing (136
  markers) and DRC (13 markers), with their figures, until a whole
  sign-off of the current flow replaces them, and the fifth run's clock
  slew at TT (10 sink pins at up to 68.5 ps against 60), whose leaf nets
  have not been read yet.
- Hold at FF into the lanes' snapshot registers met at +2.3 ps in the
  fifth run, but global routing spent most of its 3,307 hold buffers on
  them and on the input registers. The snapshot gate still heads 2,976
  registers, and its branch is balanced to the free registers' median at
  SS only.
- The register tree is still the builder's from the register centroid, with
  442 to 503 ps of insertion and 61 ps of skew at SS (goal 300 to 350 ps and
  under 50 ps). Port registers that come out late are only reported.
- The routed ECO's windows are not bounded in size, so an ECO of a thousand
  buffers spread over the die needs more memory than the machine has. In
  the fifth run global routing's 20 ps hold margin left the ECO 7 cells.
- Global routing's hold repair stops at a bound of 3% of the instances in
  buffers, which it reached in the fifth run with every endpoint at +9.3 ps
  or more. Its 40 minutes are most of the stage.
- CI took 25.6 minutes (1,538 s) on the landing of commit a5a31f4 and 22.6
  minutes (1,357 s) on that of 60ca2dc, against a goal of about 20. Its
  critical path is the flow to placement and then the scan shift.
- Revision B: see "Revision B" below.
- Design-review rows C1 to C7 on the stream columns: their fixes are not
  made. On the fifth run's global routes the worst cut of each bank channel
  uses 60 to 76% of its vertical tracks (rows C1 and C3; channel 3's M3 at
  94.5%), and its detailed route left no marker between banks. Rows C4, C6
  and C7 carry the fifth run's tree figures and a chain check run by hand
  on its clock tree database (doc/design_review.rst).
- One mutant of the sign-off draw survives: an inverted clock on a clock
  gate. Its registers then load at the falling edge of clk, and no port of
  the top-level testbench shows the difference in zero-delay simulation.
  Sign-off bars a bench from reaching inside the design. The unit
  testbenches of score_table and lane_array check that every gated register
  changes only at a rising edge of clk, and both fail on a copy of the RTL
  with the gates' clock inverted, but sign-off's mutant figure does not
  count unit testbenches (29 of 30 remains).
- At 17 of the 64 log-add table entries, and at the table's top end, the two
  revisions give the same correction (for example T[63] and T[64] are both
  0), so no bench can tell them apart there.

## Revision B

Revision B rounds each lane's log-add table index to the nearest step
instead of truncating it (interface specification). Revision A's RTL and
scripts are left as they are. The change is kept as patches in eco/revb/,
which make applies to a copy of rtl/, model/ and tb/ under build/revb, and as
a scripted ECO on revision A's routed database (doc/revision_b.rst). It is
not signed off: the ECO has not been routed.

| target | what it does |
|---|---|
| `make revb-verify` | sign-off's lock, design, bench, coverage and mutants checks on the patched copy |
| `make revb-cases` | writes the revision B vectors again and compares them with eco/revb/cases |
| `make revb-cross` | revision A's bench on the revision B RTL, which must fail in the duplicates run alone |
| `make revb-cross-back` | revision B's bench on revision A's RTL, which must fail in the duplicates_revb and logadd_rounding runs alone |
| `make revb-synth` | synthesis of the patched copy, the reference for equivalence |
| `make eco-revb` | the routed ECO on revision A's final database, written to build/beam_search_decoder_revb |
| `make eco-revb-signoff` | sign-off's frozen and equiv checks on the ECO, then scripts/check_eco_size.py (at most 300 cells added, resized or moved) |

| figure | revision B | run |
|---|---|---|
| bench | 11 of 11 runs, score_accept_pct 100, turnaround 16 cycles | `make revb-verify` on the files of commit 536fa58 (run before it in a clone) |
| coverage | 99.9% of lines, 98.5% of branches | same |
| mutants | 29 of 30, 20 of 20 (the survivor is the clock-gate inversion of revision A) | same |
| cross checks | each bench fails on the other revision's RTL in the runs whose vectors differ, and only there | `make revb-cross`, `make revb-cross-back` |
| ECO size | 298 cells added, none removed, resized or moved (limit 300) | sign-off frozen check on the edited, unrouted database of the fourth run's final database |
| equivalence | 6 of 6 items, nothing unproved, against the patched RTL's netlist | sign-off equiv on the same edited database (log only; the run with it was stopped by lack of memory) |
| frozen | clock tree, pins, pin order, outline and ports unchanged (5 of 5) | same |

The ECO was routed once, on the clock-window trial's final database: its
two passes left one short on M2 against a clock leaf net, which the passes
do not route again, so the stage stopped there (doc/revision_b.rst). Its
GDS, the whole sign-off of revision B and its timing on routed wires have
not been run. At 298 of 300 cells the ECO leaves almost no
room for repair after routing. The cycle-reference comparison belongs to
revision A, and revision B's reference is its patched RTL.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | interface specification, plan, review table |
| rtl/ | the RTL, one module a file; `bsd_params.vh` holds `BEAM` |
| models/ | behavioural models of the two kit macros that ship as stubs |
| model/ | Python reference model and the generators of the bench's vectors and the log-add table |
| tb/ | top-level testbench; unit testbenches in tb/unit/ |
| tests/cases/ | the bench's vectors, generated by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | Yosys and OpenROAD flow, one script a stage |
| scripts/ | the project's own checks |
| reference/ | the frozen cycle reference and the script that compares the RTL with it |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs and their records |
| eco/revb/ | revision B: RTL and bench patches, vectors and their generator |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog (for the four-state
reset check) and Python 3 with its standard library; flow/gds.py needs
KLayout's Python module. The layout picture in doc/images/ was reduced from the flow's
`make picture-final` output with ImageMagick's `convert`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It starts from an empty build folder and runs its steps side by side with
make: it regenerates the bench's vectors and checks them unchanged, runs
`signoff run signoff/beam_search_decoder.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make xcheck`) and the nine unit testbenches of
tb/unit/ (`make unit`), and the flow through detailed placement at 14
threads, followed by the SLVT, floorplan, constraint, placed-slack and
revision B checks, a shift through every scan chain of the placed netlist,
and `signoff run --early` on the placed database. It prints each step's
time and fails if any step fails. On the landing of commit a5a31f4 it
passed in 1,538 s (25.6 minutes), and on that of 60ca2dc in 1,357 s, with
the flow at 14 threads and 10 steps at a time. At commit fe5a5a3, niced
beside a 14-thread detailed route with the flow at 4 threads and 3 steps at a time (`CI_JOBS=3`, `CI_THREADS=4`),
it took 54 minutes 40 seconds, and step by step 56 minutes, of which the
scan shift in Icarus took 10. The scan shift now runs in Verilator
(4.2 minutes on the placed netlist).

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about five
minutes; not in CI).

`make signoff` rebuilds the design to GDS, runs the whole `signoff run`
(148 minutes with `SIGNOFF_ARGS="-j 14"` in the fourth full run, most of it
in two single-threaded timing audits and the routing check), and then the
project's checks on the final netlist and layout: SLVT share, utilization
and floorplan, clock tree, revision B headroom, scan shift, the hold ECO's
wire comparison, the four-state reset check and the cycle reference. In the
fourth full run the stages up to global routing took 73 minutes, the first
detailed route 161 minutes at 8 threads (peak 38.1 GB), the ECO that routed
every net again 15 and 99 minutes (now replaced by the hold ECO that keeps
wires), the threshold-voltage swaps 6 minutes and the final stage with its
GDS 12 minutes. In the clock-window trial the tree took 25 minutes and
global routing 77 at 8 threads.

Stages rebuild when the content of their inputs changes: each result has a
stamp of its files' sums, the make variables and tool versions it follows
and the stamps of the results it reads (scripts/stage_stamp.sh). A changed
recipe line in a makefile is not seen, so remove the result's `.done` file
to redo it. `make adopt-stamps STAGE_GOALS=...` declares a build folder made
before the stamps as made from the current checkout.

`build/` is where every result goes. It is not committed.
