// Issue flops toward the tiles and the retire unit, with the sequence counter and credits.
module sched_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pick_valid,
  input  logic [3:0]   pick_tile,        // one-hot
  input  logic [1:0]   pick_queue,
  input  logic         head_valid,
  input  logic [119:0] head_desc,
  output logic         issue_fire,

  input  logic [2:0]   ret_count,        // from the retire unit

  output logic [3:0]   enq_valid,        // one per tile
  output logic [1:0]   enq_queue,
  output logic [127:0] enq_desc,
  output logic         iss_valid,
  output logic         busy
);

  logic [7:0] sequence_number;
  logic [8:0] outstanding;
  logic [2:0] retired;

  // ISSUE CONDITION
  // Bit 8 of the outstanding count is set only at 256, the credit limit.
  assign issue_fire = pick_valid & head_valid & ~outstanding[8];

  // ISSUE FLOPS
  always_ff @(posedge clk) begin
    if (issue_fire) begin
      enq_queue <= pick_queue;
      enq_desc <= {sequence_number, head_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      iss_valid <= 1'b0;
    end else begin
      enq_valid <= {4{issue_fire}} & pick_tile;
      iss_valid <= issue_fire;
    end
  end

  // SEQUENCE AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      outstanding <= '0;
      retired <= '0;
    end else begin
      sequence_number <= sequence_number + 8'(issue_fire);
      outstanding <= outstanding + 9'(issue_fire) - 9'(retired);
      retired <= ret_count;
    end
  end

  assign busy = iss_valid;

endmodule
