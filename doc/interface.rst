======================
Sangay-TSN interface
======================

1 Device
========

Sangay-TSN (``sangay_chip``) is seen at its pins as eight RMII ports at 100 Mb/s, an SPI
target for configuration and status, a PPS input and output, an MDIO master and an
interrupt output. This document gives every pin, the frame rules, the SPI protocol, the
register map and the outcome wherever two requests can meet on one address or resource,
completely enough to verify the chip from its pins.

Values are decimal unless written with 0x. Bit ranges are written [high:low]. A cycle is
a ``clk_core`` cycle of 10 ns.

2 Pins
======

2.1 RMII pins
-------------

Each port N (0 to 7) has the seven pins below. The timing is taken at the pads against
the rising edge of ``ref_clk`` at its pad.

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 48

   * - Pin
     - Direction
     - Pad cell
     - Timing
   * - ``rmiiN_rxd[1:0]``
     - in
     - ``sg13g2_IOPadIn``
     - Setup 4 ns, hold 2 ns
   * - ``rmiiN_crs_dv``
     - in
     - ``sg13g2_IOPadIn``
     - Setup 4 ns, hold 2 ns
   * - ``rmiiN_rx_er``
     - in
     - ``sg13g2_IOPadIn``
     - Setup 4 ns, hold 2 ns
   * - ``rmiiN_txd[1:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - Valid at most 12 ns after ``ref_clk``, held at least 2 ns, into 10 pF
   * - ``rmiiN_tx_en``
     - out
     - ``sg13g2_IOPadOut16mA``
     - Valid at most 12 ns after ``ref_clk``, held at least 2 ns, into 10 pF

Ports are numbered clockwise from the north-west, and each side's two ports sit toward
its corners. The side of each port is listed below.

====  =====  ==================
Port  Side   Place on the side
====  =====  ==================
0     North  west end
1     North  east end
2     East   north end
3     East   south end
4     South  east end
5     South  west end
6     West   south end
7     West   north end
====  =====  ==================

2.2 Other signal pins
---------------------

The other signal pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 8 44

   * - Pin
     - Direction
     - Pad cell
     - Side
     - Timing
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - 100 MHz in functional mode, 25 MHz in shift mode
   * - ``ref_clk``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - 50 MHz, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - Active low, asynchronous, low for at least 100 ns
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - Static, 0 in functional mode, 1 in shift mode
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - Static, 0 in functional mode, 1 in shift mode
   * - ``spi_sck``
     - in
     - ``sg13g2_IOPadIn``
     - North
     - Up to 20 MHz, low when idle (SPI mode 0), asynchronous to ``clk_core``
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - North
     - Active low. Setup 10 ns and hold 5 ns against ``spi_sck`` rising
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - North
     - Setup 10 ns, hold 5 ns against ``spi_sck`` rising
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut4mA``
     - North
     - Valid at most 20 ns after ``spi_sck`` falling. Always driven
   * - ``pps_in``
     - in
     - ``sg13g2_IOPadIn``
     - East
     - Asynchronous, rising edge used, high for at least 20 ns
   * - ``pps_out``
     - out
     - ``sg13g2_IOPadOut4mA``
     - East
     - Registered on ``clk_core``, active high
   * - ``mdc``
     - out
     - ``sg13g2_IOPadOut4mA``
     - West
     - 2.5 MHz (``clk_core``/40), registered. Low while ``rst_n`` is low, then
       running without pause
   * - ``mdio``
     - in-out
     - ``sg13g2_IOPadInOut16mA``
     - West
     - Driven from the falling edge of ``mdc``. Sampled two cycles before ``mdc``
       rises. Needs a board pull-up.
   * - ``irq``
     - out
     - ``sg13g2_IOPadOut4mA``
     - West
     - Active high level, registered on ``clk_core``

2.3 Supply pads
---------------

The supply pads are listed below. The core supply is 1.2 V and the IO supply 3.3 V.

========  ======================  ========================
Pad       Pad cell                Sides
========  ======================  ========================
VDD       ``sg13g2_IOPadVdd``     North, East, South, West
VSS       ``sg13g2_IOPadVss``     North, East, South, West
IOVDD     ``sg13g2_IOPadIOVdd``   North, East, West
IOVSS     ``sg13g2_IOPadIOVss``   North, East, West
========  ======================  ========================

The 70 signal pads and 14 supply pads make the 84 bonded pads of the 88-lead QFN. The
pad list and bonding diagram give the package pin of each pad.

2.4 Test use of the pins
------------------------

With ``test_mode`` = 1 scan chain N enters on ``rmiiN_rxd[0]`` and leaves on
``rmiiN_txd[0]``, and every flop is clocked by ``clk_core``. Shifting uses
``scan_en`` = 1 at 25 MHz. The reset synchronizers are bypassed, so ``rst_n`` acts on
every flop directly. In functional mode ``test_mode`` and ``scan_en`` must be 0.

3 Frames
========

3.1 Line format
---------------

The ports run RMII at 100 Mb/s, two bits per ``ref_clk`` cycle, least significant bit
first. A received frame starts with preamble and the start-of-frame delimiter (0xD5).
A carrier without a dibit 01 followed by a dibit 11 counts nothing. Otherwise the dibits
after the first such pair are taken as a frame, and one that ends before its first whole
byte counts nothing.
Its length L, counted from the destination address to the end of the payload without
the FCS, must be 60 to 1,532 bytes (64 to 1,536 with the FCS), and its FCS must be
correct. The header fields are read at the offsets below.

==========  ================================================================
Offset      Field (offsets in bytes, +n counted from the start of the R-tag)
==========  ================================================================
0 to 5      Destination address
6 to 11     Source address
12 to 15    VLAN tag when bytes 12 and 13 are 0x8100 (PCP 3, DEI 1, VID 12)
12 or 16    R-tag when the two bytes there are 0xF1C1, at 12 for an untagged
            frame and 16 for a tagged one
+2, +3      R-tag reserved bytes
+4, +5      R-tag sequence number, big-endian
==========  ================================================================

An R-tag is recognised only at offset 12 (untagged) or 16 (tagged). A forwarded frame is
sent unchanged, with a new FCS, after seven bytes of preamble and the delimiter, and with
at least 12 byte times (0.96 us) of gap after the previous frame on that port.

3.2 Classification
------------------

A tagged frame with a VLAN ID below 512 uses stream table entry STREAM[VID]. Every other
frame (untagged, or VLAN ID of 512 or above) uses its port's PORT_DEFAULT entry. The
entry gives the egress mask, the stream handle, the traffic class and the recovery
enable. A class value at or above ``NUM_TC`` is taken as ``NUM_TC``-1. The final mask is
the entry's mask without the ingress port and without every port that is disabled or in
reset. An entry that is not valid, or a final mask that is empty, drops the frame before
its header pass, counted in CNT_DROP_NOBUF; only ports left out for lack of descriptors
leave after it. One descriptor is then reserved for each port of the mask. When too few
are free, the highest-numbered ports leave the mask until the rest fit.

3.3 Sequence recovery
---------------------

A frame with an R-tag, on a stream whose entry has recovery enabled, is checked against
the history word of its handle twice: at its header without changing the word, and at
its end if it is good. The test, the update and the window are defined in the register
HISTORY (section 5.6). A frame without an R-tag, or on a stream without recovery, is not
checked. The history is changed only by a good frame at its end, so among copies of one
sequence number the first good copy to end is forwarded and every other copy is dropped
as a duplicate, whatever the order of their starts and ends and whether an earlier copy
was bad.

3.4 Queues and transmission
---------------------------

A frame accepted at its end gets one copy in the queue of (port, class) on each port of
its final mask. Each queue sends in the order in which its copies were linked. A copy is
released only when its class's gate is open and its whole transmission (length + 24 bytes
of FCS, preamble and gap, at 80 ns a byte) ends before that gate closes, so the last bit
of its FCS leaves the pins before the gate closes; the gap after it may run past the
close. The candidate of
a port is its highest class that is open and not empty. After a failed check of a class,
the port's next candidate is the highest open non-empty class below it, so a class whose
head copy doesn't fit never holds back a lower class whose copy fits. A check fails only
when the class is found open and its copy does not fit. A class found closed at its
check, as it is for a short time after its gate opens while the chip looks ahead for its
next close, is not a failed check, and a lower class of the port waits for it. When one
gate entry opens several classes, the highest of them is therefore sent first if its copy
fits. A head copy longer than MAX_SDU of its port and class is not sent. It is drained
as soon as the port's egress is idle, whatever the state of its gate. With GATE_CTRL
bit 0 at 0 every gate of the port is open and never closes.

