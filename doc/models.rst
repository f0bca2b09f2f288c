=====================================================
Sangay-TSN protocol models
=====================================================

1 Models
========

Sequence recovery and the cell lifetime are checked in two Murphi models
before their RTL is written. ``models/recovery_messages.m`` follows the
requests and acknowledges between ``port_ingress``, ``classifier``,
``seq_recovery``, ``buffer_manager``, ``queue_manager`` and ``port_egress``.
``models/pipelines.m`` follows the history, cell-link and copy-descriptor
pipelines clock edge by clock edge, with their tables. ``make model`` builds
each model with the Rumur model checker (Debian package ``rumur``), compiles
the generated verifier with ``cc -O2 -mcx16`` and runs it on two threads. The
target fails on an error, on a cover that was never reached, on a crash and
on a run longer than 600 s.

2 Message model
===============

2.1 Scope
---------

The model holds two ports, two streams, four cells and two copy
descriptors, which is the smallest size at which two frames compete for
cells, for descriptors and for the history of one stream. Each port has its
own ``port_ingress`` and ``port_egress``. A frame is one or two cells long.
Every request is held until its acknowledge, and each unit serves a request
in one atomic step that may come at any time after the request. An
acknowledge that the requesting unit's state does not expect is an error.
The following behaviour is covered.

* The header pass reads the history and writes nothing. The end-of-frame
  pass of a good frame reads, tests and writes it. A bad frame never touches
  the history.
* ``classifier`` reserves one descriptor for each egress port by count and
  removes the highest-numbered ports while the count is short. A frame left
  with no port is dropped before storage.
* ``buffer_manager`` takes cells from the LIFO free list, sets the reference
  count to the number of copies and links each cell to the one before. A
  dropped frame returns its chain in one splice.
* ``queue_manager`` links one descriptor per copy at a good end of frame,
  returns the reservation of a frame dropped after its header, and releases
  copies to ``port_egress``.
* ``port_egress`` reads the next field of each cell and then decrements the
  cell. The decrement that reaches zero pushes the cell on the free list.
* A per-port reset marks a frame still arriving on the port as bad, removes
  the port from the masks of new frames and drains its queued and released
  copies through the normal decrement. The reset is held until the port's
  queues are empty and its ``port_egress`` is idle.
* Overlapping twins of one sequence on the two ports, with either copy bad
  and in both orders of ending.

2.2 Properties
--------------

The checks below are evaluated in every reachable state or at every step.

.. list-table:: Message model checks
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Check
   * - Ownership
     - A cell is free or owned, never both. A free cell has no holder, an
       owned cell has at least one, and the reference count of a linked
       cell equals the number of copies that still owe its decrement. The
       free list from its head holds exactly the free cells. Every
       descriptor is free, reserved or queued.
   * - Data
     - Every queued or released copy reads only cells of its own frame, and
       each next field that ``port_egress`` reads names the frame's
       following cell.
   * - Order
     - No sequence of a stream is accepted twice. A duplicate verdict at
       either pass is given only for a sequence that a copy has already
       delivered, so the first good copy to end wins.
   * - Messages
     - An acknowledge reaches only a unit in the state that waits for it.
       No unit raises a request while it holds another.
   * - Deadlock
     - Some rule is enabled in every state, and from every state the chip
       can return to empty (every cell and descriptor free, every unit
       idle).

Thirteen covers make sure that the interesting cases are reached. They
include a copy that ends bad while its overlapping twin is stored and not
yet accepted, a copy that ends bad after its twin was accepted, an
overlapping twin freed at its end-of-frame pass, a duplicate dropped at the
header pass, a reservation that removes a port, an allocation that fails, a
two-cell splice, a decrement of a cell that two copies hold, a reset that
cuts a frame in storage or finds a copy half sent, and a drain of a copy
whose cells another port still holds.

2.3 Run
-------

The run below was made with ``make -f models/model.mk model`` on
2026-12-24, two threads.

.. list-table:: Message model run
   :header-rows: 1

   * - States
     - Rules fired
     - Time
     - Result
   * - 2,814,254
     - 13,919,461
     - 148 s
     - No error found, all covers reached

2.4 Left out
------------

The model was cut down to stay within five minutes. It leaves out the
following.

* Only port 1 can be reset, so a reset of port 0, and of both ports at
  once, is not explored in ``make model``. A run of the same model with both
  ports resettable found no error, but it took 794 s for 15,526,788 states.
* A port holds one released copy instead of two.
* A frame may also be sent on its own ingress port, so that one frame has
  two copies with two ports. This adds behaviour that the chip does not
  have and removes none.
