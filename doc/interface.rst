Interface specification
=======================

The beam search decoder runs the transducer beam search for four seat-zone
streams. The NPU streams log-probabilities for the hypotheses of one stream at
a time, and we keep the best ``BEAM`` extensions, send their parents' predictor
states back to the NPU, take the updated states in return, and send the best
path as a partial transcript. This page gives everything that is seen at the
ports, so that the design can be verified from it.

``BEAM`` is 6 (``rtl/bsd_params.vh``). Every figure below that depends on it
is written for ``n`` hypotheses, where ``n`` is 1 for the first frame after a
start and ``BEAM`` for every later frame. With ``BEAM`` at 6, a frame is 385
beats (65 for the first frame after a start), and a gather or a return is 48
beats.

Ports
-----

Every port belongs to ``clk`` except the transcript, which belongs to
``audio_clk``. Every port has a register directly behind it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (800 MHz) and its reset, active low, asynchronous assertion
   * - ``audio_clk``, ``audio_rst_n``
     - in
     - 1, 1
     - transcript clock (196.608 MHz, asynchronous to ``clk``) and its reset
   * - ``score_tvalid``, ``score_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake of the score port
   * - ``score_tdata``
     - in
     - 256
     - sixteen log-probabilities, lane ``i`` in bits ``16i+15:16i``
   * - ``score_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``score_tdest``
     - in
     - 2
     - stream
   * - ``score_tuser``
     - in
     - 1
     - 1 for a configuration command
   * - ``state_out_tvalid``, ``state_out_tready``
     - out, in
     - 1, 1
     - handshake of the parent states
   * - ``state_out_tdata``
     - out
     - 256
     - one word of a predictor state
   * - ``state_out_tlast``, ``state_out_tdest``
     - out
     - 1, 2
     - last beat of a gather, stream; both are 0 from reset until the first beat
   * - ``state_out_tuser``
     - out
     - 14
     - new hypothesis index (13:11), blank flag (10), label (9:0)
   * - ``state_in_tvalid``, ``state_in_tready``
     - in, out
     - 1, 1
     - handshake of the returned states
   * - ``state_in_tdata``, ``state_in_tlast``, ``state_in_tdest``
     - in
     - 256, 1, 2
     - one word of an updated state, last beat of a return, stream
   * - ``transcript_valid``, ``transcript_ready``
     - out, in
     - 1, 1
     - valid/ready handshake on ``audio_clk``
   * - ``transcript_data``
     - out
     - 32
     - transcript word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and scan mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 14 on ``clk``, chain 15 on ``audio_clk``

A transfer takes place on a rising edge where valid and ready are both high.
``score_tready`` is high in every cycle once the core is out of reset, so the
NPU never waits on the score port.

Number formats
--------------

A log-probability is a 16-bit two's complement number with 10 fraction bits
(nats). A score is 20 bits, two's complement, 10 fraction bits. Every sum is
saturated to the 20-bit range, from -524288 (-512 nats) to 524287.

The log-add of two scores ``a`` and ``b`` is ``sat(max(a, b) + T[index])``,
with ``d = |a - b|`` in units of 2^-10. ``T[i] = round(1024 * ln(1 + exp(-i/8)))``
for ``i`` from 0 to 63 (``T[0]`` is 710), and ``T[i] = 0`` for ``i`` of 64
and more. Revision A takes ``index = d >> 7``.

Revision B rounds ``d`` to the nearest table step of 128 instead of truncating
it, in every lane, with ``index = (d + 64) >> 7``. Its index is one higher
than revision A's exactly when bit 6 of ``d`` is set. For ``d = 200``,
revision A takes index 1 (``T[1]`` is 648) and revision B takes index 2
(``T[2]`` is 590), so revision B's sum is 58 lower. Rounding passes entry 63
from ``d = 8128``, where the index is 64 and the correction is 0. The lanes
treat every ``d`` of 8192 and more as far and take index 64 for it, which also
adds 0.

The prefix hash is 32 bits. The empty prefix hashes to ``0xFFFFFFFF``. Appending
label ``l`` steps the hash over the 10 label bits, least significant first,
with the reflected CRC-32 polynomial::

    for j in 0..9:
        b = (h ^ (l >> j)) & 1
        h = (h >> 1) ^ (0xEDB88320 if b else 0)

Stream sequence
---------------

A stream is in one of five states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - idle
     - no utterance; after reset every stream is idle
   * - init
     - started, waiting for the 8-beat return with the predictor's initial state
   * - ready
     - waiting for its next score frame
   * - busy
     - a frame, its merge, its gather or its return is in flight
   * - flush
     - the utterance has ended and its remaining labels are being sent

Normal operation of one stream is: start command, initial return, then frames,
each followed by its gather and its return, and at last an end command.

**Start.** The stream gets one hypothesis (index 0) with score 0, the empty
prefix, length 0 and no duplicate link, and its frame counter is set to 0. It
then waits in init for an initial return of exactly 8 beats, which becomes the
state of hypothesis 0.

