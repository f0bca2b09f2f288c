===============================
Sangay-TSN integration notes
===============================

1 Device
========

Sangay-TSN (``sangay_chip``) is a flat IHP SG13G2 chip of 3,141 x 3,141 um with an
84-pad ring, sealed and density-filled, for an 88-lead QFN. It needs a 1.2 V core supply,
a 3.3 V IO supply, three clocks from the board and one reset pin, and it has no clock
generator of its own. Its functional behaviour at the pins is given in the Sangay-TSN
interface, and its internal design in the Sangay-TSN specification. This document gives
what the package, the board and the test floor need. Figures of the layout (pads,
keep-out, scan chains, routing) come from run 009, the release 1.0 layout built from a
clean checkout with the queue-manager fix and the channel and grid settings of the
record of run 008. Run 011 (release 1.1) has the same pads, keep-out and netlist, and
the power and drop below are its own. Runs 012, 015, 017 and 018 (releases 1.2 to 1.4)
repeat its layout and gave the same power and drop. The pin margins and the
clock-tree figures come from run 007, the frozen RTL built to GDS and run through the
whole sign-off command, where they are so named. Every figure names its run. The chip is not signed off, and the items that remain open are listed in
section 9.

The main figures are listed below.

=========================================  ===================================  ========
Figure                                     Value                                Run
=========================================  ===================================  ========
Die                                        3,141 x 3,141 um (9.87 mm2)          009
Pads                                       84 (70 signal, 14 supply)            009
Core clock                                 100 MHz, 25 MHz in scan shift        009
Worst setup slack, every mode and corner   +0.630 ns (func, slow corner)        009
Worst hold slack, every mode and corner    +0.092 ns (fast corner)              009
Power, workload run, typical corner        54.7 mW                              009
Static drop                                0.32% VDD, 0.34% VSS (limit 3%)      009
Scan chains                                8, of 2,776 to 2,777 flops           009
=========================================  ===================================  ========

2 Package and pin-out
=====================

The die sits in an 88-lead QFN with 84 pads bonded, its north side toward the top of the
package. The lead of every pad, the bond-pad centres in die coordinates, the four
unbonded leads and the bonding diagram are given in the Sangay-TSN pad list, sections 3
and 4, and the pins and their pad cells in the Sangay-TSN interface, section 2. Each
side holds two RMII ports toward its corners and one core supply pair, as summarized
below.

=====  ========================================================  ======  ======
Side   Signals                                                   Supply  Pads
=====  ========================================================  ======  ======
North  ports 0 and 1, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,   4       22
       ``spi_miso``
East   ports 3 and 2, ``pps_in``, ``pps_out``                    4       20
South  ports 5 and 4, ``clk_core``, ``ref_clk``, ``rst_n``,      2       21
       ``scan_en``, ``test_mode``
West   ports 6 and 7, ``mdc``, ``mdio``, ``irq``                 4       21
=====  ========================================================  ======  ======

The two ports of each side are named in pad order, which runs from west to east on the
north and south sides and from south to north on the east and west sides. Every signal
pad is in the 3.3 V IO domain. The RMII outputs use the 16 mA output pad, ``mdio`` the
16 mA in-out pad, the other outputs the 4 mA output pad and every input the plain input
pad.

3 Loads and timing at the pins
==============================

3.1 Board model
---------------

The sign-off times every pin against a model of the board, listed below. Figures that
the specification does not give (the driver of every input and the load of the slow
outputs) are the sign-off configuration's assumptions.

================================================================  ============================
Item                                                              Model
================================================================  ============================
Driver of every input                                             the kit's ``sg13g2_buf_4``
Load on ``rmiiN_txd[1:0]``, ``rmiiN_tx_en``                       10 pF
Load on ``spi_miso``, ``pps_out``, ``mdc``, ``mdio``, ``irq``     0.5 pF
Clock uncertainty, every clock                                    0.3 ns setup, 0.05 ns hold
On-chip variation                                                 5% on cells and wires
================================================================  ============================

The output pads' own capacitance limit (2.1 pF at the slow corner) lies below the 10 pF
load, so the RMII output pads' pins and the ``mdio`` pad pin are held to the range of
their delay tables instead (15 pF). The electrical check of run 007 found no pin over
its slew, capacitance or fanout limit with 25 such pad pins listed.

3.2 Requirements and margins
----------------------------

