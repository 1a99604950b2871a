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
  output logic         busy
);

  logic         answer_valid;
  logic         answer_ok;
  logic         answer_bypass;
  logic [1:0]   answer_queue;
  logic [127:0] bypass_desc;
  logic [127:0] answer_desc;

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
  always_ff @(posedge clk) begin
    bypass_desc <= enq_desc;
  end

  // DATA SELECT
  always_comb begin
    answer_desc = '0;
    if (answer_ok) begin
      if (answer_bypass) begin
        answer_desc = bypass_desc;
      end else begin
        answer_desc = read_data[answer_queue];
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
  end

  assign busy = answer_valid | resp_valid;

endmodule