**Frame.** A frame of stream ``s`` with ``n`` hypotheses is ``1 + 64n``
consecutive beats with ``score_tuser = 0``, the first of which carries
``score_tdest = s`` (the later beats' ``tdest`` is not read), and ``tlast`` on
the last. Beat 0 carries the blank log-probability of hypothesis ``i`` in lane
``i`` for ``i < n``; the other lanes of beat 0 are not read. Beat
``1 + 64h + k`` carries labels ``16k`` to ``16k+15`` of hypothesis ``h``, label
``16k + i`` in lane ``i``. A frame of another stream may start in the cycle
after a last beat.

Every hypothesis ``h`` with score ``S_h`` gives a blank candidate
``sat(S_h + blank_h)`` and, for each label ``l``, a label candidate
``sat(S_h + lp_h(l))``. A blank candidate keeps the prefix, and a label
candidate appends ``l``.

**Duplicates.** Hypotheses A and B form a link when B's prefix is A's prefix
followed by label ``l``. The candidate (A, ``l``) then has the same prefix as
B's blank candidate. The two are log-added into one candidate, which counts as
B's blank candidate and takes the lane and beat of (A, ``l``). Links are found
at the end of each merge, for the next frame, by comparing hashes and lengths:
survivors A and B form a link exactly when B's length is at least 1, B's
length is A's length plus 1, and the hash of B's prefix without its last label
equals A's hash. ``l`` is B's last label. A hypothesis is the B of at most one
link, and may be the A of several. If several survivors could be B's A (two
unmerged copies of one prefix, or a hash collision), the one with the lowest
index is taken. Two or more links can share one (A, ``l``) only after a hash
collision between prefixes of one stream. (A, ``l``) is then log-added into
the blank candidate of the highest-index B among them, and the blank candidate
of every other such B stands on its own.

**Order.** All candidates of a frame are ranked by score, higher first. Equal
scores are ranked by lane, lower first, and then by beat, earlier first. A
blank candidate counts in lane ``i`` at beat 0 for hypothesis ``i``, and a
merged duplicate in the lane and beat of its (A, ``l``). The first ``BEAM``
become the new hypotheses 0 to ``BEAM - 1`` in that order, and every score is
renormalized as ``sat(score - best)``, so hypothesis 0 has score 0.

**Pruning.** The traceback commits a stream's labels 32 frames at a time
(below). To keep each committed path an ancestor of every later hypothesis,
the merge of frame ``t`` with ``t mod 32 = 31`` and ``t >= 127`` looks at the
ancestors of the new hypotheses at frame ``t - 96``. In the next frame of the
stream, every hypothesis whose ancestor there differs from that of hypothesis
0 gives no candidate, and a link in which A or B is such a hypothesis is not
used. With no link, B's blank candidate stands on its own and (A, ``l``) is an
ordinary label candidate.

