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
Run 007 reused the synthesis, floorplan and power grid of run 006 unchanged (record of
run 007, section 1), so the floorplan figures below are those of that stage, and the
placement, routing and sign-off figures are those of run 007. The main figures are
listed below.

=========================================  ===================================  ========
Figure                                     Value                                Run
=========================================  ===================================  ========
Die                                        3,141 x 3,141 um (9.87 mm2)          007
Core                                       2,429.28 x 2,430.54 um               007
Core lower-left corner, die coordinates    (355.20, 355.32) um                  007
Macro area                                 1,674,803 um2                        007
Core less macros, halos and keep-out       3,853,078 um2                        007
Standard cells after the scan swap         2,039,449 um2, 52.9%                 007
Standard cells, placement optimized        2,159,283 um2, 56.0%                 007
Highest region at placement                58.6% (spine), limit 60%             007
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

The positions of run 007 are listed below. Each is the macro's lower-left corner. R0
keeps the macro as drawn and MX flips it about the x axis. The flow only flips macros,
so each keeps its long side along the spine, and it reads each master's pin edge from
its LEF and chooses R0 or MX to turn that edge to the side in the table.

===================  ====  ======================  ================  ==========================
Macro                Turn  Lower-left (um)         Size (um)         Pins face
===================  ====  ======================  ================  ==========================
``u_history``        MX    (364.66, 0.00)          784.48 x 191.34   north, sequence recovery
``u_stream_table``   MX    (1280.14, 0.00)         416.64 x 191.34   north, classifier
``u_bank2``          MX    (364.66, 291.34)        784.48 x 336.46   north, spine
``u_bank3``          MX    (1280.14, 291.34)       784.48 x 336.46   north, spine
``u_bank0``          R0    (364.66, 1149.55)       784.48 x 336.46   south, spine
``u_bank1``          R0    (1280.14, 1149.55)      784.48 x 336.46   south, spine
``u_copy_desc``      MX    (1280.14, 1506.01)      416.64 x 191.34   north, queue manager
``u_cell_link``      MX    (1736.78, 1506.01)      236.80 x 191.34   north, buffer manager
``u_gate_list``      R0    (364.66, 2045.17)       685.49 x 385.37   south, gate engines
===================  ====  ======================  ================  ==========================

Every macro has a halo of 20 um in which no cell is placed. The floorplan check of run
007 found every macro fixed at its place, with its pins on the planned side.

3.2 Banks and the spine
-----------------------

The banks stand in two columns of two, and the rows of the two columns face each other
across the spine. Banks 0 and 1 turn their pins south and banks 2 and 3 north, so all
four pin edges line the spine and every bank's capture registers sit in the same band as
the crossbar and the ingress and egress units. Two banks stacked on one side of the
spine would leave the outer one with its pins a whole bank height (336 um) from it.

The placement stage moves every register that an SRAM output reaches through at most
two small gates, with those gates, to just outside the output pin. In run 007 it moved
593 cells. The read-path check of run 007 found every register step of the buffer read
within the clock at the slow corner, as listed below (slacks in ns).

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
below it. At this outline the cell links end at x = 1,973.58 um and the keep-out begins
at x = 2,129.28 um, so the rule does not bind.

Only the MACs are held to regions. The other units are counted in a region when the
bands are sized, and the placer is then free to move them. Where the central units
landed in run 007 is listed below, as the median of their named cells (registers and
wrapper cells, since synthesis keeps no other names) in the placed DEF.

===================  ==============  ======================  ==============================
Unit                 Counted in      Median position (um)    Where that lies
===================  ==============  ======================  ==============================
``queue_manager``    north           (1884, 1977)            above the copy descriptors
``eligibility``      north           (1272, 2143)            north band, east of gate lists
``buffer_manager``   north           (1721, 990)             spine, below bank 1
``csr_block``        north           (1116, 1750)            spread from y 624 to 2,332
``spi_target``       north           (298, 367)              west flank, south end
``tod_clock``        north           (149, 730)              west flank, beside bank 2
``classifier``       south           (1466, 219)             south band
``seq_recovery``     south           (832, 223)              south band, above the history
===================  ==============  ======================  ==============================

