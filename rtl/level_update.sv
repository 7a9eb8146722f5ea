// Sorted level update

module level_update
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic load,

  // book words
  input  logic [255:0] bid_lo_word,
  input  logic [255:0] bid_hi_word,
  input  logic [255:0] ask_lo_word,
  input  logic [255:0] ask_hi_word,
  input  logic [255:0] forward_lo_word,
  input  logic [255:0] forward_hi_word,

  // word selects
  input  logic [LEVELS-1:0] own_from_bid,
  input  logic [LEVELS-1:0] own_from_ask,
  input  logic [LEVELS-1:0] own_from_forward,
  input  logic [LEVELS-1:0] other_from_bid,
  input  logic [LEVELS-1:0] other_from_ask,
  input  logic [LEVELS-1:0] other_from_forward,

  // delta
  input  logic side,
  input  logic [1:0] action,
  input  logic [31:0] price,
  input  logic [31:0] quantity,

  // result registers
  output logic [LEVELS*64-1:0] result_own,
  output logic [5*64-1:0] result_other,
  output logic [2:0] result_level,
  output logic [2:0] result_status,
  output logic [1:0] result_change_class,
  output logic result_evicted
);

  logic [LEVELS*64-1:0] own_book;
  logic [5*64-1:0] other_book;
  logic [63:0] own_level [LEVELS+1];
  logic [31:0] level_price [LEVELS];
  logic [LEVELS-1:0] occupied;
  logic [LEVELS-1:0] match;
  logic [LEVELS-1:0] matched;
  logic [LEVELS-1:0] lower;
  logic [LEVELS-1:0] better;
  logic [LEVELS-1:0] slot;
  logic found;
  logic beyond;

  logic is_add;
  logic is_change;
  logic is_delete;
  logic quantity_zero;
  logic add_valid;
  logic change_valid;

  logic [LEVELS-1:0] take_new;
  logic [LEVELS-1:0] take_upper;
  logic [LEVELS-1:0] take_lower;
  logic [LEVELS-1:0] keep;
  logic [LEVELS*64-1:0] next_own;

  logic [2:0] status;
  logic [2:0] slot_index;
  logic [2:0] level;
  logic [1:0] change_class;
  logic evicted;

  // Pick the words of each side with one-hot selects. A side with no select
  // set was never written, so it reads as empty whatever the SRAM holds.
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      own_book[64*k +: 64] = ({64{own_from_bid[k]}} & (k < 4 ? bid_lo_word[64*(k%4) +: 64] : bid_hi_word[64*(k%4) +: 64]))
                           | ({64{own_from_ask[k]}} & (k < 4 ? ask_lo_word[64*(k%4) +: 64] : ask_hi_word[64*(k%4) +: 64]))
                           | ({64{own_from_forward[k]}} & (k < 4 ? forward_lo_word[64*(k%4) +: 64] : forward_hi_word[64*(k%4) +: 64]));
    end
    for (int k = 0; k < 5; k++) begin
      other_book[64*k +: 64] = ({64{other_from_bid[k]}} & (k < 4 ? bid_lo_word[64*(k%4) +: 64] : bid_hi_word[64*(k%4) +: 64]))
                             | ({64{other_from_ask[k]}} & (k < 4 ? ask_lo_word[64*(k%4) +: 64] : ask_hi_word[64*(k%4) +: 64]))
                             | ({64{other_from_forward[k]}} & (k < 4 ? forward_lo_word[64*(k%4) +: 64] : forward_hi_word[64*(k%4) +: 64]));
    end
  end

  // split the levels
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      own_level[k] = own_book[64*k +: 64];
      level_price[k] = own_book[64*k +: 32];
    end
    own_level[LEVELS] = '0;
  end

  // compare every level at once
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      occupied[k] = |own_book[64*k+32 +: 32];
      match[k] = occupied[k] && level_price[k] == price;
      lower[k] = level_price[k] < price;
      better[k] = occupied[k] && (side ? lower[k] : !lower[k] && level_price[k] != price);
    end
  end

  // Mark the first level that is not better. Because the book is sorted the
  // better flags form a run from level 0, so this is the insert point of an
  // add and also the level of a matching price.
  always_comb begin
    slot[0] = !better[0];
    for (int k = 1; k < LEVELS; k++) begin
      slot[k] = better[k-1] && !better[k];
    end
  end

  assign found = |match;
  assign beyond = better[LEVELS-1];

  // decode the action
  assign is_add = action == ACTION_ADD;
  assign is_change = action == ACTION_CHANGE;
  assign is_delete = action == ACTION_DELETE;
  assign quantity_zero = quantity == '0;
  assign add_valid = is_add && !quantity_zero;
  assign change_valid = is_change && !quantity_zero;

  // match at or before each level
  for (genvar k = 0; k < LEVELS; k++) begin : g_matched
    assign matched[k] = |match[k:0];
  end

  // One-hot source per level. The terms use the sorted order (better at
  // level k implies better at k-1, and a price matches at most one level) so
  // that no select waits for the whole-book match. A duplicate add keeps
  // every level, and an add beyond depth finds every level better.
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      keep[k] = !(add_valid || change_valid || is_delete)
             || (add_valid && (better[k] || matched[k]))
             || (change_valid && !match[k])
             || (is_delete && !matched[k]);
      take_new[k] = (add_valid && slot[k] && !match[k]) || (change_valid && match[k]);
      take_upper[k] = k > 0 && add_valid && !better[k > 0 ? k-1 : 0] && !matched[k > 0 ? k-1 : 0];
      take_lower[k] = is_delete && matched[k];
    end
  end

  // build the new levels
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      next_own[64*k +: 64] = ({64{keep[k]}} & own_level[k])
                           | ({64{take_new[k]}} & {quantity, price})
                           | ({64{take_lower[k]}} & own_level[k+1]);
      if (k > 0) begin
        next_own[64*k +: 64] = next_own[64*k +: 64] | ({64{take_upper[k]}} & own_level[k-1]);
      end
    end
  end

  // status in the order of the checks
  always_comb begin
    if (action == 2'd0) begin
      status = STATUS_BAD_ACTION;
    end else if ((is_add || is_change) && quantity_zero) begin
      status = STATUS_BAD_QUANTITY;
    end else if (is_add && found) begin
      status = STATUS_DUPLICATE;
    end else if (is_add && beyond) begin
      status = STATUS_BEYOND;
    end else if (is_add || found) begin
      status = STATUS_APPLIED;
    end else if (beyond) begin
      status = STATUS_BEYOND;
    end else begin
      status = STATUS_NOT_FOUND;
    end
  end

  // encode the slot
  always_comb begin
    slot_index = '0;
    for (int k = 0; k < LEVELS; k++) begin
      slot_index = slot_index | ({3{slot[k]}} & 3'(k));
    end
  end

  // level index and change class
  always_comb begin
    level = '0;
    if (status == STATUS_APPLIED || status == STATUS_DUPLICATE) begin
      level = slot_index;
    end
    change_class = CLASS_NONE;
    if (status == STATUS_APPLIED) begin
      if (slot[0]) begin
        change_class = CLASS_TOP;
      end else if (|slot[4:1]) begin
        change_class = CLASS_FIVE;
      end else begin
        change_class = CLASS_FULL;
      end
    end
  end

  assign evicted = add_valid && !found && !beyond && occupied[LEVELS-1];

  // The own side and the status are used only at E4, so they load on every
  // edge without an enable mux. The other side is also read at E5 by the ask
  // record of a reread and holds until the next update.
  always_ff @(posedge clk) begin
    result_own <= next_own;
    result_level <= level;
    result_status <= status;
    result_change_class <= change_class;
    result_evicted <= evicted;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      result_other <= other_book;
    end
  end

endmodule
