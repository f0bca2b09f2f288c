=============================================================
Run 008: global-route overflow, supply straps and channels
=============================================================

1 What was run
==============

Run 007 left global-route overflow in front of detailed routing. This run is a set of
layouts from synthesis to detailed routing, each differing from the last in one
setting, judged at global routing. Most were made on the frozen netlist of run 007. The
last two were made on the netlist with the queue-manager fix of commit abfb102, which
changed the placement enough to undo part of the gain. Two were taken on through the
routed repair and the sign-off command's ``slack`` and ``electrical`` checks, and the
clock-tree check was run on four. The maps are drawn by ``make congestion-image`` from
the routing stage's own global route.

Overflow below is the router's count at the end of the first global route and at the
routing stage, in tracks over the adjusted capacity. None of the runs after the first
had an edge short of tracks (more wires than the tracks that blockages leave free).

2 Cause
=======

The map of run 007 shows the overflow in the channel between banks 0 and 1 and in the
west flank beside bank 0. Every north-south wire between the north region and the spine
crosses the row of banks 0 and 1, which blocks Metal1 to Metal4 over 1,569 of the core's
2,429 um, so only Metal2 and Metal4 in the flanks and the 131 um channel carry them.
The routing stage's global route of run 007 ended at 1,846 tracks over on 1,226 edges,
most of them in that channel (1,471 tracks on Metal2 and 362 on Metal4 over the whole
core), and the detailed router then cleared them.

.. image:: 008_congestion_run007.png
   :width: 480

Three things took that capacity:

* Each TopMetal1 strap joins the Metal1 rails through a via stack in every row, which
  closes its 6 um to vertical wires on Metal2 to Metal4. At a 75.6 um pitch for each net
  the straps stood every 37.8 um, a sixth of the vertical tracks. The gcells under them
  had a capacity of 2 to 11 tracks where the others had 19.
* Global routing held back 65% of Metal2 and 50% of Metal3 everywhere, a setting meant
  to shorten detailed routing in crowded cell rows. In the channels and flanks few cells
  stand, and the detailed router of this flow takes about a minute.
* The 12 edges short of tracks lay along the keep-out's west edge. Its gcells are partly
  blocked on every layer and have no track across, and MAC 1's cells reached up to it.

3 Changes and results
=====================

The layouts are listed below in the order in which they were made. "Routing stage" is
the global route ahead of detailed routing, after the repair.

.. list-table::
   :header-rows: 1
   :widths: 6 48 23 23

   * - Layout
     - Change from the previous kept one
     - First route
     - Routing stage
   * - 007
     - as committed
     - 384 on 350, 12 short
     - 1,846 on 1,226, 12 short
   * - e1
     - channels 231 um, flanks 314.66 um
     - 425 on 366
     - not run
   * - e2
     - keep-out margin 10 um, Metal2 and Metal3 held back 0.50 and 0.35
     - 116 on 114
     - not run
   * - e4
     - e2, and the placer reads the adjustments
     - 264 on 247
     - not run
   * - e5
     - e2, TopMetal1 straps at 151.2 um
     - 14 on 13
     - 25 on 25
   * - e6
     - e5 with the old adjustments
     - 2,237 on 1,266
     - not run
   * - e7
     - e5, partial placement blockages of 40% in the channels
     - 16 on 15
     - not run
   * - e8
     - e5, partial blockages beside both bank rows
     - placement failed
     - --
   * - e9
     - e5, via stacks of at most four columns
     - 36 on 36
     - not run
   * - e10
     - e5, channels 161 um
     - 15 on 15
     - 20 on 20
   * - e11
     - e5, copy descriptors and cell links 131 um further east
     - 60 on 57
     - 48 on 47
   * - e12
     - e5, routability-driven placement
     - 14 on 13
     - not run
   * - e15
     - e5, Metal4 held back 0.10
     - 25 on 24
     - 14 on 13
   * - e16
     - e5, 200 congestion iterations (the router stops at 50)
     - 14 on 13
     - 25 on 25
   * - e17
     - e5, east flank trimmed by 60 um, channels 191 um
     - 8 on 8
     - 8 on 8
   * - r9
     - e17 on the netlist with the queue-manager fix
     - 393 on 325
     - 958 on 724
   * - e20
     - r9, east flank trimmed by 120 um, channels 251 um
     - 21 on 19
     - 32 on 30
   * - e21
     - r9, both flanks give 30 um, the east one 60 more, channels 251 um
     - 20 on 16
     - 20 on 18

The straps (e5) gave the largest step. The keep-out margin removed the edges short of
tracks in every run after it. Widening the channels at the cost of both flanks alike
(e1, e10) moved the overflow into the west flank, while the east flank beside bank 1,
behind the copy descriptors and cell links, carried the fewest wires, so the width was
taken from it first (e17). The placement changed with the netlist, and r9 overflowed in
the lower half of the 191 um channel, so the channels were widened to 251 um with 30 um
from each flank (e21). The kept settings are those of e21: TopMetal1 straps at 151.2 um,
Metal2 and Metal3 held back 0.50 and 0.35, cells 10 um from the keep-out, channels
251 um, flanks 334.66 um (west) and 274.66 um (east).

.. image:: 008_congestion_channels251.png
   :width: 480

The map of e21 shows the north channel below 70% and the most crowded gcells in the
west flank beside bank 0 and in the spine above bank 3. The map's own check agreed with
the router on the overflow of every layer, and on the demand of every layer but Metal2,
where it counted 194,091 tracks against the router's 194,092. That disagreement is not
explained.

4 Timing and the clock trees
============================

The sign-off command's ``slack`` and ``electrical`` checks passed on r8 (e5's settings
through the routed repair, setup +0.530 ns, hold +0.106 ns) and on r9 (setup +0.568 ns,
hold +0.113 ns). The clock-tree check (specification, section 8.5) on r8 met every skew
and insertion target and missed the slew target at 12 points, the worst 0.331 ns at the
input of a ``ref_clk`` root buffer, against 0.23 ns.

Two tree rebuilds were tried. A ``sg13g2_buf_4`` root buffer and a skew bound of
0.25 ns (e14 on r8's placement, e19 on e17's) lowered the worst slew to 0.24 to 0.26 ns
but did not meet the target, and e19 missed hold in ``shift`` at the slow corner by
0.108 ns on ``spi_mosi`` into the SPI target's write-data register. A 150 um limit on the
distance between tree buffers (e18) missed setup by 2.17 ns and hold by 3.41 ns. Neither
change was kept, and the slew target stays a listed miss.

5 Not checked
=============

Only r8, r9, e14, e18 and e19 went through the routed repair, and none of these layouts
went through the design-rule, layout-versus-schematic or drop checks. Run 009 takes the
kept settings through the whole sign-off.
