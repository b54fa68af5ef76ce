Sixth full run
==============

The sixth full run lays out the mended RTL (commit f45d390, four port faults
fixed) from an empty build folder at the pinned 14 threads, with the flow of
the commits named below. The machine was new, so nothing of the fifth full
run was in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time
     - result
   * - synthesis to detailed placement
     - f45d390
     - 9 min
     - 94,459 cells at synthesis (SLVT 9.2%); utilization 51.88% over the
       L-shaped core; setup +9.7 ps and hold +11.3 ps at SS on placement
       parasitics
   * - clock tree
     - f45d390
     - 6 min
     - 1,510 hold buffers, 101,675 cells; setup +8.0 ps, hold -0.6 ps
   * - global routing
     - f45d390
     - 47 min
     - no overflow, 1,199,009 um of wire; 677 electrical repair buffers and
       3,310 hold buffers; setup +0.8 ps, hold +5.1 ps at the estimate
   * - detailed routing and extraction
     - f45d390
     - 32 and 1 min
     - 11 router markers: ten on M6 beside the VDD and VSS straps at the east
       edge of predictor bank 7 (x 186.0 to 186.4 um, y 60.7 to 74.2 um),
       and the write-data net ``net2385`` on M2 15 nm from the east edge of
       bank 3's macro
   * - Vt swaps
     - f45d390
     - 28 min
     - 5 drivers faster for slew, 16 cells faster for setup; the session
       with SS and FF loaded reads setup -33.9 ps before and -19.5 ps after,
       on paths that it does not act on (ports, or no cell left to swap)

The hold ECO then added 7 cells (27 nets with the detailed route's marker
nets). Its routing passes route those nets in scratch windows and check the
spliced database over the whole die:

.. list-table::
   :header-rows: 1

   * - flow
     - new markers after each pass
     - the last ones
   * - a3accb7, four passes, spots grown 5 nm
     - 2, 2, 2, 2
     - ``net2385`` at bank 3's edge, and a corner spacing of ``net2385``
       with ``net2412``
   * - 03c4d04, six passes, spots at cells grown 0.3 um
     - 11, 2, 2, 2, 1, 1
     - ``net2385`` at bank 3's edge, moving along it from pass to pass
   * - fb68534, strips 0.25 um deep and 6 um long outside a cell's edge
     - 11, 7, 3, 12, 19 after six passes
     - shorts and end-of-line markers of ``net2385`` and ``net2474`` at
       bank 3's pins on M4

The first try stopped on a script error before its passes (a3accb7 mends
it), and the other three failed with markers left. The strips made it worse.

The edge of bank 3 at x = 85.66 um holds the write-data pins on M4. The
router comes down from a pin on the first M3 track outside the edge (x =
85.689 um) and jogs east on M2, and the jog's via enclosure lies 15 nm from
the macro's M2 obstruction. The detailed router on the whole design, tried
with revision B's edit on the database after the Vt swaps, left this marker
too, so it is not the scratch windows alone. Why the router takes that track
has not been found.

Sign-off's crossing check on this run's placed netlist then failed the ready
flops on the core reset synchronizer's first stage, and the scan shift failed
chain 15, whose flops all captured from the clk side once the read pointers
had an asynchronous clear. 42e137a mends both in the RTL, so this run's
databases are not of the RTL of today. Its placement was made again and
passes both.

Not run: a hold ECO that converges, the final stage, GDS, sign-off and the
project's checks on a final database.
