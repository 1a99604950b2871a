// One 128-entry descriptor queue: SRAM pair, pointers, steal decision and dispatch buffer.
module queue_tile_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enq_valid,
  input  logic [127:0] enq_desc,
  input  logic         steal_valid,
  input  logic [7:0]   steal_threshold,
  input  logic         steal_in_valid,
  input  logic [127:0] steal_in_desc,
  input  logic         disp_ready,
  output logic         steal_grant,
  output logic         steal_bypass,
  output logic [127:0] read_data,
  output logic         disp_valid,
  output logic [127:0] disp_desc,
  output logic         take,
  output logic         head_read,
  output logic         busy
);

  logic [6:0] head;
  logic [6:0] tail;
  logic [6:0] tail_last;
  logic [7:0] count;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic       count_nonzero;
  logic       removal;
  logic       head_read_pending;
  logic       steal_read;
  logic       enq_write;
  logic       read_enable;
  logic [6:0] read_address;
  logic       buffer_space;

  // STEAL DECISION
  // Refuse below max(threshold, 2), using the count before this cycle's enqueue.
  assign count_nonzero = count != 8'd0;
  assign steal_grant   = steal_valid & (count >= steal_threshold) & (count[7:1] != 7'd0);
  assign steal_bypass  = steal_grant & enq_valid;
  assign steal_read    = steal_grant & ~enq_valid;
  assign enq_write     = enq_valid & ~steal_grant;

  // HEAD READ
  assign head_read    = count_nonzero & ~steal_read & buffer_space;
  assign read_enable  = head_read | steal_read;
  assign tail_last    = tail - 7'd1;
  assign read_address = steal_read ? tail_last : head;

  // SRAM PAIR
  sram_128x64_1r1w u_sram_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (enq_write),
    .write_address (tail),
    .write_data    (enq_desc[63:0])
  );

  sram_128x64_1r1w u_sram_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (enq_write),
    .write_address (tail),
    .write_data    (enq_desc[127:64])
  );

  // POINTERS AND COUNT
  // The count's two neighbours are kept in registers of their own, so that the read decision
  // drives only a select and synthesis cannot move an adder behind it.
  assign removal = head_read | steal_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head              <= 7'd0;
      tail              <= 7'd0;
      count             <= 8'd0;
      count_up          <= 8'd1;
      count_down        <= 8'hff;
      head_read_pending <= 1'b0;
    end else begin
      if (head_read) begin
        head <= head + 7'd1;
      end
      if (enq_write) begin
        tail <= tail + 7'd1;
      end else if (steal_read) begin
        tail <= tail_last;
      end
      if (enq_write && !removal) begin
        count      <= count_up;
        count_up   <= count_up + 8'd1;
        count_down <= count;
      end else if (removal && !enq_write) begin
        count      <= count_down;
        count_up   <= count;
        count_down <= count_down - 8'd1;
      end
      head_read_pending <= head_read;
    end
  end

  // DISPATCH BUFFER
  queue_tile_dispatch_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (head_read_pending),
    .fill_desc   (read_data),
    .steal_valid (steal_in_valid),
    .steal_desc  (steal_in_desc),
    .ready       (disp_ready),
    .valid       (disp_valid),
    .desc        (disp_desc),
    .take        (take),
    .has_space   (buffer_space)
  );

  assign busy = count_nonzero | head_read_pending | disp_valid;

  // CHECKS
  // The checks start once rst_n has been low at four clock edges in a row. From a random start the
  // reset path's three flops (two synchronizer stages and the distribution flop) can show a short low
  // before the real reset arrives, and state left random must not be checked.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_on;
  always_ff @(posedge clk) begin
    if (!checks_on) reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
  end
  assign checks_on = (reset_edges == 3'd4);
  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (count <= 8'd128);
      assert (count_up == count + 8'd1 && count_down == count - 8'd1);
      assert (!enq_valid || count < 8'd128);
      assert (!(read_enable && enq_write && read_address == tail));
    end
  end

endmodule
