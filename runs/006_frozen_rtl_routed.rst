==========================================
Run 006: the frozen RTL routed and signed
==========================================

1 What was run
==============

The RTL frozen at commit 1f4c23b was built from synthesis to GDS with the flow of
commit d8be1be (``make final`` and the GDS stream, 8 threads), and the whole sign-off
command was run on it (``signoff run signoff/sangay_chip.toml -j 8``). The project's own
checks were run on the same layout: the scan shift simulation of the final netlist, the
read-path timing check and its self-test, and the current-density check of the drop
analysis' currents. The picture shows the routed chip.

.. image:: 006_frozen_rtl_routed.png
   :width: 480

2 Layout
========

The figures of the layout are listed below.

=======================================  ==========================================
Figure                                   Run 006
=======================================  ==========================================
Standard-cell area after the scan swap   2,039,304 um2
Core                                     2,429.28 x 2,430.54 um
Die                                      3,141 x 3,141 um (9.87 mm2)
Region utilization at placement          58.1% spine and north, 28.1% south
Placed setup slack, before the tree      -1.80 ns, TNS -369 ns, 495 endpoints
Clock tree, ``clk_core``                 21,658 sinks, fanout at most 8
Global routing                           2 tracks over in one gcell of the bank
                                         channel, left to the detailed router
Detailed routing                         0 violations
Scan chains                              8, of 2,776 to 2,777 flops
=======================================  ==========================================

The placed slack is read before any timing repair, with ideal clocks. Its worst paths
are the gate engine's entry-end sum (42 levels), the ingress header request into the
classifier's table address and the eligibility check's committed-time update. The
clock tree stage's repair closes all of them, and the routed chip meets setup at every
corner (section 3).

3 Sign-off
==========

The whole sign-off command was started on this layout. Its design-rule, layout and
netlist-simulation checks (``drc``, ``lvs``, ``gatesim``) first compare the GDS with the
database, which ran single-threaded for over an hour; their outcome is given in the run
table once known. The other groups were run on the same layout and commit with ``--only
logic,layout,timing`` (6 jobs, 13 minutes), and the bench, coverage and mutant checks by
CI on commit d6ce8af, whose RTL and cases are the same. Their results are listed below.

=============  ======  =========================================================
Check          Result  Figure or first failure
=============  ======  =========================================================
size           pass    87,451 cells in the synthesized netlist (limit 96,000)
structure      pass    6 of 6
equiv          pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            pass    7 of 7; 12 of 68,777 compare points rest on 20,000
                       random cycles (the gate engines' ``walk_left[3]``)
crossings      pass    13 of 13
placement      pass    3 of 3
macros         pass    23 of 23
grid           pass    11 of 11
antenna        pass    1 of 1; the pads' and bond pads' inputs have no antenna
                       area in their LEF and are not checked
routing        fail    5 of 6: 70 nets above Metal5, the ports' pins on the
                       bond pads (tool row in signoff/pending)
power          pass    54.97 mW on the workload run, typical corner
ir             pass    0.303% on VDD (3.63 mV), 0.279% on VSS (3.35 mV)
parasitics     pass    3 of 3
corners        pass    12 of 12
slack          pass    42 of 42: worst setup 0.854 ns, worst hold 0.098 ns
clocks         pass    13 of 13
electrical     pass    19 of 19; 25 board-facing pad pins listed
sdc            pass    24 of 24
constrained    pass    19 of 19
exceptions     pass    3 of 3
bench          pass    13 of 13, 43 s in all
coverage       pass    98.5% of lines, 96.2% of branches
mutants        open    23 of 30 over all modules (bar 85%), control passes
=============  ======  =========================================================

The GDS of this run carries the seal ring but no density fill yet, so the density
rules, which the configuration turns on, cannot pass on it.

The whole run was stopped after two hours in its comparison of the GDS with the
database. The stream had read the five SRAM layouts, which share 243 sub-cell names (140
with other contents), and merged those cells: the 512x16 macro came out with over 50
million Activ shapes against the kit's 131,204. The stream now reads run-time copies of
the SRAM layouts whose sub-cells carry their macro's name, and the fill script adds the
density fill to that stream. On the same layout the fill took 209 s and its own count
gives the densities below. The kit's density deck found 124 violations before fill and
none after on a copy of the earlier layout with its macros repaired in the same way; it
was not run on this GDS, and neither were the sign-off's drc and lvs checks.

=========  ======  =====  ==========
Layer      Before  After  Limit
=========  ======  =====  ==========
Activ      32.08   38.97  35 to 55
GatPoly    10.92   19.14  15 at least
Metal1     30.85   40.96  35 to 60
Metal2     17.03   37.80  35 to 60
Metal3     33.66   48.72  35 to 60
Metal4     33.76   51.13  35 to 60
Metal5     27.94   53.80  35 to 60
TopMetal1  31.27   55.55  25 to 70
TopMetal2  26.63   52.30  25 to 70
=========  ======  =====  ==========

Densities are global, in percent. The fill script also holds every 800 um window to
its limits and writes no layout if one misses. The seal ring's boundary is the die, its
metal runs 32 to 36 um inside the die edge, and the bond pads' openings stand 36 um
from it.

4 Project checks
================

The scan shift simulation of the final netlist found every chain at the length that the
trace of the netlist gives, and every bit of the 32-bit pattern as sent. The read-path
check found every register step of the buffer read through each bank within the clock
at the slow corner, as listed below, and its self-test with 1 ns of period failed as it
must.

=====  =========  =========  ==========  ===========  ===============================
Bank   Into SRAM  Out of it  Return      Staging      Farthest egress unit
=====  =========  =========  ==========  ===========  ===============================
0      4.605      1.591      8.106       8.257        1,720
1      4.331      1.393      7.962       8.257        2,270
2      5.155      1.494      8.243       8.257        2,126
3      4.444      1.496      8.184       8.257        2,656
=====  =========  =========  ==========  ===========  ===============================

Slacks are in ns, distances in um along the axes from the SRAM's centre.

The current-density check read the drop analysis' currents of the same run: all
resistors of VDD and VSS matched a shape, and no layer was over its limit. The worst
figures are listed below (mA/um for metals, mA a cut for vias).

============  ======  ======  ======
Layer         VDD     VSS     Limit
============  ======  ======  ======
Metal1        0.146   0.216   1
Via1 to Via4  0.005   0.004   0.4
Metal2        0.036   0.031   2
Metal3 to 5   0.058   0.053   2
TopVia1       0.033   0.027   1.4
TopMetal1     0.320   0.413   15
TopVia2       0.204   0.202   10
TopMetal2     0.733   0.774   16
============  ======  ======  ======

5 What this run decided
=======================

The frozen RTL meets setup and hold in both modes at every corner once routed, with
0.85 ns of setup slack in hand, and the drop is a tenth of its budget. The placed
figure before the clock tree still misses its target of -0.5 ns; the paths behind it are
closed by repair. The open items are the decks' outcome on the filled GDS, the bond pads'
pins as counted by the routing check and the all-modules mutant draw.

The whole sign-off command was later run on this run's filled GDS, and its drc, lvs and
gatesim checks passed (run 007, section 1).
