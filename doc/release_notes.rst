==============================
Sangay-TSN release 1.1 notes
==============================

1 Release
=========

Release 1.1 is the chip of commit ed0b58a, built from a clean checkout by ``make signoff``
in run 011. The sign-off command ended SIGNOFF OPEN, with 28 checks passed and the routing
item open as a fault of the command itself, so the chip is not signed off by the
command. The hand-off views are built by ``make handoff`` (Sangay-TSN hand-off views) and
are not committed. The RTL and the synthesized netlist are those of release 1.0.

2 Changes since release 1.0
===========================

The changes below were made after run 009 and are in this release.

* The clock trees meet every target of the specification (section 8.5). Clock buffers
  whose loads lie in a MAC region are placed inside it, the first buffer behind each
  clock gate stands at the gate, the buffer behind each clock pad is an x8 in the
  nearest rows, and the trees are built to 0.13 ns of slew at the slow corner.
* The TopMetal1 straps keep 12 um or more from every macro halo's edge, and their via
  stacks are four cuts across. Global-route overflow at the routing stage fell from 20
  tracks to 2.
* The routed repair mends antennas on the routed wires, which cleared a net from the
  ``pps_in`` pad that global routing's repair had left.
* ``make antenna-strict`` runs the kit's antenna deck without its diode credit on the
  final GDS. It found no violation on the GDS of run 009. Its run on this release's GDS
  lost its report to a path fault, since fixed, and was not repeated.
* The congestion map's own check agrees with the router on every layer.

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
