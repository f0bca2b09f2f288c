=====================================================
Run 016: routing-stage trials on run 015's database
=====================================================

1 What was run
==============

The routing stage's global route was run again on run 015's global-routing database
(commit d360cf0, the input of its routing stage, fillers placed), with the routing
stage's settings at the flow's eight threads, one change at a time. Each route took
about 5 s. Nothing else in the layout changed, so each count compares directly with
run 015. No trial went on to detailed routing, and the script that made them is not
kept. The unchanged route repeated run 015 exactly.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The congestion report gives each of the two edges a capacity of 19 tracks and a usage
of 20. That is what Metal2 and Metal4 give together (7 and 12 of the 15 tracks that each
has across a 7.2 um gcell, after the 50% and 15% held back), so a wire moved from Metal2
to Metal4 at that place gains nothing. The 20 nets listed for each edge include the
register block's change bits of ports 4 and 6, a gate engine's read signal, three
clock-tree nets (on the western edge) and buffers of the repair.

2 Trials
========

Two changes follow from that reading. Macro halos hold no cell, so the Metal2 held back
there for pin access serves nothing, and more room beside the banks should take the
wires that pass them. Nets with the least slack are routed first and detour least, and
some of those pass the corner. The counts are listed below.

.. list-table:: Routing-stage global route on run 015's database
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Overflow, tracks
     - Gcell edges
   * - None (run 015)
     - 2
     - 2
   * - 200 congestion rounds in place of 50
     - 2
     - 2
   * - Metal2 held back 15% in the halos and outside the core, 50% in the cell rows
     - 41
     - 35
   * - Routing without regard to slack (critical nets 0%)
     - 4
     - 4

With 200 rounds the router stopped after round 25, as it does with 50, once three
rounds had gained nothing. In the halo trial, Metal2 was held back 15% everywhere, and
``set_global_routing_region_adjustment`` cut a further 41.2% on Metal2 over the 19
rectangles of the core that lie outside the macros and their halos, so that the cell
rows keep the 50% of run 015. The wires then ran along the halos and overflowed where
they leave them, at the north and south ends of bank 0's halo, at the top edges of banks
2 and 3 in the south channel, in the spine above bank 3 and at the east ends of banks 1
and 3. Routing
without regard to slack moved the overflow to other gcells of the same flank, with the
tightest area at 108% against 109%.

3 Result
========

Neither change lowered the overflow, and neither is kept. Run 015's route and its
2 tracks stand. As in runs 013 and 014, the limit is the vertical capacity across the
rows of banks, and more room at one place moves the overflow to where the wires leave
it.

4 Tool rows tried again
=======================

The clean-clone CI run of commit 1d99e42 passed 18 of 18 steps in 835 s. Its mutant
step proved mutant 13 this time, so the all-modules draw read 26 of 30 with the four
survivors of run 015 (16, 17, 18 and 24), and the command noted that nothing failed
under the pending row. The bench's nine runs took 62 s in all.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 87 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 829 s
           note: nothing fails under the pending row sangay_chip:mutants:all in signoff 1.6d: ...

``signoff run signoff/sangay_chip.toml --only routing`` with its own ``--out`` on run
015's build, with nothing else running, took 854 s and gave the routing item's count
of run 015 again, with version 1.6d of the command.

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 854 s
           fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...

5 Not checked
=============

No trial went through detailed routing, timing or the sign-off command.
