// One reorder bank: west or east write select, valid flags and its SRAM.
module retire_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  head,
  input  logic [63:0] head_row,      // one-hot head[7:2]
  input  logic [7:0]  tail,
  input  logic        window_full,   // 256 sequences outstanding
  input  logic        window_wraps,  // tail has wrapped below head
  input  logic        west_valid,
  input  logic [7:0]  west_seq,
  input  logic [63:0] west_result,
  output logic        west_taken,
  input  logic        east_valid,
  input  logic [7:0]  east_seq,
  input  logic [63:0] east_result,
  output logic        east_taken,
  output logic        drop,
  output logic        head_flag,     // flag of this bank's sequence in head to head+3
  input  logic        retire,
  output logic [63:0] read_data,
  output logic        busy
);

  logic [63:0] flag;
  logic        prefer_east;          // tie goes east next time
  logic        write_valid;
  logic [5:0]  write_index;
  logic [63:0] write_result;
  logic        west_ok;
  logic        east_ok;
  logic        west_win;
  logic        east_win;
  logic        head_wraps;
  logic [3:0]  wrap_by_bank;        // bit j: the head's bank j lies above this bank
  logic [63:0] flag_after;
  logic [63:0] row_after;
  logic [5:0]  read_index;
  logic [63:0] read_select;
  logic [63:0] clear_mask;
  logic [63:0] set_mask;

  // A sequence is accepted if it lies in the window and is neither written nor being
  // written. The window test compares with head and tail directly, which is shallower
  // than subtracting the head first.
  function automatic logic accept(input logic [7:0] seq, input logic [7:0] first, input logic [7:0] last, input logic full, input logic wraps, input logic [63:0] flags, input logic pending, input logic [5:0] pending_index);
    logic from_head;
    logic below_tail;
    logic in_window;
    logic duplicate;
    from_head  = seq >= first;
    below_tail = seq < last;
    in_window  = full | (wraps ? (from_head | below_tail) : (from_head & below_tail));
    duplicate  = flags[seq[7:2]] | (pending & (pending_index == seq[7:2]));
    return in_window & ~duplicate;
  endfunction

  // WRITE SELECT
  assign west_ok = west_valid & accept(west_seq, head, tail, window_full, window_wraps, flag, write_valid, write_index);
  assign east_ok = east_valid & accept(east_seq, head, tail, window_full, window_wraps, flag, write_valid, write_index);

  assign west_win = west_ok & (~east_ok | ~prefer_east);
  assign east_win = east_ok & (~west_ok | prefer_east);

  assign west_taken = west_valid & (~west_ok | west_win);
  assign east_taken = east_valid & (~east_ok | east_win);
  assign drop       = (west_valid & ~west_ok) | (east_valid & ~east_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (west_ok & east_ok) begin
        prefer_east <= ~prefer_east;
      end
      write_valid <= west_win | east_win;
    end
  end

  always_ff @(posedge clk) begin
    if (west_win) begin
      write_index  <= west_seq[7:2];
      write_result <= west_result;
    end else if (east_win) begin
      write_index  <= east_seq[7:2];
      write_result <= east_result;
    end
  end

  // HEAD LOOKUP
  // Banks below the head's bank hold the next row. The row is looked up through the
  // one-hot copy of the head, so no decoder or incrementer sits inside the head loop.
  assign wrap_by_bank = 4'b1110 << BANK;
  assign head_wraps   = wrap_by_bank[head[1:0]];
  assign flag_after   = {flag[0], flag[63:1]};
  assign row_after    = {head_row[62:0], head_row[63]};
  assign read_select  = head_wraps ? row_after : head_row;
  assign head_flag    = head_wraps ? |(flag_after & head_row) : |(flag & head_row);
  assign read_index   = head[7:2] + {5'd0, head_wraps};

  // VALID FLAGS
  // The flag is set at the edge that writes the SRAM, so a read comes one cycle later at the earliest.
  always_comb begin
    clear_mask = {64{retire}} & read_select;
    set_mask   = 64'd0;
    set_mask[write_index] = write_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 64'd0;
    end else begin
      flag <= (flag & ~clear_mask) | set_mask;
    end
  end

  // SRAM
  // The read is enabled by the flag alone, ahead of the retire decision, to keep the
  // head loop off the macro pins. Data of a sequence that does not retire is ignored.
  sram_64x64_1r1w u_sram (
    .clk           (clk),
    .read_enable   (head_flag),
    .read_address  (read_index),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_result)
  );

  assign busy = write_valid;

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
  write_to_clear_flag: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (set_mask & flag) == 64'd0);
  set_meets_no_clear: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (set_mask & clear_mask) == 64'd0);
  retire_of_set_flag: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !retire || head_flag);

endmodule
