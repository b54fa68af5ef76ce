# First full run to GDS and sign-off

The frozen RTL (commit ece8047) was taken from synthesis to a GDS and through
a whole `signoff run` in both modes. The run used the flow of commit faa9f0c
(8 threads), which still has the first power grid (uniform M8 and M9 pitch)
and touching stacked banks, with the routing stage's later stop after eight
passes (a0102c9). The grid, bank spacing and ECO fixes that this run called
for came after it and have not been routed yet.

![Routed design of the first full run](../doc/images/routed-first-run.png)

## Stages

| stage | result | time |
|---|---|---|
| synthesis | 94,469 cells, SLVT 9.5% | 3 min |
| placement | utilization 51.93% at the start over the L-shaped core; setup +3.8 ps, hold +6.8 ps (ideal clocks) | 10 min |
| clock tree | skew 102 ps at SS, 88.5 ps at FF; 13,092 hold buffers (run record "Clock tree from the port") | 12 min |
| global route and repair | no overflow; setup -3.2 ps, hold -5.2 ps; 820 buffers and 194 hold buffers | 15 min |
| detailed route | 25,502 markers after the first pass, 16 after the eighth; 926 mm of wire, 1.22 million vias; 36.5 GB peak | 63 min |
| timing ECO | stopped, see below; the final database is the detailed route's | |
| filler, final views, GDS | 874,236 filler cells; no antenna violation (the kit has no antenna rules) | 4 min |

Timing of the routed database on extracted parasitics (reports/final_slack.txt):

    worst slack max 12.6
    worst slack min -27.4
    tns min -26399.9

The 16 router markers are four M4 spacing markers where each upper predictor
bank's lowest pin (rd_out[0]) stands 48 nm from the bank below it, and twelve
rect-only markers on three signal nets. Routing cannot mend the first kind,
so the banks now stand a row apart (commit 50ffb7b).

## Timing ECO

flow/eco.tcl read the routed database, extracted it, found no setup
violation and 4,930 hold endpoints, and inserted 898 hold buffers. Its
incremental global route then gave guides for every net, not only for the
5,527 changed cells' nets, and the detailed router laid new wires over the old
ones: 2.6 million markers at 70% of its first pass, with all 47 GB of memory
in use, when it was stopped. The final database was then made from the
detailed route without the ECO. The stage now removes every signal wire after
the repair and routes the design again (commit 9ab08a7); that version has not
been run.

## Sign-off

`signoff run signoff/beam_search_decoder.toml -j 10 --record`, started from a
checkout of the run's flow outside the project folder, so the lock check had
no lock to compare (N/A); it passes from the project folder.

| check | result |
|---|---|
| design, bench, coverage, mutants, size, gatesim | PASS (coverage 99.9% of lines, 98.5% of branches; mutants 29 of 30 and 20 of 20) |
| equiv, placement, macros, grid, lvs, parasitics, corners | PASS |
| power | PASS: 76.3 mW at TT over the workload, of which 19.8 mW is the macros' stated power |
| sdc, constrained, exceptions | PASS |
| slack | FAIL: setup met at SS, TT and FF in both modes; hold -27.4 ps at SS (646 endpoints), -24.8 ps at TT (2,029), -24.9 ps at FF (3,897), the same in shift mode |
| electrical | FAIL: 455 pins over the 320 ps slew limit at SS (worst 468 ps), 6 at TT |
| clocks | FAIL: two clock pins at 60.09 ps of slew at TT against 60; port registers pass |
| drc | FAIL: 250 M6.W.2, 45 V7.M7.EN.1 (grid stacks), 7 bend and width markers on three signal nets (154 of 770 windows) |
| ir | FAIL: 3.92% on VDD at the records macro, 2.23% on VSS at bank 0 |
| rtl | FAIL: 1,869 registers unmatched by name, 47 whose next state differs, 2 undecided, 65 macro inputs unmatched |
| structure | FAIL: transcript_data[19:10] constant |
| crossings | FAIL: port flops cleared by rst_n, read pointer's merged Gray bit |
| routing | FAIL: 4 M4 spacing markers at the stacked banks, 12 rect-only markers (clk at its pin, net3566) |
| goals | PASS |
| levels, faults, record, antenna, frozen, rebuilt | N/A (record: figures written to runs/signoff.csv) |

Verdict: SIGNOFF FAIL, 18 passed, with no pending list at the time. The misses now stand in signoff/pending.

The structure and crossings misses were answered in the configuration after
the run (commit 89e2090): transcript bits 19:10 are constant by the word
format, the ports' ready and valid flops are cleared by rst_n on purpose, and
synthesis merged the read pointer's top Gray bit, where the configuration had
named the write pointer's.

## Project checks on the final database

| check | result |
|---|---|
| SLVT share (scripts/check_slvt.py) | 7.5% of 120,406 cells |
| utilization and floorplan (scripts/check_floorplan.tcl) | 51.99% at the start, 55.31% placed over the L-shaped core; 16 chains, 17,304 scan flops |
| clock tree (scripts/check_clock.tcl, extracted parasitics) | skew 100.7 ps at SS, 82.3 ps at FF; port registers within 23.7 ps of the mean; FAIL: banks 0, 1 and 4 lead their drivers by 72.9 to 83.5 ps at SS (limit 90) and banks 0, 1, 4 and 5 by 37.5 to 52.8 ps at FF (limit 55), counting registers behind hold buffers. Hold at the macro inputs is +126.2 ps at SS and +41.1 ps at FF |
| revision B (scripts/check_revb.tcl) | C4 setup slack 202.1 ps after routing (at least 150) |
| scan shift (scripts/scan_shift.py) | PASS: all 16 chains shift (14 x 1,152, 1,147 and 29 flops) |
| four-state reset check (scripts/xcheck.py) | PASS |

## What failed or was not checked

- Hold misses up to 27.4 ps, almost all on scan inputs, which the ECO was to
  repair. Restitching the chains after the tree would remove most of them.
- 455 pins over the 320 ps slew limit at SS, which repair on extracted
  parasitics was to mend.
- The power grid's M5-M8 stacks break M6.W.2 and V7.M7.EN.1 in the drc check;
  the grid of commit 2ed1176 clears them on the placed design.
- Static drop against 2% (see the sign-off summary); the drop estimate at
  placement read 7.5% for this grid and 2.2% on VDD, 3.4% on VSS for the grid
  of commit 2ed1176.
