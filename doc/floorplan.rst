=======================
Sangay-TSN floorplan
=======================

1 Design
========

Sangay-TSN is laid out flat on a square die of 3,141 um. Its nine SRAM macros are
arranged around a horizontal spine that runs the width of the core and holds the
crossbar, the bank interface registers and the ingress and egress units of all eight
ports. The four packet banks face the spine from above and below, the other five
memories face the logic that uses them, and each MAC sits in a region beside its own
pads. The arrangement itself is given in the Sangay-TSN specification, section 11
(Floorplan), and the grid in section 12 (Power grid and IR budget). This document gives
the reasons for each choice and the runs that confirmed or changed it.

The floorplan is built by the floorplan stage of the flow, which finds every macro by
query, turns it by the side of its pin edge and derives its position from the outline.
Run 009 built the chip from a clean checkout with the channel, grid and routing settings
that run 008 chose (record of run 008), and run 011 rebuilt it with the grid of section 8
(record of run 010). Each figure below names the run that gave it. The main figures are
listed below.

=========================================  ===================================  ========
Figure                                     Value                                Run
=========================================  ===================================  ========
Die                                        3,141 x 3,141 um (9.87 mm2)          009
Core                                       2,429.28 x 2,430.54 um               009
Core lower-left corner, die coordinates    (355.20, 355.32) um                  009
Macro area                                 1,674,803 um2                        007
Core less macros, halos and keep-out       3,853,078 um2                        009
Standard cells after the scan swap         2,036,011 um2, 52.8%                 009
Standard cells, placement optimized        2,172,352 um2, 56.4%                 009
Standard cells, placement optimized        2,155,081 um2, 55.9%                 011
Highest region at placement                57.8% (spine), limit 60%             011
=========================================  ===================================  ========

Coordinates in this document are relative to the core's lower-left corner unless they
are called die coordinates.

2 Data flow behind the arrangement
==================================

Four properties of the design fix the arrangement.

* The wide traffic is central. Sixteen requesters (one ingress and one egress unit per
  port) reach four banks through a 64-bit crossbar in both directions. Between a MAC and
  the centre only byte streams travel, about 12 wires each way. The 64-bit words are
  therefore formed in the spine, and the MACs stay at the edge.
* Each SRAM is a strip with all its signal pins on one long edge, and it blocks Metal1
  to Metal4. Metal5 is horizontal and is the only signal layer over a macro. Every
  north-south wire must therefore pass beside a macro row, in a flank or a channel.
* The buffer read has a fixed latency of five cycles against a budget of seven, and the
  crossbar request register reaches the farthest bank pin in 8.5 ns, about 1 mm of
  buffered wire (Sangay-TSN specification, section 4.5).
* The bank output leaves 1.50 ns and the gate-list output 1.36 ns for the wire to a bare
  capture register at the slow corner, so each such register must sit within about
  150 um of its macro's pins.

3 Macros
========

3.1 Positions and pin sides
---------------------------

The positions of run 009 are listed below. Each is the macro's lower-left corner. R0
keeps the macro as drawn and MX flips it about the x axis. The flow only flips macros,
so each keeps its long side along the spine, and it reads each master's pin edge from
its LEF and chooses R0 or MX to turn that edge to the side in the table.

===================  ====  ======================  ================  ==========================
Macro                Turn  Lower-left (um)         Size (um)         Pins face
===================  ====  ======================  ================  ==========================
``u_history``        MX    (334.66, 0.00)          784.48 x 191.34   north, sequence recovery
``u_stream_table``   MX    (1370.14, 0.00)         416.64 x 191.34   north, classifier
``u_bank2``          MX    (334.66, 291.34)        784.48 x 336.46   north, spine
``u_bank3``          MX    (1370.14, 291.34)       784.48 x 336.46   north, spine
``u_bank0``          R0    (334.66, 1149.37)       784.48 x 336.46   south, spine
``u_bank1``          R0    (1370.14, 1149.37)      784.48 x 336.46   south, spine
``u_copy_desc``      MX    (1370.14, 1505.83)      416.64 x 191.34   north, queue manager
``u_cell_link``      MX    (1826.78, 1505.83)      236.80 x 191.34   north, buffer manager
``u_gate_list``      R0    (334.66, 2045.17)       685.49 x 385.37   south, gate engines
===================  ====  ======================  ================  ==========================

Every macro has a halo of 20 um in which no cell is placed. The floorplan check of run
009 found every macro fixed at its place, with its pins on the planned side. Against run
007 the west bank column moved 30 um west and the east column 90 um east, which widened
the channels from 131 to 251 um (section 4).

3.2 Banks and the spine
-----------------------

The banks stand in two columns of two, and the rows of the two columns face each other
across the spine. Banks 0 and 1 turn their pins south and banks 2 and 3 north, so all
four pin edges line the spine and every bank's capture registers sit in the same band as
the crossbar and the ingress and egress units. Two banks stacked on one side of the
spine would leave the outer one with its pins a whole bank height (336 um) from it.

