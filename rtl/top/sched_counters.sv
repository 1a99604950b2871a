// Entry, pending and work counters of the 16 clusters, with the tiles' reports.
module sched_counters (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  issue_cluster,    // one-hot, issue in this cycle
  input  logic [10:0]  issue_weight,

  input  logic [15:0]  stat_take,        // from the tiles, cluster order
  input  logic [175:0] stat_take_weight,
  input  logic [15:0]  stat_head_read,

  input  logic [15:0]  steal_victim,     // one-hot, answer with ok in this cycle
  input  logic [15:0]  steal_thief,      // one-hot, forwarded at the next edge
  input  logic [10:0]  steal_weight,

  output logic [127:0] entries,
  output logic [127:0] pending,
  output logic [303:0] work
);

  logic [15:0]  take;
  logic [175:0] take_weight;
  logic [15:0]  head_read;
  logic [18:0]  steal_term [16];
  logic [18:0]  work_base [16];
  logic [18:0]  work_issue [16];
  logic [7:0]   entries_base [16];
  logic [7:0]   pending_base [16];

  // REPORT CAPTURE
  always_ff @(posedge clk) begin
    take_weight <= stat_take_weight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
      head_read <= '0;
    end else begin
      take <= stat_take;
      head_read <= stat_head_read;
    end
  end

  // UPDATE
  // A cluster is never thief and victim of the same answer, so one signed
  // steal term covers both.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (steal_thief[c]) begin
        steal_term[c] = 19'(steal_weight);
      end else if (steal_victim[c]) begin
        steal_term[c] = -19'(steal_weight);
      end else begin
        steal_term[c] = '0;
      end
    end
  end

  // The issue arrives late from the select, so both sums are formed and the
  // issue only chooses between them.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      work_base[c] = work[19*c +: 19] + steal_term[c] - (take[c] ? 19'(take_weight[11*c +: 11]) : 19'd0);
      work_issue[c] = work[19*c +: 19] + 19'(issue_weight) + steal_term[c] - (take[c] ? 19'(take_weight[11*c +: 11]) : 19'd0);
      entries_base[c] = entries[8*c +: 8] - 8'(head_read[c]) - 8'(steal_victim[c]);
      pending_base[c] = pending[8*c +: 8] + 8'(steal_thief[c]) - 8'(take[c]) - 8'(steal_victim[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n) begin
        entries[8*c +: 8] <= '0;
        pending[8*c +: 8] <= '0;
        work[19*c +: 19] <= '0;
      end else if (issue_cluster[c]) begin
        entries[8*c +: 8] <= entries_base[c] + 1'b1;
        pending[8*c +: 8] <= pending_base[c] + 1'b1;
        work[19*c +: 19] <= work_issue[c];
      end else begin
        entries[8*c +: 8] <= entries_base[c];
        pending[8*c +: 8] <= pending_base[c];
        work[19*c +: 19] <= work_base[c];
      end
    end
  end

endmodule
