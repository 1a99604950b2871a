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
  logic [3:0]  kept_bank;            // one-hot bank of the head entry, if valid
  logic [3:0]  other_bank;           // of the other entry, if valid
  logic [3:0]  held_bank;
  logic        take;
  logic [3:0]  next_bank;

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
  // The bank of the next head is registered so that the pick starts from flops. Everything but the
  // port's valid and bank bits, which arrive late from the cluster, is formed ahead of the select,
  // the synchronous reset included, so that the register needs no reset gate after it. Synthesis
  // keeps the select apart, so that the port bits stay at its last gates.
  assign full_if_kept = (entry_valid[0] & entry_valid[1]) | ((entry_valid[0] | entry_valid[1]) & push);
  assign kept_bank    = {4{entry_valid[read_pointer]}} & (4'b0001 << entry[read_pointer][65:64]);
  assign other_bank   = {4{entry_valid[~read_pointer]}} & (4'b0001 << entry[~read_pointer][65:64]);
  assign held_bank    = {4{rst_n}} & (pop ? other_bank : kept_bank);
  assign take         = rst_n & cmpl_ready & (pop ? entry_valid[read_pointer] & ~entry_valid[~read_pointer]
                                                  : ~entry_valid[read_pointer]);

  retire_bank_select u_bank_select (
    .cmpl_valid (cmpl_valid),
    .cmpl_bank  (cmpl_data[65:64]),
    .take       (take),
    .held_bank  (held_bank),
    .next_bank  (next_bank)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      cmpl_ready    <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      cmpl_ready <= awake & (pop | ~full_if_kept);
    end
  end

  // The select returns 0 while rst_n is low.
  always_ff @(posedge clk) begin
    head_bank <= next_bank;
  end

  // DATA
  // A free entry loads the port data in every cycle and holds it once the completion is pushed. Its
  // enable then comes from a flop, because the cluster ports leave too little of the cycle for an
  // enable formed from cmpl_valid to reach 72 flops.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!entry_valid[index]) begin
        entry[index] <= cmpl_data;
      end
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry[read_pointer];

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
  push_into_free_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !push || !entry_valid[write_pointer]);
  pop_of_valid_entry: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !pop || head_valid);
  bank_follows_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_bank == ({4{head_valid}} & (4'b0001 << head_data[65:64])));

endmodule
