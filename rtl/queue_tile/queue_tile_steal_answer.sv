// Steal answer pipeline: SRAM or bypass data selected into the tile's output flops.
module queue_tile_steal_answer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_valid,
  input  logic [1:0]   request_queue,
  input  logic [3:0]   grant,
  input  logic [3:0]   bypass,
  input  logic [127:0] enq_desc,
  input  logic [127:0] read_data [4],
  output logic         resp_valid,
  output logic         resp_ok,
  output logic [1:0]   resp_queue,
  output logic [127:0] resp_desc,
  output logic [10:0]  resp_weight,
  output logic         busy
);

  logic         answer_valid;
  logic         answer_ok;
  logic         answer_bypass;
  logic [1:0]   answer_queue;
  logic [127:0] bypass_desc;
  logic [10:0]  bypass_weight;
  logic [10:0]  enq_weight;
  logic [127:0] read_desc;
  logic [10:0]  read_weight;
  logic [127:0] answer_desc;
  logic [10:0]  answer_weight;

  // DECISION STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid  <= 1'b0;
      answer_ok     <= 1'b0;
      answer_bypass <= 1'b0;
      answer_queue  <= 2'd0;
    end else begin
      answer_valid  <= request_valid;
      answer_ok     <= grant != 4'd0;
      answer_bypass <= bypass != 4'd0;
      answer_queue  <= request_queue;
    end
  end

  // The enqueued descriptor is kept for the cycle in which the SRAM data would arrive.
  queue_tile_weight u_enq_weight (
    .counts (enq_desc[63:0]),
    .weight (enq_weight)
  );

  always_ff @(posedge clk) begin
    bypass_desc <= enq_desc;
    bypass_weight <= enq_weight;
  end

  // DATA SELECT
  assign read_desc = read_data[answer_queue];

  queue_tile_weight u_read_weight (
    .counts (read_desc[63:0]),
    .weight (read_weight)
  );

  always_comb begin
    answer_desc = '0;
    answer_weight = '0;
    if (answer_ok) begin
      if (answer_bypass) begin
        answer_desc = bypass_desc;
        answer_weight = bypass_weight;
      end else begin
        answer_desc = read_desc;
        answer_weight = read_weight;
      end
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_ok    <= 1'b0;
      resp_queue <= 2'd0;
    end else begin
      resp_valid <= answer_valid;
      resp_ok    <= answer_ok;
      resp_queue <= answer_queue;
    end
  end

  always_ff @(posedge clk) begin
    resp_desc <= answer_desc;
    resp_weight <= answer_weight;
  end

  assign busy = answer_valid | resp_valid;

endmodule
