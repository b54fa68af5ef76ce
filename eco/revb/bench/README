Revision B bench

The revision B bench is the top-level testbench with tb.patch applied, which adds the plusarg +cases=FOLDER (default tests/cases) for the folder that the vectors are read from. Fifteen cases of revision A give exactly the same vectors under revision B and are read from tests/cases as they are: workload, reset_core, reset_audio, errors, backpressure, commands, ties, traceback, bad_returns, blank_lanes, start_on_return, shared_links, shared_link_pairs, scan_bypass and corner_cases, the last of which runs the five before it in one. In place of duplicates it runs duplicates_revb, which is also in tests/cases, and it adds logadd_rounding, whose vectors are in eco/revb/cases/logadd_rounding and are written by `python3 eco/revb/gen_cases_revb.py` from the project root. The generator checks that the shared cases are unchanged under revision B, and that every merge of logadd_rounding changes the gather under revision A exactly where the two table entries differ. Its run is "+test=logadd_rounding +cases=eco/revb/cases +verilator+quiet", and the bench's data folders are tests/cases and eco/revb/cases. No change to the model is needed, because it already takes the revision as an argument.
