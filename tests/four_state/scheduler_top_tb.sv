`timescale 1ns/1ps

module four_state_scheduler_top_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real MGMT_PERIOD_NS = 5.0;
  localparam int  CORE_RESET_EDGES = 7;  // 8-cycle minimum less one cycle of sampling at the pin
  localparam int  MGMT_RESET_EDGES = 3;  // 4-cycle minimum less one cycle of sampling at the pin
  localparam int  CHECK_CYCLES = 300;
  localparam int  ACK_TIMEOUT = 64;      // mgmt_clk cycles

  logic            core_clk   = 1'b0;
  logic            mgmt_clk   = 1'b0;
  logic            core_rst_n = 1'b0;
  logic            mgmt_rst_n = 1'b0;
  logic            reg_req    = 1'b0;
  logic [3:0]      reg_addr   = 4'd0;
  logic            checking   = 1'b0;
  int              cycle      = 0;
  int              misses     = 0;

  wire             ing_ready;
  wire             reg_ack;
  wire  [31:0]     reg_rdata;
  wire  [15:0]     cl_disp_valid;
  wire  [2047:0]   cl_disp_desc;
  wire  [15:0]     cl_cmpl_ready;
  wire  [3:0]      wb_valid;
  wire  [255:0]    wb_data;
  wire  [31:0]     wb_seq;
  wire  [48:0]     scan_out;

  // Inputs idle: no descriptor or completion, every cluster and the writeback engine ready, scan off
  scheduler_top dut (
    .core_clk      (core_clk),
    .mgmt_clk      (mgmt_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_desc      (128'd0),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_rdata     (reg_rdata),
    .cl_disp_valid (cl_disp_valid),
    .cl_disp_ready (16'hFFFF),
    .cl_disp_desc  (cl_disp_desc),
    .cl_cmpl_valid (16'd0),
    .cl_cmpl_ready (cl_cmpl_ready),
    .cl_cmpl_data  (1152'd0),
    .wb_valid      (wb_valid),
    .wb_ready      (1'b1),
    .wb_data       (wb_data),
    .wb_seq        (wb_seq),
    .scan_en       (1'b0),
    .scan_in       (49'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(MGMT_PERIOD_NS / 2) mgmt_clk = ~mgmt_clk;

  task automatic expect_known(input string name, input bit unknown, input string value);
    if (unknown) begin
      misses++;
      if (misses <= 20) $display("MISS cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  // START
  // Registers must start unknown, or the check proves nothing.
  initial begin
    #(CORE_PERIOD_NS / 4);
    if ($isunknown({ing_ready, reg_ack, cl_disp_valid, cl_cmpl_ready, wb_valid})) begin
      $display("start: control outputs unknown before the first clock edge");
    end else begin
      misses++;
      $display("MISS start: every control output is known before the first clock edge");
    end
  end

  // CHECKS
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("ing_ready", $isunknown(ing_ready), $sformatf("%b", ing_ready));
      expect_known("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
      expect_known("cl_disp_valid", $isunknown(cl_disp_valid), $sformatf("%b", cl_disp_valid));
      expect_known("cl_cmpl_ready", $isunknown(cl_cmpl_ready), $sformatf("%b", cl_cmpl_ready));
      expect_known("wb_valid", $isunknown(wb_valid), $sformatf("%b", wb_valid));
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
      end
      for (int c = 0; c < 16; c++) begin
        if (cl_disp_valid[c] === 1'b1) begin
          expect_known($sformatf("cl_disp_desc[%0d]", c), $isunknown(cl_disp_desc[128*c +: 128]),
                       $sformatf("%h", cl_disp_desc[128*c +: 128]));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (wb_valid[lane] === 1'b1) begin
          expect_known($sformatf("wb_seq[%0d]", lane), $isunknown(wb_seq[8*lane +: 8]), $sformatf("%h", wb_seq[8*lane +: 8]));
          expect_known($sformatf("wb_data[%0d]", lane), $isunknown(wb_data[64*lane +: 64]), $sformatf("%h", wb_data[64*lane +: 64]));
        end
      end
      cycle++;
    end
  end

  // RESETS
  // Both pins are asynchronous; each is released away from its clock's edges.
  initial begin
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #(CORE_PERIOD_NS * 0.3) core_rst_n = 1'b1;
      end
      begin
        repeat (MGMT_RESET_EDGES) @(posedge mgmt_clk);
        #(MGMT_PERIOD_NS * 0.3) mgmt_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    wait (cycle == CHECK_CYCLES);

    // REGISTER READS
    // MASK, THRESHOLD, STATUS and DRAINED, with the four-phase handshake on mgmt_clk
    for (int address = 0; address < 4; address++) begin
      @(negedge mgmt_clk);
      reg_addr = 4'(address);
      reg_req  = 1'b1;
      for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
        if (wait_cycles == ACK_TIMEOUT) begin
          expect_known($sformatf("reg_ack of the read of register %0d", address), 1'b1, "never high");
          break;
        end
        @(negedge mgmt_clk);
      end
      $display("read register %0d: %h", address, reg_rdata);
      reg_req = 1'b0;
      for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
        if (wait_cycles == ACK_TIMEOUT) begin
          expect_known($sformatf("reg_ack after the read of register %0d", address), 1'b1, "never low");
          break;
        end
        @(negedge mgmt_clk);
      end
    end

    if (misses == 0) begin
      $display("FOUR-STATE PASS scheduler_top: control outputs known in %0d cycles after reset and four register reads",
               cycle);
    end else begin
      $display("FOUR-STATE FAIL scheduler_top: %0d unknown values in %0d cycles after reset", misses, cycle);
    end
    $finish;
  end

endmodule