3.5 Outcomes and counters
-------------------------

Each frame received to its end on an enabled port counts once in CNT_RX_GOOD or
CNT_RX_BAD of its ingress port, by its state on the wire. A frame dropped for one of the chip's own
reasons counts, in addition, once in the counter of that reason, at the moment the
reason is found: at the header, while its cells are stored, or at its end. The cases are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Case
     - Outcome
     - Counter
   * - Frame received while its port is disabled (PORT_CTRL bit 0 = 0) or in reset, or
       cut by clearing the enable bit or by a reset of its port
     - Dropped
     - None
   * - Bad FCS, L below 60 or above 1,532, or ``rmiiN_rx_er`` in a dibit after the SFD
       (it is ignored in the preamble and the SFD)
     - Dropped
     - CNT_RX_BAD of the ingress port
   * - Any other frame
     - Received
     - CNT_RX_GOOD of the ingress port
   * - Entry not valid (bit 21 = 0)
     - Dropped at the header, before its header pass
     - CNT_DROP_NOBUF of the ingress port
   * - Duplicate, at the header or at the end
     - Dropped, its cells freed if it was stored
     - CNT_DROP_DUP of the ingress port
   * - Rogue, at the header or at the end
     - Dropped, its cells freed if it was stored
     - CNT_DROP_ROGUE of the ingress port
   * - Ports left out of the mask for lack of descriptors
     - No copy on those ports
     - CNT_DROP_NOBUF of the ingress port, once per frame
   * - Final mask empty
     - Dropped at the header, before its header pass
     - CNT_DROP_NOBUF of the ingress port
   * - No free cell while the frame is stored
     - Dropped, its cells freed
     - CNT_DROP_NOBUF of the ingress port
   * - Head copy longer than MAX_SDU[p][class]
     - Not sent, its cells released
     - CNT_DROP_OVERSIZE of the egress port
   * - Copy queued or released on a port that is reset
     - Not sent, its cells released
     - None
   * - Copy whose last byte has entered its MAC's transmit FIFO (section 7.2)
     - Forwarded
     - CNT_TX of the egress port

