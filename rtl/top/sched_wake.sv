// Wake flops of the four tiles, raised ahead of any transfer into a tile.
module sched_wake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         path_busy,        // ingress, window or issue flops hold a descriptor
  input  logic [127:0] pending,
  input  logic [15:0]  thief_busy,
  input  logic [15:0]  victim_busy,
  input  logic [3:0]   steal_in_valid,

  output logic [3:0]   wake
);

  logic [15:0] has_work;
  logic [3:0]  wake_next;

  // A descriptor spends at least two cycles in the skid and the weight stage
  // before it can issue, and a thief is marked busy five cycles before its
  // stolen descriptor is forwarded, so both lead their transfers enough.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      has_work[c] = (pending[8*c +: 8] != 8'd0) | thief_busy[c] | victim_busy[c];
    end
    for (int t = 0; t < 4; t++) begin
      wake_next[t] = path_busy | (|has_work[4*t +: 4]) | steal_in_valid[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      wake <= wake_next;
    end
  end

endmodule
