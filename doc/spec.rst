=========================
Sangay-TSN specification
=========================

1 Design
========

Sangay-TSN is an eight-port 100 Mb/s TSN bridge for industrial rings, built as one flat
IHP SG13G2 chip (``sangay_chip``) that runs its central logic at 100 MHz. Frames enter
on RMII, are checked and classified, pass sequence recovery, are stored once in a common
32 KB cell buffer and leave on every port of their egress mask when that port's gate for
their traffic class is open and the frame fits before the gate closes. Redundant copies
of a frame that arrive on two ports of a ring are reduced to one without software help.

The logic top is ``sangay_core``, and ``sangay_chip`` adds the pad ring. The chip is laid
out and signed off flat as one level. At its size (section 14) a flat placement takes
minutes, flat timing is the required sign-off, and the ports lie on all four sides, so a
hardened partition would add abstract views and budgets without saving run time.

The number of traffic classes per port, ``NUM_TC``, is the parameter that moves the size
most. It was planned at 8, any value from 4 to 8 is accepted, and the chip is built
with 4 (section 14). Class ``NUM_TC``-1 has the highest priority. The main figures are
listed below.

=================================  =============================================
Item                               Value
=================================  =============================================
Ports                              8 x RMII, 100 Mb/s full duplex
Core clock                         100 MHz (``clk_core``)
Frame buffer                       512 cells of 64 bytes in four 1024 x 64 banks
Streams                            512 stream table entries, 512 history words
Copy descriptors                   512
Gate control lists                 2 per port, 64 entries each
Traffic classes per port           ``NUM_TC`` = 4 (4 to 8 accepted)
Standard cells                     about 82,000 logic cells (section 14)
SRAM macros                        9
Package                            88-lead QFN, 84 pads bonded
=================================  =============================================

2 Units and data flow
=====================

2.1 Units
---------

The units and their clock domains are listed below. The per-port units appear once for
each port.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 60

   * - Unit
     - Count
     - Clock
     - Function
   * - ``rmii_mac``
     - 8
     - ``ref_clk``, ``clk_core``
     - RMII receiver and transmitter, CRC-32 check and generation, a clock-crossing
       FIFO in each direction. It sits at the chip edge next to its pads.
   * - ``port_ingress``
     - 8
     - ``clk_core``
     - Header parsing, staging of the first 32 bytes, cell writes into the buffer, the
       per-port in-flight record and the end-of-frame request.
   * - ``classifier``
     - 1
     - ``clk_core``
     - Stream table lookup, descriptor reservation, header check requests.
   * - ``seq_recovery``
     - 1
     - ``clk_core``
     - Sequence recovery against the history memory, aging sweep.
   * - ``buffer_manager``
     - 1
     - ``clk_core``
     - Cell free list, cell links and reference counts.
   * - ``crossbar``
     - 1
     - ``clk_core``
     - 64-bit paths between the sixteen requesters and the four banks, bank arbiters.
   * - ``queue_manager``
     - 1
     - ``clk_core``
     - Copy descriptors, the queues of every (port, class), head registers, drain.
   * - ``eligibility``
     - 1
     - ``clk_core``
     - One release check per cycle, committed time of each port.
   * - ``gate_engine``
     - 8
     - ``clk_core``
     - Walk of the operational gate list and the lookahead of close times.
   * - ``gate_memory``
     - 1
     - ``clk_core``
     - The two-port gate list memory and its port B arbiter.
   * - ``port_egress``
     - 8
     - ``clk_core``
     - Cell reads into its staging register, bytes to the MAC, cell decrements.
   * - ``tod_clock``
     - 1
     - ``clk_core``
     - Time of day, PPS input time stamp and PPS output.
   * - ``spi_target``
     - 1
     - ``spi_sck``
     - SPI mode 0 target with held request fields.
   * - ``csr_block``
     - 1
     - ``clk_core``
     - Registers, counters, interrupt, per-port reset control.
   * - ``mdio_master``
     - 1
     - ``clk_core``
     - MDC and MDIO management frames.

Synchronizers, reset synchronizers, clock gates, clock multiplexers and SRAMs stand
behind the wrappers ``sync_cell``, ``reset_sync``, ``clock_gate``, ``clock_mux``,
``sram_1p`` and ``sram_2p``.

2.2 Ingress
-----------

Only byte streams (about 12 wires each way) travel between a MAC and the central spine.
``port_ingress`` forms the 64-bit words in the spine. It registers each byte from the MAC
before it parses it, and so takes at most one byte every two cycles, four times the line
rate. It parses the destination, source, VLAN tag (TPID 0x8100) and redundancy tag
(EtherType 0xF1C1 with a 16-bit sequence number), and sends a header request to
``classifier``, which serves the ports in round robin. ``classifier`` reads the stream
table at the VLAN ID. A frame that is untagged or has a VLAN ID of 512 or above uses its
port's default entry instead. An entry that is not valid, or a final mask (the entry's
mask without the ingress port, disabled ports and ports in reset) that is empty, drops
the frame before its header pass, counted in CNT_DROP_NOBUF; only ports left out for lack
of descriptors leave after it. ``classifier`` then asks ``seq_recovery`` for the header
pass (section 5), and for an accepted frame reserves one copy descriptor for each port of
the egress mask other than the ingress port (section 6.1). A rejected frame is discarded
before any descriptor is reserved or any cell is taken. An accepted frame is written cell by cell through the crossbar with
cells taken from ``buffer_manager``, and each cell's reference count is set to the number
of descriptors reserved.

A frame is final only at its end. A good frame asks ``seq_recovery`` for the end-of-frame
pass, and when that accepts it, ``queue_manager`` links one copy into the queue of each
port of the mask for the frame's class. A bad or rejected frame frees its cell chain in
one splice and returns its reservation.

2.3 Egress
----------

Each ``gate_engine`` walks its port's operational gate control list against the time of
day, and its lookahead keeps, for every class, the time left until the gate next closes
(section 7.1). ``eligibility`` checks one candidate per cycle. A candidate is the head
copy of one (port, class) queue, announced to that port's gate engine a cycle ahead so
that the engine returns one registered {open, time left}. The candidate is released when
its gate is open and its transmission time, added to the port's committed time, ends
before the gate closes. ``queue_manager`` hands the released copy to ``port_egress``,
which reads each cell through the crossbar, passes the bytes to the MAC and reports each
finished cell to ``buffer_manager`` for its reference-count decrement. A cell returns to
the free list when its count reaches zero. Each port holds at most two released copies.

2.4 Control
-----------

``spi_target`` (SPI mode 0) reaches ``csr_block``, which holds the configuration, the
counters and the interrupt. The SPI reaches the stream table, the history memory and the
pending gate lists. ``mdio_master`` drives MDC at ``clk_core``/40 (2.5 MHz) as a
registered output. ``tod_clock`` keeps the time of day in 10 ns steps and is stamped and
corrected by ``pps_in``.

2.5 Load on the common resources
--------------------------------

These resources run far below their capacity, so their arbitration adds latency but
no loss. The figures below are derived from line rate. A minimum frame occupies
84 byte times on the wire (60 bytes, 4 of FCS, 8 of preamble and 12 of gap), which is
6.72 us or 672 core cycles. A 64-byte cell takes 512 cycles to arrive.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Resource
     - Worst demand
     - Use
   * - Packet banks
     - 8 ports x 2 directions x one 64-bit word per 64 cycles, against 4 words per cycle
     - 6.3%
   * - History slots
     - 8 minimum frames per 672 cycles, each a header pass and an end-of-frame pass of
       2 cycles
     - 4.8%
   * - Eligibility checks
     - 8 releases per 672 cycles, against one check per cycle
     - 1.2%
   * - Cell links
     - about 3 accesses per cell allocated and 3 per cell sent (read next, decrement),
       with 8 cells in and 8 cells out per 512 cycles
     - 9.4%

3 Memories and word formats
===========================

3.1 Macros
----------

The nine macros are listed below. All are used at full size. Their BIST inputs are tied
inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, so the memories are not tested by
BIST. The read figure is the clock-to-output delay at the slow corner at light load,
from the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 14 10

   * - Function
     - Instance
     - Macro
     - Size (um)
     - Read (ns)
   * - Stream table
     - ``u_stream_table``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - 6.40
   * - History
     - ``u_history``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - 6.43
   * - Packet banks 0 to 3
     - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.5 x 336.5
     - 7.29
   * - Cell links
     - ``u_cell_link``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - 6.26
   * - Copy descriptors
     - ``u_copy_desc``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - 6.40
   * - Gate control lists
     - ``u_gate_list``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.5 x 385.4
     - 7.42

