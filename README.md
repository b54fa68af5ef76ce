# Beam search decoder

A transducer beam-search decoder for the four seat-zone speech streams of an
in-cabin speech chip. It takes the NPU's log-probabilities at one 256-bit beat
a cycle, keeps the best 8 hypotheses of each stream, exchanges their predictor
states with the NPU, and sends the best path as a partial transcript. The
target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C), about 52,000 instances and 13
SRAM macros in an L-shaped outline beside the NPU.

No layout has been made yet, so there is no layout picture.

## Status

The design is not signed off, and no stage of the physical flow has run on
the full design yet. The specification (doc/interface.rst), the plan
(doc/plan.rst) and the review table (doc/design_review.rst) are written. The
RTL, reference model, testbench, constraints and flow scripts are being
written and are listed below as they stand in this commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS | not measured | none |
| score port acceptance | 100% | not measured | none |
| turnaround | 30 cycles | not measured | none |
| SLVT share | at most 25% of cells | not measured | none |
| starting utilization | 52% | not measured | none |
| static IR drop | at most 2% per rail | not measured | none |

Open: every item of the sign-off configuration; signoff/pending lists the
misses that the CI run reports.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator and Python 3 with its standard
library. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It generates the bench's vectors from the reference model and runs
`signoff run signoff/beam_search_decoder.toml --only lock,design,bench`.

`build/` is where every result goes. It is not committed.