* Sequence numbers are 0 and 1 and the window is two wide, so the rogue
  verdict is not reachable here. Every stream starts with ``take_any`` set,
  and aging and SPI history writes are left to the pipeline model.
* The pipelines inside ``seq_recovery`` and ``buffer_manager`` are one step
  each here. The classifier's header check and reservation are one step.
* Traffic classes, gates, eligibility, the maximum SDU, frame bytes, the
  crossbar and the free-list initialisation are not modelled.

3 Pipeline model
================

3.1 Scope
---------

The model starts in one of four units and explores each alone, because the
units share no state and their product would only multiply the states. One
rule firing is one clock edge.

.. list-table:: Pipeline model units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - History data
     - Two handles of a history word with the acceptance rule of sequence
       recovery. Reads are issued on even edges, the SRAM output is
       registered at the odd edge through the bypass of the write register,
       the update loads the write register at the next even edge and the
       SRAM writes it at the following odd edge. Header passes, end-of-frame
       passes, SPI reads, SPI writes through the update stage and aging
       steps may take any slot, which covers every order the arbitration
       can produce.
   * - History slots
     - The arbitration alone. A service (SPI or aging) takes a free slot, or
       any slot once it has waited 16 cycles, SPI first. Header passes go
       before end-of-frame passes.
   * - Cell links
     - Two cells with the same slot pipeline and bypass. Allocation sets the
       reference count, each copy decrements it, and the walk reads the
       word.
   * - Queue
     - One port with two classes and four descriptors. Each queue keeps its
       head and second copy in registers, a tail pointer and a count. The
       copy-descriptor memory has one access per edge and one edge of read
       latency into the head or second register. The free list is threaded
       through the descriptor words. A release may come in any edge in
       which the head is valid and the port holds fewer than two released
       copies, and a link in any edge.

3.2 Properties
--------------

The checks below are evaluated at every edge.

.. list-table:: Pipeline model checks
   :header-rows: 1
   :widths: 15 85

   * - Kind
     - Check
   * - Data
     - Each operation of the history and cell-link pipelines sees the word
       that a sequential reference, updated in grant order, holds for it.
       An idle pipeline holds the reference in its SRAM. Each release hands
       out the copy that the queue's reference order names.
   * - Ownership
     - Every descriptor is on the free list, being linked, queued or being
       returned, and the free list from its head holds exactly the free
       descriptors. No unwritten word is ever read.
   * - Service
     - An SPI access or aging step waits no more than 20 cycles for its
       slot, and an SPI write is never overwritten by a frame already in the
       pipeline.
   * - Throughput
     - The head register of a queue that holds a copy is valid, except in
       the edge after three releases on that queue back to back.
   * - Deadlock
     - Some rule is enabled in every state, and every link request can
       complete while returned descriptors reach the free list.

Fifteen covers make sure that back-to-back operations on one handle or cell,
SPI writes next to frames, forced service slots, bursts of three releases,
links behind the tail, links in the cycle of a release and links that wait
for a returned descriptor are reached.

3.3 Run
-------

The run below was made with ``make -f models/model.mk model`` on
2026-12-24, two threads. The split by unit comes from runs with a single
start state.

.. list-table:: Pipeline model run
   :header-rows: 1

   * - Unit
     - States
   * - History data
     - 50,167
   * - History slots
     - 2,780
   * - Cell links
     - 153
   * - Queue
     - 418,888
   * - Whole model
     - 471,988 states, 2,214,616 rules fired, 36 s, no error found, all
       covers reached

3.4 Left out
------------

The pipeline model leaves out the following.

* The history word is reduced to a sequence number modulo 4, a window of
  two bits and an age that sets ``take_any`` at its second step instead of
  its sixteenth. The SPI writes one of two words.
* The history data unit and the slot unit are separate, so the wait
  counters are never combined with the word values.
* The cell-link unit checks the reference count only. The next field and
  the cell free list are checked in the message model.
* The queue unit has one port, two classes and four descriptors. The
  release slots of the port are freed by a ``copy_done`` that may come at
  any edge, which is earlier than any real copy. Eligibility's choice of
  the candidate one cycle ahead is not modelled.

4 Decisions
===========

The models could only be written, or only passed, with the decisions below.
Each one must hold in the specification and the RTL.

