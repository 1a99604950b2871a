// Next head bank of a completion buffer, with the cluster port's late valid and bank bits at its last gates.
module retire_bank_select (
  input  logic       cmpl_valid,
  input  logic [1:0] cmpl_bank,
  input  logic       take,              // a push would fill the next head
  input  logic [3:0] held_bank,         // next head bank without a push
  output logic [3:0] next_bank
);

  assign next_bank = held_bank | ({4{cmpl_valid & take}} & (4'b0001 << cmpl_bank));

endmodule
