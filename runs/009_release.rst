==================================================
Run 009: release 1.0 from a clean checkout
==================================================

1 What was run
==============

A clean clone of commit 8cbc81e, with ``build/`` empty, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. It built the chip from synthesis to the filled GDS in about 8
minutes, ran the whole sign-off command (``signoff run signoff/sangay_chip.toml -j 8
--record``, 1 hour 15 minutes) and then the project's own checks, each with its
self-test. The layout repeats that of e21 in the record of run 008 exactly, down to the
global-route counts. The sign-off command's figures of this run are in
runs/signoff.csv. The picture shows the routed chip with the supply mesh and the wires
hidden.

.. image:: 009_release.png
   :width: 480

2 Sign-off command
==================

The sign-off command ended OPEN with 28 checks passed and one open, the routing item
that stands as a tool row in signoff/pending. The summary lines are below.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 86 s
   PASS  slack        42 of 42 items passed, 423 s
   PASS  gatesim      18 of 18 items passed, 1149 s
   OPEN  routing      5 of 6 items passed, 1244 s
         fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...
   PASS  ir           2 of 2 items passed, 1490 s
   PASS  rtl          7 of 7 items passed, 2002 s
   PASS  mutants      2 of 2 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 3997 s
   PASS  lvs          30 of 30 items passed, 4478 s
   figures: ... synth_cells=87130 ... power_mw=54.696 period_ns=10 setup_slack_ns=0.63028
            hold_slack_ns=0.09163 ...
   SIGNOFF OPEN sangay_chip (not signed off): 28 passed; open: routing; not applicable:
           frozen, rebuilt, levels, faults, record

The main figures are listed below beside those of run 007.

=======================================  ===================  ===================
Figure                                   Run 007              Run 009
=======================================  ===================  ===================
Setup slack, worst mode and corner       +0.908 ns            +0.630 ns
Hold slack, worst mode and corner        +0.111 ns            +0.092 ns
Synthesized cells                        87,451               87,130
Standard-cell area                       2.354 mm2            2.388 mm2
Static drop, VDD and VSS                 0.25%, 0.27%         0.32%, 0.34%
Power, workload run, typical corner      54.4 mW              54.7 mW
Mutants, all modules and control         80% (open), 80%      86.7%, 85%
Line and branch coverage                 98.5%, 96.2%         98.6%, 96.3%
Routing-stage global-route overflow      1,846 tracks         20 tracks
Edges short of tracks                    12                   0
=======================================  ===================  ===================

The drop rose with the sparser TopMetal1 straps and stays at a ninth of the budget.
The worst setup path of run 009 starts at the core reset synchronizer's second stage
and ends at port 0's egress register ``walk_cell``. The cause of the 0.28 ns lost
against run 007 was not analysed.

3 Own checks
============

``make signoff`` ended with 17 of its 18 steps passed (1 hour 48 minutes in all). The step that failed is the
clock-tree check, which found 13 faults, listed below.

.. code-block:: text

   clock_tree: FAIL func slow_1p08V_125C clk_core  spread  0.528 ns  (at most 0.500)
   clock_tree: FAIL func slow_1p08V_125C clk_core  slew    0.279 ns  (at most 0.230)
   clock_tree: FAIL func slow_1p08V_125C ref_clk   slew    0.366 ns  (at most 0.230)
   clock_tree: FAIL func slow_1p08V_125C spi_sck   slew    0.274 ns  (at most 0.230)
   ... the same three slews at the typical and fast corners, and in shift

Every SRAM skew (worst 0.292 ns against 0.30) and insertion target was met. The
rebuilds of the tree tried in run 008 did not meet the slew target and cost hold, so the
check stands failed and the miss is listed in the README.

The farthest-bank read was simulated on the final netlist with the slow corner's routed
delays (every cell and all but 100 of 313,814 wires annotated). The farthest pair is
bank 2 and port 2's egress unit, 1,985 um apart. Every read of every bank took 5 cycles
(limit 7), the frame left port 2 whole, and no timing check on the read path was
violated after reset.

.. code-block:: text

   BENCH bank 2: 8 reads, 5 to 5 cycles
   FIGURE read_latency_cycles 5 port 2 bank 2
   read_latency: 925 timing-check violations, 0 after 200 ns, 0 of them on the read path

With the metal fill extracted as grounded metal, setup and hold were met in both modes
at every corner, the worst setup +0.404 ns (func, slow) and the worst hold +0.090 ns
(fast). The read-path check met every step at the slow corner (worst 1.224 ns, bank 3
out of the SRAM). The current-density check found every layer within the technology
LEF's limits, the worst Metal1 on VSS at 0.266 of 1 mA/um. The scan shift simulation of
the final netlist passed all eight chains of 2,776 and 2,777 flops. ``make handoff`` built every view and read
each back (530,397 instances linked in both netlists, every supply pin on its port, 42
unannotated SPEF drivers with no load), and the Liberty model's port timing came within
17.2 ps of flat timing at the slow corner, 9.2 ps at the typical and 3.7 ps at the fast,
against 30 ps, with the six ports under latency-free bounds shown but not judged.

4 Global routing
================

The first global route ended at 20 tracks over the adjusted capacity on 16 gcell
edges, and the routing stage's route at 20 on 18, with no edge short of tracks. The
detailed router ended with no violation. The map below is drawn from the routing stage's
route. Its own check agreed with the router on every layer's overflow, but counted one
track less of Metal2 demand than the router (194,091 against 194,092).

.. image:: 009_congestion.png
   :width: 480

5 Not checked
=============

The strict antenna deck was not run on this GDS. The bench's runs took 62 s together,
over the 40 s aimed at.
