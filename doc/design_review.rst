Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and the cases below were worked through it. A
second set of cases (S1 to S5) was found later by reading the plan and the
requirements. A third set (C1 to C7) was found by reading the requirements
and the plan as changed for the stream-column floorplan and the scan order
after the clock tree. Their fixes are not made yet, and each is open until a
run named in its last column shows it. The last column gives what the fifth
full run has shown so far. Each row gives the failing case, its severity, the fix that went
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
     - A window instead of a minimum: the macros must lead their drivers by
       92 to 150 ps at SS and at least 45 ps at FF, and no capture register
       of the read data may clock more than 225 ps after the macro at SS,
       since the typical-only views do not slow down at SS while the tree
       does. The tree stage tunes each macro's tap into 105 to 135 ps, and
       ``scripts/check_clock.tcl`` judges the window at both corners.
     - stream-column CTS trial (open until a routed run passes the check)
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
   * - C1
     - The read multiplexers and spine register of a stream sit between its
       two read bands (12.3 to 47.1 um). The cut just below the upper bank's
       read band then carries the upper read data south, the spine north and
       the lower bank's write data south, 768 wires plus the lower bank's 9
       address, enable and clock wires. Once the via stacks under the M5
       straps are taken off M3 and M7, the channel keeps about 1,030 vertical
       tracks, so the cut needs 75% of them and not the plan's 520, unless
       the through wires go over the banks on M5 and M7, which the plan does
       not count.
     - medium
     - Place the lower bank of each column R180 (pins still east, read band
       on top), so that the two read bands meet at 34.5 to 59.4 um and the
       multiplexers and spine register sit level with both. Every cut then
       carries at most the spine, the write bus and the lower bank's
       controls (about 521). The orientation rules in
       ``scripts/check_floorplan.tcl`` and ``scripts/channel_usage.py`` must
       allow R180 under MY within a column.
     - ``scripts/channel_usage.py`` on the next full run's global routes,
       worst cut per channel, and the detailed route's markers in the
       channels. The fix was not made. On the fifth full run's global routes
       the worst cut of channels 0 to 2 lies at y 34 to 50 um and uses 60.3
       to 76.4% of the vertical tracks, and its detailed route left no
       marker in a channel between banks
   * - C2
     - The band between the bank tops (96.0 um) and the back-pointer macros
       (129.6 um) is 33.5 um high and also holds the traceback. Under the
       east end of the rings (x 105 to 114 um) it carries the spines of
       streams 0 and 1 (512), the write bus (256) and the bank and ring
       addresses and enables (about 70). That is about 840 wires on 698 M4
       and about 450 M6 tracks, or 73%, and 84% if the back-pointer word
       also comes through the band. The plan counts no horizontal cut, and
       channels 0 and 1 open under the ring channels, so the rings' data
       turns into the band at the same place.
     - medium
     - Count this cut in the plan. Gate each spine register's output with
       its stream's select and OR the four into one 256-bit read bus along
       the band, in the same cycle, which brings the cut to about 580 (50%).
       Otherwise plan the spines on M6 and M7 over the bank columns and
       count those tracks.
     - congestion report of the next full run's global route, read over the
       band, and equivalence and bench ``workload`` if the read bus changes
   * - C3
     - Channel 3 (x 186.2 to 203.2 um) has no bank back to its east. Below
       the notch the core runs on into the east part, where the lanes, the
       merge and the score table sit near the placement density, and
       ``bank_channel_columns`` is empty. The placer can fill channel 3 with
       east-part cells and their wires, where stream 3's 1,042 pins must
       escape, so the plan's statement that a channel holds one stream's
       wires only does not hold there.
     - medium
     - Give channel 3 an edge of its own, a placement blockage with a
       maximum density over the channel (``bank_channel_columns`` {3}) and a
       2 um keep-out along its east side up to the band. The plan describes
       this edge.
     - floorplan check in CI (keep-outs), ``scripts/channel_usage.py``
       comparing channel 3 with channels 0 to 2, and detailed route markers
       in channel 3. The fix was not made. On the fifth full run's global
       routes channel 3 uses 74.9% of its vertical tracks at its worst cut,
       about as much as channel 2, but its M3 is the fullest single layer of
       any channel (94.5% at y 81 um). Its detailed route left 2 M6 spacing
       markers against a VSS strap at the channel's west edge (x 186.13 um)
   * - C4
     - The restitch makes the first flop of the depth-first walk the
       ``scan_in`` register and the last one the ``scan_out`` register,
       chosen only by their place in the tree. These are the west-most and
       east-most leaves, which may be gated or at the far end of a branch,
       and ``scripts/check_clock.tcl`` holds every scan port register within
       30 ps of the mean arrival. The tail of a southern chain moves to the
       east part, about 500 um from its pin at the top of the west edge, and
       drives the old tail's buffers through an unbuffered stub on a
       functional output until global routing. The ends of chain 15 are in
       no window check.
     - medium
     - Treat each chain's walk as a cycle and cut it where both ends lie
       within 20 ps of the mean arrival, nearest the west edge. The one
       wrap-around hop then shares only the root and is left to hold
       repair. Add ``scan_in[15]`` and ``scan_out[15]`` to the
       ``audio_clk`` port group of ``scripts/check_clock.tcl``.
     - ``scripts/check_clock.tcl`` at SS and FF after the clock tree, and
       sign-off's port budgets in both modes. The cut of the walk was not
       made. The tree stage keeps each chain's head where its port brings
       it and balances the port registers again after the restitch, and
       chain 15's ports are in the ``audio_clk`` group of the check. On the
       fifth full run's tree the check passed at SS and FF, with the 287 clk
       port registers within 14.6 ps of their mean at SS. Sign-off's port
       budgets on that tree are not run yet
   * - C5
     - Neighbours share all of the tree but its last stage only within one
       leaf cluster (at most 24 flops). Where the walk passes from one
       subtree to the next, the pair shares only their common ancestor.
       Every core chain spans the die, so it crosses near the top of the
       tree at least once, where the plan's own figure of up to 50 ps at SS
       applies, and each entry to or exit from a clock gate's tree leaves
       the gate and its delay buffers unshared (up to 2 per gate and chain).
     - low
     - The plan states the rule for leaf clusters and says that the
       remaining hops are left to hold repair after the tree.
       ``flow/cts.tcl`` reports per chain the hops between different leaf
       nets.
     - clock tree run, hold endpoints after the restitch, and sign-off hold
       in shift mode at FF
   * - C6
     - The read data's hold at a spine register sets a ceiling on the macro
       lead that nothing checks. At SS the typical-only view gives 196 ps
       of clock-to-output (0.90 derate), with about 14 ps of multiplexer
       and wire and the flop's -10 ps hold. Less 8 ps of uncertainty and
       about 20 ps of derate on the unshared branches, the lead over the
       spine flop must stay under about 192 ps. ``flow/cts.tcl`` aims its
       first estimate at 175 ps and moves only taps under 110 ps, and a
       spine flop that arrives 20 to 30 ps after the macro's earliest driver
       crosses the ceiling.
     - low
     - Check a ceiling of 160 ps at SS against the read-data capture
       registers in ``scripts/check_clock.tcl`` and in the second pass of
       the macro branch. The plan states the ceiling and marks the read
       path's hold figures as estimates, since they rest on a typical-only
       macro view.
     - ``scripts/check_clock.tcl`` at SS and FF, and sign-off hold at SS on
       the spine registers. The check now holds the last capture register
       within 225 ps of the macro at SS (clock-window trial: at most
       218.8 ps, read-data hold -4.4 ps at global routing). On the fifth full
       run's tree the last capture was at most 167.5 ps after its macro and
       the leads were 115.8 to 135.5 ps at SS
   * - C7
     - The chains are restitched in the clock tree stage, after the chain
       check of the floorplan check in CI, which reads the placed design. A
       chain broken or shortened by the restitch is then found only by
       ``scripts/scan_shift.py`` at the end of ``make signoff``.
     - low
     - Run the chain section of ``scripts/check_floorplan.tcl`` on the
       clock tree stage's database as well, and stop the stage when it
       fails.
     - clock tree run and ``scripts/scan_shift.py`` on the routed netlist.
       The flow does not run the chain check after the tree. Run by hand on
       the fifth full run's clock tree database (commit 8f3b1e1),
       ``scripts/check_floorplan.tcl`` passed with all 17,216 scan flops on
       their 16 chains