The placement stage moves every register that an SRAM output reaches through at most
two small gates, with those gates, to just outside the output pin. In run 009 it moved
590 cells (593 in run 007). The read-path check of run 007 found every register step of
the buffer read within the clock at the slow corner, as listed below (slacks in ns). The
figures of run 009 were not yet recorded, and its bank columns stand 30 um west and
90 um east of those of run 007, so the distances to the farthest egress unit differ.

=====  =========  ==========  =======  =======  ====================================
Bank   Into SRAM  Out of it   Return   Staging  Farthest egress unit (um)
=====  =========  ==========  =======  =======  ====================================
0      4.963      1.393       8.172    8.295    1,720
1      3.925      1.540       8.106    8.295    2,270
2      4.382      1.402       8.055    8.295    2,134
3      3.975      1.548       8.236    8.295    2,649
=====  =========  ==========  =======  =======  ====================================

The buffer read measured 5 cycles from request to staging in the sign-off bench run of
run 007, against the budget of 7, so the two spare register stages that the budget allows
were not needed.

3.3 Memories outside the spine
------------------------------

Each of the other five memories stands at the edge of the region whose logic uses it,
with its pin edge toward that logic.

* The gate lists sit on the north edge, above bank 0, with their pins turned south to
  the band that holds the eight gate engines. Their capture registers need the 1.36 ns
  budget of section 2.
* The copy descriptors and cell links sit directly above bank 1, whose top edge carries
  no pins, with their pins turned north to the queue manager, the buffer manager and
  the eligibility check. Their halos meet the bank's, so no unusable strip of rows is
  left between them.
* The history and the stream table sit on the south edge, either side of the south
  channel, with their pins turned north to the classifier and sequence recovery in the
  band above them. The history output reaches its register through the bypass
  multiplexer in 2.4 ns.

The copy descriptors and cell links are kept clear of the keep-out. Should they share
its columns, the floorplan raises the least height of the north band until they lie
below it. In run 009 the cell links end at x = 2,063.58 um and the keep-out begins at
x = 2,129.28 um (its placement margin at 2,119.28 um, section 7), so the rule does not
bind.

Only the MACs are held to regions. The other units are counted in a region when the
bands are sized, and the placer is then free to move them. Where the central units
landed in run 009 is listed below, as the median of their named cells (registers and
wrapper cells, since synthesis keeps no other names) in the placed DEF.

===================  ==============  ======================  ==============================
Unit                 Counted in      Median position (um)    Where that lies
===================  ==============  ======================  ==============================
``queue_manager``    north           (1764, 2041)            above the copy descriptors
``eligibility``      north           (1178, 2226)            north band, east of gate lists
``buffer_manager``   north           (1932, 1724)            above the cell links
``csr_block``        north           (397, 900)              spread from y 227 to 2,397
``spi_target``       north           (435, 499)              south, west half (y 4 to 741)
``tod_clock``        north           (305, 937)              west flank, level with spine
``classifier``       south           (1285, 272)             south channel
``seq_recovery``     south           (738, 227)              south band, above the history
===================  ==============  ======================  ==============================

The SPI target and the time of day did not settle west of the keep-out as the
specification places them (section 11.1). Their pin paths meet timing with wide margins
in run 007 (Sangay-TSN integration notes, section 3), but the register block, which
talks to every unit, spans most of the core's height, and its per-port words cross the
north channel (section 9.2).

4 Flanks, channels and bands
============================

4.1 Widths
----------

North-south wires cross the bank rows only in four open strips: the west and east
flanks beside the bank columns, the north channel between banks 0 and 1, and the south
channel between banks 2 and 3. No macro stands in front of a strip's mouth. The widths
of run 009 follow from the outline as listed below.

=======================  ============  ========  =============================================
Strip or band            Width (um)    Least     Derivation
=======================  ============  ========  =============================================
West flank               334.66        120       (W - 2 x 784.48 - 191) / 2
East flank               274.66        120       west flank less 60
North and south channel  251.00        100       191 and the 60 um that the east flank gives
South band               100.00        100       held at its least
Spine                    521.57        200       equal region utilization
North band               559.34        100       rest of the height, below the gate lists
=======================  ============  ========  =============================================

W is the core width (2,429.28 um). The channel setting of 191 um and the 60 um taken from
the east flank are the ``channel_width`` and ``east_flank_trim`` of the flow settings. The
bands are the heights of free rows between the macro rows. The south band is held at its
least because its two units fill only 28.1% of the south region's free area at that
height, and the spine and north band share the remaining height so that their regions
reach the same utilization (58.0% each by the floorplan stage's count of each unit's
cells on the synthesized netlist of run 009).

4.2 Vertical capacity
---------------------