.. list-table:: Decisions forced by the models
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Decision
   * - 1
     - ``classifier`` reserves descriptors only after the header check has
       accepted the frame, so a rejected header holds no reservation and
       needs no return path.
   * - 2
     - ``buffer_manager`` knows the number of cells in the chain of a
       dropped frame, either from the free request or by counting each
       port's allocations since its first cell. The splice alone does not
       give the count that its free-cell register and its empty test need.
   * - 3
     - A per-port reset clears neither ``port_ingress`` nor ``port_egress``.
       A request that a unit holds is completed. A frame still arriving is
       marked bad and ends as bad at its next step. A frame whose
       end-of-frame pass has started was received whole and completes
       normally.
   * - 4
     - The reset is held until the port's queues are empty and its
       ``port_egress`` is idle, including copies linked to the port after
       the reset began. A frame that ``port_ingress`` is still freeing may
       finish after the reset ends.
   * - 5
     - ``port_egress`` reads a cell's next field before it decrements that
       cell, because the decrement that reaches zero overwrites the field.
   * - 6
     - The history and cell-link pipelines clear the valid bit of the write
       register in a slot that does not write. The bypass compares the
       address of the read registered at the odd edge with the write
       register that the SRAM writes at that same edge.
   * - 7
     - An SPI history write passes through the update stage and the write
       register. When SPI and aging have both waited 16 cycles, SPI takes
       the slot first.
   * - 8
     - A link into a queue goes into the head or second register when the
       queue holds fewer than two copies after any release in the same
       cycle. Only a queue that still holds two or more copies gets a write
       behind its tail.
   * - 9
     - Refill data goes into the head register when the head is empty and
       into the second register otherwise. The refill address comes from a
       per-queue register that holds the descriptor of the last copy loaded
       into the head or second register, never from read data arriving in
       the same cycle.
   * - 10
     - The copy-descriptor memory serves, in this order, a refill read, a
       free-list pop, a write behind a tail and the return of a released
       descriptor. A returned descriptor is not written onto the free list
       while a pop is reading the old free head.
   * - 11
     - After three releases on one queue back to back, its head register is
       empty for one cycle. ``eligibility`` chooses a queue only from the
       registered head and second valid flags, and a drain in
       ``queue_manager`` waits for a valid head.

5 Counterexamples
=================

The counterexamples below were found in the intended design before the
decisions above were taken.

.. list-table:: Counterexamples in the intended design
   :header-rows: 1
   :widths: 25 45 30

   * - Name
     - Trace
     - Fixed by
   * - Reservation before the check
     - A frame on port 0 reserves a descriptor at its header and is then
       rejected as a duplicate. No return path exists, so the descriptor
       is lost.
     - Decision 1
   * - Reset clears the ingress
     - Port 1 is reset while its frame holds an accepted header. The frame's
       reservation and request vanish, and the descriptor never returns.
     - Decision 3
   * - Link counted before the release
     - A queue holds two copies. A link completes in the cycle of a
       release and, counted before the release, is written behind the
       tail. The second register stays empty, and the next release finds
       no head.
     - Decision 8
   * - Refill address lost
     - A queue holds four copies and three are released back to back. The
       refill of the fourth copy needs the descriptor of the third, which
       has left the registers, so the head stays empty.
     - Decision 9
   * - Burst of three releases
     - With decision 9, the head of a queue with four copies is still empty
       for one cycle after three releases back to back.
     - Decision 11

6 Testbench cases
=================

6.1 Cases
---------

Each counterexample, and each hazard that a check above guards, becomes a
testbench case. The stream in each case has recovery enabled, starts with
``take_any`` set and has ports 2 and 5 in its egress mask unless the case
says otherwise.

