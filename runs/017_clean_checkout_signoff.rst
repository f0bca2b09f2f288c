==================================================
Run 017: clean-checkout sign-off of commit 1d99e42
==================================================

1 What was run
==============

A clean clone of commit 1d99e42, with ``build/`` empty, ran ``make signoff THREADS=8``
on the 2.0 GHz host from 22:42 to 01:25 UTC (2 hours 43 minutes), with nothing else
running. Against release 1.3 (commit d360cf0, run 015) the commit changes no RTL,
constraint or flow script. It changes the CI target, signoff/pending's texts and
documents. The flow from synthesis to GDS took 5 minutes and the metal fill 4 more, the
sign-off command 6,330 s (1 hour 46 minutes), and the project's checks after it 47
minutes.

The layout is run 015's. The routed and final databases and the GDS have the same
SHA-256 digests as run 015's, and the routing stage's congestion report is the same
file, with 2 tracks over the adjusted capacity on 2 Metal2 gcell edges. The picture that
flow/image.tcl draws from this run's final DEF (``IMAGE_RESOLUTION=4.0``) is byte for
byte runs/012_release.png, which the README shows, so it is not committed again.

2 Sign-off command
==================

The sign-off command ended OPEN with 29 checks passed and one open, the routing item,
a tool row in signoff/pending. Its proof of mutant 13 ended within the command's CPU
limit this time, so the all-modules draw read 26 of 30 (86.7%) against the bar of 26,
with survivors 16, 17, 18 and 24, and the mutant check passed. Its record check compared
the figures with runs/signoff.csv and passed all 19 items. The summary lines are below,
with the tool row's text cut.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 128 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  slack        42 of 42 items passed, 569 s
   PASS  gatesim      18 of 18 items passed, 1496 s
   OPEN  routing      5 of 6 items passed, 1629 s
   PASS  ir           2 of 2 items passed, 2141 s
   PASS  rtl          7 of 7 items passed, 2870 s
   PASS  mutants      2 of 2 items passed, 3462 s
   PASS  lvs          30 of 30 items passed, 4211 s
   PASS  drc          3 of 3 items passed, 6330 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN sangay_chip (not signed off): 29 passed; open: routing; not applicable:
           frozen, rebuilt, levels, faults

The figures that run 015 gave against those of this run are listed below.

===================================  ===================  ===================
Figure                               Run 015              Run 017
===================================  ===================  ===================
Setup slack, every mode and corner   +0.823 ns            +0.823 ns
Hold slack, every mode and corner    +0.115 ns            +0.115 ns
Static IR drop, worst rail           0.40%                0.40%
Power, workload run, typical         54.44 mW             54.44 mW
Lines and branches covered           98.60%, 96.26%       98.60%, 96.26%
All-modules mutant draw              25 of 30 (83.3%)     26 of 30 (86.7%)
Control mutant draw                  85%                  85%
Testbench runs together              75 s                 49 s
Sign-off verdict                     OPEN, 27 passed      OPEN, 29 passed
Open items                           mutants, routing     routing
===================================  ===================  ===================

Run 015 had 27 checks passed because its ``--record`` wrote runs/signoff.csv in place
of comparing it, and its mutant check was open. The testbench time varies from run to
run on this host: 62 s in the CI run of commit 1d99e42 (record of run 016).

3 Own checks
============

``make signoff`` ended with all 20 of its steps passed, with the figures of run 015:
the proof of mutant 13 and its self-test, a ``clk_core`` spread of 0.385 ns at the slow
corner (limit 0.50), the farthest-bank read of bank 2 to port 2 at 1,979 um in 5
cycles, setup and hold with the metal fill extracted at +0.410 and +0.111 ns, the
hand-off model within 18.2 ps of flat timing against 30 ps, and the 84 bonding wires
within the package rules.

4 Result
========

This is the first clean-checkout ``make signoff`` on this host that leaves only the
routing tool row open. The mutant check's row stays in signoff/pending, since on this
host the proof of mutant 13 lies at the command's fixed CPU limit and ended undecided
in run 015 and in a second whole run on run 015's build (record of run 015, section 7).
The design and the layout are those of release 1.3.

5 CI after the run
==================

The clean-clone CI run of commit d3e4b14, which adds this record, passed 18 of 18
steps in 998 s (17 minutes). Its mutant step left mutant 13 undecided, so the draw read
25 of 30 and the step ended open under the pending row, which does not fail CI. Its
bench's nine runs took 88 s and its other steps 893 s, against 62 s and 659 s in the CI
run of commit 1d99e42 two hours earlier, so the host ran slower during that run.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 992 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...

``make check-floorplan`` on this run's placed DEF, run by hand after the CI, passed
with 52.8% utilization of the scan netlist and the spine region at 57.8%.

6 Not run
=========

The strict antenna deck was not run on this GDS, which has the same digest as run
015's, on which it found no violation.