Metal2 and Metal4 are the vertical layers, both at a 0.48 um pitch, and global routing
holds back 50% of Metal2 for the cell pins and 15% of Metal4, so an open strip offers
(0.50 + 0.85) / 0.48 = 2.81 vertical tracks per um. Each TopMetal1 strap joins the Metal1
rails through a via stack in every row. In run 009 the stack was as wide as the strap
and closed 6 um to vertical wires on Metal2 to Metal4. From run 010 it is four cuts
across and closes about 1.5 um (section 8). The straps of VDD and VSS alternate every
75.6 um, so the stacks now close 1.5 / 75.6 = 2% of the width, against 7.9% before. The
capacities between the bank rows follow below, with the stacks that fall in each strip.
Run 007 is given beside them, with its channels of 131 um, 65% of Metal2 held back
(2.5 tracks per um) and a full-width stack every 37.8 um.

====================  ==========  ======  ===============  ===============  ===============
Strip                 Width (um)  Stacks  Vertical         Vertical         Vertical
                                          tracks, run 010  tracks, run 009  tracks, run 007
====================  ==========  ======  ===============  ===============  ===============
West flank            334.66      5       about 920        about 860        about 760
North channel         251.00      3       about 690        about 655        about 280
East flank            274.66      3       about 760        about 720        about 780
Together              860.32      11      about 2,370      about 2,235      about 1,820
====================  ==========  ======  ===============  ===============  ===============

The channel width of 131 um came from the plan's 2,100 um core with 200 um flanks, and
the flanks took all the width that the outline gained. The congestion of run 007 lay
mostly in the north channel, the narrowest strip, and the record of run 008 traces it
to the via stacks, the Metal2 reserve and the keep-out's edge (section 9.2). Widening
the channels at the cost of both flanks alike moved the overflow into the west flank,
while the east flank beside bank 1, behind the copy descriptors and cell links, carried
the fewest wires. The channels therefore take 30 um from each flank and 60 um more from
the east one. A wider channel moves each bank column away from the crossbar at the
middle of the spine, whose path to the farthest bank pin is budgeted at about 1 mm. That
path met with 3.9 ns or more to spare in run 007 (section 3.2), and the bank columns of
run 009 stand 30 um (west) and 90 um (east) further out.

5 MAC regions
=============

Each MAC is held to a placement region at the core edge that its pads face. The region
spans the pads of its port along the edge and grows inward one row at a time until its
free area holds the MAC's cells at 50%. Where two regions would meet at a corner, the
later one stops at the earlier one. RMII inputs have 4 ns of setup and 2 ns of hold at
the pads, so their capture registers must stand near the pads, and only the byte
streams then cross the core. The regions of run 009 are listed below.

====  =====  ====================================  ============  =================
MAC   Edge   Region (um)                           Cells (um2)   Registers from
                                                                 pads, median and
                                                                 farthest (um)
====  =====  ====================================  ============  =================
0     north  (0.00, 2237.76) to (536.80, 2430.54)  30,175        139, 226
1     north  (1565.80, 2320.92) to                 30,201        90, 143
             (2137.80, 2430.54)
2     east   (2319.66, 1565.68) to                 30,173        93, 138
             (2429.28, 2137.68)
3     east   (2315.88, 0.00) to (2429.28, 536.68)  30,177        91, 142
4     south  (1893.80, 0.00) to (2315.88, 143.64)  30,173        109, 177
5     south  (0.00, 0.00) to (536.80, 192.78)      30,141        135, 226
6     west   (0.00, 192.78) to (177.66, 536.68)    30,130        136, 205
7     west   (0.00, 1893.68) to (177.66, 2237.76)  30,166        129, 204
====  =====  ====================================  ============  =================

The floorplan check holds each MAC's 386 registers within 300 um of the nearest of its
pads (35 um to the core, about 190 um of region and the ends of the pad span), and every
MAC met it in run 009. The RMII ports met their pin timing at every corner in the
sign-off of run 007 (Sangay-TSN integration notes, section 3). MAC 1 lies west of the
keep-out and MAC 2 below it, so both ports on the keep-out's sides keep their MACs
outside it. Their regions reach past the edge of the keep-out's placement blockage
(section 7), by 18.5 um (MAC 1) and 17.1 um (MAC 2), and the blockage keeps their cells
out of that strip.

6 Pad ring and supply pads
==========================

The pad ring sits 140 um inside the die edge, its cells are 180 um deep and 80 um wide,
and the core stands 35 um inside it. Each side's two RMII ports sit toward its corners,
and the remaining signal pads sit between them. The pads of each side and their
package leads are listed in the Sangay-TSN pad list, sections 3 and 4.

