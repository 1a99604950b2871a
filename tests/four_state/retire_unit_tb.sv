`timescale 1ns/1ps

module four_state_retire_unit_tb;

  localparam real PERIOD_NS    = 1.111;
  localparam int  RESET_EDGES  = 7;      // the top's 8-cycle minimum less one cycle of sampling at its pin
  localparam int  CHECK_CYCLES = 200;

  logic           core_clk   = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           checking   = 1'b0;
  int             cycle      = 0;
  int             misses     = 0;

  wire  [15:0]    cmpl_ready;
  wire  [3:0]     wb_valid;
  wire  [255:0]   wb_data;
  wire  [31:0]    wb_seq;
  wire  [2:0]     ret_count;
  wire            drop_error;
  wire  [7:0]     scan_out;

  // Inputs idle: no issue or completion, writeback ready, scan off
  retire_unit dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .iss_valid  (1'b0),
    .cmpl_valid (16'd0),
    .cmpl_ready (cmpl_ready),
    .cmpl_data  (1152'd0),
    .wb_valid   (wb_valid),
    .wb_ready   (1'b1),
    .wb_data    (wb_data),
    .wb_seq     (wb_seq),
    .ret_count  (ret_count),
    .drop_error (drop_error),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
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
    if ($isunknown({cmpl_ready, wb_valid, ret_count, drop_error})) begin
      $display("start: control outputs unknown before the first clock edge");
    end else begin
      misses++;
      $display("MISS start: every control output is known before the first clock edge");
    end
  end

  // CHECKS
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("cmpl_ready", $isunknown(cmpl_ready), $sformatf("%b", cmpl_ready));
      expect_known("wb_valid", $isunknown(wb_valid), $sformatf("%b", wb_valid));
      expect_known("ret_count", $isunknown(ret_count), $sformatf("%b", ret_count));
      expect_known("drop_error", $isunknown(drop_error), $sformatf("%b", drop_error));
      for (int lane = 0; lane < 4; lane++) begin
        if (wb_valid[lane] === 1'b1) begin
          expect_known($sformatf("wb_seq[%0d]", lane), $isunknown(wb_seq[8*lane +: 8]), $sformatf("%h", wb_seq[8*lane +: 8]));
          expect_known($sformatf("wb_data[%0d]", lane), $isunknown(wb_data[64*lane +: 64]), $sformatf("%h", wb_data[64*lane +: 64]));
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
    wait (cycle == CHECK_CYCLES);
    if (misses == 0) begin
      $display("FOUR-STATE PASS retire_unit: control outputs known in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL retire_unit: %0d unknown values in %0d cycles after reset", misses, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
