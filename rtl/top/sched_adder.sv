// Parallel-prefix adder (Kogge-Stone), used where a counter update sits on a critical path.
module sched_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  // The carry input enters as bit 0 of the prefix, so bit i of the operands is prefix bit i+1.
  always_comb begin
    half_sum = a ^ b;
    generate_bits[0] = {a & b, carry_in};
    propagate_bits[0] = {half_sum, 1'b0};
    for (int l = 1; l <= LEVELS; l++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << (l - 1))) begin
          generate_bits[l][i] = generate_bits[l-1][i] | (propagate_bits[l-1][i] & generate_bits[l-1][i - (1 << (l - 1))]);
          propagate_bits[l][i] = propagate_bits[l-1][i] & propagate_bits[l-1][i - (1 << (l - 1))];
        end else begin
          generate_bits[l][i] = generate_bits[l-1][i];
          propagate_bits[l][i] = propagate_bits[l-1][i];
        end
      end
    end
    sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
  end

endmodule