A frame that is bad on the wire gets no end-of-frame pass, so it is never counted as a
duplicate or rogue at its end. Every counter is 16 bits, saturates at 0xFFFF and clears
when it is read. IRQ_STATUS bit 0 is set by every count of CNT_RX_BAD, and bit 1 by
every count of a drop counter (CNT_DROP_DUP, CNT_DROP_ROGUE, CNT_DROP_NOBUF and
CNT_DROP_OVERSIZE), on any port.

4 SPI protocol
==============

4.1 Transaction
---------------

The SPI target works in mode 0, most significant bit first. A transaction holds
``spi_cs_n`` low for exactly 56 rising edges of ``spi_sck``. The chip samples
``spi_mosi`` on the rising edges and changes ``spi_miso`` on the falling edges, with the
first bit driven when ``spi_cs_n`` falls. The bits are listed below by rising edge.

=========  ===========================  =============================================
Edges      ``spi_mosi``                 ``spi_miso``
=========  ===========================  =============================================
1 to 8     Command [7:0]                Status [7:0] (ready, busy, then six zeros)
9 to 24    Address [15:0]               Zero
25 to 56   Write data [31:0]            Read data register [31:0]
=========  ===========================  =============================================

The commands are listed below.

=======  ============================================================================
Command  Action
=======  ============================================================================
0x02     Write the write data to the address
0x03     Read the address into the read data register
other    No request. Used to fetch the status and the read data
=======  ============================================================================

The request is made at the 56th rising edge. A transaction cut short by ``spi_cs_n``
rising earlier makes no request. ``spi_cs_n`` may rise 5 ns after the 56th rising edge.
A read needs a second transaction, of any command, to fetch its data.

4.2 Status
----------

Ready (the first status bit) is 1 when the chip is out of reset and its buffer
initialisation is done. It is driven before the first SCK edge, so it shows the state
seen during the previous transaction, and the first transaction after any chip reset
reads ready = 0. Busy (the second) is 1 from a request until the chip has completed it,
sampled at the first SCK edge of the transaction that reports it. When a
transaction reports busy = 0, its read data bits hold the result of the most recent
completed read request (0 after reset).

4.3 Rules
---------

The rules below govern the protocol.

* Two transactions are at least 2 us apart, or software polls until busy reads 0 before
  it makes the next request. The longest request takes under 50 cycles (the crossing,
  16 cycles of waiting and at most 16 more for a memory slot, and the update pipeline),
  so 2 us leaves a wide margin.
