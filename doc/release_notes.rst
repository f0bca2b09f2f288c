==============================
Sangay-TSN release 1.2 notes
==============================

1 Release
=========

Release 1.2 is the chip of commit 9261ba1, built from a clean checkout by ``make signoff``
in run 012. The sign-off command ended SIGNOFF OPEN, with 28 checks passed and the routing
item open as a fault of the command itself, so the chip is not signed off by the
command. The hand-off views are built by ``make handoff`` (Sangay-TSN hand-off views) and
are not committed. The RTL, the synthesized netlist and the layout are those of release
1.1, and every figure that the sign-off command records is unchanged.

2 Changes since release 1.1
===========================

The changes below were made after run 011 and are in this release.

* The testbench's PHY model drives its receive pins on the falling edge of REF_CLK, which
  cut the simulator's time steps by 5.6% with the same values at every sampling edge.
* The ECO stage also reports the functional mode's slack. Its first figure holds the
  scan-enable paths at the functional clock with the test inputs free, which explains
  the 2 ns between it and the sign-off's setup slack, together with the bond pads' metal
  that the router's extraction counts on each port net.
* ``make antenna-strict`` ran on the release layout and found no violation of its 31
  rules.
* The floorplan document gives the measured load of each north-south passage and the
  changes tried against the last 2 tracks of global-route overflow.

3 Known limitations
===================

The limitations below stand in this release.

* The sign-off's routing check counts the signal pins on the TopMetal2 bond pads as
  nets above Metal5. No signal wire runs above Metal5, and the row stands in
  signoff/pending.
* Global routing ends 2 tracks over the adjusted capacity before detailed routing, at
  bank 0's north-west corner, none of them short of tracks.
* The testbench's runs take 61 s together against the 40 s aimed at.
* Four mutants of the all-modules draw survive, each with its reason in the record of
  run 003.
* The per-class maximum SDU is set by software, and the SRAM BIST ports are tied
  inactive.
* The sign-off command does not see the metal fill in its parasitics. ``make
  fill-timing`` times it as grounded metal.
