# Second full run to GDS and sign-off

The frozen RTL (commit ece8047) was taken again from synthesis to a GDS and
through a whole `signoff run` in both modes, now with the power grid of
commit 2ed1176 (M5-M8 stacks of eight rows, M8 and M9 at half pitch over the
east part) and the predictor banks a row apart. The flow was that of commit
be8341c, with the global routing setting of commit 096a578, at 8 threads.
The timing ECO was left out for time, as in the first run: the final database
was made from the detailed route.

![Routed design of the second full run](../doc/images/routed-second-run.png)

## Stages

| stage | result | time |
|---|---|---|
| synthesis | 94,469 cells, SLVT 9.5% | 3 min |
| placement | 51.93% at the start over the L-shaped core; setup +6.9 ps, hold +11.2 ps (ideal clocks) | 5 min |
| clock tree | skew 113.6 ps at SS, 90.2 ps at FF; 11,991 hold buffers; setup +2.0 ps, hold +8.1 ps | 6 min |
| global route and repair | no overflow; 796 buffers on 396 slew misses, 202 hold buffers; setup -19.6 ps, hold -7.3 ps | 14 min |
| detailed route | 41,597 markers after the first pass, 628 after the ninth; 925.6 mm of wire, 1.24 million vias; 37.3 GB peak | 75 min |
| filler, final views, GDS | 875,653 filler cells; no antenna violation (the kit has no antenna rules) | 4 min |

## Global routing

At the adjustment of 0.25 that the first run used, the first global route
left 20 gcells of overflow at the predictor banks' east edge (x = 137.4 um,
y = 49 to 56 um), where the read-data pins of banks 6 and 7 leave. The repair
that follows updates the routes of every net it touches, and with overflow
present each update runs the rip-up rounds again. The final incremental route
had not ended after 45 minutes and was stopped. Fifty rip-up rounds cleared
the overflow, but with detours that read -564.6 ps of setup before repair,
and the final incremental route again ran 16 minutes without ending.

The stage's two attempts at 0.25 and three trial routes of the tree's
database (4 threads, without repair) gave:

| adjustment | rip-up rounds | overflow | time | setup before repair |
|---|---|---|---|---|
| 0.25 | 10 | 20 | 2.4 min | -80.5 ps |
| 0.25 | 50 | 0 | 3.0 min | -564.6 ps |
| 0.20 | 30 | 0 | 1.4 min | not read |
| 0.15 | 10 | 0 | 1.2 min | -34.3 ps |

The run went on at 0.15 (commit 096a578), and the stage ended in 14 minutes:

    worst slack max -19.6
    tns max -92.5
    worst slack min -7.3
    tns min -143.6

## Detailed routing

The router's count fell from 41,597 to 628 markers in nine passes, against
16 in the first run. Of the 628, 542 lie in the 25 um squares at x = 125 to
150 um and y = 25 to 75 um, the same bank edge that overflowed above. The
lower adjustment lets the global route put more wires through the channel
east of the banks than the detailed router can pin there. By type: 258
end-of-line keep-out, 186 shorts, 70 metal spacing, 60 end-of-line spacing,
32 cut spacing, 15 rect-only, 7 cut shorts; by layer mostly M2 (265), M3
(171) and M4 (115).

A wider channel east of the banks, or a routing adjustment of its own over
that channel (0.25 or more there, 0.15 elsewhere), is the next fix. It has
not been tried.

## Timing on extracted parasitics

