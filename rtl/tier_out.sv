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
  input  logic update_serve_t5,
  input  logic [TAG_WIDTH-1:0] update_tag,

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
  logic [TOP_PAYLOAD-1:0] top_head;
  logic [T5_PAYLOAD-1:0] t5_head;
  logic [FD_PAYLOAD-1:0] fd_head;
  logic top_upcoming_valid;
  logic t5_upcoming_valid;
  logic fd_upcoming_valid;
  logic [TAG_WIDTH-1:0] top_upcoming_tag;
  logic [TAG_WIDTH-1:0] t5_upcoming_tag;
  logic [TAG_WIDTH-1:0] fd_upcoming_tag;

  logic top_record_pending;
  logic t5_record_pending;
  logic top_update_pending;
  logic t5_update_pending;
  logic top_stamp_pending;
  logic t5_stamp_pending;
  logic [TAG_WIDTH-1:0] top_floor_next;
  logic [TAG_WIDTH-1:0] t5_floor_next;
  logic [TAG_WIDTH-1:0] fd_floor_next;
  logic top_floor_found;
  logic t5_floor_found;
  logic fd_floor_found;
  (* keep *) logic [TAG_WIDTH-1:0] top_held_floor;
  (* keep *) logic [TAG_WIDTH-1:0] t5_held_floor;
  (* keep *) logic [TAG_WIDTH-1:0] fd_held_floor;
  (* keep *) logic top_held_found;
  (* keep *) logic t5_held_found;
  (* keep *) logic fd_held_found;

  // The ask side of a reread is written one edge after E4, while the record
  // stage still holds the reread.
  always_ff @(posedge clk) begin
    if (rst) begin
      ask_valid <= 1'b0;
    end else begin
      ask_valid <= record_valid && record_reread && record_serve_ask;
    end
  end

  // records this edge
  assign top_request = record_valid && (record_reread ? record_serve_top : result_change_class == CLASS_TOP);
  assign t5_now = record_valid && (record_reread ? record_serve_bid
                                                 : result_change_class == CLASS_TOP || result_change_class == CLASS_FIVE);
  assign t5_later = record_valid && record_reread && record_serve_ask;
  assign t5_request = t5_now || ask_valid;
  assign fd_request = record_valid && !record_reread;

  // drop while the tier resyncs
  assign top_drop = record_drop_top || top_pending;
  assign t5_drop = record_drop_t5 || t5_pending;

  // write or mark dirty
  assign top_write = top_request && !top_drop && top_count != COUNT_BITS'(TIER_DEPTH);
  assign t5_write = t5_request && !t5_drop && t5_count != COUNT_BITS'(TIER_DEPTH);
  assign top_written = top_write;
  assign top_missed = top_request && !top_drop && !top_write;
  assign t5_written = t5_write;
  assign t5_missed = t5_request && !t5_drop && !t5_write;
  assign t5_side = ask_valid || record_side;

  // room after the writes in flight
  always_comb begin
    int top_used;
    int t5_used;
    int fd_used;
    top_used = int'(top_count) + int'(top_request);
    t5_used = int'(t5_count) + int'(t5_now) + int'(t5_later) + int'(ask_valid);
    fd_used = int'(fd_count) + int'(fd_request);
    top_room = top_used < TIER_DEPTH;
    t5_room_one = t5_used < TIER_DEPTH;
    t5_room_two = t5_used + 1 < TIER_DEPTH;
    fd_room = fd_used < TIER_DEPTH;
  end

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
    .head_valid(top_valid),
    .head_data(top_head),
    .head_tag(top_tag),
    .head_ready(top_ready),
    .upcoming_valid(top_upcoming_valid),
    .upcoming_tag(top_upcoming_tag)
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
    .head_valid(t5_valid),
    .head_data(t5_head),
    .head_tag(t5_tag),
    .head_ready(t5_ready),
    .upcoming_valid(t5_upcoming_valid),
    .upcoming_tag(t5_upcoming_tag)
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
    .head_valid(fd_valid),
    .head_data(fd_head),
    .head_tag(fd_tag),
    .head_ready(fd_ready),
    .upcoming_valid(fd_upcoming_valid),
    .upcoming_tag(fd_upcoming_tag)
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
  // stays at or below every tag that can still leave.
  assign top_record_pending = top_request;
  assign t5_record_pending = t5_now || t5_later || ask_valid;
  assign top_update_pending = update_delta || (update_reread && update_serve_top);
  assign t5_update_pending = update_delta || (update_reread && update_serve_t5);
  assign top_stamp_pending = top_dirty_any && !top_pending;
  assign t5_stamp_pending = t5_dirty_any && !t5_pending;

  // oldest top source
  always_comb begin
    top_held_found = 1'b1;
    top_held_floor = '0;
    if (top_upcoming_valid) begin
      top_held_floor = top_upcoming_tag;
    end else if (top_record_pending) begin
      top_held_floor = record_tag;
    end else if (top_update_pending) begin
      top_held_floor = update_tag;
    end else if (top_stamp_pending) begin
      top_held_floor = stamp_tag;
    end else if (queue_valid) begin
      top_held_floor = queue_tag;
    end else begin
      top_held_found = 1'b0;
    end
  end

  // take the delta arriving now last, since dlt_valid comes late from the top
  assign top_floor_found = top_held_found || dlt_valid;
  assign top_floor_next = top_held_found ? top_held_floor : dlt_tag & {TAG_WIDTH{dlt_valid}};

  // oldest top-five source
  always_comb begin
    t5_held_found = 1'b1;
    t5_held_floor = '0;
    if (t5_upcoming_valid) begin
      t5_held_floor = t5_upcoming_tag;
    end else if (t5_record_pending) begin
      t5_held_floor = record_tag;
    end else if (t5_update_pending) begin
      t5_held_floor = update_tag;
    end else if (t5_stamp_pending) begin
      t5_held_floor = stamp_tag;
    end else if (queue_valid) begin
      t5_held_floor = queue_tag;
    end else begin
      t5_held_found = 1'b0;
    end
  end

  assign t5_floor_found = t5_held_found || dlt_valid;
  assign t5_floor_next = t5_held_found ? t5_held_floor : dlt_tag & {TAG_WIDTH{dlt_valid}};

  // oldest full-depth source
  always_comb begin
    fd_held_found = 1'b1;
    fd_held_floor = '0;
    if (fd_upcoming_valid) begin
      fd_held_floor = fd_upcoming_tag;
    end else if (fd_request) begin
      fd_held_floor = record_tag;
    end else if (update_delta) begin
      fd_held_floor = update_tag;
    end else if (queue_valid) begin
      fd_held_floor = queue_tag;
    end else begin
      fd_held_found = 1'b0;
    end
  end

  assign fd_floor_found = fd_held_found || dlt_valid;
  assign fd_floor_next = fd_held_found ? fd_held_floor : dlt_tag & {TAG_WIDTH{dlt_valid}};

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
      ord_top_floor <= top_floor_next;
      ord_top_floor_valid <= top_floor_found;
      ord_t5_floor <= t5_floor_next;
      ord_t5_floor_valid <= t5_floor_found;
      ord_fd_floor <= fd_floor_next;
      ord_fd_floor_valid <= fd_floor_found;
    end
  end

  assign busy = top_count != '0 || t5_count != '0 || fd_count != '0 || ask_valid
             || ord_top_floor_valid || ord_t5_floor_valid || ord_fd_floor_valid;

endmodule
