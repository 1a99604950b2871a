// Weight of a descriptor: the sum of its eight 8-bit counts.
module queue_tile_weight (
  input  logic [63:0] counts,
  output logic [10:0] weight
);

  logic [8:0] pair [4];
  logic [9:0] quad [2];

  // ADDER TREE
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = {1'b0, counts[16*i+7:16*i]} + {1'b0, counts[16*i+15:16*i+8]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
  end

  assign weight = {1'b0, quad[0]} + {1'b0, quad[1]};

endmodule
