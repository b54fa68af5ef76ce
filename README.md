# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 6 hypotheses of each stream (`BEAM`, set from trial
synthesis), exchanges their predictor states with the NPU, and sends the best
path as a partial transcript. The target is ASAP7 at 800 MHz (SS, 0.63 V,
100 C) with 13 SRAM macros in an L-shaped outline beside the NPU, hardened
flat as one level, `beam_search_decoder`. Two revisions ship. Revision B
rounds the lanes' log-add table index to nearest instead of truncating it,
and is built as a functional ECO on revision A's routed database.

![Routed design of the fifth full run](doc/images/routed-fifth-run.png)

The picture is revision A's final database from the fifth full run: the
predictor-state banks in four stream columns in the south-west, the
back-pointer macros against the north edge, and the lanes, merge and records
macro in the east part under the notch.

## Status

Neither revision is signed off. Release 1.0 is commit 7dca81e (tag
`release-1.0`, notes in doc/release.rst). It hands over the final database
of each revision below, the best routed database that each has, with the
open items listed there and below.

### Revision A

Revision A is the RTL frozen at commit ece8047, taken from an empty build
folder through the fifth full run. Its final database comes from the flow of
commit 0026d18, which ran the hold ECO after detailed routing again with
the detailed route's marker nets and a split of two slow clock leaves. The
whole `signoff run` of that database ended SIGNOFF FAIL with 25 checks
passed. The clocks check and one routing item failed only on rows of
signoff/pending under which nothing failed any more, and those rows were
removed (bcef65b). What remains open, under its pending row:

- routing: 5 corner-spacing markers on M3, each between a net that the hold
  ECO routed again and a kept wire;
- drc: 2 markers of M3.S.6 (M3 corner-to-corner spacing) at two of the
  same spots, on the 154 of 770 windows that the deck ran on.

Every other check passed or did not apply, among them slack, clocks,
electrical, lvs, power and ir, and so did every project check on the final
database. The ECO's routing windows hold the kept wires as special wires,
and the router judges no corner spacing against them. That is the cause of
both open items, and its fix is not made.

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +2.1 ps | +4.1 ps |
| func | TT | +251.8 ps | +14.3 ps |
| func | FF | +356.9 ps | +2.3 ps |
| shift | SS | +44.0 ps | +4.1 ps |
| shift | TT | +321.8 ps | +14.3 ps |
| shift | FF | +491.2 ps | +2.3 ps |

The `signoff run --release` of the same database, which fails on any open
item, ended SIGNOFF FAIL with 26 checks passed and routing, drc and rtl
failed. Its rtl check found 1,215 of 17,887 registers whose next state
differs from the RTL, and 265 RTL registers without a partner, where the
whole run above proved 18,150 of 18,192 registers and passed its 64 random
runs on the same database. The cause of that difference has not been read.

### Revision B

Revision B's ECO ran on that final database with the flow of commit
3738a11: 298 SLVT cells added in the 16 lanes and nothing removed, resized
or moved, with 932 nets routed again and every other wire kept
(doc/revision_b.rst). Its whole `signoff run` ended SIGNOFF FAIL.
Routing, lvs and slack failed, and drc was open under its row. It failed on:

- routing: 18 shorts, 138 corner-spacing markers, 15 end-of-line
  keep-out markers and 1 spacing marker, at wires of the nets that the ECO
  routed again;
- lvs: 17 shorts between wires of rerouted nets and kept wires or pins
  (for example ``_009156_`` to ``_039992_``, and ``_002194_`` to the
  unconnected pin ``revb_lane4_bit6_gate/CON``). The ECO's own overlap
  search had cleared 42 others, and does not see these;
- slack: setup -3.6 ps at SS in func mode on one endpoint,
  ``ingest.in_frame`` to ``ingest.frame_count[2][15]``, the path that meets
  by +2.1 ps in revision A. The lanes' stage C4 meets, since the new cells
  are SLVT;
- drc: 8 markers of M2.S.6 and 39 of M3.S.6 (corner-to-corner spacing) on
  the 154 of 770 windows that the deck ran on.

Those items are now rows of signoff/pending, with their figures. Its
frozen check passed (clock tree, pins, pin order, outline and ports as
revision A has them), and so did equiv against the patched RTL's netlist,
the bench, coverage and mutants on the patched RTL, and every project check
on its final database. No `signoff run --release` of revision B was made:
with lvs and slack failing it could only fail.

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | -3.6 ps | +4.3 ps |
| func | TT | +251.7 ps | +13.5 ps |
| func | FF | +356.7 ps | +2.5 ps |
| shift | SS | +53.4 ps | +4.3 ps |
| shift | TT | +328.0 ps | +13.5 ps |
| shift | FF | +495.7 ps | +2.5 ps |

### Targets and results

