// Two-stage cluster select: least work, then fewest pending, then rotated index.
module sched_select (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  mask,
  input  logic [15:0]  thief_busy,
  input  logic [127:0] entries,          // 8 bits per cluster
  input  logic [127:0] pending,          // 8 bits per cluster
  input  logic [303:0] work,             // 19 bits per cluster
  input  logic         issue_fire,

  output logic         pick_valid,
  output logic [15:0]  pick_cluster,     // one-hot
  output logic [3:0]   pick_tile,        // one-hot
  output logic [1:0]   pick_queue,
  output logic [3:0]   rotation
);

  localparam int KEY_WIDTH = 31;

  logic [KEY_WIDTH-1:0] key [16];
  logic [26:0]          load [16];          // work and pending, the key without its index
  logic [16:0]          past;               // past[k]: rotation is at least k
  logic [16:0]          past_next;
  logic [15:0]          candidate;
  logic [15:0]          near_full;
  logic [3:0]           load_less [16];     // load_less[4g+i][j]: load i of group g is below load j
  logic [3:0]           load_equal [16];
  logic [3:0]           first_beats [16];   // first_beats[4g+i][j]: key i of group g is below key j
  logic [15:0]          first_win;
  logic [15:0]          runner_win;
  logic [3:0]           group_any;
  logic [3:0]           runner_any;
  logic [3:0]           first_taken;
  logic [3:0]           group_valid;
  logic [1:0]           first_queue [4];
  logic [1:0]           runner_queue [4];
  logic [1:0]           group_queue [4];
  logic [KEY_WIDTH-1:0] first_key [4];
  logic [KEY_WIDTH-1:0] runner_key [4];
  logic [KEY_WIDTH-1:0] group_key [4];

  logic [3:0]           s2_valid;
  logic [3:0]           s2_live;
  logic [1:0]           s2_queue [4];
  logic [KEY_WIDTH-1:0] s2_key [4];
  logic [3:0]           s2_win;
  logic [3:0]           s2_less [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]           s2_equal [4];       // keys in S2 are distinct
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           s2_beats [4];

  // KEYS
  // Keys within one stage are distinct because the rotated index is unique.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      load[c] = {work[19*c +: 19], pending[8*c +: 8]};
      key[c] = {load[c], 4'(c) - rotation};
    end
  end

  // S1 CANDIDATES
  // The pick in S2 counts against its queue's space because it may issue in
  // this cycle. That pick is known late, so each group finds its winner and
  // runner-up without it and takes the runner-up when the pick removes the winner.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      candidate[c] = mask[c] & ~thief_busy[c] & (entries[8*c +: 8] < 8'd128);
      near_full[c] = entries[8*c +: 8] == 8'd127;
    end
  end

  // S1: FOUR GROUPS OF FOUR
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar i = 0; i < 4; i++) begin : g_first
      for (genvar j = i + 1; j < 4; j++) begin : g_second
        sched_compare #(
          .WIDTH (27)
        ) u_compare (
          .a     (load[4*g+i]),
          .b     (load[4*g+j]),
          .less  (load_less[4*g+i][j]),
          .equal (load_equal[4*g+i][j])
        );
      end
    end
  end

  // For i below j the rotated index of i is the lower one unless the rotation
  // lies in (i, j], which the thermometer past gives without a subtraction.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        first_beats[4*g+i][i] = 1'b1;
        for (int j = i + 1; j < 4; j++) begin
          first_beats[4*g+i][j] = load_less[4*g+i][j] | (load_equal[4*g+i][j] & ~(past[4*g+i+1] & ~past[4*g+j+1]));
          first_beats[4*g+j][i] = ~first_beats[4*g+i][j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        first_win[4*g+i] = candidate[4*g+i];
        for (int j = 0; j < 4; j++) begin
          first_win[4*g+i] = first_win[4*g+i] & (~candidate[4*g+j] | first_beats[4*g+i][j]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        runner_win[4*g+i] = candidate[4*g+i] & ~first_win[4*g+i];
        for (int j = 0; j < 4; j++) begin
          runner_win[4*g+i] = runner_win[4*g+i] & (~candidate[4*g+j] | first_win[4*g+j] | first_beats[4*g+i][j]);
        end
      end
      group_any[g] = |candidate[4*g +: 4];
      runner_any[g] = |runner_win[4*g +: 4];
      first_queue[g] = {first_win[4*g+3] | first_win[4*g+2], first_win[4*g+3] | first_win[4*g+1]};
      runner_queue[g] = {runner_win[4*g+3] | runner_win[4*g+2], runner_win[4*g+3] | runner_win[4*g+1]};
      first_key[g] = '0;
      runner_key[g] = '0;
      for (int i = 0; i < 4; i++) begin
        first_key[g] = first_key[g] | ({KEY_WIDTH{first_win[4*g+i]}} & key[4*g+i]);
        runner_key[g] = runner_key[g] | ({KEY_WIDTH{runner_win[4*g+i]}} & key[4*g+i]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      first_taken[g] = (first_win[4*g +: 4] & near_full[4*g +: 4] & pick_cluster[4*g +: 4]) != 4'd0;
      group_valid[g] = group_any[g] & (~first_taken[g] | runner_any[g]);
      group_queue[g] = first_taken[g] ? runner_queue[g] : first_queue[g];
      group_key[g] = first_taken[g] ? runner_key[g] : first_key[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      s2_queue[g] <= group_queue[g];
      s2_key[g] <= group_key[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= group_valid;
    end
  end

  // S2: ONE OF FOUR
  // A group winner whose cluster was granted a steal in the last cycle drops
  // out here, so that no issue reaches a thief after its grant.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      s2_live[g] = s2_valid[g] & ~thief_busy[4*g + int'(s2_queue[g])];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_s2_first
    for (genvar h = g + 1; h < 4; h++) begin : g_s2_second
      sched_compare #(
        .WIDTH (KEY_WIDTH)
      ) u_compare (
        .a     (s2_key[g]),
        .b     (s2_key[h]),
        .less  (s2_less[g][h]),
        .equal (s2_equal[g][h])
      );
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      s2_beats[g][g] = 1'b1;
      for (int h = g + 1; h < 4; h++) begin
        s2_beats[g][h] = s2_less[g][h];
        s2_beats[h][g] = ~s2_beats[g][h];
      end
    end
    for (int g = 0; g < 4; g++) begin
      s2_win[g] = s2_live[g];
      for (int h = 0; h < 4; h++) begin
        s2_win[g] = s2_win[g] & (~s2_live[h] | s2_beats[g][h]);
      end
    end
  end

  assign pick_valid = |s2_live;
  assign pick_tile = s2_win;
  assign pick_queue = ({2{s2_win[0]}} & s2_queue[0]) | ({2{s2_win[1]}} & s2_queue[1]) | ({2{s2_win[2]}} & s2_queue[2]) | ({2{s2_win[3]}} & s2_queue[3]);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      pick_cluster[c] = s2_win[c/4] & (s2_queue[c/4] == 2'(c % 4));
    end
  end

  // ROTATION
  always_comb begin
    for (int k = 0; k <= 16; k++) begin
      past_next[k] = issue_fire ? (5'(rotation + 4'd1) >= 5'(k)) : past[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
      past <= 17'd1;
    end else begin
      rotation <= rotation + 4'(issue_fire);
      past <= past_next;
    end
  end

endmodule