Every memory has a read latency of one cycle and is registered right at its output. Bit
masks write single fields. The SRAM contents are not reset, so software writes every
stream entry, the history word of every handle in use and both gate lists of a port
before it enables the port or its gates.

3.2 Stream table entry
----------------------

The stream table entry (32 bits) is read at the VLAN ID for tagged frames with a VLAN ID
below 512, and otherwise taken from the port's default entry register. Its fields are
listed below.

=========  ================  ======================================================
Bits       Field             Meaning
=========  ================  ======================================================
[7:0]      egress mask       Bit p sends a copy on port p
[16:8]     stream handle     History address of the stream
[19:17]    traffic class     Values at or above ``NUM_TC`` are taken as ``NUM_TC``-1
[20]       recovery enable   Frames with an R-tag are checked against the history
[21]       valid             0 drops the frame
[31:22]    zero
=========  ================  ======================================================

3.3 History word
----------------

The history word (64 bits) is addressed by the stream handle. Its fields follow.

=========  ================  ======================================================
Bits       Field             Meaning
=========  ================  ======================================================
[15:0]     recovered         Highest sequence number accepted
[47:16]    window            Bit i set means sequence (recovered - i) was accepted
[48]       take_any          The next frame is accepted whatever its number
[52:49]    age               Aging sweeps since the last accepted frame (0 to 15)
[63:53]    zero
=========  ================  ======================================================

3.4 Packet banks, cell links and copy descriptors
-------------------------------------------------

Cell ``c`` (0 to 511) lives in bank ``c[1:0]`` at rows ``{c[8:2], word[2:0]}``. Word
``w`` holds bytes 8w to 8w+7 of the cell, with byte 8w in bits [7:0]. A frame of L bytes
takes ceil(L/64) cells, since its FCS is not stored, so one of the largest size (1,532
bytes) takes 24.

The cell link word (16 bits) at address ``c`` holds the next cell of the chain in [8:0]
and the reference count in [12:9]. Bits [15:13] are zero. The reference count holds at
most 7, one for each port other than the ingress port. The free list of cells is a LIFO
list threaded through the next field, with its head in a register.

The copy descriptor word (32 bits) at address ``d`` holds the link to, and the contents
of, its successor in the queue, so one read refills a queue's head registers. Its fields
are listed below. The descriptor free list is threaded through [8:0].

=========  ===================  ===================================================
Bits       Field                Meaning
=========  ===================  ===================================================
[8:0]      next descriptor      Descriptor of the next copy in the queue
[17:9]     first cell           First cell of the next copy
[28:18]    length               Length of the next copy in bytes, without FCS
[31:29]    zero
=========  ===================  ===================================================

3.5 Gate control list entry
---------------------------

A gate list entry (32 bits) holds the gate states in [31:24] (bit t set means class t is
open) and the interval in ns in [23:0]. It is addressed as ``{port[2:0], list[0],
entry[5:0]}``, so every port has two physical lists of 64 entries. The SPI writes only
the pending list of a port, on port A. The gate engines and their lookahead read on
port B. Every interval must be at least the minimum entry length of 5,000 ns
(section 7.2).

4 Pipelines and budgets
=======================

4.1 Egress buffer read
----------------------

An egress read takes five cycles without contention, against a budget of seven, so two
register stages may be added on the longest legs if placement shows the need. The
stages are listed below by the clock edge that loads each register.

====  ============================================================================
Edge  Register
====  ============================================================================
0     Read request register in ``port_egress``
1     Request register at the crossbar
2     Bank arbiter grant, address sampled by the SRAM
3     Bank output register at the SRAM pins
4     Return register at the crossbar, selected by the twice-delayed grant
5     Staging register in ``port_egress``
====  ============================================================================

Each bank arbiter grants one request per cycle. It takes the highest-priority request
first and serves equal priorities in round robin, the rule of the Fairisle switch fabric
described in *Practical Approaches to the Automatic Verification of an ATM Switch Fabric
Using VIS* (section 2). A request carries a priority bit, which an egress port raises
when its staging is nearly empty and an ingress port when its word buffer is nearly
full. The latency from the grant (edge 2) to the staging register (edge 5) is fixed at
three cycles, and, as in the fixed-delay properties of that paper (section 3.2), it is
asserted in the crossbar and in the testbench. ``csr_block`` keeps the largest request-to-staging latency seen
(register PERF_READ_MAX).

The crossbar's ready to each port is taken from its request registers, so that no port
sees a grant in the cycle in which it is made. A writing port therefore hands over at
most one word every two cycles. A reading port has a spare register behind its request
register, so that back-to-back reads are taken one cycle apart and keep the latency of
five cycles.

The count of five cycles is set by the registers alone. A step whose delay exceeded the
period would not add a cycle but would load a wrong word into the staging register, so
the latency is shown on the routed layout by a simulation that checks the data as well
as the count, beside the slack of each step. Both run on the layout of run 007 with
``make read-latency``. The farthest pair is bank 1 and port 5's egress unit, 1,445 um
apart along the axes between the SRAM's centre and the unit's centre.

The final netlist is simulated with the kit's timed cell and SRAM models and the late
delays of the slow corner, written as SDF from the sign-off's extraction. Every cell and
all but 100 of the 310,118 wires take their delays, the 100 being those that end on a
bond pad or a pin of the chip. A 240-byte frame from port 1 is stored in the four banks
in turn and read out by port 5 without contention. The testbench counts clock edges from
the request register's load to the staging register's load, checks every word against
the frame, and checks the frame that leaves port 5. The results are listed below.

====================================================  =====================
Figure (run 007 layout)                               Result
====================================================  =====================
Request to staging, bank 1 (farthest), 8 reads        5 cycles each
Request to staging, banks 0, 2 and 3, 22 reads        5 cycles each
PERF_READ_MAX after the frame                         5
Cycles with a second request on bank 1                0
Timing-check violations on the read path after reset  0
====================================================  =====================

The worst slack of each step of port 5's reads from bank 1 is listed below in ns, from
the router's timer with the sign-off's parasitics of both corners and the functional
mode's constraints. The step into the SRAM counts the address and controls only.

========================  ==========  ==========  =========  =========
Step (edges)              Setup slow  Setup fast  Hold slow  Hold fast
========================  ==========  ==========  =========  =========
Request (0 to 1)          7.407       8.796       0.532      0.177
Into the SRAM (1 to 2)    1.547       6.617       0.501      0.094
Grant delay (1 to 2)      3.762       7.335       3.343      1.353
Out of the SRAM (2 to 3)  1.559       6.670       6.699      2.444
Return (3 to 4)           4.534       7.666       0.867      0.298
Staging (4 to 5)          4.122       7.710       0.431      0.134
========================  ==========  ==========  =========  =========

4.2 History pipeline
--------------------

Sequence recovery uses one read slot and one write slot per decision. Reads fall on even
edges and writes on odd ones. The pipeline is shown below for two decisions A and B on
the same stream, back to back.

======  ==========================================  ====================================
Edge    Decision A                                  Decision B
======  ==========================================  ====================================
e       SRAM samples the read address of A
e+1     SRAM output registered
e+2     Updated word in the write register          SRAM samples the read address of B
e+3     Write register written into the SRAM        Output registered, taken from the
                                                    write register when B's handle is A's
e+4                                                 Updated word in the write register
e+5                                                 Write register written into the SRAM
======  ==========================================  ====================================

The update path from the registered word through the difference, the window test, a
shift of up to 31 and the bit set into the write register is one cycle. B's read at e+2
comes before A's write at e+3, so the handle compare selects the write register in front
of the e+3 output register. One bypass level is enough, because the read at e+4 follows
A's write. The pipeline makes one decision every two cycles, back to back on one stream.
Header passes have priority over end-of-frame passes. The SPI and the aging sweep take a
free slot pair, or one in 16 after waiting 16 cycles, and an SPI history write passes
through the update stage with its handle in the bypass compare.

4.3 Eligibility loop
--------------------

The eligibility check is a one-cycle loop through the committed time. Its steps are
listed below.

