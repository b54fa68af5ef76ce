Hand-off views of the fourth full run's database
================================================

``make handoff`` and ``make handoff-check`` were run on the fourth full
run's final database (final.odb after the threshold-voltage swaps, with its
final.spef, final.v and final.gds), as revision A, in a build folder of its
own at 4 threads, with every OpenROAD session of the whole design run alone.
Revision B had no database, so make wrote revision A only and said so::

    NOTE: revision B has no database at .../beam_search_decoder_revb/final.odb, so only revision A was handed off

The views took 40 minutes, the check 27 and the bad inputs 4, on a machine
shared with other jobs.

Timing models
-------------

Each corner's Liberty is written in an OpenROAD session of its own, since
with several corners loaded the fast model takes the slow corner's
clock-to-output. It is written from the func-mode SDC with its driving cells
and loads taken out, since otherwise the chip's own drivers and loads count
twice. Neither hazard was reproduced in this run, but a third one was.
``write_timing_model`` does not apply the SDC's derates, so the views carry
them in derated copies of the cell Liberty and of the SPEF
(flow/handoff_liberty.tcl). An early copy of each model moves the output
tables to the earliest clock-to-output, since a Liberty arc holds one delay.
An SS model written the plain way, with the SDC's derates left to
``write_timing_model`` and one library for both max and min, was checked
under the same top:

.. list-table::
   :header-rows: 1

   * - SS, top against block
     - plain model
     - hand-off views
   * - latest input arrival (setup)
     - +4.1 to +61.0 ps, optimistic
     - -0.4 to +7.4 ps
   * - earliest input arrival (hold)
     - -32.8 to -13.6 ps, optimistic
     - -2.8 to +8.3 ps
   * - clock-to-output, late
     - -45.6 to -16.8 ps, optimistic
     - -7.0 to +5.7 ps
   * - clock-to-output, early
     - +13.2 to +79.7 ps, optimistic
     - -5.0 to +1.7 ps

Differences are top minus block. A later latest input, an earlier
earliest input, an earlier late clock-to-output and a later early one are
optimistic. On ``score_tdata[0]`` the plain model allowed an arrival 38.7 ps
later than the block for setup, and accepted one 24.5 ps earlier for hold.

Check
-----

The check compares the folder with its manifest, then the abstract's
outline, obstructions and pins with the database, and then each port's
figures at each corner with those of the final database read as the final
timing reads it. From the report::

    views of revision A: 33 expected, 33 in the manifest
    obstructions on 20 layers, 40 boxes, each routing layer covering the 64004.0 um2 of the L-shaped outline
    872 pins, as in the database
    SS: clk arrives at the block's 17205 registers from 413.6 to 558.7 ps, mean 485.3 ps
    PASS: hand-off check, 5130 figures within 10.0 ps

Largest difference of each figure, top minus block:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - SS
     - +7.35 ps (``state_in_tdata[34]``)
     - +8.30 ps (``scan_in[1]``)
     - -7.03 ps (``transcript_data[29]``)
     - -5.01 ps (``scan_out[15]``)
   * - TT
     - +6.26 ps (``state_in_tdata[27]``)
     - +7.64 ps (``scan_in[4]``)
     - +5.71 ps (``scan_out[0]``)
     - -2.73 ps (``scan_out[15]``)
   * - FF
     - +4.98 ps (``scan_in[13]``)
     - +6.88 ps (``scan_in[4]``)
     - +5.06 ps (``scan_out[0]``)
     - +2.55 ps (``state_out_tdata[255]``)

On average the inputs' setup figures are 6.6 ps later at the top at SS and
their hold figures 7.0 ps later, as if the top clocked the block's registers
about 7 ps later than the block does. We take that to be the chip's driver
seeing the ``clk`` pin's 14.2 fF lumped, where inside the block it drives a
resistive trunk, but that was not shown.

The check was run on five bad sets of views, each with a manifest written
for it, and failed each for its own reason (``make handoff-check-bad``):

.. list-table::
   :header-rows: 1

   * - bad views
     - failures
     - first
   * - setup arc of ``score_tdata[17]`` 30 ps later in the SS models
     - 1
     - differs by -22.74 ps (pessimistic)
   * - hold arc of ``score_tdata[17]`` removed from the SS models
     - 1
     - missing figure at the top
   * - SS models offered as the FF views
     - 1,623
     - ``audio_rst_n`` setup differs by +11.67 ps (optimistic)
   * - abstract obstructed over its bounding box
     - 87
     - obstructions in the notch on all 20 layers, at each corner
   * - TT early model missing
     - 2
     - missing view, and no top figures at TT

Its first run reported the second and fourth cases as failing "for another
reason": their expected lines lacked the corner in front. With that fixed,
all five failed as they must. The first manifest also listed its own
temporary file. That was seen in the make output and fixed before the check
ran.

Each SDC view was read back on the final database in a session of one
mode and corner, as the final timing reads it (SPEF, the SDC, SPEF again),
against the sign-off slack of the fourth full run's final database:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, read back / sign-off
     - hold, read back / sign-off
   * - func, SS
     - +4.7 / +4.7 ps
     - -7.7 / -7.7 ps
   * - func, FF
     - +368.1 / +365.6 ps
     - -4.8 / -4.8 ps
   * - shift, SS
     - +56.6 / +56.6 ps
     - -7.7 / -7.7 ps

The 2.5 ps at FF comes from the reference registers chosen at three
corners, as in the run record "Final timing against sign-off". TT and shift at FF were not read back.

The scan chains of the final netlist were traced and shifted again
(``scripts/scan_shift.py``): 14 chains of 1,146 flops, one of 1,143 and one
of 29 on ``audio_clk``, 17,216 in all, every chain passing.

Not done or not shown
---------------------

- Revision B: no database, no views, no check.
- The residual offset of about 7 ps on the ``clk`` inputs, optimistic for
  setup, is inside the tolerance, and its cause is assumed.
- The SDC files were written with the three corners loaded, so their
  reference registers are not sign-off's at each corner.
- The plain model and the SDC read-back ran from scratch scripts outside the
  repository, once each.
- An earlier version of flow/handoff_sdc.tcl, which read the plain SEQ
  Liberty, wrote the func SDC with the records macro's derate lines in
  another order, so the file's sha256 may not repeat between runs. Whether
  it repeats with the same script was not tried.
- The models are func mode only, and the resets' Liberty arcs are setup
  arcs, not the block's 1,250 ps bound.
- The figures were compared with the block's port figures, not with the
  slack tables of a sign-off run.
- make ran from a scratch makefile that includes flow/handoff.mk, since the
  repository's Makefile does not include it yet.
