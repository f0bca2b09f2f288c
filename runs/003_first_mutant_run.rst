=========================
Run 003: first mutant run
=========================

1 What was run
==============

The sign-off command's mutant check was run once on commit f536d96, the first commit on
which every testbench run passes (``signoff run --only lock,design,bench,mutants``, 10
jobs, 9 minutes 43 seconds). It draws 30 mutants over all modules and 20 more in control
logic, and a mutant is caught when a testbench run fails or hangs.

2 Results
=========

The counts are listed below.

=============  ======  ==========  ========  =====================
Draw           Caught  Of          Share     Bar
=============  ======  ==========  ========  =====================
All modules    22      30          73.3%     85%
Control logic  12      20          60.0%     70%
=============  ======  ==========  ========  =====================

One further mutant of each draw was proved to change no output and was replaced. The
check fails, and the miss stands in the sign-off command's open items. The mutants that
were not caught are listed below, as the command printed them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 76

   * - Number
     - Draw
     - Verdict
     - Change
   * - 3
     - all
     - survived
     - ``rtl/port_ingress.sv:263: bit 0 of '(cells_granted != 5'd0) ? FRAME_FREE : FRAME_LINK' stuck at 1, in the logic of u_core.u_port[5].u_ingress.close_next (Yosys's $mux, pin Y, bit 0 of 2)``
   * - 11
     - all
     - survived
     - ``rtl/gate_engine.sv:307: u_core.u_port[5].u_gate_engine.took_idle is never reset``
   * - 12
     - all
     - equivalent
     - ``rtl/crc32.sv:31: u_core.u_port[5].u_mac.u_rx.u_crc.rst_n inverted in '!rst_n', in the logic of u_core.u_port[5].u_mac.u_rx.u_crc.u_crc_gate.enable``
   * - 16
     - all
     - survived
     - ``rtl/seq_recovery.sv:185: 'issue_kind == KIND_SPI_READ || issue_kind == KIND_SPI_WRITE || issue_kind == KIND_AGING' stuck at 1 in 'issue_valid && (issue_kind == KIND_SPI_READ || issue_kind == KIND_SPI_WRITE || issue_kind == KIND_AGING)', in the logic of u_core.u_seq_recovery.issue_background``
   * - 17
     - all
     - survived
     - ``rtl/rmii_mac.sv:67: u_core.u_port[1].u_mac.mac_alive stuck at 1``
   * - 18
     - all
     - survived
     - ``rtl/bank_arbiter.sv:85: u_core.u_crossbar.g_arbiter[0].u_arbiter.request[14] inverted in '|request', in the logic of u_core.u_crossbar.g_arbiter[0].u_arbiter.u_low_gate.enable (Yosys's $reduce_or, pin A, bit 14 of 16)``
   * - 22
     - all
     - survived
     - ``rtl/reset_sync.sv:16: u_core.u_port[7].u_mac.u_ref_reset.stage1 stuck at 1``
   * - 24
     - all
     - survived
     - ``rtl/sync_cell.sv:39: u_core.u_port[0].u_mac.u_rx_fifo.u_rd_gray_sync.stage2[0] stuck at 0 (Yosys's $aldff, pin Q, bit 0 of 4)``
   * - 28
     - all
     - survived
     - ``rtl/clock_mux.sv:12: u_core.u_port[0].u_ingress.g_entry[0].g_lane[0].u_byte_gate.clk stuck at 0 at pin A1 of u_core.u_port[2].u_mac.u_ref_clock_mux.u_cell``
   * - 92
     - control
     - survived
     - ``rtl/port_ingress.sv:255: u_core.u_port[2].u_ingress.store_ok stuck at 0 in '!store_ok', in the logic of u_core.u_port[2].u_ingress.close_ready``
   * - 93
     - control
     - survived
     - ``rtl/gate_engine.sv:746: u_core.u_port[1].u_gate_engine.clear_set inverted in 'clear_set || (restart_clear && !restart_fire)', in the logic of u_core.u_port[1].u_gate_engine.restart_clear``
   * - 94
     - control
     - equivalent
     - ``rtl/rmii_tx.sv:84: the case match for 'PREAMBLE: begin' stuck at 1, in the logic of u_core.u_port[7].u_mac.u_tx.byte_shift``
   * - 97
     - control
     - survived
     - ``rtl/eligibility.sv:187: bit 0 of a constant inverted in 'committed[p] - TIME_W'(1)', in the logic of u_core.u_eligibility.committed``
   * - 101
     - control
     - survived
     - ``rtl/queue_manager.sv:305: 'maint_port == 3'(p)' stuck at 0, in the logic of u_core.u_queue_manager.pick_any``
   * - 103
     - control
     - survived
     - ``rtl/queue_manager.sv:1018: bit 1 of a constant inverted in 'oversize_state[p] <= OVERSIZE_IDLE;', in the logic of u_core.u_queue_manager.oversize_state (Yosys's $mux, pin B, bit 1 of 2)``
   * - 106
     - control
     - survived
     - ``rtl/gate_engine.sv:681: u_core.u_port[2].u_gate_engine.step inverted as the condition of 'if (step) begin', in the logic of u_core.u_port[2].u_gate_engine.beyond_n``
   * - 108
     - control
     - survived
     - ``rtl/rmii_tx.sv:96: the case match for 'DATA: begin' inverted as the condition of 'DATA: begin', in the logic of u_core.u_port[2].u_mac.u_tx.fcs_invert``
   * - 109
     - control
     - survived
     - ``rtl/buffer_manager.sv:101: u_core.u_buffer_manager.write_phase is never reset``

3 Diagnosis
===========

Several survivors sit in logic that the runs never drive into a visible difference: the
reset of registers whose first value is overwritten before use (``write_phase``,
``took_idle``), the synchronizer and reset stages of one port's MAC, a clock-mux input
that only test mode selects, and the background-slot selection of sequence recovery,
which only changes which free slot the SPI or aging takes. Others are real gaps in the
testbench: the free-or-link choice after a frame's last cell, the committed-time
countdown, the oversize state of the queue manager, the restart of the gate engine's
lookahead, and the inverted FCS of a transmit underrun. Each needs a directed case, and
the design is not to be changed to remove any of them.

4 Tests added
=============

Each survivor was traced to the condition that shows it, and a case step was added
where the pins can see that condition. The model and the case writer were changed with
them (the header check now comes before the descriptor reservation, as the RTL does it,
and a frame that finds no cell keeps the cells it got until its end). The steps and the
survivors they answer are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Survivor
     - Step
   * - 3
     - ``port_ingress`` link after a bad frame with no cell, port 5
     - multicast, cells run out. 255 held copies use up the buffer, then a frame on every
       port fails on its first cell. The mutant never returns the reservation, and
       FREE_CELLS reads 255 free descriptors instead of 256.
   * - 92
     - ``port_ingress`` close before the last word is written, port 2
     - history, two sequences of one stream end together on ports 2 and 3. The mutant
       closes the frame a few cycles early, and PERF_ELIM reads 4 instead of 2.
   * - 97
     - ``eligibility`` committed time that never counts down, port 0
     - gates, a 200-byte copy for port 0 checked 1.5 us inside its window's close, long
       after the port's last copy. The mutant holds it for the next window.
   * - 101
     - ``queue_manager`` drain pick of queue (1, class 3)
     - multicast, port 1 is reset with a single class 3 copy and an idle
       ``port_egress``. The mutant pops the empty queue, and FREE_CELLS stays at 513
       descriptors.
   * - 106
     - ``gate_engine`` classes beyond the walk, port 2
     - gates, class 0 open in every entry of port 2's list, with class 0 copies. The
       mutant drops the class at the saved bound, and a copy leaves 7 us late.

5 Second run
============

``signoff run --only lock,design,bench,mutants`` was run again with 4 jobs after the
steps above, on the RTL of the working tree at that time, which includes the timing
edits of ``gate_engine``, ``eligibility``, ``queue_manager``, ``bank_arbiter`` and
``reset_sync``. It took 17 minutes 34 seconds on a loaded machine. The command printed
the lines below.

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   control:  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The figures before and after are listed below.

=============  ===============  ================  ==========
Draw           First run        Second run        Bar
=============  ===============  ================  ==========
All modules    22 of 30, 73.3%  22 of 30, 73.3%   85%
Control logic  12 of 20, 60.0%  16 of 20, 80.0%   70%
=============  ===============  ================  ==========

The control draw now passes. The all-modules draw still fails. Survivor 3 is caught
there, but the CRC mutant that the first run proved equivalent was undecided within its
time limit in the second run and counts as a survivor, and the rewritten gate engine
gave a new survivor (8) in place of 11.

6 Survivors left
================

No test was found for the survivors below. Each reason was checked against the
coverage report of the same cases, which lists the lines named here as never reached.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Survivor
     - Reason
   * - 8
     - ``gate_engine`` change-time compare of the walk, bit 6, port 2
     - Matters only while a swap is armed and the walk ends an entry within 64 ns of the
       change time. Port 2 never swaps while its gates run. A swap on port 2 whose
       change time is an entry end would show it, and was not added.
   * - 11
     - ``gate_engine`` ``took_idle`` without reset
     - The register takes 0 at the first clock edge while the reset holds, and the
       clock runs during every reset. Not drawn again in the second run.
   * - 13
     - ``crc32`` reset in the CRC clock-gate enable, port 5
     - Proved to change no output in the first run. Undecided in the second.
   * - 16
     - ``seq_recovery`` background issue flag
     - The forced slot needs more than 16 cycles of back-to-back decisions. Each port has
       one frame in flight, so at most eight end-of-frame passes (16 cycles) queue,
       and header passes come one at a time. The forced branches
       (``seq_recovery.sv`` lines 153 to 157) are never reached.
   * - 17
     - ``rmii_mac`` ``mac_alive`` stuck at 1, port 1
     - Differs only for about 100 ns after the MAC's reset ends. The port's queues were
       drained, a new copy must first be received whole, and the receive FIFO is empty.
   * - 18
     - ``bank_arbiter`` pointer clock enable, bank 0
     - Changes only which requester of bank 0 goes first after an idle cycle. No pin
       depends on that order, and the specification leaves it free.
   * - 22
     - ``reset_sync`` first stage stuck at 1, port 7 MAC
     - The MAC leaves reset one REF_CLK cycle early. Only a carrier rising in that 20 ns
       would show it, and the specification gives no outcome for such a frame.
   * - 24
     - receive FIFO read pointer synchronizer, bit 0 stuck at 0, port 0
     - The write side sees the FIFO full at seven entries. The core takes a byte every
       two cycles, and no run holds it off the FIFO for the 560 ns that seven bytes
       take. The overflow path (``rmii_mac.sv`` lines 120 to 132) is never reached.
   * - 28
     - scan clock input of port 2's MAC clock mux
     - Selected only with ``test_mode`` at 1. A functional run in test mode is not
       possible, because the layout puts the scan outputs on ``rmiiN_txd[0]``. The
       scan shift simulation covers the path on the netlist.
   * - 93
     - ``gate_engine`` restart clear, port 1
     - Swaps clearing and keeping restarts. With the runs' lists the sets are empty at
       every clearing restart, or the difference lasts well under 1 us. A PPS step while
       port 1's gates run would show it, and was not added.
   * - 103
     - ``queue_manager`` oversize state during a reset of port 3
     - The state reads READY for one cycle after the reset ends, when the port's queues
       are empty.
   * - 108
     - ``rmii_tx`` FCS inversion on a transmit underrun, port 2
     - ``port_egress`` always keeps the transmit FIFO fed, and a port reset resets the MAC
       itself, so no underrun occurs (``rmii_tx.sv`` line 116 is never reached).
   * - 109
     - ``buffer_manager`` ``write_phase`` without reset
     - Moves the slot phase by one cycle, which no pin shows.

The all-modules bar cannot be met with this draw by better tests alone. Seven of its
eight survivors sit in synchronizers and reset crossings (17, 22, 24), a clock mux (28),
clock-gate enables (13, 18) and a forced slot (16) that functional traffic does not
reach.

7 Later runs
============

The draw changes with the RTL, so the frozen RTL draws other mutants than the runs
above. CI's mutant check on commit 7d7102a (8 jobs, 766 s) printed the line below.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Its survivor 7 inverts the gate engine's compare of the walk against the change time
of an armed list (``gate_engine.sv`` line 452, port 4). The gates case now runs a
two-class list on port 4 while a new list is armed with its change time on an entry
end, with class 0 copies in the class 1 entries. The mutant sends one of them about
10 us before its window opens. ``signoff run --only lock,design,bench,mutants`` (4
jobs, 1,098 s) on commit 1679920, which holds that case, printed the lines below.

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   control:  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The six survivors of the all-modules draw are listed below with the reason that no test
was found.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Survivor
     - Reason
   * - 16
     - ``seq_recovery`` background issue flag
     - As survivor 16 in section 6. The forced slot needs nine or more passes in a
       row, and at most eight queue.
   * - 17
     - ``rmii_mac`` ``mac_alive`` stuck at 1, port 1
     - As in section 6. It differs only in the 20 to 80 ns after the MAC's reset ends,
       where the specification gives no outcome.
   * - 18
     - ``bank_arbiter`` pointer clock enable, bank 0
     - As in section 6. It changes only the order among equal requesters, which the
       specification leaves free.
   * - 22
     - ``reset_sync`` first stage stuck at 1, port 7 MAC
     - As in section 6.
   * - 24
     - receive FIFO read-pointer synchronizer, port 0
     - As in section 6. Its overflow path needs the core to leave the FIFO unread for
       about 2.2 us, which no traffic that the specification allows was found to do.
   * - 28
     - scan clock input of port 2's MAC clock mux
     - As in section 6. Selected only with ``test_mode`` at 1.

Of the control draw's four survivors, 93 (a time-of-day step while port 1's gates run)
has a test that the specification allows and was not written.


8 The draw on the fixed RTL
===========================

The queue-manager fix of commit abfb102 changed the RTL, and with it the draw. The
testbench gained the tests listed below before that draw was run.

* The resets run releases port 7 from its reset with a frame whose start ends on the
  ``ref_clk`` edge either side of the stated release (``doc/interface.rst`` section 7.4),
  and runs ports 2 and 5 with ``test_mode`` at 1, where ``clk_core`` clocks their MACs.
  These catch survivors 22 and 28 of section 7, run by hand on that draw's mutated
  netlist.
* The gates case steps the time of day twice while port 1's gates run. It catches
  survivor 93 of the control draw, run by hand in the same way.
* The multicast run bounds the buffer read under contention at 35 cycles, and the
  bench's fifo_hold run resets a port while frames to it still end on three others.

The mutant check in CI on commit a7cc3f5 (``make ci``, 8 jobs, 743 s) gave the figures
below.

.. code-block:: text

   all:     26 of 30 caught (86.7%, bar 85%), 1 other proved equivalent
   control: 17 of 20 caught (85%, bar 70%), 1 other proved equivalent

The survivors of the all-modules draw are listed below with the reason that no test was
found.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Survivor
     - Reason
   * - 16
     - ``seq_recovery`` background issue flag
     - As in section 6. The forced slot needs nine or more passes in a row, and at
       most eight queue.
   * - 17
     - ``rmii_mac`` ``mac_alive`` stuck at 1, port 1
     - The running flag matters only if the core has a byte to send in the 100 ns
       before the MAC runs. A port's copies are classified only after its reset has
       ended and are linked at least 2.5 us later, and after a chip reset every port is
       disabled, so no stimulus at the pins reaches that window.
   * - 18
     - ``bank_arbiter`` pointer clock enable, bank 0
     - It lets the low-priority pointer start again after an idle cycle. Egress reads
       are always at high priority, so it changes only the order of ingress writes,
       which nothing at the pins shows. The bound of 15 grants (``doc/interface.rst``
       section 9) holds for the mutant too.
   * - 24
     - receive FIFO read-pointer synchronizer, port 0
     - The FIFO must reach exactly eight entries without overflowing, a window of about
       80 ns that cannot be aimed at from the pins. The fifo_hold run passes on the
       fixed RTL with and without it.

The control draw, which meets its bar, left the three survivors below. Each was run by
hand through all nine testbench runs on the sign-off command's build of this draw (run
012's folder, with the mutant chosen by its number), and survivor 110 once more in four
runs with other seeds and random start values. None of these runs failed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Survivor
     - Reason
   * - 104
     - ``queue_manager``, a port in reset is put in the oversize ready state instead
       of idle
     - The oversize pop is barred while a port is in reset, and the reset lasts until
       the port's queues are drained, so when it ends the ready state finds no
       oversize head and returns to idle in the next cycle. An oversize copy linked
       in that cycle would be dropped three cycles sooner and counted the same.
   * - 109
     - ``rmii_tx``, the FCS inversion is updated outside the data state instead of in
       it, port 2
     - It changes only a frame whose next byte is missing at a byte boundary (an
       underrun), whose FCS is sent inverted. Under contention a 64-bit word reaches
       the egress unit's staging register within 35 cycles (350 ns), while the
       transmit FIFO alone holds 8 bytes (640 ns at the line rate), and a port reset
       resets the MAC with the core side, so no stimulus at the pins makes an
       underrun. The specification states no FCS for it.
   * - 110
     - ``buffer_manager``, the slot phase register has no reset
     - The phase only picks which of two alternating cycles is the write cycle of the
       cell-link memory. Every operation waits for its own slot, so the other phase
       moves each by at most one cycle, which nothing at the pins resolves.

9 The same draw on a slower host
================================

The clean-clone CI run of commit 22b7ab1, on a 15-core host at 2.0 GHz that replaced
the earlier one, printed the line below for the same RTL and the same draw.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Its fifth survivor is mutant 13, which inverts the reset term of port 5's receive CRC
clock-gate enable (``rtl/crc32.sv`` line 31). All nine testbench runs pass with it,
and the draws of the earlier host counted it as proved to change no output ("1 other
proved equivalent" above). The command's logged command lines run that proof under
fixed CPU limits of 20 and 46 s. A run with ``patience = 3`` in the configuration
(``signoff run --only lock,design,bench,mutants``, 6 jobs, 951 s) logged the same
limits and gave the same line, so the setting was taken out again. Run once on this
host from its logged command line without the limit, outside the command, the step
with the 46 s limit ended "Property proved" after 52.8 s of CPU time, and the one with
the 20 s limit ended after 194 s with its miter's output asserted in frame 0. The item
stands as a tool row in signoff/pending.

``make mutant-proof`` (scripts/mutant_proof.py, with the case
tests/cases/mutant_proof_crc_gate_reset.txt) stands in for the command's proof. It
builds a miter of the receive unit (``rmii_rx`` with its ``crc32``) as written and with
the mutant, with each clock gate modelled as a latch that takes the enable while the
clock is low, a clock that changes at every step, the reset low until the first rising
edge and free inputs after it. Every register of the unit has a reset, so a later reset
brings both copies back to that same state. It compares every output at every step and
proves, together with three invariants that the case states (the two CRC registers
agree while a frame is received and in the cycle after each byte, and the FCS flags
agree), that no output can differ: a bounded search of 120 steps found no difference
and the proof ended in 57 s. Its self-test drops the data term of the same enable, and
the search finds the received frame's status different at step 51, so the check fails
as it must. Both run in ``make ci`` and ``make signoff``.

The stand-in proves one mutant on one unit; it does not draw the replacement mutant
that the command would draw for a proved one. While the item is open, the command's
mutant step ends OPEN rather than FAIL, so a lower draw would not fail CI by itself;
its line with the count is in every CI log.
