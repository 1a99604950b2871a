`timescale 1ns/1ps

module queue_tile_ports_tb;

  localparam int MAX_CYCLES = 4000;
  localparam int DISPATCH_AFTER_ENQ = 4;    // enq at the port in cycle n, disp_valid in n+4
  localparam int ANSWER_AFTER_REQ   = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         wake;
  logic         enq_valid;
  logic [1:0]   enq_queue;
  logic [127:0] enq_desc;
  logic         steal_req_valid;
  logic [1:0]   steal_req_queue;
  logic [7:0]   steal_req_threshold;
  wire          steal_resp_valid;
  wire          steal_resp_ok;
  wire  [1:0]   steal_resp_queue;
  wire  [127:0] steal_resp_desc;
  wire  [10:0]  steal_resp_weight;
  logic         steal_in_valid;
  logic [1:0]   steal_in_queue;
  logic [127:0] steal_in_desc;
  wire  [3:0]   stat_take;
  wire  [43:0]  stat_take_weight;
  wire  [3:0]   stat_head_read;
  wire  [3:0]   disp_valid;
  logic [3:0]   disp_ready;
  wire  [511:0] disp_desc;
  wire  [7:0]   scan_out;

  queue_tile dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .wake                (wake),
    .enq_valid           (enq_valid),
    .enq_queue           (enq_queue),
    .enq_desc            (enq_desc),
    .steal_req_valid     (steal_req_valid),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .steal_resp_valid    (steal_resp_valid),
    .steal_resp_ok       (steal_resp_ok),
    .steal_resp_queue    (steal_resp_queue),
    .steal_resp_desc     (steal_resp_desc),
    .steal_resp_weight   (steal_resp_weight),
    .steal_in_valid      (steal_in_valid),
    .steal_in_queue      (steal_in_queue),
    .steal_in_desc       (steal_in_desc),
    .stat_take           (stat_take),
    .stat_take_weight    (stat_take_weight),
    .stat_head_read      (stat_head_read),
    .disp_valid          (disp_valid),
    .disp_ready          (disp_ready),
    .disp_desc           (disp_desc),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  string        test_name;
  real          period;
  longint       cycle;
  logic [127:0] expected [4][$];
  longint       due [4][$];
  int           taken;
  int           serial;

  // CLOCK AND WATCHDOG
  initial begin
    test_name = "gate";
    period = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));
    core_clk = 1'b0;
    forever begin
      #(period / 2.0) core_clk = ~core_clk;
    end
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // MONITOR
  // Every descriptor leaves its queue in order, and an expected arrival time
  // is checked when one was given.
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
    if (core_rst_n) begin
      for (int q = 0; q < 4; q++) begin
        if (due[q].size() != 0 && due[q][0] == cycle && !disp_valid[q]) begin
          fail($sformatf("queue %0d: no dispatch offer %0d cycles after the enqueue", q, DISPATCH_AFTER_ENQ));
        end
        if (!(disp_valid[q] && disp_ready[q])) continue;
        if (expected[q].size() == 0) fail($sformatf("queue %0d dispatched %032h with nothing queued", q, disp_desc[128*q +: 128]));
        if (disp_desc[128*q +: 128] !== expected[q][0]) begin
          fail($sformatf("queue %0d dispatched %032h, expected %032h", q, disp_desc[128*q +: 128], expected[q][0]));
        end
        void'(expected[q].pop_front());
        if (due[q].size() != 0) void'(due[q].pop_front());
        taken++;
      end
      if (steal_resp_valid) fail("steal answer without a request");
    end
  end

  // DRIVERS
  // Inputs change on the falling edge.
  task automatic idle();
    @(negedge core_clk);
    enq_valid = 1'b0;
    steal_req_valid = 1'b0;
    steal_in_valid = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) idle();
  endtask

  function automatic logic [127:0] descriptor();
    serial++;
    return {8'(serial), 24'(serial * 7), 32'h5eed_0000 | 32'(serial), 64'(serial) * 64'h0101_0101_0101_0101};
  endfunction

  // One enqueue to queue q. wake is raised two cycles ahead, as the top does,
  // and dropped after the enqueue, so from then on only the tile's own
  // enables keep its root gate open.
  task automatic enqueue_alone(input int q, input bit timed);
    @(negedge core_clk);
    wake = 1'b1;
    idle_cycles(1);
    enq_valid = 1'b1;
    enq_queue = 2'(q);
    enq_desc = descriptor();
    expected[q].push_back(enq_desc);
    if (timed) due[q].push_back(cycle + 1 + DISPATCH_AFTER_ENQ);
    idle();
    wake = 1'b0;
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0) begin
      idle();
      waited++;
      if (waited > limit) fail("queued descriptors were not dispatched with wake low");
    end
  endtask

  // TESTS
  // With wake low after each enqueue, every queue must still read, buffer and
  // dispatch its entries, with the port ready and with the port held.
  task automatic test_gate();
    disp_ready = 4'hF;
    for (int q = 0; q < 4; q++) begin
      enqueue_alone(q, 1'b1);
      idle_cycles(20);
    end
    wait_empty(40);
    disp_ready = 4'h0;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 12; k++) begin
        enqueue_alone(q, 1'b0);
      end
    end
    idle_cycles(60);
    for (int q = 0; q < 4; q++) begin
      disp_ready = 4'(1) << q;
      idle_cycles(40);
    end
    wait_empty(40);
  endtask

  // Transfers offered in the last cycles of reset are not taken: after the
  // release no queue dispatches and no steal is answered.
  task automatic test_reset();
    disp_ready = 4'hF;
    for (int q = 0; q < 4; q++) begin
      enqueue_alone(q, 1'b0);
    end
    wait_empty(40);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wake = 1'b1;
    idle_cycles(6);
    for (int q = 0; q < 4; q++) begin
      enq_valid = 1'b1;
      enq_queue = 2'(q);
      enq_desc = descriptor();
      steal_req_valid = 1'b1;
      steal_req_queue = 2'(q);
      steal_req_threshold = 8'd0;
      steal_in_valid = 1'b1;
      steal_in_queue = 2'(q);
      steal_in_desc = descriptor();
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    enq_valid = 1'b0;
    steal_req_valid = 1'b0;
    steal_in_valid = 1'b0;
    idle_cycles(20);
    if (taken != 4) fail($sformatf("%0d descriptors dispatched, expected the 4 before reset", taken));
    wake = 1'b0;
    for (int q = 0; q < 4; q++) begin
      enqueue_alone(q, 1'b1);
    end
    wait_empty(40);
  endtask

  initial begin
    cycle = 0;
    taken = 0;
    serial = 0;
    core_rst_n = 1'b0;
    wake = 1'b0;
    enq_valid = 1'b0;
    enq_queue = '0;
    enq_desc = '0;
    steal_req_valid = 1'b0;
    steal_req_queue = '0;
    steal_req_threshold = '0;
    steal_in_valid = 1'b0;
    steal_in_queue = '0;
    steal_in_desc = '0;
    disp_ready = '0;
    idle_cycles(8);
    core_rst_n = 1'b1;
    idle_cycles(8);
    if (disp_valid != 4'h0 || steal_resp_valid || stat_take != 4'h0 || stat_head_read != 4'h0) begin
      fail("outputs active after reset");
    end
    case (test_name)
      "gate":  test_gate();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle_cycles(10);
    if (disp_valid != 4'h0) fail("dispatch offer left after the run");
    $display("bench: test %s, %0d descriptors dispatched in %0d cycles", test_name, taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
