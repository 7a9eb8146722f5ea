// Tier records and floors

module tier_out
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // record stage
  input  logic record_valid,
  input  logic record_reread,
  input  logic [31:0] record_seq,
  input  logic [31:0] record_price,
  input  logic [31:0] record_quantity,
  input  logic [5:0] record_instrument,
  input  logic record_side,
  input  logic [1:0] record_action,
  input  logic [TAG_WIDTH-1:0] record_tag,
  input  logic record_seq_error,
  input  logic record_serve_top,
  input  logic record_serve_bid,
  input  logic record_serve_ask,
  input  logic record_drop_top,
  input  logic record_drop_t5,
  input  logic [5*64-1:0] result_own,
  input  logic [5*64-1:0] result_other,
  input  logic [2:0] result_level,
  input  logic [2:0] result_status,
  input  logic [1:0] result_change_class,
  input  logic result_evicted,

  // update stage
  input  logic update_delta,
  input  logic update_reread,
  input  logic update_serve_top,
  input  logic update_serve_bid,
  input  logic update_serve_ask,
  input  logic [TAG_WIDTH-1:0] update_tag,
  input  logic update_class_top,
  input  logic update_class_five,

  // conflation state
  input  logic top_pending,
  input  logic t5_pending,
  input  logic top_dirty_any,
  input  logic t5_dirty_any,
  input  logic [TAG_WIDTH-1:0] stamp_tag,

  // queue and bus
  input  logic queue_valid,
  input  logic [TAG_WIDTH-1:0] queue_tag,
  input  logic dlt_valid,
  input  logic [TAG_WIDTH-1:0] dlt_tag,

  // record outcomes
  output logic top_written,
  output logic top_missed,
  output logic t5_written,
  output logic t5_missed,
  output logic t5_side,

  // buffer room
  output logic top_room,
  output logic t5_room_one,
  output logic t5_room_two,
  output logic fd_room,
  output logic busy,

  // top records
  output logic top_valid,
  input  logic top_ready,
  output logic [TOP_BITS-1:0] top_data,
  output logic [TAG_WIDTH-1:0] top_tag,

  // top-five records
  output logic t5_valid,
  input  logic t5_ready,
  output logic [T5_BITS-1:0] t5_data,
  output logic [TAG_WIDTH-1:0] t5_tag,

  // full-depth records
  output logic fd_valid,
  input  logic fd_ready,
  output logic [FD_BITS-1:0] fd_data,
  output logic [TAG_WIDTH-1:0] fd_tag,

  // floors
  output logic [TAG_WIDTH-1:0] ord_top_floor,
  output logic ord_top_floor_valid,
  output logic [TAG_WIDTH-1:0] ord_t5_floor,
  output logic ord_t5_floor_valid,
  output logic [TAG_WIDTH-1:0] ord_fd_floor,
  output logic ord_fd_floor_valid,
  input  logic ord_top_resync,
  input  logic ord_t5_resync
);

  localparam int COUNT_BITS = $clog2(TIER_DEPTH + 1);
  localparam int TOP_PAYLOAD = 169;
  localparam int T5_PAYLOAD = 360;
  localparam int FD_PAYLOAD = 115;

  logic ask_valid;

  logic top_request;
  logic t5_now;
  logic t5_later;
  logic t5_request;
  logic fd_request;
  logic top_drop;
  logic t5_drop;
  logic top_write;
  logic t5_write;

  logic [63:0] bid_best;
  logic [63:0] ask_best;
  logic [5*64-1:0] t5_levels;
  logic [TOP_PAYLOAD-1:0] top_record;
  logic [T5_PAYLOAD-1:0] t5_record;
  logic [FD_PAYLOAD-1:0] fd_record;

  logic [COUNT_BITS-1:0] top_count;
  logic [COUNT_BITS-1:0] t5_count;
  logic [COUNT_BITS-1:0] fd_count;
  logic [TIER_DEPTH-1:0] top_space;
  logic [TIER_DEPTH-1:0] t5_space;
  logic [TIER_DEPTH-1:0] fd_space;
  logic t5_one;
  logic t5_two;
  logic [TOP_PAYLOAD-1:0] top_head;
  logic [T5_PAYLOAD-1:0] t5_head;
  logic [FD_PAYLOAD-1:0] fd_head;
  logic top_hold_valid;
  logic t5_hold_valid;
  logic fd_hold_valid;
  logic [TAG_WIDTH-1:0] top_hold_tag;
  logic [TAG_WIDTH-1:0] t5_hold_tag;
  logic [TAG_WIDTH-1:0] fd_hold_tag;
  logic top_pop_valid;
  logic t5_pop_valid;
  logic fd_pop_valid;
  logic [TAG_WIDTH-1:0] top_pop_tag;
  logic [TAG_WIDTH-1:0] t5_pop_tag;
  logic [TAG_WIDTH-1:0] fd_pop_tag;

  logic [2:0] tier_record_pending;
  logic [2:0] tier_update_pending;
  logic [2:0] tier_stamp_pending;
  logic [2:0] tier_flush;
  logic [2:0] tier_ready;
  logic [2:0] tier_hold_valid;
  logic [2:0][TAG_WIDTH-1:0] tier_hold_tag;
  logic [2:0] tier_pop_valid;
  logic [2:0][TAG_WIDTH-1:0] tier_pop_tag;
  (* keep *) logic [2:0] hold_found;
  (* keep *) logic [2:0] pop_found;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] hold_floor;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] pop_floor;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] hold_stamp;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] pop_stamp;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] hold_next;
  (* keep *) logic [2:0][TAG_WIDTH-1:0] pop_next;
  logic [2:0] held_found;
  logic [2:0] floor_found;
  logic [2:0][TAG_WIDTH-1:0] floor_next;

  // The ask side of a reread is written one edge after E4, while the record
  // stage still holds the reread.
  always_ff @(posedge clk) begin
    if (rst) begin
      ask_valid <= 1'b0;
    end else begin
      ask_valid <= record_valid && record_reread && record_serve_ask;
    end
  end

  // Records this edge, registered from the update stage so that the buffer
  // room is settled early in the record cycle. A record stage that holds no
  // delta or reread requests nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      top_request <= 1'b0;
      t5_now <= 1'b0;
      t5_later <= 1'b0;
    end else begin
      top_request <= update_delta ? update_class_top : update_reread && update_serve_top;
      t5_now <= update_delta ? update_class_top || update_class_five : update_reread && update_serve_bid;
      t5_later <= update_reread && update_serve_ask;
    end
  end

  assign t5_request = t5_now || ask_valid;
  assign fd_request = record_valid && !record_reread;

  // drop while the tier resyncs
  assign top_drop = record_drop_top || top_pending;
  assign t5_drop = record_drop_t5 || t5_pending;

  // write or mark dirty
  assign top_write = top_request && !top_drop && top_space[0];
  assign t5_write = t5_request && !t5_drop && t5_space[0];
  assign top_written = top_write;
  assign top_missed = top_request && !top_drop && !top_write;
  assign t5_written = t5_write;
  assign t5_missed = t5_request && !t5_drop && !t5_write;
  assign t5_side = ask_valid || record_side;

  // Room after the writes in flight. The ask record of a reread waits alone
  // in the record cycle after it, so at most two records of the top-five
  // tier are in flight.
  assign t5_one = t5_now || t5_later || ask_valid;
  assign t5_two = t5_now && t5_later;
  assign top_room = top_request ? top_space[1] : top_space[0];
  assign t5_room_one = t5_two ? t5_space[2] : t5_one ? t5_space[1] : t5_space[0];
  assign t5_room_two = t5_two ? t5_space[3] : t5_one ? t5_space[2] : t5_space[1];
  assign fd_room = fd_request ? fd_space[1] : fd_space[0];

  // best of each side
  assign bid_best = record_side ? result_other[63:0] : result_own[63:0];
  assign ask_best = record_side ? result_own[63:0] : result_other[63:0];
  assign t5_levels = ask_valid ? result_other : result_own;

  // build the records
  assign top_record = {ask_best, bid_best, |ask_best[63:32], |bid_best[63:32], record_reread,
                       record_instrument, record_seq};
  assign t5_record = {t5_levels, record_reread, t5_side, record_instrument, record_seq};
  assign fd_record = {result_evicted, result_change_class, record_action, record_side, record_seq_error,
                      result_status, result_level, record_instrument, record_quantity, record_price,
                      record_seq};

  // tier buffers
  tier_fifo #(
    .WIDTH(TOP_PAYLOAD)
  ) u_top_fifo (
    .clk(clk),
    .rst(rst),
    .flush(ord_top_resync),
    .write(top_write),
    .write_data(top_record),
    .write_tag(record_tag),
    .count(top_count),
    .space(top_space),
    .head_valid(top_valid),
    .head_data(top_head),
    .head_tag(top_tag),
    .head_ready(top_ready),
    .hold_valid(top_hold_valid),
    .hold_tag(top_hold_tag),
    .pop_valid(top_pop_valid),
    .pop_tag(top_pop_tag)
  );

  tier_fifo #(
    .WIDTH(T5_PAYLOAD)
  ) u_t5_fifo (
    .clk(clk),
    .rst(rst),
    .flush(ord_t5_resync),
    .write(t5_write),
    .write_data(t5_record),
    .write_tag(record_tag),
    .count(t5_count),
    .space(t5_space),
    .head_valid(t5_valid),
    .head_data(t5_head),
    .head_tag(t5_tag),
    .head_ready(t5_ready),
    .hold_valid(t5_hold_valid),
    .hold_tag(t5_hold_tag),
    .pop_valid(t5_pop_valid),
    .pop_tag(t5_pop_tag)
  );

  tier_fifo #(
    .WIDTH(FD_PAYLOAD)
  ) u_fd_fifo (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .write(fd_request),
    .write_data(fd_record),
    .write_tag(record_tag),
    .count(fd_count),
    .space(fd_space),
    .head_valid(fd_valid),
    .head_data(fd_head),
    .head_tag(fd_tag),
    .head_ready(fd_ready),
    .hold_valid(fd_hold_valid),
    .hold_tag(fd_hold_tag),
    .pop_valid(fd_pop_valid),
    .pop_tag(fd_pop_tag)
  );

  // top port fields
  assign top_data[31:0] = top_head[31:0];
  assign top_data[40:32] = {top_head[37:32], 3'b000};
  assign top_data[43:41] = top_head[40:38];
  assign top_data[63:44] = '0;
  assign top_data[191:64] = top_head[168:41];

  // top-five port fields
  assign t5_data[31:0] = t5_head[31:0];
  assign t5_data[40:32] = {t5_head[37:32], 3'b000};
  assign t5_data[42:41] = t5_head[39:38];
  assign t5_data[63:43] = '0;
  assign t5_data[383:64] = t5_head[359:40];

  // full-depth port fields
  assign fd_data[95:0] = fd_head[95:0];
  assign fd_data[104:96] = {fd_head[101:96], 3'b000};
  assign fd_data[117:105] = fd_head[114:102];
  assign fd_data[127:118] = '0;

  // Floor sources other than the buffer heads are taken before this edge.
  // Each of them only moves to a newer tag or into a buffer, so the floor
  // stays at or below every tag that can still leave. Tier 0 is the top
  // tier, 1 the top-five tier and 2 the full-depth tier.
  assign tier_record_pending = {fd_request, t5_now || t5_later || ask_valid, top_request};
  assign tier_update_pending = {update_delta, update_delta || (update_reread && (update_serve_bid || update_serve_ask)),
                                update_delta || (update_reread && update_serve_top)};
  assign tier_stamp_pending = {1'b0, t5_dirty_any && !t5_pending, top_dirty_any && !top_pending};
  assign tier_flush = {1'b0, ord_t5_resync, ord_top_resync};
  assign tier_ready = {fd_ready, t5_ready, top_ready};
  assign tier_hold_valid = {fd_hold_valid, t5_hold_valid, top_hold_valid};
  assign tier_hold_tag = {fd_hold_tag, t5_hold_tag, top_hold_tag};
  assign tier_pop_valid = {fd_pop_valid, t5_pop_valid, top_pop_valid};
  assign tier_pop_tag = {fd_pop_tag, t5_pop_tag, top_pop_tag};

  for (genvar tier = 0; tier < 3; tier++) begin : g_floor
    logic early_found;
    logic [TAG_WIDTH-1:0] early_floor;
    logic hold_here;
    logic pop_here;

    // record or update in flight
    assign early_found = tier_record_pending[tier] || tier_update_pending[tier];
    assign early_floor = tier_record_pending[tier] ? record_tag : update_tag;

    // Form the floor for the head staying and leaving, each with and without
    // an owed stamp, and without one the delta arriving now if nothing else
    // is found. The ready and the stamp are known late, so they pick one of
    // the four at the last gates, and the delta's valid joins last. A floor
    // that is not valid may show any tag.
    assign hold_here = tier_hold_valid[tier] && !tier_flush[tier];
    assign pop_here = tier_pop_valid[tier] && !tier_flush[tier];
    assign hold_found[tier] = hold_here || early_found || queue_valid;
    assign pop_found[tier] = pop_here || early_found || queue_valid;
    assign hold_floor[tier] = hold_here ? tier_hold_tag[tier] : early_found ? early_floor : queue_tag;
    assign pop_floor[tier] = pop_here ? tier_pop_tag[tier] : early_found ? early_floor : queue_tag;
    assign hold_stamp[tier] = hold_here ? tier_hold_tag[tier] : early_found ? early_floor : stamp_tag;
    assign pop_stamp[tier] = pop_here ? tier_pop_tag[tier] : early_found ? early_floor : stamp_tag;

    assign hold_next[tier] = hold_found[tier] ? hold_floor[tier] : dlt_tag;
    assign pop_next[tier] = pop_found[tier] ? pop_floor[tier] : dlt_tag;

    always_comb begin
      case ({tier_ready[tier], tier_stamp_pending[tier]})
        2'b00: {held_found[tier], floor_next[tier]} = {hold_found[tier], hold_next[tier]};
        2'b01: {held_found[tier], floor_next[tier]} = {1'b1, hold_stamp[tier]};
        2'b10: {held_found[tier], floor_next[tier]} = {pop_found[tier], pop_next[tier]};
        default: {held_found[tier], floor_next[tier]} = {1'b1, pop_stamp[tier]};
      endcase
    end

    assign floor_found[tier] = held_found[tier] || dlt_valid;
  end

  // floor registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ord_top_floor <= '0;
      ord_top_floor_valid <= 1'b0;
      ord_t5_floor <= '0;
      ord_t5_floor_valid <= 1'b0;
      ord_fd_floor <= '0;
      ord_fd_floor_valid <= 1'b0;
    end else begin
      ord_top_floor <= floor_next[0];
      ord_top_floor_valid <= floor_found[0];
      ord_t5_floor <= floor_next[1];
      ord_t5_floor_valid <= floor_found[1];
      ord_fd_floor <= floor_next[2];
      ord_fd_floor_valid <= floor_found[2];
    end
  end

  // Check assertions only once a reset has been seen, since a random start
  // before it is no state of the design. The flag drives nothing else.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // the registered requests match the record stage
  top_request_matches: assert property (@(posedge clk) !(checking && !rst
    && top_request != (record_valid && (record_reread ? record_serve_top : result_change_class == CLASS_TOP))));
  t5_now_matches: assert property (@(posedge clk) !(checking && !rst
    && t5_now != (record_valid && (record_reread ? record_serve_bid
                                                 : result_change_class == CLASS_TOP || result_change_class == CLASS_FIVE))));
  ask_alone: assert property (@(posedge clk) !(checking && !rst && ask_valid && record_valid));
  t5_later_matches: assert property (@(posedge clk) !(checking && !rst
    && t5_later != (record_valid && record_reread && record_serve_ask)));

  assign busy = top_count != '0 || t5_count != '0 || fd_count != '0 || ask_valid
             || ord_top_floor_valid || ord_t5_floor_valid || ord_fd_floor_valid;

endmodule
