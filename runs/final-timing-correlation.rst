Final timing against sign-off
=============================

The fourth full run's final database (13_final.odb after the threshold-voltage
swaps, with final.spef) was timed by flow/final_timing.tcl, one OpenROAD
session for each mode and corner at 4 threads, and compared with the
``sta.tsv`` tables of the sign-off run of the same database. The SPEF that
the flow writes equals sign-off's SS, TT and FF files apart from the date.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flow / sign-off
     - hold, flow / sign-off
   * - func
     - SS
     - +4.7 / +4.7 ps
     - -7.7 / -7.7 ps (15 endpoints each)
   * - func
     - TT
     - +252.6 / +252.6 ps
     - +10.1 / +10.1 ps
   * - func
     - FF
     - +365.6 / +365.6 ps
     - -4.8 / -4.8 ps (1 endpoint each)
   * - shift
     - SS
     - +56.6 / +56.6 ps
     - -7.7 / -7.7 ps
   * - shift
     - TT
     - +327.4 / +327.4 ps
     - +10.1 / +10.1 ps
   * - shift
     - FF
     - +492.0 / +492.0 ps
     - -4.8 / -4.8 ps

Every one of the 74,700 func and 74,685 shift endpoints agreed within
0.006 ps.

Causes of the old stage's differences:

- The old final stage read the SDC before the SPEF, so the port budgets took
  their reference register from arrivals without wire parasitics
  (bp_valid at 368.3 ps at FF, where sign-off takes a score-table mask
  register at 338.8 ps). FF setup then read 336.1 ps against 365.6.
- With SS, TT and FF loaded in one session the reference register changes
  again, and setup was 1.2 ps (TT) and 2.5 ps (FF) off. One session a corner
  is exact and needs 2.7 GB instead of 6.8.
- In shift mode the kit's SEQ Liberty conditions the ICG cells' falling clock
  arc on ``(ENA) + (!ENA * SE)``, and with scan_en at 1 18,090 endpoints
  behind clock gates went untimed. The final timing reads SEQ copies without
  that condition (make's ``UNGATED_STAMP`` rule, which stops if the edit
  finds nothing to change). Why the condition drops the edge was not worked
  out.
- The old FF hold figure already equalled sign-off's (-4.8 ps). The fourth
  run's record missed it because its ECO report gives one worst hold over SS
  and FF together.

The ECO's log reports 520 hold buffers while 6,245 BUFx2 named hold19691 to
hold25937 came in with it. Its hold table's buffer column falls back twice
(284 to 3, 5,425 to 3) while area and slack run on, and the final message
counts only the last stretch.

Not checked: the make targets were run through a scratch makefile, not a
whole ``make signoff``. The threshold-voltage swap stage still times SS and
FF in one session with the SDC read before the SPEF.
