# Beam search decoder

A transducer beam-search decoder for the four seat-zone streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 6 hypotheses of each stream (`BEAM`, set from trial
synthesis), exchanges their predictor states with the NPU, and sends the best
path as a partial transcript. The target is ASAP7 at 800 MHz (SS, 0.63 V,
100 C) with 13 SRAM macros in an L-shaped outline beside the NPU, hardened
flat as one level, `beam_search_decoder`. Two revisions ship. Revision B
rounds the lanes' log-add table index to nearest instead of truncating it,
and is built as a functional ECO on revision A's routed database.

![Routed design of revision A, RTL ece8047](doc/images/routed-final-5d092e4.png)

The picture is revision A's final database from the RTL of ece8047, the last
one signed off: the predictor-state banks in four stream columns in the
south-west, the back-pointer macros against the north edge, and the lanes,
merge and records macro in the east part under the notch. The RTL of today
has the same floorplan.

## Status

The RTL now mends four port faults (commit 42e137a, tests of 80e334a), so
revision A must be laid out and signed off again, and revision B brought onto
that base. Neither has been done yet. The sixth full run, from an empty build
folder with the mended RTL, reached detailed routing and the Vt swaps, but its
routed hold ECO has not converged: its marker passes keep finding a
write-data net's jog at the east edge of predictor bank 3 (see "Revision A").
So no revision is signed off at this RTL. Revision A was signed off on the
RTL of ece8047 (`signoff run --release` ended SIGNOFF PASS, flow of commit
5d092e4, run record "Routed ECO: markers against kept wires"), and release
1.0 (commit 7dca81e, tag `release-1.0`) holds older databases of that RTL.

The cycle reference is the first passing RTL again, and its comparison ends
OPEN with every difference listed (below). The interface specification
states the mended behaviour.

### RTL

The RTL is that of commit 42e137a. It mends four faults that showed at the
ports of the RTL frozen at ece8047, each with a bench test that fails on
ece8047's RTL and passes on this one:

