// Ingress skid of two entries, followed by the weight stage that feeds the window.
module sched_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [119:0] ing_desc,

  output logic         stage_valid,
  output logic [119:0] stage_desc,
  output logic [10:0]  stage_weight,
  input  logic         stage_take,

  output logic         busy
);

  logic [119:0] slot [2];                 // port data is written straight into a slot
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;
  logic [119:0] head;
  logic [10:0]  head_weight;

  // SKID
  assign push = ing_valid & ing_ready;
  assign pop = (count != 2'd0) & (~stage_valid | stage_take);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign head = slot[read_pointer];

  // The free slot takes the port data whether or not it is valid, so
  // ing_valid steers only the pointers and not the 120 data enables.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      slot[write_pointer] <= ing_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ing_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      ing_ready <= count_next < 2'd2;
    end
  end

  // WEIGHT STAGE
  sched_weight u_weight (
    .counts (head[63:0]),
    .weight (head_weight)
  );

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_desc <= head;
      stage_weight <= head_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (pop) begin
      stage_valid <= 1'b1;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  assign busy = (count != 2'd0) | stage_valid;

endmodule