The requirements at the pins and the worst margin that the sign-off of run 007 found
for each, over the slow, typical and fast corners of the functional mode, are listed
below. RMII timing is taken at the pads against ``ref_clk`` at its pad, and SPI timing
against ``spi_sck`` at its pad.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Pins
     - Requirement
     - Setup or bound slack (ns)
     - Hold slack (ns)
   * - ``rmiiN_rxd[1:0]``, ``rmiiN_crs_dv``, ``rmiiN_rx_er``
     - Setup 4 ns and hold 2 ns before and after the rising edge of ``ref_clk``
     - 2.067 (slow)
     - 1.117 (slow)
   * - ``rmiiN_txd[1:0]``, ``rmiiN_tx_en``
     - Valid at most 12 ns after the rising edge of ``ref_clk`` and held at least 2 ns,
       into 10 pF
     - 2.778 (slow)
     - 0.835 (fast)
   * - ``spi_mosi``, ``spi_cs_n``
     - Setup 10 ns and hold 5 ns against the rising edge of ``spi_sck``
     - 8.884 (slow)
     - 4.478 (slow)
   * - ``spi_cs_n`` as the asynchronous clear of the bit counter
     - Recovery and removal against ``spi_sck``
     - 7.238 (slow)
     - 5.287 (fast)
   * - ``spi_miso``
     - Valid at most 20 ns after the falling edge of ``spi_sck`` that launches it
     - 12.457 (slow)
     - 2.165 (fast)
   * - ``pps_in``, ``mdio`` input
     - Asynchronous, the wire to the first synchronizer stage bounded to 10 ns
     - 3.494 (slow)
     - not timed
   * - ``rst_n``
     - Asynchronous, bounded to 10 ns to each domain's reset synchronizer
     - 4.507 (slow)
     - not timed
   * - ``pps_out``, ``mdc``, ``mdio`` output, ``irq``
     - Registered, the wire from the register to the pad bounded to 10 ns
     - 3.756 (slow, ``mdc``)
     - not timed

The asynchronous and slow pins have no hold requirement in the functional mode, because
no board clock samples them. The flow holds them to the tester's 2 ns window instead
(section 6.3).

3.3 Pin rules
-------------

The board must keep the rules below, which follow from the Sangay-TSN specification
(sections 8.3 and 8.4) and the interface (section 2.2).

* ``ref_clk`` at the chip's pad is the reference of the RMII timing. Skew between the
  chip's ``ref_clk`` and the reference clock of each PHY comes out of the board's share
  of the RMII budget.
* ``pps_in`` is taken on its rising edge and must stay high at least 20 ns. Its time
  stamp lies 20 to 30 ns after the edge at the pin.
* ``mdio`` needs a pull-up on the board. The chip drives it from the falling edge of
  ``mdc`` and samples it two core cycles before ``mdc`` rises. A PHY that drives its bit
  within 300 ns of the previous rising edge leaves about 80 ns, less the pad and board
  delays.
* ``spi_sck`` must be low and idle while ``rst_n`` rises, since the SPI domain leaves
  reset with the pin and needs no SCK edge. The first SCK edge of a transfer follows the
  fall of ``spi_cs_n`` by at least 10 ns, and ``spi_cs_n`` may rise 5 ns after the last
  rising edge.
* ``scan_en`` and ``test_mode`` must be held at 0 in functional use.

4 Clocks
========

The chip has three clock inputs and no clock generator. ``mdc`` is a registered output
at ``clk_core``/40 and no clock inside the chip. The clock pads of run 009 and the trees
of run 007 at the slow corner are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 28 40

   * - Clock
     - Pad (die x, um)
     - Frequency and source
     - Tree, slow corner
   * - ``clk_core``
     - south, 1,449 to 1,529
     - 100 MHz in functional use, 25 MHz in scan shift, from the board
     - 22,225 sinks, latency 3.07 ns, skew 0.65 ns
   * - ``ref_clk``
     - south, 1,531 to 1,611
     - 50 MHz, the board's RMII reference shared with the eight PHYs, asynchronous to
       ``clk_core``
     - mean latency 2.91 ns at the 60 RMII port registers, skew 0.15 ns among them
   * - ``spi_sck``
     - north, 894 to 974
     - up to 20 MHz from the SPI host, running only during a transfer
     - mean latency 2.22 ns at the 68 SPI registers, skew 0.50 ns among them

The constraints take every clock with a 50% duty cycle and give it 0.3 ns of setup and
0.05 ns of hold uncertainty. No separate allowance for the jitter or duty-cycle error of
the board's clocks is derived. In scan shift, clock multiplexers put ``clk_core`` on the
``ref_clk`` and ``spi_sck`` domains, so ``ref_clk`` and ``spi_sck`` are not used and may
be held low.

