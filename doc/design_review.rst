Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and the cases below were worked through it. A
second set of cases (S1 to S5) was found later by reading the plan and the
requirements. Each row gives the failing case, its severity, the fix that went
into the specification and the test or run that is meant to cover it. A test
named here passes on the RTL of the commit that the README names, unless it
is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - X and X + l both survive, then X + l survives a frame by blank. The
       link (X', l) cannot be placed because the blank extension carries no
       label, so two copies of one prefix split its probability.
     - high
     - Each record keeps its last label, copied on a blank extension, and the
       merge takes the link's label from the record.
     - bench ``duplicates``
   * - R2
     - After a start (n = 1) the first frame's survivors all point at
       hypothesis 0, whose state word was never written.
     - high
     - A start waits for an 8-beat initial return that is written like any
       return. A frame before it is dropped with an error word.
     - bench ``errors`` and every run's start sequence
   * - R3
     - At beat 0 lanes 0 to 7 need eight different parent scores, but D1 had
       one copy for four lanes.
     - high
     - Lanes 0 to 7 have their own parent-score register, loaded with
       score_i on beat 0 and score_h after.
     - bench ``workload`` with distinct scores
   * - R4
     - The merge moves the score table on, then the return is dropped for
       being short, so scores and states describe different frames.
     - high
     - A bad return ends the utterance with an error word.
     - bench ``errors``
   * - R5
     - A clear of the lane lists at the snapshot and the next frame's beat 0
       insert hit one register in one cycle.
     - high
     - No separate clear. A first-beat flag masks the valid bits in the
       insertion compare.
     - bench ``workload``, frames of all four streams back to back
   * - R6
     - End of utterance in the cycle after a last beat lets the traceback read
       a ring slot before the merge writes it, and a start right after is
       overwritten by the pending merge.
     - high
     - A command waits until its stream has no frame, merge, gather or return
       in flight.
     - bench ``commands``
   * - R7
     - A return for stream Y arrives while X's gather is stalled and before
       Y's gather, and is written into Y's bank.
     - high
     - A return is accepted only for the stream at the head of the gather
       order once its gather has ended, and is otherwise a bad return.
     - bench ``errors``
   * - R8
     - rst_n falls between edges and score_tready stays high until the next
       edge, where a beat is counted as sent but lost.
     - medium
     - The handshake outputs are gated by unscanned flip-flops with
       asynchronous reset.
     - bench ``reset_core`` and ``reset_audio``
   * - R9
     - The early macro clock branch, set at 60 ps at SS, shrinks to about
       35 ps at FF and misses the macros' 50 ps hold.
     - high
     - The offset is at least 55 ps at FF (about 100 ps at SS), checked at
       both corners before the tree is accepted.
     - clock tree run (not built yet)
   * - R10
     - The lanes draw about 14 mW beside the notch, where no bump lands, and
       read 2.2 to 2.7% of drop against 2%.
     - medium
     - Sources along the M9 straps under each pad, halved M8 and M9 pitch
       over the east part, and a drop estimate at placement.
     - placement drop estimate and sign-off ir (not run yet)
   * - R11
     - The core was sized from the area before scan, so the placed design
       starts at 54.5% rather than 52%.
     - medium
     - The 52% is counted on the scan netlist with taps, before the tree.
     - floorplan check in CI (scripts/check_floorplan.tcl)
   * - S1
     - A start right after an end acts while the traceback still needs the
       old utterance's back-pointers, and the new frame 0 overwrites them.
     - high
     - A start acts only in idle, which a stream reaches after its flush has
       sent every label and the end word.
     - bench ``commands``: two utterances of 100 frames, each ended and
       restarted in consecutive cycles, one with the transcript blocked
   * - S2
     - End and start arrive in consecutive cycles while a return is in
       flight, and one register per stream loses one of them.
     - high
     - Each stream has a queue of two commands that act in order. A third is
       dropped with an error word.
     - bench ``commands``
   * - S3
     - Successive tracebacks follow different hypotheses, so the transcript
       joins labels that no hypothesis ever held.
     - high
     - Each record keeps its ancestors at the next four commit frames. The
       merge of a commit frame masks, for one frame, every hypothesis whose
       ancestor differs from that of the best.
     - bench ``traceback``
   * - S4
     - The initial return arrives before its start has acted, is taken as a
       bad return, and the start then waits for a return that never comes.
     - high
     - A return that cannot be accepted is held with state_in_tready low
       while its stream has a command queued.
     - bench ``commands``
   * - S5
     - The plan gives no order for equal scores, so the lanes, merge and
       model can keep different survivors.
     - high
     - Higher score first, then lower lane, then earlier beat. An equal
       candidate is inserted behind existing entries and the lower lane wins
       in the merge.
     - bench ``ties``
