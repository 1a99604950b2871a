// Magnitude comparator built as a balanced tree, so its depth grows with the log of the width.
module sched_compare #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH) > 0 ? $clog2(WIDTH) : 1;
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] lt [LEVELS+1];
  logic [SPAN-1:0] eq [LEVELS+1];

  // BIT LEVEL, THEN PAIR MERGE
  // Padding bits above the width compare equal.
  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      if (i < WIDTH) begin
        lt[0][i] = ~a[i] & b[i];
        eq[0][i] = ~(a[i] ^ b[i]);
      end else begin
        lt[0][i] = 1'b0;
        eq[0][i] = 1'b1;
      end
    end
    for (int l = 1; l <= LEVELS; l++) begin
      lt[l] = '0;
      eq[l] = '0;
      for (int i = 0; i < (SPAN >> l); i++) begin
        lt[l][i] = lt[l-1][2*i+1] | (eq[l-1][2*i+1] & lt[l-1][2*i]);
        eq[l][i] = eq[l-1][2*i+1] & eq[l-1][2*i];
      end
    end
  end

  assign less = lt[LEVELS][0];
  assign equal = eq[LEVELS][0];

endmodule
