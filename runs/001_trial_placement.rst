======================================
Run 001: first synthesis and placement
======================================

1 What was run
==============

The whole chip was synthesized and placed for the first time at NUM_TC = 8 and 4 on
commit b903b7f, with the flow of that commit (``make place``, then ``make place-report``
for the slow-corner func timing and a global route for congestion). Clocks were ideal,
with the 0.3 ns setup uncertainty and 5% derates, and the high-fanout nets were buffered
in the report session only, because placement repairs nothing.

The picture shows the placed chip at NUM_TC = 8.

.. image:: 001_trial_placement.png
   :width: 480

2 Results
=========

The cell counts of the two syntheses are listed below. Logic cells leave out buffers and
ties.

======  ===========  ==============  ======  ==========
NUM_TC  Logic cells  Standard cells  Flops   Cell area
======  ===========  ==============  ======  ==========
4       113,657      120,818         21,772  1.96 mm2
8       131,095      139,412         23,120  2.18 mm2
======  ===========  ==============  ======  ==========

At NUM_TC = 8 the outline came out as a 2,612 um core on a 3,323 um die at 53.0%
utilization. The worst paths of the placed design at the slow corner in func are listed
below.

=========================  ========  ====================================================
Group                      Slack     Path
=========================  ========  ====================================================
asynchronous input bound   -17.44    ``spi_cs_n`` to the reset of falling-edge flops in
                                     ``spi_target``
clk_core                   -7.98     ``port_egress`` staging through ``copy_ready`` into
                                     ``queue_manager`` (43 logic levels)
output bound               -0.51     ``csr_block`` ready flag to ``spi_miso``, no register
ref_clk                    +0.27
spi_sck                    +2.34
=========================  ========  ====================================================

The total negative slack was -27,457 ns. Hold at the fast corner, before any repair, was
-0.35 ns. Global routing after placement used 22.3% of the tracks and ended with no
overflow, with 2.7% of the die above what the detailed router can fill.

3 Diagnosis
===========

The design is about four times the planned 32,000 cells. About 20,000 flops carry an
enable, and the kit has no enable flop, so each costs a multiplexer built from an a22oi
and an inverter. The queue manager's head registers (17,300 cells at NUM_TC = 4), the
eight gate engines (2,500 each), the crossbar (10,900) and the register block (12,500)
are the largest parts. Synthesis in this flow inferred no clock gates.

The two large timing misses are RTL structure. The SPI chip select resets flops that are
clocked on the falling SCK edge, so its recovery check has a fraction of the SPI period,
and the copy handshake between ``port_egress`` and ``queue_manager`` is combinational
across both units.

4 Fixes that followed
=====================

The wide register banks were put behind the ``clock_gate`` wrapper, the gate engines'
time arithmetic was narrowed, and the handshake outputs of ``port_egress`` were
registered. The SPI target was redesigned so that the chip select resets only
rising-edge logic and MISO leaves a falling-edge flop. Because the macro placement of the
plan assumed a 2,100 um core, the floorplan script was changed to derive every macro
position from the outline.
