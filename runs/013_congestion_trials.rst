===============================================
Run 013: congestion trials on run 012's netlist
===============================================

1 What was run
==============

Each trial was a copy of commit b330195 with one change, built from run 012's
synthesized netlist through the floorplan, power grid, placement, clock-tree,
global-routing and routing stages at the flow's eight threads, about 100 s a layout.
Each was judged by the routing stage's global route, the one ahead of detailed routing.
The unchanged copy repeated run 012 exactly: 4 tracks over at the first global route,
7 after the repair of the global-routing stage and 2 on 2 Metal2 edges at the routing
stage, none short of tracks. No trial went through the ECO stage or the sign-off
command. ``make crossing-nets`` (scripts/crossing_nets.py, added with this run) counted
the nets behind the congestion on run 012's routed DEF.

2 Nets beside bank 0
====================

Global routing is tightest in the gcell row just below bank 0's top edge, in the west
flank. On run 012's routed DEF, 513 nets have a vertical wire across that row
(y = 1,832 um) within 215 um of the bank (x = 475 to 690 um). They are listed below by
the units that drive them. A gate without a name counts to the nearest named register
behind it, up to five cells away, and "none named" is mostly clock-tree and buffer
nets.

==========================================  =====
Driving unit                                Nets
==========================================  =====
Register block (``u_csr``)                  167
Gate engines                                106
Time of day (``u_tod_clock``)               95
None named within five cells                76
Gate control lists (``u_gate_memory``)      16
Ingress units                               15
Egress units                                12
Several of the above, or other units        26
==========================================  =====

286 of the 513 nets reach a gate engine and 172 reach the register block. The data path
to and from the MACs and the crossbar uses fewer than 50 of them, and none runs to or
from the eligibility check, whose interface to the gate engines was narrowed for this
passage (Sangay-TSN design review, row 9). The row thus carries the register block and
the time of day on their way to the gate engines below the gate lists, and the gate
engines of ports 2, 4 and 6, whose cells spread from that band down into the flank
beside bank 0 (369 of their registers lie there in run 012's placement). The time of
day's registers lie in the spine's west end, level with the banks' west edges (their
centre at x = 668 um, y = 1,273 um), since the register block, which reads and sets the
time, is there too.

3 Trials
========

The trials below follow from that cause and from the map of run 012. Each count is the
routing stage's global route, in tracks over the adjusted capacity. Detailed routing
ended with no violation in every one of them.

.. list-table:: Global-route overflow in tracks, run 012's netlist
   :header-rows: 1
   :widths: 58 14 14 14

   * - Change
     - First route
     - After the repair
     - Routing stage
   * - None (run 012)
     - 4
     - 7
     - 2 on 2
   * - Placement blockage 60 x 80 um at bank 0's north-west corner
     - 3
     - 20
     - 7 on 6
   * - SPI target and time of day held to a 260 um square on the north edge west of the
       keep-out, as the specification places them
     - 41
     - 48
     - 37 on 35
   * - Gate engines held to the band below the gate lists
     - 516
     - 1,539
     - 1,659 on 1,445
   * - Bank columns 30 um east, flanks of 364.66 and 244.66 um by the flanks' measured
       loads
     - 12
     - 14
     - 17 on 16

The corner blockage moved the overflow to the corners of bank 0's halo. The square for
the SPI target and the time of day drew the register block's traffic across the spine,
and the overflow gathered at the south channel's mouth above bank 2. The placer takes a
region as a fence for every other cell, so the gate engines' region (426,000 um2 of
cells) pushed the rest out of the band, and the global-routing stage read -8.74 ns of
setup slack. The shifted bank columns moved the overflow to bank 0's east edge. The same
shift, tried on run 007's netlist as e20 (record of run 008), gave 32 tracks against 20.
A higher effort setting for the routing stage's global route (high and top) left run
012's route at 2 tracks.

4 Placement seed
================

The placer's random seed changed nothing else in the trials below, which show how much
of the figure is the placement's draw. Run 012 uses seed 1.

======================================  ======  ======  ======  ======
Routing-stage overflow, tracks          Seed 1  Seed 2  Seed 3  Seed 4
======================================  ======  ======  ======  ======
Run 012's floorplan                     2       4       16      8
Bank columns 30 um east                 17      20      6       9
======================================  ======  ======  ======  ======

In every draw the overflow lies at bank corners, at the pin edges of banks 2 and 3 and
at the south channel's mouth, where the wires that pass a bank row turn. None of the
edges is short of tracks. The map below is the draw of seed 3 at the routing stage,
drawn by ``make congestion-image CONGESTION_DIRECTION=vertical`` from that layout.

.. image:: 013_congestion_seed3.png
   :width: 480

.. code-block:: text

   Metal2   vertical   demand    186372  capacity    755007  overflow     4 tracks on     4 edges
   Metal3   horizontal demand    304062  capacity   1197149  overflow     5 tracks on     3 edges
   Metal4   vertical   demand    314893  capacity   1291256  overflow     4 tracks on     4 edges
   Metal5   horizontal demand    379735  capacity   1906651  overflow     3 tracks on     3 edges
   PASS congestion: the map's overflow and demand agree with the router

5 Result
========

No trial reached zero, and run 012's floorplan, settings and seed give the lowest count
found, 2 tracks. The overflow stays an open item with that figure. Its cause is the
control logic's traffic from the spine's west end to the gate engines, which passes bank
0's west side, together with the wires that turn at the banks' corners and pin edges.
Lowering that traffic takes an RTL change in how the register block and the time of day
reach the gate engines, with fewer parallel wires between them, which was not made.
Registered copies near the gate engines alone would not do, since the same buses would
still cross the row. Moving the register block, the time of day and the SPI target into
the north region whole is no way round it either. Their cells take 235,589 um2 at the
floorplan stage, and 172,234 um2 of them lay outside the north region in run 012's
placement. Moving those in would raise the region from 55.9% to about 65%, against the
limit of 60%.

Run 014 later tried such an RTL change. It cut the register block's nets across the row
from 167 to 45, but the overflow moved to other bank corners and did not fall.

6 Not checked
=============

No trial ran the ECO stage, the GDS or the sign-off command, and their timing was read
only at the global-routing stage's estimate (+0.28 to +0.51 ns of setup slack, and -8.74
ns with the gate engines' region). The unit count of section 2 relies on register names,
which synthesis keeps, and follows unnamed gates five cells deep at most. The units'
area outside the north region was summed once from run 012's placed scan netlist by a
script that is not kept, with the cells that the floorplan stage counts to each unit.