=========  ================================================================================
Time       Step
=========  ================================================================================
cycle k-1  Candidate chosen, its class announced to the port's gate engine
edge k     Gate engine registers {open, time left} for that class
cycle k    Check of open and committed + transmission time against the time left
edge k+1   Release registered to ``queue_manager``, committed time of the port updated
cycle k+1  Next check, which sees the updated committed time
edge k+2   ``queue_manager`` hands the copy to ``port_egress``
=========  ================================================================================

When cycle k releases the head of a queue, the candidate for cycle k+1 on that queue is
the copy after it, whose length is held in the queue's second register. A release
therefore never waits for the descriptor memory, and back-to-back releases on one queue
take one cycle each.

4.4 Reference-count loop
------------------------

The reference-count decrement in ``buffer_manager`` is a read-modify-write of the cell
link word with the same shape and bypass as the history pipeline. Two decrements of one
cell, from two ports in the same or adjacent cycles, are serialized, and the second sees
the first one's result through the bypass. The cell is pushed on the free list when its
count reaches zero. A cell costs a port about three accesses (one read of the next link
and a read and a write for the decrement).

4.5 Slow-corner path budgets
----------------------------

The paths below bound the floorplan at the slow corner (1.08 V, 125 C). Each budget is the
10 ns period less 0.3 ns of setup uncertainty, 0.35 ns of scan-flop setup, the clock skew
allowed between launch and capture, and, on the SRAM paths, the access time with a 5%
derate. The skew allowance is 0.30 ns on the SRAM paths and 0.50 ns on the register
paths, the targets that the clock tree is held to (section 8.5). The access times are
taken at the largest load of the kit's Liberty table, so they are above the light-load
figures of section 3.1. Each 100 ps of clock slew at a macro adds about 0.03 ns to its
access.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Path
     - Derivation (ns)
     - Budget
   * - Bank output to its capture register
     - 10 - 0.3 - 7.80 (7.43 x 1.05) - 0.35 - 0.30 = 1.25
     - 1.25 ns, a bare register within 150 um of the pins
   * - Gate-list output to its capture register
     - 10 - 0.3 - 7.94 (7.56 x 1.05) - 0.35 - 0.30 = 1.11
     - 1.11 ns, a bare register
   * - History output through the bypass mux to its register
     - 10 - 0.3 - 6.89 (6.56 x 1.05) - 0.35 - 0.30 = 2.16
     - 2.1 ns
   * - History word through the update to the write register
     - 10 - 0.3 - 0.35 - 0.50 = 8.85
     - 8.8 ns
   * - Reference-count word through the decrement
     - 10 - 0.3 - 0.35 - 0.50 = 8.85
     - 8.8 ns
   * - Crossbar request register through the arbiter to the farthest bank pin
     - 10 - 0.3 - 0.30 - 0.97 (enable pin setup at the largest slew) = 8.43
     - 8.4 ns, the arbiter and about 1 mm of buffered wire
   * - Eligibility check and committed-time update
     - 8.85 less 0.1 held back
     - 8.75 ns

The farthest bank pin lies about 850 um along the spine and 200 um across it from the
crossbar, which gives the 1 mm of the crossbar budget. The sign-off timing on the routed
netlist gives the real slack of each path.

An earlier issue of this table allowed 0.05 ns of skew on every path. That figure was
an ideal-clock estimate that no gated tree of this size holds, and the budgets do not
need it. The capture registers of the SRAM outputs sit at the pins (under 5 ps of wire
in run 007), so the bank and gate-list paths keep more than 1.1 ns with 0.30 ns of
skew, and every register path keeps at least 8.75 ns with 0.50 ns. The read path of
section 4.1 is unchanged, since each of its steps is a register step with this slack.

4.6 Fast-corner hold
--------------------

At the fast corner the SRAM inputs need about 0.40 ns of hold, against about 0.15 ns of
clock-to-output from an adjacent register. The registers right at the SRAM pins
therefore get delay cells, 300 to 500 in all, which the cell budget holds.

5 Sequence recovery
===================

5.1 Header pass
---------------

A frame with an R-tag on a stream whose entry has recovery enabled is checked at its
header against the history word of its handle. The header pass only reads. With
delta = seq - recovered (16-bit, signed), the frame is accepted unless take_any is 0 and
one of the following holds.

* ``|delta| >= 32``, and the frame is rogue.
* ``delta <= 0`` and window bit ``-delta`` is set, and the frame is a duplicate.

A rejected frame is dropped before any descriptor is reserved or any cell is used, and
it is counted on its ingress port (CNT_DROP_DUP or CNT_DROP_ROGUE). A frame
without an R-tag, or on a stream without recovery, is not checked.

5.2 End-of-frame pass
---------------------

The end-of-frame pass is a read-modify-write and runs only for a good frame (CRC correct,
length within limits, no ``rx_er``, no lack of cells). It repeats the test against the
current history. When it accepts, the history word is updated as follows and the frame
is linked.

* With take_any set, recovered = seq, window = 1 and take_any = 0.
* With delta > 0, the window is shifted left by delta, bit 0 is set and recovered = seq.
* With delta <= 0, window bit -delta is set.
* In every case age = 0.

When it rejects, the frame is freed and counted as in section 5.1.

5.3 Rules that follow
---------------------

The rules below follow from the two passes.

* The history is changed only by the end-of-frame pass of a good frame. A bad frame never
  touches the history, so nothing has to be rolled back.
* The first good copy to end wins, whatever the order in which the copies started or
  ended. A bad first copy leaves the history as it was, so its good twin is accepted at
  its own end.
* A copy that arrives after the first good copy has ended is rejected at its header and
  takes no buffer space. Only copies that overlap an unfinished copy are stored, and the
  later one is freed at its end.

5.4 In-flight record
--------------------

Each ``port_ingress`` keeps one in-flight record for the frame it is receiving: the
stream handle, the sequence number and the recovery flag returned by the header pass. It
uses the record for its own end-of-frame request. The eight records together form the
in-flight table. Each port uses only its own record.

5.5 Aging and SPI access
------------------------

The aging sweep visits one handle every AGING_PERIOD cycles (0 turns it off, and 1 acts
as 2 because a visit needs a read and a write slot) and adds one to its age, saturating
at 15. Every visit that leaves the age at 15 sets take_any, also for a word written with
age 15 and take_any 0. A stream with no
accepted frame therefore gets take_any between 14 and 15 full sweeps after its last
accepted frame, a sweep taking 512 x AGING_PERIOD cycles. The SPI reads and writes a
history word as two 32-bit halves, and the write of the high half commits both halves
through the update stage.

6 Cell and copy lifetime
========================

6.1 Descriptor reservation
--------------------------

``classifier`` reserves one descriptor for each port of the mask (the entry's mask
without the ingress port and without ports that are disabled or in reset) by count.
``queue_manager`` keeps the count of free, unreserved descriptors. A reservation is taken
from the count at the next edge, and a descriptor or reservation that is given back is
added to it one cycle late, so the count is never above the free list. When the count is
below the number needed, the highest-numbered ports leave the mask until it fits, and the
frame is counted once on its ingress port. A frame whose mask is empty never reaches the
reservation, since it is dropped before its header pass (section 2.2), and one that
keeps no port for lack of descriptors is dropped before storage. Both are counted in
CNT_DROP_NOBUF. Any drop after the header returns the reservation. A good
frame therefore always finds its descriptors at its end, and 512 descriptors never run
out under multicast.

6.2 Cells
---------

``buffer_manager`` builds the free list of all 512 cells after reset, which takes 512
cycles and a few more. No cell is allocated before it is done. Each allocation sets the
reference count to the number of copies (the population count of the final mask). A lack
of cells makes the frame bad (counted as no buffer), and its chain is freed. A bad or
rejected frame is freed in one splice (the last cell's next is set to the free head, and
the free head to the first cell).

6.3 Linking and release
-----------------------

At the end of a good frame ``queue_manager`` pops one descriptor per copy from its free
list and appends it to the queue of (port, class). Each queue keeps its head and the copy
after it ({descriptor, first cell, length}) in registers, with a tail pointer and a
count. A link into a queue of fewer than two copies goes into these registers, otherwise
it is one write of the tail's word. A release moves the second copy to the head and
refills the second register with one read. The descriptor returns to the free list at
release, because ``port_egress`` keeps the first cell and the length. The copy
descriptor memory serves one access per cycle, with refill reads first and then link
writes and free-list pops.

