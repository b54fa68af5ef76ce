Cycle reference
===============

The bench first passed on the complete RTL at commit b9ed2fc (BEAM 8). BEAM
then moved to 6 and two ingest bugs were fixed (68f283e), and the timing fixes
of the first placement added register stages at the ports and in the lanes
(f9d880c). Since those stages belong in the reference, the reference in
reference/rtl is the RTL of f9d880c.

``bash reference/compare.sh`` proves the current RTL sequentially equal to the
reference (Yosys equiv_make, equiv_simple and equiv_induct, with the macros
cut out as ports) and compares every port at every clock edge over the
workload run.

.. list-table::
   :header-rows: 1

   * - reference
     - RTL
     - equivalence
     - port traces
     - time
   * - 68f283e
     - f9d880c
     - FAIL, 834 unproven points
     - not reached
     - 11 min
   * - f9d880c
     - f9d880c
     - PASS
     - equal over 17,779 lines
     - 4.5 min
   * - f9d880c
     - ece8047
     - FAIL, 6 unproven points, all in state_out_tdest and state_out_tlast
     - not reached
     - 5 min
   * - ece8047
     - ece8047
     - PASS
     - equal over 17,779 lines
     - 5 min

A working copy whose score_tready rose a cycle later than the reference's
also failed the trace comparison at its first differing line::

    reference: PORT clk 9000 1 1 1 ...
    current:   PORT clk 9000 1 1 0 ...
    FAIL: port traces differ at line 22

At commit ece8047 the four-state reset check found state_out_tdest and
state_out_tlast unknown from reset until the first gather beat, and both
flops took the core reset. The comparison against the reference of f9d880c
then failed on exactly those six points (the port and the gather's register,
three bits each), since the reference leaves them unknown through reset. The
reference was frozen again on the RTL of ece8047, which is the frozen RTL.