A supply pad needs no logic behind it, so on the north, east and south sides the supply
pads take the places in front of what holds no logic, the keep-out and the history
macro. Signal pads then face core edges where their MACs can sit (Sangay-TSN design
review, row 15). On the west side the supply pads stand in the middle of the row,
between the management pads and port 7. The supply pads of run 009 stand as listed below
(die coordinates of each group's span along its side). The pad ring is that of run 007.

=====  ==============================  ===========================================
Side   Pads and span (um)              What they stand in front of
=====  ==============================  ===========================================
North  VDD, VSS, IOVDD, IOVSS,         keep-out (2,484.48 to 2,784.48)
       2,495 to 2,821
East   VDD, VSS, IOVDD, IOVSS,         keep-out (2,485.86 to 2,785.86)
       2,495 to 2,821
South  VDD, VSS, 894 to 1,056          history (689.86 to 1,474.34)
West   VDD, VSS, IOVDD, IOVSS,         west flank, level with bank 0
       1,531 to 1,857
=====  ==============================  ===========================================

7 Process-monitor keep-out
==========================

The area of 300 x 300 um at the core's north-east corner is reserved for the test
group's process monitor and ESD clamp. In die coordinates it spans (2,484.48, 2,485.86)
to (2,784.48, 2,785.86) um. The floorplan puts a routing blockage on each signal layer,
Metal1 to Metal5, over it and cuts the rows there, so it holds no cell, no Metal1 rail
and no signal wire. Only the TopMetal1 and TopMetal2 straps of the core grid cross it.

The hard placement blockage reaches 10 um further west and south than the keep-out
(``keepout_margin`` of the flow settings), to (2,474.48, 2,475.86) um, so no cell stands
within 10 um of its west or south edge. The gcells along those edges are partly blocked
on every signal layer and have no track across, and in run 007, without the margin, the
cells of MAC 1 reached up to them and left 12 gcell edges short of tracks (record of run
008, section 2). The margin holds signal wires, but no cells. The floorplan check does
not test the margin, which the flow draws from ``keepout_margin``.

The density fill reads the hard placement blockage from the final DEF and leaves it free
of fill on every layer, since the monitor's own layout brings the fill that it needs.
The fill-free area therefore grew with the margin to 310 x 310 um, (2,474.48, 2,475.86)
to (2,784.48, 2,785.86) um in run 009, against the 300 x 300 um of the keep-out in run
007.

The corner is set by the requirements. In this arrangement it lies off the spine and
off both bank columns, at the north end of the east flank, so it takes no area that the
macros or the spine need. Its two outer sides face the supply pads of the north and east
sides (section 6). The floorplan check of run 009 found no cell and no signal wire
segment in the keep-out, on the placed and on the final DEF, and the fill of run 009
placed none in the blockage. The 800 um density window that holds the keep-out is the
lowest of the chip on Metal1 to Metal5 (Metal2 26.0% against a minimum of 25% in run
009, 26.4% in run 007).

8 Power grid
============

The grid of run 009 is laid out as listed below.

==========================  ====================================================
Part                        Layout
==========================  ====================================================
Core ring                   TopMetal1 and TopMetal2, 10 um wide, 5 um apart,
                            5 um outside the core, joined to the pads
Straps                      TopMetal1 vertical, 6 um wide at a 151.2 um pitch,
                            and TopMetal2 horizontal, 6 um wide at a 75.6 um
                            pitch (20 rows), for each net
Rails                       Metal1 followpins, 0.44 um, joined to TopMetal1
                            by via stacks at most four cuts wide
SRAM grid                   Metal5 horizontal, 2 um wide at a 32 um pitch, over
                            every macro, joined to its Metal4 supply pins and
                            to TopMetal1
Decoupling                  none, only plain fillers
==========================  ====================================================

Each TopMetal1 strap joins the Metal1 rails through a via stack in every row, and the
stack closes the strap's 6 um to vertical wires on Metal2 to Metal4. At the 75.6 um pitch
of run 007 the straps of the two nets stood every 37.8 um and the stacks took a sixth of
the vertical tracks, and the gcells under them had 2 to 11 tracks where the others had
19 (record of run 008, section 2). Every north-south wire passes beside a bank row
through a flank or a channel, so those tracks are the scarce ones. The TopMetal1 pitch
was therefore doubled to 151.2 um, which gave the largest single fall in global-route
overflow of run 008, from 116 to 14 tracks at the first global route. The TopMetal2
straps run horizontally and close no vertical track, so they stay at 75.6 um. The drop of
run 007, on the denser grid, was a tenth of its budget.

The overflow that was left in run 009 lay in gcell columns that a via stack shared with
the edge of a macro's halo. Wires that pass a macro run along its halo, and at bank 0's
north-west corner a strap stood 1.3 um from the halo edge, so that column kept 6 of its
20 vertical tracks. The straps' offset is therefore computed in the power-grid script
as the one that keeps every strap furthest from the vertical halo edges and the
keep-out, which is 12.0 um or more at an offset of 27.3 um. The via stacks are also
held to four cuts across (1.5 um) instead of fourteen, which is ample for the current of
one row and leaves two thirds of the strap's width to vertical wires (record of
run 010).

