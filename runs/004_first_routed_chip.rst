=============================================
Runs 004 and 005: the first routed chip
=============================================

1 What was run
==============

Run 004 carried the RTL of commit 64ce85e through the stages after placement for the
first time: clock trees and repair, global and detailed routing, the routed repair and
the final checks (``make final``, 8 threads, flow scripts as committed in 04815f1 with
the false paths of that commit). The sign-off command was then run with ``--only
logic,layout,timing`` on the routed DEF.

Run 005 repeated this with the reset bypass as a cell of its own, ``mdio`` on the 16 mA
in-out pad, the tester's hold window in the flow SDC and the slew and load margins in
repair (RTL of commit e96ad16, flow of commit 39dfbc8). The sign-off command was run
with ``--only logic,layout,timing`` again.

2 Results
=========

The sign-off items that failed in each run are listed below. Every other item of the
logic, layout and timing groups passed (size, structure, equivalence, placement,
macros, grid, antenna, parasitics, corners and power).

============  ===========================================  ===========================================
Check         Run 004                                      Run 005
============  ===========================================  ===========================================
crossings     11 of 13: ``rst_n`` and the per-port reset   13 of 13
              reach 11,207 register resets and clock-gate
              pins through logic
slack         40 of 42: shift hold ``mdio`` input          41 of 42: func setup -0.561 ns,
              -0.117 ns, shift output hold ``mdio``        ``u_csr.register_select`` to
              -0.174 ns                                    ``u_csr.port_word``
electrical    ``mdio`` pad slew 2.007 ns (1.2 ns),         ``mdio`` pad slew 2.719 ns (1.2 ns),
              load 712.7 fF (599.8 fF), 8 inner pins       11 inner pins over their load limit
ir            feed points on no wire of VDD and VSS        not run
rtl           stopped: the working tree held unfinished    passed
              RTL at the time of the run
============  ===========================================  ===========================================

In the flow's own view, setup at the slow corner met the clock in both runs after the
routed repair (run 004: +1.13 ns worst func slack on extracted wires before it), and
detailed routing ended with no violation in under a minute.

3 Diagnosis and changes
=======================

* Crossings. Synthesis merged the test bypass of each reset synchroniser
  (``test_mode ? rst_n_in : stage2``) into the logic behind it, so the raw reset reached
  the registers structurally. The bypass is now an instantiated multiplexer cell, as the
  clock multiplexers are, and run 005 passed all 13 crossing items.
* Shift-mode hold on ``mdio``. The functional mode has no hold check on the asynchronous
  pins, and the flow SDC inherited the false paths, so the flow never repaired them
  against the tester's 2 ns window. The false paths moved to the functional sign-off
  SDC, and the flow SDC now holds these pins to the tester's window. Run 005 met it.
* ``mdio`` pad. On the 4 mA pad the 0.5 pF load exceeded the pad's own load limit; on the
  16 mA pad the board driver could not drive the pad's larger input load within the
  1.2 ns edge. The SDC now takes the PHY as an ``sg13g2_buf_8`` on this shared line.
* Inner limits and the setup miss of run 005. The routed repair left slew and load limits
  aside, and its resizing pushed 11 nets over their load limit; the worst of them lay on
  the failing ``csr_block`` path (a ``sg13g2_nand4_1`` with a 2.85 ns edge). The routed
  repair stage now mends limits on the extracted wires before its timing rounds.
* Feed points. The configuration held the feed points of an older outline; the drop
  analysis ran once the points were those of the layout. ``make signoff`` now compares
  them with the power grid stage's list first.
* The sign-off reads the slow corner with 12% more wire capacitance than the flow's
  extraction rules, so the routed repair keeps a setup margin.

4 Current density
=================

The drop analysis of run 004 (``--only power,ir`` with the corrected feed points) gave
the current files on which the current-density check was written. On that layout every
one of the 1,751,944 resistors of VDD and VSS matched a shape, and no layer was over its
limit: the worst figures were 0.225 mA/um on Metal1 (limit 1), 0.062 mA/um on Metal5
(limit 2), 0.346 mA/um on TopMetal1 (limit 15), 0.626 mA/um on TopMetal2 at a pad feed
(limit 16) and 0.0035 mA per cut on Via1 to Via4 (limit 0.4).