The SPI target and the time of day did not settle west of the keep-out as the
specification places them (section 11.1). Their pin paths meet timing with wide margins
(Sangay-TSN integration notes, section 3), but the register block, which talks to every
unit, spans most of the core's height, and its per-port words cross the north channel
(section 9.2).

4 Flanks, channels and bands
============================

4.1 Widths
----------

North-south wires cross the bank rows only in four open strips: the west and east
flanks beside the bank columns, the north channel between banks 0 and 1, and the south
channel between banks 2 and 3. No macro stands in front of a strip's mouth. The widths
follow from the outline as listed below.

=======================  ============  ========  =============================================
Strip or band            Width (um)    Least     Derivation
=======================  ============  ========  =============================================
West and east flanks     364.66 each   120       (W - 2 x 784.48 - 131) / 2, equal
North and south channel  131.00        100       fixed setting
South band               100.00        100       held at its least
Spine                    521.75        200       equal region utilization
North band               559.16        100       rest of the height, below the gate lists
=======================  ============  ========  =============================================

W is the core width (2,429.28 um). The bands are the heights of free rows between the
macro rows. The south band is held at its least because its two units fill only 28.1%
of the south region's free area at that height, and the spine and north band share the
remaining height so that their regions reach the same utilization (58.1% each by the
floorplan stage's count of each unit's cells on the synthesized netlist).

4.2 Vertical capacity
---------------------

Metal2 and Metal4 are the vertical layers, both at a 0.48 um pitch, and global routing
holds back 65% of Metal2 for the cell pins and 15% of Metal4. A strip therefore offers
(0.35 + 0.85) / 0.48 = 2.5 vertical tracks per um, which gives the capacities below
between the bank rows.

====================  ============  ===================
Strip                 Width (um)    Vertical tracks
====================  ============  ===================
West flank            364.66        about 910
North channel         131.00        about 330
East flank            364.66        about 910
Together              860.32        about 2,150
====================  ============  ===================

The channel width of 131 um comes from the plan's 2,100 um core with 200 um flanks, and
it was kept as a setting when the outline grew, so the flanks took all the width that
was gained. A narrow channel keeps both bank columns close to the crossbar at the middle
of the spine, whose path to the farthest bank pin is budgeted at about 1 mm. That path
met with 3.9 ns or more to spare in run 007 (section 3.2), so timing would allow a wider
channel. The congestion of run 007 (section 9.2) lies mostly in the north channel, the
narrowest strip, so the split of the width between channel and flanks is the choice that
the congestion data questions.

5 MAC regions
=============

Each MAC is held to a placement region at the core edge that its pads face. The region
spans the pads of its port along the edge and grows inward one row at a time until its
free area holds the MAC's cells at 50%. Where two regions would meet at a corner, the
later one stops at the earlier one. RMII inputs have 4 ns of setup and 2 ns of hold at
the pads, so their capture registers must stand near the pads, and only the byte
streams then cross the core. The regions of run 007 are listed below.

====  =====  ====================================  ============  =================
MAC   Edge   Region (um)                           Cells (um2)   Registers from
                                                                 pads, median and
                                                                 farthest (um)
====  =====  ====================================  ============  =================
0     north  (0.00, 2252.88) to (536.80, 2430.54)  30,193        128, 211
1     north  (1565.80, 2320.92) to                 30,141        91, 143
             (2137.80, 2430.54)
2     east   (2319.66, 1565.68) to                 30,170        96, 138
             (2429.28, 2137.68)
3     east   (2315.88, 0.00) to (2429.28, 536.68)  30,173        93, 141
4     south  (1893.80, 0.00) to (2315.88, 143.64)  30,159        113, 177
5     south  (0.00, 0.00) to (536.80, 177.66)      30,168        128, 211
6     west   (0.00, 177.66) to (170.10, 536.68)    30,159        138, 198
7     west   (0.00, 1893.68) to (170.10, 2252.88)  30,163        121, 197
====  =====  ====================================  ============  =================