* A write request made while ready is 0 is ignored. A read request is carried out.
  Both are acknowledged, so busy behaves as for any request.
* A request made while busy is 1 is not allowed.
* ``spi_cs_n`` high clears only the bit counter and shift register. The last request and
  the read data register are kept.
* A transaction may start in the first cycle after ``rst_n`` rises. It reports
  ready = 0 until the initialisation is done, and a write in it is ignored.

5 Register map
==============

5.1 Summary
-----------

Addresses are 16 bits and data 32 bits. The registers are listed below. R is read only,
RW read and write, R/W1C read with each 1 written clearing that bit, and W write only
(reads return 0). Bits not defined in a register read 0 and ignore writes. An address
not listed reads 0 and ignores writes. The index p is the port (0 to 7), t the traffic
class (0 to 7), v the VLAN ID (0 to 511), h the stream handle (0 to 511) and e the gate
list entry (0 to 63).

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - CHIP_ID
     - R
     - 0x5A6E0001
     - Chip identifier
   * - 0x0001
     - CHIP_STATUS
     - R
     - see 5.2
     - [0] init_done, [8+p] drain_busy[p]
   * - 0x0002
     - IRQ_STATUS
     - R/W1C
     - 0
     - Interrupt events, see 5.2
   * - 0x0003
     - IRQ_MASK
     - RW
     - 0
     - Same bits as IRQ_STATUS, 1 = enabled
   * - 0x0004
     - AGING_PERIOD
     - RW
     - 0
     - [23:0] cycles between sweep steps, 0 = off
   * - 0x0005
     - TOD_NS
     - RW
     - 0
     - [29:0] nanoseconds, a write sets them
   * - 0x0006
     - TOD_SEC
     - RW
     - 0
     - [31:0] seconds, a write sets them
   * - 0x0007
     - TOD_ADJUST
     - RW
     - 0
     - [15:0] signed correction in ns, applied at the next PPS
   * - 0x0008
     - PPS_CTRL
     - RW
     - 0
     - [0] discipline enable, [1] ``pps_out`` enable, [31:8] ``pps_out`` width in
       cycles
   * - 0x0009
     - PPS_OFFSET
     - R
     - 0
     - [29:0] TOD_NS sampled at the last ``pps_in`` edge
   * - 0x000A
     - MDIO_CMD
     - RW
     - 0
     - [15:0] data, [20:16] register, [25:21] PHY, [27:26] operation, [31] start and
       busy
   * - 0x000B
     - MDIO_DATA
     - R
     - 0
     - [15:0] read data
   * - 0x000C
     - PERF_ELIM
     - R
     - 0x0000FFFF
     - [15:0] smallest gap between recovery decisions, [31:16] last gap, in cycles
   * - 0x000D
     - PERF_ELIG_CHECKS
     - R
     - 0
     - [31:0] release checks counted
   * - 0x000E
     - PERF_ELIG_CYCLES
     - R
     - 0
     - [31:0] cycles with a candidate pending
   * - 0x000F
     - PERF_READ_MAX
     - R
     - 0
     - [7:0] largest buffer read latency in cycles
   * - 0x0010
     - FREE_CELLS
     - R
     - 0x02000200
     - [9:0] free cells, [25:16] free descriptors not reserved. A frame of L bytes
       takes ceil(L/64) cells, and its FCS is not stored
   * - 0x0100 + 16p
     - PORT_CTRL[p]
     - RW
     - 0
     - [0] enable, [1] reset
   * - 0x0101 + 16p
     - PORT_DEFAULT[p]
     - RW
     - 0
     - Default stream entry, in the format of STREAM
   * - 0x0102 + 16p
     - GATE_CTRL[p]
     - RW
     - 0
     - [0] gates enabled, [1] swap pending, [13:8] operational length - 1,
       [21:16] pending length - 1
   * - 0x0103 + 16p
     - GATE_CHANGE[p]
     - RW
     - 0
     - [31:0] change time in ns, of which [29:0] is compared with TOD_NS
   * - 0x0104 + 16p
     - CNT_RX_GOOD[p]
     - R
     - 0
     - [15:0] good frames received
   * - 0x0105 + 16p
     - CNT_RX_BAD[p]
     - R
     - 0
     - [15:0] bad frames received (CRC, length, ``rx_er``, runt)
   * - 0x0106 + 16p
     - CNT_DROP_DUP[p]
     - R
     - 0
     - [15:0] duplicates dropped (ingress port)
   * - 0x0107 + 16p
     - CNT_DROP_ROGUE[p]
     - R
     - 0
     - [15:0] rogue frames dropped (ingress port)
   * - 0x0108 + 16p
     - CNT_DROP_NOBUF[p]
     - R
     - 0
     - [15:0] no cell, no descriptor, no match, empty mask
   * - 0x0109 + 16p
     - CNT_TX[p]
     - R
     - 0
     - [15:0] copies sent (egress port)
   * - 0x010A + 16p
     - CNT_DROP_OVERSIZE[p]
     - R
     - 0
     - [15:0] copies over the maximum SDU, drained (egress port)
   * - 0x0180 + 8p + t
     - MAX_SDU[p][t]
     - RW
     - 1532
     - [10:0] maximum SDU in bytes, without FCS
   * - 0x1000 + v
     - STREAM[v]
     - RW
     - none
     - Stream table entry v
   * - 0x2000 + 2h
     - HISTORY[h] low
     - RW
     - none
     - History word [31:0]
   * - 0x2001 + 2h
     - HISTORY[h] high
     - RW
     - none
     - History word [63:32], a write commits both halves
   * - 0x4000 + 64p + e
     - GATE_PENDING[p][e]
     - W
     - none
     - Entry e of the pending gate list of port p

