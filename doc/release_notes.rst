==============================
Sangay-TSN release 1.0 notes
==============================

1 Release
=========

Release 1.0 is the chip of commit 8cbc81e, built from a clean checkout by ``make signoff``
in run 009. The sign-off command ended SIGNOFF OPEN, with 28 checks passed and the routing
item open as a fault of the command itself, so the chip is not signed off by the
command. The hand-off views are built by
``make handoff`` (Sangay-TSN hand-off views) and are not committed.

2 Changes since run 007
=======================

The changes below were made after run 007 and are in this release.

* The queue manager queues a link into a draining port like any other link. In the
  frozen RTL such a link waited for the drain's handoff register, which stalled every
  port's links and lost a frame on a receive FIFO (specification, section 16).
* The outline is taken as the fixed figures of the RTL freeze, and the floorplan check
  holds the layout to them.
* The TopMetal1 straps stand at 151.2 um, the channels between the bank columns are
  251 um wide, cells keep 10 um from the keep-out, and global routing holds back less of
  Metal2 and Metal3. Global-route overflow at the routing stage fell from 1,846 tracks to
  20, none of them short of tracks (record of run 008).
* The testbench gained release-edge tests of a port reset, a test-mode run, time-of-day
  steps under running gates, a drain case and a read bound under contention. The mutant
  draws meet their bars.
* ``make signoff`` also measures the clock trees, times the chip with its metal fill,
  simulates the farthest-bank read on the final netlist with routed delays, builds and
  reads back the hand-off views, and checks the bonding diagram.

3 Known limitations
===================

The limitations below stand in this release.

* The sign-off's routing check counts the signal pins on the TopMetal2 bond pads as
  nets above Metal5. No signal wire runs above Metal5, and the row stands in
  signoff/pending.
* The clock trees miss the slew target of the specification (section 8.5) at 12
  points, and the ``clk_core`` spread at the slow corner is 0.528 ns against 0.50 ns.
* Global routing ends 20 tracks over the adjusted capacity before detailed routing, none
  of them short of tracks.
* The testbench's runs take 62 s together against the 40 s aimed at.
* Four mutants of the all-modules draw survive, each with its reason in the record of
  run 003.
* The per-class maximum SDU is set by software, and the SRAM BIST ports are tied
  inactive.
* The sign-off command does not see the metal fill in its parasitics. ``make
  fill-timing`` times it as grounded metal.