Figures are from the whole `signoff run` of each revision unless the run
column names another source. Revision A's come from the fifth full run's
final database (flow of commit 0026d18, run record "Fifth full run"), and
revision B's from its ECO on that database (flow of commit 3738a11, doc/revision_b.rst).

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | met: setup +2.1 ps, hold +2.3 ps at worst | missed: setup -3.6 ps at SS on one endpoint; hold +2.5 ps at worst | `signoff` slack |
| score port acceptance | 100% | 100% | 100% | `signoff` bench, `workload` |
| turnaround | at most 30 cycles | 16 cycles | 16 cycles | `signoff` bench, `workload` |
| SLVT share | at most 25% of cells | 8.4% | 8.6% | scripts/check_slvt.py on the final netlist |
| starting utilization over the L-shaped core | 52% | 51.99% (54.33% placed) | same floorplan | scripts/check_floorplan.tcl |
| size | about 52,000 placed instances | 94,589 cells at synthesis and 105,552 placed, at BEAM 6 (about twice the estimate) | 298 cells more | `signoff` size |
| routing | no marker | 5 corner-spacing markers on M3 (open) | 18 shorts, 138 corner-spacing, 15 end-of-line and 1 spacing marker | `signoff` routing |
| layout rules | no DRC marker | 2 M3.S.6 markers on 154 of 770 windows (open) | 8 M2.S.6 and 39 M3.S.6 markers (open) | `signoff` drc |
| connectivity | no short, no open | none | 17 shorts | `signoff` lvs |
| clock slew | at most 60 ps at every clock sink at TT | met | met | `signoff` clocks |
| port registers' clock skew | within 62.5 ps of their clock's mean | 23.2 ps | 23.6 ps | `signoff` clocks |
| macros' clock window | lead of 92 to 150 ps over the drivers at SS and at least 45 ps at FF; last read-data capture at most 225 ps after the macro at SS (plan, "Clock tree") | 119.8 to 149.9 ps at SS, last capture 220.1 ps; 70.8 to 86.9 ps at FF | 118.6 to 148.7 ps at SS, last capture 219.8 ps; 70.6 to 86.1 ps at FF | scripts/check_clock.tcl on the routed clock tree |
| revision B headroom | stage C4 setup slack at least 150 ps after routing | 224.0 ps; lanes' worst density 57.5% | (the ECO itself) | scripts/check_revb.tcl |
| ECO size | at most 300 instances added, resized or moved | | 298 added, 0 resized, 0 moved | `signoff` frozen, scripts/check_eco_size.py |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | 99.9% of lines, 98.5% of branches, on the patched RTL | `signoff` coverage |
| mutants | at least 85% of those drawn, 70% in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20, on the patched RTL | `signoff` mutants |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift, 17,216 flops | all 16 shift, 17,216 flops | scripts/scan_shift.py on the final netlist |
| control outputs after reset | never unknown | none unknown | none unknown, on the patched RTL | scripts/xcheck.py (Icarus) |
| static IR drop | at most 2% per rail | 0.82% on VDD, 1.62% on VSS | 0.82% on VDD, 1.62% on VSS | `signoff` ir |
| power | none given | 76.3 mW at TT over the workload | 76.3 mW at TT over the workload | `signoff` power |
| hand-off views | the top's port timing within 10 ps of the block's | 5,130 figures, at most 7.0 ps apart | 5,130 figures, at most 7.0 ps apart | `make handoff-check` |

## Open items

- Routed ECO: the router does not judge corner spacing, and not every
  short, against the kept wires that the ECO's windows hold as special
  wires. Revision A's hold ECO left the 5 corner-spacing markers of its
  routing check and the 2 of its drc check that way, and revision B's ECO
  its 17 LVS shorts, 172 routing markers and 47 drc markers. flow/eco_overlaps.py finds overlaps of
  wires and connected pins only. It must also take unconnected pins, and
  the marker passes must free both nets of each corner-spacing pair.
- Revision B misses setup by 3.6 ps at SS on ``ingest.in_frame`` to
  ``ingest.frame_count[2][15]``, outside the lanes, where revision A meets
  by 2.1 ps. Which rerouted wire slowed it has not been read.
- The `--release` run of revision A failed its rtl check on the same
  database on which the whole run passed it (see "Revision A"). Not read.
- The drc check's deck ran on 154 of the 770 windows of each layout, so
  the other windows are unchecked. `--seed` draws others.
- `make signoff` from an empty build folder has not been run in one piece.
  By its stages it takes about 4.9 hours for revision A (goal 5.5) and
  about 8 hours with revision B.
- The register tree is the builder's from the register centroid, with clk
  arriving 411 to 502 ps after the port at SS and 91 ps of skew on the
  routed database (goal 300 to 350 ps and under 50 ps). The snapshot gate
  still heads 2,976 registers.
- The routed ECO's windows are not bounded in size. Branch eco-tiles
  (b2f4a5f) is not merged.
- CI took 25.2 minutes on the last landing, against a goal of about 20.
- Design-review rows C1 to C7 on the stream columns: their fixes are not
  made (doc/design_review.rst).
- flow/eco_overlaps.py repeats the wire-shape reader of
  flow/eco_route_hold.py, and flow/cts.tcl repeats a walk of the tree's
  sinks. Both are left so that the stamps of revision A's stages stay
  valid.
