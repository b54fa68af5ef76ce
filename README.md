# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 8 hypotheses of each stream, exchanges their predictor
states with the NPU, and sends the best path as a partial transcript. The
target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C), about 52,000 instances and 13
SRAM macros in an L-shaped outline beside the NPU.

No layout has been made yet, so there is no layout picture.

## Status

The design is not signed off, and the RTL is not complete: no stage of the
physical flow has run on it. What this commit holds:

| part | files | state |
|---|---|---|
| specification, plan, review table | doc/ | written |
| reference model and vectors | model/, tests/cases/ | written; vectors regenerate exactly in CI |
| testbench, 9 runs | tb/bsd_tb.sv | builds in Verilator; fails on the port-only top as it must; never passed |
| lanes | rtl/lane_array.v, rtl/score_lane.v, rtl/logadd_table.v | written; a unit simulation showed list entries 1 to 7 unknown (open) |
| ingest, score table | rtl/score_ingest.v, rtl/score_table.v | written, lint clean, not simulated |
| FIFO, synchronizers, clock gate, macro wrappers and models | rtl/, models/ | written, lint clean, not simulated |
| merge, gather, return, traceback, top body | | not written |
| constraints | constraints/ | written, never read by a timer |
| synthesis and placement flow | | not written |

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS | not measured | none |
| score port acceptance | 100% | not measured | none |
| turnaround | 30 cycles | not measured | none |
| SLVT share | at most 25% of cells | not measured | none |
| starting utilization | 52% | not measured | none |
| static IR drop | at most 2% per rail | not measured | none |

Open: every check of the sign-off configuration. signoff/pending lists the
two that CI runs (design and bench), and CI does not yet run the flow or an
early check, since there is no placed database.

Known weaknesses of the model and bench, found while writing them: overrun
words and the lossy error queue are neither modelled nor tested; no run uses
the revision B index; the command and reset runs do not place every event
in the exact cycle that their review case names.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator and Python 3 with its standard
library. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It generates the bench's vectors from the reference model and runs
`signoff run signoff/beam_search_decoder.toml --only lock,design,bench`.

`build/` is where every result goes. It is not committed.
