// Reset synchronizer: the pin is sampled by two flops and released two edges later.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic meta;

  // ASAP7 scan flops have no asynchronous reset, so the pin is sampled like data.
  always_ff @(posedge clk) begin
    meta       <= rst_pin_n;
    rst_sync_n <= meta;
  end

endmodule