The SRAM grid takes Metal5 tracks from the buses over the macros, so it is kept to what
the macros' pins need. Each macro's supply pins run upright on Metal4, and its ``VDD!``
pins only within 39 um of its pin edge. A 32 um pitch puts a strap pair over that band
in either orientation and leaves about seven eighths of Metal5 over a macro to signals.
The kit's decoupling cells break the Metal1 spacing rule, so only plain fillers are
placed.

The drop analysis of run 007 gave 0.247% on VDD (2.96 mV) and 0.274% on VSS (3.28 mV)
against 3% a rail, and the project's current-density check found every layer within the
technology LEF's limits (worst TopMetal2 0.726 mA/um on VDD against 16). On the sparser
TopMetal1 straps, run 009 gave 0.32% on VDD (3.86 mV) and 0.34% on VSS (4.09 mV), and
the worst current density was Metal1 on VSS at 0.27 of its limit. With the via stacks
four cuts across, run 011 gave 0.38% on VDD (4.52 mV) and 0.40% on VSS (4.79 mV), and
the worst current density was Metal1 on VDD at 0.19 of its limit, with every via under
0.2 of its limit. The core ring
meets the pad ring on TopMetal2 only, and so only on the east and west sides. The north
and south core supply pads reach the core ring through the pad ring's supply rails,
which the pad cells join by abutment, and the drop analysis places their sources at the
nearest ring connection, 476 um (north VDD), 347 um (north VSS), 786 um (south VDD) and
866 um (south VSS) from the pad (run 009, as in run 007). The drop along the pad ring
between a pad and that connection is not part of the analysis.

9 Utilization, regions and congestion
=====================================

9.1 Utilization and regions
---------------------------

The outline was derived from the target of 53% at the RTL freeze and is fixed since
(Sangay-TSN specification, section 11.5). The floorplan check measures the utilization
on the scan netlist before placement optimization and each region's share on the
optimized placement. The regions are the three bands across the core, split at the bank
rows, and the two flanks. The figures of run 009 are listed below, with the floorplan
stage's estimate of run 009 and the figures of run 007.

=============  ===================  ==========================  ==========================  ========
Region         Estimate at the      Measured, run 009           Measured, run 007           Limit
               floorplan stage
=============  ===================  ==========================  ==========================  ========
North          58.0%                56.5%                       56.0%                       60%
Spine          58.0%                57.9%                       58.6%                       60%
South          28.1%                53.2%                       51.5%                       60%
West flank     --                   54.1%                       53.8%                       60%
East flank     --                   53.3%                       54.3%                       60%
Whole core     53.0% target         52.8% (56.4% optimized)     52.9% (56.0% optimized)     53% +- 1
=============  ===================  ==========================  ==========================  ========

The estimate counts each unit's synthesized cells in the region that the plan gives it.
The placer spreads cells to one density target of 58% wherever there is room, and units
counted elsewhere (the SPI target, the time of day and part of the register block,
section 3.3) settled in the south, which therefore reads about twice its estimate. The
placement optimization adds 136,000 um2 of buffers and sized cells on top. The east
flank, 90 um narrower than in run 007, reads 1.0 point lower. The spine stays the fullest
region, 2.1 points below its limit.

The placement repair of run 009 put a buffer between ``scan_out_mux_7`` and the
``rmii7_txd[0]`` pad. The floorplan check first took chain 7 for broken there, and it now
follows a chain's end through such buffers; it passes on the placed DEF of run 009. The
scan simulation of the final netlist shifted every chain at its expected length
(Sangay-TSN integration notes, section 6.2).

9.2 Congestion
--------------

The congestion figures of run 009 are listed below beside those of run 007. The settings
behind the change are those of the record of run 008, whose layouts e5 to e21 led to
them. The global route at the routing stage is the one that runs ahead of detailed
routing, after the repair.

.. list-table:: Congestion figures, runs 009 and 007
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run 009
     - Run 007
   * - First global route, at its end
     - 20 tracks over on 16 gcell edges, none short of tracks
     - 384 tracks over on 350 gcell edges, 12 edges short of tracks
   * - Global route after the repair of the global-routing stage
     - 41 tracks over on 38 gcell edges, none short of tracks
     - 12 gcell edges short of tracks
   * - Global route of the routing stage
     - 20 tracks over on 18 gcell edges, none short of tracks
     - 1,846 tracks over on 1,226 gcell edges, 12 short of tracks
   * - Layer usage after the first global route
     - Metal2 27.2%, Metal3 26.1%, Metal4 26.4%, Metal5 20.3%, all 24.1%
     - Metal2 37.6%, Metal3 35.4%, Metal4 29.7%, Metal5 20.4%, all 27.8%
   * - Tightest area after the first global route
     - 111% of what detailed routing can fill, in the west flank beside the north-west
       corner of bank 0
     - 106%, in the north channel
   * - Congested gcells after the repair of the global-routing stage
     - 32, of which 20 in the west flank beside the north-west corner of bank 0, 11 in
       the spine above bank 3 and 1 above the copy descriptors (26 vertical, 6
       horizontal)
     - 294, of which 158 in the north channel, 62 in the west flank, 32 in the spine,
       22 at the halos of banks 0 and 1, 10 at the keep-out's west edge and 10
       elsewhere
   * - Congested gcells at the routing stage's global route
     - 15, of which 11 in the west flank at the same place, 3 in the spine above bank 3
       and 1 above the copy descriptors, all vertical
     - 916, of which 777 in the north channel
   * - Detailed routing
     - 1,089 violations after the first pass, 0 at the end
     - 985 violations after the first pass, 0 at the end
   * - Detailed routing after the routed repair
     - 3,610 violations after the first pass, 0 at the end
     - 0 at the end

