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

![Routed design of revision A, RTL 42e137a](doc/images/routed-eighth-run.png)

The picture is revision A's final database of the eighth full run (RTL of
commit 42e137a, flow of 45b07b4): the predictor-state banks in four stream
columns in the south-west, the back-pointer macros against the north edge,
and the lanes, merge and records macro in the east part under the notch.

## Status

Neither revision is signed off: the cycle-reference comparison ends OPEN,
with its 21 differences listed in signoff/pending (below). One `make
signoff` from an empty build folder, the eighth full run (commit 45b07b4,
RTL of commit 42e137a, run record "Eighth full run"), rebuilt revision A
from synthesis to GDS and revision B's ECO on it. It ended SIGNOFF PASS for
both revisions, and every other project check passed. `make signoff` does
not run the four-state check of revision B's RTL; it ran by hand after the
run and passed.

- Revision A: the whole `signoff run` of its final database passed 28
  checks in 56 minutes on 7 cores. The revision B headroom check reads
  163.6 ps of stage C4 setup slack against its bound of 150 ps.
- Revision B: its ECO on that final database routed with 0 violations, and
  the whole `signoff run` of its final database passed 29 checks in 94
  minutes.
- The hand-off views of both revisions pass the hand-off check.

Figures below name their run; they come from the eighth full run at commit
45b07b4 unless they name another. Release 1.0 (commit 7dca81e, tag
`release-1.0`) holds older databases of the RTL frozen at ece8047.

### RTL

The RTL is that of commit 42e137a. The bench's vectors come from
model/gen_cases.py, one function a run, and the reset crossing probe runs on
the RTL as `make reset-probe`, since sign-off's bench may not read nets
inside the design.

`score_tready` and `state_in_tready` rise at the fourth and fifth rising edge
of `clk` after `rst_n`, one edge after the cycle reference's. Their flops
follow the core reset synchronizer's last stage: taken from its first stage
(f45d390), they made that stage feed more than its second, which sign-off's
crossing check refused on the sixth full run's placed netlist.

The cycle reference (reference/rtl) is the RTL of commit 68f283e, the first
that passed the bench. `bash reference/compare.sh` compares the RTL with it
and ends OPEN: every difference is a listed miss of signoff/pending with its
figure (run record "Cycle reference"). The port timing differs from the
first passing RTL in these places, and the interface specification states
the mended behaviour:

- `score_tready` and `state_in_tready` rise one edge later after a reset,
  and the bench's transfers, which follow them, move by one cycle with them;
- beat-0 lanes at and above `BEAM` are not read, a start that meets an
  initial return acts as an end first, and a shared (A, l) leaves the lower
  B's blank standing, where the reference differs (in the workload from
  `clk` cycle 680, where the reference reads the random unread beat-0
  lanes);
- `state_out_tdest` and `state_out_tlast` are reset to 0 by a core reset,
  which the interface requires, where the reference held their last values;