**Gather.** After the merge the block sends ``8n'`` beats on ``state_out``
(``n'`` is ``BEAM``): for new hypothesis ``j`` from 0 up, the 8 words of the
state of its parent, in word order. Every beat carries ``tdest = s`` and in
``tuser`` the index ``j``, the blank flag and the label of hypothesis ``j``
(label 0 for a blank). ``tlast`` marks the last beat. One gather is sent at a
time, in the order in which the merges finish.

**Return.** The NPU returns ``8n'`` beats with ``tdest = s`` in the same order
and with ``tlast`` on the last, and the returned words become the states of
the new hypotheses. The first beat's ``tdest`` names the stream of the whole
return, and the later beats' ``tdest`` is not read. Returns come back in
gather order. When the return ends, the stream is ready for its next frame.
The NPU must leave at least three cycles between the edge that transfers the
return's last beat and the first beat of the stream's next frame (that first
beat may be transferred on the third rising edge after it), after an initial
return as after a frame return. A frame that starts earlier is dropped with
error word 1.

**Latency and rate.** The turnaround of a frame, from the rising edge that
transfers its last beat to the first rising edge at which ``state_out_tvalid``
is high with its first word, is at most 30 cycles. The block accepts one score
beat in every cycle. A gather sends one beat in every cycle in which
``state_out_tready`` is high, and a return is taken at one beat a cycle.

Configuration commands
----------------------

A beat with ``score_tuser = 1`` is a command for stream ``score_tdest``. It
may arrive at any time, also between the beats of a frame, and is not counted
as a frame beat. ``tlast`` is not read. The command code is ``score_tdata[7:0]``.

.. list-table::
   :header-rows: 1

   * - code
     - command
   * - 0x01
     - start stream
   * - 0x02
     - end of utterance

Each stream has a queue of two commands, which act in order of arrival. The
command at the head acts when its stream allows it:

* An end acts in init or ready, and moves the stream to flush. In idle it is
  removed without effect. In busy or flush it waits.
* A start acts in idle. In init or ready it first acts as an end, and then
  waits for idle. In busy or flush it waits.

A stream in init counts as busy for its commands from the acceptance of the
first beat of its initial return until that return is complete or has failed.
A start that meets an initial return therefore acts as an end on the
utterance that this return serves, and the stream then waits in init for a
new initial return.

A frame sees a command of its stream if the frame's first beat is transferred
in the cycle after the command's beat or later. A return sees it from the
second cycle after, and an initial return whose first beat is transferred
earlier is accepted ahead of the command. The hold of a return that cannot be
accepted (see Errors) counts the command already from the cycle of the
command's beat.

A third command for a stream whose queue is full is dropped with error word 5.
An unknown code is dropped with error word 6, even when the queue is full.

**End of utterance.** In flush the traceback sends the labels of every frame
not sent yet, along the best path from hypothesis 0 of the last frame, and
then an end word. The stream is then idle. A start that follows therefore
acts only after every label of the previous utterance has been sent, and its
frames count from 0 again without overwriting back-pointers that are still
needed.

Errors
------

* A frame whose stream is not in ready is dropped whole with error word 1. The
  stream keeps its state.
* A frame whose length is not ``1 + 64n`` is dropped whole with error word 2
  when its ``tlast`` arrives, or at beat ``1 + 64n`` if that beat has no
  ``tlast``; the beats up to its ``tlast`` are then dropped too. The stream
  keeps its beam and returns to ready, so its next frame may start in the
  cycle after that ``tlast``. A frame dropped under this rule or the one
  above is not counted in the frame numbers, the pruning or the traceback's
  steps.
* A return is accepted for a stream in init, and for the stream at the head
  of the gather order once its gather has sent its last beat. A return that
  cannot be accepted is held while its stream has a command queued. The port
  then takes at most its first two beats and holds ``state_in_tready`` low.
  An initial return can therefore be sent together with its start, unless a
  frame return of the stream is still to be sent, which must go first.
  Otherwise it is a bad return: its beats up to ``tlast`` are dropped,
  error word 3 is sent, and a stream that is not idle ends its utterance as on
  an end command.
* A return of the wrong length is a bad return with error word 4: at its
  ``tlast`` if it is short, or at beat ``8n'`` (8 in init) without ``tlast``,
  in which case the beats up to ``tlast`` are dropped. The stream ends its
  utterance as on an end command, and its flush includes the frame whose
  return failed.

Transcript
----------

Every 32 frames the traceback of a stream walks its best path back from
hypothesis 0 of the last frame ``t``, when 128 frames are not yet sent, and
sends the labels of the oldest 32 of them. The back-pointers of 256 frames are
kept for every stream. If the transcript is blocked so long that a merge would
overwrite the back-pointers of a frame not yet sent, the oldest 32 frames not
yet sent are dropped and an overrun word is sent first. One overrun word is
sent for every 32 frames dropped. A group of 32 frames counts as sent once its
walk has read the group's back-pointers, and its labels then go out whole. An
overrun that falls while the walk is still reading cancels that walk.

.. list-table::
   :header-rows: 1

   * - bits 31:30
     - word
     - other fields
   * - 00
     - label
     - stream (29:28), frame mod 256 (27:20), label (9:0), the rest 0
   * - 01
     - end of utterance
     - stream (29:28), the rest 0
   * - 10
     - error
     - stream (29:28), code (3:0), the rest 0
   * - 11
     - overrun
     - stream (29:28), first dropped frame mod 256 (27:20), 32 (7:0)

A label word is sent for every frame on the path that appended a label, and
none for a blank. For one stream, label, overrun and end words leave in frame
order. The order of error words against other words, and of words of
different streams, is free. Error words wait in a queue of four, and an error
that finds it full is lost. The transcript FIFO holds 8 words.

Resets
------

``rst_n`` resets the core domain and ``audio_rst_n`` the transcript domain.
Each is asserted asynchronously and released after two edges of its own
clock. ``score_tready``, ``state_in_tready``, ``state_out_tvalid`` and
``transcript_valid`` fall as soon as their reset is asserted, so no transfer
completes on an edge at or after the reset, and they rise only once the logic
behind them is out of reset. After ``rst_n`` rises, ``score_tready`` is first
high at the fourth rising edge of ``clk`` and ``state_in_tready`` at the
fifth.

* A core reset returns every stream to idle, empties every command queue,
  gather and return and the error queue, and clears the transcript FIFO,
  whose audio side is reset at once through a reset synchronizer of
  ``audio_clk``. ``transcript_valid`` falls with ``rst_n`` too, so no word is
  taken at or after the reset, and the words in the FIFO are lost. The audio
  domain keeps running.
* An audio reset clears the transcript FIFO, whose core side is reset through
  a synchronized copy, so the words in it are lost. The core domain keeps
  running, and later transcript words wait until the audio side is out of
  reset.

In scan mode the reset synchronizers are bypassed.
