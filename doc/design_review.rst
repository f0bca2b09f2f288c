=========================
Sangay-TSN design review
=========================

1 Findings
==========

The plan of Sangay-TSN, which the Sangay-TSN specification now holds, was reviewed
before any design work against the requirements alone, by working concrete cases through
it and recomputing its budgets. The plan was then fixed, and the fixed plan was reviewed
again. Rows 1 to 19 hold the first review (serious 1 to 9, minor 10 to 15, and four
points raised and not changed), and rows 20 to 25 the second. Row 26 is a fault of the
specification that a testbench run found later.

The table below gives each failing case, its severity, the fix or the reason for none,
and what covers it. Testbench runs are named by their ``+test`` value in
``tb/sangay_tb.sv``. The message model and the pipeline model are the protocol models
of the Sangay-TSN specification, section 15.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Stream 37, sequence 500. Copy A marks 500 at its header, copy B on another port
       finds it marked and is dropped, then A ends with a bad FCS. No copy leaves the
       chip.
     - Serious
     - Each port keeps an in-flight record, and a copy is decided at its own end of
       frame. Refined by rows 21 and 22.
     - twins, message model
   * - 2
     - Eight 12.5 us entries with class 0 open in all. With one entry prefetched only
       25 us is visible, so a 1,522-byte frame never fits. After a swap, released
       class 7 copies can overrun the new list's class 0 window.
     - Serious
     - A lookahead per port keeps each class's next close time, across the change time
       into the pending list. A class open in every entry never closes. A minimum entry
       length is specified. Refined by row 23.
     - gates
   * - 3
     - Queue (3, class 5) holds D1 to D3. After D1 is released, D2's length is only in
       the descriptor memory, so checks run every 2 cycles. A link and a release in one
       cycle lose a copy of a one-copy queue.
     - Serious
     - ``queue_manager`` alone owns the queues. Each keeps its head and the copy after
       it in registers, refilled by one read per release, and a link into a short queue
       goes into the registers. About 2,500 cells more.
     - workload, pipeline model
   * - 4
     - ``spi_cs_n`` rises 5 ns after the last edge and its reset clears the request
       before the core samples it. A toggle reset to 0 makes a phantom write. After a
       chip reset the first two bits are lost to the SCK reset synchronizer.
     - Serious
     - Chip select clears only the bit counter and shift register. The toggle and held
       fields are reset by the chip reset alone, with no SCK edge needed. The core
       copies them on the synchronized toggle.
     - spi, resets
   * - 5
     - Seven-way 64-byte frames with closed gates use all 512 descriptors after 73
       frames, with 439 cells free. Frame 74 ends good with no descriptor and no
       defined action.
     - Serious
     - One descriptor per egress port is reserved by count at the header. A port that
       finds none leaves the mask and is counted, an empty mask drops the frame, and
       every drop returns its reservation.
     - multicast
   * - 6
     - Frame F (cells 40 to 42, count 2) is queued for ports 2 and 5. A reset of port 5
       frees the cells, another frame takes them, and port 2 sends its bytes under F.
       A reset in mid copy leaks cells.
     - Serious
     - The reset walks each of the port's copies through the normal decrement, and ends
       an ingress frame as bad. A status bit shows the drain. Refined by row 25.
     - port_reset
   * - 7
     - The north region would run at 75% and the spine at 65 to 80% while the south
       holds 20%. Blocks of this kind routed at 68% and failed at 74%.
     - Serious
     - Banks 2 and 3 moved down 200 um, banks 0 and 1 with the descriptor and link
       memories down 120 um. The region count is repeated after the first synthesis
       until no region exceeds about 60%.
     - floorplan check, first placement run record
   * - 8
     - A scan flop adds 16 to 20 um2 a flop, so an outline sized at 53% from plain
       flops reads 56 to 59% once placed.
     - Serious
     - Utilization is measured after the scan swap and before the clock tree, and the
       outline is sized with every flop counted as a scan flop.
     - floorplan check
   * - 9
     - Eight engines giving every class an open bit and a 24-bit time left need 1,600
       wires, against about 1,140 tracks through the band and the west flank.
     - Serious
     - The class is announced a cycle ahead and each engine returns one registered
       {open, time left}, about 200 wires in all.
     - first placement run record, and run 013, where no eligibility net crosses the
       tightest row
   * - 10
     - The history update row ended at the SRAM input, so it wrote at edge e+2, the edge
       of the next read.
     - Minor
     - The row ends at the write register, written at e+3.
     - history, pipeline model
   * - 11
     - Back-to-back recovery fills every history slot, and an SPI write granted in an
       idle slot is overwritten by a frame already in the pipeline.
     - Minor
     - A free slot, or one in 16 after waiting 16 cycles. SPI history writes pass the
       update stage with their handle in the bypass compare.
     - history
   * - 12
     - With the derate and the scan-flop setup the bank output path has 1.50 ns and
       the gate-list path 1.36 ns, not 1.8 ns.
     - Minor
     - Budget table corrected. The capture registers stay bare.
     - first placement run record
   * - 13
     - At the fast corner the SRAM inputs need about 0.40 ns of hold against 0.15 ns of
       clock-to-output from an adjacent register.
     - Minor
     - 300 to 500 delay cells budgeted.
     - sign-off hold at the fast corner
   * - 14
     - ``sg13g2_IOPadOut16mA`` is limited to 2.1 pF at the slow corner, below the
       10 pF board load.
     - Minor
     - The pad pins are listed as macro pins held to their tables' range.
     - sign-off electrical check
   * - 15
     - Port 0's pads faced the gate lists and port 5's the history.
     - Minor
     - A MAC placement table, and supply pads in front of macros and the keep-out.
     - floorplan check (pin sides), pad list
   * - 16
     - A cell ceiling of 64,000 against the planned 32,000.
     - Not changed
     - Synthesis settings alone move the count by half. The size is held by ``NUM_TC``
       and the count reported at each synthesis.
     - synthesis run record
   * - 17
     - No crossings in the locked limits.
     - Not changed
     - Crossings follow the implementation. The project's sign-off configuration lists
       ``pps_in``, ``mdio`` and ``rst_n`` with the FIFO, SPI and per-port reset
       crossings.
     - sign-off crossing check
   * - 18
     - ``scan_en`` is held in both modes.
     - Not changed
     - It holds 0 in ``func`` and 1 in ``shift``, so no single value fits every mode,
       and the clock muxes are selected by ``test_mode`` alone.
     - sign-off timing in both modes
   * - 19
     - The fast-corner library names differ between views.
     - Not changed
     - The SRAM fast view is at -55 C and the pad views carry the IO supply in their
       names, so the sign-off configuration names these libraries.
     - sign-off at the fast corner
   * - 20
     - A 1,500-byte frame (122 us on the wire) in a class whose longest window is 50 us
       is never released. It blocks its queue for good and then fills the buffer.
     - Serious
     - A maximum SDU per port and class (MAX_SDU). A head copy over it is drained
       through the normal decrement and counted (CNT_DROP_OVERSIZE). Software sets it
       from its own list. No derivation from the list is built.
     - gates
   * - 21
     - A bad frame that moved the recovered number at its header cannot be rolled back
       once later frames have moved the window, so a wrong sequence number stays in
       the history.
     - Serious
     - The header pass only reads. The history is written only by the end-of-frame pass
       of a good frame, so there is nothing to roll back.
     - twins, history
   * - 22
     - A good twin that ends before the bad first copy finds the sequence marked and is
       discarded, and the first copy is then dropped as bad.
     - Serious
     - The same mechanism. The first good copy to end wins, so the order of ending does
       not matter.
     - twins
   * - 23
     - The lookahead covers one maximum frame, but the check of a second released copy
       needs the rest of the first frame and its own, up to 249 us.
     - Serious
     - A horizon of 262,144 ns (two maximum frames plus the release latency), with
       TIME_MAX reported beyond it. The minimum entry length of 5,000 ns is derived from
       it.
     - gates
   * - 24
     - The committed time counts core cycles while the bytes leave on ``ref_clk``.
       Nothing corrects it, so over back-to-back frames the error adds up and a release
       can overrun its gate.
     - Serious
     - On each copy completion the committed time is reloaded with the other released
       copy's duration plus START_ALLOWANCE (256 cycles).
     - gates
   * - 25
     - Several ports reset together with the buffer full of seven-way multicast need
       3,584 decrements, far more than an 11 us port reset allows (the built chip takes
       up to about 430 us), so the reset ends with its drain unfinished.
     - Serious
     - The hardware holds each port in reset until its own drain is done. Software waits
       for ``drain_busy`` to clear, and its minimum pulse is 1 us.
     - port_reset, resets
   * - 26
     - One gate entry of port 2 opens two classes together, with a 300-byte copy queued in
       the higher and a 250-byte copy in the lower, both fitting. The higher class reports
       closed until its lookahead is done, so its first check counted as failed and the
       lower class's copy went first, 22 us ahead of the higher one.
     - Minor
     - A check that finds its class reported closed is not a failed check, and a lower
       class chosen behind it waits. The Sangay-TSN specification, section 7.3, states
       the rule.
     - gates (port 6: the entry that opens every class sends a class 3 copy
       ahead of a class 2 copy queued before it)
