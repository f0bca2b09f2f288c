==============================================================
Run 007: placement optimization and the whole sign-off run
==============================================================

1 What was run
==============

The frozen RTL (commit 1f4c23b) was built to GDS with the flow of commit 7d7102a, and the
whole sign-off command was run on it (``signoff run signoff/sangay_chip.toml -j 8
--record``, 1 hour 21 minutes, 8 jobs). Synthesis, floorplan and power grid are those of run 006,
whose inputs did not change. The project's own checks were run on the same layout, and
the kit's antenna deck with every diode counted strictly (a copy of the deck in which a
net's protection diode does not excuse its gates) was run on the final GDS. The picture
shows the routed chip.

.. image:: 007_placement_optimization.png
   :width: 480

Run 006's GDS was also taken through the whole sign-off command before this run (-j 8,
1 hour 23 minutes). Its design-rule, layout-versus-schematic and netlist-simulation
checks passed (``drc`` 3 of 3, ``lvs`` 30 of 30, ``gatesim`` 16 of 16), the density
rules with them. It failed only where this run fails as well (section 4), and on the
``record`` item, which needs the committed figures that this run wrote.

2 Placement optimization
========================

Run 006 read its placed timing before any repair, with only the wide nets buffered in
memory, and missed the target of -0.5 ns by 1.3 ns. The worst path began at the gate
engine's ``started`` register, whose smallest scan flop drove 0.21 pF at a slew of
1.08 ns and took 2.6 ns of the period before the 42 levels of the entry-end sum. No RTL
change was made for it.

The placement stage now ends with the optimization that the clock-tree stage used to
begin with: the wide nets get their buffer trees, and setup is repaired against ideal
clocks in the functional case (``test_mode`` and ``scan_en`` at 0), before a last
detailed placement. The scan netlist is written before the optimization, and the
utilization target is held on it. A first attempt with the router's default area price
stopped with the ``rst_n`` bound into port 3's reference-clock reset bypass missed by
1.36 ns, where repair_design had strung 50 buffers along the reset net; the setting in
tools/place_opt.tcl (README of tools/, section 3) carried the repair through.

The placed figures are listed below.

=====================================  ==================  ==================
Figure                                 Run 006             Run 007
=====================================  ==================  ==================
Placed setup, func, slow corner        -1.80 ns            +1.32 ns
Placed setup, shift, slow corner       not read            +1.57 ns
Failing endpoints, func                495                 0
Cell area of the scan netlist          2,039,304 um2       2,039,449 um2
Utilization of the scan netlist        53.0%               52.9%
Cell area after the optimization       --                  2,159,283 um2
Highest region after the optimization  --                  58.6% (spine)
=====================================  ==================  ==================

Both placed figures are read with ideal clocks, 300 ps of uncertainty and 5% of
on-chip variation, by ``make report STAGE=place``. The worst placed paths of run 007
are the time-of-day clock's lookahead sum (47 levels) and the gate engines' distance
to the next entry end (46 to 49 levels).

3 Layout
========

The figures of the routed layout are listed below.

=======================================  ==========================================
Figure                                   Run 007
=======================================  ==========================================
Clock tree, ``clk_core``                 22,225 sinks, fanout at most 8
Global routing                           384 tracks over on 350 gcell edges, 12
                                         edges short after repair (run 006: 2,799
                                         on 1,480 and 16)
Detailed routing                         0 violations, also after the routed repair
Scan chains                              8, of 2,776 to 2,777 flops
Fill                                     every layer within its global and window
                                         limits, none in the keep-out
=======================================  ==========================================

The tightest global-routing area is the channel between the bank columns (106% of what
detailed routing can fill, 108% in run 006). Half of the 294 congested gcells that the
first global route reports lie in the spine east of the channel, between bank 1 and the
copy-descriptor and cell-link memories (x 1,500 to 1,800 um, y 1,500 to 2,100 um). The
keep-out is
now also kept free of density fill, since the process monitor's layout brings its own.
The lowest 800 um window, which holds the keep-out, reads 26.4% on Metal2 against the
minimum of 25%.

4 Sign-off
==========

The whole command ended with ``SIGNOFF OPEN``: 27 checks passed, and the two that
miss stand in signoff/pending. It wrote the run's main figures to runs/signoff.csv.
Its results are listed below.

