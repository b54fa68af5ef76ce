Release 1.0
===========

Release 1.0 hands over both revisions of the beam search decoder,
``beam_search_decoder``, for the in-cabin speech chip. Revision A is the
RTL frozen at commit ece8047. Revision B rounds the lanes' log-add table
index to nearest, as the interface specification states, and is a
functional ECO on revision A's final database with the clock tree, macros,
pins, pin order and outline unchanged. Neither revision is signed off, so
the release goes out from the best routed database of each, with the
open items below.

The release is the commit tagged ``release-1.0``, which adds these notes.
Revision A's database was built by the flow of commit 0026d18 and revision
B's by that of commit 3738a11. At the release commit, make finds both
databases up to date in the build folder that made them, so no later
commit changed their stages. The README, the run records and these notes give
their figures.

What is delivered
-----------------

``make handoff`` writes the views of each revision into
``build/handoff/A`` and ``build/handoff/B``. doc/integration.rst gives the
chip team what it needs to place, connect, time and power the block.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``beam_search_decoder.gds`` (the fakeram macros are empty cells)
   * - abstract
     - ``beam_search_decoder.lef``, with the L-shaped outline in its
       obstructions
   * - timing
     - ``beam_search_decoder_SS.lib``, ``_TT.lib``, ``_FF.lib`` and their
       ``_early`` copies, each corner written in a session of its own and
       from an SDC without ``set_driving_cell``
   * - netlist and parasitics
     - ``beam_search_decoder.v``, ``beam_search_decoder_SS.spef``,
       ``_TT.spef``, ``_FF.spef``
   * - constraints
     - ``beam_search_decoder_func.sdc``, ``_shift.sdc``
   * - reference RTL
     - ``rtl/`` (revision A as frozen, revision B as patched)
   * - manifest
     - ``manifest.txt``, every file with its sha256 and size, the database
       and the commit it came from

The manifests of this release:

.. list-table::
   :header-rows: 1

   * - revision
     - database (sha256 of final.odb)
     - hand-off check
   * - A
     - ``eb0d86de93a03a345fac6a01245fb42a0af75a6f44350e16e37ec96d4d354eb6``
     - passed: 5,130 figures within 10 ps, at most 7.0 ps apart
   * - B
     - ``a97b4bac654a0673f57908f061c29b3e2bac36ac367501a8d4951702789d7cc9``
     - passed: 5,130 figures within 10 ps, at most 7.0 ps apart

Verdicts
--------

Revision A, the fifth full run's final database (flow of commit 0026d18):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - whole ``signoff run``
     - SIGNOFF FAIL, 25 passed. Routing and clocks failed only on two
       pending rows under which nothing failed any more, which were then
       removed. Open under their rows: routing (5 corner-spacing markers
       on M3) and drc (2 M3.S.6 markers on 154 of 770 windows).
   * - ``signoff run --release``
     - SIGNOFF FAIL, 26 passed; routing, drc and rtl failed. The rtl check
       found 1,215 of 17,887 registers whose next state differs from the
       RTL, where the whole run had proved the registers on the same
       database. That difference has not been read.

Revision B, its ECO on that database (flow of commit 3738a11):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - whole ``signoff run``
     - SIGNOFF FAIL, 25 passed; routing (18 shorts, 154 other markers), lvs (17 shorts) and slack (setup -3.6 ps at SS on one endpoint) failed; drc open under its row (47 markers). Frozen (298 cells added, none resized or moved), equiv, bench, coverage and mutants passed, and scripts/check_eco_size.py passed.
   * - ``signoff run --release``
     - not made: lvs and slack fail, so it could only fail


Open items
----------

* Revision A: the routing check's 5 corner-spacing markers and the drc
  check's 2 M3.S.6 markers, all at nets that the hold ECO routed again
  next to kept wires.
* Revision B: 17 LVS shorts and 172 routing and 47 drc markers, all at nets that its ECO routed
  again; setup -3.6 ps at SS on ``ingest.in_frame`` to
  ``ingest.frame_count[2][15]``.
* The routed ECO's router judges neither corner spacing nor every short
  against the kept wires of its windows. That is the cause of both
  revisions' layout items, and its fix is not made.
* The drc deck ran on 154 of the 770 windows of each layout.
* Neither revision has been through ``make signoff`` from an empty build
  folder in one piece.
* The register tree's insertion delay and skew are over the plan's goal,
  and the figures that rest on the fakeram macros' typical-only views are
  estimates (doc/integration.rst, "Estimates").

The README lists every open item with its figure.
