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

![Routed design of revision A](doc/images/routed-final-5d092e4.png)

The picture is revision A's final database (fifth full run, ECO of the flow
of commit 5d092e4): the predictor-state banks in four stream columns in the
south-west, the back-pointer macros against the north edge, and the lanes,
merge and records macro in the east part under the notch.

## Status

Revision A is signed off: `signoff run --release` of its final database
ended SIGNOFF PASS, and every project check passed on it. Revision B is not
signed off. Release 1.0 is commit 7dca81e (tag `release-1.0`, notes in
doc/release.rst), made from the previous final databases of both
revisions, neither of which was signed off. No release has been made from
revision A's signed-off database yet.

### Revision A

Revision A is the RTL frozen at commit ece8047, taken from an empty build
folder through the fifth full run. Its final database comes from the flow of
commit 5d092e4, which ran the Vt swaps and the hold ECO after detailed
routing again. The ECO's passes now end with the router's rule checker over
the whole die, and the spots of its markers are blocked for the next pass
(run record "Routed ECO: markers against kept wires"). The ECO added 7
cells, resized one and routed 22 nets again, 2 of them in a second pass,
and left no new marker. Every other wire is as the detailed route left it.

The whole `signoff run -j 6 --record` of that database took 83 minutes
beside revision B's ECO. Its verdict was SIGNOFF FAIL with 26 checks
passed, because the routing and drc checks each named a pending row under
which nothing failed any more (5 corner-spacing markers and 2 M3.S.6
markers of the previous database). Both rows are removed. The routing check
found no marker, no short and no open, the drc deck no marker on its 154
of 770 windows, and slack, clocks, electrical, lvs, rtl, equiv, power and
ir passed.

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | +6.5 ps | +17.8 ps |
| func | TT | +251.5 ps | +11.8 ps |
| func | FF | +357.0 ps | +2.4 ps |
| shift | SS | +44.0 ps | +17.8 ps |
| shift | TT | +321.8 ps | +11.8 ps |
| shift | FF | +491.2 ps | +2.4 ps |

After the rows were removed, `signoff run --release -j 5` of the same
database, which fails on any open item, ended **SIGNOFF PASS** with 29
checks passed, in 87 minutes on 7 cores. Its rtl check proved the netlist
against the RTL (7 of 7 items) where the `--release` run of the previous
database had found 1,215 registers differing; that failure did not come
back, and its cause was not read. The project's checks on the final
database (`make final-checks`) passed: SLVT share, utilization and
floorplan, routed clock tree, revision B headroom, scan shift of all 16
chains, the hold ECO's wire comparison, the four-state reset check and the
cycle reference.

### Revision B

Revision B is not signed off. Its last whole `signoff run` is of its ECO
with the flow of commit 3738a11 on revision A's previous final database
(fifth full run, hold ECO of 0026d18): 298 SLVT cells added in the 16
lanes and nothing removed, resized or moved, with 932 nets routed again and
every other wire kept (doc/revision_b.rst). That run ended SIGNOFF FAIL.
Routing, lvs and slack failed, and drc was open under its row:

- routing: 18 shorts, 138 corner-spacing markers, 15 end-of-line
  keep-out markers and 1 spacing marker, at wires of the nets that the ECO
  routed again;
- lvs: 17 shorts between wires of rerouted nets and kept wires or pins
  (for example ``_009156_`` to ``_039992_``, and ``_002194_`` to the
  unconnected pin ``revb_lane4_bit6_gate/CON``);
- slack: setup -3.6 ps at SS in func mode on one endpoint,
  ``ingest.in_frame`` to ``ingest.frame_count[2][15]``, the path that met
  by +2.1 ps in that revision A database and meets by +6.5 ps in the new
  one. The lanes' stage C4 meets, since the new cells are SLVT;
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

The ECO on revision A's new final database has not converged. The
whole-die check after its first pass found 230 new markers (109 shorts and
81 corner-spacing markers among them) where the scratch router had
reported 52. Blocking the spots of the ECO's own nets took that to 205 and
then 208 in two starts of the second pass, with 94 markers left exactly
where they were: a new pin there holds the ECO's wire next to a kept wire.
A third pass that freed every net near those 94 (548 nets) left 150 new
markers. Shorts fell from 108 to 29, and corner-spacing markers rose from
57 to 105 at the kept nets that it freed. A fourth pass (165 nets, by hand
like the third) left 99, among them 26 shorts and 47 corner-spacing
markers, so the passes converge, but slowly. The run record "Routed ECO:
markers against kept wires" gives the passes.

### Targets and results

