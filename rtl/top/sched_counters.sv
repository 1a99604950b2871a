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
  output logic [303:0] work,
  output logic [15:0]  reported_read,    // captured, counted at the next edge
  output logic [15:0]  reported_take
);

  logic [15:0]  take;
  logic [175:0] take_weight;
  logic [15:0]  head_read;
  logic [18:0]  steal_term [16];
  logic [18:0]  take_term [16];
  logic [18:0]  base_sum [16];
  logic [18:0]  base_carry [16];
  logic [18:0]  issue_sum [16];
  logic [18:0]  issue_carry [16];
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

  assign reported_read = head_read;
  assign reported_take = take;

  // UPDATE
  // A cluster is never thief and victim of the same answer, so one steal term
  // covers both. Both subtrahends enter inverted, and their two +1 corrections
  // go in as the free low carry bit and as the adder's carry input.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (steal_thief[c]) begin
        steal_term[c] = 19'(steal_weight);
      end else if (steal_victim[c]) begin
        steal_term[c] = ~19'(steal_weight);
      end else begin
        steal_term[c] = '0;
      end
      take_term[c] = ~(take[c] ? 19'(take_weight[11*c +: 11]) : 19'd0);
    end
  end

  // The issue arrives late from the select, so both sums are formed in
  // carry-save form and the issue only chooses between the results.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      base_sum[c] = work[19*c +: 19] ^ steal_term[c] ^ take_term[c];
      base_carry[c] = {(work[19*c +: 18] & steal_term[c][17:0]) | (work[19*c +: 18] & take_term[c][17:0]) |
                       (steal_term[c][17:0] & take_term[c][17:0]), 1'b1};
      issue_sum[c] = base_sum[c] ^ base_carry[c] ^ 19'(issue_weight);
      issue_carry[c] = {(base_sum[c][17:0] & base_carry[c][17:0]) | (base_sum[c][17:0] & 18'(issue_weight)) |
                        (base_carry[c][17:0] & 18'(issue_weight)), 1'b0};
      entries_base[c] = entries[8*c +: 8] - 8'(head_read[c]) - 8'(steal_victim[c]);
      pending_base[c] = pending[8*c +: 8] + 8'(steal_thief[c]) - 8'(take[c]) - 8'(steal_victim[c]);
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_work_adder
    sched_adder #(
      .WIDTH (19)
    ) u_base_adder (
      .a        (base_sum[c]),
      .b        (base_carry[c]),
      .carry_in (steal_victim[c]),
      .sum      (work_base[c])
    );

    sched_adder #(
      .WIDTH (19)
    ) u_issue_adder (
      .a        (issue_sum[c]),
      .b        (issue_carry[c]),
      .carry_in (steal_victim[c]),
      .sum      (work_issue[c])
    );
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