The overflow of run 009 matches layout e21 of run 008 (20 tracks on 16 edges and 20 on
18), from which its settings were taken. None of the remaining congestion lies in the
north channel or along the keep-out. It gathers where the west flank meets the north
band at the top of bank 0, and in the spine above bank 3, and the detailed router clears
it. The usage of run 009 is lower on Metal2 and Metal3 because less of those layers is
held back, which raises each layer's capacity, and not only because the wires changed.

Run 011, with the straps moved off the halo edges and the via stacks four cuts across
(section 8), ended its first global route 4 tracks over on 4 gcell edges, the route
after the repair of the global-routing stage 7 on 7, and the routing stage's route 2 on
2, none short of tracks. The usage after the first route was Metal2 25.2%, Metal3 25.3%,
Metal4 24.4%, Metal5 19.8% and 23.0% in all, and the tightest area read 110%, in the
west flank beside bank 0. The two edges left are on Metal2 at bank 0's north-west
corner (record of run 010).

The congestion map of run 011's routing stage shows why the last tracks stay. Across the
row of banks 0 and 1 the vertical layers carry 70% of their adjusted capacity in the
west flank, 51% in the north channel and 56% in the east flank, and across the row of
banks 2 and 3 they carry 25%, 70% and 43%. The wires that pass a bank run beside it, so
the 20 um halo strips read 90% to 100% of their adjusted Metal2, and in the gcell row
just below bank 0's top edge every Metal2 and Metal4 gcell from about 90 um west of the
bank to its edge is full, while the west half of the flank carries little. Of the 413 nets
that cross that row in the 165 um beside the bank, 198 join the north band to cells in
the flank, 134 pass from the north band to the spine or further south and 81 stay in
the flank. The router's rounds bring the overflow down steadily and stop once it has
not fallen for three rounds, at 4 tracks in the first route and 2 at the routing stage.
The detailed router laid up to 11 Metal2 wires across gcell edges of that row where
global routing allowed 7, and left no violation.

Each of the changes below was tried on run 011's netlist and judged by the routing
stage's global route (section 10). None brought the overflow below run 011's 2 tracks,
and most moved it to another bank edge, so the overflow is kept as an open item with
that figure and this cause.

The nets across that row were traced to their units on run 012's routed DEF (record of
run 013, ``make crossing-nets``). Of the 513 nets that cross it within 215 um of the
bank, the register block drives 167, the gate engines 106 and the time of day 95, and
286 reach a gate engine, while the packet data path uses fewer than 50. The register
block and the time of day sit at the spine's west end, so their traffic to the gate
engines below the gate lists passes bank 0's west side, where the gate engines of ports
2, 4 and 6 also spread into the flank. Holding those units to their specified places, a
blockage at the bank's corner and bank columns shifted by the flanks' loads all raised
the overflow (section 11). With four seeds of the placer the same settings gave 2, 4, 16
and 8 tracks, always at bank corners and at the south channel's mouth, none short of
tracks.

Moving the gate control registers into the gate engines (an RTL trial) cut the register
block's nets across that row from 167 to 45, and moving the banks onto the routing grid
took the overflow out of the gcells that bank edges cut. Over four seeds neither went
below 5 tracks, and the overflow went to other bank corners and to the spine where the
crossbar's buses reach the banks' pins (record of run 014).

The two edges take 20 tracks where Metal2 and Metal4 together give 19. On run 015's
database, the routing stage's route with Metal2 held back only 15% in the halos (50% in
the cell rows, as before) overflowed by 41 tracks where the wires leave the halos, and
a route without regard to slack by 4 (record of run 016).

10 Runs that decided the floorplan
==================================

