==========================================================
Run 018: release 1.4 from a clean checkout, replaced host
==========================================================

1 What was run
==============

The 2.0 GHz host of runs 015 to 017 was replaced by a 15-core AMD EPYC host at 2.4 GHz
with Debian 13, and no build folder was carried over. A clean clone of commit c6a6832,
with ``build/`` empty, ran ``make signoff THREADS=8`` there from 14:17 to 15:40 UTC
(82 minutes), with nothing else running. Against release 1.3 (commit d360cf0, run 015)
the commit changes the four-state reset check, which now also holds the ``mdio`` pin,
and its self-test, which now also fails a chip whose MDIO output enable has lost its
reset. It also corrects or completes statements of the interface, the specification and
the integration notes, and three comments, in rtl/eligibility.sv, flow/groute.tcl and
flow/route.tcl. No logic, constraint or flow setting changed.

The flow from synthesis to the routed database took 2 minutes, and to the filled GDS 5.
The sign-off command took 3,279 s (55 minutes), and the project's checks before and
after it 23 minutes.

The layout is that of release 1.3. The routing stage's global route ended 2 tracks over
on the same 2 Metal2 gcell edges at bank 0's north-west corner (capacity 19, usage 20
at x 640.8 and 662.4 um, y 1,828.8 to 1,836.0 um), and the detailed router with no
violation. The picture that flow/image.tcl draws from this run's final DEF
(``IMAGE_RESOLUTION=4.0``) is byte for byte runs/012_release.png, which the README
shows, so it is not committed again. The SHA-256 digests of this run's layout, for
later runs to compare, are listed below.

===============  ================================================================
File             SHA-256
===============  ================================================================
route.odb        13c06997b42e45b67ec6b290f3d18fb742c76c6fb022debe9b63620e34067258
final.odb        66c6bd5afa24cc696fd9b5348a53f4f22fe1e547f0351376f62bfd2967f98e31
final.gds        b5788ede5b91bce5019f913472a97a1109a93bbd8f6df3a19c94296d1a0fdb2d
===============  ================================================================

2 Sign-off command
==================

The sign-off command ended OPEN with 29 checks passed and one open, the routing item,
a tool row in signoff/pending. Its record check compared the figures with
runs/signoff.csv and passed all 19 items. The summary lines are below, with the tool
row's text cut.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 60 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 477 s
   PASS  gatesim      18 of 18 items passed, 966 s
   OPEN  routing      5 of 6 items passed, 992 s
           fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  mutants      2 of 2 items passed, 2080 s
           note: nothing fails under the pending row sangay_chip:mutants:all in signoff 1.6d: ...
   PASS  lvs          30 of 30 items passed, 3224 s
   PASS  drc          3 of 3 items passed, 3279 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN sangay_chip (not signed off): 29 passed; open: routing; not applicable:
           frozen, rebuilt, levels, faults

Setup slack is +0.823 ns and hold slack +0.115 ns at every mode and corner, static IR
drop 0.40% on the worst rail, power 54.44 mW in the workload run at the typical corner,
coverage 98.60% of lines and 96.26% of branches, the all-modules draw 26 of 30 (86.7%)
with survivors 16, 17, 18 and 24, and the control draw 85%, all as in runs 015 and 017.

3 Tool rows tried again
=======================

The routing item counted the same 70 port pins on the TopMetal2 bond pads with version
1.6d of the command, so its tool row stays.

The command's proof of mutant 13 ended within its CPU limit: the two proof steps that
its logs give as run under ``prlimit --cpu=46`` took 26.7 s and 23.0 s. In the
clean-clone CI run of commit 9db064a on this host, which ran beside the flow steps,
the same steps took 22.2 s and 21.9 s (section 5). On the 2.0 GHz host they had lain at
the limit. The command reported that nothing failed under the pending row and asked for
it to be removed if its fault is mended. The limit still does not scale with the host,
but on this host the proof has about half of it to spare under full load, so the row is
taken out of signoff/pending after this run, and a draw below the bar now fails the
mutant step of CI.

4 Own checks
============

``make signoff`` ended with all 20 of its steps passed, with the figures of runs 015
and 017: the proof of mutant 13 and its self-test, a ``clk_core`` spread of 0.385 ns at
the slow corner (limit 0.50), the farthest-bank read of bank 2 to port 2 at 1,979 um in
5 cycles, setup and hold with the metal fill extracted at +0.410 and +0.111 ns, the
hand-off model within 18.2 ps of flat timing against 30 ps, and the 84 bonding wires
within the package rules. ``make check-floorplan``, run by hand on this run's placed
DEF, passed with 52.8% utilization of the scan netlist and the spine region at 57.8%.

5 CI
====

The clean-clone CI run of commit 9db064a on this host, before this run, passed 18 of 18
steps in 11 minutes (the bench group 658 s, the other steps 359 s). Its bench's nine
runs took 43 s, and its mutant step proved mutant 13 and read 26 of 30.

After this run, the clean-clone CI runs of commit 3d0d69b, the first without the
mutant row in signoff/pending, and of commit b1093ce passed 18 of 18 steps in 11.5 and
11.4 minutes. Their mutant steps proved mutant 13 (the two proof steps in 21.5 and
23.4 s, and in 22.1 and 22.0 s) and read 26 of 30, and their benches' runs took 45 and
47 s. That of commit 920589d, which added the lines above, passed 18 of 18 in
12.1 minutes, with mutant 13 proved (24.1 and 24.9 s) and its bench's runs at 58 s.

6 Strict antenna deck
=====================

``make antenna-strict THREADS=4`` ran on this run's final GDS after ``make signoff``, from
15:43 to 17:11 UTC (87 minutes, nearly all on one core), and found no violation of the
deck's 31 rules.

.. code-block:: text

   PASS antenna-strict: no violation of the 31 rules