The memories behind STREAM, HISTORY and GATE_PENDING are not reset and hold unknown
values after power-up. Addresses 0x010B + 16p to 0x010F + 16p are not used.

5.2 Status and interrupt
------------------------

CHIP_STATUS bit 0 (init_done) is 1 once the free lists are built, and ready in the SPI
status follows it. Bit 8+p (drain_busy[p]) is 1 while port p's drain
runs (section 7.2).

IRQ_STATUS and IRQ_MASK share the bits below. An event sets its IRQ_STATUS bit whatever
the mask. ``irq`` is registered, and it is 1 when any bit is set in both IRQ_STATUS and
IRQ_MASK.

=====  =========================================================================
Bit    Event
=====  =========================================================================
0      A bad frame counted on any port (CNT_RX_BAD)
1      A drop counted on any port (any CNT_DROP counter)
2      A rising edge on ``pps_in``
3      An MDIO operation done
4      A gate list swap on any port
=====  =========================================================================

5.3 Time of day and PPS
-----------------------

TOD_NS counts up by 10 every cycle. A count or a step that takes it to 1,000,000,000 or
more folds it into the next second with the remainder, and TOD_SEC counts up by one; a
step below 0 folds it into the previous second (1,000,000,000 added), and TOD_SEC counts
down by one. A write sets the field, and software writes TOD_NS as a multiple of 10
below 1,000,000,000. TOD_NS and TOD_SEC are read in two transactions, so
software reads TOD_SEC again to detect a carry between them.

At every rising edge of ``pps_in`` the chip stamps TOD_NS into PPS_OFFSET and sets
IRQ_STATUS bit 2. The stamp lies 20 to 30 ns after the edge at the pin. With PPS_CTRL
bit 0 set, every ``pps_in`` edge steps TOD_NS so that the edge falls on a second
boundary, the nearer way round. A stamp below 500,000,000 ns is taken as a late edge and
TOD_NS restarts from the latency of the edge, and a stamp at or above it as an early edge,
after which TOD_NS and TOD_SEC carry into the next second. The signed value of TOD_ADJUST
is added to TOD_NS once, at the first ``pps_in`` edge after TOD_ADJUST was written,
whether or not the discipline is enabled, so that software can also steer the time by
itself. TOD_ADJUST may take any signed 16-bit value, and after one that is not a
multiple of 10 TOD_NS runs off the 10 ns grid. When the discipline's step and an
adjustment fall on one edge, the chip makes both: the step onto the second boundary and
then the adjustment.

With PPS_CTRL bit 1 set, ``pps_out`` rises in the cycle of each fold of TOD_NS into the
next second, by count or by step, and stays high for PPS_CTRL [31:8] cycles. A width of
0 gives no pulse.

5.4 MDIO
--------

