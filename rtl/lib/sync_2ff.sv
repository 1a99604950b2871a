// Two-flop synchronizer for one level signal from another clock domain.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so that only the foreign signal reaches the first stage.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