- the state_out register slice, its queue and its late credit, which timing
  needs, are not proven equal to the reference (862 of 63,498 equivalence
  points unproven, in the slice, the fixes and the return's skid entry),
  though no port differed over the workload with ece8047's cases.

### Revision A

The eighth full run (run record "Eighth full run") laid out the RTL of
42e137a at 14 threads from an empty build folder, with the flow of commit
45b07b4. The flow changes of the seventh and eighth full runs are these:

- deb22c0: the power grid has no M5-M8 stack within 3 um of a macro's signal
  pins, and an M2 obstruction 0.1 um wide runs round each macro, for the
  sixth run's detailed-route markers at bank 7's straps and bank 3's edge.
  Detailed routing still leaves 30 markers, at stacks over banks 4 and 5, at
  the banks' pin edges and within the new obstruction.
- 7785cf0: the hold ECO is routed by the detailed router on the whole
  design (flow/eco_route_full.tcl), with the nets of the detailed route's
  markers and one scan-enable net on which the router had stopped with
  DRT-1231 (flow/eco_hold_free_nets.txt). It adds 16 cells and removes one,
  routes 53 nets again and ends with 0 violations after six passes. The
  final stage removes the M2 obstructions, which only steer the router.
- 165d2c2: the hold ECO's wire comparison lets a net go with the buffer
  that the ECO removed.
- 9f7f5c3: the grid stage reads its supply stacks through one procedure.
- 45b07b4: the Vt swaps lift every path from a lane's C4 register to 165 ps
  of setup slack, for the revision B headroom check's 150 ps on the final
  database and 15 ps for the hold ECO's wires; 3 cells go faster.

Synthesis gave 94,679 cells (SLVT 9.0%), and global routing left setup
-1.1 ps and hold +12.0 ps at its estimate with no overflow. The final
database meets setup by +21.6 ps (func, SS) and hold by +8.9 ps (FF) in
sign-off's timing, and stage C4 by 163.6 ps. Sign-off took 56 minutes on 7
cores, beside revision B's ECO.

The scratch-window routing of the hold ECO (the eco_route macro with
flow/eco_route_hold.py, eco_route_detail.tcl, eco_route_splice.py and
eco_route_check.tcl) stays in the tree outside the build; it routes the hold
ECO at commit deb22c0 (`make eco-hold` there). flow/eco_overlaps.py, the
overlap search of revision B's earlier ECO, runs at commit e2d6a1e.

### Revision B

Revision B's patches apply to the mended RTL and its bench passes. Its ECO
on revision A's final database (doc/revision_b.rst) added 279 SLVT cells,
15 to 21 a lane, with none removed, resized or moved, and touched 639 nets,
none of them a clock net. The detailed router on the whole design went from
751 violations after its first pass to 0 after the fifth (21 minutes).
The whole `signoff run` of its final database ended SIGNOFF PASS (94
minutes on 7 cores, beside other runs): the frozen check found the clock
tree, macros, pins, outline and ports equal to revision A's and 279 cells
added (at most 300), and setup is met by +21.7 ps and hold by +8.9 ps. The
project's checks on its final database pass; the wire comparison lists 104
other nets that the router routed again, 3 of them clock nets.

### Targets and results

Figures are from the whole `signoff run` of each revision unless the run
column names another source: revision A's from the eighth full run's final
database (flow 45b07b4), revision B's from its ECO on that database.

| target | specification | revision A | revision B | run |
|---|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | met: setup +21.6 ps (func, SS), hold +8.9 ps (FF) at worst | met: setup +21.7 ps (func, SS), hold +8.9 ps (FF) at worst | `signoff` slack |
| score port acceptance | 100% | 100% | 100% | `signoff` bench, `workload` |
| turnaround | at most 30 cycles | 16 cycles | 16 cycles | `signoff` bench, `workload` |
| SLVT share | at most 25% of cells | 7.6% (9.0% at synthesis) | 7.9% | scripts/check_slvt.py on the final netlist |
| starting utilization over the L-shaped core | 52% | 52.03% (54.38% placed) | same floorplan | scripts/check_floorplan.tcl |
| size | about 52,000 placed instances | 94,679 cells at synthesis and 105,818 placed, at BEAM 6 (about twice the estimate) | 279 cells more | `signoff` size |
| routing | no marker | none | none | `signoff` routing |
| layout rules | no DRC marker | none on the 154 of 770 windows that the deck ran on | none on the same 154 windows | `signoff` drc |
| connectivity | no short, no open | none | none | `signoff` lvs |
| clock slew | at most 60 ps at every clock sink at TT | met: 41.9 ps at worst | met: 41.9 ps at worst | `signoff` clocks |
| port registers' clock skew | within 62.5 ps of their clock's mean | 24.8 ps | 24.9 ps | `signoff` clocks |
| macros' clock window | lead of 92 to 150 ps over the drivers at SS and at least 45 ps at FF; last read-data capture at most 225 ps after the macro at SS (plan, "Clock tree") | 108.3 to 138.3 ps at SS, last capture 175.1 ps; 67.9 to 98.0 ps at FF | the same to 0.1 ps | scripts/check_clock.tcl on the routed clock tree |
| revision B headroom | stage C4 setup slack at least 150 ps after routing | met: 163.6 ps; lanes' worst density 52.6% | (the ECO itself) | scripts/check_revb.tcl |
| ECO size | at most 300 instances added, resized or moved | | 279 added, 0 resized, 0 moved | `signoff` frozen, scripts/check_eco_size.py |
| coverage | 90% of lines and branches | 99.9% of lines, 98.8% of branches | 99.9% of lines, 98.8% of branches, on the patched RTL | `signoff` coverage |
| mutants | at least 85% of those drawn, 70% in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20, on the patched RTL | `signoff` mutants |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift, 17,218 flops | all 16 shift, 17,218 flops | scripts/scan_shift.py on the final netlist |
| control outputs after reset | never unknown | none unknown | none unknown, on the patched RTL (`scripts/xcheck.py --rtl build/revb/src/rtl`, run by hand after the eighth full run) | scripts/xcheck.py (Icarus) |
| static IR drop | at most 2% per rail | 1.65% at worst | 1.65% at worst | `signoff` ir |
| power | none given | 76.5 mW at TT over the workload | 76.6 mW at TT over the workload | `signoff` power |
| cycle reference | every port equal to the first passing RTL on every cycle, by equivalence and zero trace differences over the workload | missed: 862 of 63,498 equivalence points unproven, 21 listed differences (signoff/pending) | compared for revision A only | `bash reference/compare.sh` |
| hand-off views | the top's port timing within 10 ps of the block's | 5,130 figures, at most 7.4 ps apart | 5,130 figures, at most 7.4 ps apart | `make handoff-check` |

## Open items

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
- The register tree's insertion delay and skew goals (300 to 350 ps, under
  50 ps) are missed: 422.8 to 494.7 ps and 71.9 ps at SS on revision A's
  final database (scripts/check_clock.tcl).