.. list-table:: Testbench cases from the models
   :header-rows: 1
   :widths: 18 47 35

   * - Name
     - Stimulus
     - Expected outcome
   * - twin_bad_first_ends_first
     - Sequence 500 arrives on port 0 (1,000 bytes, bad FCS). Its twin
       arrives on port 1 (1,000 bytes, good) 3 us later, overlapping.
     - Port 0 counts one bad frame and frees its cells. The twin is
       accepted at its end and sent once on ports 2 and 5. No duplicate is
       counted.
   * - twin_bad_first_ends_last
     - Sequence 501 arrives on port 0 (1,500 bytes, bad FCS). Its twin
       arrives on port 1 (200 bytes, good) 3 us later and ends first.
     - The twin is accepted and sent once on ports 2 and 5. Port 0 counts
       one bad frame. Free cells return to 512 after the sends.
   * - twin_both_good
     - Sequence 502 arrives good on ports 0 and 1, overlapping.
     - The copy that ends first is sent once. The other is stored, freed
       at its end and counted as a duplicate on its port.
   * - duplicate_at_header
     - Sequence 503 arrives good on port 0, and its twin starts on port 1
       after the first copy has ended.
     - The twin is counted as a duplicate and takes no cell. Free cells do
       not drop while it arrives.
   * - reservation_short
     - Gates of ports 2 and 5 are closed and queues are filled until one
       free descriptor is left. A frame for ports 2 and 5 arrives, then a
       duplicate, then a frame for port 2.
     - Port 5 is removed from the first frame's mask and counted, and the
       frame is queued for port 2 only. The duplicate leaves the free
       descriptor count unchanged. The last frame is dropped before storage
       and counted.
   * - allocation_fails
     - With few free cells, a 1,500-byte frame arrives for ports 2 and 5.
     - The frame is counted as a buffer drop. Free cells and free
       descriptors return to their values before the frame.
   * - reset_multicast_held
     - A three-cell frame is queued for ports 2 and 5 with port 2's gate
       closed, and port 5 is reset while its copy is half sent.
     - Port 5's copy is drained and ``drain_busy`` falls afterwards. Port 2
       later sends the whole frame unchanged. Free cells return to 512.
   * - reset_cuts_ingress
     - Port 0 is reset while it receives a frame that has stored two cells,
       and again just after the last byte of a good frame.
     - The cut frame is dropped without a count, as the interface
       specifies for a frame cut by a reset of its port, and its cells and
       reservation return. The complete frame is forwarded.
   * - reset_link_during_drain
     - A frame from port 0 for port 5 is classified, port 5 is reset, and
       the frame then ends good.
     - The copy is queued to port 5 and drained, and port 5 stays in reset
       until the drain is done.
   * - decrement_back_to_back
     - A one-cell frame for ports 2 and 5 is released on both ports so
       that both copies end the cell within two cycles.
     - The cell is freed exactly once and free cells return to 512. The
       next frame that takes the cell is sent unchanged.
   * - history_back_to_back
     - Two good frames of one stream (sequences 600 and 601) end on ports 0
       and 1 two cycles apart, then a copy of 600 starts a header.
     - Both frames are accepted, the copy of 600 is a duplicate, and the
       history word read by SPI shows 601 with the bits of 600 and 601
       set. The minimum recovery gap reads 2.
   * - spi_write_in_burst
     - During a back-to-back burst of frames on one stream, SPI writes that
       stream's history word with ``take_any`` set.
     - The frames before the write are decided on the old word and those
       after it on the written word. A later SPI read returns the result
       of applying them in that order.
   * - queue_link_with_release
     - Queue (port 2, class 3) holds two copies. A third copy is linked in
       the cycle in which the head is released, and the next release
       follows one cycle later.
     - Both releases take one cycle each and the copies leave in link
       order.
   * - queue_burst_of_three
     - Queue (port 2, class 3) holds four copies whose length exceeds the
       class's maximum SDU, so that they are drained back to back.
     - The copies leave in link order and every descriptor returns. The
       head valid flag is low for at most one cycle, after the third
       release.
   * - descriptor_return_and_pop
     - The free descriptors are used up with one copy queued. The copy is
       released in the cycle in which a new link waits for a descriptor.
     - The link completes with the returned descriptor and the free
       descriptor count returns to 512 when the queues are empty.

6.2 Coverage in the testbench
-----------------------------

The cases are generated by the reference model's case writer and run as the
testbench runs named below. A run checks every frame that the chip sends
against the model, fails on any frame that the model does not expect, and
compares the counters and registers that it reads with the model's values.
Ports, lengths and sequence numbers differ from the stimulus above where the
run's other steps need them. Several cases need two events in one clock
cycle, which the pins cannot place, and the table says so. Two of them are
placed instead by a testbench of ``queue_manager`` alone
(``tb/queue_collision_tb.sv``, run by ``make queue-collision`` outside the
sign-off bench). It drives the unit's link, reservation and release ports as
``port_ingress``, ``classifier`` and ``eligibility`` do, keeps a reference
queue of the copies linked, and fails on a copy that leaves out of order or
is lost, on a free descriptor count other than 512 at the end, on the unit's
own assertions, and when the meeting it was written for never took place.
``make queue-collision-selftest`` runs it on a copy of the unit that lets a
link into a queue in the cycle of its release, and that copy must fail.