``port_egress`` walks a released copy cell by cell. It asks ``buffer_manager`` for each
next link before it needs it, reads the words through the crossbar, and at the end of
each cell sends a decrement.

6.4 Maximum SDU
---------------

A head copy longer than its class's longest gate window would never be released, so it
would block its queue for good and then fill the buffer. Each (port, class) therefore has
a maximum SDU (MAX_SDU, reset to 1,532 bytes). A head copy longer than it is handed to
``port_egress`` for draining as soon as the port's egress is idle, whatever the state of
its gate. ``port_egress`` walks its cells with the normal decrement and sends nothing,
and the copy is counted (CNT_DROP_OVERSIZE on the egress port). Software sets the
maximum SDU from its own gate list, as the longest window of the class less the frame
overhead. The chip does not derive it from the list. A written value takes effect one
cycle after the write, since the oversize test of each head copy is registered.

6.5 Per-port reset drain
------------------------

A per-port reset (PORT_CTRL reset bit) holds the port's MAC, ``port_ingress`` and
``port_egress``. A frame in progress on the port's ingress ends as a bad frame, and the
port leaves every new frame's mask at classification. ``queue_manager`` hands every
queued copy of the port to ``port_egress`` with the drain flag, and ``port_egress`` walks
these and its released copies doing only the next-link reads and the decrements, with no
crossbar read and nothing sent. A cell is therefore freed only when no other port holds
it. A copy linked to the port during its reset (a frame classified before the reset
that ends after it) goes into the port's queue like any other copy, and the drain takes
it from there. The link never waits for the drain, because ``queue_manager`` links one
copy at a time for all ports, and a link held behind a drain would leave the receive
FIFOs of the other ports unread. ``queue_manager`` shows ``drain_busy`` for the port
until its queues are empty and ``port_egress`` is idle.

The hardware holds the port's internal reset while either the software bit or
``drain_busy`` is set, so the port never leaves reset with its drain unfinished. A port
holds at most one reference to each of the 512 cells. Each cell of a drained copy costs a
READ_NEXT and a DECREMENT through the buffer manager's shared round robin, and the
testbench's port_reset run measured 10 to 12 cycles a cell on long copies. One port's own
drain therefore takes at most about 6,100 cycles (61 us). When several ports reset
together with the buffer full of seven-way multicast, the drain is 512 x 7 = 3,584 cell
walks, partly in parallel across the ports, and takes at most about 430 us. Software
does not time the drain. It waits for ``drain_busy`` to clear.

7 Egress scheduling
===================

7.1 Gate engine and lookahead
-----------------------------

Each ``gate_engine`` walks its port's operational list against the time of day. A
lookahead walker on the same port B of the gate memory keeps, for every class, the time
until its gate next closes. It walks ahead over a horizon of 262,144 ns and across the
change time into the pending list when a swap is armed. A class that stays open for the
whole horizon reports the largest time left (TIME_MAX, 65,535 cycles), which means that
it does not close within the horizon. While the lookahead for a newly opened class is not
done, that class reports closed. With the gates disabled every class is open with
TIME_MAX.

The time of day reaches the engines from ``tod_clock`` as ``tod_time``, whose bits
[29:0] hold the TOD_NS value of the next cycle and whose bit 31 is set for one cycle
after TOD_NS has taken a step other than its 10 ns. Such a step is a write of TOD_NS or a
PPS correction, which is made at every ``pps_in`` edge while the discipline is enabled
and at the edge that applies a TOD_ADJUST value. An engine registers ``tod_time``, so it
works on TOD_NS itself and sees a step one cycle late.

The horizon is derived from the largest release check. A port holds at most two
released copies, so a check can ask for the rest of one frame already committed and a
whole frame of its own. The longest frame on the wire is 1,532 + 4 + 8 + 12 = 1,556 byte
times, 12,448 cycles or 124,480 ns. Two of them take 248,960 ns. The horizon of
262,144 ns (2^18 ns, 26,214 cycles) leaves 13,184 ns for the release latency and the
start allowance of section 7.4, and TIME_MAX lies well above it.

7.2 Minimum entry length
------------------------

The gate engines and lookahead walkers of all eight ports share port B of the gate
memory, which gives one read per cycle. When an entry boundary passes, a port must read
every entry from its new current entry to the end of the horizon. With every entry at
least Lmin long that is at most ceil(H/Lmin) + 1 entries, since the first and last are
only partly inside the horizon, and one more read for the walker's own next entry. In the
worst case all eight ports cross a boundary in the same cycle, and all their reads must
be done before the next boundary of any port, Lmin later. The condition is

    8 x (ceil(H / Lmin) + 2) x 10 ns <= Lmin, with H = 262,144 ns.

With Lmin = 5,000 ns, H/Lmin = 52.43, so each port reads 53 + 2 = 55 entries and the
eight ports 440 entries. These take 440 cycles, or 4,400 ns, which is within 5,000 ns
and leaves 600 ns for the two-cycle read latency and the arbitration. The smallest
length that meets the condition is 4,690 ns (58 reads per port, 4,640 ns in all), so
5,000 ns is the specified minimum entry length. A walker steps one cycle after its read
returns and so issues at most one read every six cycles, within its turn of eight. A list with shorter entries is not
allowed, because its close times can then fall behind.

7.3 Eligibility check
---------------------

The candidate for cycle k is chosen in cycle k-1 by round robin over the ports that have
a free release slot (fewer than two released copies), are enabled and not in reset, and
have a non-empty queue whose gate is open. Within a port the highest class that is
non-empty and open is taken, except after a failed check of class t on that port, when
the highest open non-empty class below t is taken (wrapping to the top after the
lowest). A class whose head copy does not fit therefore never keeps a lower class whose
copy fits from being sent. In cycle k the candidate is released when

    open and committed + tx_time(length) <= time_left,

with tx_time(length) = (length + 4 + 8 + 12) x 8 cycles, which counts the FCS, the
preamble and the gap. The release adds tx_time to the port's committed time in the same
cycle. The committed time counts down by one each cycle and stops at zero.

A check fails when its class is reported open and only the fit holds the copy back. A
check that finds its class reported closed is not a failed check and moves no class skip.
This is the case for a class whose gate closes while it is chosen, since the choice sees
the gates one cycle late, and for a class whose gate has just opened and whose lookahead
is not yet done (section 7.1). A lower class of the same port that was chosen behind such
a check waits, because its choice assumed that the higher class would be released, and
the port's next choice starts again from its highest open class. When one gate entry
opens several classes together, the highest of them is therefore sent first if its copy
fits.

The choice in cycle k-1 sees the gate states, the port enable and the port reset one
cycle late, because ``eligibility`` registers them as they arrive from across the chip.
The check in cycle k takes the enable and the reset as they are, so no copy is released
on a port that is disabled or in reset.

7.4 Committed time reload
-------------------------

The committed time is counted in core cycles while the bytes leave at the rate of
``ref_clk``, which is asynchronous to ``clk_core``. Without correction the difference
would add up over back-to-back frames. When ``port_egress`` reports that a copy is done,
the port's committed time is therefore reloaded with the other released copy's tx_time
(zero if there is none) plus START_ALLOWANCE, 256 cycles. The error is then bounded by one
or two frames of clock difference, which is 2.5 cycles over two maximum frames at
100 ppm.

START_ALLOWANCE covers the time from the copy-done report to the end of that copy's gap
at the pins, and the next copy's tx_time counts its preamble, bytes, FCS and gap from
there. ``port_egress`` reports a copy done when its last byte enters the transmit FIFO.
Behind it the port still sends at most 8 bytes from the FIFO, the last among them, the
byte that the transmitter is sending, the 4-byte FCS and the 12-byte gap, which is 25
byte times or 200 cycles, so 256 cycles bound it with margin. Only transmitted copies are reported done, because a
drained copy never held a release slot. On a port that was idle for
at least one gap, the 96 cycles of gap in tx_time cover the release latency instead, so
the first preamble bit of a copy released to an idle port must reach the pins within
96 cycles (960 ns) of its release.

7.5 List swap
-------------

The SPI writes the pending list and its length. Software then sets the change time and
arms the swap (GATE_CTRL). When the time of day reaches the change time with the swap
armed, the pending list becomes operational, starting at its entry 0, and the armed bit
clears. The lookahead reads across the change time into the pending list as soon as the
swap is armed, so copies released before the change time already respect the new list.
Such copies keep their release. A swap must therefore be armed at least one horizon
(262,144 ns) before its change time, and the pending list must not be written while a
swap is armed.