- Detailed routing itself still leaves markers at the macros' pin edges and
  at the power grid's M6 stack pads over the banks (30 in the eighth full
  run); the hold ECO's whole-design route clears them. Why the router comes
  down to M2 beside the pin edges has not been found.
- Design-review rows C1 to C7 on the stream columns: their fixes are not
  made (doc/design_review.rst).
- rtl/sync_cell.v writes its two flops twice, once for each kind of reset.
- flow/eco_vt.tcl's hold loop has the shape of its setup procedure and is
  not folded into it, since the eighth full run's databases come from the
  file as it stands.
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
and eco_route_check.tcl) is out of the build too; it routes revision A's
hold ECO at commit deb22c0.

## Building and sign-off

`make signoff` rebuilds revision A to GDS, runs its whole `signoff run`
and the project's checks on its final netlist and layout (SLVT share,
utilization and floorplan, clock tree, revision B headroom, scan shift, the
hold ECO's wire comparison, the four-state reset check, the reset crossing
probe and the cycle reference), then makes revision B's ECO and runs its
whole `signoff run`, the ECO size check and the project's checks on its
final database (SLVT share, floorplan, clock tree, scan shift and the wire
comparison with revision A). The four-state reset check of revision B's
patched RTL is not part of it and runs by hand
(`scripts/xcheck.py --rtl build/revb/src/rtl`). `make handoff` writes the
hand-off views of both revisions into build/handoff, and `make
handoff-check` times a small top on them (doc/integration.rst).

The eighth full run (`make -j2 -k signoff CHECK_THREADS=4 SIGNOFF_ARGS="-j 7
--record"` from an empty build folder) took 12 minutes from synthesis to
placement, 7 for the clock tree, 52 for global routing, 34 for detailed
routing, 1 for extraction, 9 for the Vt swaps, 16 for the hold ECO and 2 for
the final stage and GDS, at 14 threads. Then the whole `signoff run` of
revision A took 56 minutes on 7 cores, beside revision B's ECO (21 minutes)
and revision B's whole `signoff run` (94 minutes). The whole run took 4
hours 27 minutes. `make final-timing` (12 minutes) is not part of it.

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
The landing of commit 9262f4c passed it in 1,034 s.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about 15
minutes; not in CI).
