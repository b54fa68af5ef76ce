Trial synthesis for the BEAM choice
===================================

We synthesized the complete RTL of commit b9ed2fc three times with ``make synth``
(flow/synth.tcl, the same settings each time), changing only ``BEAM`` in a copy
of rtl/bsd_params.vh. Macros are black boxes, so the counts are standard cells
only.

.. list-table::
   :header-rows: 1

   * - BEAM
     - cells
     - cell area (um2)
     - SLVT share
   * - 8
     - 104,285
     - 13,387
     - 9.3%
   * - 7
     - 97,417
     - 12,587
     - 9.4%
   * - 6
     - 91,585
     - 11,785
     - 10.1%

The plan expects about 46,200 cells at synthesis and about 52,000 placed
instances, so every setting is far above the estimate and BEAM 6 comes
nearest. We set ``BEAM`` to 6. The design was not cut to fit beyond that.

Most of the excess is in logic the plan's table underestimates. A generic
count of the BEAM 8 design per unit (Yosys without ABC) gave the lanes 47,215
cells and 9,769 flip-flops, the merge 12,806 and 1,637, the gather 6,038 and
2,691, the ingest 5,330 and 1,201, and the traceback 5,105 and 959, against
the plan's 29,200, 5,000, 6,000, 1,500 and 2,500 cells. The flip-flop total is
19,156 against the plan's 14,800. The gather keeps a spine register for each
stream (1,024 flip-flops), which one shared spine register could replace.

Not run: placement at BEAM 6 and 7 for this comparison. The counts are from
synthesis only.
