// Two-entry completion buffer of one cluster with a registered ready.
module retire_cmpl_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        awake,        // unit has work, from the activity summary
  input  logic        cmpl_valid,
  output logic        cmpl_ready,
  input  logic [71:0] cmpl_data,
  output logic        head_valid,
  output logic [3:0]  head_bank,    // one-hot bank of a valid head, registered
  output logic [71:0] head_data,
  input  logic        pop
);

  logic [71:0] entry [2];
  logic [1:0]  entry_valid;
  logic        write_pointer;
  logic        read_pointer;
  logic        push;
  logic [1:0]  valid_next;
  logic        full_if_kept;
  logic        other_ready;          // second entry present after the push
  logic        head_ready;           // head entry present after the push
  logic [1:0]  bank_if_kept;
  logic [1:0]  bank_if_popped;

  assign push = cmpl_valid & cmpl_ready;

  // NEXT OCCUPANCY
  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // NEXT HEAD BANK
  // The bank of the next head is registered so that the pick starts from flops. Both
  // outcomes are formed first because pop arrives late from the bank select.
  assign full_if_kept   = (entry_valid[0] & entry_valid[1]) | ((entry_valid[0] | entry_valid[1]) & push);
  assign head_ready     = entry_valid[read_pointer] | push;
  assign other_ready    = entry_valid[~read_pointer] | (push & entry_valid[read_pointer]);
  assign bank_if_kept   = entry_valid[read_pointer] ? entry[read_pointer][65:64] : cmpl_data[65:64];
  assign bank_if_popped = entry_valid[~read_pointer] ? entry[~read_pointer][65:64] : cmpl_data[65:64];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      cmpl_ready    <= 1'b0;
      head_bank     <= 4'h0;
    end else begin
      entry_valid <= valid_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      cmpl_ready <= awake & (pop | ~full_if_kept);
      if (pop) begin
        head_bank <= {4{other_ready}} & (4'b0001 << bank_if_popped);
      end else begin
        head_bank <= {4{head_ready}} & (4'b0001 << bank_if_kept);
      end
    end
  end

  // DATA
  // The port data is written in place, so the cluster pins see only the flop enable.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= cmpl_data;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry[read_pointer];

  // CHECKS
  push_into_free_entry: assert property (@(posedge clk) disable iff (!rst_n) !push || !entry_valid[write_pointer]);
  pop_of_valid_entry: assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  bank_follows_head: assert property (@(posedge clk) disable iff (!rst_n) head_bank == ({4{head_valid}} & (4'b0001 << head_data[65:64])));

endmodule