=============  ======  =========================================================
Check          Result  Figure or first failure
=============  ======  =========================================================
size           pass    83,150 cells, buffers and ties aside (limit 96,000)
structure      pass    6 of 6
equiv          pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            pass    7 of 7; 15 of 68,777 compare points rest on 20,000
                       random cycles (the gate engines' ``walk_left[3]``)
crossings      pass    13 of 13
placement      pass    3 of 3
macros         pass    23 of 23
grid           pass    11 of 11
antenna        pass    0 nets; the pads' and bond pads' inputs have no antenna
                       area in their LEF and are not checked
routing        open    5 of 6: 70 nets above Metal5, the ports' pins on the
                       bond pads (tool row in signoff/pending); 0 opens,
                       shorts or rule violations
drc            pass    591 rules and the density rules, 0 markers outside the
                       SRAMs and pads; extra rules off
lvs            pass    30 of 30; 537,945 instances, 116,757 nets, 74 ports
gatesim        pass    16 of 16: all eight runs on the synthesized and the
                       final netlist, from three random states and all ones
power          pass    54.36 mW on the workload run, typical corner
ir             pass    0.247% on VDD (2.96 mV), 0.274% on VSS (3.28 mV)
parasitics     pass    3 of 3
corners        pass    12 of 12
slack          pass    42 of 42: worst setup 0.908 ns (func, slow), worst
                       hold 0.111 ns (fast)
clocks         pass    13 of 13; skew 0.65 ns, latency 3.07 ns at the slow
                       corner
electrical     pass    19 of 19; 25 board-facing pad pins listed
sdc            pass    24 of 24
constrained    pass    19 of 19
exceptions     pass    3 of 3
bench          pass    13 of 13, 49 s in all
coverage       pass    98.5% of lines, 96.2% of branches
mutants        open    23 of 30 over all modules (bar 85%), control 16 of 20
=============  ======  =========================================================

The run was made on commit 7d7102a. The gates case added after it catches one more
mutant (24 of 30, runs/003, section 7). The ``drc`` check reports 922 markers where a
bond pad meets its pad cell, inside the pad views, which it does not count.

The setup slack at each corner and mode is listed below, in ns.

======  ===========  =========  ===========
Mode    Slow         Typical    Fast
======  ===========  =========  ===========
func    0.908        2.718      3.079
shift   1.648        4.700      6.294
======  ===========  =========  ===========

5 Project checks
================

The scan shift simulation of the final netlist found every chain at the length that the
trace of the netlist gives, and every bit of the 32-bit pattern as sent. The read-path
check found every register step of the buffer read through each bank within the clock
at the slow corner, as listed below.

=====  =========  =========  ==========  ===========  ===============================
Bank   Into SRAM  Out of it  Return      Staging      Farthest egress unit
=====  =========  =========  ==========  ===========  ===============================
0      4.963      1.393      8.172       8.295        1,720
1      3.925      1.540      8.106       8.295        2,270
2      4.382      1.402      8.055       8.295        2,134
3      3.975      1.548      8.236       8.295        2,649
=====  =========  =========  ==========  ===========  ===============================

Slacks are in ns, distances in um along the axes from the SRAM's centre. The signal-layer
check found wires on Metal1 to Metal5 only, and the feed points of the drop analysis
matched the layout's eight core supply pads.

The current-density check read the drop analysis' currents of this run: all
resistors of VDD and VSS matched a shape, and no layer was over its limit. The worst
figures are listed below (mA/um for metals, mA a cut for vias).

============  ======  ======  ======
Layer         VDD     VSS     Limit
============  ======  ======  ======
Metal1        0.168   0.214   1
Via1 to Via4  0.004   0.004   0.4
Metal2        0.027   0.027   2
Metal3 to 5   0.058   0.052   2
TopVia1       0.032   0.027   1.4
TopMetal1     0.316   0.406   15
TopVia2       0.201   0.200   10
TopMetal2     0.726   0.765   16
============  ======  ======  ======

The strict copy of the antenna deck ran for 89 minutes on one core and wrote no marker.
It reads the GDS, so it also sees the nets into the SRAMs and pads, which the sign-off's
antenna check cannot weigh.

6 What this run decided
=======================

Placed timing is now read on the optimized placement, which meets the target with
1.32 ns in hand, and the routed chip passes the design-rule, layout-versus-schematic,
netlist-simulation and density checks. The open items are the routing check's count of
the bond pads' pins and the all-modules mutant draw.
