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