5 Supplies, power-up and reset
==============================

5.1 Supplies
------------

The supplies are listed below. The ranges are those at which the sign-off timed the
chip (slow, typical and fast corners).

=======  =======  ==============  ================================  ========================
Supply   Nominal  Timed range     Pads                              Feeds
=======  =======  ==============  ================================  ========================
VDD      1.2 V    1.08 to 1.32 V  one ``sg13g2_IOPadVdd`` per side  core, SRAMs, pad logic
VSS      0 V      --              one ``sg13g2_IOPadVss`` per side  core, SRAMs, pad logic
IOVDD    3.3 V    3.0 to 3.6 V    north, east and west              pad drivers and inputs
IOVSS    0 V      --              north, east and west              pad drivers and inputs
=======  =======  ==============  ================================  ========================

The workload run of run 011 drew 54.4 mW at the typical corner. The analysis split it
into 38.4 mW internal, 16.0 mW switching and 0.04 mW leakage power, of which 18.0 mW is
in the clock network and 5.9 mW in the pads. The static drop of run 011 was 4.52 mV on
VDD and 4.79 mV on VSS. No decoupling cells are placed on the die (Sangay-TSN floorplan,
section 8), so the package and board provide all decoupling.

5.2 Power-up and reset sequence
-------------------------------

The chip expects the sequence below. The minimum lengths are those of the Sangay-TSN
specification, section 9.2, and the Sangay-TSN interface, section 7.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Minimum or limit
   * - 1
     - Bring up VDD and IOVDD with ``rst_n``, ``test_mode``, ``scan_en`` and
       ``spi_sck`` held low.
     - No order between the two supplies is specified.
   * - 2
     - Start ``clk_core`` and ``ref_clk``. Both must run before ``rst_n`` rises,
       because each domain leaves reset two edges of its own clock after the rise, and
       the ``clk_core`` domain must not leave reset after the ``ref_clk`` domain.
     - Assertion needs no clock.
   * - 3
     - Hold ``rst_n`` low once the supplies and clocks are stable.
     - 100 ns
   * - 4
     - Release ``rst_n``. The ``clk_core`` and ``ref_clk`` domains leave reset two
       edges later, the SPI domain at once.
     - 40 ns at most
   * - 5
     - The chip builds its cell free list (512 cycles and a few more) and reports SPI
       ready = 1 when done. The first transaction after a reset reads ready = 0, and
       writes before ready are ignored.
     - Ready within 6 us
   * - 6
     - Bring the chip up over the SPI in the order of the Sangay-TSN interface, section
       7.3. The SRAM contents are unknown after power-up, so every table in use is
       written before its port or gates are enabled.
     - 2 us between SPI transactions, or poll busy

While ``rst_n`` is low, and until the free list is built, the chip receives and sends no
frame, holds ``rmiiN_tx_en``, ``rmiiN_txd``, ``irq``, ``pps_out`` and ``mdc`` low and
releases ``mdio``. How a MAC takes up its receive pins after a reset is given in the
Sangay-TSN interface, section 7.4.

5.3 Other resets
----------------

The resets that software makes are listed below with their minimum lengths.

=================================  ===============================================
Reset                              Minimum
=================================  ===============================================
``spi_cs_n`` high                  2 us between transactions, or poll busy
Port reset (PORT_CTRL bit 1)       1 us, then wait until CHIP_STATUS bit 8+p is 0
=================================  ===============================================

A port's drain after its reset takes up to about 430 us with the buffer full of
multicast, and the port stays in reset until it is done.

6 Test mode and scan chains
===========================

6.1 Modes
---------

Every flop is a mux-D scan flop, stitched by location into eight chains. The modes are
listed below.

=========  ===========  =========  ==================================================
Mode       test_mode    scan_en    Clocks and resets
=========  ===========  =========  ==================================================
func       0            0          ``clk_core`` 10 ns, ``ref_clk`` 20 ns,
                                   ``spi_sck`` 50 ns, reset synchronizers in use
shift      1            1          ``clk_core`` 40 ns on every flop, reset
                                   synchronizers bypassed
=========  ===========  =========  ==================================================

In test mode ``rst_n`` reaches every flop directly. The clock gates take ``scan_en`` as
their test enable, so every gate is open while the chains shift. ``test_mode`` is set
with the clocks stopped and held through a whole test.

6.2 Chains
----------

