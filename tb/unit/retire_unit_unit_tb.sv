// Unit testbench of the retire partition with a scoreboard on the writeback port.
`timescale 1ns/1ps
module retire_unit_unit_tb;

  localparam real PERIOD = 1.111;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          iss_valid = 1'b0;
  logic [15:0]   cmpl_valid = '0;
  logic [15:0]   cmpl_ready;
  logic [1151:0] cmpl_data = '0;
  logic [3:0]    wb_valid;
  logic          wb_ready = 1'b1;
  logic [255:0]  wb_data;
  logic [31:0]   wb_seq;
  logic [2:0]    ret_count;
  logic          drop_error;
  logic [7:0]    scan_out;

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  retire_unit dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .iss_valid  (iss_valid),
    .cmpl_valid (cmpl_valid),
    .cmpl_ready (cmpl_ready),
    .cmpl_data  (cmpl_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data),
    .wb_seq     (wb_seq),
    .ret_count  (ret_count),
    .drop_error (drop_error),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // SCOREBOARD STATE
  typedef struct {
    logic [7:0]  seq;
    logic [63:0] result;
    int          release_cycle;
  } completion_t;

  completion_t pending [16][$];
  logic [63:0] result_of [256];
  int          cycle;
  int          issued;
  int          returned;        // sum of ret_count
  int          written_back;    // results seen on wb
  int          drops_seen;
  int          drops_expected;
  int          errors;
  int          run_of_four;
  int          longest_run_of_four;
  bit          hold_cluster [16];
  bit          random_ready;
  int          gated_edges;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // WRITEBACK AND CREDIT CHECKS
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      returned <= returned + int'(ret_count);
      if (ret_count == 3'd4) begin
        run_of_four <= run_of_four + 1;
        if (run_of_four + 1 > longest_run_of_four) begin
          longest_run_of_four <= run_of_four + 1;
        end
      end else begin
        run_of_four <= 0;
      end
      if (drop_error) begin
        drops_seen <= drops_seen + 1;
      end
      if (wb_valid != 4'b0000 && wb_valid != 4'b0001 && wb_valid != 4'b0011 && wb_valid != 4'b0111 && wb_valid != 4'b1111) begin
        fail($sformatf("wb_valid %b not contiguous from lane 0", wb_valid));
      end
      if (wb_ready) begin
        automatic int count = 0;
        for (int k = 0; k < 4; k++) begin
          if (wb_valid[k]) begin
            automatic logic [7:0] expected = 8'(written_back + k);
            if (wb_seq[8*k +: 8] !== expected) begin
              fail($sformatf("lane %0d seq %0d expected %0d", k, wb_seq[8*k +: 8], expected));
            end
            if (wb_data[64*k +: 64] !== result_of[expected]) begin
              fail($sformatf("lane %0d seq %0d result %h expected %h", k, expected, wb_data[64*k +: 64], result_of[expected]));
            end
            count++;
          end
        end
        written_back <= written_back + count;
      end
    end
  end

  // ROOT GATE ACTIVITY
  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // WRITEBACK READY
  always @(negedge core_clk) begin
    if (random_ready) begin
      wb_ready <= ($urandom % 4) != 0;
    end
  end

  // CLUSTER DRIVERS
  // A cluster holds valid and data until ready is seen at a rising edge.
  always @(posedge core_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (cmpl_valid[c] && cmpl_ready[c]) begin
        void'(pending[c].pop_front());
      end
    end
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (pending[c].size() != 0 && pending[c][0].release_cycle <= cycle && !hold_cluster[c]) begin
        cmpl_valid[c] <= 1'b1;
        cmpl_data[72*c +: 72] <= {pending[c][0].seq, pending[c][0].result};
      end else begin
        cmpl_valid[c] <= 1'b0;
      end
    end
  end

  // ISSUE
  // One sequence per call, honouring the 256 credits as the top does.
  task automatic issue_one(input int cluster, input int delay);
    completion_t item;
    while (issued - returned >= 256) begin
      @(negedge core_clk);
    end
    item.seq = 8'(issued);
    item.result = {$urandom, $urandom};
    item.release_cycle = cycle + delay;
    result_of[item.seq] = item.result;
    pending[cluster].push_back(item);
    iss_valid <= 1'b1;
    issued++;
    @(negedge core_clk);
    iss_valid <= 1'b0;
  endtask

  task automatic inject(input int cluster, input logic [7:0] seq);
    completion_t item;
    item.seq = seq;
    item.result = 64'hDEAD_0000_0000_0000 | 64'(seq);
    item.release_cycle = cycle;
    pending[cluster].push_back(item);
    drops_expected++;
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((written_back != issued || returned != issued) && cycle - start < limit) begin
      @(negedge core_clk);
    end
    if (written_back != issued || returned != issued) begin
      fail($sformatf("not drained: issued %0d returned %0d written back %0d", issued, returned, written_back));
    end
  endtask

  // TESTS
  initial begin
    cycle = 0;
    issued = 0;
    returned = 0;
    written_back = 0;
    errors = 0;
    random_ready = 0;
    repeat (8) @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(negedge core_clk);
    if (cmpl_ready != 16'h0000) begin
      fail("cmpl_ready high while idle");
    end

    // out-of-order completions, random writeback ready
    $display("test random: 1500 sequences");
    random_ready = 1;
    for (int i = 0; i < 1500; i++) begin
      issue_one($urandom % 16, 4 + ($urandom % 120));
      if (($urandom % 8) == 0) begin
        repeat ($urandom % 3) @(negedge core_clk);
      end
    end
    wait_drained(5000);
    random_ready = 0;
    wb_ready <= 1'b1;

    // four a cycle: hold the oldest back until the rest are in the banks
    $display("test four_per_cycle");
    hold_cluster[0] = 1;
    issue_one(0, 0);
    for (int i = 1; i < 160; i++) begin
      issue_one(1 + (i % 15), $urandom % 8);
    end
    repeat (200) @(negedge core_clk);
    if (written_back != issued - 160) begin
      fail("results left ahead of the oldest sequence");
    end
    hold_cluster[0] = 0;
    wait_drained(1000);
    $display("longest run of four retired per cycle: %0d", longest_run_of_four);
    if (longest_run_of_four < 38) begin
      fail($sformatf("four-per-cycle run of %0d is short of 38", longest_run_of_four));
    end

    // writeback held low across the end of a burst
    $display("test held_ready");
    // the oldest is held so that the eleven leave the banks as groups of 4, 4 and 3
    hold_cluster[0] = 1;
    issue_one(0, 0);
    for (int i = 1; i < 11; i++) begin
      issue_one(1 + ($urandom % 15), $urandom % 6);
    end
    repeat (60) @(negedge core_clk);
    wb_ready <= 1'b0;
    hold_cluster[0] = 0;
    repeat (60) @(negedge core_clk);
    if (returned != issued) begin
      fail("credits not returned with writeback held");
    end
    if (wb_valid != 4'b1111) begin
      fail("results not waiting on the writeback port");
    end
    begin
      logic [255:0] held_data;
      logic [31:0]  held_seq;
      held_data = wb_data;
      held_seq = wb_seq;
      repeat (50) @(negedge core_clk);
      if (wb_data !== held_data || wb_seq !== held_seq || wb_valid != 4'b1111) begin
        fail("writeback port changed while wb_ready low");
      end
    end
    wb_ready <= 1'b1;
    wait_drained(100);
    repeat (20) @(negedge core_clk);
    if (wb_valid != 4'b0000) begin
      fail("writeback valid after the burst left");
    end

    // drops: a duplicate waiting in the banks, and sequences outside the window
    $display("test drops");
    hold_cluster[3] = 1;
    issue_one(3, 0);
    issue_one(4, 0);
    issue_one(5, 0);
    repeat (30) @(negedge core_clk);
    inject(6, 8'(issued - 1));
    repeat (30) @(negedge core_clk);
    inject(7, 8'(issued + 5));
    repeat (30) @(negedge core_clk);
    inject(8, 8'(issued - 10));
    repeat (30) @(negedge core_clk);
    hold_cluster[3] = 0;
    wait_drained(200);
    // the same sequence from both halves in one cycle, so the loser meets the pending write
    hold_cluster[1] = 1;
    hold_cluster[9] = 1;
    issue_one(1, 0);
    inject(9, 8'(issued - 1));
    repeat (10) @(negedge core_clk);
    hold_cluster[1] = 0;
    hold_cluster[9] = 0;
    wait_drained(200);
    inject(9, 8'(issued - 1));
    repeat (40) @(negedge core_clk);
    if (drops_seen != drops_expected) begin
      fail($sformatf("drop_error pulses %0d expected %0d", drops_seen, drops_expected));
    end

    // core reset in mid-traffic, then a fresh run from sequence 0
    $display("test reset_mid_traffic");
    for (int i = 0; i < 100; i++) begin
      issue_one($urandom % 16, 4 + ($urandom % 40));
    end
    repeat (20) @(negedge core_clk);
    core_rst_n <= 1'b0;
    for (int c = 0; c < 16; c++) begin
      pending[c].delete();
    end
    @(negedge core_clk);
    repeat (7) begin
      @(negedge core_clk);
      if (cmpl_ready != 16'h0000 || wb_valid != 4'h0) begin
        fail("port open during reset");
      end
    end
    core_rst_n <= 1'b1;
    issued = 0;
    returned = 0;
    written_back = 0;
    for (int i = 0; i < 300; i++) begin
      issue_one($urandom % 16, 4 + ($urandom % 60));
    end
    wait_drained(2000);

    // idle again, with the root gate closed
    repeat (20) @(negedge core_clk);
    if (cmpl_ready != 16'h0000 || wb_valid != 4'h0 || ret_count != 3'd0) begin
      fail("unit not idle at the end");
    end
    begin
      int edges_before;
      edges_before = gated_edges;
      repeat (50) @(negedge core_clk);
      if (gated_edges != edges_before) begin
        fail($sformatf("root gate open while idle (%0d edges)", gated_edges - edges_before));
      end
    end

    // one issue wakes the unit, and its completion is taken once the ready flop rises
    issue_one(2, 0);
    wait_drained(50);
    if (written_back != issued) begin
      fail("result count differs");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("issued %0d written back %0d drops %0d", issued, written_back, drops_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 40000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
