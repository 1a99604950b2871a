`timescale 1ns/1ps

module queue_tile_tb;

  localparam int QUEUES     = 4;
  localparam int DEPTH      = 128;
  localparam int BUFFER     = 4;
  localparam int MAX_CYCLES = 20000;

  localparam int WEIGHT_RANDOM = 0;
  localparam int WEIGHT_ZERO   = 1;
  localparam int WEIGHT_FULL   = 2;
  localparam int WEIGHT_MIXED  = 3;

  // PORTS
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

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         period_ns;
  longint      cycle;
  bit          armed;
  logic [63:0] random_state;

  // CLOCK
  // The low phase takes what the 1 ps rounding leaves of the period, so that cycles add up exactly.
  real high_ns;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  bit failed;

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s seed %0d, cycle %0d: %s", test_name, seed, cycle, reason);
    failed = 1'b1;
    $finish;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that a run draws the same stimulus on RTL and on a
  // netlist, where the simulator reseeds $urandom.
  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // DESCRIPTORS
  int weight_mode;
  int serial;

  function automatic logic [10:0] weight_of(input logic [127:0] desc);
    logic [10:0] sum;
    sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + 11'(desc[8*k +: 8]);
    end
    return sum;
  endfunction

  function automatic logic [127:0] new_descriptor();
    logic [127:0] desc;
    serial++;
    desc = {random64(), random64()};
    desc[95:64] = 32'(serial);
    case (weight_mode)
      WEIGHT_ZERO: desc[63:0] = '0;
      WEIGHT_FULL: desc[63:0] = '1;
      WEIGHT_MIXED: begin
        for (int k = 0; k < 8; k++) begin
          case (below(3))
            0: desc[8*k +: 8] = 8'h00;
            1: desc[8*k +: 8] = 8'hff;
            default: ;
          endcase
        end
      end
      default: ;
    endcase
    return desc;
  endfunction

  // REFERENCE MODEL
  // State of the tile as seen at its ports, one register stage per flop stage of the
  // queue pipeline. Each queue holds its SRAM ring and its dispatch buffer, oldest first.
  logic         model_wake;
  logic [3:0]   model_take;
  logic [43:0]  model_take_weight;
  logic [3:0]   model_head_read;

  logic         model_enq_valid;
  logic [1:0]   model_enq_queue;
  logic [127:0] model_enq_desc;
  logic         model_request_valid;
  logic [1:0]   model_request_queue;
  logic [7:0]   model_request_threshold;
  logic         model_stolen_valid;
  logic [1:0]   model_stolen_queue;
  logic [127:0] model_stolen_desc;

  logic [127:0] model_ring [QUEUES][$];
  logic [127:0] model_buffer [QUEUES][$];
  bit           model_read_pending [QUEUES];
  logic [127:0] model_read_desc [QUEUES];
  logic [127:0] model_head_desc [QUEUES];
  bit           model_head_known [QUEUES];

  logic         model_answer_valid;
  logic         model_answer_ok;
  logic [1:0]   model_answer_queue;
  logic [127:0] model_answer_desc;
  logic         model_resp_valid;
  logic         model_resp_ok;
  logic [1:0]   model_resp_queue;
  logic [127:0] model_resp_desc;

  bit           model_gate_open;

  // What holds the root gate open besides the reset: registered wake, work in any stage, and
  // reports still on the status flops.
  function automatic bit model_active();
    bit active;
    active = model_wake | model_enq_valid | model_request_valid | model_stolen_valid | model_answer_valid |
             model_resp_valid | (model_take != 4'd0) | (model_head_read != 4'd0);
    for (int q = 0; q < QUEUES; q++) begin
      active |= model_ring[q].size() != 0 || model_read_pending[q] || model_buffer[q].size() != 0;
    end
    return active;
  endfunction

  function automatic bit model_empty();
    bit empty;
    empty = !(model_enq_valid | model_request_valid | model_stolen_valid | model_answer_valid | model_resp_valid) &&
            model_take == 4'd0 && model_head_read == 4'd0;
    for (int q = 0; q < QUEUES; q++) begin
      empty &= model_ring[q].size() == 0 && !model_read_pending[q] && model_buffer[q].size() == 0;
    end
    return empty;
  endfunction

  function automatic void model_clear();
    model_wake = 1'b0;
    model_take = '0;
    model_take_weight = '0;
    model_head_read = '0;
    model_enq_valid = 1'b0;
    model_request_valid = 1'b0;
    model_stolen_valid = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      model_ring[q].delete();
      model_buffer[q].delete();
      model_read_pending[q] = 1'b0;
    end
    model_answer_valid = 1'b0;
    model_answer_ok = 1'b0;
    model_answer_queue = '0;
    model_resp_valid = 1'b0;
    model_resp_ok = 1'b0;
    model_resp_queue = '0;
  endfunction

  // One rising edge, from the ports' values of this cycle.
  function automatic void model_step();
    logic [3:0]   take;
    logic [3:0]   head_read;
    logic [3:0]   grant;
    logic [3:0]   bypass;
    logic [3:0]   steal_read;
    logic [3:0]   enq_here;
    logic [3:0]   stolen_here;
    logic [43:0]  take_weight;
    logic [127:0] granted_desc;
    logic [127:0] fill;
    int           count;

    model_gate_open = !core_rst_n || model_active();

    // DECISIONS
    // A steal is refused below max(threshold, 2), from the count before this cycle's enqueue.
    take_weight = '0;
    for (int q = 0; q < QUEUES; q++) begin
      count = model_ring[q].size();
      enq_here[q] = model_enq_valid && model_enq_queue == 2'(q);
      stolen_here[q] = model_stolen_valid && model_stolen_queue == 2'(q);
      grant[q] = model_request_valid && model_request_queue == 2'(q) && count >= int'(model_request_threshold) && count >= 2;
      bypass[q] = grant[q] && enq_here[q];
      steal_read[q] = grant[q] && !enq_here[q];
      head_read[q] = count != 0 && !steal_read[q] &&
                     model_buffer[q].size() + int'(model_read_pending[q]) + int'(stolen_here[q]) < BUFFER;
      take[q] = model_buffer[q].size() != 0 && disp_ready[q];
      if (take[q]) take_weight[11*q +: 11] = weight_of(model_buffer[q][0]);
    end

    // GATED STAGES
    if (model_gate_open) begin
      granted_desc = '0;
      for (int q = 0; q < QUEUES; q++) begin
        if (steal_read[q]) granted_desc = model_ring[q].pop_back();
        if (bypass[q]) granted_desc = model_enq_desc;
        if (head_read[q]) begin
          fill = model_ring[q].pop_front();
        end
        if (enq_here[q] && !grant[q]) model_ring[q].push_back(model_enq_desc);
        if (take[q]) void'(model_buffer[q].pop_front());
        if (model_read_pending[q]) model_buffer[q].push_back(model_read_desc[q]);
        if (stolen_here[q]) model_buffer[q].push_back(model_stolen_desc);
        if (model_buffer[q].size() > BUFFER) fail($sformatf("model: dispatch buffer %0d overflows", q));
        if (model_buffer[q].size() != 0) begin
          model_head_desc[q] = model_buffer[q][0];
          model_head_known[q] = 1'b1;
        end
        model_read_pending[q] = head_read[q];
        if (head_read[q]) model_read_desc[q] = fill;
      end

      model_resp_desc = model_answer_ok ? model_answer_desc : '0;
      model_resp_valid = model_answer_valid;
      model_resp_ok = model_answer_ok;
      model_resp_queue = model_answer_queue;
      model_answer_valid = model_request_valid;
      model_answer_ok = grant != 4'd0;
      model_answer_queue = model_request_queue;
      model_answer_desc = granted_desc;

      model_enq_valid = enq_valid;
      model_enq_queue = enq_queue;
      model_enq_desc = enq_desc;
      model_request_valid = steal_req_valid;
      model_request_queue = steal_req_queue;
      model_request_threshold = steal_req_threshold;
      model_stolen_valid = steal_in_valid;
      model_stolen_queue = steal_in_queue;
      model_stolen_desc = steal_in_desc;
    end

    // FREE-RUNNING FLOPS
    model_wake = wake;
    model_take = take;
    model_take_weight = take_weight;
    model_head_read = head_read;

    // RESET
    // Flops without a reset (data, the dispatch head register) keep what the edge gave them.
    if (!core_rst_n) model_clear();
  endfunction

  // OUTPUT CHECKS
  // Every output is compared in every cycle. Held values count too: the dispatch data stays
  // while its port is empty, and the answer flops follow the gated input flops between answers.
  function automatic void check_outputs();
    for (int q = 0; q < QUEUES; q++) begin
      if (disp_valid[q] !== (model_buffer[q].size() != 0)) begin
        fail($sformatf("disp_valid[%0d] is %b, expected %b with %0d buffered", q, disp_valid[q],
                       model_buffer[q].size() != 0, model_buffer[q].size()));
      end
      if (disp_valid[q] && disp_desc[128*q +: 128] !== model_buffer[q][0]) begin
        fail($sformatf("queue %0d offers %032h, expected %032h", q, disp_desc[128*q +: 128], model_buffer[q][0]));
      end
      if (!disp_valid[q] && model_head_known[q] && disp_desc[128*q +: 128] !== model_head_desc[q]) begin
        fail($sformatf("queue %0d changed disp_desc to %032h with no offer, expected it held at %032h", q,
                       disp_desc[128*q +: 128], model_head_desc[q]));
      end
    end
    if (stat_take !== model_take) fail($sformatf("stat_take %b, expected %b", stat_take, model_take));
    if (stat_take_weight !== model_take_weight) begin
      fail($sformatf("stat_take_weight %011h, expected %011h", stat_take_weight, model_take_weight));
    end
    if (stat_head_read !== model_head_read) begin
      fail($sformatf("stat_head_read %b, expected %b", stat_head_read, model_head_read));
    end
    if (steal_resp_valid !== model_resp_valid || steal_resp_ok !== model_resp_ok) begin
      fail($sformatf("steal answer valid %b ok %b, expected valid %b ok %b", steal_resp_valid, steal_resp_ok,
                     model_resp_valid, model_resp_ok));
    end
    if (steal_resp_queue !== model_resp_queue) begin
      fail($sformatf("steal_resp_queue %0d, expected %0d", steal_resp_queue, model_resp_queue));
    end
    if (steal_resp_desc !== model_resp_desc) begin
      fail($sformatf("steal_resp_desc %032h, expected %032h", steal_resp_desc, model_resp_desc));
    end
    if (steal_resp_weight !== weight_of(model_resp_desc)) begin
      fail($sformatf("steal_resp_weight %0d, expected %0d", steal_resp_weight, weight_of(model_resp_desc)));
    end
  endfunction

  // TOP'S VIEW
  // What the top knows of each queue: entries issued and not yet reported read or stolen, and
  // descriptors issued or stolen to the queue and not yet reported taken. The bench issues and
  // steals by these counts, as the top does.
  int entries [QUEUES];
  int pending [QUEUES];
  bit request_open [QUEUES];
  bit wake_before;

  function automatic void top_clear();
    for (int q = 0; q < QUEUES; q++) begin
      entries[q] = 0;
      pending[q] = 0;
      request_open[q] = 1'b0;
    end
  endfunction

  // STATISTICS
  int taken;
  int head_reads;
  int steals_granted;
  int steals_refused;
  int steals_on_enqueue;
  int stolen_in;
  int gated_cycles;
  int resets;

  function automatic void observe();
    for (int q = 0; q < QUEUES; q++) begin
      if (stat_head_read[q]) begin
        entries[q]--;
        head_reads++;
      end
      if (stat_take[q]) begin
        pending[q]--;
        taken++;
      end
    end
    if (steal_resp_valid) begin
      request_open[steal_resp_queue] = 1'b0;
      if (steal_resp_ok) begin
        entries[steal_resp_queue]--;
        pending[steal_resp_queue]--;
        steals_granted++;
      end else begin
        steals_refused++;
      end
    end
  endfunction

  // STIMULUS STATE
  int       ready_percent [QUEUES];
  bit       ready_manual;
  int       noise_percent;

  // CYCLE
  // The model takes this cycle's inputs at the rising edge. At the falling edge the outputs are
  // compared, the clusters' ready and other tiles' traffic on the shared buses are drawn, and
  // the test then sets this cycle's transfers.
  event checked;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && (enq_valid || steal_req_valid || steal_in_valid) && !wake_before) begin
      fail("bench: a transfer without wake in the cycle before");
    end
    model_step();
    if (!model_gate_open) gated_cycles++;
    wake_before = wake;
  end

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) fail($sformatf("watchdog: the run passed %0d cycles", MAX_CYCLES));
    if (armed) check_outputs();
    observe();
    if (!core_rst_n) top_clear();
    enq_valid = 1'b0;
    steal_req_valid = 1'b0;
    steal_in_valid = 1'b0;
    if (!ready_manual) begin
      for (int q = 0; q < QUEUES; q++) disp_ready[q] = chance(ready_percent[q]);
    end
    if (chance(noise_percent)) begin
      enq_queue = 2'(below(4));
      enq_desc = {random64(), random64()};
      steal_req_queue = 2'(below(4));
      steal_in_queue = 2'(below(4));
      steal_in_desc = {random64(), random64()};
    end
    -> checked;
  end

  task automatic tick();
    @(checked);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // TRANSFERS
  // Each sets the ports for the next tick and keeps the rules that the top keeps.
  task automatic enqueue(input int q);
    if (core_rst_n && entries[q] >= DEPTH) fail($sformatf("bench: enqueue to queue %0d with %0d entries", q, entries[q]));
    enq_valid = 1'b1;
    enq_queue = 2'(q);
    enq_desc = new_descriptor();
    if (core_rst_n) begin
      entries[q]++;
      pending[q]++;
    end
  endtask

  task automatic request_steal(input int q, input int threshold);
    if (core_rst_n && request_open[q]) fail($sformatf("bench: second steal on queue %0d", q));
    steal_req_valid = 1'b1;
    steal_req_queue = 2'(q);
    steal_req_threshold = 8'(threshold);
    if (core_rst_n) request_open[q] = 1'b1;
    if (enq_valid && enq_queue == 2'(q)) steals_on_enqueue++;
  endtask

  task automatic send_stolen(input int q);
    if (core_rst_n && (pending[q] != 0 || request_open[q])) begin
      fail($sformatf("bench: stolen descriptor for queue %0d, which still has %0d pending", q, pending[q]));
    end
    steal_in_valid = 1'b1;
    steal_in_queue = 2'(q);
    steal_in_desc = new_descriptor();
    if (core_rst_n) begin
      pending[q]++;
      stolen_in++;
    end
  endtask

  function automatic int fullest_queue();
    int best;
    best = -1;
    for (int q = 0; q < QUEUES; q++) begin
      if (!request_open[q] && (best < 0 || entries[q] > entries[best])) best = q;
    end
    return best;
  endfunction

  // TRAFFIC
  int       enq_percent;
  int       steal_percent;
  int       steal_in_percent;
  int       threshold_low;
  int       threshold_high;
  bit [3:0] masked;

  function automatic int draw_threshold();
    return threshold_low + below(threshold_high - threshold_low + 1);
  endfunction

  task automatic traffic_cycle();
    int q;
    int victim;
    if (chance(enq_percent)) begin
      q = below(QUEUES);
      if (!masked[q] && entries[q] < DEPTH) enqueue(q);
    end
    if (chance(steal_percent)) begin
      victim = chance(50) ? fullest_queue() : below(QUEUES);
      if (victim >= 0 && !request_open[victim]) request_steal(victim, draw_threshold());
    end
    if (chance(steal_in_percent)) begin
      q = below(QUEUES);
      if (!masked[q] && pending[q] == 0 && !request_open[q]) send_stolen(q);
    end
    tick();
  endtask

  task automatic traffic(input int cycles);
    repeat (cycles) traffic_cycle();
  endtask

  task automatic set_ready(input int percent);
    ready_manual = 1'b0;
    for (int q = 0; q < QUEUES; q++) ready_percent[q] = percent;
  endtask

  task automatic quiet();
    enq_percent = 0;
    steal_percent = 0;
    steal_in_percent = 0;
  endtask

  // Takes everything that is left, then lets the root gate close.
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    set_ready(100);
    while (!model_empty() || request_open[0] || request_open[1] || request_open[2] || request_open[3]) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("the tile still holds work %0d cycles after the ports were opened", limit));
    end
    wake = 1'b0;
    ticks(4);
  endtask

  task automatic wake_up();
    wake = 1'b1;
    tick();
  endtask

  task automatic reset_tile(input int length, input bit offer);
    core_rst_n = 1'b0;
    resets++;
    for (int i = 0; i < length; i++) begin
      if (offer && i >= length - 4) begin
        enqueue(below(QUEUES));
        request_steal(below(QUEUES), below(4));
        send_stolen(below(QUEUES));
      end
      tick();
    end
    core_rst_n = 1'b1;
  endtask

  // TESTS
  // Full load as the top gives it to one tile: an issue every fourth cycle on average over the
  // four queues, clusters always ready, and the shared issue bus busy in every cycle.
  task automatic test_workload();
    real load_start_ns;
    weight_mode = WEIGHT_RANDOM;
    noise_percent = 100;
    set_ready(100);
    wake_up();
    enq_percent = 25;
    traffic(300);
    load_start_ns = $realtime;
    traffic(2000);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    quiet();
    traffic(100);
    settle(400);
    ticks(200);
  endtask

  // Enqueue to dispatch: single descriptors, streams, a full queue and all four full.
  task automatic test_flow();
    set_ready(100);
    wake_up();
    for (int q = 0; q < QUEUES; q++) begin
      enqueue(q);
      ticks(8);
    end
    for (int i = 0; i < 200; i++) begin
      enqueue(i % QUEUES);
      tick();
    end
    weight_mode = WEIGHT_MIXED;
    set_ready(50);
    enq_percent = 80;
    traffic(600);
    quiet();
    weight_mode = WEIGHT_RANDOM;
    for (int q = 0; q < QUEUES; q++) begin
      set_ready(100);
      ready_percent[q] = 0;
      while (entries[q] < DEPTH) begin
        enqueue(q);
        tick();
      end
      ticks(10);
      if (pending[q] != DEPTH + BUFFER) fail($sformatf("queue %0d holds %0d, expected a full queue", q, pending[q]));
      ready_percent[q] = 100;
      ticks(DEPTH + BUFFER + 4);
    end
    set_ready(0);
    for (int i = 0; i < QUEUES * (DEPTH + BUFFER); i++) begin
      if (entries[i % QUEUES] < DEPTH) enqueue(i % QUEUES);
      tick();
    end
    ticks(10);
    for (int q = 0; q < QUEUES; q++) begin
      ready_percent[q] = 100;
      ticks(40);
    end
    settle(400);
  endtask

  // Steal answers: refusals around max(threshold, 2), an enqueue meeting a steal, a steal read
  // ahead of a head read, the newest entry, a full victim and the thief path.
  task automatic test_steal();
    int q;
    int thresholds [10] = '{8, 6, 6, 5, 0, 1, 2, 0, 1, 2};
    weight_mode = WEIGHT_MIXED;
    set_ready(100);
    wake_up();
    for (int round = 0; round < QUEUES; round++) begin
      q = (round + seed) % QUEUES;
      ready_percent[q] = 0;
      repeat (10) begin
        enqueue(q);
        tick();
      end
      ticks(8);
      foreach (thresholds[i]) begin
        request_steal(q, thresholds[i]);
        ticks(4);
      end
      enqueue(q);
      request_steal(q, 1);
      ticks(4);
      enqueue(q);
      request_steal(q, 2);
      ticks(4);
      enqueue(q);
      request_steal(q, 3);
      ticks(4);
      enqueue(q);
      tick();
      request_steal(q, 0);
      ticks(4);
      ready_percent[q] = 100;
      ticks(12);
    end

    // steal reads beside head reads, and grants in consecutive cycles on different queues
    set_ready(100);
    for (int i = 0; i < 64; i++) begin
      enqueue(i % QUEUES);
      if (i >= 8 && i % 3 == 0) request_steal((i + 1) % QUEUES, below(4));
      tick();
    end
    set_ready(30);
    for (int i = 0; i < 200; i++) begin
      if (entries[i % QUEUES] < DEPTH) enqueue(i % QUEUES);
      if (fullest_queue() >= 0) request_steal(fullest_queue(), 2 + below(10));
      tick();
    end
    settle(400);

    // a full victim
    wake_up();
    q = (seed + 1) % QUEUES;
    set_ready(100);
    ready_percent[q] = 0;
    while (entries[q] < DEPTH) begin
      enqueue(q);
      tick();
    end
    ticks(6);
    for (int i = 0; i < 6; i++) begin
      request_steal(q, 128 - i);
      ticks(3);
    end
    enqueue(q);
    request_steal(q, 200);
    ticks(6);
    settle(400);

    // thief path: into an empty queue, beside an enqueue, and into a held port
    wake_up();
    for (int t = 0; t < QUEUES; t++) begin
      set_ready(100);
      send_stolen(t);
      ticks(4);
      ready_percent[t] = 0;
      send_stolen(t);
      ticks(2);
      enqueue(t);
      ticks(8);
      ready_percent[t] = 100;
      ticks(6);
      send_stolen(t);
      enqueue(t);
      ticks(8);
    end

    steal_percent = 40;
    steal_in_percent = 15;
    enq_percent = 60;
    threshold_low = 0;
    threshold_high = 10;
    set_ready(40);
    traffic(1200);
    quiet();
    settle(400);
    if (steals_granted == 0 || steals_refused == 0 || steals_on_enqueue == 0) fail("bench: the steal cases did not all occur");
  endtask

  // Disabled clusters: a masked queue takes no new issues and does not steal, but what it holds
  // is still dispatched, and other clusters steal from it.
  task automatic test_mask();
    bit [3:0] chosen;
    weight_mode = WEIGHT_RANDOM;
    threshold_low = 2;
    threshold_high = 10;
    set_ready(100);
    wake_up();
    for (int round = 0; round < QUEUES; round++) begin
      masked = '0;
      chosen = 4'(1 << round) | 4'(1 << ((round + 1 + seed) % QUEUES));
      set_ready(70);
      for (int q = 0; q < QUEUES; q++) begin
        if (chosen[q]) ready_percent[q] = 5;
      end
      enq_percent = 90;
      steal_percent = 0;
      steal_in_percent = 5;
      traffic(150);
      masked = chosen;
      steal_percent = 50;
      traffic(200);
      for (int q = 0; q < QUEUES; q++) begin
        if (masked[q]) ready_percent[q] = 40;
      end
      traffic(150);
    end
    masked = '0;
    quiet();
    settle(600);
    if (steals_granted == 0) fail("bench: no steal from a masked queue was granted");
  endtask

  // The root gate: wake is raised only in the cycle before each transfer, so the tile's own
  // enables must carry every enqueue, read, steal answer and report to its end.
  task automatic wake_pulse();
    wake = 1'b1;
    tick();
    wake = 1'b0;
  endtask

  task automatic idle_reset();
    wake = 1'b0;
    ticks(3);
    steal_req_queue = 2'(1 + below(3));
    reset_tile(2 + below(7), 1'b0);
    ticks(4);
  endtask

  task automatic test_gate();
    int q;
    weight_mode = WEIGHT_RANDOM;
    noise_percent = 30;
    set_ready(100);
    wake = 1'b0;
    ticks(6);
    for (int t = 0; t < QUEUES; t++) begin
      wake_pulse();
      enqueue(t);
      ticks(20);
    end

    set_ready(0);
    for (int t = 0; t < QUEUES; t++) begin
      for (int k = 0; k < 12; k++) begin
        wake_pulse();
        enqueue(t);
        tick();
        ticks(below(3));
      end
    end
    ticks(40);
    for (int t = 0; t < QUEUES; t++) begin
      ready_percent[t] = 100;
      ticks(30);
    end
    ticks(10);

    // a steal answer after wake, from a loaded queue and from an empty one
    q = seed % QUEUES;
    set_ready(100);
    ready_percent[q] = 0;
    for (int k = 0; k < 8; k++) begin
      wake_pulse();
      enqueue(q);
      tick();
    end
    ticks(20);
    wake_pulse();
    request_steal(q, 2);
    ticks(12);
    wake_pulse();
    request_steal((q + 1) % QUEUES, 0);
    ticks(12);
    wake_pulse();
    request_steal(q, 200);
    ticks(12);
    wake_pulse();
    enqueue(q);
    request_steal(q, 1);
    ticks(12);
    idle_reset();

    // a stolen descriptor into a held port, released with wake low
    set_ready(100);
    ready_percent[q] = 0;
    ticks(30);
    for (int t = 0; t < QUEUES; t++) begin
      if (pending[t] == 0) begin
        wake_pulse();
        send_stolen(t);
        ticks(12);
      end
    end
    ticks(20);
    set_ready(100);
    ticks(20);
    idle_reset();

    // short bursts with gaps in which the gate closes
    for (int burst = 0; burst < 30; burst++) begin
      wake_pulse();
      case (below(4))
        0: enqueue(below(QUEUES));
        1: if (fullest_queue() >= 0) request_steal(fullest_queue(), below(4));
        2: if (pending[burst % QUEUES] == 0 && !request_open[burst % QUEUES]) send_stolen(burst % QUEUES);
        default: begin
          wake = 1'b1;
          enq_percent = 70;
          traffic(4 + below(12));
          quiet();
          wake = 1'b0;
        end
      endcase
      set_ready(below(2) != 0 ? 100 : 20);
      ticks(below(30));
      if (burst % 10 == 9) idle_reset();
    end
    settle(600);
    idle_reset();
    if (gated_cycles < 100) fail($sformatf("bench: the model's gate was closed in only %0d cycles", gated_cycles));
  endtask

  // Resets in the middle of traffic, with transfers offered in the last cycles of reset.
  task automatic test_reset();
    weight_mode = WEIGHT_MIXED;
    noise_percent = 50;
    threshold_low = 0;
    threshold_high = 8;
    set_ready(100);
    wake_up();
    for (int round = 0; round < 8; round++) begin
      enq_percent = 50 + below(50);
      steal_percent = below(40);
      steal_in_percent = below(15);
      set_ready(below(101));
      traffic(60 + below(240));
      wake = chance(70);
      reset_tile(1 + below(10), chance(70));
      quiet();
      wake_up();
      ticks(below(4));
    end
    quiet();
    settle(600);
    idle_reset();
    wake_up();
    enq_percent = 60;
    set_ready(70);
    traffic(100);
    quiet();
    settle(600);
  endtask

  // Ports held, then pulsed, alternated and released, with the queues full.
  task automatic test_backpressure();
    weight_mode = WEIGHT_RANDOM;
    noise_percent = 20;
    wake_up();
    set_ready(0);
    enq_percent = 100;
    traffic(QUEUES * (DEPTH + BUFFER) + 200);
    ready_manual = 1'b1;
    for (int gap = 1; gap <= 6; gap++) begin
      for (int i = 0; i < 60; i++) begin
        disp_ready = (i % gap == 0) ? 4'(below(16)) : 4'h0;
        traffic_cycle();
      end
    end
    for (int i = 0; i < 200; i++) begin
      disp_ready = (i % 2 == 0) ? 4'b0101 : 4'b1010;
      traffic_cycle();
    end
    disp_ready = 4'h0;
    traffic(60);
    disp_ready = 4'hf;
    traffic(40);
    steal_percent = 30;
    threshold_low = 1;
    threshold_high = 140;
    set_ready(10);
    traffic(300);
    set_ready(90);
    traffic(300);
    quiet();
    settle(700);
  endtask

  // Everything at once, with settings drawn from the seed.
  task automatic test_random();
    wake_up();
    for (int phase = 0; phase < 12; phase++) begin
      weight_mode = below(4);
      noise_percent = below(100);
      enq_percent = below(101);
      steal_percent = below(50);
      steal_in_percent = below(20);
      threshold_low = below(4);
      threshold_high = threshold_low + below(12);
      masked = chance(30) ? 4'(below(16)) : 4'h0;
      ready_manual = 1'b0;
      for (int q = 0; q < QUEUES; q++) ready_percent[q] = chance(20) ? 0 : below(101);
      traffic(200 + below(300));
      if (chance(25)) begin
        reset_tile(1 + below(8), chance(50));
        wake_up();
      end else if (chance(30)) begin
        quiet();
        settle(700);
        ticks(below(20));
        wake_up();
      end
    end
    masked = '0;
    quiet();
    settle(700);
  endtask

  // RUN
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    cycle = 0;
    failed = 1'b0;
    armed = 1'b0;
    serial = 0;
    weight_mode = WEIGHT_RANDOM;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    wake_before = 1'b0;
    ready_manual = 1'b0;
    noise_percent = 0;
    masked = '0;
    taken = 0;
    head_reads = 0;
    steals_granted = 0;
    steals_refused = 0;
    steals_on_enqueue = 0;
    stolen_in = 0;
    gated_cycles = 0;
    resets = 0;
    threshold_low = 0;
    threshold_high = 8;
    quiet();
    for (int q = 0; q < QUEUES; q++) begin
      ready_percent[q] = 0;
      model_head_known[q] = 1'b0;
      model_read_desc[q] = '0;
      model_head_desc[q] = '0;
    end
    model_clear();
    model_answer_desc = '0;
    model_resp_desc = '0;
    model_enq_queue = '0;
    model_enq_desc = '0;
    model_request_queue = '0;
    model_request_threshold = '0;
    model_stolen_queue = '0;
    model_stolen_desc = '0;
    top_clear();

    core_rst_n = 1'b1;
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

    // The outputs are judged only once the reset has acted. Wake opens the root gate for a
    // few edges ahead of it, as at power-up with the top already running.
    wake = 1'b1;
    ticks(3);
    wake = 1'b0;
    core_rst_n = 1'b0;
    ticks(8);
    core_rst_n = 1'b1;
    resets = 0;
    armed = 1'b1;
    ticks(4);

    case (test_name)
      "workload":     test_workload();
      "flow":         test_flow();
      "steal":        test_steal();
      "mask":         test_mask();
      "gate":         test_gate();
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    quiet();
    settle(700);
    if (taken == 0) fail("bench: nothing was dispatched");
    $display("bench: test %s seed %0d: %0d taken, %0d head reads, %0d steals granted, %0d refused, %0d on an enqueue, %0d stolen in, %0d resets, gate closed in %0d cycles",
             test_name, seed, taken, head_reads, steals_granted, steals_refused, steals_on_enqueue, stolen_in, resets, gated_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