8 Clocks and crossings
======================

8.1 Clocks
----------

The chip has three clock inputs, listed below. ``mdc`` is a registered output and no
clock inside the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 10 ns (100 MHz), 40 ns in ``shift``
     - All central logic and the core side of each MAC FIFO. It enters on the south
       side, and its tree root sits in the south channel below the spine.
   * - ``ref_clk``
     - 20 ns (50 MHz)
     - The line side of the eight MACs around the edge. Asynchronous to ``clk_core``.
   * - ``spi_sck``
     - 50 ns or more (up to 20 MHz)
     - ``spi_target``. Asynchronous to ``clk_core``, and it runs only during a
       transaction.

The sign-off modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) the ``clock_mux`` cells, selected by ``test_mode`` alone, put
``clk_core`` on the ``ref_clk`` and ``spi_sck`` domains, so every flop shifts on one
clock. The modes hold ``test_mode`` and ``scan_en`` by case analysis (0 in ``func``,
1 in ``shift``), and the flow leaves them free so that shift paths get hold repair.

8.2 Crossings
-------------

Every crossing between clocks and every asynchronous input is listed below. The data
path of each crossing is bounded to one core period (10 ns).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Crossing
     - Direction
     - Method
   * - Receive FIFO, one per port
     - ``ref_clk`` to ``clk_core``
     - Gray-coded pointers through two-flop synchronizers, data held in the FIFO
   * - Transmit FIFO, one per port
     - ``clk_core`` to ``ref_clk``
     - Gray-coded pointers through two-flop synchronizers, data held in the FIFO
   * - SPI request
     - ``spi_sck`` to ``clk_core``
     - Toggle through ``sync_cell``. Command, address and data are held from the 56th
       edge and copied by the core on the synchronized toggle.
   * - SPI acknowledge and ready
     - ``clk_core`` to ``spi_sck``
     - Busy (the request toggle XOR the acknowledge toggle) and the ready flag
       through ``sync_cell`` in ``spi_target``, whose second stage takes the falling
       edge of SCK
   * - SPI read data
     - ``clk_core`` to ``spi_sck``
     - Held by the core from before the acknowledge toggle. It is shifted out
       without synchronization and is valid in a transfer that reports busy = 0.
   * - ``spi_cs_n``
     - pin to ``spi_sck``
     - Asynchronous reset of the bit counter and shift register only
   * - ``pps_in``
     - pin to ``clk_core``
     - ``sync_cell`` in ``tod_clock``
   * - ``mdio`` input
     - pin to ``clk_core``
     - ``sync_cell`` in ``mdio_master``
   * - ``rst_n``
     - pin to every domain
     - Asynchronous assertion. Release through ``reset_sync`` in the ``clk_core``
       and ``ref_clk`` domains, and at once in the ``spi_sck`` domain (section 8.3)
   * - Per-port reset, one per port
     - ``clk_core`` to ``ref_clk``
     - Registered in ``csr_block``, then ``reset_sync`` in the MAC
   * - MAC running, one per port
     - ``ref_clk`` to ``clk_core``
     - A flop that the MAC's reset releases, through ``sync_cell``. The core side of
       the MAC passes bytes only while it is set.

8.3 Synchronizer budgets
------------------------

``pps_in`` passes a two-flop synchronizer. Its rising edge is stamped two to three core
cycles after it reaches the pin. The fixed 20 ns is an offset that software removes, and
the remaining 10 ns is the resolution of the time of day. A pulse must stay high for at
least 20 ns to be seen.

``mdio`` passes a two-flop synchronizer, whose first stage samples the pin two core
cycles before ``mdc`` rises. A PHY drives its bit at most 300 ns after the previous
rising edge (IEEE 802.3 clause 22), so the bit is sampled about 80 ns after it is valid,
less the pad and board delays. The chip drives ``mdio`` on the falling edge of ``mdc``,
200 ns ahead of the rising edge that the PHY samples on.

``rst_n`` asserts asynchronously in every domain. Its release reaches the ``clk_core``
and ``ref_clk`` domains two edges of their clock after the pin rises (20 ns and 40 ns),
and the recovery and removal of each of these reset trees are timed from its
``reset_sync``. The ``spi_sck`` domain takes ``rst_n`` from the pin without a
synchronizer, so that no SCK edge is needed to leave reset. Its release is safe because
SCK is low and idle while ``rst_n`` rises. A transfer starts at the earliest in the first
core cycle after the release, and its first SCK edge follows ``spi_cs_n`` by at least
10 ns, while the paths from the ``rst_n`` pin are bounded to 10 ns. In test mode the
synchronizers are bypassed.

8.4 Port timing budgets
-----------------------

The RMII inputs are sampled with 4 ns of setup and 2 ns of hold at the pads, so their
capture registers sit beside the pads with the MAC. The RMII outputs must be valid 12 ns
after ``ref_clk`` and held 2 ns, into 10 pF. The output pad (``sg13g2_IOPadOut16mA``)
takes about 4.4 ns into 10 pF at the slow corner, which leaves 7.6 ns for the ``ref_clk``
input pad, its tree and the launch register. The SPI inputs have 10 ns of setup and
5 ns of hold against ``spi_sck``, and ``spi_miso`` must be valid 20 ns after the falling
edge that launches it. The sign-off timing gives the margin of each port.

8.5 Clock trees
---------------

Each clock has one buffered tree from its input pad, built of ``sg13g2_buf_4`` to
``sg13g2_buf_16`` at a fanout of at most 8. The clock gates form a single level, so no
register sits behind two gates. In ``func`` (run 007) ``clk_core`` reaches 19,848
registers, the ten SRAM clock pins and 837 clock gates, ``ref_clk`` reaches 2,240
registers and 88 gates, and ``spi_sck`` 126 registers and 2 gates. In ``shift`` the
clock muxes hang the ``ref_clk`` and ``spi_sck`` trees below ``clk_core``, which then
clocks all 22,214 registers through 927 gates.

The figures are read on the final layout with the sign-off's parasitics, from late
arrivals (5% derate), and counted from the clock's port, so the input pad is included.
Insertion delay is the latest arrival at a register or SRAM clock pin. Spread is the
latest less the earliest of these arrivals. SRAM skew is the largest difference between
an SRAM clock pin and any register that launches into that SRAM or captures from it.
Slew is the largest slew at any pin of the tree after the input pad, from the pad's
output through buffers, gates and muxes to the clock pins. The targets are listed below
in ns. A limit holds at every corner unless corners are named.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 28 24

   * - Clock
     - Mode
     - Spread
     - SRAM skew
     - Insertion delay
     - Slew
   * - ``clk_core``
     - ``func``
     - 0.50
     - 0.30
     - 20 slow and typical, 2.0 fast
     - 0.23 slow, 0.15 typical, 0.10 fast
   * - ``clk_core``
     - ``shift``
     - 1.20
     - 0.30
     - 20 slow and typical, 2.0 fast
     - as above
   * - ``ref_clk``
     - ``func``
     - 1.00
     -
     - 6.0 slow and typical, 2.0 fast
     - as above
   * - ``spi_sck``
     - ``func``
     - 2.50
     -
     - 15 slow and typical, 5.0 fast
     - as above

The timing of each path reads its own launch and capture arrivals, so these targets do
not replace the sign-off. They bound the tree so that the budgets of section 4.5 hold
before a path is timed. The register paths of every clock are budgeted with 5% of the
period for skew, which the spread covers for any pair of registers. The SRAM paths have
the least room after the access time, so their skew is held to 0.30 ns, the bound that
the tree is built with. In ``shift`` every path is a scan link at 40 ns, where skew costs
only hold delay cells, and the spread is held to 3% of the period, the window that the
sign-off allows registers on port paths around their mean arrival.

The insertion delay of ``clk_core`` meets no port budget in ``func``, because the
crossings and asynchronous pins are bounded without clock latency. In ``shift`` the
tester holds its inputs 2 ns after the edge at the pins, so at the fast corner a
register on a tester input needs no hold delay while its clock arrives within 2.0 ns.
The tester samples the outputs 10 ns before the next edge, which leaves 30 ns less the
4.4 ns of the output pad, and 20 ns of it is given to the tree at the slow corner.
``ref_clk`` launches the RMII outputs, whose 7.6 ns (section 8.4) hold the input pad,
the tree and the launch register, so pad and tree get 6.0 ns at the slow corner. Its
inputs are held 2 ns at the pads, which sets 2.0 ns at the fast corner. ``spi_miso``
must be valid 20 ns after the falling edge, of which pad and tree get 15 ns at the slow
corner, and the SPI inputs are held 5 ns, which sets 5.0 ns at the fast corner. The
slow limits hold at the typical corner too.

