Capacitance margin of the repair at global routing
==================================================

Global routing's repair kept a 10% capacitance margin that had no
derivation. We measured how the load of every signal driver changes between
the global routes' estimate and the routed extraction in the fourth full run,
at SS, with scripts/cap_margin.tcl. One OpenROAD session read 10_groute.odb
and ran ``estimate_parasitics -global_routing``, and another read
11_droute.odb with 11_droute.spef. Both ran at 4 threads with the SS Liberty
only, the func-mode SDC and the test controls free, as in the repair. Load
and limit are the timer's own (``report_check_types -max_capacitance``), so
the load is the net's wire and pin capacitance with coupling taken to ground,
and the limit is the Liberty ``max_capacitance`` of the driving pin.

The database keeps its global routes. ``grt::have_routes`` is true right
after ``read_db``, and the estimate on those routes gives the stage's own
figures (setup -10.2 ps, TNS -86.0 ps, as in reports/groute_slack.txt), so
neither ``global_route`` nor the guide file was needed.

The comparison covers 116,952 drivers, the same pins with the same cells
and limits in both databases. The 910 clock nets, the two supply nets, 80
nets without loads and 215 drivers of tied nets, which are constant and have
no check, were left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - routed (11_droute.spef)
   * - signal drivers over their limit
     - 0
     - 0
   * - fullest driver
     - 75.6% (``_096354_/Y``, AOI21x1_ASAP7_75t_R)
     - 74.8% (``_096399_/Y``, AOI21x1_ASAP7_75t_R)
   * - drivers within 10% / 20% of their limit
     - 0 / 0
     - 0 / 0

Routed load over the estimate, from the report:

.. list-table::
   :header-rows: 1

   * - drivers
     - count
     - median
     - 90th percentile
     - 99th percentile
     - 1.10 or more
     - 1.25 or more
   * - every signal driver
     - 116,952
     - 0.909
     - 1.039
     - 1.218
     - 4.95%
     - 0.61%
   * - at a quarter of their limit or more
     - 875
     - 0.993
     - 1.128
     - 1.318
     - 14.74%
     - 1.83%
   * - the same 875, wire only
     - 875
     - 0.989
     - 1.154
     - 1.353
     - 18.97%
     - 2.74%

.. code-block:: text

   highest estimated use:
     _096354_/Y (AOI21x1_ASAP7_75t_R) estimate 75.6%, routed 73.9% of the limit
     _096185_/Y (AOI21x1_ASAP7_75t_R) estimate 72.8%, routed 68.9% of the limit
   over the limit: 0 estimated, 0 routed
   estimated load against the limit, and drivers over it once routed:
     >= 100%           0 drivers,    0 over
     90 to 100%        0 drivers,    0 over
     80 to 90%         0 drivers,    0 over
     70 to 80%         4 drivers,    0 over

Cause and margin
----------------

No driver came within 20% of its limit, so the count of misses that sets the
slew margin has nothing to count here. The repair at global routing found 562
slew violations and no capacitance violation (logs/10_groute.log), and the
slew limit kept every load lower. The margin still matters. The fullest
drivers are AOI21x1 cells, whose limit of 23.04 fF is half that of the other
x1 cells. In the kit's SS Liberty the SLVT AOI21x1 reaches its limit with an
output transition of 225 to 231 ps and the LVT one at 264 to 267 ps (input
transitions of 5 to 80 ps), so with slews aimed at 256 ps the capacitance
limit comes first for them. Five SLVT x3 outputs (INVx3, BUFx3, MAJx3, DLLx3
and DHLx3) reach theirs at 311 to 314 ps, so the slew aim holds them at
about 82% of it.

The margin then follows from the drivers that carry a real load. Over every
driver the routed load is below the estimate (median 0.91), since small
nets dominate. For the 875 drivers at a quarter of their limit or more it was
at the median 0.99 times the estimate and 1.25 times or more on 1.8% of them.
A driver repaired to the edge of a 10% margin would go over about one time in
seven once routed, and at 20% about one time in fifty, the rate that the slew
margin accepts (1.7%). The repair's capacitance margin is 20%.

Bad inputs
----------

The script must stop with an error where a load cannot be read, rather than
count a zero:

.. list-table::
   :header-rows: 1

   * - input to the routed session
     - result
   * - a SPEF path that does not exist
     - ``cannot read the SPEF .../missing.spef``, exit status 1
   * - the first 1,000 nets of 11_droute.spef
     - ``115979 signal drivers have no parasitics``, exit status 1

On the partial SPEF, ``report_parasitic_annotation`` passed 18,666 drivers
whose nets the file did not contain. The script therefore also counts a
driver with loads and no wire as missing, which caught them.

Commands
--------

``$RUN4`` is the fourth full run's beam_search_decoder folder and ``$BUILD``
a build folder of our own, on a machine shared with other jobs:

.. code-block:: text

   make BUILD=$BUILD $BUILD/lib/.unpacked                                  3 s
   export BUILD_DIR=$BUILD FLOW_THREADS=4
   CAP_DB=$RUN4/10_groute.odb CAP_TABLE=$BUILD/cap/groute.tsv \
     openroad -no_init -exit -threads 4 scripts/cap_margin.tcl            131 s, 2.4 GB
   CAP_DB=$RUN4/11_droute.odb CAP_SPEF=$RUN4/11_droute.spef \
     CAP_TABLE=$BUILD/cap/droute.tsv CAP_ESTIMATE=$BUILD/cap/groute.tsv \
     openroad -no_init -exit -threads 4 scripts/cap_margin.tcl            151 s, 2.4 GB

The bad inputs ran as the second session with ``CAP_SPEF`` changed (50 s and
94 s).

Not checked
-----------

- Only the fourth full run was measured, and its repair aimed both slew and
  load 10% under the limits. The flow now aims slews at 256 ps, so loads
  will sit lower. The 20% margin has not been through a flow run, and what it
  costs in buffers and area is not known.
- With no driver near its limit, the margin rests on the ratios alone, not on
  counted misses as the slew margin does.
- FF was not compared, though the repair checks both corners.
- The estimate on the loaded routes was matched with the stage's setup slack
  and TNS only, not net by net.
- The Liberty transitions at the limit were read with a scratch script that
  was not kept.
- The databases after the ECO (12_eco_vt.odb, final.odb) were not compared.
