==================================================
Run 012: release 1.2 from a clean checkout
==================================================

1 What was run
==============

A clean clone of commit 9261ba1, with ``build/`` empty, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (1 hour 30 minutes in all). Against run 011 the commit changes
only the testbench's PHY model, the ECO stage's report and documents, so synthesis gave
the netlist of run 011 and the final DEF is byte for byte that of run 011. The GDS
differs from run 011's in its structure dates and in the order of its elements. A
one-off comparison of each cell's elements as sets, which is not kept in the
repository, found no difference. The figures that the sign-off command wrote to
runs/signoff.csv are those of run 011 to the last digit. The picture shows the routed
chip with the supply mesh and the wires hidden.

.. image:: 012_release.png
   :width: 480

2 Sign-off command
==================

The sign-off command ended OPEN with 28 checks passed and one open, the routing item
that stands as a tool row in signoff/pending. The summary lines are below.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 76 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  antenna      1 of 1 items passed, 343 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  coverage     3 of 3 items passed, 569 s
   OPEN  routing      5 of 6 items passed, 1104 s
         fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  mutants      2 of 2 items passed, 2366 s
   PASS  lvs          30 of 30 items passed, 3192 s
   PASS  drc          3 of 3 items passed, 3605 s
   SIGNOFF OPEN sangay_chip (not signed off): 28 passed; open: routing; not applicable:
           frozen, rebuilt, levels, faults, record

Setup slack is +0.823 ns and hold slack +0.115 ns, the static drop 0.38% on VDD and
0.40% on VSS, power 54.4 mW in the workload run at the typical corner, coverage 98.6% of
lines and 96.3% of branches, and the mutant draws 86.7% (all modules) and 85%
(control), with the survivors of run 011. The routing item was also run on its own on
run 011's layout with version 1.6d of the command (15 minutes), and counted the same
70 port pins on the bond pads.

3 Own checks
============

``make signoff`` ended with all 18 of its steps passed. The clock-tree check met every
target, with a ``clk_core`` spread of 0.385 ns at the slow corner (limit 0.50) and the
largest slew 0.225 ns at the ``spi_sck`` pad's output (limit 0.23). The farthest-bank
read, bank 2 to port 2's egress unit at 1,979 um, took 5 cycles on the final netlist
with the slow corner's routed delays (limit 7), with the changed PHY model. With the
metal fill extracted as grounded metal, setup and hold were met in both modes at every
corner (worst +0.410 ns setup, func at slow, and +0.111 ns hold, shift at fast). The
Liberty model's port timing came within 18.2 ps of flat timing at the slow corner
against 30 ps.

4 Global routing
================

The routing stage's global route ends 2 tracks over the adjusted capacity on 2 Metal2
gcell edges beside bank 0's north-west corner, none short of tracks, as in run 011. The
map below shows the vertical layers alone. The halo strips beside every bank read 90% to
100% of their adjusted Metal2, and in the gcell row below bank 0's top edge every
Metal2 and Metal4 gcell within about 90 um of the bank is full, while the west half of
the flank carries little. The router brings the overflow down round by round and stops
once three rounds have gained nothing.

.. image:: 012_congestion_vertical.png
   :width: 480

``make congestion-image CONGESTION_DIRECTION=vertical`` drew the map from the routing
stage's route and summed it by layer.

.. code-block:: text

   Metal2   vertical   demand    189307  capacity    755007  overflow     2 tracks on     2 edges
   Metal3   horizontal demand    302445  capacity   1197149  overflow     0 tracks on     0 edges
   Metal4   vertical   demand    316411  capacity   1291256  overflow     0 tracks on     0 edges
   Metal5   horizontal demand    378539  capacity   1906651  overflow     0 tracks on     0 edges
   PASS congestion: the map's overflow and demand agree with the router

Each change below was judged on run 011's netlist, or on its database after global
routing, by the routing stage's global route (section 9.2 of the floorplan document).
None went below 2 tracks, and the overflow stays an open item with that figure and
cause.

=========================================================  ========================
Change                                                     Routing-stage overflow
=========================================================  ========================
None (run 011)                                             2 tracks on 2 edges
Cells beside bank 0's west side held to 45% (e34)          30 at the first route
Synthesis buffers removed, a tie cell for each reset pin   61 on 46 edges
(e35)
Routability-driven placement aiming at 90% (e36)           6 on 6 edges
Bank 0 57.6 um east, bank 2 57.6 um west (e37)             8 on 8 edges
40% of Metal2 held back instead of 50% (e38)               3 on 3 edges
No Metal2 held back in the macro halos                     23 on 19 edges
Global routing without timing weights                      4 on 4 edges
=========================================================  ========================

5 Strict antenna deck
=====================

``make antenna-strict`` ran the kit's antenna deck without its diode credit on the GDS
of run 011 (100 minutes at four threads) and on that of this run (91 minutes at four
threads, beside the sign-off), and found no violation of its 31 rules on either.

.. code-block:: text

   PASS antenna-strict: no violation of the 31 rules

6 Testbench time
================

The PHY model drove its receive pins 6 ns after each rising edge of REF_CLK, which gave
the simulator a time step of its own for every dibit. It now drives them on the falling
edge, with the same values at every sampling edge, which took the nine runs from
1,608,752 to 1,518,125 time steps (5.6%). A profile of the Verilator build shows the
rest of the time in the design's own evaluation at the clock edges of ``clk_core`` and
``ref_clk``, about 30 us of wall time a step. A testbench with idle models ran the
longest run only 9% faster than the full one, so the 40 s aimed at cannot be reached
without shorter runs. The sign-off bench of this run took 61 s, with the strict antenna
deck running beside it, and a pair of sign-off bench runs on a quieter machine took
53.8 s before the change and 51.0 s after it.

7 ECO stage's timing figure
===========================

The ECO stage's extracted setup figure (-1.118 ns) is timed with the flow's
constraints, which leave ``test_mode`` and ``scan_en`` free. Its worst paths end on the
scan-enable pins of registers and the enables of clock gates at the functional clock,
which no sign-off mode times. With both held at 0 the stage now also reports the
functional mode, -0.248 ns on the RMII outputs. The router's extraction gives each port
net 1.62 pF of wire, the bond pad's metal, where the sign-off's extraction gives the
``ref_clk`` port net 0.24 pF in all, and that adds about 2 ns to the clock and output
paths through the pads.

8 Not checked
=============

The mutant check ran with the changed PHY model through the sign-off command only. A
clean-clone CI run on commit 6856f41 passed all 16 steps in 16 minutes.
