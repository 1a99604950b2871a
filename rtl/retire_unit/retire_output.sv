// Output stage: groups from the SRAMs queued three deep towards the writeback port.
module retire_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       retire_count,
  input  logic [7:0]       retire_base,    // head when the group retired
  input  logic [255:0]     bank_data,
  output logic             space,
  output logic [3:0]       wb_valid,
  input  logic             wb_ready,
  output logic [255:0]     wb_data,
  output logic [31:0]      wb_seq,
  output logic             busy
);

  logic         group_valid;            // group on the SRAM outputs
  logic [2:0]   group_count;
  logic [7:0]   group_base;
  logic [3:0]   entry_lanes [3];
  logic [31:0]  entry_seq [3];
  logic [255:0] entry_data [3];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   occupancy;
  logic         push;
  logic         pop;
  logic [3:0]   group_lanes;
  logic [31:0]  group_seq;
  logic [255:0] group_data;

  // GROUP IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= retire_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_count != 3'd0) begin
      group_count <= retire_count;
      group_base  <= retire_base;
    end
  end

  // LANE ORDER
  // Lane 0 is the oldest sequence, which sits in bank base[1:0].
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_lanes[k]          = 3'(k) < group_count;
      group_seq[8*k +: 8]     = group_base + 8'(k);
      group_data[64*k +: 64]  = bank_data[64*(2'(group_base[1:0] + 2'(k))) +: 64];
    end
  end

  // GROUP QUEUE
  // The head loop sees only the registered occupancy and the group in flight, never wb_ready.
  assign space = ({1'b0, occupancy} + {2'b00, group_valid}) < 3'd3;
  assign push  = group_valid;
  assign pop   = wb_ready & (occupancy != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 2'd0;
      for (int e = 0; e < 3; e++) begin
        entry_lanes[e] <= 4'h0;
      end
    end else begin
      if (push) begin
        entry_lanes[write_pointer] <= group_lanes;
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        entry_lanes[read_pointer] <= 4'h0;
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      occupancy <= occupancy + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_seq[write_pointer]  <= group_seq;
      entry_data[write_pointer] <= group_data;
    end
  end

  // WRITEBACK PORT
  assign wb_valid = entry_lanes[read_pointer];
  assign wb_seq   = entry_seq[read_pointer];
  assign wb_data  = entry_data[read_pointer];

  assign busy = group_valid | (occupancy != 2'd0);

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
  push_into_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !push || (occupancy != 2'd3));
  read_pointer_in_range: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) read_pointer != 2'd3);

endmodule
