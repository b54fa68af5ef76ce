# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 6 hypotheses of each stream (`BEAM`, set from trial
synthesis), exchanges their predictor states with the NPU, and sends the best
path as a partial transcript. The target is ASAP7 at 800 MHz (SS, 0.63 V,
100 C) with 13 SRAM macros in an L-shaped outline beside the NPU, hardened
flat as one level, `beam_search_decoder`.

![Routed design of the first full run](doc/images/routed-first-run.png)

The picture is the routed design of the first full run: the predictor-state
macros in the south-west, the back-pointer macros against the north edge, and
the lanes, merge and records macro in the east part under the notch.

## Status

The RTL is frozen at commit ece8047. It has been taken once from synthesis to
a GDS and through a whole `signoff run` in both modes (run record "First full
run to GDS and sign-off"). That run used the flow of commit faa9f0c, with its
first power grid, and it is not signed off: hold, slew, DRC, routing and
static drop miss, as signoff/pending lists. The fixes that it called for
(power grid, bank spacing, timing ECO) are committed but not yet routed.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS, setup and hold met in both modes | setup +12.6 ps at SS; hold -27.4 ps (646 endpoints at SS, 3,897 at FF, nearly all scan inputs) | first full run, extracted parasitics |
| score port acceptance | 100% | 100% | bench `workload`, ece8047 |
| turnaround | at most 30 cycles | 16 cycles | bench `workload`, ece8047 |
| SLVT share | at most 25% of cells | 9.5% at synthesis, 7.5% final | first full run |
| starting utilization over the L-shaped core | 52% | 51.93% (55.31% final) | first full run |
| size | about 52,000 placed instances | 94,469 cells at synthesis, 120,406 final (without filler), at BEAM 6 (about twice the estimate) | first full run |
| stage C4 setup slack after routing (revision B headroom) | at least 150 ps | 202.1 ps | scripts/check_revb.tcl, first full run |
| macros' clock lead (R9) | at least 55 ps at FF, about 100 ps at SS | after the tree 57.5 ps at FF and 99.1 ps at SS; after routing, counting registers behind hold buffers, 37.5 ps at FF (missed) | scripts/check_clock.tcl |
| coverage | 90% of lines and branches | 99.9% of lines, 98.5% of branches | `signoff`, ece8047 |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `signoff`, ece8047 |
| scan chains | 16 chains, 15 on clk and one on audio_clk | all 16 shift in the final netlist | scripts/scan_shift.py, first full run |
| control outputs after reset | never unknown | none unknown | scripts/xcheck.py (Icarus), ece8047 |
| static IR drop | at most 2% per rail | 3.92% on VDD, 2.23% on VSS (first grid; missed) | first full run |
| power | none given | 76.3 mW at TT over the workload: 56.5 mW from the cells and the macros' Liberty (46.5 internal, 8.1 switching, 1.8 leakage) and 19.8 mW of stated macro power | first full run |

The frozen RTL synthesizes to 12,122.7 um2 of cells, with 1,261.5 um2 of scan
and 174.7 um2 of taps beside 18,427.9 um2 of macros. At 52% starting
utilization over the L-shaped core that gives a core of 61,601 um2 and a die
of 344.84 x 215.73 um less its north-east notch of 137.92 x 75.33 um.

Open:

- The first full run's misses, with their figures, are in signoff/pending.
  The timing ECO stopped in that run (its incremental route overlaid new
  wires on the old); the stage now routes the whole design again and has not
  been run.
- The grid of commit 2ed1176 halves the M8 and M9 pitch over the east part
  and clears the grid's DRC markers on the placed design, but its drop
  estimate at placement still reads 2.2% on VDD and 3.4% on VSS.
- About 13,000 hold buffers, mostly on scan inputs, since the chains are
  stitched before the tree. Restitching after the tree is not done.
- One mutant of the sign-off draw survives: an inverted clock on a clock
  gate. No port of the top-level testbench shows it in zero-delay
  simulation, and sign-off bars a bench from reaching inside the design. The
  unit testbenches of score_table and lane_array now check that every gated
  register changes only at a rising edge of clk, and both fail on a copy of
  the RTL with the gates' clock inverted, but sign-off's mutant figure does
  not count unit testbenches (29 of 30 remains).
- The placer does not keep the 16 lanes in lane order along the score pins.
- A one-count error in entry 1 of the log-add table passes the lane array's
  unit testbench. That entry serves duplicates whose two paths differ by 128
  to 255, which the testbench's random scores seldom produce. The table's own
  testbench catches the error.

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

`make signoff` rebuilds the design to GDS (about two and a half hours at 8
threads, 37 GB at detailed routing), runs the whole `signoff run`, and then
the project's checks on the final netlist and layout: SLVT share,
utilization and floorplan, clock tree, revision B headroom, scan shift, the
four-state reset check and the cycle reference.

`build/` is where every result goes. It is not committed.
