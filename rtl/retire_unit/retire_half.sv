// Completion buffers of eight clusters and their per-bank round-robin pick.
module retire_half (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             awake,
  input  logic [7:0]       cmpl_valid,
  output logic [7:0]       cmpl_ready,
  input  logic [575:0]     cmpl_data,
  output logic [3:0]       slot_valid,   // one candidate per bank
  output logic [31:0]      slot_seq,      // 8 bits per bank
  output logic [255:0]     slot_result,   // read from the buffer that holds it
  input  logic [3:0]       slot_taken,   // written or dropped by the bank
  output logic             busy
);

  logic [7:0]   head_valid;
  logic [31:0]  head_bank;          // 4 bits per cluster
  logic [575:0] head_data;
  logic [7:0]   pop;
  logic [7:0]   claimed;            // head entry is held in a slot
  logic [31:0]  slot_cluster;       // one-hot, 8 bits per bank
  logic [31:0]  after_last;         // clusters above the last grant
  logic [31:0]  request;
  logic [31:0]  grant;
  logic [3:0]   slot_load;
  logic [31:0]  grant_seq;
  logic [7:0]   picked;

  // each bit ORs the bits below it, as a flat tree
  function automatic logic [7:0] below(input logic [7:0] bits);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = |(bits & ((8'd1 << i) - 8'd1));
    end
    return result;
  endfunction

  // lowest request after the last grant, else the lowest request
  function automatic logic [7:0] round_robin(input logic [7:0] requests, input logic [7:0] allowed);
    logic [7:0] upper;
    upper = requests & allowed;
    return (upper != 8'h00) ? (upper & ~below(upper)) : (requests & ~below(requests));
  endfunction

  // COMPLETION BUFFERS
  for (genvar c = 0; c < 8; c++) begin : g_cluster
    retire_cmpl_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .awake      (awake),
      .cmpl_valid (cmpl_valid[c]),
      .cmpl_ready (cmpl_ready[c]),
      .cmpl_data  (cmpl_data[72*c +: 72]),
      .head_valid (head_valid[c]),
      .head_bank  (head_bank[4*c +: 4]),
      .head_data  (head_data[72*c +: 72]),
      .pop        (pop[c])
    );
  end

  // PICK PER BANK
  // A head already held in a slot is masked, so it is never picked twice. Only an empty
  // slot is loaded, so the slot enables never wait for the bank's decision.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 8; c++) begin
        request[8*b+c] = head_bank[4*c+b] & ~claimed[c];
      end
      slot_load[b]       = ~slot_valid[b];
      grant[8*b +: 8]    = slot_load[b] ? round_robin(request[8*b +: 8], after_last[8*b +: 8]) : 8'h00;
      grant_seq[8*b +: 8] = 8'h00;
      for (int c = 0; c < 8; c++) begin
        grant_seq[8*b +: 8] = grant_seq[8*b +: 8] | ({8{grant[8*b+c]}} & head_data[72*c+64 +: 8]);
      end
    end
  end

  // RELEASE AND CLAIM
  always_comb begin
    pop    = 8'h00;
    picked = 8'h00;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 8; c++) begin
        pop[c] = pop[c] | (slot_taken[b] & slot_cluster[8*b+c]);
      end
      picked = picked | grant[8*b +: 8];
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'h0;
      after_last <= {32{1'b1}};
      claimed    <= 8'h00;
    end else begin
      claimed <= (claimed & ~pop) | picked;
      for (int b = 0; b < 4; b++) begin
        if (slot_load[b]) begin
          slot_valid[b] <= |grant[8*b +: 8];
        end else if (slot_taken[b]) begin
          slot_valid[b] <= 1'b0;
        end
        if (|grant[8*b +: 8]) begin
          after_last[8*b +: 8] <= below(grant[8*b +: 8]);
        end
      end
    end
  end

  // SLOT CONTENTS
  // A slot keeps only the sequence and the cluster. The result stays in the buffer
  // until the bank takes it, so it is read from there and no wide enable waits on the pick.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (slot_load[b]) begin
        slot_cluster[8*b +: 8] <= grant[8*b +: 8];
        slot_seq[8*b +: 8]     <= grant_seq[8*b +: 8];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_result[64*b +: 64] = 64'd0;
      for (int c = 0; c < 8; c++) begin
        slot_result[64*b +: 64] = slot_result[64*b +: 64] | ({64{slot_cluster[8*b+c]}} & head_data[72*c +: 64]);
      end
    end
  end

  assign busy = (|head_valid) | (|slot_valid);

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
  taken_slot_is_valid: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (slot_taken & ~slot_valid) == 4'h0);
  claim_of_free_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (picked & claimed) == 8'h00);

endmodule