The runs and changes that confirmed or changed a choice are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run or change
     - What it showed
     - Choice confirmed or changed
   * - Design review
     - The plan's first coordinates put the north region at 75% and the spine at 65 to
       80%, with the south at 20% (Sangay-TSN design review, row 7).
     - Banks 2 and 3 moved down 200 um, banks 0 and 1 with the descriptor and link
       memories down 120 um, and the region count repeated after synthesis.
   * - Design review
     - Port 0's pads faced the gate lists and port 5's the history (row 15).
     - MAC regions beside the pads, supply pads in front of macros and the keep-out.
   * - Run 001
     - The first synthesis had four times the planned cells, and the 2,100 um core of
       the plan grew to 2,612 um at ``NUM_TC`` = 8. Global routing used 22.3% of the
       tracks without overflow.
     - Every macro position derived from the outline instead of fixed coordinates.
   * - Run 002
     - On the derived floorplan (core 2,411 um) the regions read 53.0% north, 55.0%
       spine, 49.1% south and 51.3% on each flank, with 4 tracks of overflow.
     - The derivation and the equal-utilization split kept.
   * - Commit bb4cb13
     - The stream-table read path missed by 1.50 ns at placement.
     - SRAM capture registers placed at the output pins, which met it.
   * - Runs 004, 005
     - The drop analysis had feed points of an older outline.
     - Feed points written by the power grid stage and checked against the layout.
   * - Run 006
     - The frozen RTL routed with 0 violations, with a local overflow in the bank
       channel left to the detailed router. Drop 0.30%.
     - Outline frozen, local overflow accepted at the routing stage.
   * - Commit 7d7102a
     - The first density fill, drawn on run 006's layout, covered the keep-out like the
       rest of the core.
     - Fill kept out of the keep-out, read from the layout's placement blockage.
   * - Run 007
     - Placement optimization moved the worst placed slack from -1.80 to +1.32 ns, the
       spine reached 58.6%, and the congestion gathered in the north channel (section
       9.2).
     - The channel congestion is the subject of run 008.
   * - Run 008
     - Layouts judged at global routing (record of run 008). The TopMetal1 via stacks
       closed a sixth of the vertical tracks, global routing held back 65% of Metal2
       and 50% of Metal3, and the keep-out's edge gcells had no track across. On the
       netlist with the queue-manager fix the 191 um channels overflowed by 958 tracks
       at the routing stage, and 251 um channels by 20.
     - TopMetal1 straps at 151.2 um, Metal2 and Metal3 held back 0.50 and 0.35, cells
       10 um from the keep-out, channels 251 um with flanks of 334.66 um (west) and
       274.66 um (east).
   * - Run 009
     - The release layout from a clean checkout with those settings. The first global
       route ended at 20 tracks over on 16 edges and the routing stage's at 20 on 18,
       none short of tracks, and detailed routing ended with no violation (section 9.2).
     - The settings of run 008 kept.
   * - Run 010
     - The overflow left in run 009 lay where a TopMetal1 strap's via stacks met a
       macro halo's edge. Straps moved off the halo edges alone moved it to other strap
       columns, and narrower via stacks took it from 16 to 5 tracks (record of run 010).
     - Strap offset computed to keep 12 um from every halo edge, via stacks four cuts
       across. Run 011 ended with 2 tracks at the routing stage.
   * - Run 013
     - The congestion beside bank 0 is the register block's and the time of day's
       traffic to the gate engines. Four placement seeds gave 2 to 16 tracks, four
       further changes 7 tracks or more, and a higher router effort 2 (record of run
       013).
     - Floorplan, settings and seed of run 012 kept, with the overflow open at 2 tracks.
   * - Run 014
     - With the gate control registers in the gate engines the register block drove 45
       nets across the row beside bank 0 instead of 167, and the overflow moved to
       other bank corners (10, 5, 7 and 53 tracks over four seeds). Banks on the
       routing grid gave 8, 7, 10 and 17 (record of run 014).
     - RTL and floorplan of run 012 kept.

11 Alternatives dropped
=======================

