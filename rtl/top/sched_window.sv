// Lookahead window kept sorted by weight, heaviest first and oldest first among equals.
module sched_window #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         insert_valid,
  input  logic [119:0] insert_desc,
  input  logic [10:0]  insert_weight,
  output logic         insert_take,

  input  logic         issue_fire,
  output logic         head_valid,
  output logic [119:0] issue_desc,
  output logic [10:0]  issue_weight,

  output logic         busy
);

  localparam int AGE_LIMIT = 2 * WINDOW_DEPTH;
  localparam int AGE_WIDTH = $clog2(AGE_LIMIT + 1);
  localparam int INDEX_WIDTH = $clog2(WINDOW_DEPTH);
  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  // Only these tags move in the sorted order. The descriptors stay in fixed
  // slots, so the one-cycle insert loop shifts about 25 bits per entry.
  // The rank is the arrival order among the entries held (0 is the oldest).
  // The oldest and aged flags repeat rank 0 and the age limit, so that the
  // issue choice needs no comparison.
  typedef struct packed {
    logic                   oldest;
    logic                   aged;
    logic [AGE_WIDTH-1:0]   age;
    logic [INDEX_WIDTH-1:0] rank;
    logic [INDEX_WIDTH-1:0] slot;
    logic [10:0]            weight;
  } tag_t;

  logic [WINDOW_DEPTH-1:0] valid;
  tag_t                    tag [WINDOW_DEPTH];
  logic [COUNT_WIDTH-1:0]  count;
  logic [119:0]            store [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] slot_used;

  logic [WINDOW_DEPTH-1:0] oldest_aged;
  logic                    any_aged;
  logic [WINDOW_DEPTH-1:0] remove_select;
  logic [INDEX_WIDTH-1:0]  removed_rank;
  logic [INDEX_WIDTH-1:0]  removed_slot;
  logic [WINDOW_DEPTH-1:0] shift_up;
  tag_t                    updated [WINDOW_DEPTH+1];
  logic [WINDOW_DEPTH-1:0] lighter;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_DEPTH-1:0] same_weight;  // an equal weight counts as ahead through lighter alone
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOW_DEPTH:0]   ahead;
  tag_t                    compact [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] compact_valid;
  logic [WINDOW_DEPTH-1:0] compact_ahead;
  logic                    insert;
  logic [WINDOW_DEPTH-1:0] free_first;
  logic [INDEX_WIDTH-1:0]  free_slot;
  logic                    any_free;
  logic [INDEX_WIDTH-1:0]  insert_slot;
  tag_t                    new_tag;
  tag_t                    tag_next [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] valid_next;

  // ISSUE CHOICE
  // Every held entry ages at each issue, so age follows arrival order and an
  // aged entry exists only if the oldest entry is aged.
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      oldest_aged[i] = valid[i] & tag[i].oldest & tag[i].aged;
    end
    any_aged = |oldest_aged;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      remove_select[i] = any_aged ? oldest_aged[i] : (i == 0);
    end
  end

  always_comb begin
    removed_slot = '0;
    issue_weight = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      removed_slot = removed_slot | ({INDEX_WIDTH{remove_select[i]}} & tag[i].slot);
      issue_weight = issue_weight | ({11{remove_select[i]}} & tag[i].weight);
    end
  end

  assign issue_desc = store[removed_slot];
  assign head_valid = valid[0];
  assign removed_rank = any_aged ? '0 : tag[0].rank;

  // REMOVAL
  always_comb begin
    logic removed;
    removed = 1'b0;
    for (int j = 0; j < WINDOW_DEPTH; j++) begin
      removed = removed | (issue_fire & remove_select[j]);
      shift_up[j] = removed;
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      updated[i] = tag[i];
      if (issue_fire && tag[i].age != AGE_WIDTH'(AGE_LIMIT)) begin
        updated[i].age = tag[i].age + 1'b1;
        updated[i].aged = tag[i].age == AGE_WIDTH'(AGE_LIMIT - 1);
      end
      if (issue_fire && tag[i].rank > removed_rank) begin
        updated[i].rank = tag[i].rank - 1'b1;
        updated[i].oldest = tag[i].rank == INDEX_WIDTH'(1);
      end
    end
    updated[WINDOW_DEPTH] = '0;
  end

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_weight_compare
    sched_compare #(
      .WIDTH (11)
    ) u_compare (
      .a     (tag[i].weight),
      .b     (insert_weight),
      .less  (lighter[i]),
      .equal (same_weight[i])
    );
  end

  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      ahead[i] = valid[i] & ~lighter[i];
    end
    ahead[WINDOW_DEPTH] = 1'b0;
  end

  always_comb begin
    for (int j = 0; j < WINDOW_DEPTH - 1; j++) begin
      compact[j] = shift_up[j] ? updated[j+1] : updated[j];
      compact_valid[j] = shift_up[j] ? valid[j+1] : valid[j];
      compact_ahead[j] = shift_up[j] ? ahead[j+1] : ahead[j];
    end
    compact[WINDOW_DEPTH-1] = shift_up[WINDOW_DEPTH-1] ? updated[WINDOW_DEPTH] : updated[WINDOW_DEPTH-1];
    compact_valid[WINDOW_DEPTH-1] = valid[WINDOW_DEPTH-1] & ~shift_up[WINDOW_DEPTH-1];
    compact_ahead[WINDOW_DEPTH-1] = ahead[WINDOW_DEPTH-1] & ~shift_up[WINDOW_DEPTH-1];
  end

  // SLOT OF THE NEW ENTRY
  // A full window that issues and inserts in one cycle reuses the slot just freed.
  always_comb begin
    logic seen;
    seen = 1'b0;
    free_slot = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      free_first[s] = ~slot_used[s] & ~seen;
      seen = seen | ~slot_used[s];
      free_slot = free_slot | ({INDEX_WIDTH{free_first[s]}} & INDEX_WIDTH'(s));
    end
    any_free = seen;
  end

  assign insert_slot = any_free ? free_slot : removed_slot;

  // SORTED INSERT
  // The new entry goes behind every entry of equal or greater weight.
  assign insert_take = ~valid[WINDOW_DEPTH-1] | issue_fire;
  assign insert = insert_valid & insert_take;

  always_comb begin
    new_tag.oldest = count == COUNT_WIDTH'(issue_fire);
    new_tag.aged = 1'b0;
    new_tag.age = '0;
    new_tag.rank = INDEX_WIDTH'(count - COUNT_WIDTH'(issue_fire));
    new_tag.slot = insert_slot;
    new_tag.weight = insert_weight;
  end

  always_comb begin
    if (!insert || compact_ahead[0]) begin
      tag_next[0] = compact[0];
      valid_next[0] = compact_valid[0];
    end else begin
      tag_next[0] = new_tag;
      valid_next[0] = 1'b1;
    end
    for (int j = 1; j < WINDOW_DEPTH; j++) begin
      if (!insert || compact_ahead[j]) begin
        tag_next[j] = compact[j];
        valid_next[j] = compact_valid[j];
      end else if (compact_ahead[j-1]) begin
        tag_next[j] = new_tag;
        valid_next[j] = 1'b1;
      end else begin
        tag_next[j] = compact[j-1];
        valid_next[j] = compact_valid[j-1];
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (insert || issue_fire) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        tag[j] <= tag_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (insert && insert_slot == INDEX_WIDTH'(s)) begin
        store[s] <= insert_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
      slot_used <= '0;
    end else begin
      valid <= valid_next;
      count <= count + COUNT_WIDTH'(insert) - COUNT_WIDTH'(issue_fire);
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (insert && insert_slot == INDEX_WIDTH'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (issue_fire && removed_slot == INDEX_WIDTH'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  assign busy = valid[0];

endmodule
