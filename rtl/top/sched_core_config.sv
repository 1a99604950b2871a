// Core side of the register transfer, with the drained and error flags read by the register port.
module sched_core_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xfer_req,          // management flop
  input  logic [15:0] hold_mask,         // stable while xfer_req is high
  input  logic [7:0]  hold_threshold,
  input  logic        hold_clear,
  output logic        xfer_ack,
  output logic        config_needed,

  input  logic        drop_error,        // from the retire unit
  input  logic [15:0] drained_now,

  output logic [15:0] mask,
  output logic [7:0]  threshold,
  output logic [15:0] drained,
  output logic        error
);

  // Seven core cycles exceed one management period with margin.
  localparam int ACK_DELAY = 8;

  logic       request;
  logic       landed;
  logic       landing;
  logic [3:0] delay;
  logic       drop;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  // LANDING
  assign landing = request & ~landed;

  // A request that is already high when the core reset ends may be left from before a reset of both
  // domains, so it is acknowledged without landing. The core keeps config_needed, and the management
  // side transfers every register again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b1;
      delay <= '0;
      xfer_ack <= 1'b0;
      mask <= '0;
      threshold <= '0;
      config_needed <= 1'b1;
    end else begin
      landed <= request;
      if (landing) begin
        delay <= 4'(ACK_DELAY - 1);
      end else if (delay != '0) begin
        delay <= delay - 1'b1;
      end
      xfer_ack <= request & landed & (delay == '0);
      if (landing) begin
        mask <= hold_mask;
        threshold <= hold_threshold;
        config_needed <= 1'b0;
      end
    end
  end

  // FLAGS
  // The acknowledge is held back ACK_DELAY cycles after the landing. The
  // drained flags register the state of the landing cycle, in which the
  // pick made with the old mask is already counted, so they settle in the
  // management synchronizers one full management period before the
  // acknowledge can be seen there. A DRAINED read after reg_ack of a MASK
  // write therefore sees every issue made under the old mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      error <= 1'b0;
      drained <= '0;
    end else begin
      drop <= drop_error;
      error <= drop | (error & ~(landing & hold_clear));
      drained <= drained_now;
    end
  end

endmodule
