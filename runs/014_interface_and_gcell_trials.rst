==============================================================================
Run 014: gate control registers in the gate engines, banks on the routing grid
==============================================================================

1 What was run
==============

Run 013 traced the nets beside bank 0's north-west corner to the register block and
the time of day on their way to the gate engines, and held that lowering that traffic
would take an RTL change. This run tried that change and one floorplan change, each on
a copy of commit 66dfea6 built to the routing stage at the flow's eight threads with
placement seeds 1 to 4, and judged by the routing stage's global route as in run 013.
Neither copy went through the ECO stage or the sign-off command, and neither change was
kept.

* RTL trial. GATE_CTRL and GATE_CHANGE of each port were moved from ``csr_block`` into
  the port's ``gate_engine``. The register block sent the engines one shared write-data
  bus, a write strobe for each register of each port and the read selects it already
  decodes, and the engines' read words were ORed back into the register block. The 46
  wires a port from the register block to the engines became 58 for all eight, with a
  32-bit read word back, and every register kept its cycle timing. The sign-off
  command's lock, design and bench groups passed on the changed RTL (14 of 14 bench
  items), and synthesis gave 86,874 cells against run 012's 87,153.
* Floorplan trial. On run 012's netlist, the bank columns and rows were moved by less
  than half a gcell (7.2 um). Each bank's side edges then lie 0.16 um from a gcell line,
  so that the gcells they cut are almost wholly covered, and its pin edge 1.5 um past
  one, so that the gcell that holds the pins is almost free. Of the overflowed edges of
  run 013's four draws, 7 of 25 lay in gcells that a bank edge cuts, where the router
  counted fewer tracks than in a whole gcell (at bank 2's north-east corner 17 across
  and 4 along, against 21 and 19). The flanks became 336.16 and 271.84 um and the channels 252.32
  um (334.66, 274.66 and 251.00 in run 012).

2 Results
=========

The counts below are tracks over the adjusted capacity at the routing stage's global
route. Detailed routing ended with no violation in every layout. The first row is run
013's.

==========================================  ======  ======  ======  ======
Routing-stage overflow, tracks              Seed 1  Seed 2  Seed 3  Seed 4
==========================================  ======  ======  ======  ======
Run 012's RTL and floorplan                 2       4       16      8
Gate control registers in the gate engines  10      5       7       53
Banks on the routing grid                   8       7       10      17
==========================================  ======  ======  ======  ======

The RTL trial did what it was meant to beside bank 0. ``make crossing-nets`` on its
seed 1 layout counted 470 nets across the row that carried 513 in run 012, with 45 from
the register block (167 before) and 52 from the time of day (95). The gate engines,
which now hold those registers, drove 198 (106), since more of their cells lay in the
flank. The overflow moved to the corners of banks 2 and 3 and into the spine above the
south channel, where the crossbar's buses run to the banks' pins. The map below is that layout's,
drawn by ``make congestion-image``.

.. image:: 014_congestion_gate_registers.png
   :width: 480

.. code-block:: text

   Metal2   vertical   demand    191179  capacity    756508  overflow     3 tracks on     3 edges
   Metal3   horizontal demand    294904  capacity   1197704  overflow     5 tracks on     3 edges
   Metal4   vertical   demand    320902  capacity   1293823  overflow     1 tracks on     1 edges
   Metal5   horizontal demand    368308  capacity   1906395  overflow     1 tracks on     1 edges
   overflow 10 tracks on 8 gcell edges, 0 edges short of tracks

With the banks on the routing grid, the overflow of seed 1 left the cut gcells and
gathered in the spine above bank 3's west end and at bank 0's north-west corner. The
setup slack at the global-routing stage was +0.21 to +0.35 ns in the RTL trial and
-0.14 to +0.49 ns in the floorplan trial, against +0.28 to +0.51 ns in run 013.

3 Result
========

Neither change lowered the overflow, and both are left out. The overflow at the
routing stage is not the traffic of one unit. It gathers wherever the wires that pass a
bank row turn at a bank's corner or run along its pin edge, and which of those places
overflows is set by the placement's draw. Run 012's RTL, floorplan and seed stay, with
the overflow open at 2 tracks.

4 Not checked
=============

No layout of this run went through the ECO stage, the GDS or the sign-off command, and
the RTL trial's equivalence, coverage and mutants were not run. Timing was read only at
the global-routing stage's estimate. The share of overflowed edges in gcells cut by a
bank edge was counted by a script that is not kept, from the routing stage's congestion
reports and the floorplan DEFs.
