Cycle reference
===============

The cycle reference in reference/rtl is the RTL of commit 68f283e, the first
RTL at BEAM 6 that passed the testbench. It was frozen there at 2050883 and
later replaced twice by the RTL of the day (b0af3b8 with f9d880c's, cee771e
with ece8047's), after which the comparison could no longer fail. The files
are 68f283e's again, blob for blob.

The check
---------

``bash reference/compare.sh`` runs two steps. The first proves the two tops
sequentially equal in Yosys (equiv_make, equiv_simple and equiv_induct, the
macros cut out as ports), with ``scan_mode`` and ``scan_en`` tied low in both,
and lists every unproven signal with its bits. The second builds the
testbench twice with a port monitor appended, runs the workload test on each,
and lists every port that differs with its first cycle and its number of
differing cycles. Cycle n starts at the n-th rising edge of clk (of audio_clk
for the transcript ports).

Each difference is printed on a ``DIFF`` line with its figure, and
reference/judge.py then holds every one against the rows
``cycle-reference:KEY`` of signoff/pending. The check passes when nothing
differs, ends OPEN when every difference has its row with exactly its figure,
and fails on a difference without its row, a row with another figure, a row
with no difference under it, and on any step that could not judge: a missing
tool, a failed build, a current RTL that fails its own bench, a log without an
equiv_status result or an unparsed trace line. The judge was seen to fail on
a pending file without one row, with a stale row and with one figure changed
by one. REF, RTL, CASES, PENDING, BUILD and JOBS set the folders and
the thread count.

Runs
----

.. list-table::
   :header-rows: 1

   * - reference
     - RTL
     - cases
     - equivalence
     - port traces
   * - 68f283e
     - e2d6a1e (ece8047's RTL)
     - e2d6a1e's
     - FAIL, 834 of 63,514 points unproven in 23 signals
     - 16 ports differ, from score_tready at cycle 7
   * - e2d6a1e, a copy
     - e2d6a1e
     - e2d6a1e's
     - PASS, 68,257 points
     - equal over 17,779 samples
   * - 68f283e
     - f45d390, mended
     - f45d390's
     - 871 of 63,498 points unproven in 33 signals
     - 4 ports differ from clk cycle 680; OPEN, all 7 differences listed
   * - 68f283e
     - f45d390, mended
     - e2d6a1e's
     - the same 871 points
     - equal over 17,776 samples
   * - 68f283e
     - 42e137a, ready flops on the last stage again
     - 42e137a's
     - 862 of 63,498 points unproven in 33 signals
     - 18 ports differ from score_tready at cycle 7; OPEN, all 21 differences
       listed

The first two rows ran before the mend, with scan_mode and scan_en free and
without the judge. In the first, score_tready rose at cycle 7 where the
reference's rose at cycle 6, and state_in_tready a cycle late as well, since
f9d880c had put a flop behind the core reset synchronizer in front of each.
The bench reacts to ready, so every later port moved by a cycle too. f45d390
took both flops from the synchronizer's first stage, and its two rows show
no such difference. Sign-off's crossing check on the sixth full run's placed
netlist refused that, since the first stage must feed its second and nothing
else, so 42e137a puts the flops back on the last stage, and the difference
of the first row stands as listed misses.

Differences that stay
---------------------

With f45d390's cases the workload fills the beat-0 lanes that a frame does
not read with random values. The reference reads lanes 6 and 7 of frames of
six hypotheses, so from clk cycle 680 it gathers the states of phantom blank
candidates, its run fails the bench, and state_out_tdata, state_out_tuser,
transcript_data and transcript_valid differ. These are the fix of that fault
and are rows of signoff/pending. On e2d6a1e's cases, whose unread lanes carry
no values of their own, every port is equal over the whole workload.

The 862 unproven points of 42e137a lie in:

- the state_out register slice, its queue and the credit returned a cycle
  late (f9d880c). Timing needs them: without the slice the path from
  state_out_tready into the gather's issue logic missed by 119 ps at
  placement. No port cycle differed in the workload runs above, nor, on
  e2d6a1e with the ready flops moved, in the backpressure and bad_returns
  tests, and in reset_core only state_out_tdest (below);
- the reset values of state_out_tdest and state_out_tlast (ece8047), which
  the interface requires. After a core reset in traffic, state_out_tdest
  reads 0 where the reference holds its last value (3 in the reset_core test,
  from cycle 302 for 101 cycles, with state_out_tvalid low);
- the return's skid entry, which samples every beat while it is empty (inside
  only), and the ready flops a cycle behind the core reset;
- the four port fixes of this RTL: ingest.insert[7:6] and
  ingest.blank_linked (beat-0 lanes and shared links), ingest.wants_flush
  (a start against an initial return), and the transcript FIFO's reset
  copies and read side.

Weaknesses
----------

After clk cycle 680 of the workload the reference has failed, so the check
compares the ports of the two runs only up to there. The run on e2d6a1e's
cases covers the rest, but it is not part of the check. The induction does
not start from reset, so it proves points whose first cycles after reset
differ; only the traces show those.
