// Four-entry flop buffer in front of one cluster's dispatch port: a head register and three entries behind it.
module queue_tile_dispatch_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,    // head read data from the SRAM pair
  input  logic [127:0] fill_desc,
  input  logic         steal_valid,   // stolen descriptor from the top
  input  logic [127:0] steal_desc,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] desc,
  output logic         take,
  output logic         has_space      // a head read issued now finds a free entry
);

  logic [127:0] entry [3];
  logic [1:0]   write_pointer;
  logic [1:0]   steal_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   level;            // entries behind the head register
  logic [1:0]   level_written;
  logic         level_nonzero;
  logic [2:0]   level_filled;
  logic [2:0]   level_reserved;
  logic         head_free;
  logic         pop;
  logic [127:0] head_next;

  function automatic logic [1:0] next_index(logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // SPACE
  // The fill and the steal of this cycle are the only writes still to come. The steal comes from
  // a decoder after the input flops, so it only selects between two sums of flops.
  assign level_filled   = {2'b00, valid} + {1'b0, level} + {2'b00, fill_valid};
  assign level_reserved = level_filled + {2'b00, steal_valid};
  assign has_space      = steal_valid ? (level_filled < 3'd3) : (level_filled < 3'd4);

  // ENTRIES BEHIND THE HEAD
  // Every arriving descriptor is written here, even one that moves on to the head register in
  // the same cycle, so that disp_ready steers only the head register and the pointers.
  assign steal_pointer = fill_valid ? next_index(write_pointer) : write_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (fill_valid && write_pointer == 2'(i)) begin
        entry[i] <= fill_desc;
      end else if (steal_valid && steal_pointer == 2'(i)) begin
        entry[i] <= steal_desc;
      end
    end
  end

  // HEAD REGISTER
  // It takes the oldest descriptor whenever it is empty or being taken.
  assign take          = valid & ready;
  assign head_free     = ~valid | ready;
  assign level_nonzero = level != 2'd0;
  assign level_written = level + {1'b0, fill_valid} + {1'b0, steal_valid};
  assign pop           = head_free & (level_written != 2'd0);

  always_comb begin
    if (level_nonzero) begin
      head_next = entry[read_pointer];
    end else if (fill_valid) begin
      head_next = fill_desc;
    end else begin
      head_next = steal_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      desc <= head_next;
    end
  end

  // POINTERS AND LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      level         <= 2'd0;
    end else begin
      valid <= ~head_free | pop;
      if (steal_valid) begin
        write_pointer <= next_index(steal_pointer);
      end else begin
        write_pointer <= steal_pointer;
      end
      if (pop) begin
        read_pointer <= next_index(read_pointer);
      end
      level <= level_written - {1'b0, pop};
    end
  end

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
      assert (!steal_valid || level_filled < 3'd4);
      assert (level_reserved - {2'b00, take} <= 3'd4);
      assert ({1'b0, level} + {1'b0, fill_valid} + {1'b0, steal_valid} <= 3'd3);
      assert (valid || !level_nonzero);
    end
  end

endmodule
