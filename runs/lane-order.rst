Lane order along the score pins
===============================

The 16 lanes take their log-probabilities from ``score_tdata``, 16 bits a
lane, whose pins run in lane order along the notch's horizontal edge. The
placement of commit 60ca2dc (``make place``, 14 threads) does not keep the
lanes in that order. We measured how far off they are, and placed the design
once more with every lane held under its own pins, to see whether the order
is worth a guide in the flow. It is not: the guided placement has 12.8% more
wire, far more dense spots and no setup path near its limit in either case.

How the lanes are measured
--------------------------

``scripts/lane_order.tcl`` reads a placed database. Only the flops keep
their lane's name after flattening, so a lane's logic is taken from the
fan-in cones of its flops and of its bits of the snapshot bank, up to the
next register. About 2,270 cells a lane (300 um2) are found so, and a few
hundred broadcast buffers fall in several lanes' cones and count for none.
For each lane the script gives the centroid and spread of its cells, the
mean position of its 16 score pins, and the wire length (HPWL of the whole
net) of four groups of nets:

.. list-table::
   :header-rows: 1

   * - group
     - nets
   * - score path
     - from the lane's score pins through the input buffers and the
       ``ingest.port_data``, ``ingest.logprob`` and ``lane_logprob`` registers
       into the lane
   * - lane inputs
     - a load in the lane, the driver outside (score bits, parent scores,
       flags, blank store, stage control)
   * - lane outputs
     - the driver in the lane, a load outside (mostly ``list_next`` into the
       snapshot bank)
   * - snapshot to merge
     - driven by the lane's snapshot registers

It also gives the worst setup slack at SS on placement parasitics of the
paths into and out of each lane's flops, and the cell density over 10 um
windows of the core (macro area taken off each window). A database without
the lanes stops it with an error (``lane 0 has 0 flops, expected at least
100``, tried on a two-cell database), and so does an unplaced one (tried on
``6_grid.odb``).

Flow placement
--------------

::

   lanes west to east: 5 2 6 7 4 9 1 3 8 0 10 15 14 12 11 13
   score pins west to east by lane: 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
   order: 33 of 120 lane pairs inverted, rank correlation 0.662, mean |centroid x - pin x| 34.4 um

Lanes 1, 3 and 11 to 13 sit within 12 um of their pins. Lanes 2 and 4 to 9
sit 38 to 73 um west of theirs, lane 15 45 um west and lane 0 37 um east.
Lanes 5 to 9 are also spread wider (30 to 42 um in x, against 10 to 20 um
for lanes 10 to 15). The score path is a small share of the lanes' wiring.
Its 1,794 nets are 11.6 mm, against 45.3 mm for the lanes' other inputs and
25.8 mm for their outputs, out of 763 mm in the whole design, so the placer
follows the lanes' other connections and a lane's 16 score bits count for
little.

Guided trial
------------

The trial ran ``flow/global_place.tcl`` and ``flow/detail_place.tcl`` on
the flow's ``6_grid.odb`` in a build folder of its own, at 4 threads, with
the guide added to a copy of the global placement script. After the flow's
own global placement, each lane's cells were moved into a strip under its
score pins, filled row by row at 55% in the lane's own order (by y, then
by x). The strips are 8.1 to 8.2 um wide and reach from 4 um below the notch
edge (y = 136.4 um) down to y = 63 to 65 um. Lane 0's strip also takes the
control pins' stretch, so it is 11.1 um wide and ends at y = 84 um. The
lanes were locked there while every other cell was placed again from
scratch, and then released, so that detailed placement, repair and the scan
stitching ran as in the flow.

Region guides were tried first, one ``dbRegion`` of type SUGGESTED with a
``dbGroup`` of the lane's cells for each lane. Global placement took them as
fences (the top level's fixed area rose from 32,020 to 40,747 um2, the
strips' area), but it counted the whole die's fixed area against each
region and stopped::

   [INFO GPL-0015] Region area:                   544.288 um^2
   [INFO GPL-0017] Fixed instances area:        31326.982 um^2
   [INFO GPL-0019] Utilization:                    -1.340 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0307] RePlAce divergence detected: ...

A second attempt spread each lane over its strip by quantiles along x and
y separately. Global placement of the rest did not converge (overflow held
at 0.7, HPWL 15 m after 750 iterations) and was stopped. We did not look
into the cause. The row fill above keeps each strip at an even density, and
with it global placement converged normally.

