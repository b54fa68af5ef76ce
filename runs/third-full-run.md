# Third full run to GDS and sign-off

The frozen RTL (commit ece8047) was taken a third time from synthesis to a
GDS and through a whole `signoff run` in both modes. The flow is that of
commit 9cc7353: the synthesis of commit 2593474, the banks as MY and R0 with
no channel blockage (commit 88dcf82), and 40 ps of hold margin at the input
ports and 10% of slew margin in the global route stage's repair (commit
9cc7353). Stages up to global routing ran at 7 threads, since two candidates
ran side by side; detailed routing and the stages after it ran at 8. The
timing ECO was left out for time again: the final database was made from the
detailed route.

![Routed design of the third full run](../doc/images/routed-third-run.png)

## What was tried before the run

Three candidates were taken to global routing from one synthesis each. The
second full run's synthesis had routed globally without overflow, and the
first candidate added only the mirrored banks.

| candidate | synthesis | banks | channels | first global route | after repair |
|---|---|---|---|---|---|
| A, 8 threads | commit 21e6771 | MY and MX | open | 55 gcells of overflow (51 on M6), setup -422.5 ps | the repair's incremental route stopped with GRT-0232 |
| B, 7 threads | commit 21e6771 | MY and R0 | open | 245 gcells (236 on M6), setup -217.8 ps | not run on |
| C, 7 threads | commit 21e6771 | MY and R0 | soft blockage over the north row | 543 gcells (515 on M6), setup -487.6 ps | not run on |
| C', 7 threads | commit 21e6771 | MY and R0 | 50% partial blockage over both rows | not reached: the legalizer left one buffer unplaced (DPL-0036) | |
| D, 7 threads | commit 2593474 | MY and R0 | soft blockage over the north row | 24 gcells (19 on M6), setup -327.2 ps | not run on |
| E, 7 threads | commit 2593474 | MY and R0 | open | no overflow, setup -18.3 ps, hold -28.4 ps (with the input margin) | no overflow, setup -10.2 ps, hold -11.2 ps: the run |

- Mirroring the east bank about x (candidate A, commit fc6c1d6) was meant to
  give the two banks' read-data pins different M4 tracks. It reversed the
  east bank's bit order against the west bank's instead, so that every bit
  of the stream multiplexer crossed the channel. Global routing demand rose
  12% (M5 by 48%, M6 by 23%) against the second run. The banks face each
  other as MY and R0 again.