A write of MDIO_CMD with bit 31 set starts an IEEE 802.3 clause 22 frame: 32 bits of
preamble, start 01, the operation of [27:26] (01 write, 10 read), the PHY address of
[25:21], the register of [20:16], the turnaround and 16 data bits. A frame takes 64 MDC
periods (25.6 us). Bit 31 reads 1 until the frame is done, and then IRQ_STATUS bit 3 is
set and a read's data is in MDIO_DATA [15:0]. A write to MDIO_CMD while bit 31 reads 1
is ignored. Operation values 00 and 11 are not allowed. The chip releases ``mdio``
during the turnaround and data of a read.

5.5 Ports
---------

PORT_CTRL bit 0 enables the port. A disabled port drops every frame it receives without
counting it, and no new copy is released on it. A frame being received when the bit is
cleared is cut and dropped without counting. The chip receives or drops a frame by bit 0
as it stands when the frame's first byte reaches the core, 6 byte times (0.48 us) after
the end of its SFD on the pins plus a few cycles, so a frame that starts while the port
is disabled is received if the enable takes effect before then. Copies already released
are sent, and copies already queued wait until the port is enabled again or reset.
PORT_CTRL bit 1 resets the port (section 7.2).

PORT_DEFAULT holds the entry used by untagged frames and by frames with a VLAN ID of 512
or above, in the format of STREAM.

GATE_CTRL bit 0 enables the gates. With it at 0 every class of the port is open and
never closes. Writing 1 to bit 1 arms a swap, and writing 0 has no effect. Bit 1 reads 1
while the swap is armed, and the chip clears it at the swap. The swap takes place in the
first cycle after arming in which TOD_NS reaches GATE_CHANGE [29:0], so a change time
already passed in the current second is reached in the next one. At the swap the pending
list becomes operational and starts at its entry 0, the old operational list becomes
pending, field [21:16] is copied into [13:8], and IRQ_STATUS bit 4 is set. The swap
takes place whether or not the gates are enabled. Field [13:8] may be written only while
the gates are disabled. A gate engine reads its lists only after its first swap, and
with the gates enabled before that swap every gate of the port stays closed until it.

Each list runs cyclically, from entry 0 to the entry given by its length field, each
entry for its interval. MAX_SDU[p][t] holds the largest copy length, in bytes without
FCS, that port p sends in class t. Only classes below ``NUM_TC`` have a register. The
addresses of classes at or above ``NUM_TC`` read 0 and ignore writes.

5.6 Tables in memory
--------------------

STREAM[v] holds the stream table entry below. Bits [31:22] are written as 0.

=========  ================  ======================================================
Bits       Field             Meaning
=========  ================  ======================================================
[7:0]      egress mask       Bit p sends a copy on port p
[16:8]     stream handle     Handle of the stream's history word
[19:17]    traffic class     0 to ``NUM_TC``-1, ``NUM_TC``-1 the highest priority
[20]       recovery enable   Frames with an R-tag are checked
[21]       valid             0 drops the frame
=========  ================  ======================================================

HISTORY[h] holds the 64-bit history word below, as a low half (bits [31:0]) and a high
half (bits [63:32]). Bits [63:53] are written as 0.

=========  ================  ======================================================
Bits       Field             Meaning
=========  ================  ======================================================
[15:0]     recovered         Highest sequence number accepted
[47:16]    window            Bit i set means sequence (recovered - i) was accepted
[48]       take_any          The next frame is accepted whatever its number
[52:49]    age               Aging sweeps since the last accepted frame
=========  ================  ======================================================

A frame with sequence number seq is tested with delta = seq - recovered, taken as a
16-bit signed number. It is accepted when take_any is 1. Otherwise it is rogue when
``|delta| >= 32``, a duplicate when ``delta <= 0`` and window bit ``-delta`` is set, and
accepted in every other case. A frame accepted at its end updates the word as follows.

* With take_any set, recovered = seq, window = 1 and take_any = 0.
* With delta > 0, the window is shifted left by delta, bit 0 is set and recovered = seq.
* With delta <= 0, window bit -delta is set.
* In every case age = 0.

With AGING_PERIOD above 0 the chip visits one handle every AGING_PERIOD cycles, in
turn, and adds one to its age, up to 15. A visit takes a read and a write slot of the
history memory, which come in pairs of two cycles, so a period of 1 acts as 2. Every
visit that leaves the age at 15 sets take_any, also for a word written with age 15 and
take_any 0.

A write of the low half is held in the chip. A write of the high half writes both halves
into the history word as one update. Each half read is a separate read of the word, so
the two halves of a stream in traffic can come from two states of the word.

