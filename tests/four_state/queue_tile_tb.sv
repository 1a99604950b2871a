`timescale 1ns/1ps

module four_state_queue_tile_tb;

  localparam real PERIOD_NS    = 1.111;
  localparam int  RESET_EDGES  = 7;      // the top's 8-cycle minimum less one cycle of sampling at its pin
  localparam int  CHECK_CYCLES = 200;
  localparam int  WAKE_CYCLE   = 100;    // wake is raised here for WAKE_LENGTH cycles
  localparam int  WAKE_LENGTH  = 4;

  logic           core_clk   = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           wake       = 1'b0;
  logic           checking   = 1'b0;
  int             cycle      = 0;
  int             misses     = 0;

  wire            steal_resp_valid;
  wire            steal_resp_ok;
  wire  [1:0]     steal_resp_queue;
  wire  [127:0]   steal_resp_desc;
  wire  [10:0]    steal_resp_weight;
  wire  [3:0]     stat_take;
  wire  [43:0]    stat_take_weight;
  wire  [3:0]     stat_head_read;
  wire  [3:0]     disp_valid;
  wire  [511:0]   disp_desc;
  wire  [7:0]     scan_out;

  // Inputs idle: no enqueue or steal, every cluster ready, scan off
  queue_tile dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .wake                (wake),
    .enq_valid           (1'b0),
    .enq_queue           (2'd0),
    .enq_desc            (128'd0),
    .steal_req_valid     (1'b0),
    .steal_req_queue     (2'd0),
    .steal_req_threshold (8'd0),
    .steal_resp_valid    (steal_resp_valid),
    .steal_resp_ok       (steal_resp_ok),
    .steal_resp_queue    (steal_resp_queue),
    .steal_resp_desc     (steal_resp_desc),
    .steal_resp_weight   (steal_resp_weight),
    .steal_in_valid      (1'b0),
    .steal_in_queue      (2'd0),
    .steal_in_desc       (128'd0),
    .stat_take           (stat_take),
    .stat_take_weight    (stat_take_weight),
    .stat_head_read      (stat_head_read),
    .disp_valid          (disp_valid),
    .disp_ready          (4'hF),
    .disp_desc           (disp_desc),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  task automatic expect_known(input string name, input bit unknown, input string value);
    if (unknown) begin
      misses++;
      if (misses <= 20) $display("MISS cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  // START
  // Registers must start unknown, or the check proves nothing.
  initial begin
    #(PERIOD_NS / 4);
    if ($isunknown({steal_resp_valid, steal_resp_ok, stat_take, stat_head_read, disp_valid})) begin
      $display("start: control outputs unknown before the first clock edge");
    end else begin
      misses++;
      $display("MISS start: every control output is known before the first clock edge");
    end
  end

  // CHECKS
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("steal_resp_valid", $isunknown(steal_resp_valid), $sformatf("%b", steal_resp_valid));
      expect_known("steal_resp_ok", $isunknown(steal_resp_ok), $sformatf("%b", steal_resp_ok));
      expect_known("stat_take", $isunknown(stat_take), $sformatf("%b", stat_take));
      expect_known("stat_head_read", $isunknown(stat_head_read), $sformatf("%b", stat_head_read));
      expect_known("disp_valid", $isunknown(disp_valid), $sformatf("%b", disp_valid));
      if (steal_resp_valid === 1'b1) begin
        expect_known("steal_resp_queue", $isunknown(steal_resp_queue), $sformatf("%b", steal_resp_queue));
        expect_known("steal_resp_weight", $isunknown(steal_resp_weight), $sformatf("%h", steal_resp_weight));
        expect_known("steal_resp_desc", $isunknown(steal_resp_desc), $sformatf("%h", steal_resp_desc));
      end
      for (int q = 0; q < 4; q++) begin
        if (stat_take[q] === 1'b1) begin
          expect_known($sformatf("stat_take_weight[%0d]", q), $isunknown(stat_take_weight[11*q +: 11]),
                       $sformatf("%h", stat_take_weight[11*q +: 11]));
        end
        if (disp_valid[q] === 1'b1) begin
          expect_known($sformatf("disp_desc[%0d]", q), $isunknown(disp_desc[128*q +: 128]),
                       $sformatf("%h", disp_desc[128*q +: 128]));
        end
      end
      cycle++;
    end
  end

  // RESET
  // The reset comes from the top's distribution flop, so it changes just after an edge.
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(PERIOD_NS / 10) core_rst_n = 1'b1;
    checking = 1'b1;

    // A wake with no transfer behind it opens the root clock gate, which is closed in idle. Flops
    // behind the gate that reset left unknown reach the outputs only then.
    wait (cycle == WAKE_CYCLE);
    @(posedge core_clk) #(PERIOD_NS / 10) wake = 1'b1;
    repeat (WAKE_LENGTH) @(posedge core_clk);
    #(PERIOD_NS / 10) wake = 1'b0;

    wait (cycle == CHECK_CYCLES);
    if (misses == 0) begin
      $display("FOUR-STATE PASS queue_tile: control outputs known in %0d cycles after reset, with a wake at cycle %0d",
               CHECK_CYCLES, WAKE_CYCLE);
    end else begin
      $display("FOUR-STATE FAIL queue_tile: %0d unknown values in %0d cycles after reset", misses, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
