// Book shard

module shard
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // delta bus
  input  logic dlt_valid,
  input  logic [DELTA_BITS-1:0] dlt_data,
  input  logic [TAG_WIDTH-1:0] dlt_tag,
  input  logic dlt_seq_error,
  input  logic [1:0] dlt_marker,
  output logic dlt_credit,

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

  // ordering
  output logic [TAG_WIDTH-1:0] ord_top_floor,
  output logic ord_top_floor_valid,
  output logic [TAG_WIDTH-1:0] ord_t5_floor,
  output logic ord_t5_floor_valid,
  output logic [TAG_WIDTH-1:0] ord_fd_floor,
  output logic ord_fd_floor_valid,
  input  logic ord_top_resync,
  input  logic ord_t5_resync,

  // test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SHARD_CHAINS-1:0] scan_in,
  output logic [SHARD_CHAINS-1:0] scan_out
);

  logic reset;
  logic gated_clk;
  logic gate_enable;
  (* keep *) logic work_pending;
  (* keep *) logic control_enable;

  // queue head
  logic queue_valid;
  logic queue_pop;
  logic [1:0] head_marker;
  logic [31:0] head_seq;
  logic [31:0] head_price;
  logic [31:0] head_quantity;
  logic [5:0] head_instrument;
  logic head_side;
  logic [1:0] head_action;
  logic [TAG_WIDTH-1:0] head_tag;
  logic head_seq_error;

  // conflation
  logic candidate_valid;
  logic [5:0] candidate_instrument;
  logic [BOOKS-1:0] candidate_select;
  logic candidate_top;
  logic candidate_bid;
  logic candidate_ask;
  logic top_pending;
  logic t5_pending;
  logic top_dirty_any;
  logic t5_dirty_any;
  logic [TAG_WIDTH-1:0] stamp_tag;
  logic [31:0] stamp_seq;

  // starts
  logic delta_start;
  logic marker_start;
  logic reread_start;
  logic serve_top;
  logic serve_bid;
  logic serve_ask;

  // update stage
  logic update_valid;
  logic update_delta;
  logic update_reread;
  logic update_serve_top;
  logic update_serve_bid;
  logic update_serve_ask;
  logic update_class_top;
  logic update_class_five;
  logic [31:0] update_price;
  logic [31:0] update_quantity;
  logic [TAG_WIDTH-1:0] update_tag;
  logic update_side;
  logic [1:0] update_action;
  logic [LEVELS-1:0][SELECT_COPIES:0] own_from_bid;
  logic [LEVELS-1:0][SELECT_COPIES:0] own_from_ask;
  logic [LEVELS-1:0][SELECT_COPIES:0] own_from_forward;
  logic [4:0][SELECT_COPIES-1:0] other_from_bid;
  logic [4:0][SELECT_COPIES-1:0] other_from_ask;
  logic [4:0][SELECT_COPIES-1:0] other_from_forward;

  // record stage
  logic record_valid;
  logic record_reread;
  logic [31:0] record_seq;
  logic [31:0] record_price;
  logic [31:0] record_quantity;
  logic [5:0] record_instrument;
  logic record_side;
  logic [1:0] record_action;
  logic [TAG_WIDTH-1:0] record_tag;
  logic record_seq_error;
  logic record_serve_top;
  logic record_serve_bid;
  logic record_serve_ask;
  logic record_drop_top;
  logic record_drop_t5;
  logic [LEVELS*64-1:0] result_own;
  logic [5*64-1:0] result_other;
  logic [2:0] result_level;
  logic [2:0] result_status;
  logic [1:0] result_change_class;
  logic result_evicted;

  // record outcomes and room
  logic top_written;
  logic top_missed;
  logic t5_written;
  logic t5_missed;
  logic t5_side;
  logic top_room;
  logic t5_room_one;
  logic t5_room_two;
  logic fd_room;
  logic output_busy;

  // book memories
  logic lo_read;
  logic bid_hi_read;
  logic ask_hi_read;
  logic [5:0] read_address;
  logic write_valid;
  logic bid_write;
  logic ask_write;
  logic [5:0] write_address;
  logic [255:0] write_lo;
  logic [255:0] write_hi;
  logic [255:0] bid_lo_word;
  logic [255:0] bid_hi_word;
  logic [255:0] ask_lo_word;
  logic [255:0] ask_hi_word;

  // reset, registered once
  // The port's budget leaves too little of the cycle for the issue stage's
  // slot logic behind it, so every user takes this register instead. The
  // shard acts on rst one edge later, which the top's credit count allows:
  // ingress sends no delta before the third edge after the core reset ends.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Keep the root gate open for any work in flight, for a bus transfer or a
  // resync pulse on this edge, and during reset so that gated flops see it.
  // The late inputs join last, and the nets are kept so that synthesis does
  // not fold them back into the tree.
  assign work_pending = queue_valid || update_valid || record_valid || write_valid
                     || output_busy || top_dirty_any || t5_dirty_any || top_pending || t5_pending;
  assign control_enable = reset || ord_top_resync || ord_t5_resync || work_pending;

  // dlt_valid arrives late, so it joins the enable in its own unit
  enable_join u_gate_enable (
    .early(control_enable),
    .late(dlt_valid),
    .mask(1'b1),
    .enable(gate_enable)
  );

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // queue on the free clock
  delta_queue u_delta_queue (
    .clk(clk),
    .rst(reset),
    .scan_mode(scan_mode),
    .dlt_valid(dlt_valid),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_marker(head_marker),
    .head_seq(head_seq),
    .head_price(head_price),
    .head_quantity(head_quantity),
    .head_instrument(head_instrument),
    .head_side(head_side),
    .head_action(head_action),
    .head_tag(head_tag),
    .head_seq_error(head_seq_error)
  );

  assign queue_pop = delta_start || marker_start;

  issue #(
    .COPIES(SELECT_COPIES)
  ) u_issue (
    .clk(gated_clk),
    .rst(reset),
    .head_valid(queue_valid),
    .head_marker(head_marker),
    .head_seq(head_seq),
    .head_price(head_price),
    .head_quantity(head_quantity),
    .head_instrument(head_instrument),
    .head_side(head_side),
    .head_action(head_action),
    .head_tag(head_tag),
    .head_seq_error(head_seq_error),
    .candidate_valid(candidate_valid),
    .candidate_instrument(candidate_instrument),
    .candidate_select(candidate_select),
    .candidate_top(candidate_top),
    .candidate_bid(candidate_bid),
    .candidate_ask(candidate_ask),
    .top_pending(top_pending),
    .t5_pending(t5_pending),
    .stamp_tag(stamp_tag),
    .stamp_seq(stamp_seq),
    .top_room(top_room),
    .t5_room_one(t5_room_one),
    .t5_room_two(t5_room_two),
    .fd_room(fd_room),
    .delta_start(delta_start),
    .marker_start(marker_start),
    .reread_start(reread_start),
    .serve_top(serve_top),
    .serve_bid(serve_bid),
    .serve_ask(serve_ask),
    .update_valid(update_valid),
    .update_delta(update_delta),
    .update_reread(update_reread),
    .update_serve_top(update_serve_top),
    .update_serve_bid(update_serve_bid),
    .update_serve_ask(update_serve_ask),
    .update_price(update_price),
    .update_quantity(update_quantity),
    .update_tag(update_tag),
    .update_side(update_side),
    .update_action(update_action),
    .own_from_bid(own_from_bid),
    .own_from_ask(own_from_ask),
    .own_from_forward(own_from_forward),
    .other_from_bid(other_from_bid),
    .other_from_ask(other_from_ask),
    .other_from_forward(other_from_forward),
    .record_valid(record_valid),
    .record_reread(record_reread),
    .record_seq(record_seq),
    .record_price(record_price),
    .record_quantity(record_quantity),
    .record_instrument(record_instrument),
    .record_side(record_side),
    .record_action(record_action),
    .record_tag(record_tag),
    .record_seq_error(record_seq_error),
    .record_serve_top(record_serve_top),
    .record_serve_bid(record_serve_bid),
    .record_serve_ask(record_serve_ask),
    .record_drop_top(record_drop_top),
    .record_drop_t5(record_drop_t5),
    .result_own(result_own),
    .lo_read(lo_read),
    .bid_hi_read(bid_hi_read),
    .ask_hi_read(ask_hi_read),
    .read_address(read_address),
    .write_valid(write_valid),
    .bid_write(bid_write),
    .ask_write(ask_write),
    .write_address(write_address),
    .write_lo(write_lo),
    .write_hi(write_hi)
  );

  // book memories
  book_sram u_bid_lo (
    .clk(gated_clk),
    .read_request(lo_read),
    .read_address(read_address),
    .write_request(bid_write),
    .write_address(write_address),
    .write_data(write_lo),
    .read_data(bid_lo_word)
  );

  book_sram u_bid_hi (
    .clk(gated_clk),
    .read_request(bid_hi_read),
    .read_address(read_address),
    .write_request(bid_write),
    .write_address(write_address),
    .write_data(write_hi),
    .read_data(bid_hi_word)
  );

  book_sram u_ask_lo (
    .clk(gated_clk),
    .read_request(lo_read),
    .read_address(read_address),
    .write_request(ask_write),
    .write_address(write_address),
    .write_data(write_lo),
    .read_data(ask_lo_word)
  );

  book_sram u_ask_hi (
    .clk(gated_clk),
    .read_request(ask_hi_read),
    .read_address(read_address),
    .write_request(ask_write),
    .write_address(write_address),
    .write_data(write_hi),
    .read_data(ask_hi_word)
  );

  level_update #(
    .COPIES(SELECT_COPIES)
  ) u_level_update (
    .clk(gated_clk),
    .load(update_delta || update_reread),
    .bid_lo_word(bid_lo_word),
    .bid_hi_word(bid_hi_word),
    .ask_lo_word(ask_lo_word),
    .ask_hi_word(ask_hi_word),
    .forward_lo_word(write_lo),
    .forward_hi_word(write_hi),
    .own_from_bid(own_from_bid),
    .own_from_ask(own_from_ask),
    .own_from_forward(own_from_forward),
    .other_from_bid(other_from_bid),
    .other_from_ask(other_from_ask),
    .other_from_forward(other_from_forward),
    .side(update_side),
    .action(update_action),
    .price(update_price),
    .quantity(update_quantity),
    .record_price(record_price),
    .record_quantity(record_quantity),
    .result_own(result_own),
    .result_other(result_other),
    .result_level(result_level),
    .result_status(result_status),
    .result_change_class(result_change_class),
    .result_evicted(result_evicted),
    .update_class_top(update_class_top),
    .update_class_five(update_class_five)
  );

  conflate u_conflate (
    .clk(gated_clk),
    .rst(reset),
    .delta_start(delta_start),
    .marker_start(marker_start),
    .start_marker(head_marker),
    .start_tag(head_tag),
    .start_seq(head_seq),
    .reread_start(reread_start),
    .serve_top(serve_top),
    .serve_bid(serve_bid),
    .serve_ask(serve_ask),
    .top_resync(ord_top_resync),
    .t5_resync(ord_t5_resync),
    .top_pending(top_pending),
    .t5_pending(t5_pending),
    .top_written(top_written),
    .top_missed(top_missed),
    .top_instrument(record_instrument),
    .t5_written(t5_written),
    .t5_missed(t5_missed),
    .t5_instrument(record_instrument),
    .t5_side(t5_side),
    .top_room(top_room),
    .t5_room(t5_room_one),
    .candidate_valid(candidate_valid),
    .candidate_instrument(candidate_instrument),
    .candidate_select(candidate_select),
    .candidate_top(candidate_top),
    .candidate_bid(candidate_bid),
    .candidate_ask(candidate_ask),
    .top_dirty_any(top_dirty_any),
    .t5_dirty_any(t5_dirty_any),
    .stamp_tag(stamp_tag),
    .stamp_seq(stamp_seq)
  );

  tier_out u_tier_out (
    .clk(gated_clk),
    .rst(reset),
    .record_valid(record_valid),
    .record_reread(record_reread),
    .record_seq(record_seq),
    .record_price(record_price),
    .record_quantity(record_quantity),
    .record_instrument(record_instrument),
    .record_side(record_side),
    .record_action(record_action),
    .record_tag(record_tag),
    .record_seq_error(record_seq_error),
    .record_serve_top(record_serve_top),
    .record_serve_bid(record_serve_bid),
    .record_serve_ask(record_serve_ask),
    .record_drop_top(record_drop_top),
    .record_drop_t5(record_drop_t5),
    .result_own(result_own[5*64-1:0]),
    .result_other(result_other),
    .result_level(result_level),
    .result_status(result_status),
    .result_change_class(result_change_class),
    .result_evicted(result_evicted),
    .update_delta(update_delta),
    .update_reread(update_reread),
    .update_serve_top(update_serve_top),
    .update_serve_bid(update_serve_bid),
    .update_serve_ask(update_serve_ask),
    .update_tag(update_tag),
    .update_class_top(update_class_top),
    .update_class_five(update_class_five),
    .top_pending(top_pending),
    .t5_pending(t5_pending),
    .top_dirty_any(top_dirty_any),
    .t5_dirty_any(t5_dirty_any),
    .stamp_tag(stamp_tag),
    .queue_valid(queue_valid),
    .queue_tag(head_tag),
    .dlt_valid(dlt_valid && !reset),
    .dlt_tag(dlt_tag),
    .top_written(top_written),
    .top_missed(top_missed),
    .t5_written(t5_written),
    .t5_missed(t5_missed),
    .t5_side(t5_side),
    .top_room(top_room),
    .t5_room_one(t5_room_one),
    .t5_room_two(t5_room_two),
    .fd_room(fd_room),
    .busy(output_busy),
    .top_valid(top_valid),
    .top_ready(top_ready),
    .top_data(top_data),
    .top_tag(top_tag),
    .t5_valid(t5_valid),
    .t5_ready(t5_ready),
    .t5_data(t5_data),
    .t5_tag(t5_tag),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_data(fd_data),
    .fd_tag(fd_tag),
    .ord_top_floor(ord_top_floor),
    .ord_top_floor_valid(ord_top_floor_valid),
    .ord_t5_floor(ord_t5_floor),
    .ord_t5_floor_valid(ord_t5_floor_valid),
    .ord_fd_floor(ord_fd_floor),
    .ord_fd_floor_valid(ord_fd_floor_valid),
    .ord_top_resync(ord_top_resync),
    .ord_t5_resync(ord_t5_resync)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