The first global placement of the trial, at 4 threads, printed the same
conjugate-gradient and Nesterov trace as the flow's run at 14 threads down
to its last iteration (416, HPWL 646,686 um), so we took the flow's
``placed.odb`` as the unguided baseline and did not place it again at 4
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - flow placement (60ca2dc)
     - lanes guided
   * - lane pairs out of pin order (of 120)
     - 33
     - 0
   * - rank correlation with the pin order
     - 0.662
     - 1.000
   * - mean lane offset from its pins
     - 34.4 um
     - 0.2 um
   * - HPWL of the score path (1,794 nets)
     - 11.6 mm
     - 12.8 mm
   * - HPWL of the lane inputs
     - 45.3 mm
     - 77.5 mm
   * - HPWL of the lane outputs
     - 25.8 mm
     - 37.5 mm
   * - HPWL of the snapshot to the merge (2,976 nets)
     - 8.0 mm
     - 8.9 mm
   * - HPWL of the design
     - 763.3 mm
     - 860.9 mm (+12.8%)
   * - worst setup slack into or out of the lanes
     - 133.4 ps
     - 181.6 ps
   * - worst setup slack from the snapshot bank
     - 157.7 ps
     - 172.5 ps
   * - placed setup WNS / TNS at SS
     - +3.2 / 0.0 ps
     - +19.4 / 0.0 ps
   * - worst hold slack
     - +11.3 ps
     - +11.3 ps
   * - placed utilization over the L-shaped core
     - 53.36%
     - 53.45%
   * - 10 um windows over 70% cell density (peak)
     - 2 (84.8%)
     - 82 (85.8%)
   * - buffers of the first electrical repair
     - 2,954
     - 3,045
   * - setup endpoints failing before repair_timing
     - 2
     - 7
   * - slew violations in placed_electrical.txt
     - 1 (-0.51 ps)
     - 2 (-0.88 and -0.28 ps)

The worst setup path is inside the merge in both placements
(``merge.group_entry[1][12]`` to ``merge.pointer[0][0]`` in the flow's,
``merge.pointer[8][1]`` to ``merge.group_entry[2][15]`` in the trial's), so
the 16 ps between them comes from where the merge landed and not from the
lanes. Every lane has more than 130 ps of setup slack either way. Even the
score path is 10% longer in the guided placement, and we did not look into
which of its nets grew. The other cells fill the 45% left free in the
strips, and 80 of the 82 dense windows lie in the strips' band under the
notch (the other two, at x = 192 um, are the flow placement's two).
``scripts/check_floorplan.tcl`` passes on the guided database.

Conclusion
----------

The lane order does not matter for timing here, and guiding the lanes into
it costs wire and crowds the east part. The flow's placement is kept and
``flow/global_place.tcl`` is not changed. We would look at the order again
if a later change brings a path through the lanes near its limit.

Commands
--------

::

   # measurement, about 75 s and 1.4 GB each
   BUILD_DIR=<build> CHECK_DB=<build>/beam_search_decoder/placed.odb \
     openroad -no_init -exit -threads 4 scripts/lane_order.tcl

   # trial, in a build folder holding the flow's 6_grid.odb and a link to its lib folder
   BUILD_DIR=<trial> FLOW_THREADS=4 openroad -no_init -exit -threads 4 <guided copy of flow/global_place.tcl>   # 3 min 6 s, 0.9 GB
   BUILD_DIR=<trial> FLOW_THREADS=4 openroad -no_init -exit -threads 4 flow/detail_place.tcl                   # 6 min 55 s, 1.3 GB
   BUILD_DIR=<trial> START_DB=<trial>/beam_search_decoder/6_grid.odb CHECK_DB=<trial>/beam_search_decoder/placed.odb \
     openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl                                          # 4 min, 2.1 GB

Not checked
-----------

Only one guide shape was placed (strips at 55%, held through global
placement only). A softer guide, such as a looser strip or lanes held only
in x, was not tried. The clock tree, global routing (congestion in the dense
strips), hold after the tree, IR drop and sign-off were not run on the
trial. The lane cells are found from fan-in cones, so logic shared by
several lanes is left out of every lane. The score-path nets include the
scan hops that the stitching put on the registers' outputs. The unguided
placement was not repeated at 4 threads past global placement.
