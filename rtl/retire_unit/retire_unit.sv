// Retire partition: reorders cluster completions and retires them in sequence order.
module retire_unit (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          iss_valid,
  input  logic [15:0]   cmpl_valid,
  output logic [15:0]   cmpl_ready,
  input  logic [1151:0] cmpl_data,
  output logic [3:0]    wb_valid,
  input  logic          wb_ready,
  output logic [255:0]  wb_data,
  output logic [31:0]   wb_seq,
  output logic [2:0]    ret_count,
  output logic          drop_error,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  logic             gated_clk;
  logic             issue;           // iss_valid registered
  logic [8:0]       tail;
  logic             active;          // root gate enable
  logic             awake;
  logic [8:0]       head;
  logic [63:0]      head_row;
  logic             window_full;
  logic             window_wraps;
  logic [3:0]       west_valid;
  logic [31:0]      west_seq;
  logic [255:0]     west_result;
  logic [3:0]       west_taken;
  logic [3:0]       east_valid;
  logic [31:0]      east_seq;
  logic [255:0]     east_result;
  logic [3:0]       east_taken;
  logic [3:0]       bank_drop;
  logic [3:0]       bank_flag;
  logic [3:0]       bank_retire;
  logic [255:0]     bank_data;
  logic [3:0]       bank_busy;
  logic [2:0]       retire_count;
  logic             space;
  logic             west_busy;
  logic             east_busy;
  logic             head_busy;
  logic             output_busy;

  assign scan_out = 8'h00;

  // FREE-RUNNING BRANCH
  // The gate enable is a flop because the root gate's clock pin is reached early.
  // It is set in reset so that every gated flop sees the reset edges.
  assign awake = (tail != head) | west_busy | east_busy | (|bank_busy) | head_busy | output_busy | drop_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue  <= 1'b0;
      tail   <= 9'd0;
      active <= 1'b1;
    end else begin
      issue  <= iss_valid;
      tail   <= tail + {8'd0, issue};
      active <= awake;
    end
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COMPLETION BUFFERS AND FIRST PICK
  retire_half u_west (
    .clk         (gated_clk),
    .rst_n       (core_rst_n),
    .awake       (awake),
    .cmpl_valid  (cmpl_valid[7:0]),
    .cmpl_ready  (cmpl_ready[7:0]),
    .cmpl_data   (cmpl_data[575:0]),
    .slot_valid  (west_valid),
    .slot_seq    (west_seq),
    .slot_result (west_result),
    .slot_taken  (west_taken),
    .busy        (west_busy)
  );

  retire_half u_east (
    .clk         (gated_clk),
    .rst_n       (core_rst_n),
    .awake       (awake),
    .cmpl_valid  (cmpl_valid[15:8]),
    .cmpl_ready  (cmpl_ready[15:8]),
    .cmpl_data   (cmpl_data[1151:576]),
    .slot_valid  (east_valid),
    .slot_seq    (east_seq),
    .slot_result (east_result),
    .slot_taken  (east_taken),
    .busy        (east_busy)
  );

  // BANKS
  assign window_full  = (tail[8] != head[8]) & (tail[7:0] == head[7:0]);
  assign window_wraps = tail[7:0] < head[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    retire_bank #(
      .BANK (b)
    ) u_bank (
      .clk          (gated_clk),
      .rst_n        (core_rst_n),
      .head         (head[7:0]),
      .head_row     (head_row),
      .tail         (tail[7:0]),
      .window_full  (window_full),
      .window_wraps (window_wraps),
      .west_valid   (west_valid[b]),
      .west_seq     (west_seq[8*b +: 8]),
      .west_result  (west_result[64*b +: 64]),
      .west_taken   (west_taken[b]),
      .east_valid   (east_valid[b]),
      .east_seq     (east_seq[8*b +: 8]),
      .east_result  (east_result[64*b +: 64]),
      .east_taken   (east_taken[b]),
      .drop         (bank_drop[b]),
      .head_flag    (bank_flag[b]),
      .retire       (bank_retire[b]),
      .read_data    (bank_data[64*b +: 64]),
      .busy         (bank_busy[b])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      drop_error <= 1'b0;
    end else begin
      drop_error <= |bank_drop;
    end
  end

  // HEAD ADVANCE
  retire_head u_head (
    .clk          (gated_clk),
    .rst_n        (core_rst_n),
    .bank_flag    (bank_flag),
    .space        (space),
    .head         (head),
    .head_row     (head_row),
    .bank_retire  (bank_retire),
    .retire_count (retire_count),
    .ret_count    (ret_count),
    .busy         (head_busy)
  );

  // WRITEBACK
  retire_output u_output (
    .clk          (gated_clk),
    .rst_n        (core_rst_n),
    .retire_count (retire_count),
    .retire_base  (head[7:0]),
    .bank_data    (bank_data),
    .space        (space),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_data      (wb_data),
    .wb_seq       (wb_seq),
    .busy         (output_busy)
  );

  // CHECKS
  // The checks start once core_rst_n has been low at four clock edges in a row. From a random start the
  // reset path's three flops (two synchronizer stages and the distribution flop) can show a short low
  // before the real reset arrives, and state left random must not be checked.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_on;
  always_ff @(posedge core_clk) begin
    if (!checks_on) reset_edges <= core_rst_n ? 3'd0 : reset_edges + 3'd1;
  end
  assign checks_on = (reset_edges == 3'd4);
  head_within_tail: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) 9'(tail - head) <= 9'd256);
  ready_only_when_clocked: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) (cmpl_ready == 16'h0000) || active);
  output_only_when_clocked: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) (wb_valid == 4'h0) || active);

endmodule
