// Frascati-SCHED quadrant scheduler: top logic, four queue tiles and the retire unit.
module scheduler_top #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic          core_clk,
  input  logic          mgmt_clk,
  input  logic          core_rst_n,
  input  logic          mgmt_rst_n,

  input  logic          ing_valid,
  output logic          ing_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  ing_desc,        // the sequence field is written at issue
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  output logic [15:0]   cl_disp_valid,
  input  logic [15:0]   cl_disp_ready,
  output logic [2047:0] cl_disp_desc,
  input  logic [15:0]   cl_cmpl_valid,
  output logic [15:0]   cl_cmpl_ready,
  input  logic [1151:0] cl_cmpl_data,

  output logic [3:0]    wb_valid,
  input  logic          wb_ready,
  output logic [255:0]  wb_data,
  output logic [31:0]   wb_seq,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0]   scan_in,         // chains 8 to 0 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [48:0]   scan_out
);

  // RESETS
  logic       core_rst_sync_n;
  logic       mgmt_rst_sync_n;
  logic       top_rst_n;                 // distribution flop of the top's logic
  logic [3:0] tile_rst_n;                // one distribution flop near each tile
  logic       retire_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_mgmt_reset_sync (
    .clk        (mgmt_clk),
    .rst_pin_n  (mgmt_rst_n),
    .rst_sync_n (mgmt_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    top_rst_n <= core_rst_sync_n;
    tile_rst_n <= {4{core_rst_sync_n}};
    retire_rst_n <= core_rst_sync_n;
  end

  // TOP SIGNALS
  logic         stage_valid;
  logic [119:0] stage_desc;
  logic [10:0]  stage_weight;
  logic         stage_take;
  logic         ingress_busy;
  logic         issue_fire;
  logic         head_valid;
  logic [119:0] head_desc;
  logic [10:0]  head_weight;
  logic         window_busy;
  logic [15:0]  core_mask;
  logic [7:0]   core_threshold;
  logic [15:0]  thief_busy;
  logic [15:0]  victim_busy;
  logic [127:0] entries;
  logic [127:0] pending;
  logic [303:0] work;
  logic [15:0]  reported_read;
  logic [15:0]  reported_take;
  logic         pick_valid;
  logic [15:0]  pick_cluster;
  logic [3:0]   pick_tile;
  logic [1:0]   pick_queue;
  logic [3:0]   rotation;
  logic [3:0]   enq_valid;
  logic [1:0]   enq_queue;
  logic [127:0] enq_desc;
  logic         iss_valid;
  logic         issue_busy;
  logic         answer_valid;
  logic [3:0]   answer_victim;
  logic [3:0]   answer_thief;
  logic [15:0]  steal_victim;
  logic [15:0]  steal_thief;
  logic [10:0]  steal_weight;
  logic [3:0]   steal_req_valid;
  logic [1:0]   steal_req_queue;
  logic [7:0]   steal_req_threshold;
  logic [3:0]   steal_in_valid;
  logic [1:0]   steal_in_queue;
  logic [127:0] steal_in_desc;
  logic [15:0]  drained_now;
  logic [3:0]   wake;
  logic         xfer_req;
  logic [15:0]  hold_mask;
  logic [7:0]   hold_threshold;
  logic         hold_clear;
  logic         xfer_ack;
  logic         config_needed;
  logic [15:0]  core_drained;
  logic         core_error;

  // TILE AND RETIRE OUTPUTS
  logic [3:0]   steal_resp_valid;
  logic [3:0]   steal_resp_ok;
  logic [7:0]   steal_resp_queue;
  logic [511:0] steal_resp_desc;
  logic [43:0]  steal_resp_weight;
  logic [15:0]  stat_take;
  logic [175:0] stat_take_weight;
  logic [15:0]  stat_head_read;
  logic [2:0]   ret_count;
  logic         drop_error;

  // INGRESS AND WINDOW
  sched_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_desc     (ing_desc[119:0]),
    .stage_valid  (stage_valid),
    .stage_desc   (stage_desc),
    .stage_weight (stage_weight),
    .stage_take   (stage_take),
    .busy         (ingress_busy)
  );

  sched_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .insert_valid  (stage_valid),
    .insert_desc   (stage_desc),
    .insert_weight (stage_weight),
    .insert_take   (stage_take),
    .issue_fire    (issue_fire),
    .head_valid    (head_valid),
    .issue_desc    (head_desc),
    .issue_weight  (head_weight),
    .busy          (window_busy)
  );

  // SELECT, ISSUE AND COUNTERS
  sched_select u_select (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .mask         (core_mask),
    .thief_busy   (thief_busy),
    .entries      (entries),
    .pending      (pending),
    .work         (work),
    .issue_fire   (issue_fire),
    .pick_valid   (pick_valid),
    .pick_cluster (pick_cluster),
    .pick_tile    (pick_tile),
    .pick_queue   (pick_queue),
    .rotation     (rotation)
  );

  sched_issue u_issue (
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .pick_valid (pick_valid),
    .pick_tile  (pick_tile),
    .pick_queue (pick_queue),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .issue_fire (issue_fire),
    .ret_count  (ret_count),
    .enq_valid  (enq_valid),
    .enq_queue  (enq_queue),
    .enq_desc   (enq_desc),
    .iss_valid  (iss_valid),
    .busy       (issue_busy)
  );

  sched_counters u_counters (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .issue_cluster    ({16{issue_fire}} & pick_cluster),
    .issue_weight     (head_weight),
    .stat_take        (stat_take),
    .stat_take_weight (stat_take_weight),
    .stat_head_read   (stat_head_read),
    .steal_victim     (steal_victim),
    .steal_thief      (steal_thief),
    .steal_weight     (steal_weight),
    .entries          (entries),
    .pending          (pending),
    .work             (work),
    .reported_read    (reported_read),
    .reported_take    (reported_take)
  );

  // STEALING
  sched_steal_arbiter u_steal_arbiter (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .mask                (core_mask),
    .threshold           (core_threshold),
    .entries             (entries),
    .pending             (pending),
    .reported_read       (reported_read),
    .reported_take       (reported_take),
    .steal_victim        (steal_victim),
    .rotation            (rotation),
    .pick_cluster        (pick_cluster),
    .issue_fire          (issue_fire),
    .head_valid          (head_valid),
    .next_head_valid     (head_valid | stage_valid),
    .answer_valid        (answer_valid),
    .answer_victim       (answer_victim),
    .answer_thief        (answer_thief),
    .steal_req_valid     (steal_req_valid),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .thief_busy          (thief_busy),
    .victim_busy         (victim_busy),
    .drained             (drained_now)
  );

  sched_steal_forward u_steal_forward (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .steal_resp_valid  (steal_resp_valid),
    .steal_resp_ok     (steal_resp_ok),
    .steal_resp_queue  (steal_resp_queue),
    .steal_resp_desc   (steal_resp_desc),
    .steal_resp_weight (steal_resp_weight),
    .answer_valid      (answer_valid),
    .answer_victim     (answer_victim),
    .answer_thief      (answer_thief),
    .steal_victim      (steal_victim),
    .steal_thief       (steal_thief),
    .steal_weight      (steal_weight),
    .steal_in_valid    (steal_in_valid),
    .steal_in_queue    (steal_in_queue),
    .steal_in_desc     (steal_in_desc)
  );

  sched_wake u_wake (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .path_busy      (ingress_busy | window_busy | issue_busy),
    .pending        (pending),
    .thief_busy     (thief_busy),
    .victim_busy    (victim_busy),
    .steal_in_valid (steal_in_valid),
    .wake           (wake)
  );

  // REGISTERS AND CROSSING
  sched_mgmt_regs u_mgmt_regs (
    .clk                (mgmt_clk),
    .rst_n              (mgmt_rst_sync_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .xfer_req           (xfer_req),
    .hold_mask          (hold_mask),
    .hold_threshold     (hold_threshold),
    .hold_clear         (hold_clear),
    .core_ack           (xfer_ack),
    .core_config_needed (config_needed),
    .core_drained       (core_drained),
    .core_error         (core_error)
  );

  sched_core_config u_core_config (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .xfer_req       (xfer_req & mgmt_rst_sync_n),  // xfer_req itself clears one mgmt_clk edge later
    .hold_mask      (hold_mask),
    .hold_threshold (hold_threshold),
    .hold_clear     (hold_clear),
    .xfer_ack       (xfer_ack),
    .config_needed  (config_needed),
    .drop_error     (drop_error),
    .drained_now    (drained_now),
    .mask           (core_mask),
    .threshold      (core_threshold),
    .drained        (core_drained),
    .error          (core_error)
  );

  // QUEUE TILES
  queue_tile u_queue_tile0 (
    .core_clk            (core_clk),
    .core_rst_n          (tile_rst_n[0]),
    .wake                (wake[0]),
    .enq_valid           (enq_valid[0]),
    .enq_queue           (enq_queue),
    .enq_desc            (enq_desc),
    .steal_req_valid     (steal_req_valid[0]),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .steal_resp_valid    (steal_resp_valid[0]),
    .steal_resp_ok       (steal_resp_ok[0]),
    .steal_resp_queue    (steal_resp_queue[1:0]),
    .steal_resp_desc     (steal_resp_desc[127:0]),
    .steal_resp_weight   (steal_resp_weight[10:0]),
    .steal_in_valid      (steal_in_valid[0]),
    .steal_in_queue      (steal_in_queue),
    .steal_in_desc       (steal_in_desc),
    .stat_take           (stat_take[3:0]),
    .stat_take_weight    (stat_take_weight[43:0]),
    .stat_head_read      (stat_head_read[3:0]),
    .disp_valid          (cl_disp_valid[3:0]),
    .disp_ready          (cl_disp_ready[3:0]),
    .disp_desc           (cl_disp_desc[511:0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[16:9]),
    .scan_out            (scan_out[16:9])
  );

  queue_tile u_queue_tile1 (
    .core_clk            (core_clk),
    .core_rst_n          (tile_rst_n[1]),
    .wake                (wake[1]),
    .enq_valid           (enq_valid[1]),
    .enq_queue           (enq_queue),
    .enq_desc            (enq_desc),
    .steal_req_valid     (steal_req_valid[1]),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .steal_resp_valid    (steal_resp_valid[1]),
    .steal_resp_ok       (steal_resp_ok[1]),
    .steal_resp_queue    (steal_resp_queue[3:2]),
    .steal_resp_desc     (steal_resp_desc[255:128]),
    .steal_resp_weight   (steal_resp_weight[21:11]),
    .steal_in_valid      (steal_in_valid[1]),
    .steal_in_queue      (steal_in_queue),
    .steal_in_desc       (steal_in_desc),
    .stat_take           (stat_take[7:4]),
    .stat_take_weight    (stat_take_weight[87:44]),
    .stat_head_read      (stat_head_read[7:4]),
    .disp_valid          (cl_disp_valid[7:4]),
    .disp_ready          (cl_disp_ready[7:4]),
    .disp_desc           (cl_disp_desc[1023:512]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[24:17]),
    .scan_out            (scan_out[24:17])
  );

  queue_tile u_queue_tile2 (
    .core_clk            (core_clk),
    .core_rst_n          (tile_rst_n[2]),
    .wake                (wake[2]),
    .enq_valid           (enq_valid[2]),
    .enq_queue           (enq_queue),
    .enq_desc            (enq_desc),
    .steal_req_valid     (steal_req_valid[2]),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .steal_resp_valid    (steal_resp_valid[2]),
    .steal_resp_ok       (steal_resp_ok[2]),
    .steal_resp_queue    (steal_resp_queue[5:4]),
    .steal_resp_desc     (steal_resp_desc[383:256]),
    .steal_resp_weight   (steal_resp_weight[32:22]),
    .steal_in_valid      (steal_in_valid[2]),
    .steal_in_queue      (steal_in_queue),
    .steal_in_desc       (steal_in_desc),
    .stat_take           (stat_take[11:8]),
    .stat_take_weight    (stat_take_weight[131:88]),
    .stat_head_read      (stat_head_read[11:8]),
    .disp_valid          (cl_disp_valid[11:8]),
    .disp_ready          (cl_disp_ready[11:8]),
    .disp_desc           (cl_disp_desc[1535:1024]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[32:25]),
    .scan_out            (scan_out[32:25])
  );

  queue_tile u_queue_tile3 (
    .core_clk            (core_clk),
    .core_rst_n          (tile_rst_n[3]),
    .wake                (wake[3]),
    .enq_valid           (enq_valid[3]),
    .enq_queue           (enq_queue),
    .enq_desc            (enq_desc),
    .steal_req_valid     (steal_req_valid[3]),
    .steal_req_queue     (steal_req_queue),
    .steal_req_threshold (steal_req_threshold),
    .steal_resp_valid    (steal_resp_valid[3]),
    .steal_resp_ok       (steal_resp_ok[3]),
    .steal_resp_queue    (steal_resp_queue[7:6]),
    .steal_resp_desc     (steal_resp_desc[511:384]),
    .steal_resp_weight   (steal_resp_weight[43:33]),
    .steal_in_valid      (steal_in_valid[3]),
    .steal_in_queue      (steal_in_queue),
    .steal_in_desc       (steal_in_desc),
    .stat_take           (stat_take[15:12]),
    .stat_take_weight    (stat_take_weight[175:132]),
    .stat_head_read      (stat_head_read[15:12]),
    .disp_valid          (cl_disp_valid[15:12]),
    .disp_ready          (cl_disp_ready[15:12]),
    .disp_desc           (cl_disp_desc[2047:1536]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[40:33]),
    .scan_out            (scan_out[40:33])
  );

  // RETIRE UNIT
  retire_unit u_retire (
    .core_clk   (core_clk),
    .core_rst_n (retire_rst_n),
    .iss_valid  (iss_valid),
    .cmpl_valid (cl_cmpl_valid),
    .cmpl_ready (cl_cmpl_ready),
    .cmpl_data  (cl_cmpl_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data),
    .wb_seq     (wb_seq),
    .ret_count  (ret_count),
    .drop_error (drop_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in[48:41]),
    .scan_out   (scan_out[48:41])
  );

  // SCAN
  // The top's own nine chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[8:0] = '0;

endmodule
