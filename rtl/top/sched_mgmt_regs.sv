// Register file and request/acknowledge port on mgmt_clk, with the management side of the transfer to the core.
module sched_mgmt_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // bits 31:16 are not used by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  output logic [15:0] hold_mask,
  output logic [7:0]  hold_threshold,
  output logic        hold_clear,
  input  logic        core_ack,          // core flops, synchronized here
  input  logic        core_config_needed,
  input  logic [15:0] core_drained,
  input  logic        core_error
);

  localparam logic [3:0] ADDR_MASK = 4'd0;
  localparam logic [3:0] ADDR_THRESHOLD = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_DRAINED = 4'd3;

  logic        request;
  logic        write;
  logic [3:0]  address;
  logic [15:0] write_data;
  logic [15:0] mask;
  logic [7:0]  threshold;
  logic        clear_pending;            // a STATUS clear not yet sent
  logic        clear_in_flight;          // a STATUS clear sent and not yet acknowledged
  logic        write_wait;
  logic        xfer_pending;
  logic        carries_write;
  logic        ack;
  logic        config_needed;
  logic [15:0] drained;
  logic        error;
  logic        take;
  logic        start;
  logic        done;
  logic [31:0] read_data;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack)
  );

  sync_2ff u_config_sync (
    .clk (clk),
    .d   (core_config_needed),
    .q   (config_needed)
  );

  sync_2ff u_error_sync (
    .clk (clk),
    .d   (core_error),
    .q   (error)
  );

  for (genvar c = 0; c < 16; c++) begin : g_drained_sync
    sync_2ff u_drained_sync (
      .clk (clk),
      .d   (core_drained[c]),
      .q   (drained[c])
    );
  end

  // PORT CAPTURE
  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // READ
  // STATUS reads 0 while a clear is on its way, which covers the time after
  // a management reset until the first transfer lands.
  always_comb begin
    read_data = '0;
    case (address)
      ADDR_MASK: read_data[15:0] = mask;
      ADDR_THRESHOLD: read_data[7:0] = threshold;
      ADDR_STATUS: read_data[0] = error & ~clear_pending & ~clear_in_flight;
      ADDR_DRAINED: read_data[15:0] = drained;
      default: read_data = '0;
    endcase
  end

  // REQUESTS
  assign take = request & ~reg_ack & ~write_wait;
  assign done = xfer_req & ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      write_wait <= 1'b0;
      mask <= 16'hFFFF;
      threshold <= 8'd8;
    end else begin
      if (take && !write) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (done && carries_write && write_wait) begin
        reg_ack <= 1'b1;
        reg_rdata <= '0;
        write_wait <= 1'b0;
      end else if (reg_ack && !request) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
      if (take && write) begin
        write_wait <= 1'b1;
        if (address == ADDR_MASK) begin
          mask <= write_data[15:0];
        end
        if (address == ADDR_THRESHOLD) begin
          threshold <= write_data[7:0];
        end
      end
    end
  end

  // TRANSFER TO THE CORE
  // A transfer starts after reset, after each write and whenever the core
  // asks for one. The core flag is looked at only between transfers,
  // because a landing clears it before the core acknowledges.
  assign start = ~xfer_req & ~ack & (xfer_pending | config_needed);

  always_ff @(posedge clk) begin
    if (start) begin
      hold_mask <= mask;
      hold_threshold <= threshold;
      hold_clear <= clear_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      xfer_pending <= 1'b1;
      carries_write <= 1'b0;
      clear_pending <= 1'b1;
      clear_in_flight <= 1'b0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
        carries_write <= write_wait;
        clear_in_flight <= clear_pending;
      end else if (done) begin
        xfer_req <= 1'b0;
        carries_write <= 1'b0;
        clear_in_flight <= 1'b0;
      end
      xfer_pending <= (xfer_pending & ~start) | (take & write);
      if (take && write && address == ADDR_STATUS && write_data[0]) begin
        clear_pending <= 1'b1;
      end else if (start) begin
        clear_pending <= 1'b0;
      end
    end
  end

endmodule