Chain N enters on ``rmiiN_rxd[0]`` and leaves on ``rmiiN_txd[0]`` through a multiplexer
at the output pad, selected by ``test_mode``. The chains of run 009 are listed below.
The shift length is the number of ``clk_core`` cycles from a bit at the input pin to the
same bit at the output pin, as the project's scan simulation of the final netlist
measured it.

=====  ===================  ====================  =======  ==============
Chain  In                   Out                   Flops    Shift (cycles)
=====  ===================  ====================  =======  ==============
0      ``rmii0_rxd[0]``     ``rmii0_txd[0]``      2,776    2,776
1      ``rmii1_rxd[0]``     ``rmii1_txd[0]``      2,777    2,777
2      ``rmii2_rxd[0]``     ``rmii2_txd[0]``      2,777    2,777
3      ``rmii3_rxd[0]``     ``rmii3_txd[0]``      2,777    2,777
4      ``rmii4_rxd[0]``     ``rmii4_txd[0]``      2,776    2,776
5      ``rmii5_rxd[0]``     ``rmii5_txd[0]``      2,777    2,776
6      ``rmii6_rxd[0]``     ``rmii6_txd[0]``      2,777    2,776
7      ``rmii7_rxd[0]``     ``rmii7_txd[0]``      2,777    2,777
=====  ===================  ====================  =======  ==============

Five flops are clocked on the falling edge (in the SPI target). In run 009 chain 5 holds
three of them and chain 6 two, so each of these chains shifts one cycle fewer than its
length. In run 007 all five were in chain 5. No chain inverts its data. A full load of
2,777 cycles at 25 MHz takes 111.1 us.

6.3 Tester timing
-----------------

The tester's timing at 25 MHz is listed below, against the rising edge of ``clk_core``
at its pad. The loads are those of the functional mode (10 pF on the RMII outputs,
0.5 pF on the others). The shift-mode sign-off of run 007 found the worst margins given,
over its three corners.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Pins
     - Tester timing
     - Worst margin (ns)
   * - Scan inputs and every other input (``rst_n`` included)
     - Driven 2 to 10 ns after the rising edge and held until the next change
     - setup 28.218 at the scan inputs, 25.262 and recovery 7.223 on ``rst_n``, hold
       0.612 (``spi_mosi``) and removal 0.412 (``rst_n``), all slow
   * - Scan outputs and every other output
     - Valid 30 ns after the rising edge (10 ns before the next) and held until 2 ns
       after the next
     - setup 18.454 at the scan outputs and 1.648 on ``spi_miso`` (slow), hold 0.904
       at the scan outputs and 0.119 on ``irq`` (fast)

6.4 Shift procedure
-------------------

The project's scan simulation shifts every chain of the final netlist in the steps
below, which a tester can follow.

#. With the clocks stopped, set ``test_mode`` = 1 and ``scan_en`` = 1, and hold
   ``ref_clk``, ``spi_sck`` and the other functional inputs static
   (``spi_cs_n`` = 1).
#. Hold ``rst_n`` low for four ``clk_core`` cycles, then high for the rest of the test.
#. Drive one bit per cycle on each ``rmiiN_rxd[0]``, 10 ns after the rising edge, and
   strobe each ``rmiiN_txd[0]`` late in the cycle, after the falling edge (the
   simulation strobes at 36 ns).
#. After the shift length of section 6.2 the first bit driven appears at the output.

The specification defines no capture step. A capture cycle would be ``scan_en`` = 0 with
``test_mode`` = 1, but no such mode is timed by the sign-off, and the project has no
test patterns or fault coverage figure. The scan simulation of run 009 shows only that
every chain shifts a 32-bit pattern at the expected length.

7 Process-monitor keep-out
==========================

