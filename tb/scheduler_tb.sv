`timescale 1ns/1ps

module scheduler_tb;

  // SIZES AND LIMITS
  localparam int CLUSTERS           = 16;
  localparam int WINDOW_DEPTH       = 4;      // the design's default
  localparam int QUEUE_ENTRIES      = 128;
  localparam int BUFFER_ENTRIES     = 4;
  localparam int CREDITS            = 256;
  localparam int OUTPUT_ENTRIES     = 12;     // three groups of four lanes after the reorder buffer
  localparam int STEAL_LIMIT        = 12;

  // A completion taken in cycle n is in its buffer in n+1, in its half's bank
  // slot in n+2, in the bank's write register in n+3, written with its flag and
  // retired with the SRAM read in n+4, read out in n+5 and on wb_* in n+6.
  localparam int HEAD_ADVANCE_LIMIT = 6;

  // From an idle block, an issue in cycle I is at the tile's enq port in I+1
  // and at the cluster port four cycles later (I+5). The retire unit counts it
  // in its tail in I+3, its root gate opens in I+4 and the ready flops rise in
  // I+5, so ready and the first dispatch offer rise together. The latency from
  // the ingress transfer adds the skid, the weight stage and the window.
  localparam int IDLE_QUIET            = 4;   // quiet cycles before a start counts as one from idle
  localparam int IDLE_DISPATCH_LATENCY = 8;   // ingress transfer to the first dispatch offer, from idle
  localparam int ISSUE_TO_DISPATCH     = 5;
  localparam int TAKE_TO_GRANT         = 3;   // thief's last take to the grant, from the steal round trip

  // Clusters filled to the last entry, one on each local queue and tile
  localparam int FULL_QUEUES [4] = '{0, 5, 10, 15};

  localparam int FLOOR_BURST = 100;
  localparam int FLOOR_THRESHOLDS [2] = '{1, 2};
  localparam logic [15:0] FLOOR_OTHERS [5] = '{16'h0008, 16'h0003, 16'h0017, 16'h000F, 16'hEFFF};

  // Held victims that no other steal case uses
  localparam int HELD_VICTIMS [10] = '{1, 3, 4, 5, 6, 8, 9, 10, 11, 14};
  // Head reads that a full buffer can make before the victim's tile decides,
  // one for each take that the port can make up to then
  localparam int HELD_READS = 3;
  // Cycles from the start of a mask write by which a steal that it allows has reached the thief
  localparam int RACE_WAIT = 60;

  // Clusters of one tile at full rate
  localparam int RATE_THRESHOLDS [3] = '{1, 2, 3};
  localparam int RATE_STREAM = 1000;

  localparam int CORE_RESET_CYCLES  = 8;
  localparam int MGMT_RESET_CYCLES  = 4;
  localparam int MAX_CYCLES         = 40000;
  localparam int STEAL_MAX_CYCLES   = 250000;  // the steal run with its sweep of 420 ready-rise cases

  // A MASK, THRESHOLD or STATUS write that finds no transfer in flight waits
  // for one transfer each way (2 mgmt_clk and 3 core_clk cycles each, about 6
  // mgmt_clk cycles in all) and the edges that sample the request and raise
  // the acknowledge. A write that queues behind another transfer takes about
  // twice as long, which is how a transfer that never stops would show.
  localparam int WRITE_ACK_LIMIT    = 10;
  localparam int TRANSFER_QUIET     = 40;     // mgmt_clk cycles without a write or reset before the limit applies

  // A completion dropped at its transfer edge sets the core's error flag
  // four core_clk edges later.
  localparam int DROP_TO_ERROR      = 4;

  // A write whose transfer a core reset cuts is acknowledged before its
  // value lands, and the next transfer lands within four mgmt_clk cycles.
  localparam int CUT_TRANSFER_WAIT  = 18;     // core_clk cycles

  // Ports must be quiet from this many cycles after the pin falls (the minimum
  // length less its margin) until the synchronizer and distribution flop have
  // passed the rising pin on.
  localparam int CORE_RESET_ACTS    = 6;
  localparam int CORE_RESET_TAIL    = 3;
  localparam int MGMT_RESET_ACTS    = 4;
  localparam int MGMT_RESET_TAIL    = 2;

  localparam logic [3:0] ADDR_MASK      = 4'd0;
  localparam logic [3:0] ADDR_THRESHOLD = 4'd1;
  localparam logic [3:0] ADDR_STATUS    = 4'd2;
  localparam logic [3:0] ADDR_DRAINED   = 4'd3;

  localparam logic [1:0] READY_ALWAYS  = 2'd0;
  localparam logic [1:0] READY_HOLD    = 2'd1;
  localparam logic [1:0] READY_SERVICE = 2'd2;
  localparam logic [1:0] READY_RANDOM  = 2'd3;

  localparam int WEIGHT_RANDOM = 0;
  localparam int WEIGHT_ZERO   = 1;
  localparam int WEIGHT_HEAVY  = 2;
  localparam int WEIGHT_LIGHT  = 3;

  localparam int STATE_ACCEPTED   = 1;
  localparam int STATE_DISPATCHED = 2;
  localparam int STATE_COMPLETED  = 3;

  // DESIGN PORTS
  logic          core_clk;
  logic          mgmt_clk;
  logic          core_rst_n;
  logic          mgmt_rst_n;
  logic          ing_valid;
  wire           ing_ready;
  logic [127:0]  ing_desc;
  wire  [15:0]   cl_disp_valid;
  wire  [15:0]   cl_disp_ready;
  wire  [2047:0] cl_disp_desc;
  wire  [15:0]   cl_cmpl_valid;
  wire  [15:0]   cl_cmpl_ready;
  wire  [1151:0] cl_cmpl_data;
  wire  [3:0]    wb_valid;
  logic          wb_ready;
  wire  [255:0]  wb_data;
  wire  [31:0]   wb_seq;
  logic          reg_req;
  wire           reg_ack;
  logic          reg_write;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire  [31:0]   reg_rdata;
  logic          scan_en;
  logic [48:0]   scan_in;
  wire  [48:0]   scan_out;

  scheduler_top dut (
    .core_clk      (core_clk),
    .mgmt_clk      (mgmt_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_desc      (ing_desc),
    .cl_disp_valid (cl_disp_valid),
    .cl_disp_ready (cl_disp_ready),
    .cl_disp_desc  (cl_disp_desc),
    .cl_cmpl_valid (cl_cmpl_valid),
    .cl_cmpl_ready (cl_cmpl_ready),
    .cl_cmpl_data  (cl_cmpl_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_seq        (wb_seq),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string        test_name;
  int           seed;
  bit           trace_on;
  real          core_period;
  real          core_high;
  real          core_low;
  real          mgmt_period;
  real          mgmt_phase;
  logic [31:0]  random_state;

  // CLUSTER CONTROL
  logic [1:0]   cluster_mode [CLUSTERS];
  logic [7:0]   cluster_percent [CLUSTERS];
  logic [7:0]   cluster_latency_min [CLUSTERS];
  logic [7:0]   cluster_latency_max [CLUSTERS];
  logic [7:0]   cluster_service [CLUSTERS];
  logic         cluster_hold_completion [CLUSTERS];
  logic [7:0]   cluster_gap [CLUSTERS];
  logic [15:0]  model_cmpl_valid;
  logic [1151:0] model_cmpl_data;
  logic [15:0]  inject_active;
  logic [71:0]  inject_data;
  bit           inject_done;
  real          inject_ns;                    // edge of the last injected completion transfer
  longint       inject_cycle;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    cluster_model u_cluster (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .seed            (random_state ^ (32'h9e37_79b9 * (c + 1))),
      .ready_mode      (cluster_mode[c]),
      .ready_percent   (cluster_percent[c]),
      .latency_min     (cluster_latency_min[c]),
      .latency_max     (cluster_latency_max[c]),
      .service_cycles  (cluster_service[c]),
      .completion_hold (cluster_hold_completion[c]),
      .completion_gap  (cluster_gap[c]),
      .disp_valid      (cl_disp_valid[c]),
      .disp_ready      (cl_disp_ready[c]),
      .disp_desc       (cl_disp_desc[128*c +: 128]),
      .cmpl_valid      (model_cmpl_valid[c]),
      .cmpl_ready      (cl_cmpl_ready[c] & ~inject_active[c]),
      .cmpl_data       (model_cmpl_data[72*c +: 72])
    );

    // Injected completions replace the model's offer while they wait.
    assign cl_cmpl_valid[c]          = inject_active[c] | model_cmpl_valid[c];
    assign cl_cmpl_data[72*c +: 72]  = inject_active[c] ? inject_data : model_cmpl_data[72*c +: 72];
  end

  // INGRESS AND WRITEBACK CONTROL
  int           ingress_budget;               // descriptors still to offer, -1 for no end
  int           ingress_gap_percent;
  int           weight_mode;
  bit           ingress_waits_for_reset;      // offer nothing while the core reset pin is low
  bit           ing_taken;
  int           next_id;
  logic [1:0]   wb_mode;
  int           wb_percent;
  int           core_reset_left;

  // REGISTER MODEL
  logic [15:0]  model_mask;
  logic [7:0]   model_threshold;
  logic [15:0]  mask_maybe;                   // every cluster that the core may have enabled now
  bit           register_busy;

  // SCOREBOARD
  logic [127:0] entry_desc [int];
  longint       entry_arrival [int];
  int           entry_state [int];
  int           entry_cluster [int];
  int           seq_owner [256][$];
  logic [7:0]   next_wb_seq;
  int           accepted;
  int           dispatched;
  int           completed;
  int           retired;
  int           total_accepted;
  int           total_retired;
  int           total_injected;
  int           cluster_dispatches [CLUSTERS];
  int           cluster_seq_log [CLUSTERS][$];
  int           cluster_id_log [CLUSTERS][$];
  longint       cluster_cycle_log [CLUSTERS][$];
  longint       cmpl_cycle [int];             // by sequence, the cycle of its completion transfer
  longint       wb_cycle [int];               // by sequence, the cycle it left on wb_*
  int           next_seq;                     // sequence of the next issue, kept by the directed cases
  longint       last_take [CLUSTERS];
  longint       last_enabled [CLUSTERS];

  // MONITOR STATE
  longint       cycle;                        // index of the open core cycle
  longint       trace_origin;
  bit           tracing;
  int           core_low_cycles;
  int           core_pulse;
  int           core_since_rise;
  bit           core_quiet;
  int           mgmt_low_cycles;
  int           mgmt_pulse;
  int           mgmt_since_rise;
  logic [1:0]   reg_req_before;
  longint       mgmt_cycle;
  longint       transfer_cause;               // last mgmt_clk cycle that may have started a transfer
  int           write_ack_worst;
  int           write_ack_checks;
  int           ack_wait;                     // mgmt_clk cycles from reg_req to reg_ack of the last access
  real          request_ns;                   // reg_req rise of the last access
  real          ack_ns;                       // mgmt_clk edge that raised reg_ack of the last access
  logic [15:0]  disp_waiting;
  logic [127:0] disp_waiting_desc [CLUSTERS];
  logic [3:0]   wb_waiting;
  logic [255:0] wb_waiting_data;
  logic [31:0]  wb_waiting_seq;
  logic [32:0]  ready_before;
  int           ing_low_run;
  bit           head_armed;
  logic [7:0]   head_seq;
  longint       head_deadline;
  longint       head_start;
  int           head_checks;
  int           head_worst;
  bit           idle_check;
  bit           issue_barred;                 // no dispatch offer may appear
  longint       measure_from;
  longint       measure_to;
  int           measure_count;
  longint       last_accept;
  int           quiet_run;
  bit           idle_accept_seen;
  bit           accepted_now;
  longint       idle_accept;
  bit           latency_check;
  int           wake_checks;
  int           latency_checks;

  // Steal watch of one thief and one victim in a directed case.
  bit           steal_watch;
  int           steal_thief;
  int           steal_victim_entries;
  int           race_cases;
  int           race_steals;
  longint       race_worst;
  int           steal_floor;
  int           steal_taken;
  bit           steal_armed;
  longint       steal_deadline;

  // HELPERS
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [63:0] result_of(input logic [127:0] desc);
    result_of = {desc[119:64], desc[7:0]} ^ {desc[55:0], desc[63:56]} ^ 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic int weight_of(input logic [127:0] desc);
    int sum;
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      sum += int'(desc[8*k +: 8]);
    end
    return sum;
  endfunction

  function automatic longint trace_cycle();
    return cycle - trace_origin;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [127:0] make_descriptor();
    logic [127:0] desc;
    int style;
    desc = '0;
    style = random_below(4);
    for (int k = 0; k < 8; k++) begin
      case (weight_mode)
        WEIGHT_ZERO:  desc[8*k +: 8] = 8'd0;
        WEIGHT_HEAVY: desc[8*k +: 8] = 8'd255;
        WEIGHT_LIGHT: desc[8*k +: 8] = 8'(random_below(2));
        default: begin
          case (style)
            0:       desc[8*k +: 8] = 8'(next_random());
            1:       desc[8*k +: 8] = 8'(random_below(32));
            2:       desc[8*k +: 8] = random_below(2) ? 8'(next_random()) : 8'd0;
            default: desc[8*k +: 8] = 8'(random_below(8));
          endcase
        end
      endcase
    end
    desc[95:64]   = next_random();
    desc[119:96]  = 24'(next_id);
    desc[127:120] = 8'(next_random());          // ignored at ingress
    next_id++;
    return desc;
  endfunction

  // CLOCKS AND SETTINGS
  initial begin
    test_name = "workload";
    seed = 1;
    core_period = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace_on = $test$plusargs("trace");
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0) random_state = 32'h1;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    mgmt_period = 5.0;

    // A phase off every core edge, moved by the seed, keeps the two clocks unrelated.
    mgmt_phase = 0.3137 + 0.4519 * real'(seed % 11);

    core_clk = 1'b0;
    mgmt_clk = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_desc = '0;
    wb_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(mgmt_phase);
        forever begin
          #(mgmt_period / 2.0) mgmt_clk = 1'b1;
          #(mgmt_period / 2.0) mgmt_clk = 1'b0;
        end
      end
    join_none
  end

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_mode[c] = READY_ALWAYS;
      cluster_percent[c] = 8'd70;
      cluster_latency_min[c] = 8'd8;
      cluster_latency_max[c] = 8'd40;
      cluster_service[c] = 8'd12;
      cluster_hold_completion[c] = 1'b0;
      cluster_gap[c] = 8'd1;
      cluster_dispatches[c] = 0;
      last_take[c] = 0;
      last_enabled[c] = 0;
      disp_waiting_desc[c] = '0;
    end
    inject_active = '0;
    inject_data = '0;
    inject_done = 1'b0;
    inject_ns = 0.0;
    inject_cycle = 0;
    ingress_budget = 0;
    ingress_gap_percent = 0;
    weight_mode = WEIGHT_RANDOM;
    ingress_waits_for_reset = 1'b0;
    ing_taken = 1'b0;
    next_id = 1;
    wb_mode = READY_ALWAYS;
    wb_percent = 80;
    core_reset_left = 24;
    model_mask = 16'hFFFF;
    model_threshold = 8'd8;
    mask_maybe = 16'hFFFF;
    register_busy = 1'b0;
    next_wb_seq = '0;
    accepted = 0;
    dispatched = 0;
    completed = 0;
    retired = 0;
    total_accepted = 0;
    total_retired = 0;
    total_injected = 0;
    cycle = 0;
    trace_origin = 0;
    tracing = 1'b0;
    core_low_cycles = 0;
    core_pulse = 0;
    core_since_rise = 1000;
    core_quiet = 1'b1;
    mgmt_low_cycles = 0;
    mgmt_pulse = 0;
    mgmt_since_rise = 1000;
    reg_req_before = 1'b0;
    mgmt_cycle = 0;
    transfer_cause = 0;
    write_ack_worst = 0;
    write_ack_checks = 0;
    ack_wait = 0;
    request_ns = 0.0;
    ack_ns = 0.0;
    disp_waiting = '0;
    wb_waiting = '0;
    wb_waiting_data = '0;
    wb_waiting_seq = '0;
    ready_before = '1;
    ing_low_run = 0;
    head_armed = 1'b0;
    head_seq = '0;
    head_deadline = 0;
    head_start = 0;
    head_checks = 0;
    head_worst = 0;
    idle_check = 1'b0;
    issue_barred = 1'b0;
    measure_from = -1;
    measure_to = -1;
    measure_count = 0;
    quiet_run = 0;
    idle_accept_seen = 1'b0;
    accepted_now = 1'b0;
    idle_accept = 0;
    latency_check = 1'b0;
    wake_checks = 0;
    latency_checks = 0;
    next_seq = 0;
    steal_watch = 1'b0;
    steal_thief = 0;
    steal_victim_entries = 0;
    steal_floor = 0;
    steal_taken = 0;
    steal_armed = 1'b0;
    steal_deadline = 0;
  end

  // CORE DRIVERS
  // Every input of the design changes on the falling edge, so that nothing
  // races the design's own flops.
  always @(negedge core_clk) begin
    logic pin;
    pin = (core_reset_left == 0);
    if (core_reset_left > 0) begin
      core_reset_left--;
    end
    core_rst_n <= pin;

    if (ing_valid && ing_taken) begin
      ing_valid = 1'b0;
    end
    ing_taken = 1'b0;
    if (!ing_valid && ingress_budget != 0 && !(ingress_waits_for_reset && !pin)
        && random_below(100) >= ingress_gap_percent) begin
      ing_desc = make_descriptor();
      ing_valid = 1'b1;
      if (ingress_budget > 0) begin
        ingress_budget--;
      end
    end

    case (wb_mode)
      READY_HOLD:   wb_ready = 1'b0;
      READY_RANDOM: wb_ready = random_below(100) < wb_percent;
      default:      wb_ready = 1'b1;
    endcase

    if (inject_done) begin
      inject_active = '0;
      inject_done = 1'b0;
    end
  end

  // CORE MONITOR
  // Runs on the rising edge and sees the values of the cycle that ends there.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_cycles == 0) begin
        clear_scoreboard();
      end
      core_low_cycles++;
      core_since_rise = 1000;
    end else begin
      if (core_low_cycles != 0) begin
        core_pulse = core_low_cycles;
        core_since_rise = 0;
        core_low_cycles = 0;
        if (!tracing) begin
          tracing = 1'b1;
          trace_origin = cycle;
        end
      end else if (core_since_rise < 1000) begin
        core_since_rise++;
      end
    end
    core_quiet = !core_rst_n || core_since_rise <= CORE_RESET_TAIL;
    if (!core_rst_n || core_since_rise < 20) begin
      transfer_cause = mgmt_cycle;
    end

    if ((!core_rst_n && core_low_cycles > CORE_RESET_ACTS)
        || (core_rst_n && core_pulse > CORE_RESET_ACTS && core_since_rise <= CORE_RESET_TAIL)) begin
      check_quiet_in_reset();
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      if (mask_maybe[c]) begin
        last_enabled[c] = cycle;
      end
    end

    if (ing_valid && ing_ready) begin
      ing_taken = 1'b1;
    end

    if (!core_quiet) begin
      trace_ready();
      watch_ingress();
      watch_dispatch();
      watch_completion();
      watch_writeback();
      watch_limits();
      watch_wake();
    end else begin
      quiet_run = 0;
      idle_accept_seen = 1'b0;
      disp_waiting = '0;
      wb_waiting = '0;
      head_armed = 1'b0;
      steal_armed = 1'b0;
    end

    if (cycle > ((test_name == "steal") ? STEAL_MAX_CYCLES : MAX_CYCLES)) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", (test_name == "steal") ? STEAL_MAX_CYCLES : MAX_CYCLES));
    end
    cycle++;
  end

  function automatic void clear_scoreboard();
    entry_desc.delete();
    entry_arrival.delete();
    entry_state.delete();
    entry_cluster.delete();
    for (int s = 0; s < 256; s++) begin
      seq_owner[s].delete();
    end
    next_wb_seq = '0;
    accepted = 0;
    dispatched = 0;
    completed = 0;
    retired = 0;
    cmpl_cycle.delete();
    wb_cycle.delete();
    disp_waiting = '0;
    wb_waiting = '0;
    head_armed = 1'b0;
    steal_armed = 1'b0;
  endfunction

  function automatic void check_quiet_in_reset();
    if (ing_ready) fail("ing_ready is high during core reset");
    if (cl_cmpl_ready != 16'h0) fail($sformatf("cl_cmpl_ready is %04h during core reset", cl_cmpl_ready));
    if (cl_disp_valid != 16'h0) fail($sformatf("cl_disp_valid is %04h during core reset", cl_disp_valid));
    if (wb_valid != 4'h0) fail($sformatf("wb_valid is %01h during core reset", wb_valid));
  endfunction

  function automatic void trace_ready();
    logic [32:0] now;
    now = {cl_disp_ready, cl_cmpl_valid, wb_ready};
    if (trace_on && tracing && now !== ready_before) begin
      $display("TR RDY %0d %04h %04h %0d", trace_cycle(), cl_disp_ready, cl_cmpl_valid, wb_ready);
    end
    ready_before = now;
  endfunction

  function automatic void watch_ingress();
    int id;
    if (!(ing_valid && ing_ready)) begin
      return;
    end
    id = int'(ing_desc[119:96]);
    if (entry_state.exists(id)) begin
      fail($sformatf("bench reused descriptor tag %0d", id));
    end
    entry_desc[id] = ing_desc;
    entry_arrival[id] = cycle;
    entry_state[id] = STATE_ACCEPTED;
    accepted++;
    total_accepted++;
    accepted_now = 1'b1;
    last_accept = cycle;
    if (cycle >= measure_from && cycle < measure_to) begin
      measure_count++;
    end
    if (trace_on) begin
      $display("TR ING %0d %032h", trace_cycle(), ing_desc);
    end
  endfunction

  function automatic void watch_dispatch();
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [127:0] desc;
      int id;
      int seq;
      desc = cl_disp_desc[128*c +: 128];

      if (disp_waiting[c] && (!cl_disp_valid[c] || desc !== disp_waiting_desc[c])) begin
        fail($sformatf("cluster %0d: dispatch offer withdrawn or changed before it was taken", c));
      end
      disp_waiting[c] = cl_disp_valid[c] && !cl_disp_ready[c];
      disp_waiting_desc[c] = desc;

      if (steal_armed && c == steal_thief && cl_disp_valid[c]) begin
        steal_armed = 1'b0;
      end

      if (!(cl_disp_valid[c] && cl_disp_ready[c])) begin
        continue;
      end
      id = int'(desc[119:96]);
      seq = int'(desc[127:120]);
      if (!entry_state.exists(id)) begin
        fail($sformatf("cluster %0d: dispatched descriptor %032h was never accepted or was already retired", c, desc));
      end
      if (entry_state[id] != STATE_ACCEPTED) begin
        fail($sformatf("cluster %0d: descriptor tag %0d dispatched twice (first to cluster %0d)", c, id, entry_cluster[id]));
      end
      if (desc[119:0] !== entry_desc[id][119:0]) begin
        fail($sformatf("cluster %0d: descriptor %032h arrived as %032h", c, entry_desc[id], desc));
      end
      if (last_enabled[c] < entry_arrival[id]) begin
        fail($sformatf("cluster %0d: got sequence %02h, accepted at cycle %0d, but its mask bit has been 0 since then",
                       c, seq, entry_arrival[id]));
      end
      foreach (seq_owner[seq][k]) begin
        if (entry_state[seq_owner[seq][k]] != STATE_COMPLETED) begin
          fail($sformatf("sequence %02h issued again while it is still outstanding (more than %0d outstanding)", seq, CREDITS));
        end
      end
      if (seq_owner[seq].size() > 1) begin
        fail($sformatf("sequence %02h held by three descriptors at once", seq));
      end
      seq_owner[seq].push_back(id);
      entry_state[id] = STATE_DISPATCHED;
      entry_cluster[id] = c;
      entry_desc[id] = desc;
      dispatched++;
      cluster_dispatches[c]++;
      cluster_seq_log[c].push_back(seq);
      cluster_id_log[c].push_back(id);
      cluster_cycle_log[c].push_back(cycle);
      last_take[c] = cycle;
      if (trace_on) begin
        $display("TR DSP %0d %0d %032h", trace_cycle(), c, desc);
      end

      if (steal_watch && c == steal_thief) begin
        steal_taken++;
        if (steal_floor > 0 && steal_victim_entries - steal_taken >= steal_floor) begin
          steal_armed = 1'b1;
          steal_deadline = cycle + STEAL_LIMIT;
        end
      end
    end
  endfunction

  function automatic void watch_completion();
    int handshakes;
    int found;
    handshakes = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      handshakes += (cl_cmpl_valid[c] && cl_cmpl_ready[c]) ? 1 : 0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [71:0] data;
      int seq;
      if (!(cl_cmpl_valid[c] && cl_cmpl_ready[c])) begin
        continue;
      end
      data = cl_cmpl_data[72*c +: 72];
      seq = int'(data[71:64]);
      if (trace_on) begin
        $display("TR CMP %0d %0d %018h", trace_cycle(), c, data);
      end
      if (inject_active[c]) begin
        inject_done = 1'b1;
        total_injected++;
        inject_ns = $realtime;
        inject_cycle = cycle;
        continue;
      end
      found = -1;
      foreach (seq_owner[seq][k]) begin
        if (entry_state[seq_owner[seq][k]] == STATE_DISPATCHED && entry_cluster[seq_owner[seq][k]] == c) begin
          found = seq_owner[seq][k];
        end
      end
      if (found < 0) begin
        fail($sformatf("cluster %0d returned sequence %02h that the bench never gave it", c, seq));
      end

      // One-cycle head advance, judged only with nothing else in the retire path.
      if (8'(seq) == next_wb_seq && completed == retired && handshakes == 1 && wb_ready && wb_waiting == 4'h0) begin
        head_armed = 1'b1;
        head_seq = 8'(seq);
        head_start = cycle;
        head_deadline = cycle + HEAD_ADVANCE_LIMIT;
      end
      entry_state[found] = STATE_COMPLETED;
      cmpl_cycle[seq] = cycle;
      completed++;
    end
  endfunction

  function automatic void watch_writeback();
    if (head_armed && !wb_ready) begin
      head_armed = 1'b0;
    end
    if (wb_valid != 4'h0 && wb_valid != 4'h1 && wb_valid != 4'h3 && wb_valid != 4'h7 && wb_valid != 4'hF) begin
      fail($sformatf("wb_valid %04b is not contiguous from lane 0", wb_valid));
    end
    if (wb_waiting != 4'h0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wb_waiting[lane] && (!wb_valid[lane] || wb_data[64*lane +: 64] !== wb_waiting_data[64*lane +: 64]
                                 || wb_seq[8*lane +: 8] !== wb_waiting_seq[8*lane +: 8])) begin
          fail($sformatf("writeback lane %0d changed before it was taken", lane));
        end
      end
      if (wb_valid != wb_waiting) begin
        fail($sformatf("wb_valid changed from %04b to %04b before it was taken", wb_waiting, wb_valid));
      end
    end
    wb_waiting = wb_ready ? 4'h0 : wb_valid;
    wb_waiting_data = wb_data;
    wb_waiting_seq = wb_seq;

    if (wb_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] seq;
        logic [63:0] data;
        int id;
        if (!wb_valid[lane]) begin
          continue;
        end
        seq = wb_seq[8*lane +: 8];
        data = wb_data[64*lane +: 64];
        if (trace_on) begin
          $display("TR WB %0d %0d %02h %016h", trace_cycle(), lane, seq, data);
        end
        if (seq != next_wb_seq) begin
          fail($sformatf("writeback lane %0d carries sequence %02h, expected %02h", lane, seq, next_wb_seq));
        end
        if (seq_owner[seq].size() == 0) begin
          fail($sformatf("writeback of sequence %02h, which was never dispatched", seq));
        end
        id = seq_owner[seq][0];
        if (entry_state[id] != STATE_COMPLETED) begin
          fail($sformatf("writeback of sequence %02h before its completion", seq));
        end
        if (data !== result_of(entry_desc[id])) begin
          fail($sformatf("writeback of sequence %02h carries %016h, expected %016h", seq, data, result_of(entry_desc[id])));
        end
        if (head_armed && seq == head_seq) begin
          head_armed = 1'b0;
          head_checks++;
          if (int'(cycle - head_start) > head_worst) begin
            head_worst = int'(cycle - head_start);
          end
        end
        wb_cycle[int'(seq)] = cycle;
        void'(seq_owner[seq].pop_front());
        entry_desc.delete(id);
        entry_arrival.delete(id);
        entry_state.delete(id);
        entry_cluster.delete(id);
        retired++;
        total_retired++;
        next_wb_seq++;
      end
    end

    if (head_armed && cycle >= head_deadline) begin
      fail($sformatf("completion of the oldest sequence %02h at cycle %0d not on wb_* within %0d cycles",
                     head_seq, head_start, HEAD_ADVANCE_LIMIT));
    end
  endfunction

  function automatic void watch_limits();
    if (dispatched - retired > CREDITS + OUTPUT_ENTRIES) begin
      fail($sformatf("%0d descriptors dispatched and not written back, more than %0d outstanding", dispatched - retired, CREDITS));
    end
    ing_low_run = ing_ready ? 0 : ing_low_run + 1;
    if (steal_armed && cycle >= steal_deadline) begin
      fail($sformatf("no stolen descriptor at cluster %0d within %0d cycles of its last take", steal_thief, STEAL_LIMIT));
    end
    if (idle_check && (cl_disp_valid != 0 || wb_valid != 0 || cl_cmpl_ready != 0)) begin
      fail($sformatf("activity while idle: cl_disp_valid %04h wb_valid %01h cl_cmpl_ready %04h", cl_disp_valid, wb_valid,
                     cl_cmpl_ready));
    end
    if (issue_barred && cl_disp_valid != 16'h0) begin
      fail($sformatf("dispatch offer %04h before the management reset was released, after a reset of both domains",
                     cl_disp_valid));
    end
  endfunction

  // A start from idle: the completion ports open in the cycle of the first
  // dispatch offer, not earlier, and with latency_check set the offer comes a
  // fixed time after the ingress transfer.
  function automatic void watch_wake();
    bit quiet_now;
    quiet_now = cl_disp_valid == 16'h0 && cl_cmpl_ready == 16'h0 && wb_valid == 4'h0 && dispatched == retired
                && inject_active == 16'h0;
    if (quiet_run >= IDLE_QUIET && (cl_disp_valid != 16'h0 || cl_cmpl_ready != 16'h0)) begin
      wake_checks++;
      if (cl_cmpl_ready != 16'hFFFF || $countones(cl_disp_valid) != 1) begin
        fail($sformatf("start from idle: cl_cmpl_ready %04h and cl_disp_valid %04h did not rise together",
                       cl_cmpl_ready, cl_disp_valid));
      end
      if (latency_check) begin
        if (!idle_accept_seen) fail("start from idle without an ingress transfer");
        latency_checks++;
        if (cycle - idle_accept != IDLE_DISPATCH_LATENCY) begin
          fail($sformatf("start from idle: dispatch offer %0d cycles after the ingress transfer, expected %0d",
                         cycle - idle_accept, IDLE_DISPATCH_LATENCY));
        end
      end
    end
    if (quiet_now && accepted_now && !idle_accept_seen) begin
      idle_accept_seen = 1'b1;
      idle_accept = cycle;
    end
    accepted_now = 1'b0;
    if (quiet_now) begin
      quiet_run++;
    end else begin
      quiet_run = 0;
      idle_accept_seen = 1'b0;
    end
  endfunction

  // MANAGEMENT MONITOR
  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_low_cycles++;
      mgmt_since_rise = 1000;
    end else if (mgmt_low_cycles != 0) begin
      mgmt_pulse = mgmt_low_cycles;
      mgmt_low_cycles = 0;
      mgmt_since_rise = 0;
    end else if (mgmt_since_rise < 1000) begin
      mgmt_since_rise++;
    end
    if (((!mgmt_rst_n && mgmt_low_cycles > MGMT_RESET_ACTS)
         || (mgmt_rst_n && mgmt_pulse >= MGMT_RESET_ACTS && mgmt_since_rise <= MGMT_RESET_TAIL)) && reg_ack) begin
      fail("reg_ack is high during management reset");
    end
    if (mgmt_rst_n && mgmt_since_rise > MGMT_RESET_TAIL && reg_ack && reg_req_before == 2'b00) begin
      fail("reg_ack high without a request");
    end
    reg_req_before = {reg_req_before[0], reg_req};
    if (!mgmt_rst_n || mgmt_since_rise <= MGMT_RESET_TAIL) begin
      transfer_cause = mgmt_cycle;
    end
    mgmt_cycle++;
  end

  // CORE SEQUENCE STEPS
  // One picosecond after the edge the monitor and the design have both moved.
  task automatic step();
    @(posedge core_clk);
    #0.001;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic send(input int count, input int mode);
    int waited;
    weight_mode = mode;
    ingress_budget = count;
    waited = 0;
    while (ingress_budget != 0 || ing_valid) begin
      step();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("ingress took no descriptor for %0d cycles (%0d left)", waited, ingress_budget));
      end
    end
  endtask

  task automatic set_clusters(input logic [1:0] mode);
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_mode[c] = mode;
    end
  endtask

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (ingress_budget != 0 || ing_valid || retired != accepted || core_quiet) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d accepted, %0d dispatched, %0d completed, %0d written back)",
                       what, limit, accepted, dispatched, completed, retired));
      end
    end
  endtask

  task automatic clear_logs();
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_seq_log[c].delete();
      cluster_id_log[c].delete();
      cluster_cycle_log[c].delete();
      cluster_dispatches[c] = 0;
    end
  endtask

  // REGISTER HOST
  // The host drives the port on the falling edge of mgmt_clk.
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit done, input bit aligned = 1'b0);
    int waited;
    int ack_limit;
    bit timed;
    longint start;
    string kind;
    kind = write ? "write" : "read";
    done = 1'b0;
    value = '0;
    if (!aligned) begin
      @(negedge mgmt_clk);
    end
    waited = 0;
    while (reg_ack || register_busy) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > 400) fail("register port stayed busy");
    end
    register_busy = 1'b1;
    timed = write && address <= ADDR_STATUS && mgmt_cycle - transfer_cause > TRANSFER_QUIET;
    start = mgmt_cycle;

    // A request raised while the reset synchronizer still holds the port is seen later.
    ack_limit = (!mgmt_rst_n || mgmt_low_cycles != 0 || mgmt_since_rise <= MGMT_RESET_TAIL) ? 2 + MGMT_RESET_TAIL + 1 : 2;
    reg_req = 1'b1;
    request_ns = $realtime;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && address == ADDR_MASK) begin
      mask_maybe <= mask_maybe | data[15:0];
    end
    waited = 0;
    forever begin
      @(negedge mgmt_clk);
      waited++;
      if (!mgmt_rst_n) begin
        reg_req = 1'b0;
        register_busy = 1'b0;
        return;
      end
      if (reg_ack) begin
        ack_ns = $realtime - mgmt_period / 2.0;
        break;
      end
      if (waited > 300) begin
        fail($sformatf("register %s of address %0d not acknowledged after %0d mgmt_clk cycles",
                       kind, address, waited));
      end
    end
    if (!write && waited > ack_limit) begin
      fail($sformatf("read of address %0d acknowledged %0d mgmt_clk cycles after the request", address, waited));
    end
    // A reset during the access restarts the transfer, so such a write is not timed.
    if (timed && transfer_cause < start) begin
      write_ack_checks++;
      if (waited > write_ack_worst) write_ack_worst = waited;
      if (waited > WRITE_ACK_LIMIT) begin
        fail($sformatf("write of address %0d with no transfer in flight acknowledged after %0d mgmt_clk cycles",
                       address, waited));
      end
    end
    ack_wait = waited;
    value = reg_rdata;
    reg_req = 1'b0;
    if (write && address == ADDR_MASK) begin
      model_mask = data[15:0];
      mask_maybe <= data[15:0];
    end
    if (write && address == ADDR_THRESHOLD) begin
      model_threshold = data[7:0];
    end
    if (write && address <= ADDR_STATUS && trace_on && tracing) begin
      $display("TR CFG %0d %04h %02h", trace_cycle(), model_mask, model_threshold);
    end
    // The port samples reg_req in a flop, so the fall is counted from there.
    repeat (2) @(negedge mgmt_clk);
    if (reg_ack && mgmt_rst_n) begin
      fail("reg_ack did not fall in the cycle after reg_req was seen low");
    end
    if (write) begin
      transfer_cause = mgmt_cycle;
    end
    register_busy = 1'b0;
    done = 1'b1;
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    register_access(1'b1, address, data, value, done);
    if (!done) fail($sformatf("write of address %0d cut off", address));
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    bit done;
    register_access(1'b0, address, 32'h0, value, done);
    if (!done) fail($sformatf("read of address %0d cut off", address));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input logic [31:0] care,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("%s: address %0d reads %08h, expected %08h (bits %08h)", what, address, value, expected, care));
    end
  endtask

  // Management reset of the minimum length, with a read of MASK in the first cycle after it.
  task automatic mgmt_reset_pulse(input bit access_after);
    logic [31:0] value;
    bit done;
    @(negedge mgmt_clk);
    mgmt_rst_n <= 1'b0;
    model_mask = 16'hFFFF;
    model_threshold = 8'd8;
    mask_maybe <= 16'hFFFF;
    repeat (MGMT_RESET_CYCLES) @(negedge mgmt_clk);
    mgmt_rst_n <= 1'b1;
    if (access_after) begin
      register_busy = 1'b0;
      register_access(1'b0, ADDR_MASK, 32'h0, value, done, 1'b1);
      if (!done) fail("read after management reset cut off");
      if (value !== 32'h0000_FFFF) begin
        fail($sformatf("MASK reads %08h in the first access after management reset", value));
      end
    end
  endtask

  task automatic core_reset_pulse();
    core_reset_left = CORE_RESET_CYCLES;
    while (core_reset_left != 0 || !core_rst_n) begin
      step();
    end
  endtask

  // INJECTION
  task automatic inject_completion(input int c, input logic [71:0] data);
    int waited;
    @(negedge core_clk);
    inject_data = data;
    inject_active = 16'(1) << c;
    waited = 0;
    while (inject_active != 0) begin
      step();
      waited++;
      if (waited > 200) fail($sformatf("injected completion at cluster %0d never taken", c));
    end
  endtask

  // DIRECTED CASES
  // The victim holds fill descriptors, then only the thieves are enabled and
  // steal from it until its queue falls below the threshold. With one thief
  // there is no contention, so the steal round trip limit is asserted.
  task automatic steal_case(input int threshold, input int fill, input logic [15:0] thieves, input int victim = 0);
    int base;
    int entries;
    int floor_value;
    int expected;
    int stolen;
    int waited;
    longint latest;
    bit seen [256];
    logic [31:0] value;

    wait_drained(2000, "before steal case");
    set_clusters(READY_ALWAYS);
    write_register(ADDR_THRESHOLD, threshold);
    write_register(ADDR_MASK, 32'(16'(1) << victim));
    cluster_mode[victim] = READY_HOLD;
    clear_logs();
    base = int'(next_wb_seq);
    send(fill, WEIGHT_RANDOM);
    wait_cycles(60);
    if (cluster_dispatches[victim] != 0) fail($sformatf("cluster %0d took work with ready low", victim));
    read_register(ADDR_DRAINED, value);
    if (value[victim] !== 1'b0) fail($sformatf("DRAINED shows cluster %0d empty while it holds work", victim));

    // The held victim's full buffer can make HELD_READS head reads before its
    // tile decides, so a steal is granted only while the queue holds the floor
    // and HELD_READS more.
    entries = fill - BUFFER_ENTRIES;
    floor_value = (threshold < 2) ? 2 : threshold;
    expected = (threshold == 0 || entries < floor_value + HELD_READS) ? 0 : entries - floor_value - HELD_READS + 1;
    steal_watch = $countones(thieves) == 1;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (thieves[c]) steal_thief = c;
    end
    steal_victim_entries = entries;
    steal_floor = (threshold == 0) ? 0 : floor_value + HELD_READS;
    steal_taken = 0;
    write_register(ADDR_MASK, {16'h0, thieves});

    waited = 0;
    forever begin
      latest = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (c != victim && last_take[c] > latest) latest = last_take[c];
      end
      if (waited >= 80 && cycle - latest >= 80) break;
      step();
      waited++;
      if (waited > expected * 2 * STEAL_LIMIT + 400) fail("steals did not settle");
    end
    steal_watch = 1'b0;
    steal_armed = 1'b0;

    stolen = 0;
    for (int k = 0; k < 256; k++) seen[k] = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (c == victim) continue;
      if (cluster_dispatches[c] != 0 && !thieves[c]) fail($sformatf("masked cluster %0d took work", c));
      stolen += cluster_dispatches[c];
      foreach (cluster_seq_log[c][k]) seen[cluster_seq_log[c][k]] = 1'b1;
    end
    if (stolen != expected) begin
      fail($sformatf("threshold %0d: %0d descriptors stolen from %0d entries, expected %0d", threshold, stolen,
                     entries, expected));
    end
    for (int k = 0; k < expected; k++) begin
      if (!seen[(base + fill - 1 - k) & 255]) begin
        fail($sformatf("sequence %02h from the tail of cluster %0d was not stolen", (base + fill - 1 - k) & 255, victim));
      end
    end
    if (steal_watch || $countones(thieves) == 1) begin
      foreach (cluster_seq_log[steal_thief][k]) begin
        if (cluster_seq_log[steal_thief][k] != ((base + fill - 1 - k) & 255)) begin
          fail($sformatf("steal %0d took sequence %02h, expected the tail %02h", k, cluster_seq_log[steal_thief][k],
                         (base + fill - 1 - k) & 255));
        end
      end
    end
    read_register(ADDR_DRAINED, value);
    if (value[victim] !== 1'b0) fail($sformatf("DRAINED shows masked cluster %0d empty while it holds work", victim));
    if ((value[15:0] & thieves) != thieves) fail("DRAINED shows a thief busy after the steals ended");

    cluster_mode[victim] = READY_ALWAYS;
    wait_drained(2000, "after steal case");
    if (cluster_dispatches[victim] != fill - expected) fail($sformatf("cluster %0d did not take its remaining work", victim));
    for (int k = 0; k < fill - expected; k++) begin
      if (cluster_seq_log[victim][k] != ((base + k) & 255)) begin
        fail($sformatf("cluster %0d took sequence %02h as its %0d-th, expected %02h", victim, cluster_seq_log[victim][k], k,
                       (base + k) & 255));
      end
    end
    wait_cycles(20);
    expect_register(ADDR_DRAINED, 32'h0000_FFFF, 32'hFFFF_FFFF, "after steal case");
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
    zero_weight_spread("after steal case");
  endtask

  // A burst of issues meets the grant of a steal to cluster 1 or 2.
  task automatic burst_meets_grant(input int offset);
    wait_drained(2000, "before burst and grant");
    set_clusters(READY_ALWAYS);
    write_register(ADDR_MASK, 32'h0000_0001);
    cluster_mode[0] = READY_HOLD;
    cluster_mode[1] = READY_HOLD;
    cluster_mode[2] = READY_HOLD;
    send(30, WEIGHT_RANDOM);
    wait_cycles(50);
    fork
      write_register(ADDR_MASK, 32'h0000_0006);
      begin
        wait_cycles(offset);
        weight_mode = WEIGHT_RANDOM;
        ingress_budget = 12;
      end
    join
    wait_cycles(100);
    cluster_mode[1] = READY_ALWAYS;
    cluster_mode[2] = READY_ALWAYS;
    wait_cycles(60);
    cluster_mode[0] = READY_ALWAYS;
    wait_drained(2000, "after burst and grant");
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // An idle cluster holds no work, so zero-weight descriptors held at every
  // port reach all sixteen. A work count left over from a steal would keep its
  // cluster out.
  task automatic zero_weight_spread(input string what);
    wait_drained(2000, what);
    set_clusters(READY_HOLD);
    clear_logs();
    send(32, WEIGHT_ZERO);
    wait_cycles(40);
    set_clusters(READY_ALWAYS);
    wait_drained(2000, what);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cluster_dispatches[c] == 0) fail($sformatf("%s: cluster %0d got none of 32 zero-weight descriptors", what, c));
    end
  endtask

  // STEAL AND ISSUE CASES
  // The thief holds one heavy descriptor at a held port and the victim a
  // backlog of 20 zero-weight ones, so the victim is the pick until the thief
  // takes its descriptor in cycle t. The thief's pending is then 0 in t+3, in
  // which the grant is computed and S1 picks the thief.
  task automatic steal_setup(input int victim, input int thief, output int heavy);
    start_directed("before steal setup");
    cluster_mode[thief] = READY_HOLD;
    route_to(thief);
    heavy = next_seq;
    send(1, WEIGHT_HEAVY);
    wait_cycles(20);
    write_register(ADDR_MASK, 32'((16'(1) << victim) | (16'(1) << thief)));
    cluster_mode[victim] = READY_HOLD;
    send(20, WEIGHT_ZERO);
    wait_cycles(30);
    next_seq = (heavy + 21) & 255;
    if (cluster_dispatches[thief] != 0 || cluster_dispatches[victim] != 0) fail("steal setup: a held cluster took work");
  endtask

  // One zero-weight descriptor D is timed to issue offset cycles after the
  // grant. At or before the grant the steal takes D, and at 0 the enqueue
  // meets the steal in the victim's tile. After the grant the steal takes the
  // backlog's newest and D stays with the victim.
  task automatic steal_meets_issue(input int victim, input int thief, input int offset);
    int heavy;
    int late;
    int lead;
    int stolen;
    int k;
    longint take;
    steal_setup(victim, thief, heavy);
    late = (heavy + 21) & 255;
    next_seq = (late + 1) & 255;
    lead = TAKE_TO_GRANT + offset - (IDLE_DISPATCH_LATENCY - ISSUE_TO_DISPATCH);
    weight_mode = WEIGHT_ZERO;
    if (lead >= 0) begin
      cluster_mode[thief] = READY_ALWAYS;
      wait_cycles(lead);
      ingress_budget = 1;
    end else begin
      ingress_budget = 1;
      wait_cycles(-lead);
      cluster_mode[thief] = READY_ALWAYS;
    end
    wait_cycles(40);
    if (cluster_dispatches[thief] < 2 || cluster_seq_log[thief][0] != heavy) begin
      fail($sformatf("steal and issue: thief %0d took %0d descriptors, expected its own and a stolen one", thief,
                     cluster_dispatches[thief]));
    end
    take = cluster_cycle_log[thief][0];
    if (last_accept - take != lead) begin
      fail($sformatf("steal and issue setup: ingress transfer %0d cycles after the take, expected %0d", last_accept - take,
                     lead));
    end
    stolen = offset <= 0 ? late : (late - 1) & 255;
    if (cluster_seq_log[thief][1] != stolen) begin
      fail($sformatf("victim %0d, issue %0d cycles after the grant: thief %0d took %02h, expected %02h", victim, offset,
                     thief, cluster_seq_log[thief][1], stolen));
    end
    if (cluster_cycle_log[thief][1] - take > STEAL_LIMIT) begin
      fail($sformatf("stolen descriptor at thief %0d %0d cycles after its last take", thief, cluster_cycle_log[thief][1] - take));
    end
    cluster_mode[victim] = READY_ALWAYS;
    wait_drained(2000, "after steal and issue");
    // The thief steals again while the victim holds enough, always from the
    // tail, so the victim keeps the oldest in order.
    if (cluster_dispatches[victim] + cluster_dispatches[thief] != 22) fail("steal and issue: descriptors lost");
    for (k = 0; k < cluster_dispatches[victim]; k++) begin
      if (cluster_seq_log[victim][k] != ((heavy + 1 + k) & 255)) begin
        fail($sformatf("victim %0d took %02h as its %0d-th, expected %02h", victim, cluster_seq_log[victim][k], k,
                       (heavy + 1 + k) & 255));
      end
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // Ingress streams zero-weight descriptors through the grant and the thief's
  // ready is low from the cycle after its take. What its buffer holds at the
  // release must leave in issue order: an issue that reached the thief before
  // the stolen descriptor would come out ahead of it.
  task automatic steal_blocks_thief(input int victim, input int thief);
    int heavy;
    int waited;
    int held;
    longint reopened;
    steal_setup(victim, thief, heavy);
    weight_mode = WEIGHT_ZERO;
    cluster_mode[thief] = READY_ALWAYS;
    ingress_budget = 12;
    for (waited = 0; cluster_dispatches[thief] == 0; waited++) begin
      step();
      if (waited > 40) fail("thief block: the thief did not take its descriptor");
    end
    cluster_mode[thief] = READY_HOLD;
    wait_cycles(60);
    cluster_mode[thief] = READY_ALWAYS;
    reopened = cycle;
    wait_cycles(40);
    cluster_mode[victim] = READY_ALWAYS;
    wait_drained(2000, "after thief block");
    held = 0;
    for (int k = 1; k < cluster_dispatches[thief] && cluster_cycle_log[thief][k] <= reopened + BUFFER_ENTRIES; k++) begin
      held++;
      if (k > 1 && ((cluster_seq_log[thief][k] - heavy) & 255) <= ((cluster_seq_log[thief][k - 1] - heavy) & 255)) begin
        fail($sformatf("thief block: thief %0d took %02h after %02h", thief, cluster_seq_log[thief][k],
                       cluster_seq_log[thief][k - 1]));
      end
    end
    if (held == 0) fail($sformatf("thief block: thief %0d held nothing at its release", thief));
    next_seq = (next_seq + 12) & 255;
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // The victim dispatches its backlog from cycle r and the thief takes its
  // descriptor in t = r+lead while ingress streams. The victim's port sees no
  // gap while steals take its read port. The thief's next descriptor tells
  // the outcome. In t+11 it is a stolen one (the round trip), from t+13 on a
  // new issue after a refusal, because the thief was busy in between, and
  // earlier a new issue without a grant. Returns 0, 1 or 2 for these.
  task automatic steal_refused(input int victim, input int thief, input int lead, output int outcome);
    int heavy;
    longint after;
    steal_setup(victim, thief, heavy);
    cluster_mode[victim] = READY_ALWAYS;
    wait_cycles(lead);
    weight_mode = WEIGHT_ZERO;
    cluster_mode[thief] = READY_ALWAYS;
    ingress_budget = 16;
    wait_drained(2000, "after refusal case");

    // Whatever happened, the thief must be free to take issues again.
    if (cluster_dispatches[thief] < 2) begin
      send(4, WEIGHT_ZERO);
      next_seq = (next_seq + 4) & 255;
      wait_drained(300, "after refusal case");
    end
    for (int k = 1; k < 12; k++) begin
      if (cluster_cycle_log[victim][k] != cluster_cycle_log[victim][k - 1] + 1) begin
        fail($sformatf("victim %0d: dispatch gap after its %0d-th descriptor while it held a backlog", victim, k));
      end
    end
    if (cluster_dispatches[thief] < 2) fail($sformatf("refusal case: thief %0d took no issue after its own", thief));
    after = cluster_cycle_log[thief][1] - cluster_cycle_log[thief][0];
    if (after == 11) begin
      outcome = 0;
    end else if (after >= 13) begin
      outcome = 1;
    end else begin
      outcome = 2;
    end
    next_seq = (next_seq + 16) & 255;
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // A heavy descriptor parked in cluster 0's buffer keeps the light ones away.
  task automatic heavy_in_buffer();
    int heavy_id;
    logic [31:0] value;
    wait_drained(2000, "before heavy case");
    set_clusters(READY_ALWAYS);
    write_register(ADDR_MASK, 32'h0000_0001);
    cluster_mode[0] = READY_HOLD;
    cluster_mode[1] = READY_HOLD;
    clear_logs();
    heavy_id = next_id;
    send(1, WEIGHT_HEAVY);
    wait_cycles(30);
    write_register(ADDR_MASK, 32'h0000_0003);
    send(8, WEIGHT_LIGHT);
    wait_cycles(40);
    read_register(ADDR_DRAINED, value);
    if (value[1:0] !== 2'b00) fail($sformatf("DRAINED reads %04h with work held at clusters 0 and 1", value[15:0]));
    cluster_mode[1] = READY_ALWAYS;
    wait_cycles(60);
    cluster_mode[0] = READY_ALWAYS;
    wait_drained(2000, "after heavy case");
    if (cluster_dispatches[0] != 1 || cluster_id_log[0][0] != heavy_id) begin
      fail($sformatf("cluster 0 holding weight 2040 took %0d descriptors, expected only the heavy one", cluster_dispatches[0]));
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // STEAL FLOOR CASES
  // At THRESHOLD 1 the victim holds a full buffer and one queued entry, which
  // its tile refuses to give up. The idle thief must take the next issues
  // instead of being granted that entry again and again.
  task automatic floor_thief_takes_issues(input int victim, input int thief);
    int base;
    int first;
    int waited;
    logic [31:0] value;
    start_directed("before floor case");
    write_register(ADDR_THRESHOLD, 32'd1);
    route_to(victim);
    cluster_mode[victim] = READY_HOLD;
    base = next_seq;
    send(BUFFER_ENTRIES + 1, WEIGHT_RANDOM);
    wait_cycles(40);

    // one queued entry, which no steal takes
    write_register(ADDR_MASK, 32'(16'(1) << thief));
    wait_cycles(40);
    if (cluster_dispatches[thief] != 0) begin
      fail($sformatf("floor case: cluster %0d took %0d descriptors from cluster %0d, held on one queued entry", thief,
                     cluster_dispatches[thief], victim));
    end

    // A steal that is granted and refused in a loop leaves the thief idle
    // in about one cycle of six, so one read could miss it.
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_DRAINED, value);
      if (value[thief] !== 1'b1) begin
        fail($sformatf("floor case: DRAINED reads %04h, cluster %0d busy with nothing issued to it", value[15:0], thief));
      end
      if (value[victim] !== 1'b0) fail($sformatf("floor case: DRAINED shows cluster %0d empty while it holds work", victim));
    end
    wait_cycles(20);

    // each new issue reaches the thief as in an idle block
    first = next_id;
    weight_mode = WEIGHT_RANDOM;
    ingress_budget = 8;
    for (waited = 0; cluster_dispatches[thief] < 8; waited++) begin
      step();
      for (int id = first; id < first + 8; id++) begin
        if (entry_state.exists(id) && entry_state[id] == STATE_ACCEPTED
            && cycle - 1 - entry_arrival[id] >= IDLE_DISPATCH_LATENCY) begin
          fail({$sformatf("floor case: descriptor accepted in cycle %0d not offered at idle cluster %0d within %0d cycles,",
                          entry_arrival[id], thief, IDLE_DISPATCH_LATENCY),
                $sformatf(" the latency from an idle block (Interface, Ingress), with cluster %0d held on one queued entry",
                          victim),
                " at THRESHOLD 1"});
        end
      end
      if (waited > 8 + IDLE_DISPATCH_LATENCY) begin
        fail($sformatf("floor case: %0d of 8 descriptors at cluster %0d after %0d cycles", cluster_dispatches[thief],
                       thief, waited));
      end
    end
    wait_cycles(20);
    read_register(ADDR_DRAINED, value);
    if (value[thief] !== 1'b1) begin
      fail($sformatf("floor case: DRAINED reads %04h after cluster %0d took its issues", value[15:0], thief));
    end

    cluster_mode[victim] = READY_ALWAYS;
    wait_drained(2000, "after floor case");
    floor_victim_order(victim, base);
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
  endtask

  // The victim keeps its buffer and last queued entry, in issue order.
  task automatic floor_victim_order(input int victim, input int base);
    if (cluster_dispatches[victim] != BUFFER_ENTRIES + 1) begin
      fail($sformatf("floor case: cluster %0d took %0d descriptors, expected %0d", victim, cluster_dispatches[victim],
                     BUFFER_ENTRIES + 1));
    end
    for (int k = 0; k <= BUFFER_ENTRIES; k++) begin
      if (cluster_seq_log[victim][k] != ((base + k) & 255)) begin
        fail($sformatf("floor case: cluster %0d took sequence %02h as its %0d-th, expected %02h", victim,
                       cluster_seq_log[victim][k], k, (base + k) & 255));
      end
    end
  endtask

  // The victim is masked and held on one queued entry, which no steal can
  // take, while a burst streams to the other clusters. At one transfer per
  // cycle the last of the burst is accepted FLOOR_BURST - 1 cycles after the
  // first and offered IDLE_DISPATCH_LATENCY cycles later. Zero weights spread
  // the burst by rotation. The burst's clusters go idle between issues, but
  // their queues never hold enough for the floor at the victim's decision, so
  // no steal is granted among them.
  task automatic floor_burst(input int threshold, input int victim, input logic [15:0] others);
    int base;
    int issued_before;
    int accepted_before;
    int waited;
    longint first;
    start_directed("before floor burst");
    write_register(ADDR_THRESHOLD, threshold);
    route_to(victim);
    cluster_mode[victim] = READY_HOLD;
    base = next_seq;
    send(BUFFER_ENTRIES + 1, WEIGHT_RANDOM);
    wait_cycles(40);
    write_register(ADDR_MASK, {16'h0, others});
    wait_cycles(20);

    issued_before = dispatched;
    accepted_before = total_accepted;
    weight_mode = WEIGHT_ZERO;
    ingress_budget = FLOOR_BURST;
    first = -1;
    for (waited = 0; dispatched - issued_before < FLOOR_BURST; waited++) begin
      step();
      if (first < 0 && total_accepted != accepted_before) first = last_accept;
      if (waited > 4 * FLOOR_BURST) begin
        fail($sformatf("floor burst at THRESHOLD %0d, %0d other clusters: %0d of %0d descriptors issued after %0d cycles",
                       threshold, $countones(others), dispatched - issued_before, FLOOR_BURST, waited));
      end
    end
    if (cycle - 1 - first > FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY) begin
      fail({$sformatf("floor burst at THRESHOLD %0d, %0d other clusters: the last of %0d descriptors issued %0d cycles",
                      threshold, $countones(others), FLOOR_BURST, cycle - 1 - first),
            $sformatf(" after the first ingress transfer, expected %0d (one transfer per cycle, then %0d cycles to the port",
                      FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY, IDLE_DISPATCH_LATENCY),
            " as from idle)"});
    end

    cluster_mode[victim] = READY_ALWAYS;
    wait_drained(2000, "after floor burst");
    floor_victim_order(victim, base);
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
  endtask

  // FEW CLUSTERS AT FULL RATE
  // The four clusters of one tile take in every cycle and complete 2 to 20
  // cycles later. A grant among them would find the victim's queue already
  // read into its buffer, and each refused steal costs issue cycles. From
  // idle, the last of a burst is offered FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY
  // cycles after its first transfer, and a stream is accepted in every cycle.
  task automatic few_clusters_rate(input int threshold, input int mode, input logic [15:0] clusters);
    int issued_before;
    int accepted_before;
    longint first;
    string what;
    what = $sformatf("rate case at THRESHOLD %0d, MASK %04h, %0s counts", threshold, clusters,
                     mode == WEIGHT_ZERO ? "zero" : "random");
    start_directed({"before ", what});
    write_register(ADDR_THRESHOLD, threshold);
    write_register(ADDR_MASK, {16'h0, clusters});
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_latency_min[c] = 8'd2;
      cluster_latency_max[c] = 8'd20;
    end
    wb_mode = READY_ALWAYS;
    wait_cycles(20);

    // burst from idle
    issued_before = dispatched;
    accepted_before = total_accepted;
    weight_mode = mode;
    ingress_budget = FLOOR_BURST;
    first = -1;
    for (int waited = 0; dispatched - issued_before < FLOOR_BURST; waited++) begin
      step();
      if (first < 0 && total_accepted != accepted_before) first = last_accept;
      if (waited > 4 * FLOOR_BURST) begin
        fail($sformatf("%s: %0d of %0d descriptors issued after %0d cycles", what, dispatched - issued_before,
                       FLOOR_BURST, waited));
        break;
      end
    end
    if (cycle - 1 - first > FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY) begin
      fail($sformatf("%s: the last of %0d descriptors offered %0d cycles after the first ingress transfer, expected %0d",
                     what, FLOOR_BURST, cycle - 1 - first, FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY));
    end
    wait_drained(2000, {"after the burst of the ", what});

    // stream
    ingress_budget = -1;
    wait_cycles(100);
    measure_count = 0;
    measure_from = cycle;
    measure_to = cycle + RATE_STREAM;
    wait_cycles(RATE_STREAM + 1);
    $display("bench: %s, stream %0d descriptors in %0d cycles", what, measure_count, RATE_STREAM);
    if (measure_count != RATE_STREAM) begin
      fail($sformatf("%s: %0d descriptors accepted in %0d cycles of a stream", what, measure_count, RATE_STREAM));
    end
    ingress_budget = 0;
    wait_drained(3000, {"after the stream of the ", what});

    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_latency_min[c] = 8'd8;
      cluster_latency_max[c] = 8'd40;
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
  endtask

  // VICTIM'S READY RISING AROUND A STEAL
  // Cluster 13 alone is enabled and held not ready, with a full buffer and
  // the floor, max(THRESHOLD, 2), and `above` more entries in its queue.
  // Cluster 0 alone is then enabled beside it. T is the cycle of cluster 0's
  // first take, a stolen descriptor, or RACE_WAIT cycles after the mask
  // write starts where no steal comes. Cluster 13's ready rises in
  // T + rise and stays high, and a burst of FLOOR_BURST descriptors is
  // offered from T + start. Whatever the victim's port does, no steal may
  // be granted that its tile refuses, since a refused grant costs cluster 0
  // issue cycles and brings nothing: the last of the burst is offered
  // FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY cycles after its first transfer,
  // and cluster 0 takes exactly the tail entries that a held victim gives up,
  // those above the floor and HELD_READS more.
  task automatic victim_ready_rise(input int threshold, input int above, input int rise, input int start);
    localparam int VICTIM = 13;
    localparam int THIEF = 0;
    int base;
    int fill;
    int floor_value;
    int expected;
    int issued_before;
    int accepted_before;
    longint t_ref;
    longint first;
    string what;
    floor_value = (threshold < 2) ? 2 : threshold;
    fill = BUFFER_ENTRIES + floor_value + above;
    expected = (above >= HELD_READS) ? above - HELD_READS + 1 : 0;
    what = $sformatf("ready rise at THRESHOLD %0d, floor + %0d queued, ready in T+%0d, burst from T+%0d", threshold, above,
                     rise, start);
    start_directed({"before ", what});
    if (model_threshold != threshold) write_register(ADDR_THRESHOLD, threshold);
    route_to(VICTIM);
    cluster_mode[VICTIM] = READY_HOLD;
    base = next_seq;
    send(fill, WEIGHT_RANDOM);
    wait_cycles(40);
    if (cluster_dispatches[VICTIM] != 0 || !cl_disp_valid[VICTIM]) begin
      fail($sformatf("%s: cluster %0d took %0d descriptors with ready low, or offers none", what, VICTIM,
                     cluster_dispatches[VICTIM]));
    end

    // Settings made after a step take effect at the pins in the cycle
    // numbered cycle.
    fork
      write_register(ADDR_MASK, 32'(16'(1) << THIEF));
      begin
        for (int waited = 0; cluster_dispatches[THIEF] == 0 && waited < RACE_WAIT; waited++) step();
        t_ref = (cluster_dispatches[THIEF] != 0) ? cluster_cycle_log[THIEF][0] : cycle;
        issued_before = cluster_dispatches[THIEF];
        first = -1;
        for (int waited = 0; cluster_dispatches[THIEF] - issued_before < FLOOR_BURST || cycle <= t_ref + start; waited++) begin
          if (cycle == t_ref + rise) cluster_mode[VICTIM] = READY_ALWAYS;
          if (cycle == t_ref + start) begin
            weight_mode = WEIGHT_ZERO;
            ingress_budget = FLOOR_BURST;
            accepted_before = total_accepted;
          end
          step();
          if (cycle > t_ref + start && first < 0 && total_accepted != accepted_before) first = last_accept;
          if (waited > 4 * FLOOR_BURST) begin
            fail($sformatf("%s: %0d of %0d descriptors issued after %0d cycles", what,
                           cluster_dispatches[THIEF] - issued_before, FLOOR_BURST, waited));
            break;
          end
        end
      end
    join
    race_cases++;
    race_steals += cluster_dispatches[THIEF] - FLOOR_BURST;
    if (cluster_cycle_log[THIEF][$] - first > race_worst) race_worst = cluster_cycle_log[THIEF][$] - first;
    if (cluster_cycle_log[THIEF][$] - first > FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY) begin
      fail($sformatf("%s: the last of %0d descriptors offered %0d cycles after the first ingress transfer, expected %0d",
                     what, FLOOR_BURST, cluster_cycle_log[THIEF][$] - first, FLOOR_BURST - 1 + IDLE_DISPATCH_LATENCY));
    end
    wait_drained(2000, {"after the ", what});

    if (cluster_dispatches[THIEF] != FLOOR_BURST + expected) begin
      fail($sformatf("%s: cluster %0d took %0d descriptors from cluster %0d, expected %0d", what, THIEF,
                     cluster_dispatches[THIEF] - FLOOR_BURST, VICTIM, expected));
    end
    for (int k = 0; k < expected; k++) begin
      if (cluster_seq_log[THIEF][k] != ((base + fill - 1 - k) & 255)) begin
        fail($sformatf("%s: steal %0d took sequence %02h, expected the tail %02h", what, k, cluster_seq_log[THIEF][k],
                       (base + fill - 1 - k) & 255));
      end
    end
    for (int k = 0; k < fill - expected; k++) begin
      if (cluster_seq_log[VICTIM][k] != ((base + k) & 255)) begin
        fail($sformatf("%s: cluster %0d took sequence %02h as its %0d-th, expected %02h", what, VICTIM,
                       cluster_seq_log[VICTIM][k], k, (base + k) & 255));
      end
    end
  endtask

  task automatic test_steal_race();
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_latency_min[c] = 8'd2;
      cluster_latency_max[c] = 8'd40;
    end
    wb_mode = READY_ALWAYS;
    for (int threshold = 1; threshold <= 3; threshold++) begin
      for (int above = 0; above <= HELD_READS; above++) begin
        for (int rise = 1; rise <= 5; rise++) begin
          for (int start = 1; start <= 7; start++) begin
            victim_ready_rise(threshold, above, rise, start);
          end
        end
      end
    end
    $display("bench: steal_race %0d cases, %0d descriptors stolen, last of a burst offered at most %0d cycles after its first transfer",
             race_cases, race_steals, race_worst);
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_latency_min[c] = 8'd8;
      cluster_latency_max[c] = 8'd40;
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
  endtask

  task automatic test_steal_floor();
    floor_thief_takes_issues(12, 3);
    foreach (FLOOR_THRESHOLDS[t]) begin
      foreach (FLOOR_OTHERS[k]) begin
        floor_burst(FLOOR_THRESHOLDS[t], 12, FLOOR_OTHERS[k]);
      end
    end
    foreach (RATE_THRESHOLDS[t]) begin
      few_clusters_rate(RATE_THRESHOLDS[t], WEIGHT_ZERO, 16'h000F);
      few_clusters_rate(RATE_THRESHOLDS[t], WEIGHT_RANDOM, 16'h000F);
    end
  endtask

  // Register file contents, unused addresses and unused bits.
  task automatic register_checks();
    logic [31:0] noise;
    expect_register(ADDR_MASK, 32'h0000_FFFF, '1, "MASK after reset");
    expect_register(ADDR_THRESHOLD, 32'h0000_0008, '1, "THRESHOLD after reset");
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    expect_register(ADDR_DRAINED, 32'h0000_FFFF, '1, "DRAINED when idle");
    for (int address = 4; address < 16; address++) begin
      expect_register(4'(address), 32'h0, '1, "unused address");
      write_register(4'(address), next_random() | 32'h1);
      expect_register(4'(address), 32'h0, '1, "unused address after a write");
    end
    noise = next_random();
    write_register(ADDR_MASK, {noise[31:16], 16'h5A3C});
    expect_register(ADDR_MASK, 32'h0000_5A3C, '1, "MASK read back");
    write_register(ADDR_THRESHOLD, {noise[31:8], 8'hC7});
    expect_register(ADDR_THRESHOLD, 32'h0000_00C7, '1, "THRESHOLD read back");
    write_register(ADDR_DRAINED, 32'h0);
    expect_register(ADDR_DRAINED, 32'h0000_FFFF, '1, "DRAINED after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFE);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after writing 0 to bit 0");
    expect_register(ADDR_MASK, 32'h0000_5A3C, '1, "MASK after other writes");
    write_register(ADDR_MASK, 32'h0000_FFFF);
    write_register(ADDR_THRESHOLD, 32'd8);
  endtask

  // Random traffic with mask and threshold writes in mid-flight.
  task automatic random_traffic(input int rounds, input bit change_registers);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        cluster_mode[c] = random_below(4) == 0 ? READY_ALWAYS : READY_RANDOM;
        cluster_percent[c] = 8'(30 + random_below(70));
        cluster_latency_min[c] = 8'(1 + random_below(8));
        cluster_latency_max[c] = 8'(10 + random_below(40));
      end
      wb_mode = random_below(3) == 0 ? READY_ALWAYS : READY_RANDOM;
      wb_percent = 40 + random_below(60);
      ingress_gap_percent = random_below(3) == 0 ? 0 : random_below(60);
      weight_mode = random_below(6) == 0 ? WEIGHT_ZERO : WEIGHT_RANDOM;
      ingress_budget = -1;
      if (change_registers) begin
        logic [15:0] mask;
        int choice;
        mask = 16'(next_random());
        if ($countones(mask) < 2) mask = mask | 16'h0180;
        write_register(ADDR_MASK, {16'h0, mask});
        choice = random_below(6);
        write_register(ADDR_THRESHOLD, choice == 0 ? 0 : choice == 1 ? 1 : choice == 2 ? 2 : choice == 3 ? 255 :
                                        choice == 4 ? 8 : 3 + random_below(20));
      end
      wait_cycles(80 + random_below(80));
    end
    ingress_budget = 0;
    ingress_gap_percent = 0;
    set_clusters(READY_ALWAYS);
    wb_mode = READY_ALWAYS;
    if (change_registers) begin
      write_register(ADDR_MASK, 32'h0000_FFFF);
      write_register(ADDR_THRESHOLD, 32'd8);
    end
    wait_drained(3000, "after random traffic");
  endtask

  // Every cluster of the mask read back gets work from a burst, and no other.
  task automatic issue_follows_mask(input string what);
    logic [31:0] mask;
    wait_drained(3000, what);
    read_register(ADDR_MASK, mask);
    mask_maybe <= mask[15:0];
    if (mask[15:0] != 16'h0) begin
      clear_logs();
      send(64, WEIGHT_RANDOM);
      wait_drained(2000, what);
      for (int c = 0; c < CLUSTERS; c++) begin
        if (mask[c] && cluster_dispatches[c] == 0) begin
          fail($sformatf("%s: MASK reads %04h but cluster %0d got none of 64 descriptors", what, mask[15:0], c));
        end
      end
    end
  endtask

  // DIRECTED ROUTING
  // A MASK of one cluster sends the next issues there. The sequence of each
  // issue is known because issues are counted from a drained block.
  task automatic start_directed(input string what);
    wait_drained(3000, what);
    next_seq = int'(next_wb_seq);
    set_clusters(READY_ALWAYS);
    clear_logs();
  endtask

  task automatic route_to(input int c);
    if (model_mask != 16'(1) << c) begin
      write_register(ADDR_MASK, 32'(16'(1) << c));
    end
  endtask

  task automatic wait_dispatched(input string what);
    int waited;
    waited = 0;
    while (ingress_budget != 0 || ing_valid || dispatched != accepted) begin
      step();
      waited++;
      if (waited > 1000) fail($sformatf("%s: %0d accepted descriptors not dispatched", what, accepted - dispatched));
    end
  endtask

  // Issues count descriptors to cluster c and returns the first sequence.
  task automatic issue_to(input int c, input int count, output int first);
    route_to(c);
    first = next_seq;
    send(count, WEIGHT_RANDOM);
    wait_dispatched("directed issue");
    next_seq = (next_seq + count) & 255;
    if (cluster_seq_log[c].size() < count || cluster_seq_log[c][$] != ((first + count - 1) & 255)) begin
      fail($sformatf("directed issue to cluster %0d did not get sequence %02h", c, (first + count - 1) & 255));
    end
  endtask

  // Single descriptors through cluster c until the next sequence falls in bank.
  task automatic align_to_bank(input int bank, input int c);
    int first;
    if (((bank - next_seq) & 3) != 0) begin
      issue_to(c, (bank - next_seq) & 3, first);
      wait_drained(300, "bank alignment");
    end
  endtask

  task automatic release_completions(input int a, input int b, output longint both);
    int waited;
    int seq_a;
    int seq_b;
    seq_a = cluster_seq_log[a][$];
    seq_b = cluster_seq_log[b][$];
    cmpl_cycle.delete(seq_a);
    cmpl_cycle.delete(seq_b);
    cluster_hold_completion[a] = 1'b0;
    cluster_hold_completion[b] = 1'b0;
    waited = 0;
    while (!cmpl_cycle.exists(seq_a) || !cmpl_cycle.exists(seq_b)) begin
      step();
      waited++;
      if (waited > 20) fail($sformatf("completions of clusters %0d and %0d not taken after release", a, b));
    end
    if (cmpl_cycle[seq_a] != cmpl_cycle[seq_b]) begin
      fail($sformatf("clusters %0d and %0d released together completed in cycles %0d and %0d", a, b, cmpl_cycle[seq_a],
                     cmpl_cycle[seq_b]));
    end
    both = cmpl_cycle[seq_a];
  endtask

  // RETIRE TIMING CASES
  // Cluster older holds sequence X and cluster younger X+4, which fall in the
  // same bank, and X+1 to X+3 already wait behind X. Both completions are
  // released in the same cycle c0, and the one written first sets the
  // writeback cycles. With X first, X leaves at c0+6 and X+4 at c0+8 when
  // both come from one half (the slot reloads two cycles later), or at c0+7
  // when they come from the two halves (the loser stays one cycle in its
  // slot). With X second, X leaves later by the same amount.
  task automatic bank_race(input int bank, input int older, input int younger, input int filler, output bit older_first,
                           output bit younger_first);
    int seq;
    int rest;
    int other;
    longint c0;
    longint second;
    start_directed("before bank race");
    align_to_bank(bank, filler);
    cluster_hold_completion[older] = 1'b1;
    cluster_hold_completion[younger] = 1'b1;
    issue_to(older, 1, seq);
    issue_to(filler, 3, rest);
    issue_to(younger, 1, other);
    wait_cycles(60);
    if (completed != dispatched - 2) fail("bank race setup: the filler completions are missing");
    release_completions(older, younger, c0);
    wait_drained(300, "after bank race");
    second = (older < 8) == (younger < 8) ? c0 + 8 : c0 + 7;
    older_first = wb_cycle[seq] == c0 + HEAD_ADVANCE_LIMIT && wb_cycle[other] == second;
    younger_first = wb_cycle[seq] == c0 + HEAD_ADVANCE_LIMIT + ((older < 8) == (younger < 8) ? 2 : 1)
                    && wb_cycle[other] == second + 1;
    if (!older_first && !younger_first) begin
      fail($sformatf("bank %0d race of clusters %0d and %0d: writeback of %02h at c0+%0d and %02h at c0+%0d", bank,
                     older, younger, seq, wb_cycle[seq] - c0, other, wb_cycle[other] - c0));
    end
  endtask

  // Ties in a row on one bank between the halves alternate between them.
  task automatic tie_run(input int bank);
    bit west_first [4];
    bit east_first [4];
    for (int k = 0; k < 4; k++) begin
      bank_race(bank, 1, 9, 2, west_first[k], east_first[k]);
      if (k > 0 && west_first[k] == west_first[k - 1]) begin
        fail($sformatf("bank %0d: west/east ties %0d and %0d in a row both went %0s", bank, k - 1, k,
                       west_first[k] ? "west" : "east"));
      end
    end
  endtask

  // Round-robin within one half on one bank. After a grant to the half's last
  // cluster the pick starts again from its first.
  task automatic round_robin(input int bank, input int base);
    int filler;
    int seq;
    bit older_first;
    bit younger_first;
    filler = (base + 11) & 15;
    for (int k = 0; k < 2; k++) begin
      start_directed("before round-robin grant");
      align_to_bank(bank, filler);
      issue_to(k == 0 ? base + 2 : base + 7, 1, seq);
      wait_drained(300, "after round-robin grant");
    end
    bank_race(bank, base, base + 5, filler, older_first, younger_first);
    if (!older_first) fail($sformatf("bank %0d: cluster %0d was not picked first after cluster %0d", bank, base, base + 7));
    bank_race(bank, base + 6, base + 1, filler, older_first, younger_first);
    if (!older_first) fail($sformatf("bank %0d: cluster %0d was not picked first after cluster %0d", bank, base + 6, base + 5));
  endtask

  // One cluster returns eight completions, one every two cycles, which is the
  // most one cluster can pass. Each arrives as its predecessor leaves the
  // buffer and must still reach wb_* exactly six cycles after its transfer.
  task automatic paced_completions(input int c);
    int first;
    int seq;
    start_directed("before paced completions");
    cluster_hold_completion[c] = 1'b1;
    issue_to(c, 8, first);
    wait_cycles(60);
    cluster_gap[c] = 8'd2;
    cluster_hold_completion[c] = 1'b0;
    wait_drained(300, "after paced completions");
    cluster_gap[c] = 8'd1;
    for (int k = 0; k < 8; k++) begin
      seq = (first + k) & 255;
      if (k > 0 && cmpl_cycle[seq] - cmpl_cycle[(seq - 1) & 255] != 2) begin
        fail($sformatf("cluster %0d: paced completion %0d came %0d cycles after the previous one", c, k,
                       cmpl_cycle[seq] - cmpl_cycle[(seq - 1) & 255]));
      end
      if (wb_cycle[seq] - cmpl_cycle[seq] != HEAD_ADVANCE_LIMIT) begin
        fail($sformatf("cluster %0d: paced completion of %02h on wb_* %0d cycles after its transfer, expected %0d", c,
                       seq, wb_cycle[seq] - cmpl_cycle[seq], HEAD_ADVANCE_LIMIT));
      end
    end
  endtask

  // 256 sequences outstanding. Sequence S retires, then S+1 to S+255 are held
  // at their clusters and S+256, which is S again, completes first. It is in
  // the window and must be written, although the bank last wrote its row.
  task automatic full_window(input int late);
    int first;
    int seq;
    start_directed("before full window");
    align_to_bank(0, (late + 3) & 15);
    issue_to((late + 3) & 15, 1, first);
    wait_drained(300, "full window start");
    for (int c = 0; c < CLUSTERS; c++) cluster_hold_completion[c] = 1'b1;
    write_register(ADDR_MASK, 32'(~(16'(1) << late) & 16'hFFFF));
    send(255, WEIGHT_RANDOM);
    wait_dispatched("full window");
    next_seq = (next_seq + 255) & 255;
    issue_to(late, 1, seq);
    if (seq != first || dispatched - retired != CREDITS) begin
      fail($sformatf("full window setup: sequence %02h with %0d outstanding", seq, dispatched - retired));
    end
    cluster_hold_completion[late] = 1'b0;
    wait_cycles(40);
    if (!cmpl_cycle.exists(seq) || entry_state[seq_owner[seq][$]] != STATE_COMPLETED) fail("full window: no completion");
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after a completion in a full window");
    for (int c = 0; c < CLUSTERS; c++) cluster_hold_completion[c] = 1'b0;
    wait_drained(3000, "after full window");
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // COMPLETIONS AT THE TAIL
  // A completion of the sequence that is issued next, the tail, lies outside
  // the window and is dropped like one further out: it sets the STATUS error
  // flag and writes nothing back. First the window is empty, so the tail is
  // the head, and a completion at the tail comes from each half. The retire
  // unit takes no completion while it is empty (cl_cmpl_ready is low), so the
  // last result is held at wb_* by a low wb_ready, which keeps the unit awake
  // with no sequence outstanding. Then the head's sequence F7 is held at
  // cluster 0, and sixteen times a completion at the tail comes from each
  // half and one more sequence is issued to cluster 1, so that the tail moves
  // from F8 across the wrap to 07: every bank of both halves meets a
  // completion at the tail twice in a window that does not wrap and twice in
  // one that wraps.
  task automatic tail_completion(input int c, input string where);
    int tail_seq;
    int retired_before;
    tail_seq = next_seq;
    retired_before = retired;
    inject_completion(c, {8'(tail_seq), 64'hDEAD_BEEF_0000_0003});
    wait_cycles(30);
    if (retired != retired_before) fail($sformatf("writeback moved after a completion of %02h at the tail %s", tail_seq, where));
    expect_register(ADDR_STATUS, 32'h1, '1, $sformatf("STATUS after a completion of %02h at the tail %s from cluster %0d",
                                                      tail_seq, where, c));
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
  endtask

  task automatic tail_completions();
    int first;
    int count;
    int injected_before;
    start_directed("before completions at the tail");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS before completions at the tail");
    injected_before = total_injected;
    wb_mode = READY_HOLD;
    send(1, WEIGHT_RANDOM);
    wait_dispatched("completions at the tail");
    next_seq = (next_seq + 1) & 255;
    for (int k = 0; k < 300 && wb_valid == 4'h0; k++) begin
      step();
    end
    wait_cycles(10);
    if (wb_valid != 4'h1 || completed != dispatched || wb_seq[7:0] != 8'(next_seq - 1)) begin
      fail($sformatf("completions at the tail: the last result does not wait at wb_* with the window empty (wb_valid %04b, wb_seq %02h)",
                     wb_valid, wb_seq[7:0]));
    end
    tail_completion(6, "of an empty window");
    tail_completion(9, "of an empty window");
    wb_mode = READY_ALWAYS;
    wait_drained(300, "after completions at the tail of an empty window");

    count = (8'hF7 - next_seq) & 255;
    if (count != 0) begin
      write_register(ADDR_MASK, 32'h0000_FFFF);
      send(count, WEIGHT_RANDOM);
      wait_drained(3000, "before the held head at F7");
      next_seq = (next_seq + count) & 255;
    end
    if (next_seq != 8'hF7 || next_wb_seq != 8'hF7) fail($sformatf("completions at the tail: head at %02h, expected F7", next_wb_seq));
    cluster_hold_completion[0] = 1'b1;
    issue_to(0, 1, first);
    for (int k = 0; k < 16; k++) begin
      string where;
      if (k < 8) where = "behind the head held at F7, window not wrapped";
      else where = "behind the head held at F7, window wrapped";
      wait_cycles(10);  // margin after the dispatch for the retire unit to count the issue
      tail_completion(2 + k % 6, where);
      tail_completion(8 + k % 8, where);
      issue_to(1, 1, first);
    end
    if (retired != dispatched - 17) fail("completions at the tail: writeback moved while the head was held");
    cluster_hold_completion[0] = 1'b0;
    wait_drained(1000, "after completions at the tail");
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after completions at the tail");
    if (total_injected - injected_before != 34) begin
      fail($sformatf("%0d completions at the tail taken, expected 34", total_injected - injected_before));
    end
    $display("bench: 34 completions at the tail dropped, 2 in an empty window, 16 in a window that does not wrap and 16 in one that wraps");
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // HEAD READ AND BANK WRITE CASES
  // Releases the held completions of clusters a and b, gap cycles apart.
  task automatic release_apart(input int a, input int b, input int gap, output longint first);
    int waited;
    int seq_a;
    int seq_b;
    seq_a = cluster_seq_log[a][$];
    seq_b = cluster_seq_log[b][$];
    cmpl_cycle.delete(seq_a);
    cmpl_cycle.delete(seq_b);
    cluster_hold_completion[a] = 1'b0;
    wait_cycles(gap);
    cluster_hold_completion[b] = 1'b0;
    waited = 0;
    while (!cmpl_cycle.exists(seq_a) || !cmpl_cycle.exists(seq_b)) begin
      step();
      waited++;
      if (waited > 20) fail($sformatf("completions of clusters %0d and %0d not taken after release", a, b));
    end
    if (cmpl_cycle[seq_b] - cmpl_cycle[seq_a] != gap) begin
      fail($sformatf("clusters %0d and %0d released %0d cycles apart completed %0d cycles apart", a, b, gap,
                     cmpl_cycle[seq_b] - cmpl_cycle[seq_a]));
    end
    first = cmpl_cycle[seq_a];
  endtask

  // The head reads sequence X from its bank in the cycle in which X+4, from
  // the other half, is written to the same bank (gap 1), or one cycle after
  // (gap 2). X+1 to X+3 wait already. The read and the write go to different
  // rows, so each result still leaves six cycles after its transfer.
  task automatic head_read_meets_write(input int bank, input int gap);
    int seq;
    int rest;
    int other;
    longint c0;
    start_directed("before head read and write");
    align_to_bank(bank, 2);
    cluster_hold_completion[1] = 1'b1;
    cluster_hold_completion[9] = 1'b1;
    issue_to(1, 1, seq);
    issue_to(2, 3, rest);
    issue_to(9, 1, other);
    wait_cycles(60);
    if (completed != dispatched - 2) fail("head read and write setup: the filler completions are missing");
    release_apart(1, 9, gap, c0);
    wait_drained(300, "after head read and write");
    if (wb_cycle[seq] != c0 + HEAD_ADVANCE_LIMIT || wb_cycle[other] != c0 + gap + HEAD_ADVANCE_LIMIT) begin
      fail($sformatf("bank %0d, write %0d cycles after the head read: writeback of %02h at c0+%0d and %02h at c0+%0d",
                     bank, gap, seq, wb_cycle[seq] - c0, other, wb_cycle[other] - c0));
    end
  endtask

  // A second completion of the head's sequence X arrives lag cycles after X,
  // from the other half. It meets X in the bank select (0), in the write
  // register (1), with X's flag set while the head reads X (2), and after X
  // has left the window (3). Every copy is dropped and X leaves once, on
  // time. At lag 0 the bank may keep either, so the copy carries the same data.
  task automatic duplicate_meets_head(input int lag);
    int seq;
    int id;
    logic [63:0] result;
    start_directed("before duplicate of the head");
    cluster_hold_completion[3] = 1'b1;
    issue_to(3, 1, seq);
    wait_cycles(30);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS before duplicate of the head");
    id = seq_owner[seq][0];
    result = result_of(entry_desc[id]);
    cmpl_cycle.delete(seq);
    step();
    cluster_hold_completion[3] = 1'b0;
    wait_cycles(lag);
    inject_completion(12, {8'(seq), lag == 0 ? result : ~result});
    if (!cmpl_cycle.exists(seq) || inject_cycle - cmpl_cycle[seq] != lag) begin
      fail($sformatf("duplicate of the head: copy taken %0d cycles after the original, expected %0d",
                     inject_cycle - cmpl_cycle[seq], lag));
    end
    wait_drained(300, "after duplicate of the head");
    if (wb_cycle[seq] != cmpl_cycle[seq] + HEAD_ADVANCE_LIMIT) begin
      fail($sformatf("duplicate %0d cycles after the head: %02h on wb_* %0d cycles after its completion", lag, seq,
                     wb_cycle[seq] - cmpl_cycle[seq]));
    end
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h1, '1, $sformatf("STATUS after a duplicate %0d cycles after the head", lag));
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
  endtask

  // STATUS CASES
  // The head's completion at cluster c is held so that writeback stays
  // still, and completions outside the window are injected at cluster c^8.
  task automatic hold_head(input int c, output int head);
    start_directed("before STATUS cases");
    cluster_hold_completion[c] = 1'b1;
    issue_to(c, 1, head);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS before the drop cases");
  endtask

  // The error flag rises at edge E, and the first mgmt_clk edge after E
  // loads the synchronizer. A read acknowledged at the third mgmt_clk edge
  // after E or later sees the drop, and one acknowledged at the first or
  // second does not.
  task automatic read_meets_drop(input int c);
    int head;
    int missed;
    int seen;
    int edges;
    logic [31:0] value;
    hold_head(c, head);
    missed = 0;
    seen = 0;
    for (int lag = 0; lag < 24; lag++) begin
      inject_completion(c ^ 8, {8'(head + 64 + lag), 64'hDEAD_BEEF_0000_0003});
      wait_cycles(lag);
      read_register(ADDR_STATUS, value);
      edges = int'($ceil((ack_ns - (inject_ns + real'(DROP_TO_ERROR) * core_period)) / mgmt_period));
      if (value[0] !== (edges >= 3)) begin
        fail($sformatf("STATUS read acknowledged at the mgmt_clk edge %0d after the error flag rose reads %0d", edges,
                       value[0]));
      end
      missed += value[0] ? 0 : 1;
      seen += value[0] ? 1 : 0;
      wait_cycles(10);
      write_register(ADDR_STATUS, 32'h1);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
    end
    $display("bench: STATUS reads around a drop: %0d before it, %0d after it", missed, seen);
    if (missed == 0 || seen == 0) fail("STATUS read sweep did not straddle the drop");
    cluster_hold_completion[c] = 1'b0;
    wait_drained(300, "after STATUS reads around a drop");
  endtask

  // A drop transferred before the clear's reg_req is cleared, and one
  // transferred after its reg_ack is kept. The order in between is free.
  task automatic clear_meets_drop(input int c);
    int head;
    int cleared;
    int kept;
    int between;
    real request;
    real acknowledge;
    logic [31:0] value;
    hold_head(c, head);
    cleared = 0;
    kept = 0;
    between = 0;
    for (int lag = -8; lag <= 48; lag += 4) begin
      step();
      fork
        begin
          if (lag < 0) wait_cycles(-lag);
          write_register(ADDR_STATUS, 32'h1);
          request = request_ns;
          acknowledge = ack_ns;
        end
        begin
          if (lag > 0) wait_cycles(lag);
          inject_completion(c ^ 8, {8'(head + 64 + lag), 64'hDEAD_BEEF_0000_0004});
        end
      join
      wait_cycles(30);
      read_register(ADDR_STATUS, value);
      if (inject_ns < request) begin
        if (value[0] !== 1'b0) fail($sformatf("drop %0.3f ns before the clear's request survived it", request - inject_ns));
        cleared++;
      end else if (inject_ns > acknowledge) begin
        if (value[0] !== 1'b1) fail($sformatf("drop %0.3f ns after the clear's acknowledge was lost", inject_ns - acknowledge));
        kept++;
      end else begin
        between++;
      end
      if (value[0]) begin
        write_register(ADDR_STATUS, 32'h1);
        expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
      end
    end
    $display("bench: drops around a STATUS clear: %0d cleared before it, %0d kept after it, %0d during it", cleared, kept,
             between);
    if (cleared == 0 || kept == 0 || between == 0) fail("STATUS clear sweep did not straddle the drop");
    cluster_hold_completion[c] = 1'b0;
    wait_drained(300, "after drops around a STATUS clear");
  endtask

  // REGISTER WRITE CASES
  // A write raised in the cycle after the previous write's handshake ends.
  // That transfer has returned by then, so the write is acknowledged in the
  // time of a lone write, and the core holds the second value.
  task automatic write_after_write(input int first, input int second);
    logic [31:0] value;
    bit done;
    start_directed("before back-to-back writes");
    write_register(ADDR_MASK, 32'(16'(1) << first));
    register_access(1'b1, ADDR_MASK, 32'(16'(1) << second), value, done, 1'b1);
    if (!done) fail("second of two back-to-back writes cut off");
    if (ack_wait > WRITE_ACK_LIMIT) begin
      fail($sformatf("write right after another acknowledged after %0d mgmt_clk cycles", ack_wait));
    end
    send(16, WEIGHT_RANDOM);
    wait_drained(1000, "after back-to-back writes");
    if (cluster_dispatches[second] != 16) begin
      fail($sformatf("back-to-back MASK writes: cluster %0d got %0d of 16 descriptors", second, cluster_dispatches[second]));
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // Cluster c has taken four descriptors, whose completions it holds, and
  // six more wait in its queue behind a low ready when its MASK bit is
  // cleared. All ten still go to c and complete there. DRAINED shows c empty
  // once its queue is taken, although its completions are still owed, and
  // writeback waits for them.
  task automatic disable_meets_work(input int c);
    int first;
    int retired_before;
    logic [31:0] value;
    start_directed("before disable with work");
    first = next_seq;
    route_to(c);
    cluster_hold_completion[c] = 1'b1;
    send(4, WEIGHT_RANDOM);
    wait_dispatched("disable with work");
    cluster_mode[c] = READY_HOLD;
    send(6, WEIGHT_RANDOM);
    wait_cycles(40);
    retired_before = retired;
    write_register(ADDR_MASK, 32'(~(16'(1) << c) & 16'hFFFF));
    read_register(ADDR_DRAINED, value);
    if (value[c] !== 1'b0) fail($sformatf("DRAINED shows disabled cluster %0d empty with six descriptors queued", c));

    send(32, WEIGHT_RANDOM);
    wait_cycles(100);
    if (cluster_dispatches[c] != 4) fail($sformatf("disabled cluster %0d took %0d descriptors with ready low", c,
                                                   cluster_dispatches[c]));
    if (cl_cmpl_ready[c] !== 1'b1) fail($sformatf("disabled cluster %0d: cl_cmpl_ready low while it owes completions", c));
    cluster_mode[c] = READY_ALWAYS;
    wait_cycles(40);
    if (cluster_dispatches[c] != 10) fail($sformatf("disabled cluster %0d took %0d of its 10 descriptors", c,
                                                    cluster_dispatches[c]));
    for (int k = 0; k < 10; k++) begin
      if (cluster_seq_log[c][k] != ((first + k) & 255)) begin
        fail($sformatf("disabled cluster %0d took %02h as its %0d-th, expected %02h", c, cluster_seq_log[c][k], k,
                       (first + k) & 255));
      end
    end
    read_register(ADDR_DRAINED, value);
    if (value[c] !== 1'b1) fail($sformatf("DRAINED shows disabled cluster %0d busy after its queue was taken", c));
    if (retired != retired_before) fail("writeback passed a sequence whose completion is held");

    cluster_hold_completion[c] = 1'b0;
    wait_drained(1000, "after disable with work");
    if (cluster_dispatches[c] != 10) fail($sformatf("disabled cluster %0d got new work", c));
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // A write of MASK to one cluster, with one descriptor offered to the idle
  // block as soon as reg_ack rises. Returns the cycles from its ingress
  // transfer to its dispatch, which are IDLE_DISPATCH_LATENCY when the core
  // holds the new mask at reg_ack.
  task automatic write_and_send(input int target, input bit aligned, input string what, output int delay);
    logic [31:0] value;
    bit done;
    clear_logs();
    fork
      begin
        register_access(1'b1, ADDR_MASK, 32'(16'(1) << target), value, done, aligned);
        if (!done) fail($sformatf("%s: write cut off", what));
      end
      begin
        @(posedge reg_ack);
        weight_mode = WEIGHT_RANDOM;
        ingress_budget = 1;
      end
    join
    wait_drained(300, what);
    if (cluster_dispatches[target] != 1) fail($sformatf("%s: the descriptor did not go to cluster %0d", what, target));
    delay = int'(cluster_cycle_log[target][0] - last_accept);
  endtask

  // A write in the first cycles after a management reset meets the transfer
  // that the reset starts. It waits for that transfer and then for its own,
  // so the core holds the new mask at reg_ack.
  task automatic write_after_mgmt_reset();
    int target;
    int delay;
    for (int lead = 0; lead < 8; lead++) begin
      wait_drained(3000, "before a write after management reset");
      set_clusters(READY_ALWAYS);
      wb_mode = READY_ALWAYS;
      target = random_below(CLUSTERS);
      mgmt_reset_pulse(1'b0);
      repeat (lead) @(negedge mgmt_clk);
      write_and_send(target, 1'b1, "write after management reset", delay);
      if (delay != IDLE_DISPATCH_LATENCY) begin
        fail($sformatf("write %0d mgmt_clk cycles after management reset: dispatch %0d cycles after ingress, expected %0d",
                       lead, delay, IDLE_DISPATCH_LATENCY));
      end
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // A MASK write swept across a core reset, from before the pin falls to
  // after the transfer that the reset starts. A write whose transfer is in
  // flight as the core leaves reset is acknowledged without landing, within
  // four mgmt_clk cycles of the pin's rise, and its value comes with the
  // next transfer. A write requested after the core has left reset, three
  // cycles after the pin at the latest, is acknowledged only once its value
  // has landed.
  task automatic write_across_core_reset();
    int target;
    int delay;
    int early;
    int worst;
    real pin_rise;
    early = 0;
    worst = 0;
    for (int lag = -12; lag < 36; lag += 2) begin
      wait_drained(3000, "before a write across a core reset");
      set_clusters(READY_ALWAYS);
      wb_mode = READY_ALWAYS;
      target = random_below(CLUSTERS);
      pin_rise = 0.0;
      fork
        begin
          if (lag < 0) wait_cycles(-lag);
          core_reset_pulse();
          pin_rise = $realtime - 0.001 - core_low;
        end
        begin
          if (lag > 0) wait_cycles(lag);
          write_and_send(target, 1'b0, "write across a core reset", delay);
        end
      join
      if (pin_rise == 0.0 || ack_ns < pin_rise) fail("write across a core reset acknowledged before the reset ended");
      if (request_ns > pin_rise + 3.0 * core_period && delay != IDLE_DISPATCH_LATENCY) begin
        fail($sformatf("write requested %0.3f ns after the core reset pin rose: dispatch %0d cycles after ingress, expected %0d",
                       request_ns - pin_rise, delay, IDLE_DISPATCH_LATENCY));
      end
      if (delay > IDLE_DISPATCH_LATENCY && ack_ns - pin_rise > 4.0 * mgmt_period) begin
        fail($sformatf("write acknowledged before its value landed, %0.3f ns after the core reset pin rose", ack_ns - pin_rise));
      end
      if (delay > IDLE_DISPATCH_LATENCY + CUT_TRANSFER_WAIT) begin
        fail($sformatf("write %0d cycles from a core reset: dispatch %0d cycles after ingress", lag, delay));
      end
      early += delay > IDLE_DISPATCH_LATENCY ? 1 : 0;
      if (delay - IDLE_DISPATCH_LATENCY > worst) worst = delay - IDLE_DISPATCH_LATENCY;
    end
    $display("bench: %0d of 24 writes across a core reset acknowledged before their value landed, dispatch up to %0d cycles late",
             early, worst);
    if (early == 0) fail("no write in the core reset sweep had its transfer cut");
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // TESTS
  task automatic test_workload();
    longint load_start;
    real    load_start_ns;
    real    load_end_ns;
    real    idle_start_ns;
    set_clusters(READY_ALWAYS);
    wb_mode = READY_ALWAYS;
    weight_mode = WEIGHT_RANDOM;
    ingress_budget = -1;
    wait_cycles(300);

    measure_count = 0;
    measure_from = cycle;
    measure_to = cycle + 2000;
    load_start_ns = $realtime;
    wait_cycles(2001);
    load_end_ns = $realtime;
    $display("FIGURE descriptors_per_cycle %0.4f", real'(measure_count) / 2000.0);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    if (measure_count != 2000) fail($sformatf("%0d descriptors accepted in 2000 cycles of steady load", measure_count));

    // All-zero stretch: each cluster needs 12 cycles per descriptor, so only
    // an even spread keeps up.
    weight_mode = WEIGHT_ZERO;
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_mode[c] = READY_SERVICE;
      cluster_service[c] = 8'd12;
    end
    wait_cycles(300);
    measure_count = 0;
    measure_from = cycle;
    measure_to = cycle + 1000;
    wait_cycles(1001);
    $display("FIGURE zero_weight_descriptors_per_cycle %0.4f", real'(measure_count) / 1000.0);
    if (measure_count != 1000) fail($sformatf("%0d all-zero descriptors accepted in 1000 cycles", measure_count));

    ingress_budget = 0;
    set_clusters(READY_ALWAYS);
    wait_drained(3000, "after load");
    wait_cycles(40);
    idle_check = 1'b1;
    idle_start_ns = $realtime;
    wait_cycles(600);
    idle_check = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_steal();
    int outcome;
    int refusals;
    steal_case(8, 30, 16'h0006);
    for (int offset = seed % 3; offset < 30; offset += 3) begin
      burst_meets_grant(offset);
    end
    heavy_in_buffer();
    random_traffic(6, 1'b0);
    steal_case(8, 30, 16'h0002);
    steal_case(8, 40, 16'h0100);

    // other victims, and thieves that share a tile
    steal_case(8, 30, 16'h7000, 2);
    steal_case(3, 24, 16'h0080, 15);
    steal_case(8, 30, 16'hD000, 7);
    steal_case(2, 20, 16'h0009, 13);

    // every other cluster as a held victim, stolen down to the floor and the
    // reads that its buffer can still make
    foreach (HELD_VICTIMS[k]) begin
      steal_case(2, BUFFER_ENTRIES + 2 + HELD_READS + 2, 16'(1) << ((HELD_VICTIMS[k] + 8) % CLUSTERS), HELD_VICTIMS[k]);
    end

    // the enqueue meeting the steal on every local queue, and the cycles either side
    for (int victim = 0; victim < 4; victim++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        steal_meets_issue(victim, 8 + 2 * victim, offset);
      end
    end

    // and in the grant's cycle on every other queue
    for (int victim = 4; victim < CLUSTERS; victim++) begin
      steal_meets_issue(victim, (victim + 5) % CLUSTERS, 0);
    end
    steal_blocks_thief(6, 13);

    // A victim that drains toward the floor. The arbiter grants only while the
    // victim's tile must still hold the floor at its decision, so no grant of
    // the sweep is refused.
    refusals = 0;
    for (int lead = 0; lead < 16; lead += 2) begin
      steal_refused(2, 9, lead, outcome);
      $display("bench: refusal case with the thief %0d cycles after the victim: %0s", lead,
               outcome == 0 ? "steal" : outcome == 1 ? "refusal" : "no grant");
      refusals += outcome == 1;
    end
    if (refusals != 0) fail($sformatf("%0d of 8 steals in the refusal sweep refused by the victim's tile", refusals));

    // a held victim whose ready rises around a steal
    test_steal_race();
  endtask

  task automatic test_mask();
    int one;
    logic [31:0] value;
    register_checks();

    // Every cluster that holds work reads as not drained.
    set_clusters(READY_HOLD);
    clear_logs();
    send(48, WEIGHT_RANDOM);
    wait_cycles(40);
    read_register(ADDR_DRAINED, value);
    set_clusters(READY_ALWAYS);
    wait_drained(2000, "busy clusters");
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cluster_dispatches[c] != 0 && value[c] !== 1'b0) begin
        fail($sformatf("DRAINED reads %04h while cluster %0d held %0d descriptors", value[15:0], c, cluster_dispatches[c]));
      end
    end

    test_steal_floor();
    steal_case(0, 30, 16'h0006);
    steal_case(1, 30, 16'h0006);
    steal_case(2, 30, 16'h0006);
    steal_case(255, 30, 16'h0006);

    // All clusters but one masked in mid-traffic.
    one = random_below(CLUSTERS);
    ingress_budget = -1;
    ingress_gap_percent = 20;
    wait_cycles(100);
    write_register(ADDR_MASK, 32'(16'(1) << one));
    wait_cycles(200);
    ingress_budget = 0;
    ingress_gap_percent = 0;
    wait_drained(2000, "one cluster enabled");
    write_register(ADDR_MASK, 32'h0000_FFFF);

    // A masked cluster drains its queued work and then reads as drained.
    one = random_below(CLUSTERS);
    write_register(ADDR_MASK, 32'(16'(1) << one));
    cluster_mode[one] = READY_HOLD;
    clear_logs();
    send(6, WEIGHT_RANDOM);
    wait_cycles(40);
    write_register(ADDR_MASK, 32'(~(16'(1) << one)));
    read_register(ADDR_DRAINED, value);
    if (value[one] !== 1'b0) fail($sformatf("DRAINED shows masked cluster %0d empty with 6 descriptors queued", one));
    ingress_budget = 100;
    wait_cycles(200);
    if (cluster_dispatches[one] != 0) fail($sformatf("held cluster %0d took work", one));
    cluster_mode[one] = READY_ALWAYS;
    wait_drained(2000, "masked cluster");
    if (cluster_dispatches[one] != 6) begin
      fail($sformatf("masked cluster %0d took %0d descriptors, expected its 6 queued ones", one, cluster_dispatches[one]));
    end
    wait_cycles(10);
    read_register(ADDR_DRAINED, value);
    if (value[15:0] !== 16'hFFFF) fail($sformatf("DRAINED reads %04h after the masked cluster drained", value[15:0]));
    write_register(ADDR_MASK, 32'h0000_FFFF);

    // A write right after another, and a disable that meets queued and taken work
    one = random_below(CLUSTERS);
    write_after_write(one, (one + 1 + random_below(CLUSTERS - 1)) % CLUSTERS);
    disable_meets_work(random_below(CLUSTERS));

    // STATUS reads and clears around a drop
    read_meets_drop(random_below(CLUSTERS));
    clear_meets_drop(random_below(CLUSTERS));

    random_traffic(10, 1'b1);
  endtask

  task automatic test_fill();
    logic [31:0] value;
    int held;
    int waited;

    // One cluster alone with ready low until ingress backs off, for each
    // local queue of the tiles in turn. Stealing is off so that the count
    // below is exact.
    write_register(ADDR_THRESHOLD, 32'd0);
    foreach (FULL_QUEUES[k]) begin
      int full;
      int helper;
      full = FULL_QUEUES[k];
      helper = full ^ 1;
      wait_drained(2000, "before fill");
      write_register(ADDR_MASK, 32'(16'(1) << full));
      set_clusters(READY_ALWAYS);
      cluster_mode[full] = READY_HOLD;
      clear_logs();
      weight_mode = WEIGHT_RANDOM;
      ingress_budget = -1;
      for (waited = 0; ing_low_run < 100; waited++) begin
        step();
        if (waited > 2000) fail($sformatf("ingress did not back off with cluster %0d full", full));
      end
      read_register(ADDR_DRAINED, value);
      if (value[full] !== 1'b0) fail($sformatf("DRAINED shows the full cluster %0d empty", full));

      // Whatever waits ahead of the queues now goes to the helper, which
      // leaves exactly the backlog of the full cluster untaken.
      ingress_budget = 0;
      write_register(ADDR_MASK, 32'((16'(1) << full) | (16'(1) << helper)));
      for (waited = 0; waited < 60 || cycle - last_take[helper] < 60 || ing_valid; waited++) begin
        step();
        if (waited > 2000) fail($sformatf("ingress did not drain to cluster %0d", helper));
      end
      held = accepted - dispatched;
      $display("bench: cluster %0d holds %0d descriptors with ready low", full, held);
      if (held > QUEUE_ENTRIES + BUFFER_ENTRIES) begin
        fail($sformatf("cluster %0d holds %0d descriptors, more than its queue and buffer (%0d)", full, held,
                       QUEUE_ENTRIES + BUFFER_ENTRIES));
      end
      if (held < QUEUE_ENTRIES + BUFFER_ENTRIES) begin
        fail($sformatf("cluster %0d was left out with %0d descriptors, before its queue of %0d was full", full, held,
                       QUEUE_ENTRIES));
      end
      cluster_mode[full] = READY_ALWAYS;
      wait_drained(2000, "after fill");
      if (cluster_dispatches[full] != held) fail($sformatf("cluster %0d did not take its backlog", full));
    end
    write_register(ADDR_THRESHOLD, 32'd8);
    write_register(ADDR_MASK, 32'h0000_FFFF);

    // Fill again with the default threshold, then release into open traffic.
    write_register(ADDR_MASK, 32'h0000_0001);
    cluster_mode[0] = READY_HOLD;
    ingress_budget = -1;
    for (waited = 0; ing_low_run < 50; waited++) begin
      step();
      if (waited > 2000) fail("ingress did not back off with cluster 0 full");
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
    wait_cycles(100);
    cluster_mode[0] = READY_ALWAYS;
    wait_cycles(300);
    ingress_budget = 0;
    wait_drained(3000, "after second fill");

    // A second fill with stalls and random weights on four clusters.
    write_register(ADDR_MASK, 32'h0000_8421);
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_mode[c] = READY_RANDOM;
      cluster_percent[c] = 8'd5;
    end
    ingress_budget = -1;
    wait_cycles(700);
    set_clusters(READY_ALWAYS);
    ingress_budget = 0;
    wait_drained(3000, "after stalled fill");
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  task automatic test_retire();
    logic [31:0] value;
    int oldest_cluster;
    int tail_seq;
    int id;
    int retired_before;
    int completed_before;

    // One descriptor at a time, so that every completion meets an empty path
    // and every start is one from idle.
    set_clusters(READY_ALWAYS);
    wb_mode = READY_ALWAYS;
    wait_cycles(IDLE_QUIET + 3);
    latency_check = 1'b1;
    for (int k = 0; k < 12; k++) begin
      send(1, WEIGHT_RANDOM);
      wait_drained(300, "single descriptor");
      wait_cycles(IDLE_QUIET + 3);
    end
    latency_check = 1'b0;
    if (latency_checks < 12) fail($sformatf("only %0d of 12 single descriptors started from idle", latency_checks));
    $display("FIGURE head_advance_cycles %0d", head_worst);
    if (head_checks < 12) fail($sformatf("head advance measured on only %0d of 12 completions", head_checks));

    // Each cluster alone gets four single descriptors, so that every bank of
    // both halves sees a completion that is both the oldest and the newest.
    for (int c = 0; c < CLUSTERS; c++) begin
      write_register(ADDR_MASK, 32'(16'(1) << c));
      for (int k = 0; k < 4; k++) begin
        send(1, WEIGHT_RANDOM);
        wait_drained(300, "single descriptor per cluster");
      end
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);

    // All clusters hold dispatch and then completions, so that the buffers
    // fill and all sixteen completion ports offer in the same cycle.
    for (int pass = 0; pass < 2; pass++) begin
      set_clusters(READY_HOLD);
      for (int c = 0; c < CLUSTERS; c++) cluster_hold_completion[c] = 1'b1;
      wb_mode = pass == 0 ? READY_ALWAYS : READY_RANDOM;
      send(160, WEIGHT_RANDOM);
      wait_cycles(40);
      set_clusters(READY_ALWAYS);
      for (int waited = 0; dispatched != accepted; waited++) begin
        step();
        if (waited > 1000) fail("held burst not dispatched");
      end
      wait_cycles(60);
      for (int c = 0; c < CLUSTERS; c++) cluster_hold_completion[c] = 1'b0;
      wait_drained(3000, "after held completions");
    end
    wb_mode = READY_ALWAYS;

    // Three results, which fit in the output stage in any grouping, wait there
    // with the reorder buffer empty until wb_ready rises.
    wb_mode = READY_HOLD;
    send(3, WEIGHT_RANDOM);
    wait_cycles(150);
    if (wb_valid == 4'h0) fail("wb_valid low with three results waiting behind a held wb_ready");
    wb_mode = READY_ALWAYS;
    wait_drained(300, "after the output stage wait");

    // Writeback held across the end of a burst that runs into the credit limit.
    weight_mode = WEIGHT_RANDOM;
    ingress_budget = 300;
    wait_cycles(40);
    wb_mode = READY_HOLD;
    while (ingress_budget != 0 || completed != dispatched || accepted != dispatched) begin
      step();
      if (ing_low_run > 300) break;
    end
    wait_cycles(200);
    if (wb_valid == 4'h0) fail("wb_valid fell with results waiting behind a held wb_ready");
    wb_mode = READY_ALWAYS;
    wait_drained(3000, "after writeback stall");
    wait_cycles(20);
    idle_check = 1'b1;
    wait_cycles(50);
    idle_check = 1'b0;

    // Duplicate and out-of-window completions. The cluster of the oldest
    // sequence holds its completions, so the others wait behind the head.
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS before injection");
    write_register(ADDR_MASK, 32'h0000_0003);
    cluster_hold_completion[0] = 1'b1;
    cluster_hold_completion[1] = 1'b1;
    clear_logs();
    retired_before = retired;
    completed_before = completed;
    send(8, WEIGHT_RANDOM);
    wait_cycles(60);
    if (cluster_dispatches[0] + cluster_dispatches[1] != 8) fail("injection setup: not all eight descriptors dispatched");
    id = seq_owner[next_wb_seq][0];
    oldest_cluster = entry_cluster[id];
    cluster_hold_completion[1 - oldest_cluster] = 1'b0;
    wait_cycles(60);
    if (completed - completed_before != cluster_dispatches[1 - oldest_cluster]) fail("injection setup: completions missing");
    if (cluster_dispatches[1 - oldest_cluster] == 0) fail("injection setup: all eight descriptors went to one cluster");

    // Duplicate of a completed sequence that waits behind the head, with other data.
    id = cluster_id_log[1 - oldest_cluster][0];
    inject_completion(5, {entry_desc[id][127:120], ~result_of(entry_desc[id])});
    wait_cycles(30);
    expect_register(ADDR_STATUS, 32'h1, '1, "STATUS after a duplicate completion");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");

    // Sequences beyond the issued window, on every bank of both halves.
    for (int k = 0; k < 8; k++) begin
      tail_seq = (int'(next_wb_seq) + 8 + 40 + k) & 255;
      inject_completion(k < 4 ? 4 + k : 8 + k, {8'(tail_seq), 64'hDEAD_BEEF_0000_0001});
      wait_cycles(30);
      if (retired != retired_before) fail("writeback moved while the oldest sequence was held");
      expect_register(ADDR_STATUS, 32'h1, '1, $sformatf("STATUS after an out-of-window completion of %02h", tail_seq));
      write_register(ADDR_STATUS, 32'h1);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
    end
    cluster_hold_completion[oldest_cluster] = 1'b0;
    wait_drained(1000, "after injection");

    // A sequence that has already retired, behind the head.
    cluster_hold_completion[0] = 1'b1;
    cluster_hold_completion[1] = 1'b1;
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
    send(1, WEIGHT_RANDOM);
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      inject_completion(k < 4 ? 2 + k : 6 + k, {8'(int'(next_wb_seq) - 2 - k), 64'hDEAD_BEEF_0000_0002});
      wait_cycles(30);
      expect_register(ADDR_STATUS, 32'h1, '1, $sformatf("STATUS after retired sequence %02h came back",
                                                        8'(int'(next_wb_seq) - 2 - k)));
      write_register(ADDR_STATUS, 32'h1);
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
    end
    cluster_hold_completion[0] = 1'b0;
    cluster_hold_completion[1] = 1'b0;
    wait_drained(1000, "after late completion");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after clearing");
    if (total_injected != 17) fail($sformatf("%0d injected completions taken, expected 17", total_injected));
    write_register(ADDR_MASK, 32'h0000_FFFF);

    // Cycle-exact timing through the completion buffers, the bank write select and the head
    for (int c = 0; c < CLUSTERS; c++) begin
      paced_completions(c);
    end
    for (int bank = 0; bank < 4; bank++) begin
      tie_run(bank);
    end
    for (int bank = 0; bank < 4; bank++) begin
      round_robin(bank, 0);
      round_robin(bank, 8);
    end
    full_window(12);
    full_window(4);
    tail_completions();

    // The head's bank read meeting a write, and a copy of the head's sequence
    for (int bank = 0; bank < 4; bank++) begin
      head_read_meets_write(bank, 1);
      head_read_meets_write(bank, 2);
    end
    for (int lag = 0; lag < 4; lag++) begin
      duplicate_meets_head(lag);
    end
    write_register(ADDR_MASK, 32'h0000_FFFF);
  endtask

  // Resets of one kind, swept over the cycles of a MASK transfer.
  task automatic test_reset(input int kind);
    logic [31:0] value;
    logic [15:0] mask;
    logic [7:0]  threshold;
    bit write_done;
    int rounds;
    int stride;
    rounds = 28;
    stride = 2;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("stride=%d", stride));
    for (int round = 0; round < rounds; round++) begin
      int offset;
      offset = stride * round + seed % stride;
      threshold = model_threshold;

      // random traffic and a random start
      for (int c = 0; c < CLUSTERS; c++) begin
        cluster_mode[c] = READY_RANDOM;
        cluster_percent[c] = 8'(40 + random_below(60));
      end
      wb_mode = READY_RANDOM;
      ingress_gap_percent = random_below(40);
      ingress_budget = -1;
      wait_cycles(20 + random_below(16));

      mask = 16'(next_random()) | 16'h1001;
      write_done = 1'b0;
      fork
        begin
          logic [31:0] unused;
          register_access(1'b1, ADDR_MASK, {16'h0, mask}, unused, write_done);
        end
        begin
          wait_cycles(offset);
          ingress_waits_for_reset = round[0];
          if (kind == 0) begin
            core_reset_pulse();
          end else if (kind == 1) begin
            mgmt_reset_pulse(1'b1);
          end else begin
            fork
              mgmt_reset_pulse(1'b1);
              core_reset_pulse();
            join
          end
        end
      join
      ingress_waits_for_reset = 1'b0;

      if (kind == 0 && !write_done) fail("MASK write lost in a core reset");
      if (kind == 0) begin
        expect_register(ADDR_MASK, {16'h0, mask}, '1, "MASK after core reset");
        expect_register(ADDR_THRESHOLD, {24'h0, threshold}, '1, "THRESHOLD after core reset");
      end else begin
        expect_register(ADDR_MASK, 32'h0000_FFFF, '1, "MASK after management reset");
        expect_register(ADDR_THRESHOLD, 32'h8, '1, "THRESHOLD after management reset");
      end
      expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after reset");

      set_clusters(READY_ALWAYS);
      wb_mode = READY_ALWAYS;
      ingress_budget = 0;
      ingress_gap_percent = 0;
      repeat (12) @(negedge mgmt_clk);
      if (trace_on && tracing) begin
        $display("TR CFG %0d %04h %02h", trace_cycle(), model_mask, model_threshold);
      end
      issue_follows_mask(kind == 0 ? "after core reset" : kind == 1 ? "after management reset" : "after both resets");
    end
    if (kind == 0) begin
      write_across_core_reset();
    end else if (kind == 1) begin
      write_after_mgmt_reset();
    end else begin
      request_in_management_reset();
    end
  endtask

  // Both resets, the core released first. The management pin then rises for
  // one mgmt_clk edge and falls again, so the port starts its transfer on the
  // edge where the reset synchronizer goes back to reset. The core must not
  // take that request: with mask 0 from its own reset it offers nothing to
  // the clusters until the management reset has been released.
  task automatic request_in_management_reset();
    wait_drained(3000, "before a request in management reset");
    set_clusters(READY_ALWAYS);
    wb_mode = READY_ALWAYS;
    ingress_gap_percent = 0;

    // both pins low, core first out
    @(negedge mgmt_clk);
    mgmt_rst_n <= 1'b0;
    model_mask = 16'hFFFF;
    model_threshold = 8'd8;
    mask_maybe <= 16'hFFFF;
    core_reset_pulse();
    repeat (MGMT_RESET_CYCLES) @(negedge mgmt_clk);
    ingress_budget = 8;
    issue_barred = 1'b1;

    // one edge out of reset, then held
    mgmt_rst_n <= 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n <= 1'b0;
    repeat (24) @(negedge mgmt_clk);

    // release and first transfer
    mgmt_rst_n <= 1'b1;
    issue_barred = 1'b0;
    wait_drained(2000, "after a request in management reset");
    expect_register(ADDR_MASK, 32'h0000_FFFF, '1, "MASK after a request in management reset");
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS after a request in management reset");
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;
    bit done;
    #0.01;

    // Power-up: both resets together, mgmt released first, with a register
    // read and an ingress descriptor waiting at the end of each.
    ingress_waits_for_reset = 1'b1;
    ingress_budget = 1;
    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n <= 1'b1;
    register_access(1'b0, ADDR_MASK, 32'h0, value, done, 1'b1);
    if (value !== 32'h0000_FFFF) fail($sformatf("MASK reads %08h after power-up", value));
    while (!core_rst_n) step();
    ingress_waits_for_reset = 1'b0;
    wait_drained(400, "first descriptor");

    case (test_name)
      "workload":    test_workload();
      "steal":       test_steal();
      "mask":        test_mask();
      "steal_floor": test_steal_floor();
      "fill":        test_fill();
      "retire":      test_retire();
      "random":      random_traffic(24, 1'b1);
      "reset_core":  test_reset(0);
      "reset_mgmt":  test_reset(1);
      "reset_both":  test_reset(2);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks
    ingress_budget = 0;
    set_clusters(READY_ALWAYS);
    wb_mode = READY_ALWAYS;
    wait_drained(3000, "end of run");
    wait_cycles(30);
    idle_check = 1'b1;
    expect_register(ADDR_DRAINED, 32'h0000_FFFF, '1, "DRAINED at the end");
    expect_register(ADDR_STATUS, 32'h0, '1, "STATUS at the end");
    wait_cycles(20);
    idle_check = 1'b0;
    $display("bench: test %s seed %0d, %0d descriptors written back, %0d head advances measured (worst %0d cycles)",
             test_name, seed, total_retired, head_checks, head_worst);
    $display("bench: %0d register writes timed, worst %0d mgmt_clk cycles", write_ack_checks, write_ack_worst);
    $display("bench: %0d starts from idle checked, %0d of them against the ingress, %0d core cycles", wake_checks,
             latency_checks, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
