// Weight of a descriptor: the sum of its eight nonzero counts.
module sched_weight (
  input  logic [63:0] counts,
  output logic [10:0] weight
);

  logic [8:0]  pair [4];
  logic [9:0]  quad [2];

  // BALANCED ADDER TREE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair[p] = 9'(counts[16*p +: 8]) + 9'(counts[16*p+8 +: 8]);
    end
    for (int q = 0; q < 2; q++) begin
      quad[q] = 10'(pair[2*q]) + 10'(pair[2*q+1]);
    end
    weight = 11'(quad[0]) + 11'(quad[1]);
  end

endmodule
