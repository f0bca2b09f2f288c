==============================
Sangay-TSN release 1.3 notes
==============================

1 Release
=========

Release 1.3 is the chip of commit d360cf0, built from a clean checkout by ``make
signoff`` in run 015 on a new 2.0 GHz host. The sign-off command ended SIGNOFF OPEN,
with 27 checks passed and two items open as faults of the command itself: the routing
item and the all-modules mutant draw. The chip is therefore not signed off by the
command. The hand-off views are built by ``make handoff`` (Sangay-TSN hand-off views)
and are not committed. The RTL, the synthesized netlist and the layout are those of
release 1.2, and every figure that the sign-off command records is unchanged. A later
clean-checkout ``make signoff`` of commit 1d99e42 (run 017), which changes no RTL,
constraint or flow script, built the same layout byte for byte and ended SIGNOFF OPEN
with 29 checks passed and only the routing item open, since the command's proof of
mutant 13 ended within its limit that time.

2 Changes since release 1.2
===========================

The changes below were made after run 012 and are in this release.

* ``make mutant-proof`` proves that mutant 13 of the sign-off command's all-modules
  draw, the reset term of port 5's receive CRC clock-gate enable inverted, changes no
  output of the receive unit, with a self-test. It runs in ``make ci`` and ``make
  signoff``. On the new host the command's own proof of that mutant ends undecided
  under its fixed CPU limits, and the draw stands as a tool row in signoff/pending.
* The control draw's survivors 104, 109 and 110 were run by hand through all nine
  testbench runs and given their reasons (record of run 003, section 8).
* ``make crossing-nets`` counts the routed nets across a line by the units that they
  join. The congestion beside bank 0 was traced with it to the register block's and
  the time of day's traffic to the gate engines, and seven changes were judged at the
  routing stage and not kept, among them the gate control registers held in the gate
  engines and the banks on the routing grid (records of runs 013 and 014).
* The equivalence step's make target is named ``equivalence``.

3 Known limitations
===================

The limitations below stand in this release.

* The sign-off's routing check counts the signal pins on the TopMetal2 bond pads as
  nets above Metal5. No signal wire runs above Metal5, and the row stands in
  signoff/pending.
* The all-modules mutant draw reads 25 of 30 on the new host in some runs, against 26,
  since the command's proof of mutant 13 lies at its CPU limit there (26 of 30 in run
  017). Four further survivors stand, each with its reason in the record of run 003.
* Global routing ends 2 tracks over the adjusted capacity before detailed routing, at
  bank 0's north-west corner, none of them short of tracks.
* The testbench's runs take 49 to 75 s together on the new host (61 s on the earlier
  one) against the 40 s aimed at.
* The per-class maximum SDU is set by software, and the SRAM BIST ports are tied
  inactive.
* The sign-off command does not see the metal fill in its parasitics. ``make
  fill-timing`` times it as grounded metal.
