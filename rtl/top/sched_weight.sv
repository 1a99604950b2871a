// Weight of a descriptor: the sum of its eight nonzero counts.
module sched_weight (
  input  logic [63:0] counts,
  output logic [10:0] weight
);

  logic [10:0] operand [8];
  logic [10:0] first_sum [2];
  logic [10:0] first_carry [2];
  logic [10:0] second_sum [2];
  logic [10:0] second_carry [2];
  logic [10:0] third_sum;
  logic [10:0] third_carry;
  logic [10:0] last_sum;
  logic [10:0] last_carry;

  // CARRY-SAVE TREE
  // Four rows of full adders take the eight counts down to two operands.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      operand[i] = 11'(counts[8*i +: 8]);
    end
    for (int k = 0; k < 2; k++) begin
      first_sum[k] = operand[3*k] ^ operand[3*k+1] ^ operand[3*k+2];
      first_carry[k] = ((operand[3*k] & operand[3*k+1]) | (operand[3*k] & operand[3*k+2]) | (operand[3*k+1] & operand[3*k+2])) << 1;
    end
    second_sum[0] = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    second_carry[0] = ((first_sum[0] & first_carry[0]) | (first_sum[0] & first_sum[1]) | (first_carry[0] & first_sum[1])) << 1;
    second_sum[1] = first_carry[1] ^ operand[6] ^ operand[7];
    second_carry[1] = ((first_carry[1] & operand[6]) | (first_carry[1] & operand[7]) | (operand[6] & operand[7])) << 1;
    third_sum = second_sum[0] ^ second_carry[0] ^ second_sum[1];
    third_carry = ((second_sum[0] & second_carry[0]) | (second_sum[0] & second_sum[1]) | (second_carry[0] & second_sum[1])) << 1;
    last_sum = third_sum ^ third_carry ^ second_carry[1];
    last_carry = ((third_sum & third_carry) | (third_sum & second_carry[1]) | (third_carry & second_carry[1])) << 1;
  end

  // FINAL ADDER
  sched_adder #(
    .WIDTH (11)
  ) u_adder (
    .a        (last_sum),
    .b        (last_carry),
    .carry_in (1'b0),
    .sum      (weight)
  );

endmodule