The alternatives that were tried and dropped are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Alternative
     - Dropped after
     - Reason
   * - Fixed macro coordinates for a 2,100 um core
     - Run 001
     - The synthesized design needed a 2,612 um core at ``NUM_TC`` = 8, so fixed
       coordinates left the flanks and bands unbalanced.
   * - Outline recomputed from each run's cell area
     - RTL freeze (run 006)
     - The outline is fixed at the freeze (Sangay-TSN specification, section 11.5), and
       the locked limits hold the die area to 9,865,881 um2.
   * - Setup repair first at the clock-tree stage
     - Run 007
     - The placed slack read -1.80 ns before any repair. The repair moved to the
       placement stage, with a higher area price than the default, since the default
       had stopped 1.36 ns short on the ``rst_n`` bound.
   * - Decoupling cells among the fillers
     - Routing stages, commit 04815f1
     - The kit's decoupling cells break the Metal1 spacing rule.
   * - Density fill over the keep-out
     - Commit 7d7102a (run 007)
     - The process monitor's layout brings its own fill, so the area stays empty.
   * - No overflow allowed before detailed routing
     - Commit 8c21b9c (before run 006)
     - A few tracks in the bank channel were left to the detailed router, which ended
       with no violation.
   * - TopMetal1 straps at 75.6 um
     - Run 008
     - Their via stacks closed a sixth of the vertical tracks beside the banks. The drop
       of run 007 was a tenth of its budget, so the pitch was doubled.
   * - Global routing holding back 65% of Metal2 and 50% of Metal3
     - Run 008
     - Meant for crowded cell rows, it cut the flanks and channels, where few cells
       stand. With the old values on the new straps (e6) the first route overflowed by
       2,237 tracks, against 14.
   * - Wider channels at the cost of both flanks alike (e1, e10)
     - Run 008
     - The overflow moved into the west flank, while the east flank carried the fewest
       wires.
   * - East flank trimmed by 120 um, channels 251 um (e20)
     - Run 008
     - 32 tracks over at the routing stage, against 20 when both flanks give 30 um and
       the east one 60 more.
   * - Copy descriptors and cell links 131 um further east (e11)
     - Run 008
     - Overflow rose from 25 to 48 tracks at the routing stage.
   * - Partial placement blockages in the channels or beside the bank rows (e7, e8)
     - Run 008
     - No gain in the channels (16 tracks against 14), and placement failed with them
       beside both bank rows.
   * - Via stacks of at most four columns (e9)
     - Run 008
     - 36 tracks over at the first route, against 14.
   * - Routability-driven placement, and the placer reading the routing adjustments
       (e12, e4)
     - Run 008
     - No gain (14 tracks), and 264 tracks against 116 with the adjustments read.
   * - 200 congestion iterations of the global router (e16)
     - Run 008
     - The router stops at 50 and the overflow did not change.
   * - Cells beside bank 0's west side held to 45% by a partial placement blockage
       (e34)
     - Run 011's netlist
     - The first route overflowed by 30 tracks, most of them in the spine above bank 3,
       where the cells went.
   * - Synthesis buffers taken out before placement, and a tie cell for each of the
       8,195 reset pins that share one tie cell (e35)
     - Run 011's netlist
     - The placed wire length fell 13% and the global-route wire length 2%, but the
       routing stage's route overflowed by 61 tracks at the top edges of banks 2 and 3.
   * - Routability-driven placement aiming at 90% of the router's capacity (e36)
     - Run 011's netlist
     - The placer swelled no cell, and the routing stage's route overflowed by 6 tracks.
   * - Bank 0 and the gate lists 57.6 um east, bank 2 and the history 57.6 um west, so
       that each row's widest strip carries its heaviest traffic (e37)
     - Run 011's netlist
     - 8 tracks over, still in the west flank beside bank 0, which drew more cells as it
       widened.
   * - 40% of Metal2 held back in global routing instead of 50% (e38)
     - Run 011's netlist
     - 3 tracks over. The router fills the added tracks beside the banks.
   * - No Metal2 held back in the macro halos, which hold no cell pins
     - Run 011's database after global routing
     - 23 tracks over, at the edges of the halos.
   * - 100 or 200 congestion iterations of the global router
     - Run 011's database after global routing
     - 4 tracks over, as with the default of 50 in the same session. The router stops
       when three rounds gain nothing.
   * - Global routing without timing weights on the nets
     - Run 011's database after global routing
     - 4 tracks over, against 2 with the routing stage's call.
   * - Placement blockage of 60 x 80 um at bank 0's north-west corner
     - Run 013
     - 7 tracks over, at the corners of bank 0's halo.
   * - SPI target and time of day held to the north edge west of the keep-out, as the
       specification places them
     - Run 013
     - 37 tracks over, at the south channel's mouth, where the register block's traffic
       to them crossed the spine.
   * - Gate engines held to the band below the gate lists
     - Run 013
     - The placer fences every other cell out of a region, so 426,000 um2 of gate
       engines pushed the rest out of the band. 1,659 tracks over and -8.74 ns of setup
       slack at global routing.
   * - Bank columns 30 um east, flanks of 364.66 and 244.66 um by their measured loads
     - Run 013
     - 17, 20, 6 and 9 tracks over with four placement seeds, against 2, 4, 16 and 8
       with the columns of run 012 (run 008's e20 also gave more).
   * - A higher effort setting for the routing stage's global route
     - Run 013
     - 2 tracks over, unchanged.
   * - GATE_CTRL and GATE_CHANGE held in each gate engine, written over a shared bus
       and read back by an OR of the engines' words
     - Run 014
     - 10, 5, 7 and 53 tracks over with four placement seeds, at the corners of banks 2
       and 3 and in the spine.
   * - Bank columns and rows moved by less than half a gcell, so that no bank edge
       leaves a gcell half covered
     - Run 014
     - 8, 7, 10 and 17 tracks over with four placement seeds, in the spine above bank
       3 and at bank 0's north-west corner.