The sign-off holds every clock pin to 150 ps of slew at the typical corner. That limit
applies here to every pin of the tree, because a slow edge inside the tree adds delay
and variation to everything below it. It is carried to the slow and fast corners by the
ratio of the tree's delay there to its delay at typical (1.55 and 0.68 in run 007),
which gives 0.23 ns and 0.10 ns. Wires set most of a tree's slew, though, and slow the
edge at the fast corner nearly as much as at the slow one, so the tree is built to
0.13 ns at the slow corner.

The tree builder balances the tree and sizes its buffers. Three things that it leaves
are put right after it, before timing repair. The MAC regions are placement groups, and
the builder places no buffer inside them, so the buffers of a MAC's gated trees stood
at the region's edge, up to 150 um from their registers. A clock buffer whose loads all
belong to one group therefore joins that group, at the middle of its loads. The builder
also puts the first buffer behind a clock gate at the middle of the gate's registers,
so that the gate, an x1 cell (``sg13g2_slgcp_1``, the kit's only gate with a test
enable), drove up to 300 um of wire, and those nets had the slowest edges of the tree.
That buffer is moved to its gate. The first buffer behind a clock input pad goes to the
nearest rows and is an ``sg13g2_buf_8``, because the pad drives the wire from the ring,
and the gate list stands between the ``spi_sck`` pad and its nearest rows. Nets between
tree levels that these moves leave too long are buffered again.

A clock gate captures its enable at its own clock pin, which sits above its registers
by the delay of the gate's subtree (up to 1.5 ns at the slow corner in run 007). An
enable path therefore has that much less of the period than a register path. The
timer's worst skew between a launch and a capture pin (report_clock_skew) takes these
enable checks with the uncertainty and derates, and so read 1.64 ns for ``clk_core`` at
the slow corner in run 007, against a spread of 0.47 ns. The project's clock tree check
(``make clock-tree``) measures every figure of the table in each mode and corner and
fails where one is over its target. In run 011 every figure was met. At the slow corner
of ``func`` the ``clk_core`` spread was 0.385 ns and the worst SRAM skew 0.289 ns, and
the largest slews were at the clock pads' outputs (0.225 ns for ``spi_sck``). At the
fast corner the largest slew inside a tree was 0.092 ns.

9 Resets
========

9.1 What each reset does
------------------------

The chip has one reset pin and two internal resets. What each one clears, and what the
chip does at its pins while it is held, is listed below. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Seen at the pins while held
   * - ``rst_n``, ``clk_core`` domain
     - All central logic and registers, queues and counters. ``buffer_manager`` then
       builds the free list.
     - SPI status ready = 0 and writes ignored. ``irq``, ``pps_out`` and ``mdc`` low,
       ``mdio`` released. No frame received or sent.
   * - ``rst_n``, ``ref_clk`` domain
     - Each MAC's receiver, transmitter and FIFO line side
     - ``rmiiN_tx_en`` and ``rmiiN_txd`` low, receive pins ignored
   * - ``rst_n``, ``spi_sck`` domain
     - Request toggle, held command, address and data, bit counter and shift register,
       asynchronously
     - No request is made. No SCK edge is needed to leave reset.
   * - Chip select (``spi_cs_n`` high)
     - Bit counter and shift register only
     - A transaction cut short makes no request. The last request is kept.
   * - Per-port reset
     - MAC p in both domains, ``port_ingress`` p, ``port_egress`` p, the port's
       committed time and release slots. The drain of section 6.5 runs.
     - Port p sends nothing (a frame being sent is cut) and receives nothing. The frame
       being received is dropped without counting. Other ports run on.

A frame in progress when a MAC's reset ends is not taken (section 9.3). A per-port reset
does not change the port's registers, counters or gate engine. The ``clk_core`` domain leaves reset no later
than the ``ref_clk`` domain (two edges of 10 ns against two of 20 ns), and each FIFO
side starts from empty, so neither side sees the other's partial state.

9.2 Minimum lengths
-------------------

Each reset's minimum length is derived from what it must clear, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Derivation
     - Minimum
   * - ``rst_n`` low
     - Assertion is asynchronous, so no clock edge is needed while it is low. The pin is
       held for two periods of the slowest clock (``spi_sck``, 50 ns), so that a pulse
       started in any cycle of a transfer between clocks covers every domain's
       synchronizer for a full pair of edges.
     - 100 ns
   * - After ``rst_n`` rises
     - Two edges of ``clk_core`` and of ``ref_clk`` release their domains (40 ns at
       most), and the ``spi_sck`` domain is released with the pin. ``buffer_manager``
       then builds the free list in 512 cycles and a few more (about 5.2 us), and the
       SPI answers not ready until it is done. The hardware holds this itself.
     - ready within 6 us
   * - ``spi_cs_n`` high
     - Clears the bit counter and shift register asynchronously. The spacing between
       transactions (2 us, or a poll of busy) covers the request handshake.
     - 2 us between transactions
   * - Per-port reset bit
     - Covers the MAC's reset synchronizer (two ``ref_clk`` edges, 40 ns), the FIFO
       pointers on both sides, the end of the ingress frame in progress (one splice and
       the return of its reservation, under 50 cycles) and the rise of ``drain_busy``.
       The drain itself (up to about 430 us) is held by the hardware.
     - 1 us, then wait for ``drain_busy`` = 0

Two SPI transactions are at least 2 us apart, so setting and clearing the per-port reset
bit in two transactions always meets its minimum.

9.3 Release
-----------

Each domain leaves reset on its own clock, through the synchronizers of section 8.3. The
edges below are rising edges of the domain's own clock, counted from 1 at the first edge
after the reset ends. A domain's flops are released at the edge given and load their
first values at the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - End of reset
     - Domain
     - Released at edge
     - First running edge
   * - ``rst_n`` rises
     - ``clk_core``
     - 2
     - 3
   * - ``rst_n`` rises
     - ``ref_clk``, every MAC
     - 2
     - 3
   * - ``rst_n`` rises
     - ``spi_sck``
     - with the pin
     - 1
   * - Port reset of port p falls
     - ``ref_clk``, MAC p
     - 2
     - 3
   * - MAC p running (flag set at its first running edge)
     - ``clk_core``, core side of MAC p
     - 2
     - 3

The port reset is a register in ``csr_block``. It falls at the sixth ``clk_core`` edge
after the 56th SCK edge of the write that clears PORT_CTRL bit 1 (two synchronizer
edges, decode, the register write and the port reset register), or at the edge after
``drain_busy`` falls if the drain is still running then. The core side of a MAC passes
bytes in either direction only while the MAC's running flag, seen through its
synchronizer, is set and the port is out of reset.

An access in the cycles of a release has the outcome below.

* RMII receive. A MAC samples its receive pins from its first running edge. The
  receiver needs one preamble dibit (01) sampled before the SFD's last dibit (11), so a
  frame whose SFD ends on the fourth ``ref_clk`` edge after the reset ends, or later, is
  received, and one whose SFD ends on the third edge or earlier is not. The receiver then
  hunts through the rest of that frame for a dibit 01 followed by 11. If it finds one it
  takes the rest as a frame, which fails its FCS and counts in CNT_RX_BAD.
* RMII transmit. A port's copies are classified only after its port reset has fallen in
  the ``clk_core`` domain, and linked at the frame's end at least 2.5 us later, when the
  core side of the MAC has long been running. A transmit therefore never meets the
  release.
* SPI. The ``spi_sck`` domain is released with the pin, so a transaction that starts in
  the first ``clk_core`` cycle after ``rst_n`` rises is taken whole. It reports ready = 0,
  and a write in it is ignored.
* After ``rst_n`` every port is disabled, so no frame is received or sent until software
  enables the port.

10 Pads and package
===================

The die is square, in an 88-lead QFN with 84 pads bonded. Ports are numbered clockwise
from the north-west, and each side's RMII ports sit toward its corners. The pads of each
side are listed below.

