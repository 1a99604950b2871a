// Next head bank of a completion buffer, with the late pop and port inputs at its last gates.
module retire_bank_select (
  input  logic       pop,
  input  logic       cmpl_valid,
  input  logic [1:0] cmpl_bank,
  input  logic       take_if_kept,      // a push fills the head when nothing is popped
  input  logic       take_if_popped,    // a push fills the next head after a pop
  input  logic [3:0] kept_bank,
  input  logic [3:0] other_bank,
  output logic [3:0] next_bank
);

  logic [3:0] port_bank;

  assign port_bank = 4'b0001 << cmpl_bank;

  always_comb begin
    if (pop) begin
      next_bank = other_bank | ({4{cmpl_valid & take_if_popped}} & port_bank);
    end else begin
      next_bank = kept_bank | ({4{cmpl_valid & take_if_kept}} & port_bank);
    end
  end

endmodule
