==================================================
Run 010: clock trees and strap via stacks
==================================================

1 What was run
==============

Run 009 missed the clock-tree targets of the specification (section 8.5) at 13 points
and ended global routing 20 tracks over the adjusted capacity. The layouts below were
judged on run 009's synthesized netlist, each from a copy of the flow, by the routing
stage's global route, the sign-off command's ``parasitics``, ``slack`` and
``electrical`` checks and ``make clock-tree``. The kept settings were committed
(370b74a), and a clean clone of that commit ran ``make signoff THREADS=8``. Its
synthesis gave the same netlist as run 009 and its layout repeated e32 exactly. That
run ended SIGNOFF FAIL on the sign-off command's antenna check (section 5), and the
release is run 011.

2 Clock trees
=============

The clock-tree check now lists every tree net with a load over the slew target. On run
009 each of them was the net from a clock gate or a clock input pad to the first buffer
below it. The tree builder places that buffer at the middle of the registers below, so
the gate, an x1 cell, drove up to 310 um of wire (port 0's receive CRC gate at
(359, 2710) um, its buffer at (533, 2574) um). Moving the buffer to its gate (e22) did
not help much, because the MAC regions are placement groups and the legalizer put every
buffer that was not in a group outside them, 100 to 150 um from gates and registers
that stand inside. Buffers whose loads all lie in one group now join it (e25), which
met the ``ref_clk`` slews at the slow corner. The remaining misses were on nets between
tree levels that the moves had made longer, and on the ``spi_sck`` pad, whose nearest
rows lie beyond the gate list, 300 um of wire away. Long nets are buffered again after
the moves, the tree is built to a tighter slew, and the buffer behind each clock pad is
an x8, whose input has half the capacitance of an x16's (e28, e29). At a slew aim of
0.15 ns one ``ref_clk`` net still read 0.104 ns at the fast corner (e31), so the aim is
0.13 ns (e32).

3 Global routing
================

The 20 tracks of run 009 lay in gcell columns where a TopMetal1 strap's via stacks met
the edge of a macro's halo. Wires that pass a macro run along its halo, and at bank 0's
north-west corner a strap stood 1.3 um from the halo edge, so that column kept 6 of its
20 vertical tracks. Moving the straps alone (e26) moved the overflow to other strap
columns, where a full-width stack left 3 tracks. The stacks are now four cuts across
(about 1.5 um instead of 6 um), which took the routing stage's overflow from 16 to 5
tracks (e27). Lowering the held-back share of Metal2 and Metal3 (e23) or of Metal4 and
Metal5 (e30) left 18 and 4 tracks and was not kept, and the placer's routability mode
(e24) left the groute stage's route as it was in e22.

4 Experiments
=============

Each layout is listed below with its change. Overflow is the routing stage's global
route in tracks over the adjusted capacity, none short of tracks. Slack and hold are
the sign-off command's over every mode and corner, and faults are those of ``make
clock-tree``.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Layout
     - Change
     - Overflow
     - Setup ns
     - Hold ns
     - Clock-tree faults
   * - 009
     - release 1.0
     - 20
     - +0.630
     - +0.092
     - 13
   * - e22
     - first buffer behind each gate and clock pad moved to it
     - 25
     - +0.301
     - +0.091
     - 13
   * - e23
     - e22, Metal2 and Metal3 held back 0.45 and 0.30
     - 18
     - --
     - --
     - --
   * - e24
     - e22, routability mode of the placer
     - 28
     - --
     - --
     - --
   * - e25
     - e22, clock buffers join the MAC group of their loads
     - 19
     - +0.691
     - +0.112
     - 12
   * - e26
     - e25, strap offset 27.3 um, 12 um or more from every halo edge
     - 16
     - --
     - --
     - --
   * - e27
     - e26, via stacks four cuts across
     - 5
     - +0.406
     - +0.078
     - --
   * - e28
     - e27, tree built to 0.15 ns, long clock nets buffered after the moves
     - 9
     - +0.716
     - +0.106
     - 3
   * - e29
     - e28, an x8 behind each clock pad
     - 9
     - +0.713
     - +0.094
     - 0
   * - e30
     - e29, Metal4 and Metal5 held back 0.10
     - 4
     - --
     - --
     - --
   * - e31
     - e29, the slew aim set in the tree stage, not in the flow's SDC
     - 7
     - +0.538
     - +0.084
     - 1
   * - e32
     - e31, slew aim 0.13 ns
     - 2
     - +0.823
     - +0.115
     - 0
   * - e33
     - e32, antenna round in the ECO stage (section 5)
     - 2
     - +0.823
     - +0.115
     - --

The flow's SDC is read by synthesis as well, so e31 moved the slew aim out of it and
kept run 009's netlist. The drop of e27 was 0.40% (VDD and VSS within 4.7 mV), and the
current-density check of e31 found the four-cut stacks' vias at 0.17 of their limit at
most.

.. image:: 010_congestion.png
   :width: 480

The map above is the routing stage's global route of the clean run (the same as e32).
Its own check agreed with the router on every layer, which it did not on run 009 (the
probe net that measures the router's reserve now stays inside one gcell). The two
tracks left are on Metal2 at bank 0's north-west corner, where the west flank's
vertical wires meet those that cross above the bank.

5 The clean run
===============

The sign-off command passed 27 checks, DRC and LVS with the four-cut via stacks among
them, and the routing row stayed open as the tool row of signoff/pending. The antenna
check failed on one net. Of the project's own checks, 17 of 18 steps passed, the
clock-tree check with no fault. The step that failed was the sign-off run.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 333 s
         fail nets: 1 nets break an antenna rule: _003104_ on Metal5 at rebuffer119139/A
         (ratio 969.32, at most 200.00)

The net runs 1,365 um from the ``pps_in`` pad's output to a single ``sg13g2_buf_1``
above bank 3. A pad's output has no diffusion area in its view, so the wire counts
against that one gate. Global routing's repair reported it (GRT-0243) and could not
mend it, and the flow went on. The ECO stage now checks the antennas on the routed
wires and mends them with the kit's diode (ba6c9a3, ed0b58a). On e33, the same layout
with that stage, the net was mended in one round and the antenna check passed, with
setup and hold as in e32. The experiments above ran no antenna check, which is how the
net reached a clean run.
