// ============================================================================
// queue_collision_tb.sv   Queue manager links meeting releases and returns
// ============================================================================

`timescale 1ns/1ps

module queue_collision_tb;
  import sangay_pkg::*;

  localparam int NUM_TC     = 4;
  localparam int PORT       = 2;
  localparam int CLASS      = 3;
  localparam int DESC_COUNT = 512;
  localparam int MAX_COPIES = 1024;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                                        reserve_valid = 1'b0;
  logic [3:0]                                  reserve_count = '0;
  logic [9:0]                                  desc_free;
  logic [NUM_PORTS-1:0]                        link_req = '0;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]         link_mask = '0;
  logic [NUM_PORTS-1:0][TC_W-1:0]              link_tc = '0;
  logic [NUM_PORTS-1:0][CELL_W-1:0]            link_first = '0;
  logic [NUM_PORTS-1:0][LEN_W-1:0]             link_length = '0;
  logic [NUM_PORTS-1:0]                        link_ack;
  logic [NUM_PORTS-1:0][TC_MAX-1:0]            head_valid;
  logic [NUM_PORTS-1:0][TC_MAX-1:0]            second_valid;
  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0] head_length;
  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0] second_length;
  logic                                        release_valid = 1'b0;
  logic [2:0]                                  release_port = '0;
  logic [TC_W-1:0]                             release_tc = '0;
  logic [NUM_PORTS-1:0]                        copy_valid;
  logic [NUM_PORTS-1:0]                        copy_drain;
  logic [NUM_PORTS-1:0][CELL_W-1:0]            copy_first;
  logic [NUM_PORTS-1:0][LEN_W-1:0]             copy_length;
  logic [NUM_PORTS-1:0]                        drain_busy;
  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0] max_sdu;
  logic [NUM_PORTS-1:0]                        ev_oversize;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < TC_MAX; t++) begin
        max_sdu[p][t] = LEN_W'(FRAME_MAX);
      end
    end
  end

  queue_manager #(.NUM_TC(NUM_TC)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .reserve_valid (reserve_valid),
    .reserve_count (reserve_count),
    .desc_free     (desc_free),
    .link_req      (link_req),
    .link_drop     ('0),
    .link_mask     (link_mask),
    .link_tc       (link_tc),
    .link_first    (link_first),
    .link_length   (link_length),
    .link_ack      (link_ack),
    .head_valid    (head_valid),
    .second_valid  (second_valid),
    .head_length   (head_length),
    .second_length (second_length),
    .release_valid (release_valid),
    .release_port  (release_port),
    .release_tc    (release_tc),
    .copy_valid    (copy_valid),
    .copy_drain    (copy_drain),
    .copy_first    (copy_first),
    .copy_length   (copy_length),
    .copy_ready    ('1),
    .pe_idle       ('1),
    .port_reset    ('0),
    .drain_busy    (drain_busy),
    .max_sdu       (max_sdu),
    .ev_oversize   (ev_oversize)
  );

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0d ns: %s", $time, message);
    $error("%s", message);
  endtask

  initial begin : watchdog
    #(2_000_000.0);
    fail("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Reference queue and the copies that leave
  // ==========================================================================

  // A copy is named by its length, which the testbench makes unique
  int linked [$];
  int number = 100;

  always @(posedge clk) begin
    if (rst_n && copy_valid[PORT]) begin
      if (copy_drain[PORT]) begin
        fail("a released copy is marked for draining");
      end
      if (linked.size() == 0) begin
        fail($sformatf("copy of length %0d leaves an empty queue", copy_length[PORT]));
      end else if (int'(copy_length[PORT]) != linked[0]
                   || int'(copy_first[PORT]) != (linked[0] & 9'h1FF)) begin
        fail($sformatf("copy of length %0d and first cell %0d leaves, expected %0d",
                       copy_length[PORT], copy_first[PORT], linked[0]));
        void'(linked.pop_front());
      end else begin
        void'(linked.pop_front());
      end
    end
  end

  // ==========================================================================
  // The two meetings, seen inside the unit
  // ==========================================================================

  // A link into the queue whose head is popped in the same cycle, and a
  // link still waiting for its descriptor in the cycle in which a released
  // copy's descriptor returns to the free FIFO
  int  link_meets_release = 0;
  int  link_meets_return   = 0;
  bit  returns_phase      = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.link_busy && u_dut.target_popped) begin
        link_meets_release++;
      end
      if (returns_phase && u_dut.link_busy && u_dut.need_desc && !u_dut.take_desc
          && u_dut.free_writes != 0) begin
        link_meets_return++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge. Driven at the rising edge they race
  // the clock gates' latches, which would then miss the edge they should pass.

  // Reserve one descriptor as the classifier does, once the count allows
  // it, then link one copy into the queue
  task automatic link_copy(input int length);
    while (desc_free == '0) begin
      @(negedge clk);
    end
    reserve_valid <= 1'b1;
    reserve_count <= 4'd1;
    @(negedge clk);
    reserve_valid <= 1'b0;
    link_req[0]    <= 1'b1;
    link_mask[0]   <= NUM_PORTS'(1) << PORT;
    link_tc[0]     <= TC_W'(CLASS);
    link_first[0]  <= CELL_W'(length & 9'h1FF);
    link_length[0] <= LEN_W'(length);
    linked.push_back(length);
    do begin
      @(negedge clk);
    end while (!link_ack[0]);
    link_req[0] <= 1'b0;
  endtask

  task automatic release_head();
    int wait_cycles;
    wait_cycles = 0;
    while (!head_valid[PORT][CLASS]) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles == 100) begin
        fail($sformatf("the queue holds %0d copies and shows no head", linked.size()));
        $finish;
      end
    end
    release_valid <= 1'b1;
    release_port  <= 3'(PORT);
    release_tc    <= TC_W'(CLASS);
    @(negedge clk);
    release_valid <= 1'b0;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic empty_queue();
    while (linked.size() != 0) begin
      release_head();
    end
    repeat (20) @(negedge clk);
  endtask

  // A queue of held copies, then a link started delay cycles before the
  // release of its head (a negative delay starts it after)
  task automatic meet(input int held, input int delay);
    for (int index = 0; index < held; index++) begin
      link_copy(number++);
    end
    repeat (10) @(negedge clk);
    fork
      begin
        if (delay < 0) repeat (-delay) @(negedge clk);
        release_head();
      end
      begin
        if (delay > 0) repeat (delay) @(negedge clk);
        link_copy(number++);
      end
    join
    empty_queue();
  endtask

  initial begin : main
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) @(negedge clk);

    // Link and release on a queue of one, two and three copies, the link
    // placed in each cycle around the release
    for (int held = 1; held <= 3; held++) begin
      for (int delay = -3; delay <= 6; delay++) begin
        meet(held, delay);
      end
    end
    $display("link in the cycle of a release: %0d cycles", link_meets_release);

    // Every descriptor taken once, so that returned ones come back through
    // the free FIFO and list. Then all 512 reservations are held by one
    // queue. A release lets one link be reserved, and a second release,
    // placed in each of seven cycles after the first, returns a descriptor
    // around the cycle in which that link pops one.
    for (int index = 0; index < DESC_COUNT; index++) begin
      link_copy(number++);
    end
    if (desc_free != '0) begin
      fail($sformatf("%0d descriptors free with all 512 reserved", desc_free));
    end
    returns_phase = 1'b1;
    for (int delay = 2; delay <= 8; delay++) begin
      fork
        release_head();
        begin
          repeat (delay) @(negedge clk);
          release_head();
        end
        link_copy(number++);
      join
      link_copy(number++);
    end
    empty_queue();
    $display("link waiting for a descriptor in the cycle of a return: %0d cycles", link_meets_return);

    // Outcome
    if (desc_free != 10'(DESC_COUNT)) begin
      fail($sformatf("%0d descriptors free at the end, expected 512", desc_free));
    end
    if (link_meets_release == 0) begin
      fail("no link met a release in one cycle");
    end
    if (link_meets_return == 0) begin
      fail("no link waited for a descriptor in the cycle of a return");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