The floorplan check holds each MAC's 386 registers within 300 um of the nearest of its
pads (35 um to the core, about 190 um of region and the ends of the pad span), and every
MAC met it in run 007. The RMII ports met their pin timing at every corner in the
sign-off of run 007 (Sangay-TSN integration notes, section 3). MAC 1 lies west of the
keep-out and MAC 2 below it, so both ports on the keep-out's sides keep their MACs
outside it.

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
between the management pads and port 7. The supply pads of run 007 stand as listed below
(die coordinates of each group's span along its side).

=====  ==============================  ===========================================
Side   Pads and span (um)              What they stand in front of
=====  ==============================  ===========================================
North  VDD, VSS, IOVDD, IOVSS,         keep-out (2,484.48 to 2,784.48)
       2,495 to 2,821
East   VDD, VSS, IOVDD, IOVSS,         keep-out (2,485.86 to 2,785.86)
       2,495 to 2,821
South  VDD, VSS, 894 to 1,056          history (719.86 to 1,504.34)
West   VDD, VSS, IOVDD, IOVSS,         west flank, level with bank 0
       1,531 to 1,857
=====  ==============================  ===========================================

7 Process-monitor keep-out
==========================

The area of 300 x 300 um at the core's north-east corner is reserved for the test
group's process monitor and ESD clamp. In die coordinates it spans (2,484.48, 2,485.86)
to (2,784.48, 2,785.86) um. The floorplan puts a hard placement blockage over it and a
routing blockage on each signal layer, Metal1 to Metal5, and cuts the rows there, so it
holds no cell, no Metal1 rail and no signal wire. Only the TopMetal1 and TopMetal2
straps of the core grid cross it. The density fill reads the placement blockage from
the final DEF and leaves the area free of fill on every layer, since the monitor's own
layout brings the fill that it needs.

The corner is set by the requirements. In this arrangement it lies off the spine and
off both bank columns, at the north end of the east flank, so it takes no area that the
macros or the spine need. Its two outer sides face the supply pads of the north and east
sides (section 6). The floorplan check of run 007 found no cell and no signal wire
segment in the keep-out, and the fill of run 007 placed none there. The 800 um density window that holds the keep-out is the lowest of the chip
on Metal1 to Metal5 (Metal2 26.4% against a minimum of 25%, run 007).

8 Power grid
============

The grid is laid out as listed below.

==========================  ====================================================
Part                        Layout
==========================  ====================================================
Core ring                   TopMetal1 and TopMetal2, 10 um wide, 5 um apart,
                            5 um outside the core, joined to the pads
Straps                      TopMetal1 vertical and TopMetal2 horizontal, 6 um
                            wide at a 75.6 um pitch (20 rows)
Rails                       Metal1 followpins, 0.44 um, joined to TopMetal1
SRAM grid                   Metal5 horizontal, 2 um wide at a 32 um pitch, over
                            every macro, joined to its Metal4 supply pins and
                            to TopMetal1
Decoupling                  none, only plain fillers
==========================  ====================================================

The SRAM grid takes Metal5 tracks from the buses over the macros, so it is kept to what
the macros' pins need. Each macro's supply pins run upright on Metal4, and its ``VDD!``
pins only within 39 um of its pin edge. A 32 um pitch puts a strap pair over that band
in either orientation and leaves about seven eighths of Metal5 over a macro to signals.
The kit's decoupling cells break the Metal1 spacing rule, so only plain fillers are
placed.

The drop analysis of run 007 gave 0.247% on VDD (2.96 mV) and 0.274% on VSS (3.28 mV)
against 3% a rail, and the project's current-density check found every layer within the
technology LEF's limits (worst TopMetal2 0.726 mA/um on VDD against 16). The core ring
meets the pad ring on TopMetal2 only, and so only on the east and west sides. The north
and south core supply pads reach the core ring through the pad ring's supply rails,
which the pad cells join by abutment, and the drop analysis places their sources at the
nearest ring connection, 476 um (north VDD), 347 um (north VSS), 786 um (south VDD) and
866 um (south VSS) from the pad (run 007). The drop along the pad ring between a pad and
that connection is not part of the analysis. The strap pitch of 75.6 um is not
derived in the project, and the drop of run 007 is a tenth of its budget, so a sparser
grid was not tried.

9 Utilization, regions and congestion
=====================================

9.1 Utilization and regions
---------------------------

The outline was derived from the target of 53% at the RTL freeze and is fixed since
(Sangay-TSN specification, section 11.5). The floorplan check measures the utilization
on the scan netlist before placement optimization and each region's share on the
optimized placement. The regions are the three bands across the core, split at the bank
rows, and the two flanks. The figures of run 007 are listed below, with the floorplan
stage's estimate.

=============  ===================  ==========================  ========
Region         Estimate at the      Measured, run 007           Limit
               floorplan stage
=============  ===================  ==========================  ========
North          58.1%                56.0%                       60%
Spine          58.1%                58.6%                       60%
South          28.1%                51.5%                       60%
West flank     --                   53.8%                       60%
East flank     --                   54.3%                       60%
Whole core     53.0% target         52.9% (56.0% optimized)     53% +- 1
=============  ===================  ==========================  ========

The estimate counts each unit's synthesized cells in the region that the plan gives it.
The placer spreads cells to one density target of 58% wherever there is room, and units
counted elsewhere (the SPI target, the time of day and part of the register block,
section 3.3) settled in the south, which therefore reads about twice its estimate. The
placement optimization adds 120,000 um2 of buffers and sized cells on top. The spine
stays the fullest region, 1.4 points below its limit.

9.2 Congestion
--------------

The congestion figures are gathered in the table below. They are those of run 007, and
are replaced as a whole when the floorplan change that targets the north channel has
been run.

.. list-table:: Congestion figures (run 007, to be replaced by the next floorplan run)
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - Run 007
   * - Global routing before repair, at its end
     - 384 tracks over on 350 gcell edges, 12 edges short of tracks (run 006: 2,799 on
       1,480 and 16)
   * - Global routing after repair
     - 12 gcell edges with more wires than free tracks
   * - Layer usage after the first global route
     - Metal2 37.6%, Metal3 35.4%, Metal4 29.7%, Metal5 20.4%, all 27.8%
   * - Tightest area
     - 106% of what detailed routing can fill, in the channel between the bank columns
       (run 006: 108%)
   * - Congested gcells after repair (report of the global-routing stage)
     - 294, of which 158 in the north channel (die x 1,504 to 1,635 um, y 1,505 to
       1,841 um), 62 in the west flank, 32 in the spine, 22 at the halos of banks 0 and
       1, 10 at the keep-out's west edge and 10 elsewhere
   * - Congested gcells at the routing stage's global route
     - 916, of which 777 in the north channel and 35 in the spine at its mouth
   * - Direction of the congestion
     - vertical in 283 of the 294 gcells, horizontal in the ten at the keep-out's edge
       and one in the spine
   * - Detailed routing
     - 985 violations after the first pass, 0 at the end, 0 after the routed repair
   * - Placement estimate (``make report STAGE=place``)
     - 22 tracks over on 22 gcell edges, in 18 gcells along the keep-out's west edge

The north channel carries every vertical wire between the north region and the spine
that does not take a flank. Of the nets named in its congested gcells at the routing
stage, the largest groups belong to the ingress units, the gate engines, the egress
units, the register block's per-port words and counters, and the classifier's drop
events, which run from the south band to the counters in the north region. The gcells
along the keep-out's west edge lie partly in the keep-out, are blocked on every signal
layer and have no horizontal track across. The detailed router resolved all of it, but
the global route did not close on its own, and that is the reason for the floorplan
change named above.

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
     - The channel congestion is the open item.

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