The area of 300 x 300 um at the core's north-east corner is left for the process monitor
and ESD clamp. The figures below are read from the final DEF of run 009 (die
coordinates, um). The keep-out is where it was in run 007, and only the placement
blockage grew by a 10 um margin on its west and south sides.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Keep-out, die coordinates
     - (2,484.48, 2,485.86) to (2,784.48, 2,785.86)
   * - Keep-out, core coordinates
     - (2,129.28, 2,130.54) to (2,429.28, 2,430.54)
   * - Placement
     - hard placement blockage over the whole area and 10 um beyond its west and south
       edges, from (2,474.48, 2,475.86), rows cut, no cell (floorplan check of run 009)
   * - Metal1 to Metal5
     - routing blockage on each over the whole area, no signal wire and no supply
       shape inside (``keepout_layers`` of the flow settings)
   * - TopMetal1, vertical straps, 6 um wide
     - VDD at x = 2,499.3 and 2,650.5. VSS at x = 2,574.9 and 2,726.1
   * - TopMetal2, horizontal straps, 6 um wide
     - VDD at y = 2,485.72 (on the south edge), 2,561.32, 2,636.92, 2,712.52. VSS at
       y = 2,523.52, 2,599.12, 2,674.72, 2,750.32
   * - TopVia2
     - at the crossings of straps of one net
   * - Density fill
     - none on any layer within the placement blockage (310 x 310 um), kept out by the
       fill script from the DEF's blockage
   * - Density, lowest 800 um window after fill, the one at (2,000, 2,000)
     - Metal1 27.3%, Metal2 26.0%, Metal3 28.0%, Metal4 32.9%, Metal5 35.4% (limits
       25% to 75%)

The monitor and clamp can take VDD and VSS from the TopMetal straps that cross the area.
The 10 um margin outside the keep-out holds no cell and no fill but may hold signal
wires on Metal1 to Metal5.
No IO supply, signal route or pad is reserved for them. The nearest pads are the VDD,
VSS, IOVDD and IOVSS pads of the north and east sides, which stand in front of the
keep-out. The inserted layout must keep every density window within its limits, and the
design-rule and layout-versus-schematic checks must be run again on the merged GDS.

8 SRAM BIST
===========

The nine SRAM macros keep their BIST ports, but the wrappers tie every BIST input
inactive (``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN`` and
``*_BIST_CLK`` at 0, and the BIST address, data and mask at 0) and tie ``A_DLY`` and
``B_DLY`` to 1. No pin reaches the BIST, the scan chains do not cover the memories,
and their contents are not reset. Only the stream table and history can be written and
read back over the SPI, the gate lists can only be written, and the packet banks, copy
descriptors and cell links are reached only by frame traffic. Memory test on the tester
is therefore limited to what functional traffic can reach.

9 Known limitations
===================

The chip is not signed off. The open items of the README, section 2 (What is closed and
what is open), and those found in this document are listed below, with their row in
signoff/pending where there is one.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Effect on integration
     - Row in signoff/pending
   * - The sign-off's routing check counts the ports' pins on the bond pads (TopMetal2)
       as 70 nets above Metal5. No signal wire runs above Metal5.
     - none, a fault of the check
     - ``sangay_chip:routing:top_layer``
   * - Four mutants of the all-modules draw survive (16, 17, 18 and 24), each with the
       reason that no test was found (record of run 003, section 8); the draw meets its
       bar at 26 of 30.
     - none at the pins
     - none
   * - The sign-off's antenna check does not see the pads' inputs or nets across the
       SRAMs' edges. ``make antenna-strict``, the kit's deck without its diode credit,
       found no violation on the GDS of run 018, release 1.4.
     - none known
     - none
   * - The sign-off's parasitics leave out the density fill. ``make fill-timing`` times
       it as grounded metal, with setup and hold met (+0.410 and +0.111 ns, run 018).
     - none known
     - none
   * - The per-class maximum SDU is set by software from its gate list.
     - software must write MAX_SDU
     - none
   * - The testbench's nine runs take 43 to 64 s together on the 2.4 GHz host against
       the 40 s aimed at (run 018 and the CI runs around it, and the clean-clone CI
       run of commit 8c6de6b, whose spi run is 24 us longer).
     - none
     - ``bench-time``
   * - No capture mode is timed and there are no test patterns (section 6.4). The SRAMs
       are not tested (section 8).
     - production test not prepared
     - none
   * - The slow outputs and ``spi_miso`` are timed into 0.5 pF only.
     - board loads above 0.5 pF not analysed
     - none
   * - No order of the supplies at power-up is specified.
     - sequencing not analysed
     - none
   * - No pad or route is reserved for the process monitor's signals (section 7).
     - no connection for the monitor's signals
     - none
   * - The north and south core supply pads reach the core ring through the pad ring's
       rails, and the drop analysis starts at the ring connections (Sangay-TSN
       floorplan, section 8).
     - drop along the pad ring not analysed
     - none
   * - The global route of the routing stage ends 2 tracks over on 2 Metal2 gcell edges
       at bank 0's north-west corner, none short of tracks, and the detailed router
       leaves no violation (Sangay-TSN floorplan, section 9.2).
     - none in the routed layout of run 018
     - ``global-route``
