// Unit testbench of the queue tile: dispatch order, steal answers, bypass, thief path and gating.
module queue_tile_unit_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         wake;
  logic         enq_valid;
  logic [1:0]   enq_queue;
  logic [127:0] enq_desc;
  logic         steal_req_valid;
  logic [1:0]   steal_req_queue;
  logic [7:0]   steal_req_threshold;
  logic         steal_resp_valid;
  logic         steal_resp_ok;
  logic [1:0]   steal_resp_queue;
  logic [127:0] steal_resp_desc;
  logic         steal_in_valid;
  logic [1:0]   steal_in_queue;
  logic [127:0] steal_in_desc;
  logic [3:0]   stat_take;
  logic [43:0]  stat_take_weight;
  logic [3:0]   stat_head_read;
  logic [3:0]   disp_valid;
  logic [3:0]   disp_ready;
  logic [511:0] disp_desc;
  logic [7:0]   scan_out;

  logic [7:0]   sram_count [4];

  always #5 clk = ~clk;

  for (genvar q = 0; q < 4; q++) begin : g_count
    assign sram_count[q] = dut.g_queue[q].u_queue.count;
  end

  queue_tile dut (
    .core_clk            (clk),
    .core_rst_n          (rst_n),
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
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // SCOREBOARD STATE
  typedef struct {
    int           edge_index;
    logic [1:0]   queue;
    logic [7:0]   threshold;
    logic [127:0] back;
    int           expect_ok;   // 0 refuse, 1 grant, 2 taken from the tile's count
  } steal_record_t;

  logic [127:0]  model [4][$];
  steal_record_t steal_pending [$];
  int            edge_count = 0;
  int            errors = 0;
  int            takes = 0;
  int            steals_ok = 0;
  int            steals_refused = 0;
  int            bypasses = 0;
  int            head_reads = 0;
  logic [3:0]    take_last = 4'd0;
  logic [43:0]   weight_last = 44'd0;
  int            expect_next = 2;
  int            disp_expect_edge [4];
  int            gate_closed_edges = 0;

  function automatic logic [10:0] weight_of(logic [127:0] desc);
    logic [10:0] sum = 11'd0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + {3'd0, desc[8*k+:8]};
    end
    return sum;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  // CHECKS AT EACH EDGE
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      take_last = 4'd0;
      steal_pending.delete();
      for (int q = 0; q < 4; q++) begin
        model[q].delete();
      end
    end else begin
      // status reports of the previous edge's takes
      if (stat_take != take_last) begin
        fail($sformatf("stat_take %b expected %b", stat_take, take_last));
      end
      if (stat_take_weight != weight_last) begin
        fail($sformatf("stat_take_weight %h expected %h", stat_take_weight, weight_last));
      end
      for (int q = 0; q < 4; q++) begin
        if (stat_head_read[q]) begin
          head_reads++;
        end
      end

      // dispatch order
      weight_last = 44'd0;
      for (int q = 0; q < 4; q++) begin
        take_last[q] = disp_valid[q] & disp_ready[q];
        if (take_last[q]) begin
          takes++;
          weight_last[11*q+:11] = weight_of(disp_desc[128*q+:128]);
          if (model[q].size() == 0) begin
            fail($sformatf("queue %0d dispatched %h with nothing expected", q, disp_desc[128*q+:128]));
          end else begin
            if (disp_desc[128*q+:128] != model[q][0]) begin
              fail($sformatf("queue %0d dispatched %h expected %h", q, disp_desc[128*q+:128], model[q][0]));
            end
            void'(model[q].pop_front());
          end
        end
      end

      // decision edge: the grant takes the newest descriptor known at the request
      foreach (steal_pending[i]) begin
        if (steal_pending[i].edge_index == edge_count - 1) begin
          automatic logic [1:0] q = steal_pending[i].queue;
          if (steal_pending[i].expect_ok == 2) begin
            automatic int count = int'(sram_count[q]);
            automatic int limit = (steal_pending[i].threshold < 2) ? 2 : int'(steal_pending[i].threshold);
            steal_pending[i].expect_ok = (count >= limit) ? 1 : 0;
          end
          if (steal_pending[i].expect_ok == 1) begin
            if (model[q].size() == 0) begin
              fail("granted steal has nothing to take");
            end else begin
              steal_pending[i].back = model[q].pop_back();
            end
          end
        end
      end

      // steal answer, exactly three cycles after the request
      if (steal_pending.size() > 0 && steal_pending[0].edge_index + 3 == edge_count) begin
        automatic steal_record_t request = steal_pending.pop_front();
        if (!steal_resp_valid) begin
          fail("steal answer missing three cycles after the request");
        end else if (steal_resp_queue != request.queue) begin
          fail($sformatf("steal answer for queue %0d expected %0d", steal_resp_queue, request.queue));
        end else if (steal_resp_ok != request.expect_ok[0]) begin
          fail($sformatf("steal on queue %0d ok %0d expected %0d", request.queue, steal_resp_ok, request.expect_ok));
        end else if (steal_resp_ok) begin
          steals_ok++;
          if (steal_resp_desc != request.back) begin
            fail($sformatf("stolen %h expected tail %h", steal_resp_desc, request.back));
          end
        end else begin
          steals_refused++;
          if (steal_resp_desc != 128'd0) begin
            fail("refused answer carries data");
          end
        end
      end else if (steal_resp_valid) begin
        fail("unexpected steal answer");
      end

      // inputs sampled at this edge
      if (enq_valid) begin
        model[enq_queue].push_back(enq_desc);
      end
      if (steal_req_valid) begin
        automatic steal_record_t request;
        request.edge_index = edge_count;
        request.queue = steal_req_queue;
        request.threshold = steal_req_threshold;
        request.back = 128'd0;
        request.expect_ok = expect_next;
        if (enq_valid && enq_queue == steal_req_queue) begin
          bypasses++;
        end
        steal_pending.push_back(request);
      end
      if (steal_in_valid) begin
        if (model[steal_in_queue].size() != 0) begin
          fail("steal_in sent to a queue that is not empty");
        end
        model[steal_in_queue].push_back(steal_in_desc);
        disp_expect_edge[steal_in_queue] = edge_count + 2;
      end
      if (!dut.gate_enable) begin
        gate_closed_edges++;
      end
    end
  end

  // STIMULUS HELPERS
  int serial = 0;

  function automatic logic [127:0] new_desc();
    logic [127:0] desc;
    serial++;
    for (int k = 0; k < 8; k++) begin
      desc[8*k+:8] = 8'($urandom_range(1, 255));
    end
    desc[95:64] = serial;
    desc[119:96] = 24'($urandom);
    desc[127:120] = 8'(serial);
    return desc;
  endfunction

  task automatic idle_inputs();
    enq_valid = 1'b0;
    steal_req_valid = 1'b0;
    steal_in_valid = 1'b0;
  endtask

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
    end
  endtask

  task automatic drive_enq(int q);
    enq_valid = 1'b1;
    enq_queue = 2'(q);
    enq_desc = new_desc();
  endtask

  task automatic drive_steal(int q, int threshold, int expect_ok);
    steal_req_valid = 1'b1;
    steal_req_queue = 2'(q);
    steal_req_threshold = 8'(threshold);
    expect_next = expect_ok;
  endtask

  task automatic check_count(int q, int expected);
    if (int'(sram_count[q]) != expected) begin
      fail($sformatf("queue %0d SRAM count %0d expected %0d", q, sram_count[q], expected));
    end
  endtask

  task automatic drain();
    disp_ready = 4'b1111;
    step(300);
    for (int q = 0; q < 4; q++) begin
      if (model[q].size() != 0) begin
        fail($sformatf("queue %0d kept %0d descriptors after draining", q, model[q].size()));
      end
    end
  endtask

  // DIRECTED AND RANDOM SEQUENCE
  initial begin
    rst_n = 1'b0;
    wake = 1'b0;
    disp_ready = 4'b0000;
    enq_queue = 2'd0;
    enq_desc = '0;
    steal_req_queue = 2'd0;
    steal_req_threshold = 8'd0;
    steal_in_queue = 2'd0;
    steal_in_desc = '0;
    idle_inputs();
    step(8);
    rst_n = 1'b1;
    step(4);
    if (dut.gate_enable) begin
      fail("root gate open while idle after reset");
    end
    if (disp_valid != 4'd0 || steal_resp_valid || stat_take != 4'd0) begin
      fail("outputs active after reset");
    end

    // enqueue to dispatch order
    wake = 1'b1;
    step(2);
    disp_ready = 4'b1111;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      idle_inputs();
      drive_enq(i % 4);
    end
    step(20);
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      idle_inputs();
      disp_ready = 4'($urandom);
      if ($urandom_range(0, 3) != 0) begin
        drive_enq($urandom_range(0, 3));
      end
    end
    drain();
    $display("order: %0d takes", takes);

    // one dispatch per cycle from a filled queue once the port is released
    disp_ready = 4'b0000;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      idle_inputs();
      drive_enq(0);
    end
    step(10);
    disp_ready = 4'b0001;
    step(1);
    for (int i = 1; i < 40; i++) begin
      if (!disp_valid[0]) begin
        fail($sformatf("dispatch bubble %0d cycles after releasing the port", i));
      end
      step(1);
    end
    if (disp_valid[0]) begin
      fail("queue 0 still holds work after 40 dispatches");
    end
    drain();

    // a full queue: 128 entries in the SRAM pair and four in the buffer
    disp_ready = 4'b0000;
    for (int i = 0; i < 132; i++) begin
      @(negedge clk);
      idle_inputs();
      drive_enq(2);
    end
    step(10);
    check_count(2, 128);
    drain();

    // refusal and steal timing on queue 1 with its port stalled
    disp_ready = 4'b1101;
    for (int i = 0; i < 10; i++) begin
      @(negedge clk);
      idle_inputs();
      drive_enq(1);
    end
    step(10);
    check_count(1, 6);
    @(negedge clk);
    drive_steal(1, 8, 0);
    step(1);
    drive_steal(1, 6, 1);
    step(1);
    step(4);
    check_count(1, 5);
    drive_steal(1, 6, 0);
    step(1);
    drive_steal(1, 5, 1);
    step(1);
    drive_steal(1, 0, 1);
    step(1);
    drive_steal(1, 1, 1);
    step(1);
    drive_steal(1, 2, 1);
    step(1);
    drive_steal(1, 0, 0);
    step(1);
    step(5);
    check_count(1, 1);

    // enqueue meeting a steal on queue 1: the steal takes the new descriptor
    drive_enq(1);
    drive_steal(1, 1, 0);
    step(1);
    step(5);
    check_count(1, 2);
    drive_enq(1);
    drive_steal(1, 2, 1);
    step(1);
    step(5);
    check_count(1, 2);
    drive_enq(1);
    drive_steal(1, 3, 0);
    step(1);
    step(5);
    check_count(1, 3);
    drain();

    // thief path: steal_in is at the port two cycles later
    for (int q = 0; q < 4; q++) begin
      disp_ready = 4'b0000;
      @(negedge clk);
      steal_in_valid = 1'b1;
      steal_in_queue = 2'(q);
      steal_in_desc = new_desc();
      step(1);
      if (disp_valid[q]) begin
        fail("stolen descriptor visible one cycle after steal_in");
      end
      step(1);
      if (!disp_valid[q]) begin
        fail("stolen descriptor not at the port two cycles after steal_in");
      end
      drain();
    end

    // random traffic
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);
      idle_inputs();
      // alternate between a fast consumer and a slow one so queues fill and empty
      if ((i / 500) % 2 == 0) begin
        disp_ready = 4'($urandom) | 4'($urandom);
      end else begin
        disp_ready = ($urandom_range(0, 9) == 0) ? 4'($urandom) : 4'd0;
      end
      if ($urandom_range(0, 9) < 6) begin
        automatic int q = $urandom_range(0, 3);
        if (model[q].size() < 120) begin
          drive_enq(q);
        end
      end
      if ($urandom_range(0, 9) < 3) begin
        drive_steal($urandom_range(0, 3), $urandom_range(0, 9), 2);
      end
      if ($urandom_range(0, 19) == 0) begin
        automatic int q = $urandom_range(0, 3);
        if (model[q].size() == 0 && !(enq_valid && enq_queue == 2'(q)) && steal_pending.size() == 0) begin
          steal_in_valid = 1'b1;
          steal_in_queue = 2'(q);
          steal_in_desc = new_desc();
        end
      end
    end
    step(4);
    drain();

    // the root gate closes when idle and opens on wake
    wake = 1'b0;
    step(5);
    if (dut.gate_enable) begin
      fail("root gate still open when idle");
    end
    wake = 1'b1;
    step(1);
    if (!dut.gate_enable) begin
      fail("root gate not opened by wake");
    end
    wake = 1'b0;
    step(3);

    $display("takes %0d, steals granted %0d, refused %0d, enqueue-meets-steal %0d, head reads %0d, gated-off edges %0d",
             takes, steals_ok, steals_refused, bypasses, head_reads, gate_closed_edges);
    if (errors == 0) begin
      $display("queue_tile unit: 1 passed, 0 failed");
    end else begin
      $display("queue_tile unit: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