=====  ================================================================  =====
Side   Pads                                                              Count
=====  ================================================================  =====
North  rmii0, rmii1, SPI (4), VDD, VSS, IOVDD, IOVSS                     22
East   rmii2, rmii3, ``pps_in``, ``pps_out``, VDD, VSS, IOVDD, IOVSS     20
South  rmii4, rmii5, ``clk_core``, ``ref_clk``, ``rst_n``, ``scan_en``,  21
       ``test_mode``, VDD, VSS
West   rmii6, rmii7, ``mdc``, ``mdio``, ``irq``, VDD, VSS, IOVDD, IOVSS  21
=====  ================================================================  =====

Each RMII port has seven pads. The RMII outputs use ``sg13g2_IOPadOut16mA``, ``mdio``
uses ``sg13g2_IOPadInOut16mA``, and the other signals use ``sg13g2_IOPadIn`` or
``sg13g2_IOPadOut4mA``. The output pads' own capacitance limit (2.1 pF at the slow
corner) lies below the 10 pF board load, so their pad pins are listed as macro pins held
to their tables' range. The 4 mA in-out pad's own load limit (0.6 pF) lies below the 0.5 pF
board load and the pad's own capacitance together, so ``mdio`` takes the 16 mA one. The
edge at its pad is set by the PHY's driver on the shared line, so that pad pin is listed
with the RMII outputs. Each port's pads face the core edge where its MAC sits, and the
supply pads stand in front of macros and the keep-out.

The pad ring sits 140 um inside the die edge (70 um of bond pad and 70 um of seal-ring
offset) and its cells are 180 um deep. On a 2,810 um die each side of the ring is
2,810 - 2 x 140 = 2,530 um long. Less two 180 um corner cells that leaves 2,170 um, of
which the largest side (22 pads of 80 um) uses 1,760 um.

11 Floorplan
============

11.1 Arrangement
----------------

The four banks face a horizontal central spine that runs the width of the core. Banks 0
and 1 sit above it in R0 with their pins facing south, and banks 2 and 3 below it in MX
with their pins facing north. The spine holds the crossbar, the bank interface registers
along the four pin edges, and ``port_ingress`` and ``port_egress`` of every port. Metal5
is horizontal and is the only signal layer over a macro, so all north-south traffic uses
four open channels: the west and east flanks, the north channel between banks 0 and 1,
and the south channel between banks 2 and 3.

The other five memories sit in the north and south regions with their pins facing the
logic that uses them. The gate lists sit on the north edge with the eight gate engines
below them. The copy descriptors and cell links sit back to back with bank 1, with
``queue_manager``, ``buffer_manager`` and ``eligibility`` above them, and SPI, CSR and
time of day lie west of the keep-out. The history and stream table sit on the south edge
either side of the south channel, with ``classifier`` and ``seq_recovery`` above them.

11.2 Region rules
-----------------

The floorplan keeps the rules below. The project's floorplan check tests them on the
placed design.

* The process-monitor keep-out (300 x 300 um at the core's north-east corner) holds no
  cell, macro or signal wire. Only the power grid crosses it.
* Every macro has a 20 um halo.
* No macro blocks a channel mouth.
* The flanks stay at least 120 um wide and the channels at least 100 um. If a derived
  outline cannot keep them, the floorplan is redesigned, never the utilization.
* After the first synthesis each region's share of the cells is counted against its
  share of the free area, and macros are moved until no region's local utilization
  exceeds about 60% at placement.
* Signals use Metal1 to Metal5 only.

The placement blockage over the keep-out also reaches 10 um beyond its west and south
edges, because the gcells along those edges have no routing track across, and cells
placed against them left gcell edges short of tracks in run 007. The floorplan check
does not test this margin.

11.3 Macro positions
--------------------

The macro positions follow from the outline, so that the arrangement of section 11.1
holds at any core size. W and H are the core's width and height, and every position is
relative to the core's lower-left corner. The west flank is f = (W - 2 x 784.48 - 191) / 2
wide and the east flank f - 60, so the north and south channels are 191 + 60 = 251 um
wide, and the east bank column starts at e = f + 784.48 + 251. With equal flanks and
131 um channels the north channel was the most crowded strip of the global route, and
the flank beside bank 1, behind the copy descriptors and cell links, carried the fewest
wires, so the channels take 30 um from each flank and 60 um more from the east one (the
record of run 008). The rows are stacked from the south edge as follows.

=====================  ===========  ==========================================  ======================
Macro                  Orientation  Lower-left (um)                             Pins face
=====================  ===========  ==========================================  ======================
``u_history``          MX           (f, 0)                                      classifier above
``u_stream_table``     MX           (e, 0)                                      classifier above
``u_bank2``            MX           (f, 191.34 + south band)                    spine
``u_bank3``            MX           (e, same)                                   spine
``u_bank0``            R0           (f, bank 2 top + spine)                     spine
``u_bank1``            R0           (e, same)                                   spine
``u_copy_desc``        MX           (e, bank 1 top + 20)                        queue logic above
``u_cell_link``        MX           (copy descriptors right edge + 40, same)    queue logic above
``u_gate_list``        R0           (f, H - 385.37)                             gate engines below
=====================  ===========  ==========================================  ======================

The south band is held at 100 um. The spine and the north band take the rest of the
height in the ratio that gives the north, spine and south bands equal utilization, by a
count of each unit's cells that the floorplan script makes on the synthesized netlist.
The keep-out spans the north-east 300 x 300 um of the core, and no macro reaches it. On
the frozen core (2,429.28 x 2,430.54 um) run 009 has flanks of 334.66 um (west) and
274.66 um (east), channels of 251 um, a spine of 521.57 um and a band of 559.34 um
between bank 0 and the gate lists. The MACs sit as follows, each in a placement region
beside its pads.

=====  ===========================================================
MAC    Place
=====  ===========================================================
0, 7   West flank, north pocket and beside bank 0
1      North region, above the queue logic, west of the keep-out
2, 3   East flank, below the keep-out and beside bank 3
4      South-east corner, east of the stream table
5, 6   West flank, south pocket and beside bank 2
=====  ===========================================================

11.4 Outline derivation
-----------------------

Utilization is measured on the placed design after the scan swap and before the clock
tree and repair. It is the standard-cell area (fill, taps and decap aside) over the core
area less macros, halos and keep-out, and it must be 53%. The core side s therefore
follows from the cell area S, with every flop counted as a scan flop
(``sg13g2_sdfrbp``):

    0.53 x (s^2 - M - H - K) = S, so s = sqrt(S / 0.53 + M + H + K),

where M is the macro area, H the halo area inside the core (overlaps counted once) and K
the keep-out. The figures at the starting positions are listed below.

====================================================  ==============
Term                                                  Area (um2)
====================================================  ==============
Core, 2,100 x 2,100                                   4,410,000
Macros M (four banks, gate lists and four others)     1,674,895
Halos H, 20 um, inside the core                       286,563
Keep-out K, 300 x 300                                 90,000
Free area                                             2,358,543
Standard cells at 53%                                 1,250,028
====================================================  ==============

The first estimate of 2,100 um therefore holds 1.25 mm2 of standard cells, an average of
39 um2 a cell at 32,000 cells. The die is the core plus 35 um to the pad ring, 180 um of
pad and 140 um of bond pad and seal-ring offset on each side, 2,100 + 2 x 355 = 2,810 um.

The synthesized design holds more area than this estimate (section 14), and the flow
computes the outline from the placed cell area of each run with the formula above. Run
002 gave a core of 2,411.0 x 2,411.6 um and a die of 3,122 um at 53.0% utilization.

11.5 Outline at RTL freeze
--------------------------

The RTL is frozen at commit 1f4c23b (section 16). Its placed standard-cell area after
the scan swap is 2,039,304 um2 (run 006), and the formula above gives a side of
2,428.8 um. Snapped to the rows and sites, the core is 2,429.28 x 2,430.54 um with its
lower left corner at (355.20, 355.32) um, and the die is 3,141 x 3,141 um, an area of
9,865,881 um2 (9.87 mm2). This outline is fixed.

The flow takes these figures as given (``core_outline`` and ``die_side`` in the floorplan
settings) and no longer derives them from the cell area. The floorplan stage reports the
utilization of each run against the 53% target, and the floorplan check fails a layout
whose core or die differs from the frozen outline by more than 0.01 um.

12 Power grid and IR budget
===========================

The core ring is on TopMetal1 and TopMetal2, with TopMetal1 vertical straps, TopMetal2
horizontal straps and Metal1 followpins. The straps are 6 um wide. The TopMetal2 straps
of each net are 75.6 um (20 rows) apart, and the TopMetal1 straps 151.2 um. Each
TopMetal1 strap joins the Metal1 rails through via stacks in every row, which close its
width to vertical wires on Metal2 to Metal4, so the wider pitch leaves those tracks to
the channels and flanks beside the banks, through which every north-south wire passes.
In run 007, at 75.6 um, a sixth of the vertical tracks lay under the stacks, and the
drop was a tenth of its budget. A macro grid of horizontal Metal5 straps crosses
the vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) of every SRAM. These
straps take Metal5 tracks from the buses over the macros, so they are kept to what the
macros' supply pins need. One core VDD and VSS pad pair on each side feeds the ring, and
three IO supply pairs feed the pad ring.