- One mutant of the sign-off draw survives: an inverted clock on a clock
  gate. Its registers then load at the falling edge of clk, and no port of
  the top-level testbench shows the difference in zero-delay simulation.
  The unit testbenches of score_table and lane_array fail on it, but
  sign-off's mutant figure does not count unit testbenches.
- At 17 of the 64 log-add table entries, and at the table's top end, the
  two revisions give the same correction, so no bench can tell them apart
  there.

## Revision B

Revision B rounds each lane's log-add table index to the nearest step
instead of truncating it (interface specification). Revision A's RTL and
scripts are left as they are. The change is kept as patches in eco/revb/,
which make applies to a copy of rtl/, model/ and tb/ under build/revb, and as
a scripted ECO on revision A's final database (doc/revision_b.rst). Its
sign-off configuration is signoff/beam_search_decoder_revb.toml, whose
frozen table keeps revision A's clock tree, pins, pin order, outline and
ports. Equivalence is judged against the synthesis of the patched RTL. The
cycle-reference comparison belongs to revision A, and revision B's
reference is its patched RTL.

| target | what it does |
|---|---|
| `make revb-verify` | sign-off's lock, design, bench, coverage and mutants checks on the patched copy |
| `make revb-cases` | writes the revision B vectors again and compares them with eco/revb/cases |
| `make revb-cross` | revision A's bench on the revision B RTL, which must fail in the duplicates run alone |
| `make revb-cross-back` | revision B's bench on revision A's RTL, which must fail in the duplicates_revb and logadd_rounding runs alone |
| `make revb-synth` | synthesis of the patched copy, the reference for equivalence |
| `make eco-revb` | the routed ECO on revision A's final database, its overlap passes, views and GDS, in build/beam_search_decoder_revb |
| `make signoff-revb` | the whole `signoff run` of revision B, then scripts/check_eco_size.py on its frozen figures (at most 300 cells added, resized or moved) |
| `make final-checks-revb` | SLVT share, floorplan, routed clock tree, scan shift and the wire comparison with revision A |

## Building and sign-off

`make signoff` rebuilds revision A to GDS, runs its whole `signoff run`
and the project's checks on its final netlist and layout (SLVT share,
utilization and floorplan, clock tree, revision B headroom, scan shift, the
hold ECO's wire comparison, the four-state reset check and the cycle
reference), then makes revision B's ECO and runs the same for it.
`make handoff` writes the hand-off views of both revisions into
build/handoff, and `make handoff-check` times a small top on them
(doc/integration.rst).

Revision A's stages took 3.0 hours at 14 threads from an empty build
folder to its GDS in the fifth full run, counted stage by stage (21.5
minutes to placement, 15.2 for the clock tree, 58.1 for global routing,
60.9 for detailed routing, 1.7 for extraction, 4.4 for the Vt swaps, 13.3
for the hold ECO and 3.6 for the final stage and GDS). Its whole
`signoff run` took 85 minutes with `-j 8` and its project checks 30, so
revision A alone comes to about 4.9 hours, against a goal of 5.5.
Revision B adds its ECO (92 minutes), views and GDS (7), whole `signoff run` (82 minutes with `-j 13`) and project checks (22), about 3.4 hours, so `make signoff` comes to about 8 hours. Neither revision has been through
`make signoff` from an empty build folder in one piece.

Stages rebuild when the content of their inputs changes: each result has a
stamp of its files' sums, the make variables and tool versions it follows
and the stamps of the results it reads (scripts/stage_stamp.sh). A changed
recipe line in a makefile is not seen, so remove the result's `.done` file
to redo it. `make adopt-stamps STAGE_GOALS=...` declares a build folder made
before the stamps as made from the current checkout. The thread count is
pinned at 14 (`THREADS`), since results repeat exactly only at a fixed
count.

`build/` is where every result goes. It is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | interface specification, plan, review table, revision B, integration notes, release notes |
| rtl/ | the RTL, one module a file; `bsd_params.vh` holds `BEAM` |
| models/ | behavioural models of the two kit macros that ship as stubs |
| model/ | Python reference model and the generators of the bench's vectors and the log-add table |
| tb/ | top-level testbench; unit testbenches in tb/unit/ |
| tests/cases/ | the bench's vectors, generated by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | Yosys and OpenROAD flow, one script a stage |
| scripts/ | the project's own checks |
| reference/ | the frozen cycle reference and the script that compares the RTL with it |
| signoff/ | sign-off configuration of each revision, locked limits and the pending list |
| runs/ | table of runs and their records, and the figures that sign-off recorded |
| eco/revb/ | revision B: RTL and bench patches, vectors and their generator, the ECO's mapping and edit scripts |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog (for the
four-state reset check) and Python 3 with its standard library; flow/gds.py
needs KLayout's Python module. The layout picture in doc/images/ was reduced
from the flow's picture of the final database with ImageMagick's `convert`.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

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
time and fails if any step fails. On the landing of commit 0f58ecf it
passed in 1,511 s (25.2 minutes), against a goal of about 20. Its
critical path is the flow to placement (about 21 minutes) and then the scan
shift.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about five
minutes; not in CI).