From reports/final_slack.txt (the flow's own extraction, SS and FF together):

    worst slack max -15.4
    tns max -42.7
    worst slack min -28.2
    tns min -37747.3

The worst setup path ends at merge.winner_label[5], and hold misses are
again nearly all scan inputs.

## Sign-off

`make signoff` with `SIGNOFF_ARGS="-j 12 --record"`, from a checkout of the
run's flow. Worst slack from sign-off's own extraction:

| mode | corner | setup | hold |
|---|---|---|---|
| func | SS | -15.4 ps (6 endpoints) | -44.3 ps (386 endpoints) |
| func | TT | +286.6 ps | -32.8 ps (1,440) |
| func | FF | +355.3 ps | -28.7 ps (4,695) |
| shift | SS | +158.8 ps | -44.3 ps (386) |
| shift | TT | +395.1 ps | -32.8 ps (1,440) |
| shift | FF | +538.8 ps | -28.7 ps (4,695) |

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, size, structure, equiv, crossings, gatesim | PASS (coverage 99.9% of lines, 98.5% of branches; mutants 29 of 30 and 20 of 20) |
| power | PASS: 76.1 mW at TT over the workload, 19.8 mW of it the macros' stated power |
| ir | PASS: 0.81% on VDD and 1.61% on VSS (the first grid read 3.92% and 2.23%); the pending row that remained is now removed |
| grid, placement, parasitics, corners, macros, sdc, constrained, exceptions | PASS |
| slack | FAIL: setup -15.4 ps at SS in func mode (merge.group_entry[2][10] to merge.winner_label[5]), which had no pending row; hold as above, pending, worst at scan_in[3] to gather.spine_data[2][148]/SI and at FF score_tdata[178] to ingest.port_data[178] |
| electrical | OPEN (pending row): 484 pins over the 320 ps slew limit at SS (worst 463 ps), 7 at TT, 6 at FF |
| clocks | FAIL: 2 of 1,099 clk port registers up to 67.7 ps from the mean at SS (at most 62.5); clock slew now passes |
| drc | OPEN (pending row): 41 markers in 9 rules on 154 of 770 windows, 33 at the banks' east edge; the grid's M6.W.2 and V7.M7.EN.1 markers are gone |
| lvs | FAIL: 85 shorts, VDD and VSS among them, from the router's shorts at the bank edges |
| rtl | OPEN (pending row at the run's commit): 1,918 of 17,740 registers and 65 macro inputs differ, the synthesis fault that commit 21e6771 mends |
| routing | FAIL: the router's 628 markers, 176 of them shorts; 542 lie at the banks' east edge and 64 at bank 5's pins |
| goals | PASS |
| antenna, rebuilt, frozen, levels, faults, record | N/A (no antenna rules in the kit; nothing listed; figures written to runs/signoff.csv) |

From reports/signoff.txt:

    figures: ... die_area_um2=74393 core_area_um2=71990 cell_area_um2=15350 wire_length_um=9.2556e+05 power_mw=76.062 period_ns=1.25 setup_slack_ns=-0.01545 hold_slack_ns=-0.044332 ...
    SIGNOFF FAIL beam_search_decoder (not signed off): 20 passed; failed: routing, ir, lvs, slack, clocks; open: rtl, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Verdict: SIGNOFF FAIL, 20 passed; failed routing, ir, lvs, slack and clocks; open rtl, drc and electrical. The ir and clocks failures include a pending row each that no longer matched a miss (drop and clock slew pass), and those rows are now removed. The record's figures are in runs/signoff.csv (power 76.06 mW, wire 925,565 um).

## Project checks on the final database

| check | result |
|---|---|
| SLVT share (scripts/check_slvt.py) | 7.6% of 119,292 cells |
| utilization and floorplan (scripts/check_floorplan.tcl) | 51.99% at the start, 55.18% placed over the L-shaped core; 16 chains, 17,304 scan flops |
| clock tree (scripts/check_clock.tcl, extracted parasitics) | FAIL. Skew 123.3 ps at SS and 96.2 ps at FF. A port register (return_unit.skid_data[80]) sits 41.5 ps before the mean at SS (30.1 at FF), limit 30. Banks 0, 1, 4 and 5 lead their drivers by 58.2 to 80.5 ps at SS (limit 90), and by 32.2 to 41.0 ps at FF with the records macro at 51.9 ps (limit 55). Hold at the macro inputs is +113.0 ps at SS and +21.9 ps at FF |
| revision B (scripts/check_revb.tcl) | C4 setup slack 156.4 ps (at least 150); worst lane density 54.5% without filler (at most 65%) |
| scan shift (scripts/scan_shift.py) | PASS: all 16 chains shift (14 x 1,152, 1,147 and 29 flops) |
| four-state reset check (scripts/xcheck.py) | PASS |
| cycle reference (reference/compare.sh) | PASS, port traces equal over 17,779 lines |

The revision B check first read 100% in every lane, since it counted the
filler of the final database. It now leaves filler out (commit 6a1d318).

## What failed or was not checked

- The timing ECO (flow/eco.tcl, then flow/detail_route.tcl, with slew repair
  on extracted parasitics) was not run, for time. Its detailed route alone
  would have taken about 75 minutes more.
- 628 router markers at the predictor banks' east edge, which routing and
  drc read.
- Hold misses up to 28 ps on scan inputs and 15.4 ps of setup, which the ECO
  was to repair.
- The macros' clock lead at FF (R9), as scripts/check_clock.tcl counts it,
  and one port register outside the 30 ps window.
