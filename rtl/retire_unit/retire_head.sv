// Reorder head: retires the leading run of valid sequences, up to four a cycle.
module retire_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  bank_flag,      // flag of head to head+3, by bank
  input  logic        space,          // output stage can take a group
  output logic [8:0]  head,
  output logic [63:0] head_row,       // one-hot copy of head[7:2]
  output logic [3:0]  bank_retire,
  output logic [2:0]  retire_count,
  output logic [2:0]  ret_count,
  output logic        busy
);

  logic [3:0]      lane_flag;
  logic [3:0]      lane_retire;
  logic [4:0]      step_select;
  logic [8:0]      head_next;
  logic            row_moves;

  // FLAGS IN SEQUENCE ORDER
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_flag[k] = bank_flag[2'(head[1:0] + 2'(k))];
    end
  end

  // LEADING RUN
  always_comb begin
    lane_retire[0] = space & lane_flag[0];
    lane_retire[1] = space & lane_flag[0] & lane_flag[1];
    lane_retire[2] = space & lane_flag[0] & lane_flag[1] & lane_flag[2];
    lane_retire[3] = space & lane_flag[0] & lane_flag[1] & lane_flag[2] & lane_flag[3];
  end

  // RETIRING BANKS
  // Formed from the bank flags directly rather than by rotating the lanes back, which
  // saves a mux level in the loop.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_retire[b] = 1'b0;
      for (int h = 0; h < 4; h++) begin
        if (head[1:0] == 2'(h)) begin
          bank_retire[b] = space;
          for (int d = 0; d <= (b - h + 4) % 4; d++) begin
            bank_retire[b] = bank_retire[b] & bank_flag[(h + d) % 4];
          end
        end
      end
    end
  end

  // COUNT
  assign step_select = {lane_retire[3], lane_retire[2] & ~lane_retire[3], lane_retire[1] & ~lane_retire[2], lane_retire[0] & ~lane_retire[1], ~lane_retire[0]};

  always_comb begin
    retire_count = 3'd0;
    for (int n = 1; n < 5; n++) begin
      if (step_select[n]) begin
        retire_count = 3'(n);
      end
    end
  end

  // NEXT HEAD
  // The sums head+0 to head+4 come from the head flop alone and the run only selects
  // one, so no carry chain sits inside the one-cycle loop.
  always_comb begin
    head_next = 9'd0;
    for (int n = 0; n < 5; n++) begin
      head_next = head_next | ({9{step_select[n]}} & (head + 9'(n)));
    end
  end

  // The head moves to the next row when the sequence in bank 3 retires.
  assign row_moves = bank_retire[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= 9'd0;
      head_row  <= 64'd1;
      ret_count <= 3'd0;
    end else begin
      head      <= head_next;
      ret_count <= retire_count;
      if (row_moves) begin
        head_row <= {head_row[62:0], head_row[63]};
      end
    end
  end

  assign busy = ret_count != 3'd0;

  // CHECKS
  // The checks start once rst_n has been low at four clock edges in a row. From a random start the
  // reset path's three flops (two synchronizer stages and the distribution flop) can show a short low
  // before the real reset arrives, and state left random must not be checked.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_on;
  always_ff @(posedge clk) begin
    if (!checks_on) reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
  end
  assign checks_on = (reset_edges == 3'd4);
  lanes_match_banks: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) bank_retire == 4'((({lane_retire, lane_retire}) >> (3'd4 - {1'b0, head[1:0]})) & 8'h0F));
  row_matches_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_row == (64'd1 << head[7:2]));

endmodule
