Placement at BEAM 6 with the timing fixes
=========================================

The RTL of commit f9d880c (BEAM 6, the three timing fixes of the first
placement) went through ``make place`` and the checks of ``make ci-flow``, with
8 threads. It is the run that the README's figures come from.

.. list-table::
   :header-rows: 1

   * - figure
     - BEAM 8, b9ed2fc
     - BEAM 6, f9d880c
   * - cells at synthesis
     - 104,298
     - 93,992
   * - placed instances
     - 115,045
     - 104,927
   * - SLVT share, synthesis / placed
     - 9.3% / 8.1%
     - 9.1% / 8.2%
   * - die, less the notch (um)
     - 352.2 x 220.3 less 140.9 x 77.0
     - 344.7 x 215.5 less 137.9 x 75.3
   * - starting / placed utilization over the L-shaped core
     - 51.98% / 53.29%
     - 52.03% / 53.30%
   * - placed worst setup slack at SS, before repair
     - -318.6 ps
     -
   * - placed worst setup slack at SS, after repair_timing
     - +2.3 ps
     - +8.2 ps, TNS 0
   * - worst hold slack
     - +11.3 ps
     - +11.2 ps

From reports/floorplan.txt (the scan netlist with taps, before placement)::

    cell_area_um2 12086.9
    scan_area_um2 1261.2
    tap_area_um2 174.4
    macro_area_um2 18427.9
    die_um 344.682 x 215.460 less notch 137.862 x 75.330
    core_l_area_um2 61478.9

The worst setup path now runs inside the merge, from a group entry to a pop
pointer::

    Startpoint: merge.group_entry[0][10]$_DFF_P_
    Endpoint: merge.pointer[2][8]$_SDFFCE_PN0P_
                                    8.2   slack (MET)

The revision B check (scripts/check_revb.tcl) gives 201.4 ps of setup slack
from the lanes' C4 registers and at most 49.0% cell density over each lane's
region. Three pins miss the 320 ps slew limit by less than 0.1 ps.

The lanes are not placed in lane order along the score pins. Lanes 8 to 13
sit at the east edge and lanes 0 to 7 between x = 125 and 190 um, so the
score pins of lanes 0 to 7 reach their lanes over longer wires. We have not
yet looked into why.

Not run: clock tree, global routing (congestion), IR drop. The timing uses
ideal clocks and placement parasitics.
