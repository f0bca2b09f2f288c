=================================================
Run 002: placement after the area and timing pass
=================================================

1 What was run
==============

The chip was synthesized at NUM_TC = 4 and placed on the outline-derived floorplan on
commit 5927e26 (``make place place-report``, 8 threads), with the same timing set-up as
run 001. The equivalence check, the early sign-off run and the floorplan check were run
on the placed design. The picture shows the placed chip.

.. image:: 002_timing_pass_placement.png
   :width: 480

2 Results
=========

The figures before and after the pass are listed below.

===============================  =====================  =====================
Figure                           Run 001                Run 002
===============================  =====================  =====================
Cells (synthesis), NUM_TC = 4    120,818                85,619
Logic cells, NUM_TC = 4          113,657                82,071
Registers, NUM_TC = 4            21,772                 21,647
Core                             2,612 um (NUM_TC 8)    2,411.0 x 2,411.6 um
Die                              3,323 um (NUM_TC 8)    3,122 um
Utilization after scan swap      53.0%                  53.0%
Worst setup slack, clk_core      -7.98 ns (NUM_TC 8)    -2.99 ns
Total negative slack             -27,457 ns (NUM_TC 8)  -404 ns
Hold, fast corner, unrepaired    -0.35 ns (NUM_TC 8)    -0.42 ns
Global route overflow            0 (NUM_TC 8)           4 tracks
===============================  =====================  =====================

Logic cells leave out buffers, ties, macros and pads. The region utilizations at placement were 53.0% north, 55.0% spine, 49.1% south, and
51.3% on each flank. The equivalence check proved the placed netlist equal to the RTL
with ``scan_en`` and ``test_mode`` held at 0, and the early run passed its sdc,
constrained and exceptions checks.

The worst paths, all inside the gate engines or feeding them, are listed below.

=======  =====  ==================================================================
Slack    Depth  Path
=======  =====  ==================================================================
-2.99    51     ``gate_engine`` walk: ``next_valid`` to ``walk_start``
-2.23    31     ``csr_block`` MAX_SDU limit through the queue manager's oversize
                test and eligibility into ``ge_time_left``
-2.14    49     ``gate_engine`` ``gates_enabled`` to ``walk_start``
-1.58    48     ``gate_engine`` ``now`` to ``restart_clear``
=======  =====  ==================================================================

3 Diagnosis
===========

The clock gates took about 31,000 cells out of the design without removing any
function. Registering the far inputs of every unit removed the paths that crossed the
chip on the per-port reset, the register reads and the buffer manager's arbitration,
and every path that starts or ends in the ingress, buffer and register units now meets
the clock. What is left is the gate engine's walk step, which reads the list word, adds
the entry's end time, folds it at the second and compares it with the change time in one
cycle, and the oversize test that reaches from the MAX_SDU registers through the queue
heads into the eligibility choice.

4 Next
======

The walk step is to be split over two cycles, which the minimum entry length allows, and
the oversize result is to be registered in the queue manager. The crossbar-to-bank path
moved between -0.73 and +1.26 ns over four placements, because synthesis builds a ripple
chain in the bank arbiter, which is also to be flattened. The target of -0.5 ns at
placement is not met yet.