Figures are from the whole `signoff run` of each revision unless the run
column names another source. Revision A's come from its final database of
the flow of commit 5d092e4 (run record "Routed ECO: markers against kept
wires"). Revision B's come from its ECO of flow 3738a11 on revision A's
previous final database (fifth full run, hold ECO of commit 0026d18;
doc/revision_b.rst), since its ECO on the new one has not been signed off.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | met: setup +6.5 ps, hold +2.4 ps at worst | missed: setup -3.6 ps at SS on one endpoint; hold +2.5 ps at worst | `signoff` slack |
| score port acceptance | 100% | 100% | 100% | `signoff` bench, `workload` |
| turnaround | at most 30 cycles | 16 cycles | 16 cycles | `signoff` bench, `workload` |
| SLVT share | at most 25% of cells | 8.4% | 8.6% | scripts/check_slvt.py on the final netlist |
| starting utilization over the L-shaped core | 52% | 51.99% (54.33% placed) | same floorplan | scripts/check_floorplan.tcl |
| size | about 52,000 placed instances | 94,589 cells at synthesis and 105,551 placed, at BEAM 6 (about twice the estimate) | 298 cells more | `signoff` size |
| routing | no marker | none | 18 shorts, 138 corner-spacing, 15 end-of-line and 1 spacing marker | `signoff` routing |
| layout rules | no DRC marker | none on the 154 of 770 windows that the deck ran on | 8 M2.S.6 and 39 M3.S.6 markers (open) | `signoff` drc |
| connectivity | no short, no open | none | 17 shorts | `signoff` lvs |
| clock slew | at most 60 ps at every clock sink at TT | met: 39.6 ps at worst | met | `signoff` clocks |
| port registers' clock skew | within 62.5 ps of their clock's mean | 27.0 ps | 23.6 ps | `signoff` clocks |
| macros' clock window | lead of 92 to 150 ps over the drivers at SS and at least 45 ps at FF; last read-data capture at most 225 ps after the macro at SS (plan, "Clock tree") | 111.1 to 141.2 ps at SS, last capture 203.2 ps; 69.4 to 85.5 ps at FF | 118.6 to 148.7 ps at SS, last capture 219.8 ps; 70.6 to 86.1 ps at FF | scripts/check_clock.tcl on the routed clock tree |
| revision B headroom | stage C4 setup slack at least 150 ps after routing | 229.0 ps; lanes' worst density 57.5% | (the ECO itself) | scripts/check_revb.tcl |
| ECO size | at most 300 instances added, resized or moved | | 298 added, 0 resized, 0 moved | `signoff` frozen, scripts/check_eco_size.py |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | 99.9% of lines, 98.5% of branches, on the patched RTL | `signoff` coverage |
| mutants | at least 85% of those drawn, 70% in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20, on the patched RTL | `signoff` mutants |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift, 17,216 flops | all 16 shift, 17,216 flops | scripts/scan_shift.py on the final netlist |
| control outputs after reset | never unknown | none unknown | none unknown, on the patched RTL | scripts/xcheck.py (Icarus) |
| static IR drop | at most 2% per rail | 0.82% on VDD, 1.62% on VSS | 0.82% on VDD, 1.62% on VSS | `signoff` ir |
| power | none given | 76.3 mW at TT over the workload | 76.3 mW at TT over the workload | `signoff` power |
| hand-off views | the top's port timing within 10 ps of the block's | 5,130 figures, at most 7.0 ps apart, on the views of the previous final database (not written again) | 5,130 figures, at most 7.0 ps apart | `make handoff-check` |

## Open items

- Revision B is not signed off on revision A's new final database. Its ECO
  there ran with the flow of commit b4dafdf and has not converged: 230, 208,
  150 and 99 new markers after its first four passes. Its last whole sign-off is of its ECO
  on the previous database (see "Revision B"), and its pending rows hold
  those figures.
- Revision A's database was made by the flow of commit 5d092e4. Commits
  b4dafdf (marker passes) and 3687be1 (the Vt swaps' setup margin in ps)
  change the scripts of its Vt swap and hold ECO stages, which have not
  been run again since, so make redoes them from the routed database.
- The Vt swaps' setup step read a worst setup slack of -5.1 ps on
  ``ingest.port_valid`` to ``return_unit.port_valid`` in its session with
  SS and FF loaded, where sign-off meets it. Why they differ has not been
  read.
- The drc check's deck ran on 154 of the 770 windows of each layout, so
  the other windows are unchecked. `--seed` draws others.
- `make signoff` from an empty build folder has not been run in one piece.
  By its stages it takes about 5.2 hours for revision A (goal 5.5) and
  about 8 hours with revision B.
- The register tree is the builder's from the register centroid, with clk
  arriving 436.8 to 518.1 ps after the port at SS and 81.3 ps of skew on
  the routed database (goal 300 to 350 ps and under 50 ps). The snapshot
  gate still heads 2,976 registers.
- The routed ECO's windows are not bounded in size. Branch eco-tiles
  (b2f4a5f) is not merged.
- Design-review rows C1 to C7 on the stream columns: their fixes are not
  made (doc/design_review.rst).
- flow/eco_overlaps.py repeats the wire-shape reader of
  flow/eco_route_hold.py, and flow/cts.tcl repeats a walk of the tree's
  sinks, and the setup step of flow/eco_vt.tcl repeats the shape of its
  hold step. The whole-die check may make flow/eco_overlaps.py unneeded,
  which has not been tried.
- The hand-off views of revision A were not written again from its new
  final database, and release 1.0 still holds the previous databases.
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

Revision A's stages took 2.6 hours at 14 threads from an empty build
folder to the routed extraction in the fifth full run (21.5 minutes to
placement, 15.2 for the clock tree, 58.1 for global routing, 60.9 for
detailed routing and 1.7 for extraction). With the flow of commit 5d092e4
the Vt swaps took 12 minutes, the hold ECO 19 (its whole-die checks
included) and the final stage and GDS 3, which makes 3.2 hours to GDS. Its
whole `signoff run` took 83 minutes with `-j 6` and its project checks 37,
both on 7 cores beside revision B's ECO, so revision A alone comes to
about 5.2 hours, against a goal of 5.5. Revision B adds its ECO, views and
GDS (99 minutes on the previous database), whole `signoff run` (82 minutes
with `-j 13`) and project checks (22), about 3.4 hours, so `make signoff`
comes to about 8.6 hours. Neither revision has been through `make signoff`
from an empty build folder in one piece.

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
time and fails if any step fails. On the landing of commit 97dad42 it
passed in 1,025 s (17.1 minutes), within the goal of about 20, where the
landing before took 1,511 s. Its critical path is the flow to placement
and then the scan shift.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about five
minutes; not in CI).
