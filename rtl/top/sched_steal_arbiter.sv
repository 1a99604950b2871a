// Steal arbiter: idle enabled clusters take the tail of the fullest queue, one grant per cycle.
module sched_steal_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  mask,
  input  logic [7:0]   threshold,
  input  logic [127:0] entries,
  input  logic [127:0] pending,
  input  logic [15:0]  reported_read,    // head reads counted into entries at the next edge
  input  logic [15:0]  reported_take,    // port handshakes counted into pending at the next edge
  input  logic [15:0]  steal_victim,     // one-hot, answer with ok in this cycle
  input  logic [3:0]   rotation,
  input  logic [15:0]  pick_cluster,     // one-hot S2 pick of this cycle
  input  logic         issue_fire,       // the S2 pick issues in this cycle
  input  logic         head_valid,       // the window can issue in this cycle
  input  logic         next_head_valid,  // the window can issue in the next cycle

  input  logic         answer_valid,
  input  logic [3:0]   answer_victim,
  output logic [3:0]   answer_thief,

  output logic [3:0]   steal_req_valid,  // one per tile
  output logic [1:0]   steal_req_queue,
  output logic [7:0]   steal_req_threshold,

  output logic [15:0]  thief_busy,
  output logic [15:0]  victim_busy,
  output logic [15:0]  drained
);

  logic [15:0] idle;
  logic [15:0] after_rotation;
  logic [15:0] select_pick;
  logic [15:0] after_start;
  logic [15:0] first_thief;
  logic [15:0] second_thief;
  logic [3:0]  first_index;
  logic [3:0]  second_index;
  logic        first_taken;
  logic [15:0] thief_grant;
  logic [3:0]  thief_index;
  logic        thief_any;
  logic [3:0]  first_less [16];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  first_equal [16];         // ties go to the lower index through less alone
  logic [3:0]  second_equal [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  first_beats [16];
  logic [15:0] first_win;
  logic [3:0]  group_valid;
  logic [7:0]  group_entries [4];
  logic [1:0]  group_queue [4];
  logic [3:0]  second_less [4];
  logic [3:0]  second_beats [4];
  logic [15:0] short_next;
  logic [15:0] short;                    // the queue may fall below the floor by the decision
  logic [7:0]  floor_threshold;          // the threshold that the flags were formed with
  logic [15:0] excluded;
  logic        victim_found;
  logic [7:0]  victim_floor;
  logic [3:0]  second_win;
  logic [1:0]  victim_queue;
  logic [15:0] victim;                   // one-hot
  logic        grant;
  logic [3:0]  grant_start;
  logic [3:0]  thief_line [5];

  // IDLE CLUSTERS
  // An enabled cluster with nothing pending has the least possible key, so
  // the S1 pick of this cycle is the first idle cluster from the rotation.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      idle[c] = mask[c] & (pending[8*c +: 8] == 8'd0) & ~thief_busy[c];
      after_rotation[c] = idle[c] & (4'(c) >= rotation);
    end
  end

  always_comb begin
    logic [15:0] source;
    source = (after_rotation != '0) ? after_rotation : idle;
    for (int c = 0; c < 16; c++) begin
      select_pick[c] = source[c] & ((source & ((16'd1 << c) - 16'd1)) == '0);
    end
  end

  // THIEF
  // Only the S2 pick that issues in this cycle stops a grant. An S1 pick of a
  // new thief is dropped in S2 by its busy flag, so no issue follows the grant.
  // The issue is known late, so the first idle cluster after the start and the
  // one after it are both found early and the issue only chooses between them.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      after_start[c] = idle[c] & (4'(c) >= grant_start);
    end
  end

  always_comb begin
    logic [15:0] source;
    logic [15:0] rest;
    logic [15:0] rest_after;
    source = (after_start != '0) ? after_start : idle;
    for (int c = 0; c < 16; c++) begin
      first_thief[c] = source[c] & ((source & ((16'd1 << c) - 16'd1)) == '0);
    end
    rest = idle & ~first_thief;
    rest_after = after_start & ~first_thief;
    source = (rest_after != '0) ? rest_after : rest;
    for (int c = 0; c < 16; c++) begin
      second_thief[c] = source[c] & ((source & ((16'd1 << c) - 16'd1)) == '0);
    end
  end

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int c = 0; c < 16; c++) begin
      first_index = first_index | ({4{first_thief[c]}} & 4'(c));
      second_index = second_index | ({4{second_thief[c]}} & 4'(c));
    end
  end

  assign first_taken = issue_fire & ((pick_cluster & first_thief) != '0);
  assign thief_grant = first_taken ? second_thief : first_thief;
  assign thief_index = first_taken ? second_index : first_index;
  // Whether any thief is left does not depend on the start, which keeps the
  // grant off the priority chain.
  assign thief_any = (idle & ~({16{issue_fire}} & pick_cluster)) != '0;

  // VICTIM
  // Most entries, lowest index among equals, over two rounds of four. The
  // rounds run over every cluster without a steal in flight whose queue passes
  // the floor, max(threshold, 2), the rule by which the victim tile grants.
  assign victim_floor = (threshold[7:1] == 7'd0) ? 8'd2 : threshold;

  // QUEUE AT THE DECISION
  // The victim tile checks its own queue two edges after the grant flops. By
  // then it may have made up to four head reads that entries does not count
  // yet, one per cycle, each of which needs a free slot in the cluster's
  // buffer. The floor is checked on the least count that the tile can find,
  // whatever the cluster's port does, so that the tile never refuses. The flag
  // is formed a cycle ahead, from entries less the read in the counters'
  // capture flop and less a steal answered now, which leaves out an issue of
  // this cycle. The buffer two cycles before the grant is pending less
  // entries, corrected by the captured reports. The port can take in that
  // cycle, the next and the grant's, and each take frees one more slot, so the
  // tile can make four reads, or three from a full buffer. A stolen descriptor
  // enters pending two cycles before the thief's buffer, but a thief cannot
  // reach two entries in that time, so the error never meets a victim.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [8:0] buffered;
      logic       full;
      logic [8:0] queued;
      logic [2:0] reads;
      buffered = 9'(pending[8*c +: 8]) - 9'(entries[8*c +: 8]) + 9'(reported_read[c]) - 9'(reported_take[c]);
      full = ~buffered[8] & (buffered[7:2] != 6'd0);
      queued = 9'(entries[8*c +: 8]) - 9'(reported_read[c]) - 9'(steal_victim[c]);
      reads = full ? 3'd3 : 3'd4;
      short_next[c] = queued[8] | (queued < 9'(victim_floor) + 9'(reads));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short <= '1;
      floor_threshold <= '0;
    end else begin
      short <= short_next;
      floor_threshold <= threshold;
    end
  end

  assign excluded = victim_busy | short;

  for (genvar g = 0; g < 4; g++) begin : g_first_round
    for (genvar i = 0; i < 4; i++) begin : g_first
      for (genvar j = i + 1; j < 4; j++) begin : g_second
        sched_compare #(
          .WIDTH (8)
        ) u_compare (
          .a     (entries[8*(4*g+i) +: 8]),
          .b     (entries[8*(4*g+j) +: 8]),
          .less  (first_less[4*g+i][j]),
          .equal (first_equal[4*g+i][j])
        );
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        first_beats[4*g+i][i] = 1'b1;
        for (int j = i + 1; j < 4; j++) begin
          first_beats[4*g+i][j] = ~first_less[4*g+i][j];
          first_beats[4*g+j][i] = first_less[4*g+i][j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        first_win[4*g+i] = ~excluded[4*g+i];
        for (int j = 0; j < 4; j++) begin
          first_win[4*g+i] = first_win[4*g+i] & (excluded[4*g+j] | first_beats[4*g+i][j]);
        end
      end
      group_valid[g] = ~&excluded[4*g +: 4];
      group_queue[g] = {first_win[4*g+3] | first_win[4*g+2], first_win[4*g+3] | first_win[4*g+1]};
      group_entries[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_entries[g] = group_entries[g] | ({8{first_win[4*g+i]}} & entries[8*(4*g+i) +: 8]);
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_second_round
    for (genvar h = g + 1; h < 4; h++) begin : g_second
      sched_compare #(
        .WIDTH (8)
      ) u_compare (
        .a     (group_entries[g]),
        .b     (group_entries[h]),
        .less  (second_less[g][h]),
        .equal (second_equal[g][h])
      );
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      second_beats[g][g] = 1'b1;
      for (int h = g + 1; h < 4; h++) begin
        second_beats[g][h] = ~second_less[g][h];
        second_beats[h][g] = second_less[g][h];
      end
    end
    for (int g = 0; g < 4; g++) begin
      second_win[g] = group_valid[g];
      for (int h = 0; h < 4; h++) begin
        second_win[g] = second_win[g] & (~group_valid[h] | second_beats[g][h]);
      end
    end
    for (int v = 0; v < 16; v++) begin
      victim[v] = second_win[v/4] & first_win[v];
    end
    victim_queue = ({2{second_win[0]}} & group_queue[0]) | ({2{second_win[1]}} & group_queue[1]) | ({2{second_win[2]}} & group_queue[2]) | ({2{second_win[3]}} & group_queue[3]);
    victim_found = (threshold != 8'd0) & (threshold == floor_threshold) & (second_win != 4'd0);
  end

  // GRANT
  assign grant = thief_any & victim_found;

  // The tile reads these only with a valid request, so they load in every cycle.
  always_ff @(posedge clk) begin
    steal_req_queue <= victim_queue;
    steal_req_threshold <= threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_req_valid <= '0;
      grant_start <= '0;
    end else begin
      steal_req_valid <= {4{grant}} & second_win;
      if (grant) begin
        grant_start <= thief_index + 1'b1;
      end
    end
  end

  // STEALS IN FLIGHT
  // The victim tile answers a fixed four edges after the grant flops, so the
  // thief travels down a line of the same length instead of a table.
  always_ff @(posedge clk) begin
    thief_line[0] <= thief_index;
    for (int k = 1; k < 5; k++) begin
      thief_line[k] <= thief_line[k-1];
    end
  end

  assign answer_thief = thief_line[4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n) begin
        thief_busy[c] <= 1'b0;
      end else if (grant && thief_grant[c]) begin
        thief_busy[c] <= 1'b1;
      end else if (answer_valid && answer_thief == 4'(c)) begin
        thief_busy[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      if (!rst_n) begin
        victim_busy[v] <= 1'b0;
      end else if (grant && victim[v]) begin
        victim_busy[v] <= 1'b1;
      end else if (answer_valid && answer_victim == 4'(v)) begin
        victim_busy[v] <= 1'b0;
      end
    end
  end

  // DRAINED
  // A pick counts only while a window entry can follow it, so an idle
  // enabled cluster reads as drained while the window is empty.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      drained[c] = (pending[8*c +: 8] == 8'd0) & ~thief_busy[c] & ~(select_pick[c] & next_head_valid) & ~(pick_cluster[c] & head_valid);
    end
  end

endmodule