- Candidates A and B showed the same overflow over banks 1 and 2 (x 60 to
  126 um, y 0 to 60 um), carried by the banks' read data. In the synthesis of
  commit 21e6771, memory_share had merged the write ports of the gather's
  four spine words, so that banks 2 and 3 fed the spine register of stream 0
  in the other channel as well as their own. A trace of the netlist (each
  bank's read data followed forward to the spine registers) gave
  {bank 2: spine 0 and 1, bank 3: spine 0 and 1} there, and one spine each
  in the second run's netlist and in that of commit 2593474, which maps the
  arrays without memory_share.
- On a placed netlist of commit 2593474, `signoff run --only rtl` passes
  (7 of 7 items, 396 s; 42 of 56,295 compare points rest on 20,000 random
  cycles).
- A soft blockage over the north row's channels (candidate D) kept most
  cells out of them, but the multiplexers it moved north then needed 24
  gcells more than the routing over the banks could give. The option stays
  in flow/settings.tcl, off.
- The 50% partial blockage (candidate C') was not taken further once B had
  shown the synthesis fault. Candidate C's first attempt stopped the same
  way, which the legalizer's wider reach of commit 88dcf82 mended.

## Stages

| stage | result | time |
|---|---|---|
| synthesis | 94,589 cells, SLVT 9.9% | 2 min |
| floorplan, macros, pins, scan, grid | 51.90% at the start over the L-shaped core (reports/floorplan.txt) | 2 min |
| placement | 105,827 cells, SLVT 8.9%; 51.96% by scripts/check_floorplan.tcl; setup +6.5 ps, hold +11.3 ps (ideal clocks) | 5 min |
| clock tree | 13,488 hold buffers; setup +9.2 ps, hold +5.7 ps; at SS by scripts/check_clock.tcl: skew 114.2 ps, worst macro lead 83.3 ps (bank 5, limit 90), a port register 32.8 ps from the mean (limit 30), hold at the macro inputs +135.7 ps | 9 min |
| global route and repair | no overflow in the first route or after repair; 1,137 buffers on 559 slew misses, 869 hold buffers; setup -10.2 ps, hold -11.2 ps, with the input ports' 40 ps margin counted | 18 min |
| detailed route | 42,332 markers after the first pass, 183 after the ninth (628 in the second run); 912.1 mm of wire, 1.26 million vias; 37.4 GB peak | 75 min |
| filler, final views, GDS | final.odb, final.spef, final.v and final.gds | 4 min |

The input ports' hold margin and the slew margin apply in the global route
stage's session only. Its hold figure counts the margin, so the ports'
paths read 40 ps worse there than against the constraints.

The flow's own checks of CI ran on this run's placed database (at 4
threads, from the placed stage on): SLVT share 9.9% at synthesis and 8.9%
placed, utilization 51.96%, floorplan, both modes' constraints, placed
slack, revision B headroom, scan shift and `signoff run --early` passed.

## Detailed routing

From reports/droute_drc.rpt, the 183 markers that remain are 87 end-of-line
keep-out, 38 shorts (2 of them cut shorts), 26 metal spacing, 19 end-of-line
spacing, 9 rect-only and 4 cut spacing, mostly on M2 (73), M3 (48) and M4
(45). By place:

- 136 in the west channel's north half, at x 46.7 to 50.0 um and y 51.1 to
  60.9 um: the read-data band of banks 4 and 5, where both banks' 256 pins
  meet on the same M4 tracks;
- 26 in the east channel's north half, at x 126.7 to 144.8 um and y 59.7 to
  73.6 um, the same band of banks 6 and 7, which held 542 in the second run;
- 21 elsewhere, none more than 6 in one 25 um square.

## Timing on extracted parasitics

From reports/final_slack.txt (the flow's own extraction, SS and FF together):

    worst slack max -7.9
    tns max -7.9
    worst slack min -24.8
    tns min -17470.7

The one setup miss ends at gather.state_out_tdata[135]. The worst hold miss
at SS ends at the scan input of lanes.snap_entry[1031], and at FF at
score_store.g_stream[0].scores[45]: the routed wires moved the clock and
data arrivals that the global route stage's estimate had balanced. The
timing ECO was written for exactly this and has not run.

## Sign-off

`make signoff` with `SIGNOFF_ARGS="-j 14 --record"` and make's -o on
12_eco.odb, from a checkout of commit 9cc7353, begun at 17:33. The sign-off
command's results, from reports/signoff.txt, against the second run's:

| check | third run | second run |
|---|---|---|
| lock, design, bench, coverage, size, structure, mutants, placement, equiv, crossings, gatesim, parasitics, corners, exceptions, constrained, sdc, grid, power, macros, ir | PASS | PASS |
| rtl | PASS, 7 of 7 | OPEN (old synthesis) |
| slack, setup | met at every mode and corner; the pending row for it now matched nothing, which fails the check, and is removed | -15.4 ps at SS |
| slack, hold | -24.8 ps at SS (737 endpoints), -18.8 ps at TT (1,524), -17.6 ps at FF (2,958), both modes | -44.3, -32.8, -28.7 ps |
| electrical | OPEN: 130 pins over 320 ps at SS (worst 506 ps), 11 at TT, 11 at FF | 484 at SS |
| clocks | OPEN: 1 of 1,090 port registers 67.2 ps from the mean at SS (at most 62.5) | 2 of 1,099, 67.7 ps |
| drc | OPEN: 13 markers in 4 rules on 154 of 770 windows, 4 at the banks 4 and 5 band | 41 in 9 rules |
| lvs | OPEN: 23 shorts | 85 |
| routing | OPEN: 3 of 24 items passed, the router's 183 markers (38 shorts) under the pending rows | 628 markers, 176 shorts |

The run ended at 18:33:

    figures: ... synth_cells=94589 die_area_um2=74393 core_area_um2=71990 cell_area_um2=15588 wire_length_um=9.122e+05 power_mw=75.547 period_ns=1.25 setup_slack_ns=0.010256 hold_slack_ns=-0.024766 ...
    SIGNOFF FAIL beam_search_decoder (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +10.3 ps. Power is 75.5 mW at TT over the workload. slack
failed only on the setup pending row that matched nothing, which is now
removed; its hold misses stand under their row. The record's figures are in
runs/signoff.csv.

## Project checks on the final database

From the project checks of `make signoff` (final-checks), run beside the
sign-off command:

| check | result |
|---|---|
| SLVT share (scripts/check_slvt.py) | 7.7% of 122,365 cells |
| utilization and floorplan (scripts/check_floorplan.tcl) | PASS, 51.96% at the start over the L-shaped core |
| clock tree (scripts/check_clock.tcl, the flow's extraction) | FAIL. Skew 137.9 ps at SS and 99.4 ps at FF. A port register (score_ready) sits 31.6 ps before the mean at SS (21.4 at FF), limit 30. Banks 0, 1, 4 and 5 lead their drivers by 76.8 to 87.3 ps at SS (limit 90) and 33.6 to 42.7 ps at FF (limit 55). Hold at the macro inputs is +122.0 ps at SS and +36.3 ps at FF |
| revision B (scripts/check_revb.tcl) | PASS: C4 setup slack 298.8 ps (at least 150); worst lane density 55.9% (at most 65%) |
| scan shift (scripts/scan_shift.py) | PASS: all 16 chains shift, 17,216 scan flops |
| four-state reset check (scripts/xcheck.py), cycle reference (reference/compare.sh) | PASS; port traces equal over 17,779 lines |

## What failed or was not checked

- The timing ECO was not run, for time; the extracted hold misses above are
  what it is for.
- 183 router markers, 136 of them at the read-data band of banks 4 and 5.
- The macros' clock lead (R9) at both corners for banks 0, 1, 4 and 5, and
  one port register outside the 30 ps window.
- The run's stages up to global routing ran at 7 threads and the rest at 8,
  so `make` at its default of 8 threads does not repeat them exactly.
