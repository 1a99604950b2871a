// Steal arbiter: idle enabled clusters take the tail of the fullest queue, one grant per cycle.
module sched_steal_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  mask,
  input  logic [7:0]   threshold,
  input  logic [127:0] entries,
  input  logic [127:0] pending,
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
  logic [15:0] thief;
  logic [15:0] after_start;
  logic [15:0] thief_grant;
  logic [3:0]  thief_index;
  logic [15:0] eligible;
  logic [3:0]  first_beats [16];
  logic [15:0] first_win;
  logic [3:0]  group_valid;
  logic [7:0]  group_entries [4];
  logic [1:0]  group_queue [4];
  logic [3:0]  second_beats [4];
  logic [3:0]  second_win;
  logic [1:0]  victim_queue;
  logic [15:0] victim;                   // one-hot
  logic        grant;
  logic [3:0]  grant_start;
  logic [3:0]  thief_of [16];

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
  assign thief = idle & ~({16{issue_fire}} & pick_cluster);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      after_start[c] = thief[c] & (4'(c) >= grant_start);
    end
  end

  always_comb begin
    logic [15:0] source;
    source = (after_start != '0) ? after_start : thief;
    thief_index = '0;
    for (int c = 0; c < 16; c++) begin
      thief_grant[c] = source[c] & ((source & ((16'd1 << c) - 16'd1)) == '0);
      thief_index = thief_index | ({4{thief_grant[c]}} & 4'(c));
    end
  end

  // VICTIM
  // Most entries, lowest index among equals, over two rounds of four.
  always_comb begin
    for (int v = 0; v < 16; v++) begin
      eligible[v] = ~victim_busy[v] & (threshold != 8'd0) & (entries[8*v +: 8] >= threshold);
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        first_beats[4*g+i][i] = 1'b1;
        for (int j = i + 1; j < 4; j++) begin
          first_beats[4*g+i][j] = entries[8*(4*g+i) +: 8] >= entries[8*(4*g+j) +: 8];
          first_beats[4*g+j][i] = ~first_beats[4*g+i][j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        first_win[4*g+i] = eligible[4*g+i];
        for (int j = 0; j < 4; j++) begin
          first_win[4*g+i] = first_win[4*g+i] & (~eligible[4*g+j] | first_beats[4*g+i][j]);
        end
      end
      group_valid[g] = |eligible[4*g +: 4];
      group_queue[g] = {first_win[4*g+3] | first_win[4*g+2], first_win[4*g+3] | first_win[4*g+1]};
      group_entries[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_entries[g] = group_entries[g] | ({8{first_win[4*g+i]}} & entries[8*(4*g+i) +: 8]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      second_beats[g][g] = 1'b1;
      for (int h = g + 1; h < 4; h++) begin
        second_beats[g][h] = group_entries[g] >= group_entries[h];
        second_beats[h][g] = ~second_beats[g][h];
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
  end

  // GRANT
  assign grant = (thief != '0) & (group_valid != '0);

  always_ff @(posedge clk) begin
    if (grant) begin
      steal_req_queue <= victim_queue;
      steal_req_threshold <= threshold;
    end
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

  always_ff @(posedge clk) begin
    for (int v = 0; v < 16; v++) begin
      if (grant && victim[v]) begin
        thief_of[v] <= thief_index;
      end
    end
  end

  // STEALS IN FLIGHT
  assign answer_thief = thief_of[answer_victim];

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
