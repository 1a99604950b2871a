// Queue tile: four cluster queues in SRAM with dispatch buffers and the steal victim and thief paths.
module queue_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wake,
  input  logic         enq_valid,
  input  logic [1:0]   enq_queue,
  input  logic [127:0] enq_desc,
  input  logic         steal_req_valid,
  input  logic [1:0]   steal_req_queue,
  input  logic [7:0]   steal_req_threshold,
  output logic         steal_resp_valid,
  output logic         steal_resp_ok,
  output logic [1:0]   steal_resp_queue,
  output logic [127:0] steal_resp_desc,
  output logic [10:0]  steal_resp_weight,
  input  logic         steal_in_valid,
  input  logic [1:0]   steal_in_queue,
  input  logic [127:0] steal_in_desc,
  output logic [3:0]   stat_take,
  output logic [43:0]  stat_take_weight,
  output logic [3:0]   stat_head_read,
  output logic [3:0]   disp_valid,
  input  logic [3:0]   disp_ready,
  output logic [511:0] disp_desc,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         gated_clk;
  logic         gate_enable;
  logic         wake_q;

  logic         enq_valid_q;
  logic [1:0]   enq_queue_q;
  logic [127:0] enq_desc_q;
  logic         steal_req_valid_q;
  logic [1:0]   steal_req_queue_q;
  logic [7:0]   steal_req_threshold_q;
  logic         steal_in_valid_q;
  logic [1:0]   steal_in_queue_q;
  logic [127:0] steal_in_desc_q;

  logic [3:0]   steal_grant;
  logic [3:0]   steal_bypass;
  logic [127:0] read_data [4];
  logic [3:0]   take;
  logic [3:0]   head_read;
  logic [3:0]   queue_busy;
  logic [43:0]  take_weight;
  logic         answer_busy;
  logic         status_pending;

  assign scan_out = '0;

  // ROOT CLOCK GATE
  // Open in reset so that the gated flops see the reset, and while any work or report remains.
  assign status_pending = (stat_take != 4'd0) | (stat_head_read != 4'd0);
  assign gate_enable    = ~core_rst_n | wake_q | (queue_busy != 4'd0) | answer_busy | enq_valid_q | steal_req_valid_q | steal_in_valid_q | status_pending;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT FLOPS
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      enq_valid_q       <= 1'b0;
      steal_req_valid_q <= 1'b0;
      steal_in_valid_q  <= 1'b0;
    end else begin
      enq_valid_q       <= enq_valid;
      steal_req_valid_q <= steal_req_valid;
      steal_in_valid_q  <= steal_in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    enq_queue_q           <= enq_queue;
    enq_desc_q            <= enq_desc;
    steal_req_queue_q     <= steal_req_queue;
    steal_req_threshold_q <= steal_req_threshold;
    steal_in_queue_q      <= steal_in_queue;
    steal_in_desc_q       <= steal_in_desc;
  end

  // QUEUES
  for (genvar q = 0; q < 4; q++) begin : g_queue
    queue_tile_queue u_queue (
      .clk             (gated_clk),
      .rst_n           (core_rst_n),
      .enq_valid       (enq_valid_q && enq_queue_q == 2'(q)),
      .enq_desc        (enq_desc_q),
      .steal_valid     (steal_req_valid_q && steal_req_queue_q == 2'(q)),
      .steal_threshold (steal_req_threshold_q),
      .steal_in_valid  (steal_in_valid_q && steal_in_queue_q == 2'(q)),
      .steal_in_desc   (steal_in_desc_q),
      .disp_ready      (disp_ready[q]),
      .steal_grant     (steal_grant[q]),
      .steal_bypass    (steal_bypass[q]),
      .read_data       (read_data[q]),
      .disp_valid      (disp_valid[q]),
      .disp_desc       (disp_desc[128*q+127:128*q]),
      .take            (take[q]),
      .head_read       (head_read[q]),
      .busy            (queue_busy[q])
    );

    queue_tile_weight u_weight (
      .counts (disp_desc[128*q+63:128*q]),
      .weight (take_weight[11*q+10:11*q])
    );
  end

  // STEAL ANSWER
  queue_tile_steal_answer u_steal_answer (
    .clk           (gated_clk),
    .rst_n         (core_rst_n),
    .request_valid (steal_req_valid_q),
    .request_queue (steal_req_queue_q),
    .grant         (steal_grant),
    .bypass        (steal_bypass),
    .enq_desc      (enq_desc_q),
    .read_data     (read_data),
    .resp_valid    (steal_resp_valid),
    .resp_ok       (steal_resp_ok),
    .resp_queue    (steal_resp_queue),
    .resp_desc     (steal_resp_desc),
    .resp_weight   (steal_resp_weight),
    .busy          (answer_busy)
  );

  // FREE-RUNNING WAKE AND STATUS FLOPS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wake_q           <= 1'b0;
      stat_take        <= 4'd0;
      stat_take_weight <= 44'd0;
      stat_head_read   <= 4'd0;
    end else begin
      wake_q         <= wake;
      stat_take      <= take;
      stat_head_read <= head_read;
      for (int q = 0; q < 4; q++) begin
        stat_take_weight[11*q+:11] <= take[q] ? take_weight[11*q+:11] : 11'd0;
      end
    end
  end

endmodule