GATE_PENDING[p][e] writes entry e of port p's pending list. An entry holds the gate
states in [31:24] (bit t set means class t is open) and the interval in ns in [23:0].
Every interval must be at least 5,000 ns.

5.7 Performance monitors
------------------------

PERF_ELIM holds the smallest and the last gap, in cycles, between consecutive recovery
decisions (header or end-of-frame passes). A read returns it and sets it back to
0x0000FFFF. PERF_ELIG_CHECKS counts release checks and PERF_ELIG_CYCLES the cycles in
which a candidate was pending, so their quotient gives cycles per check. Both saturate
at 0xFFFFFFFF and clear when read. PERF_READ_MAX holds the largest latency from an egress
read request to its staging register, and clears when read. Without contention it reads
5, and it never exceeds 7 without contention.

6 Throughput
============

The chip meets the figures below, which the testbench measures through the performance
monitors.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Recovery decisions, back to back on one stream
     - one every 2 cycles
   * - Release checks, eight ports together
     - one every cycle
   * - Buffer read from request to staging, farthest bank, without contention
     - at most 7 cycles

7 Resets
========

7.1 Chip reset
--------------

``rst_n`` low for at least 100 ns resets the whole chip. While it is low, and until the
buffer initialisation is done, no frame is received or sent, ``rmiiN_tx_en``,
``rmiiN_txd``, ``irq`` and ``pps_out`` are low, ``mdio`` is released, and the SPI reports
ready = 0 and ignores writes. ``mdc`` is low while ``rst_n`` is low and runs from its
release on. The chip is ready within 6 us after ``rst_n`` rises, and a transaction that
starts after that reports ready = 1 from the second transaction after the reset on. Every
register then holds its reset value, every port is disabled, every queue is empty and all
512 cells and descriptors are free. A chip reset during an SPI transaction ends it
without a request. A frame in progress when the reset ends is not received (section 7.4).

7.2 Port reset
--------------

Setting PORT_CTRL[p] bit 1 resets port p alone. The port stops sending at once (a frame
being sent is cut). A copy that the reset cuts in about its last 13 byte times (1.04 us)
on the pins stays counted in CNT_TX, since its last byte had entered the MAC: at most 8
bytes in the transmit FIFO, the byte being sent and the 4-byte FCS lie behind it. A
frame being received is dropped without counting, and
frames classified from then on leave the port out of their mask without counting it.
Every copy queued or released for the port is then drained: its cells are released for
this port without being sent, and a cell also held by other ports stays theirs. Copies
linked to the port while the drain runs are drained too. CHIP_STATUS bit 8+p is 1 while
the drain runs, which takes up to about 430 us with a full buffer of multicast.

Software holds bit 1 for at least 1 us, clears it, and waits until CHIP_STATUS bit 8+p
reads 0. The port stays in reset until both the bit is clear and the drain is done. A
port reset changes none of the port's registers or counters and no other port. Two SPI
transactions are at least 2 us apart, so setting and clearing the bit in two of them
meets the minimum.

7.3 Bring-up
------------

After a chip reset software brings the chip up in the order below.

#. Poll the SPI status until ready reads 1.
#. Write every STREAM entry, with valid = 0 for those not used, PORT_DEFAULT of every
   port, and the history word of every handle in use (take_any = 1 to accept the first
   frame).
#. Set TOD_SEC and TOD_NS, and MAX_SDU where it differs from 1,532.
#. For each port with gates, write the pending list and its length, set GATE_CHANGE and
   arm the swap, wait for the swap and then enable the gates.
#. Enable the ports.

7.4 End of a reset
------------------

The outcome of an access in the first cycles after a reset ends is listed below. Edges
are rising edges of the clock named, counted from 1 at the first edge after the event.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Access
     - Outcome
   * - Frame on ``rmiiN_rxd`` after the port reset falls
     - The MAC samples its receive pins from the third ``ref_clk`` edge. The frame is
       received when the last dibit of its SFD is sampled at the fourth edge or later, and
       is not received when it is sampled at the third edge or earlier. The rest of a frame
       not received counts in CNT_RX_BAD only if it holds a dibit 01 followed by a dibit 11.
   * - Frame on ``rmiiN_rxd`` after ``rst_n`` rises
     - Dropped without counting, because every port is disabled.
   * - Transmit on ``rmiiN_txd``
     - Cannot meet the end of a reset. A copy for a port is classified only once its port
       reset has fallen and is sent at the earliest 2.5 us later, after its MAC runs.
   * - SPI transaction after ``rst_n`` rises
     - Taken whole from the first ``clk_core`` cycle on (section 4.3).

