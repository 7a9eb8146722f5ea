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
  output logic [BOOKS-1:0] candidate_select,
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

  logic [BOOKS-1:0] from_pointer;
  (* keep *) logic [BOOKS-1:0] after_candidate;
  logic [BOOKS-1:0] t5_dirty;
  logic [2:0][BOOKS-1:0] eligible;
  (* keep *) logic [2:0] scan_valid;
  (* keep *) logic [2:0][BOOKS-1:0] scan_select;
  logic top_open;
  logic t5_open;
  logic next_valid;
  logic [5:0] next_candidate;
  logic [BOOKS-1:0] next_select;

  // decode the instruments
  always_comb begin
    for (int i = 0; i < BOOKS; i++) begin
      top_select[i] = top_instrument == 6'(i);
      t5_select[i] = t5_instrument == 6'(i);
    end
  end

  assign reread_select = candidate_select & {BOOKS{reread_start}};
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

  // Lowest set bit, found in groups of eight so that no carry chain runs
  // along the 64 instruments.
  function automatic logic [BOOKS-1:0] first_set(input logic [BOOKS-1:0] bits);
    logic [BOOKS/8-1:0] group_any;
    logic [BOOKS-1:0] first;
    for (int group = 0; group < BOOKS / 8; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    for (int i = 0; i < BOOKS; i++) begin
      first[i] = bits[i];
      for (int j = 8 * (i / 8); j < i; j++) begin
        first[i] = first[i] && !bits[j];
      end
      for (int group = 0; group < i / 8; group++) begin
        first[i] = first[i] && !group_any[group];
      end
    end
    return first;
  endfunction

  // instruments a reread could serve, for each tier that has room
  assign t5_dirty = bid_dirty | ask_dirty;
  assign eligible[0] = top_dirty;
  assign eligible[1] = t5_dirty;
  assign eligible[2] = top_dirty | t5_dirty;

  // Scan round robin from the pointer, once for each set: the first
  // instrument at or after it, else the first of all.
  for (genvar set = 0; set < 3; set++) begin : g_scan
    logic [BOOKS-1:0] above;

    assign above = eligible[set] & from_pointer;
    assign scan_select[set] = |above ? first_set(above) : first_set(eligible[set]);
    assign scan_valid[set] = |eligible[set];
  end

  // The room of each tier is known late in the cycle, so it only picks one
  // of the scans.
  assign top_open = top_room && !top_pending;
  assign t5_open = t5_room && !t5_pending;

  always_comb begin
    case ({t5_open, top_open})
      2'b01: {next_valid, next_select} = {scan_valid[0], scan_select[0]};
      2'b10: {next_valid, next_select} = {scan_valid[1], scan_select[1]};
      2'b11: {next_valid, next_select} = {scan_valid[2], scan_select[2]};
      default: {next_valid, next_select} = '0;
    endcase
    next_candidate = '0;
    for (int i = 0; i < BOOKS; i++) begin
      next_candidate = next_candidate | ({6{next_select[i]}} & 6'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < BOOKS; i++) begin
      after_candidate[i] = 6'(i) > candidate_instrument;
    end
  end

  // Register the candidate both as a number and as a one-hot select, which
  // reads its marks without a decoder. The pointer is kept as the mask of
  // the instruments after the last reread, and a reread of instrument 63
  // clears it, which scans from 0 as a full mask would.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_instrument <= '0;
      candidate_select <= '0;
      from_pointer <= '1;
    end else begin
      candidate_valid <= next_valid;
      candidate_instrument <= next_candidate;
      candidate_select <= next_select;
      if (reread_start) begin
        from_pointer <= after_candidate;
      end
    end
  end

  // marks of the candidate as they stand
  assign candidate_top = |(top_dirty & candidate_select);
  assign candidate_bid = |(bid_dirty & candidate_select);
  assign candidate_ask = |(ask_dirty & candidate_select);

endmodule
