// Capture of the tiles' steal answers and forwarding of a stolen descriptor to its thief's tile.
module sched_steal_forward (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   steal_resp_valid,   // one per tile
  input  logic [3:0]   steal_resp_ok,
  input  logic [7:0]   steal_resp_queue,
  input  logic [511:0] steal_resp_desc,
  input  logic [43:0]  steal_resp_weight,

  output logic         answer_valid,
  output logic [3:0]   answer_victim,
  input  logic [3:0]   answer_thief,       // from the arbiter's table

  output logic [15:0]  steal_victim,       // one-hot, answer with ok
  output logic [15:0]  steal_thief,        // one-hot, forwarded at the next edge
  output logic [10:0]  steal_weight,

  output logic [3:0]   steal_in_valid,     // one per tile
  output logic [1:0]   steal_in_queue,
  output logic [127:0] steal_in_desc
);

  logic [3:0]   resp_valid;
  logic [3:0]   resp_ok;
  logic [1:0]   resp_queue [4];
  logic [127:0] resp_desc [4];
  logic [10:0]  resp_weight [4];
  logic         answer_ok;
  logic [127:0] answer_desc;

  // CAPTURE
  // A tile's answer flops load only with its answer, so synthesis gates their
  // clock, and they are read only while resp_valid marks them.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (steal_resp_valid[t]) begin
        resp_queue[t] <= steal_resp_queue[2*t +: 2];
        resp_desc[t] <= steal_resp_desc[128*t +: 128];
        resp_weight[t] <= steal_resp_weight[11*t +: 11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= '0;
      resp_ok <= '0;
    end else begin
      resp_valid <= steal_resp_valid;
      resp_ok <= steal_resp_ok;
    end
  end

  // ANSWER
  // Answers come back a fixed time after their grants, so at most one tile answers in a cycle.
  // A refused answer carries a zero weight.
  always_comb begin
    answer_valid = |resp_valid;
    answer_ok = |(resp_valid & resp_ok);
    answer_victim = '0;
    answer_desc = '0;
    steal_weight = '0;
    for (int t = 0; t < 4; t++) begin
      answer_victim = answer_victim | ({4{resp_valid[t]}} & {2'(t), resp_queue[t]});
      answer_desc = answer_desc | ({128{resp_valid[t]}} & resp_desc[t]);
      steal_weight = steal_weight | ({11{resp_valid[t]}} & resp_weight[t]);
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      steal_victim[c] = resp_valid[c/4] & resp_ok[c/4] & (resp_queue[c/4] == 2'(c % 4));
      steal_thief[c] = answer_ok & (answer_thief == 4'(c));
    end
  end

  // FORWARD
  always_ff @(posedge clk) begin
    if (answer_ok) begin
      steal_in_queue <= answer_thief[1:0];
      steal_in_desc <= answer_desc;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        steal_in_valid[t] <= 1'b0;
      end else begin
        steal_in_valid[t] <= answer_ok & (answer_thief[3:2] == 2'(t));
      end
    end
  end

endmodule
