First placement of the complete design, BEAM 8
==============================================

The complete RTL of commit b9ed2fc, still at BEAM 8, went through the flow to
detailed placement (make place, 8 threads). Synthesis gave 104,298 cells and
19,145 flip-flops. The floorplan sized the L-shaped core at 64,298 um2 for a
starting utilization of 51.9%, and 115,045 instances were placed.

Placed worst setup slack was -366 ps (TNS -18.5 ns) before repair. The three
worst groups had RTL causes, not placement ones:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
   * - core_reset.stages[1] to score_tready
     - -319 ps
     - the port was driven from the west-edge reset synchronizer through an
       OAI21 and 10 buffers across the die
   * - lanes.s5_first to every lane's list
     - -131 ps
     - one flop fanned out to all 16 lanes through a 15-buffer chain
   * - state_out_tready to gather.order_count
     - -119 ps
     - the port, with 500 ps of external delay, reached the gather's issue
       counters

::

    Startpoint: core_reset.stages[1]$_DFF_PN0_
    Endpoint: score_tready (output port clocked by clk)
         10   29.1  126.3   72.8  553.0 v _143479_/Y (BUFx2_ASAP7_75t_SL)
          1   10.5   53.0   84.5  972.3 v output665/Y (BUFx2_ASAP7_75t_L)
                                  -318.6   slack (VIOLATED)

With repair_timing added to the detailed placement stage, the same netlist
placed at +2.3 ps worst setup slack and +11.3 ps hold, after 101 cells were
resized (89 of them threshold-voltage swaps). We fixed the three causes in the
RTL anyway, in commit f9d880c: each handshake output now comes from its own
flop beside its pin, each lane registers its own stage flags, and
state_out_tready drives only the gather's output register and queue.

Not checked in this run: routing congestion, clock tree, and the shift mode,
whose constraint check failed on the unregistered score_tready.
