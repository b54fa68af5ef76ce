# Fourth full run: the timing ECO

The frozen RTL (commit ece8047) was rebuilt from an empty build folder with
the flow of the third full run, and this time the timing ECO ran on the
routed database. Synthesis to global routing ran at 7 threads and the first
detailed route at 8, as in the third run, and they gave the same figures. The
ECO is that of commit 31791bf. Its repair and global route ran at 8 threads
and its detailed route at 14.

![Routed design of the fourth full run](../doc/images/routed-fourth-run.png)

## Stages up to the first detailed route

| stage | result | time |
|---|---|---|
| synthesis to placement | setup +6.5 ps, hold +11.3 ps (ideal clocks) | 19 min |
| clock tree | 13,488 hold buffers | 21 min |
| global route and repair | no overflow; setup -10.2 ps, hold -11.2 ps with the input ports' 40 ps margin | 33 min |
| detailed route | 42,332 markers after the first pass, 183 after the ninth; peak 38.1 GB | 161 min |

Every figure matches the third run's. The detailed route's passes took 48,
52, 32 and 16 minutes, then 2 to 4 minutes each. The third run's record gives
75 minutes for the same route, which was not repeated here.

## What the ECO changed

A test on the placed database showed that read_spef alone leaves the resizer
with no wire on a net that it changes. After `insert_buffer` the new net had
0 fF of wire, where a placement estimate gave 0.85 fF. The ECO now estimates
from placement first and reads the SPEF over the estimate, so untouched nets
keep their extracted values and changed ones are estimated again.

The third run's router markers sat where the read-data multiplexers of banks
4 and 5 packed 2.5 um bins to 90-105%, against about 55% elsewhere. On the
placed database, 50 bins were over 85%, all but one of them in the two north
bank channels. flow/spread.tcl frees the cells of such bins and puts a hard
blockage strip, a quarter of a bin wide, down the middle of each bin. The
legalizer then moves those cells into the nearest free sites, and the strips
are removed. On the placed database this moved 1,002 cells by 5.7 um on
average (13.4 um at most) and left 7 bins over 85%. The ECO does this before
its repair, so that the repair times the moved cells' nets.

The hold margin of the ECO's repair is now 10 ps, against 5 ps before, since
the whole design is routed again after it.

## ECO on the routed database

From reports/eco_slack.txt and the stage's log (build/.../logs/12_eco.log):

| | before repair | after repair |
|---|---|---|
| setup, SS and FF | -7.9 ps | +15.1 ps |
| hold, SS and FF, with the input ports' 40 ps margin and 10 ps of repair margin | -26.5 ps (TNS -17,518.9 ps) | +10.0 ps |
| slew | 123 nets | 3 pins left, worst 367 ps against 320 |

- Bins over 85% after the clock tree and the route's repair: 80, with 2,465
  cells. Legalizing them moved cells 8,309 um in total, 14.6 um at most.
- The repair added 6,419 cells, 6,245 of them BUFx2 for hold, 174 buffers
  on 123 slew misses, and resized 26. The second legalization moved cells up
  to 38.3 um.
- Global routing of all 118,077 signal nets again: no overflow. M2 is at
  34.3% and M3 at 30.5%, against 33.4% and 29.5% at the global route stage.
- The stage took 15 minutes.

## Detailed route after the ECO

The ECO's route (flow/detail_route.tcl, 14 threads) took 99 minutes, with a
peak of 40.6 GB. Its markers by pass were 43,289, 7,798, 5,731, 1,091, 577,
398, 271, 182 and 136, against 183 after the ninth pass of the first route.
From reports/eco_drc.rpt, the 136 are 57 end-of-line keep-out, 33 shorts
and 1 cut short, 16 metal spacing, 14 end-of-line spacing, 9 rect-only and
6 cut spacing, 76 of them on M2. By place:

| place | after the ECO | first route |
|---|---|---|
| channel of banks 4 and 5 | 89, at x 47.4 to 49.5 um, y 57.9 to 59.8 um | 136 |
| channel of banks 6 and 7 | 13 | 26 |
| channel of banks 2 and 3 | 22, at x 131.2 to 132.8 um, y 6.7 to 8.8 um | none |
| elsewhere | 12 | 21 |

Thinning out the bins shrank the cluster between banks 4 and 5 to about
2 um square but did not clear it, and a new one formed between banks 2 and
3.

## Timing on extracted parasitics

From reports/final_slack.txt (the flow's extraction of the final database,
SS and FF together, without the ECO's margins):

| | third run (no ECO) | fourth run (ECO) |
|---|---|---|
| worst setup slack | -7.9 ps | +4.7 ps |
| worst hold slack | -24.8 ps | -13.5 ps |
| hold TNS | -17,470.7 ps | -149.7 ps |
| slew misses (reports/final_electrical.txt) | 130 pins at sign-off | 72 pins, worst 430 ps against 320 |

The worst hold misses end at gather.spine_data[1][231]/D at SS (-7.7 ps) and
gather.spine_data[1][237]/SI at FF (-13.5 ps), where the new routes moved
arrivals that the ECO had timed on the first route's parasitics. The worst
setup path ends at merge.pointer[9][3].

## What failed or was not checked

- No whole `signoff run` was made on this run's result, for time. The
  figures above are the flow's own extraction and timing, not sign-off's.
- The project's checks of `make signoff` (final-checks) were not run on it.
- Hold still misses after the ECO, by 13.5 ps, on 149.7 ps in total. A
  second ECO round on the new routes, or a larger margin for the spine
  registers, is next.
- 136 router markers remain, in three clusters. The bin threshold of 85%
  was not varied, and the cells left around the bank 4 and 5 cluster were not
  looked at.
- The ECO's detailed route ran at 14 threads, so `make` at its default of 8
  threads does not repeat it exactly.