.. list-table:: Testbench coverage of the model cases
   :header-rows: 1
   :widths: 18 11 15 56

   * - Name
     - Run
     - Outcome
     - Step and remarks
   * - twin_bad_first_ends_first
     - twins
     - Covered
     - Bad first copy ends first. Sequence 100, 200-byte copies on ports 0
       and 2 (3 us apart) for port 4. The twin is sent once, and the bad
       and duplicate counts and the free cells are read against the model.
   * - twin_bad_first_ends_last
     - twins
     - Covered
     - Bad first copy, lengthened, ends after the good second copy.
       Sequence 101, with 150 bytes after the first copy's FCS.
   * - twin_both_good
     - twins
     - Covered
     - Both good, first to end wins (sequence 102), and a shorter second
       copy that ends first and wins (sequence 103).
   * - duplicate_at_header
     - twins
     - Covered
     - Port 1 repeats sequences 103 and 98 after they were accepted, and
       both are counted as duplicates. A 200-byte late copy of sequence 102
       on port 0 finds all 512 cells free 8 us after its start.
   * - reservation_short
     - multicast
     - Covered
     - Six ports flood seven-way frames into closed classes until no
       descriptor is left. The highest ports leave the masks, each flooding
       port's CNT_DROP_NOBUF is read, and the copies sent later follow the
       model's masks. A duplicate on port 6 with no descriptor free counts
       as a duplicate, not as a buffer drop, and FREE_CELLS is unchanged.
   * - allocation_fails
     - multicast
     - Covered
     - Cells run out. 255 held copies of 65 bytes leave two cells free. A
       200-byte frame for ports 2 and 5 fails on its third cell, and both
       free counts return to 2 and 257. Then one frame on every port fails
       on its first cell, and each returns its reservation.
   * - reset_multicast_held
     - port_reset
     - Covered
     - Three frames for ports 2 and 5 are held in a closed class. Port 5 is
       reset while a 600-byte unicast copy is half sent, its shared copies
       are drained, and port 2 later sends the held frames unchanged. The
       half-sent copy is not a shared one. A later step resets ports 2 and
       5 together while both hold the same 48 cells.
   * - reset_cuts_ingress
     - port_reset
     - Covered
     - Port 5 is reset 15 us into a 400-byte frame of its own, after two
       cells are stored. CNT_RX_BAD stays 0 and the cells return.
       CNT_RX_GOOD is only bounded (1 or 2), because a frame sent as the
       reset ends may or may not be received. Port 4 is reset 1.5 us after the last bit of a good frame,
       which is forwarded and counted good. The twins run also cuts a frame
       on port 2 by clearing its enable bit.
   * - reset_link_during_drain
     - port_reset
     - Covered
     - A 300-byte frame for port 5 starts 10 us before port 5's reset and
       ends while it holds. Its copy is drained and never sent, and
       CHIP_STATUS shows the drain until it is done.
   * - decrement_back_to_back
     - workload
     - Partly covered
     - Back-to-back checks. A 60-byte frame goes to seven ports three
       times, so seven copies end the same cell a few cycles apart, and the
       frame after it takes the cell and is sent unchanged. The pins cannot
       show that two decrements fall within two cycles.
   * - history_back_to_back
     - history
     - Covered
     - Sequences 600 and 601 of stream 62 end together on ports 2 and 3.
       Both are sent, a later copy of 600 is a duplicate, HISTORY[62]
       shows 601 with window bits 0 and 1, and PERF_ELIM reads 2.
   * - spi_write_in_burst
     - history
     - Covered
     - Two trials of seven copies of three sequences, with the SPI write
       of the history word committing in the second round at a new offset
       in each trial. The sequences sent are a prefix, and the word reads
       back as written.
   * - queue_link_with_release
     - ``make queue-collision``
     - Covered in the unit
     - Queue (2, class 3) holds one, two and three copies, and a link into
       it starts in each of ten cycles around the release of its head. The link meets the release in one cycle (seen as the
       link engine on a queue popped in that cycle), waits one cycle, and
       every copy leaves in link order. In the chip bench three copies held
       on port 5 leave back to back in link order (gates run).
   * - queue_burst_of_three
     - multicast
     - Partly covered
     - Cells run out. The maximum SDU of port 6's class 1 is lowered below
       its 128 held copies, which are drained back to back. CNT_DROP_OVERSIZE
       reads 128 and every cell and descriptor returns. The gap in the head
       valid flag and the order of drained copies are not visible at the
       pins.
   * - descriptor_return_and_pop
     - ``make queue-collision``
     - Covered in the unit
     - After every descriptor has been taken once, one queue holds all 512
       reservations. A release lets one more link be reserved, and a second
       release, placed in each of seven cycles after the first, returns a
       descriptor while that link waits for one. The links complete, the
       copies leave in link order and the count returns to 512. The unit
       hands out a returned descriptor no earlier than the cycle after its
       return, so the pop itself never falls in the cycle of the return.
       In the chip bench the multicast run uses up every descriptor, and
       later links take descriptors from the free list that the drains
       built.
