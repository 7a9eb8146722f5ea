// Sorted level update

module level_update
  import dragontail_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic load,

  // book words
  input  logic [255:0] bid_lo_word,
  input  logic [255:0] bid_hi_word,
  input  logic [255:0] ask_lo_word,
  input  logic [255:0] ask_hi_word,
  input  logic [255:0] forward_lo_word,
  input  logic [255:0] forward_hi_word,

  // word selects, copy 0 for the compares and one copy per slice of a level
  input  logic [LEVELS-1:0][COPIES:0] own_from_bid,
  input  logic [LEVELS-1:0][COPIES:0] own_from_ask,
  input  logic [LEVELS-1:0][COPIES:0] own_from_forward,
  input  logic [4:0][COPIES-1:0] other_from_bid,
  input  logic [4:0][COPIES-1:0] other_from_ask,
  input  logic [4:0][COPIES-1:0] other_from_forward,

  // delta in the update stage
  input  logic side,
  input  logic [1:0] action,
  input  logic [31:0] price,
  input  logic [31:0] quantity,

  // delta in the record stage
  input  logic [31:0] record_price,
  input  logic [31:0] record_quantity,

  // results, the change class registered and the rest formed in the
  // record stage
  output logic [LEVELS*64-1:0] result_own,
  output logic [5*64-1:0] result_other,
  output logic [2:0] result_level,
  output logic [2:0] result_status,
  output logic [1:0] result_change_class,
  output logic result_evicted,

  // change class before its register
  output logic update_class_top,
  output logic update_class_five
);

  localparam int SLICE = 64 / COPIES;

  logic [63:0] bid_level [LEVELS];
  logic [63:0] ask_level [LEVELS];
  logic [63:0] forward_level [LEVELS];
  logic [LEVELS-1:0] bid_occupied;
  logic [LEVELS-1:0] bid_match;
  logic [LEVELS-1:0] bid_better;
  logic [LEVELS-1:0] ask_occupied;
  logic [LEVELS-1:0] ask_match;
  logic [LEVELS-1:0] ask_better;
  logic [LEVELS-1:0] forward_occupied;
  logic [LEVELS-1:0] forward_match;
  logic [LEVELS-1:0] forward_better;
  logic [LEVELS*64-1:0] own_book;
  logic [5*64-1:0] other_book;
  logic [LEVELS-1:0] occupied;
  logic [LEVELS-1:0] match;
  logic [LEVELS-1:0] better;

  logic bad_action;
  logic bad_quantity;
  logic keep_all;
  logic add_valid;
  logic change_valid;
  logic is_delete;
  logic change_or_delete;
  logic class_top;
  logic class_five;
  logic class_full;
  logic [1:0] change_class;

  logic [63:0] read_level [LEVELS];
  logic [LEVELS-1:0] read_match;
  logic [LEVELS-1:0] read_better;
  logic read_last_occupied;
  logic read_bad_action;
  logic read_bad_quantity;
  logic read_keep_all;
  logic read_add_valid;
  logic read_change_valid;
  logic read_is_delete;
  logic read_change_or_delete;

  logic [LEVELS-1:0] matched;
  logic [LEVELS-1:0] slot;
  logic [2:0] slot_index;
  logic found;
  logic beyond;
  logic [LEVELS-1:0] keep;
  logic [LEVELS-1:0] take_new;
  logic [LEVELS-1:0] take_upper;
  logic [LEVELS-1:0] take_lower;
  logic [63:0] new_level;


  // split the words into levels
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      bid_level[k] = k < 4 ? bid_lo_word[64*(k%4) +: 64] : bid_hi_word[64*(k%4) +: 64];
      ask_level[k] = k < 4 ? ask_lo_word[64*(k%4) +: 64] : ask_hi_word[64*(k%4) +: 64];
      forward_level[k] = k < 4 ? forward_lo_word[64*(k%4) +: 64] : forward_hi_word[64*(k%4) +: 64];
    end
  end

  // Update cycle

  // decode the delta
  assign bad_action = action == 2'd0;
  assign bad_quantity = (action == ACTION_ADD || action == ACTION_CHANGE) && quantity == '0;
  assign keep_all = action == 2'd0 || (action != ACTION_DELETE && quantity == '0);
  assign add_valid = action == ACTION_ADD && quantity != '0;
  assign change_valid = action == ACTION_CHANGE && quantity != '0;
  assign is_delete = action == ACTION_DELETE;
  assign change_or_delete = change_valid || is_delete;

  // Compare the words of both sides as read, each in its own order, and the
  // forwarded book in the order of the delta's side, and pick the results
  // afterwards. The forwarded words and the delta come from registers, so
  // their compares finish well before those of the SRAM words. A side with
  // no select set was never written, so it reads as empty whatever the SRAM
  // holds.
  for (genvar k = 0; k < LEVELS; k++) begin : g_compare
    assign forward_occupied[k] = |forward_level[k][63:32];
    assign forward_match[k] = forward_occupied[k] && forward_level[k][31:0] == price;
    assign forward_better[k] = forward_occupied[k] && (side ? forward_level[k][31:0] < price : forward_level[k][31:0] > price);
    assign bid_occupied[k] = |bid_level[k][63:32];
    assign bid_match[k] = bid_occupied[k] && bid_level[k][31:0] == price;
    assign bid_better[k] = bid_occupied[k] && bid_level[k][31:0] > price;
    assign ask_occupied[k] = |ask_level[k][63:32];
    assign ask_match[k] = ask_occupied[k] && ask_level[k][31:0] == price;
    assign ask_better[k] = ask_occupied[k] && ask_level[k][31:0] < price;
    assign occupied[k] = (own_from_bid[k][0] && bid_occupied[k]) || (own_from_ask[k][0] && ask_occupied[k]) || (own_from_forward[k][0] && forward_occupied[k]);
    assign match[k] = (own_from_bid[k][0] && bid_match[k]) || (own_from_ask[k][0] && ask_match[k]) || (own_from_forward[k][0] && forward_match[k]);
    assign better[k] = (own_from_bid[k][0] && bid_better[k]) || (own_from_ask[k][0] && ask_better[k]) || (own_from_forward[k][0] && forward_better[k]);
  end

  // Pick the words of each side, each slice of a level by its own select
  // copy, so that no select drives more than one slice.
  for (genvar k = 0; k < LEVELS; k++) begin : g_own_slice
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      assign own_book[64*k + SLICE*c +: SLICE] = ({SLICE{own_from_bid[k][c+1]}} & bid_level[k][SLICE*c +: SLICE])
                                               | ({SLICE{own_from_ask[k][c+1]}} & ask_level[k][SLICE*c +: SLICE])
                                               | ({SLICE{own_from_forward[k][c+1]}} & forward_level[k][SLICE*c +: SLICE]);
    end
  end
  for (genvar k = 0; k < 5; k++) begin : g_other_slice
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      assign other_book[64*k + SLICE*c +: SLICE] = ({SLICE{other_from_bid[k][c]}} & bid_level[k][SLICE*c +: SLICE])
                                                 | ({SLICE{other_from_ask[k][c]}} & ask_level[k][SLICE*c +: SLICE])
                                                 | ({SLICE{other_from_forward[k][c]}} & forward_level[k][SLICE*c +: SLICE]);
    end
  end

  // The change class is needed early in the record stage, where it gives the
  // records in flight to the buffer room, so it is settled here. A match lies
  // at the first level that is not better, and an add beyond depth finds
  // level 0 better too, so each class reads only the flags of its own levels.
  assign class_top = (add_valid && !better[0] && !match[0]) || (change_or_delete && match[0]);
  assign class_five = (add_valid && better[0] && !better[4] && !(|match[4:1])) || (change_or_delete && |match[4:1]);
  assign class_full = (add_valid && better[4] && !better[7] && !(|match[7:5])) || (change_or_delete && |match[7:5]);
  assign change_class = class_top ? CLASS_TOP : class_five ? CLASS_FIVE : class_full ? CLASS_FULL : CLASS_NONE;
  assign update_class_top = class_top;
  assign update_class_five = class_five;

  // The update ends at the book as read and the compare results, which are
  // registered. The own side and the status load on every edge without an
  // enable mux, since only the record stage reads them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LEVELS; k++) begin
      read_level[k] <= own_book[64*k +: 64];
    end
    read_match <= match;
    read_better <= better;
    read_last_occupied <= occupied[LEVELS-1];
    read_bad_action <= bad_action;
    read_bad_quantity <= bad_quantity;
    read_keep_all <= keep_all;
    read_add_valid <= add_valid;
    read_change_valid <= change_valid;
    read_is_delete <= is_delete;
    read_change_or_delete <= change_or_delete;
    result_change_class <= change_class;
  end

  // The other side is also read at E5 by the ask record of a reread and
  // holds until the next update.
  always_ff @(posedge clk) begin
    if (load) begin
      result_other <= other_book;
    end
  end

  // Record cycle

  // Mark the first level that is not better. Because the book is sorted the
  // better flags form a run from level 0, so this is the insert point of an
  // add and also the level of a matching price.
  always_comb begin
    slot[0] = !read_better[0];
    for (int k = 1; k < LEVELS; k++) begin
      slot[k] = read_better[k-1] && !read_better[k];
    end
  end

  assign found = |read_match;
  assign beyond = read_better[LEVELS-1];

  // match at or before each level
  for (genvar k = 0; k < LEVELS; k++) begin : g_matched
    assign matched[k] = |read_match[k:0];
  end

  // One-hot source per level. The terms use the sorted order (better at
  // level k implies better at k-1, and a price matches at most one level).
  // A duplicate add keeps every level, and an add beyond depth finds every
  // level better.
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      keep[k] = read_keep_all
             || (read_add_valid && (read_better[k] || matched[k]))
             || (read_change_valid && !read_match[k])
             || (read_is_delete && !matched[k]);
      take_new[k] = (read_add_valid && slot[k] && !read_match[k]) || (read_change_valid && read_match[k]);
      take_upper[k] = k > 0 && read_add_valid && !read_better[k > 0 ? k-1 : 0] && !matched[k > 0 ? k-1 : 0];
      take_lower[k] = k < LEVELS - 1 && read_is_delete && matched[k];
    end
  end

  // build the new levels
  assign new_level = {record_quantity, record_price};

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      result_own[64*k +: 64] = ({64{keep[k]}} & read_level[k])
                             | ({64{take_new[k]}} & new_level)
                             | ({64{take_upper[k]}} & read_level[k > 0 ? k-1 : 0])
                             | ({64{take_lower[k]}} & read_level[k < LEVELS-1 ? k+1 : k]);
    end
  end

  // status in the order of the checks
  always_comb begin
    if (read_bad_action) begin
      result_status = STATUS_BAD_ACTION;
    end else if (read_bad_quantity) begin
      result_status = STATUS_BAD_QUANTITY;
    end else if (read_add_valid) begin
      result_status = found ? STATUS_DUPLICATE : beyond ? STATUS_BEYOND : STATUS_APPLIED;
    end else begin
      result_status = found ? STATUS_APPLIED : beyond ? STATUS_BEYOND : STATUS_NOT_FOUND;
    end
  end

  // level index
  always_comb begin
    slot_index = '0;
    for (int k = 0; k < LEVELS; k++) begin
      slot_index = slot_index | ({3{slot[k]}} & 3'(k));
    end
  end

  assign result_level = (read_add_valid && !beyond) || (read_change_or_delete && found) ? slot_index : 3'd0;
  assign result_evicted = read_add_valid && !found && !beyond && read_last_occupied;

endmodule
