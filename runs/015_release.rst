======================================================
Run 015: release 1.3 from a clean checkout, new host
======================================================

1 What was run
==============

The machine that built runs 001 to 014 was replaced by a 15-core host at 2.0 GHz, and
no build folder was carried over. A clean clone of commit d360cf0, with ``build/``
empty, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` there (12:34 to 15:35
UTC, 3 hours 1 minute in all). Against run 012 the commit changes no RTL, constraint or flow script;
it adds the proof of mutant 13 (``make mutant-proof``) and its step in ``make signoff``,
the sign-off's pending row for the mutant draw and documents. The flow from synthesis
to GDS took 12 minutes, the sign-off command 1 hour 59 minutes, of which its
design-rule check took most, and the project's checks after it 49 minutes.

The routing stage's global route ended 2 tracks over on 2 gcell edges, as in run 012,
and the detailed router with no violation. The sign-off command's figures that
``--record`` wrote to runs/signoff.csv are those of run 012 to the last digit, so the
file is unchanged. The picture that flow/image.tcl draws from this run's final DEF
(``IMAGE_RESOLUTION=4.0``) is byte for byte runs/012_release.png, which the README
shows, so it is not committed again.

2 Sign-off command
==================

The sign-off command ended OPEN with 27 checks passed and two open, the routing item and
the all-modules mutant draw, both tool rows in signoff/pending. The summary lines are
below, with the tool rows' texts cut.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 203 s
           note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 595 s
   PASS  slack        42 of 42 items passed, 744 s
   PASS  gatesim      18 of 18 items passed, 1484 s
   OPEN  routing      5 of 6 items passed, 2056 s
         fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...
   PASS  ir           2 of 2 items passed, 2535 s
   PASS  rtl          7 of 7 items passed, 3282 s
   OPEN  mutants      1 of 2 items passed, 3854 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
   PASS  lvs          30 of 30 items passed, 4950 s
   PASS  drc          3 of 3 items passed, 7142 s
   SIGNOFF OPEN sangay_chip (not signed off): 27 passed; open: mutants, routing; not
           applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.823 ns and hold slack +0.115 ns, power 54.4 mW in the workload run at
the typical corner, coverage 98.6% of lines and 96.3% of branches, and the control draw
85%, all as in run 012. The routing item counted the same 70 port pins on the bond pads
with version 1.6d of the command.

3 Mutant draw
=============

The all-modules draw has the survivors of run 012 (16, 17, 18 and 24) and mutant 13,
which the draws of the earlier host counted as proved to change no output. On this
host the command's proof of it ended undecided under its fixed CPU limits, and the
draw read 25 of 30 against the bar of 26 (record of run 003, section 9, where a run at
``patience = 3`` and the proof's own time on this host are given). ``make
mutant-proof``, the project's own proof on the receive unit, ran in this run's
``make signoff``:

.. code-block:: text

   PASS mutant_proof_crc_gate_reset: rmii_rx with rtl/crc32.sv changed: equivalent; no
        output of the changed unit can differ from the unit as written
   ok   mutant_proof_selftest_crc_gate_enable: FAIL mutant_proof_selftest_crc_gate_enable:
        rmii_rx with rtl/crc32.sv changed: different; an output differs in step 51 (two
        steps a clock cycle)

4 Own checks
============

``make signoff`` ended with all 20 of its steps passed. Each figure below equals run
012's.

* The drop analysis' eight feed points match the layout, the scan shift simulation of
  the final netlist passed through all eight chains (2,776 to 2,777 flops), every step
  of the buffer read meets setup at the slow corner, and no signal wire runs above
  Metal5.
* The clock-tree check met every target, with a ``clk_core`` spread of 0.385 ns at the
  slow corner (limit 0.50) and the largest slew 0.225 ns at the ``spi_sck`` pad's
  output (limit 0.23).
* The farthest-bank read, bank 2 to port 2's egress unit at 1,979 um, took 5 cycles on
  the final netlist with the slow corner's routed delays (limit 7).
* The supply grid's worst current density is 0.191 of the LEF's limit (VDD, Metal1).
* The 84 bonding wires are within the package rules, and the pad list matches the
  layout.
* With the metal fill extracted as grounded metal, setup and hold were met in both
  modes at every corner (worst +0.410 ns setup, func at slow, and +0.111 ns hold,
  shift at fast).
* The hand-off views were built and read back, and the Liberty model's port timing came
  within 18.2 ps of flat timing at the slow corner against 30 ps.

``make check-floorplan`` on this run's placed DEF, run by hand after the sign-off,
passed with 52.8% utilization of the scan netlist and the spine region at 57.8%.

5 Testbench and CI time
=======================

The nine testbench runs took 67 s together in the clean-clone CI run of commit 22b7ab1
on this host with nothing else running, and 75 s in this run's sign-off bench, against
the 40 s aimed at; run 012's sign-off bench on the earlier host took 61 s. The
clean-clone CI run of commit d360cf0 passed 18 of 18 steps in 28 minutes at six
threads, beside this run, and the CI run of commit 7b1f567, which changes documents
only, passed them in 1,526 s (25 minutes) at the default eight threads.

6 Not run
=========

The final DEF of run 012 was not kept, so the final DEFs of runs 012 and 015 were not
compared file to file.

7 Checks repeated after the release
===================================

The first four checks below were run afterwards on this run's build folder, with no
file of the clone changed. The last is the CI of later commits.

* ``make antenna-strict THREADS=4`` ran the kit's antenna deck without its diode credit
  on this run's GDS from 16:42 to 19:16 UTC (2 hours 34 minutes, against about 100
  minutes on the earlier host), with the CI run of commit 0655ab3 beside it for its
  first 31 minutes. Its last line is below, and each of the 31 rules in its summary
  counts 0, as on the GDS of run 012.

  .. code-block:: text

     PASS antenna-strict: no violation of the 31 rules

* ``signoff run signoff/sangay_chip.toml --only routing`` with its own ``--out`` took
  18 minutes with nothing else running and gave the routing item's count of this run
  again, with version 1.6d of the command.

  .. code-block:: text

     OPEN  routing      5 of 6 items passed, 1101 s
             fail top_layer: 70 nets above Metal5: clk_core on TopMetal2 at 1489.000 105.000 um, ...
             pass top_supply_layer: 0 nets above TopMetal2

* The step of the command's proof of mutant 13 with the 46 s CPU limit was run once
  more from its logged command line, with nothing else running, on a copy of its input kept from a run of the
  same draw on this host, since the command removes it after the proof. The limit
  stopped it after 45.6 s of user time, while the property-directed search was at its
  ninth frame, 32.9 s into its own run, so the proof ended undecided again. Without
  the limit the same step had needed 52.8 s (record of run 003, section 9).

* The whole sign-off command ran again on this build with eight jobs and its own
  ``--out``, with nothing else running, from 19:51 UTC (6,861 s). Its mutant step left
  mutant 13 undecided again (the log of the 46 s step is empty) and read 25 of 30. It
  ended OPEN on the same two tool rows, and its record check, which compares the
  figures with runs/signoff.csv, passed all 19 items.

  .. code-block:: text

     OPEN  mutants      1 of 2 items passed, 4107 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF OPEN sangay_chip (not signed off): 28 passed; open: mutants, routing; not
             applicable: frozen, rebuilt, levels, faults

* ``make ci`` now runs the sign-off bench and mutant step beside the other steps (commit
  0655ab3). Its clean-clone CI run at three jobs for the bench, beside the antenna deck,
  passed 18 of 18 steps in 30 minutes. The clean-clone CI run of commit 5962bf0, alone
  on the machine with seven jobs for the bench, passed 18 of 18 steps in 836 s (14
  minutes). Its groups ended as below.

  .. code-block:: text

     === bench_steps: 1 passed, 0 failed, 831 s
     === flow_steps: 17 passed, 0 failed, 666 s
     18 passed, 0 failed

  The nine testbench runs took 68 s together in that run. Its mutant step proved
  mutant 13 in the step with the 46 s limit, whose search ended after 36.7 s, and passed
  with 26 of 30 in the all-modules draw and 17 of 20 in the control draw, with the
  survivors of run 012. The command noted that nothing failed under the pending row of
  the draw. The clean-clone CI run of commit b221c9b passed 18 of 18 in 907 s and
  proved mutant 13 again, its search ending after 37.7 s. The row stays, since the
  same step ended undecided in this run, in the sign-off command's second run above,
  in the CI runs of commits 22b7ab1 and 0655ab3 and in the lone run above.

  .. code-block:: text

     PASS  mutants      2 of 2 items passed, 829 s
             note: nothing fails under the pending row sangay_chip:mutants:all in signoff 1.6d: remove the row if its fault is mended