Static IR drop must stay within 3% per rail, 0.03 x 1.2 V = 36 mV on VDD and 36 mV on
VSS. The chip is flat, so the whole budget belongs to its one level. The drop is
analysed with the activity of the testbench's sustained workload, and the sign-off run
record gives the figure. Current density is held to the technology LEF's
DCCURRENTDENSITY by the project's own script. The chip carries seal ring and fill.

12.1 Metal fill and timing
--------------------------

The density fill is drawn into the streamed GDS after routing, outside the cells. The
sign-off extracts its parasitics from the final DEF, which holds no fill, so its slack
leaves the fill out. The fill cannot reach that extraction through the DEF. A FILLS
section is read but not extracted. With all 2,708,197 metal fill shapes of the run 007
layout in it, the parasitics and every slack were unchanged. OpenROAD's own fill command
writes the same kind of shapes. A special net is extracted only as a supply net, and then
as grounded metal, while a supply net of loose shapes would fail the grid, routing and LVS
checks.

The fill is therefore timed by the project's own check (``make fill-timing``). It writes
the metal fill of the final GDS into a copy of the final DEF as a special ground net,
extracts it with the kit's OpenRCX rules at their nominal corner, and scales capacitance
by 1.12 at the slow and 0.88 at the fast corner, as the sign-off does. Both modes are then
timed at each corner with the committed SDC, and any negative setup or hold slack fails
the check. Grounded fill loads a wire more than the real floating fill does, so the setup
figures bound the fill's cost from above. The sign-off's own slack check, run on the same
ground-net DEF, gave the same figures.

The capacitance that each layer's fill adds to the signal nets of the run 007 layout is
listed below (``make fill-capacitance``, nominal corner). Fill on one layer also loads the
wires on the layers above and below it, and the shares do not add up, because fill on one
layer screens the next. Without fill the signal nets total 1,411 pF.

=============  ==========  =======  ================  ==========================
Fill layer     Added pF    Share    Nets affected     fF/mm of wire on its layer
=============  ==========  =======  ================  ==========================
Metal1         2.2         0.15%    4,321             no signal wire
Metal2         19.4        1.37%    95,033            12.3
Metal3         27.7        1.96%    82,396            10.4
Metal4         36.5        2.59%    98,087            15.9
Metal5         36.8        2.61%    85,457            16.3
TopMetal1, 2   22.8        1.62%    105,460           no signal wire
All            137.6       9.75%    114,897
=============  ==========  =======  ================  ==========================

The worst slack with the fill is listed below, beside the sign-off's slack without it,
both on the run 007 layout. The fill costs 0.26 ns of setup at the slow corner and 5 ps of
hold at the fast one, and every mode keeps positive slack at every corner.

=====  ================  ==========  =========  ===================  ==================
Mode   Corner            Setup (ns)  Hold (ns)  Setup, no fill (ns)  Hold, no fill (ns)
=====  ================  ==========  =========  ===================  ==================
func   slow_1p08V_125C   0.648       0.326      0.908                0.340
func   typ_1p20V_25C     2.803       0.186      2.718                0.200
func   fast_1p32V_m40C   3.132       0.106      3.079                0.111
shift  slow_1p08V_125C   1.436       0.308      1.648                0.328
shift  typ_1p20V_25C     4.569       0.186      4.700                0.200
shift  fast_1p32V_m40C   6.210       0.106      6.294                0.111
=====  ================  ==========  =========  ===================  ==================

13 Test
=======

Flops are mux-D scan flops (``sg13g2_sdfrbp``). They are swapped in after the floorplan
and stitched by location after global placement into eight balanced chains. Chain N
covers the region nearest port N, enters on ``rmiiN_rxd[0]`` and leaves on
``rmiiN_txd[0]`` when ``test_mode`` is 1, and no chain ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1``, with their test enable driven by ``scan_en``.
The chain length follows from the flop count of the first synthesis. The modes are
listed below.

=========  ===========  =========  ============================================
Mode       test_mode    scan_en    Clocks
=========  ===========  =========  ============================================
func       0            0          ``clk_core`` 10 ns, ``ref_clk`` 20 ns,
                                   ``spi_sck`` 50 ns
shift      1            1          ``clk_core`` 40 ns on every flop
=========  ===========  =========  ============================================

In test mode the reset synchronizers are bypassed, so ``rst_n`` reaches every flop
directly. The SRAMs are not covered by scan, and their BIST is tied inactive. A project
script simulates a shift through every chain.

14 Cell budget
==============

The plan estimated about 38,000 cells at ``NUM_TC`` = 8, with about 1,300 cells for each
traffic class, and set ``NUM_TC`` to the value from 4 to 8 that comes nearest 32,000
cells. The first synthesis (run 001) gave far more, as listed below. Logic cells leave
out buffers and ties.

======  =================================  ======  ===========
NUM_TC  Logic cells, first synthesis       Flops   Cell area
======  =================================  ======  ===========
4       113,657                            21,772  1.96 mm2
8       131,095                            23,120  2.18 mm2
======  =================================  ======  ===========

No value comes near 32,000, and each traffic class costs about 4,400 cells, mostly in the
queue manager's head registers and the gate engines. ``NUM_TC`` is therefore set to 4,
the value nearest the plan, and the planned size is corrected to the measured one. The
wide register banks were then put behind clock gates, because the kit has no flip-flop
with an enable and each loaded bit had cost a multiplexer. No function was removed. Run
002 gave 82,071 logic cells and 21,647 flops at ``NUM_TC`` = 4, which lies within the
sign-off ceiling of 1.5 times the locked 64,000. The largest units at that point are
listed below (synthesis of each unit alone).

===============================================  ===============
Unit                                             Cells
===============================================  ===============
Eight ``port_ingress`` and ``port_egress``       about 16,000
Crossbar, arbiters and bank interfaces           about 7,200
``csr_block``                                    about 7,300
Eight MACs with FIFOs                            about 8,400
``queue_manager``, ``eligibility``               see run 002
Gate engines and time of day                     see run 002
===============================================  ===============

The timing pass that followed registered the gate engine's walk step and the queue
manager's oversize test, which added about 2,500 cells. The frozen RTL gives 87,451
cells in the synthesized netlist as the sign-off command counts them (run 006), within
the ceiling of 96,000.

15 Protocol models
==================

Sequence recovery and the cell lifetime (descriptor reservation, allocation, linking,
copies, reference counts, the splice free of a dropped frame and the per-port drain) are
model-checked in Murphi before their RTL is written. The message model covers two ports,
two streams and four cells, with overlapping twins and a bad first copy. The pipeline
model follows the history, reference-count and queue-head pipelines cycle by cycle, with
their bypasses and the SPI and aging slots. Both check ownership, data, order and
deadlock, and each counterexample becomes a testbench case. The models, their runs, what
they leave out and the decisions that they forced are described in the Sangay-TSN
protocol models document.

16 RTL freeze
=============

The RTL is frozen at commit 1f4c23b. The routed chip of run 006, built from it, meets
setup and hold in both modes at every corner, and its crossings, equivalence and
structure pass in the sign-off run. From the freeze on, a change to rtl/ needs a
reason from a sign-off or run report, a design review finding or a failing test, and
its commit names that reason.

One such change followed. The case fifo_hold resets a port while frames to it still end
on three other ports. In the frozen RTL a link into the draining port waited for the
drain's handoff register, which the drain's own pops always won, so the serial link
engine stood still for microseconds, port 0's receive FIFO overflowed and a good frame
was lost, against section 2.5. The queue manager now queues such a link like any other,
and the drain takes it (section 6.5). The outline of section 11.5 is unchanged.