| fault | mend | test |
|---|---|---|
| a frame of `BEAM` hypotheses read beat-0 lanes 6 and 7 as phantom blank candidates | beat 0 inserts blanks only in lanes below `BEAM` | `blank_lanes` (in the run `corner_cases`); every case fills the unread beat-0 lanes with random values |
| a start that met its stream's initial return gave two end words, or left the stream in ready without a return | a stream in init counts as busy for its commands while its initial return is taken | `start_on_return` (in `corner_cases`), streams 2 and 3, returns 0 to 6 cycles ahead of the start |
| the clk-side copy of the audio reset fell at once into `word_ready`, and the audio-side copy of the core reset into the read side's inputs | a two-flop synchronizer of clk for the first, and an asynchronous reset of every read-side register for the second | the bench's reset crossing probe, built on the RTL by `make reset-probe` (sign-off's bench may not read nets inside the design) |
| after a hash collision, two links on one (A, l) lost the lower B's blank | that blank stands alone as an ordinary candidate (interface specification, "Duplicates") | `shared_links` (in `corner_cases`) |

`score_tready` and `state_in_tready` rise at the fourth and fifth rising edge
of `clk` after `rst_n`, one edge after the cycle reference's. Their flops
follow the core reset synchronizer's last stage: taken from its first stage
(f45d390), they made that stage feed more than its second, which sign-off's
crossing check refused on the sixth full run's placed netlist.

The cycle reference (reference/rtl) is the RTL of commit 68f283e, the first
that passed the bench. `bash reference/compare.sh` compares the RTL with it
and ends OPEN: every difference is a listed miss of signoff/pending with its
figure (run record "Cycle reference"). The port timing differs from the
first passing RTL in these places:

- `score_tready` and `state_in_tready` rise one edge later after a reset,
  and the bench's transfers, which follow them, move by one cycle with them;
- the fault fixes above, which change what the ports show where the
  reference had the fault (in the workload from `clk` cycle 680, where the
  reference reads the random unread beat-0 lanes);
- `state_out_tdest` and `state_out_tlast` are reset to 0 by a core reset,
  which the interface requires, where the reference held their last values;
- the state_out register slice, its queue and its late credit, which timing
  needs, are not proven equal to the reference (862 of 63,498 equivalence
  points unproven, in the slice, the fixes and the return's skid entry),
  though no port differed over the workload with ece8047's cases.

### Revision A

The sixth full run started from an empty build folder at commit f45d390, whose
ready flops and read pointers 42e137a changed after it, with
14 threads (run record "Sixth full run"). Synthesis gave 94,459 cells (SLVT
9.2%), placement met setup by +9.7 ps and hold by +11.3 ps at SS on placement
parasitics, and the starting utilization over the L-shaped core is 51.88%.
The RTL of 42e137a was placed again (9 minutes): setup +12.8 ps and hold
+11.3 ps at SS, utilization 52.03%, and on that placed netlist sign-off's
crossing check passed 9 of 9 and all 16 scan chains shift. In the sixth full
run, the clock tree (6 minutes, 1,510 hold buffers) left setup +8.0 ps and hold
-0.6 ps, and global routing (47 minutes, no overflow, 1,199,009 um of wire,
3,310 hold buffers) left setup +0.8 ps and hold +5.1 ps at its estimate.
Detailed routing took 32 minutes and left 11 router markers, ten on M6
beside the power straps at the east edge of predictor bank 7 and one at the
east edge of bank 3. The Vt swaps took 28 minutes (16
cells faster for setup, 5 for slew).

The hold ECO (7 cells, 27 nets with the detailed route's marker nets) ran
three times. With blocked spots of 5 nm and then 0.3 um, its six passes left
2, 2, 2, 2, 1 and 1 new markers, the last an M2 jog of the write-data net
``net2385`` 15 nm from the east edge of ``gather.g_bank[3]``'s macro, which
moved along that edge from pass to pass. With a blocked strip along the edge
(fb68534) its passes ended with 19, shorts at that macro's pins among them,
so the flow is back on the 0.3 um spots.
The detailed router on the whole design, tried with revision B's edit on the
same database, also left markers at that edge. The cause has not been found,
so there is no final database, no GDS and no sign-off of this RTL.

### Revision B

Revision B's patches apply to the mended RTL and its bench passes (12 runs),
and its synthesis gave 95,748 cells (SLVT 9.8%). Its ECO now routes on the
whole design (flow/eco_route_full.tcl). A trial of its edit on the sixth full
run's database after the Vt swaps (not a final database) added 291 SLVT cells
and touched 668 nets. The detailed router then went from 857 to 7 violations
in 20 passes (48 minutes, 8 threads on 4 cores) and routed 722 other nets
again, 12 of them clock nets. The 7 lie at the detailed route's own spots,
which revision A's hold ECO is meant to clear first. Revision B has no
database on the mended RTL, and its pending rows still hold the figures of
its ECO on the fifth full run's database (run record "Revision B's ECO on
the fifth full run's database").

### Targets and results

The figures of the last signed-off database (revision A, RTL ece8047,
flow 5d092e4) are in runs/signoff.csv and in the run record "Routed ECO:
markers against kept wires". For the mended RTL only these are measured:

| target | specification | revision A, RTL f45d390 (42e137a where marked) | run |
|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | not judged: setup +0.8 ps, hold +5.1 ps at global routing's estimate | sixth full run |
| score port acceptance | 100% | 100% | `signoff` bench, `workload` |
| turnaround | at most 30 cycles | 16 cycles | `signoff` bench, `workload` |
| SLVT share | at most 25% of cells | 9.2% at synthesis | scripts/check_slvt.py |
| starting utilization over the L-shaped core | 52% | 51.88%; 52.03% placed at 42e137a | scripts/check_floorplan.tcl |
| size | about 52,000 placed instances | 94,459 cells at synthesis, at BEAM 6 (about twice the estimate) | synthesis |
| coverage | 90% of lines and branches | passed | `signoff` coverage (CI set) |
| mutants | at least 85% of those drawn, 70% in control logic | 48 of 50 caught with the bench of 80e334a, on f45d390's RTL | `signoff` mutants |
| routing, layout rules, connectivity, clocks, IR drop, power, hand-off views | | not run: no final database | |

## Open items

- Revision A at the mended RTL: the routed hold ECO leaves markers at the
  east edge of predictor bank 3's macro, so there is no final database, GDS
  or sign-off. Its cause has not been found.
- Revision B on that base: not made. Its routed ECO on the whole design is
  written and was tried once, leaving 7 violations at the detailed route's
  own spots. Its pending rows hold the figures of the fifth full run's
  database.
- The cycle reference ends OPEN with 21 listed differences (signoff/pending):
  862 of 63,498 equivalence points unproven (the state_out register slice,
  its queue and credit that timing needs, the reset values of
  state_out_tdest and tlast, the ready flops, the return's skid entry, and
  this RTL's four fixes), 18 ports that differ from cycle 7 on because ready
  rises one edge later, and from clk cycle 680 of the workload the reference
  reads the random unread beat-0 lanes, so it fails the bench.
  After that cycle the check compares nothing more; a run with ece8047's
  cases, whose unread lanes carry nothing of their own, was equal at every
  port over the whole workload, but it is not part of the check.
- The reset crossing probe reads nets inside the design, which sign-off's
  bench does not allow, so it runs in `make reset-probe` on the RTL only,
  not on netlists.
- Two mutants of sign-off's draw survive: an inverted clock on a clock gate
  (the unit testbenches of score_table and lane_array fail on it, which
  sign-off does not count), and the write-pointer synchronizer's first stage
  without its reset, which no reset of the bench's length can show, since
  that stage samples a write pointer already held at zero.
- Index pairs of shared links with hypotheses 6 and 7 cannot occur at
  BEAM 6, so their comparators are not tested.
- The drc check's deck runs on 154 of the 770 windows of each layout.
- `make signoff` from an empty build folder has not been run in one piece.
- The register tree's insertion delay and skew goals (300 to 350 ps, under
  50 ps) were missed on the last signed-off database (436.8 to 518.1 ps,
  81.3 ps at SS).
- Design-review rows C1 to C7 on the stream columns: their fixes are not
  made (doc/design_review.rst).
- rtl/sync_cell.v writes its two flops twice, once for each kind of reset.
- At 17 of the 64 log-add table entries, and at the table's top end, the two
  revisions give the same correction, so no bench can tell them apart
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
| `make eco-revb` | the ECO on revision A's final database, routed by the detailed router on the whole design, its views and GDS, in build/beam_search_decoder_revb |
| `make signoff-revb` | the whole `signoff run` of revision B, then scripts/check_eco_size.py on its frozen figures (at most 300 cells added, resized or moved) |
| `make final-checks-revb` | SLVT share, floorplan, routed clock tree, scan shift and the wire comparison with revision A |

Earlier, the ECO routed its nets in scratch windows with the kept wires as
special wires, and searched the result for overlaps (flow/eco_overlaps.py,
stage `14_revb_clean`). That router misjudged corner spacing and shorts
against the kept wires. flow/eco_overlaps.py stays in the tree outside the
build; it runs at commit e2d6a1e (`make eco-revb` there). The scratch-window
routing (flow/eco_route_hold.py, eco_route_detail.tcl, eco_route_splice.py
and eco_route_check.tcl) still routes revision A's hold ECO.

## Building and sign-off

`make signoff` rebuilds revision A to GDS, runs its whole `signoff run`
and the project's checks on its final netlist and layout (SLVT share,
utilization and floorplan, clock tree, revision B headroom, scan shift, the
hold ECO's wire comparison, the four-state reset check, the reset crossing
probe and the cycle reference), then makes revision B's ECO and runs the
same for it. `make handoff` writes the hand-off views of both revisions into
build/handoff, and `make handoff-check` times a small top on them
(doc/integration.rst).

The sixth full run took 2.3 hours at 14 threads from an empty build folder
to the Vt swaps (9 minutes to placement, 6 for the clock tree, 47 for global
routing, 32 for detailed routing, 1 for extraction and 28 for the Vt swaps).
Its hold ECO took 25 to 35 minutes a try. The whole `signoff run` of a final
database took 83 to 87 minutes on 7 cores for the last signed-off one.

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
| reference/ | the frozen cycle reference, the script that compares the RTL with it and the judge of its differences |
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
the four-state reset check (`make xcheck`), the nine unit testbenches of
tb/unit/ (`make unit`) and the reset crossing probe (`make reset-probe`), and
the flow through detailed placement at 14 threads, followed by the SLVT,
floorplan, constraint, placed-slack and revision B checks, a shift through
every scan chain of the placed netlist, and `signoff run --early` on the
placed database. It prints each step's time and fails if any step fails.
The landing of commit 97dad42 passed it in 1,025 s; this landing adds the
reset probe, about 20 seconds.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about 15
minutes; not in CI).
