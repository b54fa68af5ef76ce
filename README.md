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
(below). It has been taken four times from synthesis to a GDS, and four
times through a whole `signoff run` in both modes. It is not signed off.

Since the fourth full run the flow places the predictor banks in four
stream columns, each stream's two banks stacked with their pins facing east
into a 17 um channel of its own, and the clock tree stage restitches every
scan chain in clock-tree order (commits defb591 and 3d5c34d). That flow has
been taken to global routing only, in the stream-column trial (run record
"Stream-column floorplan trial"): no overflow, setup -1.8 ps and hold
-46.5 ps on the routes' estimates, 2,249 hold buffers at the tree instead of
13,488, and 105,391 cells after global routing instead of 115,112. Its
channels use 58 to 78% of their vertical tracks, against 50 and 73% for the
facing pairs, so the new floorplan is not yet shown to route cleaner, and it
has not been through detailed routing or sign-off. Every figure below comes
from the fourth full run, whose flow had the facing-pair floorplan.

The flow's final timing now runs one session for each mode and corner
(flow/final_timing.tcl, commit 15d5a95). On the fourth run's final database
its slack equals sign-off's at SS, TT and FF in both modes (run record
"Final timing against sign-off").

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
| macros' clock lead (R9) | at least 55 ps at FF, about 100 ps at SS | after routing, banks 0, 1, 4 and 5 lead by 25.3 to 41.5 ps at FF and 56.4 to 87.9 ps at SS (missed); hold at the macro inputs +35.5 ps at FF | scripts/check_clock.tcl, fourth full run |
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

- The stream-column floorplan has no detailed route yet. Design-review rows
  C1 to C7 list its open cases: the read multiplexers sit between the two
  read bands, so a channel cut carries about 770 wires (C1), the band under
  the back-pointer macros is crowded (C2), channel 3 has no bank to its east
  (C3), and the restitched chains' end registers are in no port-window check
  (C4).
- The clock tree is still the builder's, with about 500 ps of insertion at
  SS. A designed trunk, clock gates placed by cluster, and the macros' clock
  as one balanced branch held inside a window at SS and FF are not done, and
  scripts/check_clock.tcl still judges a minimum lead at FF and a maximum at
  SS rather than a window derived in the plan. The bank read data misses hold
  at SS by 46.5 ps at global routing in the trial (gather.spine_data[2][49]).
- The clock tree stage stops when a bank has no register within two gates of
  its inputs (`earliest_driver` on an empty list), as it did in the trial
  with soft blockages over the channels.
- The flow's margins (40 ps of hold at the input ports, 5 ps of hold and 10%
  of slew at global routing) have no derivation in the plan yet.
- Stages rebuild by file dates, so a fresh checkout over a kept build folder
  reruns every stage. A full `make signoff` takes about 8.5 hours, longer
  than a session.
- Revision B exists as a specification, an RTL patch, a bench patch and
  vectors in eco/revb/. In `signoff run` bench runs made by hand with scratch
  configurations, its bench passed on the patched RTL (score_accept_pct 100,
  turnaround 16 cycles) and failed on revision A's, revision A's bench failed
  on the patched RTL, and the patched RTL gave 99.9% of lines and 98.5% of
  branches and 29 of 30 mutants. There is no make target, sign-off
  configuration or routed ECO for it yet, so none of this is repeated by
  make or CI. At 17 of the 64 table entries, and at the table's top end, the two
  revisions give the same correction (for example T[63] and T[64] are both 0),
  so no bench can tell them apart there.

- The misses of the fourth run's sign-off, with their figures, are in
  signoff/pending.
- Hold at SS on 15 spine registers of the gather, fed by macro read data,
  14 of them from bank 3, whose clock leads its drivers by 167 ps at SS, the
  most of any bank. The threshold-voltage swaps of flow/eco_vt.tcl leave them
  at -7.7 ps. On the worst of them every cell is RVT already. They need a
  delay cell, and so new wires. A second routed ECO round that keeps the untouched wires
  was tried and stopped, because the router laid new wires over the kept
  ones (1.7 million markers, run record).
- Detailed routing leaves 136 markers, 34 of them shorts: 89 in the channel
  of banks 4 and 5 (about 2 um square), 22 between banks 2 and 3, 13
  between banks 6 and 7 and 12 elsewhere. They give the DRC and LVS misses.
  The read-data multiplexers pack those channels. The ECO's thinning of
  bins over 85% (flow/spread.tcl) shrank the main cluster from 136 markers
  but did not clear it. Mirroring one bank (commit fc6c1d6) and a soft
  blockage over the north channels both overflowed global routing.
- Slew: after the swaps, sign-off's electrical check finds 18 pins over
  320 ps at SS, 20 at TT and 26 at FF, the worst on a scan-enable repeater
  net of 51 loads (bp_frame[8]/SE) and the rest on nets that the router
  lengthened. Upsizing or buffering them needs new wires.
- About 13,500 hold buffers at the clock tree, mostly on scan inputs, since
  the chains are stitched before the tree. Restitching after the tree is not
  done.
- The macros' clock lead as scripts/check_clock.tcl counts it (R9): banks 0,
  1, 4 and 5 lead by 25.3 to 41.5 ps at FF in the fourth run (limit 55). Two
  port registers are outside the script's 30 ps window (score_ready, 37.6 ps
  early at SS, and state_out_tdata[161], 30.3 ps late at FF). The earliest
  drivers of every bank are the return unit's write-data registers.
- One mutant of the sign-off draw survives: an inverted clock on a clock
  gate. Its registers then load at the falling edge of clk, and no port of
  the top-level testbench shows the difference in zero-delay simulation.
  Sign-off bars a bench from reaching inside the design. The unit
  testbenches of score_table and lane_array check that every gated register
  changes only at a rising edge of clk, and both fail on a copy of the RTL
  with the gates' clock inverted, but sign-off's mutant figure does not
  count unit testbenches (29 of 30 remains).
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

It regenerates the bench's vectors and checks them unchanged, runs
`signoff run signoff/beam_search_decoder.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check (`make xcheck`) and the nine unit testbenches of
tb/unit/ (`make unit`, about a minute), then `make ci-flow`: the flow
through detailed placement, the SLVT, floorplan, constraint, placed-slack
and revision B checks, a shift through every scan chain of the placed
netlist, and `signoff run --early` on the placed database. It took 49 minutes (2,967 s) in the CI run of commit 05f354c. The
sign-off items took 212 s of that and the unit testbenches about 3 minutes;
how the rest divides between the flow stages, the project checks and the
early sign-off was not measured.

Each unit testbench is built by Verilator with only the RTL that it
instantiates, and it passes when its log in build/unit/ holds its own pass
line and no line containing FAIL.

The cycle reference is compared with `bash reference/compare.sh` (about five
minutes; not in CI).

`make signoff` rebuilds the design to GDS, runs the whole `signoff run`
(148 minutes with `SIGNOFF_ARGS="-j 14"` in the fourth full run, most of it
in two single-threaded timing audits and the routing check), and then the
project's checks on the final netlist and layout: SLVT share, utilization
and floorplan, clock tree, revision B headroom, scan shift, the four-state
reset check and the cycle reference. In the fourth full run the stages up to
global routing took 73 minutes, the first detailed route 161 minutes at 8
threads (peak 38.1 GB), the ECO's repair and global route 15 minutes, its
detailed route 99 minutes at 14 threads (peak 40.6 GB), the threshold-voltage
swaps 6 minutes and the final stage with its GDS 12 minutes.

`build/` is where every result goes. It is not committed.
