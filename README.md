# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 6 hypotheses of each stream (`BEAM`, set from trial
synthesis), exchanges their predictor states with the NPU, and sends the best
path as a partial transcript. The target is ASAP7 at 800 MHz (SS, 0.63 V,
100 C) with 13 SRAM macros in an L-shaped outline beside the NPU, hardened
flat as one level, `beam_search_decoder`.

![Routed design of the fourth full run](doc/images/routed-fourth-run.png)

The picture is the routed design of the fourth full run: the predictor-state
macros in the south-west, the back-pointer macros against the north edge, and
the lanes, merge and records macro in the east part under the notch.

## Status

The RTL is frozen at commit ece8047, and so is the outline that it gave
(below). It has been taken four times from synthesis to a GDS, and three
times through a whole `signoff run` in both modes. It is not signed off.

The latest whole sign-off is that of the third full run (run record "Third
full run to GDS and sign-off", flow of commit 9cc7353), and the figures below
come from it unless a row says otherwise. It gave SIGNOFF FAIL, 22 passed.
Setup is met (+10.3 ps) and rtl passes. Hold (-24.8 ps at SS), slew (130
pins), port skew (67.2 ps), DRC (13 markers), LVS (23 shorts) and routing
(183 markers) remain open under signoff/pending. Power is 75.5 mW at TT.

The fourth full run (run record "Fourth full run: the timing ECO") repeated
that flow, with the same figures up to detailed routing, and then ran the
timing ECO of commit 31791bf on the routed database for the first time.
On the flow's extraction of its final database, setup is +4.7 ps and hold
-13.5 ps (TNS -149.7 ps), against -7.9 ps and -24.8 ps (TNS -17,470.7 ps)
without the ECO, and 72 pins miss the slew limit. Detailed routing after the
ECO left 136 markers, against 183. The whole `signoff run` of this result was
not made, for time.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | setup +10.3 ps, met at every mode and corner; hold -24.8 ps at SS (737 endpoints), -18.8 ps at TT, -17.6 ps at FF, mostly internal scan and data inputs (missed) | third full run, `signoff` |
| score port acceptance | 100% | 100% | bench `workload`, ece8047 |
| turnaround | at most 30 cycles | 16 cycles | bench `workload`, ece8047 |
| SLVT share | at most 25% of cells | 9.9% at synthesis, 7.7% final | third full run |
| starting utilization over the L-shaped core | 52% | 51.96% | third full run |
| size | about 52,000 placed instances | 94,589 cells at synthesis, 122,365 final (without filler), at BEAM 6 (about twice the estimate) | third full run |
| stage C4 setup slack after routing (revision B headroom) | at least 150 ps | 298.8 ps; lanes' worst density 55.9% | scripts/check_revb.tcl, third full run |
| macros' clock lead (R9) | at least 55 ps at FF, about 100 ps at SS | after routing, banks 0, 1, 4 and 5 lead by 33.6 to 42.7 ps at FF and 76.8 to 87.3 ps at SS (missed); hold at the macro inputs +36.3 ps at FF | scripts/check_clock.tcl, third full run |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | `signoff`, second full run |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `signoff`, second full run |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift in the final netlist | scripts/scan_shift.py, third full run |
| control outputs after reset | never unknown | none unknown | scripts/xcheck.py (Icarus), third full run |
| static IR drop | at most 2% per rail | 0.81% on VDD, 1.61% on VSS | `signoff`, second full run |
| power | none given | 75.5 mW at TT over the workload | `signoff`, third full run |

The frozen RTL synthesizes to 12,122.7 um2 of cells, with 1,261.5 um2 of scan
and 174.7 um2 of taps beside 18,427.9 um2 of macros. At 52% starting
utilization over the L-shaped core that gives a core of 61,601 um2 and a die
of 344.844 x 215.730 um less its north-east notch of 137.916 x 75.330 um,
which flow/settings.tcl now holds. The synthesis of commit 2593474 gives
12,113.9 um2 of cells and 1,255.0 um2 of scan, and starts at 51.90% in that
outline (third full run).

Open:

- The third full run's misses, with their figures, are in signoff/pending.
- Detailed routing left 183 markers in the third run (628 in the second):
  136 in the west channel's read-data band of banks 4 and 5 (x 47 to 50 um,
  y 51 to 61 um) and 26 in the same band of banks 6 and 7. There the
  read-data multiplexers packed 2.5 um bins to 90-105%, against about 55%
  elsewhere. Mirroring one bank about x (tried, commit fc6c1d6) reversed the
  bit order and overflowed global routing, and a soft blockage over the north
  channels overflowed it too (run record). The timing ECO now thins out bins
  over 85% before its repair (flow/spread.tcl). In the fourth run that left
  136 markers: 89 between banks 4 and 5 in about 2 um square, 22 in a new
  cluster between banks 2 and 3, 13 between banks 6 and 7 and 12 elsewhere.
- The timing ECO has run to its end once (fourth full run). Hold still
  misses by 13.5 ps at FF, on spine registers of the gather, since the new
  routes moved arrivals that the ECO had timed on the first route. A second
  round on the new routes is next, and the ECO's result has no whole
  `signoff run` yet.
- About 13,500 hold buffers at the clock tree, mostly on scan inputs, since the chains are
  stitched before the tree. Restitching after the tree is not done.
- The macros' clock lead as scripts/check_clock.tcl counts it (R9), and one
  port register 41.5 ps from the mean at SS in that script's 30 ps window.
  At the third run's clock tree, bank 5 led by 83.3 ps at SS (limit 90) and a
  port register was 32.8 ps from the mean. The earliest drivers of every
  bank are the return unit's write-data registers (return_unit.bank_write_data),
  clocked about 40 ps before the mean in the second run's final database.
- One mutant of the sign-off draw survives: an inverted clock on a clock
  gate. No port of the top-level testbench shows it in zero-delay
  simulation, and sign-off bars a bench from reaching inside the design. The
  unit testbenches of score_table and lane_array now check that every gated
  register changes only at a rising edge of clk, and both fail on a copy of
  the RTL with the gates' clock inverted, but sign-off's mutant figure does
  not count unit testbenches (29 of 30 remains).
- The placer does not keep the 16 lanes in lane order along the score pins.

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

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog (for the four-state
reset check) and Python 3 with its standard library; flow/gds.py needs
KLayout's Python module. The layout picture in doc/images/ was reduced from the flow's
`make picture-final` output with ImageMagick's `convert`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It regenerates the bench's vectors and checks them unchanged, runs
`signoff run signoff/beam_search_decoder.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make xcheck`) and the nine unit testbenches of
tb/unit/ (`make unit`, about a minute), then `make ci-flow`: the flow
through detailed placement, the SLVT, floorplan, constraint, placed-slack
and revision B checks, a shift through every scan chain of the placed
netlist, and `signoff run --early` on the placed database. It takes about
20 minutes with 8 threads.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about five
minutes; not in CI).

`make signoff` rebuilds the design to GDS, runs the whole `signoff run`
(35 minutes with `SIGNOFF_ARGS="-j 12"`), and then
the project's checks on the final netlist and layout: SLVT share,
utilization and floorplan, clock tree, revision B headroom, scan shift, the
four-state reset check and the cycle reference. In the fourth full run the
stages up to global routing took 73 minutes, the first detailed route 161
minutes at 8 threads (peak 38.1 GB), the ECO's repair and global route 15
minutes, and its detailed route 99 minutes at 14 threads.

`build/` is where every result goes. It is not committed.
