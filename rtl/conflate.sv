// Conflation marks and republish scan

module conflate
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // starts
  input  logic delta_start,
  input  logic marker_start,
  input  logic [1:0] start_marker,
  input  logic [TAG_WIDTH-1:0] start_tag,
  input  logic [31:0] start_seq,
  input  logic reread_start,
  input  logic serve_top,
  input  logic serve_bid,
  input  logic serve_ask,

  // tier resync
  input  logic top_resync,
  input  logic t5_resync,
  output logic top_pending,
  output logic t5_pending,

  // record outcomes
  input  logic top_written,
  input  logic top_missed,
  input  logic [5:0] top_instrument,
  input  logic t5_written,
  input  logic t5_missed,
  input  logic [5:0] t5_instrument,
  input  logic t5_side,

  // buffer room
  input  logic top_room,
  input  logic t5_room,

  // candidate
  output logic candidate_valid,
  output logic [5:0] candidate_instrument,
  output logic candidate_top,
  output logic candidate_bid,
  output logic candidate_ask,

  // floor terms
  output logic top_dirty_any,
  output logic t5_dirty_any,
  output logic [TAG_WIDTH-1:0] stamp_tag,
  output logic [31:0] stamp_seq
);

  logic [BOOKS-1:0] top_dirty;
  logic [BOOKS-1:0] bid_dirty;
  logic [BOOKS-1:0] ask_dirty;

  logic [BOOKS-1:0] reread_select;
  logic [BOOKS-1:0] top_select;
  logic [BOOKS-1:0] t5_select;
  logic [BOOKS-1:0] top_clear;
  logic [BOOKS-1:0] bid_clear;
  logic [BOOKS-1:0] ask_clear;
  logic [BOOKS-1:0] top_set;
  logic [BOOKS-1:0] bid_set;
  logic [BOOKS-1:0] ask_set;
  logic top_marker;
  logic t5_marker;

  logic [5:0] pointer;
  logic [BOOKS-1:0] eligible;
  logic [BOOKS-1:0] above;
  logic [BOOKS-1:0] chosen;
  logic [BOOKS-1:0] lowest;
  logic [5:0] next_candidate;

  // decode the instruments
  always_comb begin
    for (int i = 0; i < BOOKS; i++) begin
      reread_select[i] = reread_start && candidate_instrument == 6'(i);
      top_select[i] = top_instrument == 6'(i);
      t5_select[i] = t5_instrument == 6'(i);
    end
  end

  assign top_marker = marker_start && start_marker[0];
  assign t5_marker = marker_start && start_marker[1];

  // A reread shows the book after every delta started before it, so a record
  // of such a delta that misses its buffer on the reread's start edge sets no
  // mark on the tiers that the reread serves.
  assign top_clear = (reread_select & {BOOKS{serve_top}}) | (top_select & {BOOKS{top_written}});
  assign bid_clear = (reread_select & {BOOKS{serve_bid}}) | (t5_select & {BOOKS{t5_written && !t5_side}});
  assign ask_clear = (reread_select & {BOOKS{serve_ask}}) | (t5_select & {BOOKS{t5_written && t5_side}});
  assign top_set = top_select & {BOOKS{top_missed}} & ~(reread_select & {BOOKS{serve_top}});
  assign bid_set = t5_select & {BOOKS{t5_missed && !t5_side}} & ~(reread_select & {BOOKS{serve_bid}});
  assign ask_set = t5_select & {BOOKS{t5_missed && t5_side}} & ~(reread_select & {BOOKS{serve_ask}});

  // dirty marks
  always_ff @(posedge clk) begin
    if (rst) begin
      top_dirty <= '0;
      bid_dirty <= '0;
      ask_dirty <= '0;
    end else begin
      top_dirty <= (top_dirty & ~top_clear) | top_set | {BOOKS{top_marker}};
      bid_dirty <= (bid_dirty & ~bid_clear) | bid_set | {BOOKS{t5_marker}};
      ask_dirty <= (ask_dirty & ~ask_clear) | ask_set | {BOOKS{t5_marker}};
    end
  end

  assign top_dirty_any = |top_dirty;
  assign t5_dirty_any = |(bid_dirty | ask_dirty);

  // resync pending until the marker starts
  always_ff @(posedge clk) begin
    if (rst) begin
      top_pending <= 1'b0;
      t5_pending <= 1'b0;
    end else begin
      top_pending <= top_resync || (top_pending && !top_marker);
      t5_pending <= t5_resync || (t5_pending && !t5_marker);
    end
  end

  // stamp of the last start
  always_ff @(posedge clk) begin
    if (delta_start || marker_start) begin
      stamp_tag <= start_tag;
      stamp_seq <= start_seq;
    end
  end

  // instruments a reread can serve now
  assign eligible = (top_dirty & {BOOKS{top_room && !top_pending}})
                  | ((bid_dirty | ask_dirty) & {BOOKS{t5_room && !t5_pending}});

  // Scan round robin from the pointer. The lowest set bit is isolated with a
  // two's complement, then encoded.
  always_comb begin
    for (int i = 0; i < BOOKS; i++) begin
      above[i] = eligible[i] && 6'(i) >= pointer;
    end
    chosen = |above ? above : eligible;
    lowest = chosen & (~chosen + 1'b1);
    next_candidate = '0;
    for (int i = 0; i < BOOKS; i++) begin
      next_candidate = next_candidate | ({6{lowest[i]}} & 6'(i));
    end
  end

  // candidate register
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_instrument <= '0;
      pointer <= '0;
    end else begin
      candidate_valid <= |eligible;
      candidate_instrument <= next_candidate;
      if (reread_start) begin
        pointer <= candidate_instrument + 1'b1;
      end
    end
  end

  // marks of the candidate as they stand
  assign candidate_top = top_dirty[candidate_instrument];
  assign candidate_bid = bid_dirty[candidate_instrument];
  assign candidate_ask = ask_dirty[candidate_instrument];

endmodule