The port reset falls at the sixth ``clk_core`` edge after the 56th SCK edge of the write
that clears PORT_CTRL bit 1, or later if the drain is still running then.

8 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is listed below,
or the order is stated to be free. Where the order is free, every order listed can
occur, and the result is always that of the requests applied one after the other.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - An SPI write and frames on one history word
     - The SPI write is a read-modify-write in the same slots as a frame's end-of-frame
       pass, with the same bypass. The two are applied one after the other, in an order
       that is free when both are pending, and no update is lost. A header pass reads the
       word before or after the write. An end-of-frame pass after the write tests the
       frame against the written word.
   * - The aging sweep and a frame on one history word
     - Applied one after the other, order free. An accepted frame leaves age = 0 if it
       comes second and age = 1 if the sweep comes second.
   * - Two copies of one sequence number ending on two ports in one cycle
     - Their end-of-frame passes are served one after the other, order free. The first
       is accepted and the second dropped as a duplicate.
   * - Two ports' header requests in one cycle
     - Served in round robin, so the order is free. Each is served within one round of
       the eight ports. The first served reserves its descriptors first.
   * - SPI access to any SRAM (stream table, history, gate lists) and traffic
     - The SPI takes a free slot, or one slot in 16 after waiting 16 cycles. Traffic
       displaced by it waits one slot and loses nothing. An SPI write of a stream entry
       is seen whole by a header lookup, before or after it.
   * - An SPI write of the pending gate list and the lookahead reading it
     - Not allowed while a swap is armed. With no swap armed the lookahead does not read
       the pending list.
   * - A link and a release on one queue in one cycle
     - Both take effect. The released copy leaves at once, and the linked copy joins at
       the tail one cycle later, or becomes the head when the queue held only the released
       copy. No copy is lost.
   * - Links from two ports into one queue in one cycle
     - Linked one after the other, order free.
   * - Two ports finishing one cell in one cycle
     - The two decrements are serialized, order free, and the result is exact. The cell
       is freed only when its count reaches zero.
   * - Two requests on one packet bank in one cycle
     - The higher priority is granted first, equal priorities in round robin. The other
       waits, and the grant-to-data latency stays fixed.
   * - A list swap with copies already released
     - The released copies keep their release. Their check used the lookahead across the
       change time into the pending list, so they end before any gate of the new list
       closes on them. This holds when the swap was armed at least 262,144 ns before its
       change time.
   * - A counter event and a read of that counter in one cycle
     - The read returns the count before the event, and the counter then holds 1. No
       event is lost.
   * - An interrupt event and a write of 1 to its IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - A port reset and frames already classified for that port
     - A frame whose copy is linked while the drain runs is drained. A frame that ends
       after the drain is done and the bit is clear is sent.
   * - A write of TOD_NS or TOD_SEC and running gates
     - Not allowed while any port has its gates enabled. A step of TOD_NS by the PPS
       discipline or by TOD_ADJUST lengthens or shortens the current gate entry of every
       port by the step.

9 Arbitration bounds
====================

The packet banks and the classifier serve their requesters in round robin, as the
arbiters of the Fairisle switch fabric in *Practical Approaches to the Automatic
Verification of an ATM Switch Fabric Using VIS* (section 2) do. Their bounds follow.

Each bank arbiter has sixteen requesters (the eight ports writing and the eight ports
reading) and two priority levels, each with its own round-robin pointer. A grant moves the
pointer of its level past the requester granted, and the pointer keeps its place through
idle cycles. A request that waits at one level is therefore passed by at most 15 grants at
that level, one for each other requester, and is granted at the 16th at the latest. Grants
at the higher level are not counted. The latency from grant to staging stays three cycles.

An egress port reads only while its staging holds at most one word, so its read requests
are always at the high level, and it has at most two reads outstanding. The second waits
out the wait of the first and then its own, so a read takes at most 5 + 2 x 15 = 35 cycles
from request to staging, as PERF_READ_MAX shows.

The classifier serves the header requests of the eight ports in round robin from the port
after the last one served, one header pass at a time. A port's header request is
therefore served within one round, with at most seven header passes of other ports before
it.
