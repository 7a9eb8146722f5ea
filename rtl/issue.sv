// Read slot issue

module issue
  import dragontail_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic rst,

  // queue head
  input  logic head_valid,
  input  logic [1:0] head_marker,
  input  logic [31:0] head_seq,
  input  logic [31:0] head_price,
  input  logic [31:0] head_quantity,
  input  logic [5:0] head_instrument,
  input  logic head_side,
  input  logic [1:0] head_action,
  input  logic [TAG_WIDTH-1:0] head_tag,
  input  logic head_seq_error,

  // republish candidate
  input  logic candidate_valid,
  input  logic [5:0] candidate_instrument,
  input  logic [BOOKS-1:0] candidate_select,
  input  logic candidate_top,
  input  logic candidate_bid,
  input  logic candidate_ask,
  input  logic top_pending,
  input  logic t5_pending,
  input  logic [TAG_WIDTH-1:0] stamp_tag,
  input  logic [31:0] stamp_seq,

  // buffer room
  input  logic top_room,
  input  logic t5_room_one,
  input  logic t5_room_two,
  input  logic fd_room,

  // starts
  output logic delta_start,
  output logic marker_start,
  output logic reread_start,
  output logic serve_top,
  output logic serve_bid,
  output logic serve_ask,

  // update stage
  output logic update_valid,
  output logic update_delta,
  output logic update_reread,
  output logic update_serve_top,
  output logic update_serve_bid,
  output logic update_serve_ask,
  output logic [31:0] update_price,
  output logic [31:0] update_quantity,
  output logic [TAG_WIDTH-1:0] update_tag,
  output logic update_side,
  output logic [1:0] update_action,
  output logic [LEVELS-1:0][COPIES:0] own_from_bid,
  output logic [LEVELS-1:0][COPIES:0] own_from_ask,
  output logic [LEVELS-1:0][COPIES:0] own_from_forward,
  output logic [4:0][COPIES-1:0] other_from_bid,
  output logic [4:0][COPIES-1:0] other_from_ask,
  output logic [4:0][COPIES-1:0] other_from_forward,

  // record stage
  output logic record_valid,
  output logic record_reread,
  output logic [31:0] record_seq,
  output logic [31:0] record_price,
  output logic [31:0] record_quantity,
  output logic [5:0] record_instrument,
  output logic record_side,
  output logic [1:0] record_action,
  output logic [TAG_WIDTH-1:0] record_tag,
  output logic record_seq_error,
  output logic record_serve_top,
  output logic record_serve_bid,
  output logic record_serve_ask,
  output logic record_drop_top,
  output logic record_drop_t5,
  input  logic [LEVELS*64-1:0] result_own,

  // book memories
  output logic lo_read,
  output logic bid_hi_read,
  output logic ask_hi_read,
  output logic [5:0] read_address,
  output logic write_valid,
  output logic bid_write,
  output logic ask_write,
  output logic [5:0] write_address,
  output logic [255:0] write_lo,
  output logic [255:0] write_hi
);

  localparam int WAIT_BITS = $clog2(REREAD_WAIT + 1);

  logic update_marker;
  logic update_drop_top;
  logic update_drop_t5;
  logic [31:0] update_seq;
  logic [5:0] update_instrument;
  logic update_seq_error;

  logic write_side;
  logic [BOOKS-1:0] bid_written;
  logic [BOOKS-1:0] ask_written;
  logic [WAIT_BITS-1:0] wait_count;
  logic reread_due;

  logic slot_free;
  logic head_is_marker;
  logic reread_ready;
  logic head_start;
  (* keep *) logic reread_if_marker;
  (* keep *) logic reread_if_delta;
  (* keep *) logic address_pick;
  logic start;
  logic [5:0] start_instrument;
  logic start_side;
  logic delta_forward;
  logic delta_forward_bid;
  logic delta_forward_ask;
  logic delta_ever_bid;
  logic delta_ever_ask;
  logic reread_forward;
  logic reread_forward_bid;
  logic reread_forward_ask;
  logic reread_ever_bid;
  logic reread_ever_ask;
  logic [5:0] delta_select;
  logic [5:0] reread_select;
  logic [5:0] start_select;

  assign update_valid = update_delta || update_reread || update_marker;

  // Keep one free cycle after every start and never read on a write-back
  // edge. Reads and writes then fall on edges of opposite parity.
  assign slot_free = !rst && !update_valid && !write_valid;

  // A delta at the head needs a full-depth place, a marker none.
  assign head_is_marker = head_marker != 2'b00;

  // republish what has room
  assign serve_top = candidate_valid && candidate_top && !top_pending && top_room;
  assign serve_bid = candidate_valid && candidate_bid && !t5_pending && t5_room_one;
  assign serve_ask = candidate_valid && candidate_ask && !t5_pending && (serve_bid ? t5_room_two : t5_room_one);

  // Any serve needs a place for its first record, so the second place of the
  // top-five tier is left out here.
  assign reread_ready = candidate_valid && ((candidate_top && !top_pending && top_room)
                                         || ((candidate_bid || candidate_ask) && !t5_pending && t5_room_one));

  // Choose the slot. The head's marker bits come last out of the queue, so
  // the choice is made for a marker and for a delta, and they pick one.
  assign reread_due = wait_count == WAIT_BITS'(REREAD_WAIT);
  assign reread_if_marker = slot_free && reread_ready && (!head_valid || reread_due);
  assign reread_if_delta = slot_free && reread_ready && (!(head_valid && fd_room) || reread_due);
  assign reread_start = head_is_marker ? reread_if_marker : reread_if_delta;
  assign address_pick = head_is_marker ? reread_ready && (!head_valid || reread_due)
                                       : reread_ready && (!(head_valid && fd_room) || reread_due);
  assign marker_start = head_is_marker && slot_free && head_valid && !reread_if_marker;
  assign delta_start = !head_is_marker && slot_free && head_valid && fd_room && !reread_if_delta;
  assign head_start = delta_start || marker_start;
  assign start = delta_start || reread_start;

  // A reread goes through the update as a bid with action 0, which leaves
  // both sides as read.
  assign start_instrument = reread_start ? candidate_instrument : head_instrument;
  assign start_side = reread_start ? 1'b0 : head_side;

  // read the book words
  assign lo_read = start;
  assign bid_hi_read = reread_start || (delta_start && !head_side);
  assign ask_hi_read = reread_start || (delta_start && head_side);
  // The address needs no free slot, since the memories read nothing without
  // a start, so it takes a pick of its own that spares it the start's load.
  assign read_address = address_pick ? candidate_instrument : head_instrument;

  // The delta in the record stage writes back one edge after this read, so
  // its result is forwarded whenever the instrument matches. The selects are
  // formed for the head and for the candidate alike, and the start picks one
  // of them last, since it is known late in the cycle.
  assign delta_forward = record_valid && !record_reread && record_instrument == head_instrument;
  assign delta_forward_bid = delta_forward && !record_side;
  assign delta_forward_ask = delta_forward && record_side;
  assign delta_ever_bid = bid_written[head_instrument];
  assign delta_ever_ask = ask_written[head_instrument];
  assign reread_forward = record_valid && !record_reread && record_instrument == candidate_instrument;
  assign reread_forward_bid = reread_forward && !record_side;
  assign reread_forward_ask = reread_forward && record_side;
  assign reread_ever_bid = |(bid_written & candidate_select);
  assign reread_ever_ask = |(ask_written & candidate_select);

  // Selects, own side first: from bid, from ask, forwarded, then the same
  // for the other side.
  assign delta_select[5] = !head_side && !delta_forward_bid && delta_ever_bid;
  assign delta_select[4] = head_side && !delta_forward_ask && delta_ever_ask;
  assign delta_select[3] = head_side ? delta_forward_ask : delta_forward_bid;
  assign delta_select[2] = head_side && !delta_forward_bid && delta_ever_bid;
  assign delta_select[1] = !head_side && !delta_forward_ask && delta_ever_ask;
  assign delta_select[0] = head_side ? delta_forward_bid : delta_forward_ask;
  assign reread_select = {!reread_forward_bid && reread_ever_bid, 1'b0, reread_forward_bid,
                          1'b0, !reread_forward_ask && reread_ever_ask, reread_forward_ask};
  assign start_select = reread_start ? reread_select : delta_select;

  // count delta slots while marks wait
  always_ff @(posedge clk) begin
    if (rst || reread_start || !candidate_valid) begin
      wait_count <= '0;
    end else if (head_start && !reread_due) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Record written sides from the update stage, off the start's path. The
  // next read of the same book is two edges later at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      bid_written <= '0;
      ask_written <= '0;
    end else if (update_delta) begin
      if (update_side) begin
        ask_written[update_instrument] <= 1'b1;
      end else begin
        bid_written[update_instrument] <= 1'b1;
      end
    end
  end

  // update stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      update_delta <= 1'b0;
      update_reread <= 1'b0;
      update_marker <= 1'b0;
    end else begin
      update_delta <= delta_start;
      update_reread <= reread_start;
      update_marker <= marker_start;
    end
  end

  // Update stage data. Only the update stage after a start reads it, and the
  // record stage copies it from there, so it loads on every edge and the
  // start stays off its enables.
  always_ff @(posedge clk) begin
    update_seq <= reread_start ? stamp_seq : head_seq;
    update_tag <= reread_start ? stamp_tag : head_tag;
    update_price <= head_price;
    update_quantity <= head_quantity;
    update_instrument <= start_instrument;
    update_side <= start_side;
    update_action <= reread_start ? 2'd0 : head_action;
    update_seq_error <= head_seq_error;
    update_serve_top <= reread_start && serve_top;
    update_serve_bid <= reread_start && serve_bid;
    update_serve_ask <= reread_start && serve_ask;
    update_drop_top <= top_pending;
    update_drop_t5 <= t5_pending;
  end

  // Copy the word selects for every slice of a level, and once more for the
  // compares of the own side, so that no copy drives more than one slice and
  // no buffer tree sits in the update path. The flow keeps synthesis from
  // merging the copies. They load on every edge, since only the update
  // stage reads them.
  for (genvar k = 0; k < LEVELS; k++) begin : g_own
    for (genvar c = 0; c <= COPIES; c++) begin : g_copy
      logic [2:0] select_copy;

      always_ff @(posedge clk) begin
        select_copy <= start_select[5:3];
      end

      assign own_from_bid[k][c] = select_copy[2];
      assign own_from_ask[k][c] = select_copy[1];
      assign own_from_forward[k][c] = select_copy[0];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_other
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      logic [2:0] select_copy;

      always_ff @(posedge clk) begin
        select_copy <= start_select[2:0];
      end

      assign other_from_bid[k][c] = select_copy[2];
      assign other_from_ask[k][c] = select_copy[1];
      assign other_from_forward[k][c] = select_copy[0];
    end
  end

  // record stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= update_delta || update_reread;
    end
  end

  // record stage data
  always_ff @(posedge clk) begin
    if (update_delta || update_reread) begin
      record_reread <= update_reread;
      record_seq <= update_seq;
      record_price <= update_price;
      record_quantity <= update_quantity;
      record_instrument <= update_instrument;
      record_side <= update_side;
      record_action <= update_action;
      record_tag <= update_tag;
      record_seq_error <= update_seq_error;
      record_serve_top <= update_serve_top;
      record_serve_bid <= update_serve_bid;
      record_serve_ask <= update_serve_ask;
      record_drop_top <= update_drop_top;
      record_drop_t5 <= update_drop_t5;
    end
  end

  // write-back control
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= record_valid && !record_reread;
    end
  end

  // Hold the write-back words in their own register, which also feeds the
  // forwarding mux of the next start.
  always_ff @(posedge clk) begin
    if (record_valid && !record_reread) begin
      write_address <= record_instrument;
      write_side <= record_side;
      write_lo <= result_own[255:0];
      write_hi <= result_own[511:256];
    end
  end

  assign bid_write = write_valid && !write_side;
  assign ask_write = write_valid && write_side;

  // Check assertions only once a reset has been seen, since a random start
  // before it is no state of the design. The flag drives nothing else.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // one start per slot
  one_start: assert property (@(posedge clk) !(checking && !rst && reread_start && head_start));

endmodule
