Fifth full run
==============

The fifth full run started from an empty build folder at commit 60ca2dc
(frozen RTL ece8047) with ``make place`` at the pinned 14 threads, and took
the clock tree and global routing stages of the commits named below, as
they landed during the run. Every stage is stamped by content, so the
stages that ran keep their results for the next session. It has not been
routed.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time at 14 threads
     - result
   * - synthesis to detailed placement
     - 60ca2dc
     - 21.5 min
     - 94,589 cells at synthesis (SLVT 9.9%), 100,163 placed; setup +3.2 ps
       and hold +11.3 ps at SS on placement parasitics
   * - clock tree
     - 8f3b1e1
     - 15.2 min
     - the tree trial's figures (run record "Macro branch and scan-enable
       tree"): macros 115.8 to 135.5 ps at SS and 62.4 to 83.1 ps at FF, clk
       442.1 to 502.7 ps at SS (skew 60.7 ps), port registers within
       14.6 ps of their mean; 1,408 hold buffers, setup +9.3 ps and hold
       -0.9 ps after repair; 106,745 cells (SLVT 8.8%)
   * - global routing
     - 88d543e, bc110ab
     - stopped, 65 min each
     - see below

The clock tree stage found the trunk's three nets, hung the 13 macros on
their branch and rebuilt the scan-enable net::

   clk trunk: 3 nets, ending on net4209
   macro branch: worst lead 116.5 ps (SS)
   scan_en: 17216 loads, 299 repair buffers replaced by a tree of 618

Global routing
--------------

Global routing was started three times as the repair's margins were
derived during the run (hold margin 20 ps, then the inputs' share cut to
25 ps so that they keep 45 ps in all, then the capacitance margin of 20%).
Each start routed the design with no overflow (1,186,980 um of wire) and
read -237.2 ps of setup and -44.5 ps of hold before repair, against -182.1
and -46.0 ps in the clock-window trial. The electrical repair found 466
slew violations and added 673 buffers.

The hold repair then met every endpoint but one, ``ingest.port_last`` at
-8.8 ps behind the ``score_tlast`` input buffer's long wire, by its 870th
iteration, and went on adding buffers without moving it. The cap of 1,000
iterations in commit 88d543e did not stop it: the count went past 1,380
with 3,007 hold buffers.
The clock-window trial's global routing spent most of its 77 minutes the
same way on one scan input. Commit bc110ab capped the repair's passes
(``-max_passes 1000``) instead, and the fourth start looped the same way::

   1380 |  0 | 3007 |  0 | +0.7% |  -8.753 |  -8.753 | ingest.port_last$_DFF_P_/D

Both starts were stopped after about 65 minutes, and the option was taken
out again. Global routing has no finished result in this run. What bounds
the hold repair, or a fix for the one endpoint ahead of it (its input
buffer, a BUFx2, drives a wire that reaches the register with a 97 ps slew),
is open.
