Stream-column floorplan trial
=============================

The frozen RTL (ece8047) with the synthesized netlist of the fourth full run
was placed with the predictor banks in four stream columns (flow/macros.tcl
and flow/settings.tcl as committed with this record, 17 um channels, no
channel blockage), and taken through the clock tree and global routing at 6
threads. The clock-tree stage restitched the scan chains in clock-tree order
and repaired hold without a margin, and global routing's repair had the test
controls free. A second trial with soft blockages over the four channels
(to push the read multiplexers to the channel mouths) stopped in the clock
tree stage: ``fanin_registers`` found no register within two gates of one
bank's inputs, and ``earliest_driver`` failed on an empty list
(``cts.tcl, 264 not enough arguments to math function "min"``). An earlier
attempt at that trial with a 50% density blockage sat for 55 minutes in
detailed placement and was stopped.

Detailed routing was started on the first trial and stopped after a few
minutes to keep the machine for the landing's checks, so the trial has no
marker count.

.. image:: ../doc/images/placed-stream-columns.png
   :alt: Placed design of the stream-column trial

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - fourth full run (facing pairs)
     - stream-column trial
   * - placed setup / hold at SS
     - +6.5 / +11.3 ps
     - +3.2 / +11.3 ps
   * - hold endpoints after the tree, before repair
     - 6,001 (worst -60.8 ps, total -79,779 ps)
     - 1,223 (worst -105.5 ps, total -23,778 ps)
   * - hold buffers at the clock tree / at global routing
     - 13,488 / 869
     - 2,249 / 2,091
   * - cells after global routing's repair
     - 115,112
     - 105,391
   * - global routing overflow
     - 0
     - 0
   * - wire length
     - 1,096,235 um
     - 1,179,954 um
   * - setup / hold after global routing (SS and FF, route estimates)
     - -10.2 / -11.2 ps
     - -1.8 / -46.5 ps

The worst hold at global routing is gather.spine_data[2][49]/D, a bank's
read data at SS (-46.5 ps), the case of design-review row C6. The worst hold
on the clk group at FF is gather.spine_data[1][23]/SI (-8.7 ps).

Channel usage from ``scripts/channel_usage.py`` on the global routes' guides
(nets across the worst one-micron cut of each vertical layer):

::

  channel  x0..x1 (um)      layer  tracks  worst cut y (um)  nets  share
        0    35.4..  52.4     M3     472              35.0   307  65.0%
        0    35.4..  52.4     M5     354              33.0   243  68.6%
        0    35.4..  52.4     M7     265              50.0    80  30.2%
        0                     all    1091                     630  57.7%
        1    85.7.. 102.7     M3     472              49.0   377  79.9%
        1    85.7.. 102.7     M5     354              33.0   277  78.2%
        1    85.7.. 102.7     M7     265              34.0   106  40.0%
        1                     all    1091                     760  69.7%
        2   135.9.. 152.9     M3     472              54.0   423  89.6%
        2   135.9.. 152.9     M5     354              50.0   287  81.1%
        2   135.9.. 152.9     M7     265              43.0   143  54.0%
        2                     all    1091                     853  78.2%
        3   186.2.. 203.2     M3     472              80.0   443  93.9%
        3   186.2.. 203.2     M5     354              58.0   249  70.3%
        3   186.2.. 203.2     M7     265              56.0   115  43.4%
        3                     all    1091                     807  74.0%

The same script on the fourth full run's global routes gives 50.5% for the
channel of banks 0 and 1 (M3 70.3%) and 73.4% for that of banks 2 and 3 (M3
89.6%, M5 74.4%).

Cause and next step
-------------------

The scan restitch took the hold repair after the tree from 13,488 buffers to
2,249, and the whole design to 10% fewer cells after global routing. The
floorplan did not lower the channels' use of vertical tracks: the plan's
count put the read multiplexers above both read bands, and the placer puts
them between, so a cut carries both read buses or the spine besides the
write bus (design-review row C1). Channel 3, with no bank to its east, also
takes the east part's wires (row C3). Whether the single-sided pins route
cleaner cannot be read from global routing: a detailed route of this trial
is next, and row C1's R180 lower banks are the next candidate.

Not checked: detailed routing, sign-off and the project's clock, scan-shift
and revision B checks on this trial's databases.
