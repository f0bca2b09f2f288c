==============================
Sangay-TSN release 1.4 notes
==============================

1 Release
=========

Release 1.4 is the chip of commit c6a6832, built from a clean checkout by ``make
signoff`` in run 018 on a replaced 15-core host at 2.4 GHz. The sign-off command ended
SIGNOFF OPEN, with 29 checks passed and one item open as a fault of the command itself,
the routing item. The chip is therefore not signed off by the command. The hand-off
views are built by ``make handoff`` (Sangay-TSN hand-off views) and are not committed.
The RTL's logic, the constraints, the flow settings and the layout are those of release
1.3, and every figure that the sign-off command records is unchanged.

2 Changes since release 1.3
===========================

The changes below were made after run 015 and are in this release.

* The four-state reset check holds the ``mdio`` pin, with its pull-up, among the
  control outputs that must be known from reset on, and its self-test also fails a chip
  whose MDIO output enable has lost its reset (tests/cases).
* The interface, the specification and the integration notes were corrected where they
  were wrong or silent: when CNT_TX counts a copy and what a port reset at the end of a
  copy leaves counted, the drop of an invalid entry or an empty final mask before the
  header pass, how a MAC takes up its pins after a reset, the clock trees' slew target,
  aging at age 15, TOD_ADJUST values and the fold of TOD_NS into the second, the bits of
  GATE_CHANGE, what the fit rule holds at the pins, the drain of an oversize head,
  ``rmiiN_rx_er`` in the preamble, a carrier without a frame, when the port enable is
  taken for a received frame, a discipline step and an adjustment at one edge, gates
  enabled before the first swap, the cells of a frame, and what a port still sends
  after its copy-done report (specification 7.4).
* The comments in rtl/eligibility.sv, flow/groute.tcl and flow/route.tcl were
  corrected. No logic or setting changed.
* On the 2.4 GHz host the sign-off command proves mutant 13 within its CPU limit, so
  the all-modules draw reads 26 of 30 and its tool row is no longer in signoff/pending.

3 Known limitations
===================

The limitations below stand in this release.

* The sign-off's routing check counts the signal pins on the TopMetal2 bond pads as
  nets above Metal5. No signal wire runs above Metal5, and the row stands in
  signoff/pending.
* Four mutants of the all-modules draw survive (16, 17, 18 and 24), each with its
  reason in the record of run 003. The draw reads 26 of 30 against the bar of 26.
* Global routing ends 2 tracks over the adjusted capacity before detailed routing, at
  bank 0's north-west corner, none of them short of tracks.
* The testbench's runs take 43 to 58 s together on the 2.4 GHz host (49 to 75 s on the
  2.0 GHz host) against the 40 s aimed at.
* The per-class maximum SDU is set by software, and the SRAM BIST ports are tied
  inactive.
* The sign-off command does not see the metal fill in its parasitics. ``make
  fill-timing`` times it as grounded metal.
