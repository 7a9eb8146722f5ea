// Shard floor testbench

`timescale 1ns/1ps

module shard_floor_tb;
  import dragontail_pkg::*;

  // tiers
  localparam int TOP = 0;
  localparam int FIVE = 1;
  localparam int FULL = 2;

  localparam int RESET_CYCLES = 6;
  localparam int HISTORY = 65536;
  localparam int MAX_FAILURES = 5;
  localparam int WATCHDOG_EDGES = 40000;

  // Tags start just below the wrap, so every comparison goes by distance
  // behind the newest tag.
  localparam logic [TAG_WIDTH-1:0] FIRST_TAG = 16'hFFE0;

  // shard ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dlt_valid = 1'b0;
  logic [DELTA_BITS-1:0] dlt_data = '0;
  logic [TAG_WIDTH-1:0] dlt_tag = '0;
  logic dlt_seq_error = 1'b0;
  logic [1:0] dlt_marker = 2'b00;
  logic dlt_credit;
  logic top_valid;
  logic top_ready = 1'b1;
  logic [TOP_BITS-1:0] top_data;
  logic [TAG_WIDTH-1:0] top_tag;
  logic t5_valid;
  logic t5_ready = 1'b1;
  logic [T5_BITS-1:0] t5_data;
  logic [TAG_WIDTH-1:0] t5_tag;
  logic fd_valid;
  logic fd_ready = 1'b1;
  logic [FD_BITS-1:0] fd_data;
  logic [TAG_WIDTH-1:0] fd_tag;
  logic [TAG_WIDTH-1:0] ord_top_floor;
  logic ord_top_floor_valid;
  logic [TAG_WIDTH-1:0] ord_t5_floor;
  logic ord_t5_floor_valid;
  logic [TAG_WIDTH-1:0] ord_fd_floor;
  logic ord_fd_floor_valid;
  logic ord_top_resync = 1'b0;
  logic ord_t5_resync = 1'b0;
  logic [SHARD_CHAINS-1:0] scan_out;

  shard dut (
    .clk(clk),
    .rst(rst),
    .dlt_valid(dlt_valid),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit),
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
    .ord_t5_resync(ord_t5_resync),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // deltas the shard has taken and not yet sent on the full-depth feed
  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    logic [FD_BITS-1:0] record;
    int taken;
  } delta_entry;

  delta_entry outstanding[$];

  // bench state
  int edge_count = 0;
  int failures = 0;
  int credits = 0;
  logic [TAG_WIDTH-1:0] next_tag = FIRST_TAG;
  logic [TAG_WIDTH-1:0] newest_tag = FIRST_TAG;
  logic [31:0] next_seq = 32'd1000;
  logic [31:0] last_seq = 32'd0;
  logic [2:0] rst_history = 3'b111;
  int rst_high_edges = 0;
  bit reset_acted = 1'b0;
  bit quiet = 1'b0;
  bit toggling = 1'b0;

  // book model, level 0 of each side only
  logic [31:0] book_price[2][BOOKS];
  logic [31:0] book_quantity[2][BOOKS];

  // expected ordinary records by tag
  logic [TOP_BITS-1:0] top_expected[logic [TAG_WIDTH-1:0]];
  logic [T5_BITS-1:0] t5_expected[logic [TAG_WIDTH-1:0]];
  int take_edge[logic [TAG_WIDTH-1:0]];

  // floor history by edge
  logic floor_valid_history[3][HISTORY];
  logic [TAG_WIDTH-1:0] floor_history[3][HISTORY];

  // resync state per shallow tier
  int pulse_edge[2] = '{-100, -100};
  bit resync_pending[2] = '{1'b0, 1'b0};
  bit marker_seen[2] = '{1'b0, 1'b0};
  logic [TAG_WIDTH-1:0] marker_tag[2];
  logic [31:0] marker_seq[2];
  int republished[2] = '{0, 0};
  bit republish_seen[2][BOOKS * 2];
  logic [TAG_WIDTH-1:0] last_leave_tag[3];
  bit last_leave_known[3] = '{1'b0, 1'b0, 1'b0};

  // top republishes outside a resync, each expected in its place
  typedef struct {
    int book;
    logic [TAG_WIDTH-1:0] tag;
    logic [TOP_BITS-1:0] data;
  } republish_entry;

  bit conflating = 1'b0;
  republish_entry conflated_expected[$];
  int conflated_count = 0;

  // books and sides republished per shallow tier, in order
  int republish_order[2][$];

  // full-depth floor held to the oldest delta in the shard
  bit exact_fd_floor = 1'b0;

  // previous samples for the handshake rule
  logic previous_valid[3];
  logic previous_ready[3];
  logic [TOP_BITS-1:0] previous_top_data;
  logic [T5_BITS-1:0] previous_t5_data;
  logic [FD_BITS-1:0] previous_fd_data;
  logic [TAG_WIDTH-1:0] previous_tag[3];

  function automatic string tier_name(input int tier);
    case (tier)
      TOP: return "top";
      FIVE: return "top-five";
      default: return "full-depth";
    endcase
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("[%0d] error: %s", edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endtask

  // a is older than b, by distance behind the newest tag
  function automatic bit older(input logic [TAG_WIDTH-1:0] a, input logic [TAG_WIDTH-1:0] b);
    return TAG_WIDTH'(newest_tag - a) > TAG_WIDTH'(newest_tag - b);
  endfunction

  function automatic logic [TOP_BITS-1:0] top_record(input int book, input logic [31:0] seq, input logic republish);
    logic [TOP_BITS-1:0] record;
    record = '0;
    record[31:0] = seq;
    record[40:32] = {6'(book), 3'b000};
    record[41] = republish;
    record[42] = book_quantity[0][book] != 0;
    record[43] = book_quantity[1][book] != 0;
    record[95:64] = book_price[0][book];
    record[127:96] = book_quantity[0][book];
    record[159:128] = book_price[1][book];
    record[191:160] = book_quantity[1][book];
    return record;
  endfunction

  function automatic logic [T5_BITS-1:0] t5_record(input int book, input int side, input logic [31:0] seq,
                                                   input logic republish);
    logic [T5_BITS-1:0] record;
    record = '0;
    record[31:0] = seq;
    record[40:32] = {6'(book), 3'b000};
    record[41] = 1'(side);
    record[42] = republish;
    record[95:64] = book_price[side][book];
    record[127:96] = book_quantity[side][book];
    return record;
  endfunction

  // clear the bench's view of the shard
  task automatic forget_shard();
    outstanding.delete();
    top_expected.delete();
    t5_expected.delete();
    take_edge.delete();
    for (int side = 0; side < 2; side++) begin
      for (int book = 0; book < BOOKS; book++) begin
        book_price[side][book] = '0;
        book_quantity[side][book] = '0;
      end
    end
    for (int tier = 0; tier < 2; tier++) begin
      resync_pending[tier] = 1'b0;
      marker_seen[tier] = 1'b0;
    end
    for (int tier = 0; tier < 3; tier++) begin
      last_leave_known[tier] = 1'b0;
    end
  endtask

  // floor of a tier must stay valid and not newer than tag over the edges
  task automatic check_floor_span(input int tier, input logic [TAG_WIDTH-1:0] tag, input int first, input int last);
    for (int sample = first; sample <= last; sample++) begin
      if (!floor_valid_history[tier][sample % HISTORY]) begin
        fail($sformatf("%s record tag %h left at edge %0d, but the floor was not valid at edge %0d",
                       tier_name(tier), tag, last, sample));
        return;
      end
      if (older(tag, floor_history[tier][sample % HISTORY])) begin
        fail($sformatf("%s record tag %h left at edge %0d, but the floor showed the newer tag %h at edge %0d",
                       tier_name(tier), tag, last, floor_history[tier][sample % HISTORY], sample));
        return;
      end
    end
  endtask

  // check a top republish against the next one expected
  task automatic check_conflated(input logic [TAG_WIDTH-1:0] tag, input int book, input logic [TOP_BITS-1:0] data);
    republish_entry want;

    conflated_count++;
    if (conflated_expected.size() == 0) begin
      fail($sformatf("top republish %0d of book %0d, more than expected", conflated_count, book));
      return;
    end
    want = conflated_expected.pop_front();
    if (book != want.book) begin
      fail($sformatf("top republish %0d is of book %0d, expected book %0d next in round-robin order",
                     conflated_count, book, want.book));
      return;
    end
    if (tag != want.tag || data != want.data) begin
      fail($sformatf("top republish of book %0d shows tag %h data %h, expected tag %h data %h", book, tag, data,
                     want.tag, want.data));
    end
  endtask

  // check a record that leaves on a shallow tier
  task automatic check_shallow_leave(input int tier, input logic [TAG_WIDTH-1:0] tag, input logic republish,
                                     input int book, input int side, input logic [T5_BITS-1:0] data);
    logic [T5_BITS-1:0] expected;
    int slot;

    // order of the feed
    if (last_leave_known[tier] && older(tag, last_leave_tag[tier])) begin
      fail($sformatf("%s record tag %h left after tag %h", tier_name(tier), tag, last_leave_tag[tier]));
    end
    last_leave_tag[tier] = tag;
    last_leave_known[tier] = 1'b1;

    // nothing of the tier leaves between the drop and the marker
    if (resync_pending[tier] && !marker_seen[tier] && edge_count >= pulse_edge[tier] + 2) begin
      fail($sformatf("%s record tag %h left after the tier's resync and before its marker", tier_name(tier), tag));
      return;
    end
    if (resync_pending[tier] && marker_seen[tier] && older(tag, marker_tag[tier])) begin
      fail($sformatf("%s record tag %h left after the resync with a stamp older than the marker's %h",
                     tier_name(tier), tag, marker_tag[tier]));
      return;
    end

    // republish of a conflated top book
    if (republish && conflating && tier == TOP) begin
      check_conflated(tag, book, TOP_BITS'(data));
      return;
    end

    // republish after a marker
    if (republish) begin
      if (!(resync_pending[tier] && marker_seen[tier])) begin
        fail($sformatf("%s republish of book %0d with no dirty mark behind it", tier_name(tier), book));
        return;
      end
      if (tag != marker_tag[tier] || data[31:0] != marker_seq[tier]) begin
        fail($sformatf("%s republish of book %0d carries tag %h sequence %0d, the marker has tag %h sequence %0d",
                       tier_name(tier), book, tag, data[31:0], marker_tag[tier], marker_seq[tier]));
      end
      expected = tier == TOP ? T5_BITS'(top_record(book, marker_seq[tier], 1'b1))
                             : t5_record(book, side, marker_seq[tier], 1'b1);
      if (data != expected) begin
        fail($sformatf("%s republish of book %0d side %0d shows %h, expected %h",
                       tier_name(tier), book, side, data, expected));
      end
      slot = tier == TOP ? book : book * 2 + side;
      if (republish_seen[tier][slot]) begin
        fail($sformatf("%s republish of book %0d side %0d came twice", tier_name(tier), book, side));
      end
      republish_seen[tier][slot] = 1'b1;
      republished[tier]++;
      republish_order[tier].push_back(slot);
      return;
    end

    // ordinary record
    if (tier == TOP ? !top_expected.exists(tag) : !t5_expected.exists(tag)) begin
      fail($sformatf("%s record with tag %h matches no delta that gives one", tier_name(tier), tag));
      return;
    end
    if (tier == TOP) begin
      expected = T5_BITS'(top_expected[tag]);
    end else begin
      expected = t5_expected[tag];
    end
    if (data != expected) begin
      fail($sformatf("%s record tag %h shows %h, expected %h", tier_name(tier), tag, data, expected));
    end
    check_floor_span(tier, tag, take_edge[tag] + 1, edge_count);
    if (tier == TOP) begin
      top_expected.delete(tag);
    end else begin
      t5_expected.delete(tag);
    end
  endtask

  // monitor, on the values before each edge
  always @(posedge clk) begin
    logic floor_valid[3];
    logic [TAG_WIDTH-1:0] floor[3];
    logic tier_valid[3];
    logic tier_ready[3];
    logic [TAG_WIDTH-1:0] tier_tag[3];
    logic resync[2];
    bit judge;
    delta_entry entry;

    edge_count++;
    floor_valid = '{ord_top_floor_valid, ord_t5_floor_valid, ord_fd_floor_valid};
    floor = '{ord_top_floor, ord_t5_floor, ord_fd_floor};
    tier_valid = '{top_valid, t5_valid, fd_valid};
    tier_ready = '{top_ready, t5_ready, fd_ready};
    tier_tag = '{top_tag, t5_tag, fd_tag};
    resync = '{ord_top_resync, ord_t5_resync};

    // follow the reset
    rst_history = {rst_history[1:0], rst};
    if (rst) begin
      rst_high_edges++;
      if (rst_high_edges == 1) begin
        reset_acted = 1'b0;
        quiet = 1'b0;
        forget_shard();
      end
      if (rst_high_edges >= 3) begin
        reset_acted = 1'b1;
        quiet = 1'b1;
      end
    end else begin
      if (rst_high_edges > 0) credits = QUEUE_DEPTH;
      rst_high_edges = 0;
    end
    judge = reset_acted && rst_history == 3'b000;

    // keep the floors
    for (int tier = 0; tier < 3; tier++) begin
      floor_valid_history[tier][edge_count % HISTORY] = floor_valid[tier];
      floor_history[tier][edge_count % HISTORY] = floor[tier];
    end

    // The full-depth floor shows the oldest delta still in the shard, or is
    // not valid with none. A marker would show too, so no case sends one
    // while this is checked.
    if (judge && exact_fd_floor) begin
      if (outstanding.size() == 0 && floor_valid[FULL]) begin
        fail($sformatf("full-depth floor valid with tag %h and no delta in the shard", floor[FULL]));
      end
      if (outstanding.size() != 0 && !floor_valid[FULL]) begin
        fail($sformatf("full-depth floor not valid, the oldest delta in the shard has tag %h", outstanding[0].tag));
      end
      if (outstanding.size() != 0 && floor_valid[FULL] && floor[FULL] != outstanding[0].tag) begin
        fail($sformatf("full-depth floor shows tag %h, the oldest delta in the shard has tag %h", floor[FULL],
                       outstanding[0].tag));
      end
    end

    // reset has acted and no delta taken since
    if (quiet) begin
      for (int tier = 0; tier < 3; tier++) begin
        if (floor_valid[tier]) begin
          fail($sformatf("%s floor valid after the reset acted and before any delta", tier_name(tier)));
        end
        if (tier_valid[tier]) begin
          fail($sformatf("%s valid after the reset acted and before any delta", tier_name(tier)));
        end
      end
    end

    // a held record keeps its valid, data and tag until the transfer
    if (judge) begin
      for (int tier = 0; tier < 3; tier++) begin
        if (previous_valid[tier] && !previous_ready[tier] && !(tier < 2 && pulse_edge[tier] == edge_count - 1)) begin
          if (!tier_valid[tier] || tier_tag[tier] != previous_tag[tier]
              || (tier == TOP && top_data != previous_top_data)
              || (tier == FIVE && t5_data != previous_t5_data)
              || (tier == FULL && fd_data != previous_fd_data)) begin
            fail($sformatf("%s record tag %h changed or withdrew before its transfer", tier_name(tier),
                           previous_tag[tier]));
          end
        end
      end
    end
    previous_valid = tier_valid;
    previous_ready = tier_ready;
    previous_tag = tier_tag;
    previous_top_data = top_data;
    previous_t5_data = t5_data;
    previous_fd_data = fd_data;

    // a held record is covered by its floor
    if (judge) begin
      for (int tier = 0; tier < 3; tier++) begin
        if (tier_valid[tier] && (!floor_valid[tier] || older(tier_tag[tier], floor[tier]))) begin
          fail($sformatf("%s record tag %h held, floor %s %h", tier_name(tier), tier_tag[tier],
                         floor_valid[tier] ? "valid" : "not valid", floor[tier]));
        end
      end
    end

    // while a resync is pending, the floor shows only deltas in the queue or pipeline
    for (int tier = 0; tier < 2; tier++) begin
      if (judge && resync_pending[tier] && !marker_seen[tier] && edge_count >= pulse_edge[tier] + 2) begin
        if (tier_valid[tier]) begin
          fail($sformatf("%s valid after the tier's resync and before its marker", tier_name(tier)));
        end
        if (floor_valid[tier] && outstanding.size() == 0) begin
          fail($sformatf("%s floor valid with tag %h while its resync is pending and no delta is in the shard",
                         tier_name(tier), floor[tier]));
        end
        if (floor_valid[tier] && outstanding.size() != 0 && older(floor[tier], outstanding[0].tag)) begin
          fail($sformatf("%s floor shows tag %h while its resync is pending, older than any delta in the shard (%h)",
                         tier_name(tier), floor[tier], outstanding[0].tag));
        end
      end
    end

    // credits
    if (judge && dlt_credit) begin
      credits++;
      if (credits > QUEUE_DEPTH) fail($sformatf("%0d credits, more than the queue's %0d", credits, QUEUE_DEPTH));
    end

    // resync pulses
    for (int tier = 0; tier < 2; tier++) begin
      if (judge && resync[tier]) begin
        pulse_edge[tier] = edge_count;
        resync_pending[tier] = 1'b1;
        marker_seen[tier] = 1'b0;
        republished[tier] = 0;
        for (int slot = 0; slot < BOOKS * 2; slot++) republish_seen[tier][slot] = 1'b0;
      end
    end

    // full-depth transfers
    if (judge && fd_valid && fd_ready) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("full-depth record tag %h with no delta outstanding", fd_tag));
      end else begin
        entry = outstanding.pop_front();
        if (fd_tag != entry.tag || fd_data != entry.record) begin
          fail($sformatf("full-depth record tag %h data %h, expected tag %h data %h", fd_tag, fd_data, entry.tag,
                         entry.record));
        end
        check_floor_span(FULL, fd_tag, entry.taken + 1, edge_count);
      end
    end

    // top and top-five transfers
    if (judge && top_valid && top_ready) begin
      check_shallow_leave(TOP, top_tag, top_data[41], int'(top_data[40:35]), 0, T5_BITS'(top_data));
    end
    if (judge && t5_valid && t5_ready) begin
      check_shallow_leave(FIVE, t5_tag, t5_data[42], int'(t5_data[40:35]), int'(t5_data[41]), t5_data);
    end

    // deltas and markers taken
    if (dlt_valid && !rst) begin
      quiet = 1'b0;
      newest_tag = dlt_tag;
      if (dlt_marker != 2'b00) begin
        for (int tier = 0; tier < 2; tier++) begin
          if (dlt_marker[tier]) begin
            marker_seen[tier] = 1'b1;
            marker_tag[tier] = dlt_tag;
            marker_seq[tier] = dlt_data[31:0];
          end
        end
      end else begin
        int book;
        int side;
        book = int'(dlt_data[104:99]);
        side = int'(dlt_data[112]);
        book_price[side][book] = dlt_data[63:32];
        book_quantity[side][book] = dlt_data[95:64];
        entry.tag = dlt_tag;
        entry.taken = edge_count;
        entry.record = '0;
        entry.record[104:0] = {6'(book), 3'b000, dlt_data[95:0]};
        entry.record[114:112] = dlt_data[114:112];
        entry.record[116:115] = CLASS_TOP;
        outstanding.push_back(entry);
        top_expected[dlt_tag] = top_record(book, dlt_data[31:0], 1'b0);
        t5_expected[dlt_tag] = t5_record(book, side, dlt_data[31:0], 1'b0);
        take_edge[dlt_tag] = edge_count;
      end
    end

    if (edge_count > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog after %0d edges", WATCHDOG_EDGES));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Toggle every ready at random while asked, low for one to three edges and
  // then high for three or four. A shard gives at most one record per tier
  // every two edges, so the buffers hold a few records and drain while they
  // fill, and no record is conflated.
  bit ready_level[3] = '{1'b1, 1'b1, 1'b1};
  int ready_run[3] = '{0, 0, 0};

  always @(negedge clk) begin
    if (toggling) begin
      for (int tier = 0; tier < 3; tier++) begin
        if (ready_run[tier] > 1) begin
          ready_run[tier]--;
        end else begin
          ready_level[tier] = !ready_level[tier];
          ready_run[tier] = ready_level[tier] ? 3 + $urandom_range(1) : 1 + $urandom_range(2);
        end
      end
      top_ready = ready_level[TOP];
      t5_ready = ready_level[FIVE];
      fd_ready = ready_level[FULL];
    end
  end

  // drive one delta against a credit
  task automatic send_delta(input int book, input int side, input logic [1:0] action, input logic [31:0] price,
                            input logic [31:0] quantity);
    @(negedge clk);
    while (credits == 0) @(negedge clk);
    credits--;
    next_seq = next_seq + 32'd3;
    last_seq = next_seq;
    dlt_valid = 1'b1;
    dlt_data = '0;
    dlt_data[31:0] = next_seq;
    dlt_data[63:32] = price;
    dlt_data[95:64] = quantity;
    dlt_data[104:96] = {6'(book), 3'd5};
    dlt_data[112] = 1'(side);
    dlt_data[114:113] = action;
    dlt_tag = next_tag;
    dlt_marker = 2'b00;
    next_tag = next_tag + 16'd2;
    @(negedge clk);
    dlt_valid = 1'b0;
  endtask

  // drive a resync marker, which carries the latest sequence
  task automatic send_marker(input logic [1:0] tiers);
    @(negedge clk);
    while (credits == 0) @(negedge clk);
    credits--;
    dlt_valid = 1'b1;
    dlt_data = '0;
    dlt_data[31:0] = last_seq;
    dlt_tag = next_tag;
    dlt_marker = tiers;
    next_tag = next_tag + 16'd1;
    @(negedge clk);
    dlt_valid = 1'b0;
    dlt_marker = 2'b00;
  endtask

  task automatic pulse_resync(input int tier);
    @(negedge clk);
    if (tier == TOP) ord_top_resync = 1'b1;
    else ord_t5_resync = 1'b1;
    @(negedge clk);
    ord_top_resync = 1'b0;
    ord_t5_resync = 1'b0;
  endtask

  // wait until every delta has left on the full-depth feed, then a little more
  task automatic wait_idle(input string where);
    int waited;
    waited = 0;
    while (outstanding.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: %0d deltas never left on the full-depth feed", where, outstanding.size()));
        return;
      end
    end
    repeat (12) @(negedge clk);
    if (credits != QUEUE_DEPTH) fail($sformatf("%s: %0d credits back when idle, expected %0d", where, credits,
                                               QUEUE_DEPTH));
  endtask

  // wait for the republish of every book after a marker
  task automatic wait_republish(input int tier);
    int expected;
    int waited;
    expected = tier == TOP ? BOOKS : BOOKS * 2;
    waited = 0;
    while (republished[tier] < expected && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    if (republished[tier] != expected) begin
      fail($sformatf("%s: %0d books republished after the marker, expected %0d", tier_name(tier),
                     republished[tier], expected));
    end
    $display("[%0d] %s: %0d books republished with the marker's stamp in %0d cycles", edge_count, tier_name(tier),
             republished[tier], waited);
  endtask

  // fill one tier while it stalls, then resync it
  task automatic resync_tier(input int tier, input int first_book, input int side, input int other_book);
    int stalled_head;

    $display("[%0d] %s stalled, %0d deltas of class 3", edge_count, tier_name(tier), 12);
    if (tier == TOP) top_ready = 1'b0;
    else t5_ready = 1'b0;
    for (int index = 0; index < 12; index++) begin
      send_delta(first_book + index, side, ACTION_ADD, 32'd1000 + 32'(index * 10), 32'd50 + 32'(index));
    end
    wait_idle("stall");

    // the oldest held record sets the floor
    stalled_head = tier == TOP ? top_tag : t5_tag;
    if (!(tier == TOP ? top_valid : t5_valid)) begin
      fail($sformatf("%s holds no record while it stalls", tier_name(tier)));
    end
    if ((tier == TOP ? ord_top_floor_valid : ord_t5_floor_valid) == 1'b0
        || (tier == TOP ? ord_top_floor : ord_t5_floor) != TAG_WIDTH'(stalled_head)) begin
      fail($sformatf("%s floor is %h (valid %0d) with the shard idle, the oldest held record has tag %h",
                     tier_name(tier), tier == TOP ? ord_top_floor : ord_t5_floor,
                     tier == TOP ? ord_top_floor_valid : ord_t5_floor_valid, stalled_head));
    end

    // drop, then deltas before the marker
    $display("[%0d] %s resync with records held and marks set", edge_count, tier_name(tier));
    pulse_resync(tier);
    repeat (3) @(negedge clk);
    if (tier == TOP) top_ready = 1'b1;
    else t5_ready = 1'b1;
    repeat (12) @(negedge clk);
    send_delta(first_book, side, ACTION_CHANGE, 32'd1000, 32'd77);
    send_delta(other_book, 1 - side, ACTION_ADD, 32'd3000, 32'd9);
    wait_idle("resync");
    repeat (20) @(negedge clk);

    // marker, then every book once with its stamp
    $display("[%0d] %s marker", edge_count, tier_name(tier));
    send_marker(tier == TOP ? 2'b01 : 2'b10);
    wait_republish(tier);
    resync_pending[tier] = 1'b0;
    marker_seen[tier] = 1'b0;
  endtask

  // floors when nothing is left
  task automatic check_floors_low(input string where);
    if (ord_top_floor_valid || ord_t5_floor_valid || ord_fd_floor_valid) begin
      fail($sformatf("%s: floors valid %0d %0d %0d with nothing left in the shard", where, ord_top_floor_valid,
                     ord_t5_floor_valid, ord_fd_floor_valid));
    end
  endtask

  task automatic hold_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
  endtask

  // Check that the first republish of each book came in round-robin order
  // from wherever the scan stood. A top-five reread may serve one side and
  // leave the other for the next round, so later ones are not judged.
  task automatic check_round_robin(input int tier, input string where);
    bit listed[int];
    int order[$];
    int descents;

    foreach (republish_order[tier][index]) begin
      int book = tier == TOP ? republish_order[tier][index] : republish_order[tier][index] / 2;
      if (listed.exists(book)) continue;
      listed[book] = 1'b1;
      order.push_back(book);
    end
    descents = 0;
    for (int index = 1; index < order.size(); index++) begin
      if (order[index] < order[index - 1]) descents++;
    end
    if (order.size() != BOOKS || descents > 1 || (descents == 1 && order[order.size() - 1] >= order[0])) begin
      fail($sformatf("%s: %0d books republished on the %s tier, not in round-robin order", where, order.size(),
                     tier_name(tier)));
      $display("[%0d] %s: order%s", edge_count, where, book_names(order));
    end
  endtask

  function automatic string book_names(input int books[$]);
    string names;
    names = "";
    foreach (books[index]) names = {names, $sformatf(" %0d", books[index])};
    return names;
  endfunction

  // expect a top republish of the book as it stands, with the last stamp
  function automatic void expect_republish(input int book);
    republish_entry want;
    want.book = book;
    want.tag = next_tag - 16'd2;
    want.data = top_record(book, last_seq, 1'b1);
    conflated_expected.push_back(want);
  endfunction

  // Free one top place at a time while every book is dirty on the top tier.
  // Each place takes one reread, and a delta that meets the full buffer then
  // marks the book again. After a reset the scan starts at book 0, so the
  // rereads must take the books in order, and a book just reread must wait
  // for all the others.
  task automatic round_robin_rereads();
    $display("[%0d] reset, then the top feed stalled with every book dirty", edge_count);
    hold_reset();
    repeat (4) @(negedge clk);
    exact_fd_floor = 1'b1;
    conflating = 1'b1;
    conflated_expected.delete();
    conflated_count = 0;
    top_ready = 1'b0;

    // Fill the top buffer from a few ask sides, then mark every book. The
    // full-depth feed stalls while the first record enters its empty buffer.
    fd_ready = 1'b0;
    for (int book = 0; book < TIER_DEPTH; book++) begin
      send_delta(book, 1, ACTION_ADD, 32'd900 + 32'(book), 32'd60 + 32'(book));
    end
    repeat (4) @(negedge clk);
    fd_ready = 1'b1;
    wait_idle("top buffer filled");
    for (int book = 0; book < BOOKS; book++) begin
      send_delta(book, 0, ACTION_ADD, 32'd1000 + 32'(book), 32'd10 + 32'(book));
      top_expected.delete(next_tag - 16'd2);
    end
    wait_idle("every book marked");

    // one place at a time, with the book marked again behind its reread
    $display("[%0d] one top place freed for each book, which a delta then marks again", edge_count);
    for (int step = 0; step < BOOKS; step++) begin
      expect_republish(step);
      @(negedge clk);
      top_ready = 1'b1;
      @(negedge clk);
      top_ready = 1'b0;
      repeat (8) @(negedge clk);
      fd_ready = 1'b0;
      send_delta(step, 0, ACTION_CHANGE, 32'd1000 + 32'(step), 32'd30 + 32'(step));
      top_expected.delete(next_tag - 16'd2);
      repeat (6) @(negedge clk);
      fd_ready = 1'b1;
      wait_idle("book marked again");
    end

    // every book again, in order from book 0
    for (int book = 0; book < BOOKS; book++) expect_republish(book);
    $display("[%0d] top feed freed", edge_count);
    top_ready = 1'b1;
    for (int waited = 0; waited < 1000 && conflated_expected.size() != 0; waited++) @(negedge clk);
    repeat (20) @(negedge clk);
    if (conflated_count != 2 * BOOKS) begin
      fail($sformatf("round robin: %0d top republishes, expected %0d", conflated_count, 2 * BOOKS));
    end
    check_floors_low("round robin");
    if (top_expected.size() != 0 || t5_expected.size() != 0) begin
      fail($sformatf("round robin: %0d top and %0d top-five records never left", top_expected.size(),
                     t5_expected.size()));
    end
    conflating = 1'b0;
    exact_fd_floor = 1'b0;
    conflated_expected.delete();
  endtask

  // Let the top-five feed take a few records at a time while a marker's
  // republish fills its buffer, and expect the books in round-robin order.
  task automatic five_room_rereads(input int pulse);
    $display("[%0d] top-five feed stalled through a resync, then %0d records at a time", edge_count, pulse);
    t5_ready = 1'b0;
    pulse_resync(FIVE);
    repeat (12) @(negedge clk);
    republish_order[FIVE].delete();
    send_marker(2'b10);
    repeat (40) @(negedge clk);
    for (int round = 0; round < 4; round++) begin
      @(negedge clk);
      t5_ready = 1'b1;
      repeat (pulse) @(negedge clk);
      t5_ready = 1'b0;
      repeat (30) @(negedge clk);
    end
    t5_ready = 1'b1;
    wait_republish(FIVE);
    resync_pending[FIVE] = 1'b0;
    marker_seen[FIVE] = 1'b0;
    check_round_robin(FIVE, "top-five room");
  endtask

  // A top-five drop on the edge after a place frees in the top-five buffer, while the top buffer is full. The
  // candidate that the free place chose may not take a read slot, since neither tier can be served, so the top
  // rereads still start at book 0 once the top feed is freed.
  task automatic drop_after_room();
    $display("[%0d] reset, both shallow feeds stalled with books 0 to 7 dirty", edge_count);
    hold_reset();
    repeat (4) @(negedge clk);
    conflating = 1'b1;
    conflated_expected.delete();
    conflated_count = 0;
    top_ready = 1'b0;
    t5_ready = 1'b0;
    for (int book = 0; book < TIER_DEPTH; book++) begin
      send_delta(40 + book, 0, ACTION_ADD, 32'd1200 + 32'(book), 32'd8 + 32'(book));
    end
    for (int book = 0; book < 8; book++) begin
      send_delta(book, 0, ACTION_ADD, 32'd1300 + 32'(book), 32'd20 + 32'(book));
      top_expected.delete(next_tag - 16'd2);
      t5_expected.delete(next_tag - 16'd2);
    end
    wait_idle("books marked");

    // one top-five place, then the drop on the next edge
    $display("[%0d] one top-five place freed, and the top-five tier dropped on the next edge", edge_count);
    @(negedge clk);
    t5_ready = 1'b1;
    @(negedge clk);
    t5_ready = 1'b0;
    ord_t5_resync = 1'b1;
    @(negedge clk);
    ord_t5_resync = 1'b0;
    repeat (20) @(negedge clk);

    // the top rereads from book 0, then the marker and every top-five book
    for (int book = 0; book < 8; book++) expect_republish(book);
    $display("[%0d] top feed freed", edge_count);
    top_ready = 1'b1;
    for (int waited = 0; waited < 500 && conflated_expected.size() != 0; waited++) @(negedge clk);
    repeat (20) @(negedge clk);
    if (conflated_count != 8) fail($sformatf("drop after room: %0d top republishes, expected 8", conflated_count));
    conflating = 1'b0;
    conflated_expected.delete();
    send_marker(2'b10);
    t5_ready = 1'b1;
    wait_republish(FIVE);
    resync_pending[FIVE] = 1'b0;
    marker_seen[FIVE] = 1'b0;
    wait_idle("drop after room");
    check_floors_low("drop after room");
  endtask

  initial begin
    for (int tier = 0; tier < 3; tier++) previous_valid[tier] = 1'b0;
    forget_shard();
    $display("shard_floor_tb: clk period %0.3f ns", period_ns);

    // power-up reset, first delta on the second edge after it falls
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    $display("[%0d] reset released", edge_count);
    send_delta(3, 0, ACTION_ADD, 32'd500, 32'd5);
    wait_idle("first delta");
    check_floors_low("first delta");

    // each shallow tier through a stall and a resync
    resync_tier(TOP, 8, 0, 20);
    check_floors_low("top resync");
    resync_tier(FIVE, 24, 1, 36);
    check_floors_low("top-five resync");

    // reset with records held, marks set and deltas queued
    $display("[%0d] every feed stalled, then a reset in traffic", edge_count);
    top_ready = 1'b0;
    t5_ready = 1'b0;
    for (int index = 0; index < 10; index++) begin
      send_delta(48 + index, index % 2, ACTION_ADD, 32'd7000 + 32'(index), 32'd1 + 32'(index));
    end
    fd_ready = 1'b0;
    for (int index = 0; index < 8; index++) begin
      send_delta(58 + index % 4, index / 4, ACTION_ADD, 32'd9000, 32'd4);
    end
    hold_reset();
    top_ready = 1'b1;
    t5_ready = 1'b1;
    fd_ready = 1'b1;
    $display("[%0d] reset released, shard left idle", edge_count);
    repeat (40) @(negedge clk);

    // books are empty again
    send_delta(40, 0, ACTION_ADD, 32'd7100, 32'd11);
    send_delta(40, 1, ACTION_ADD, 32'd7200, 32'd12);
    send_delta(63, 1, ACTION_ADD, 32'd7300, 32'd13);
    wait_idle("after reset");
    check_floors_low("after reset");
    if (top_expected.size() != 0 || t5_expected.size() != 0) begin
      fail($sformatf("after reset: %0d top and %0d top-five records never left", top_expected.size(),
                     t5_expected.size()));
    end

    // Stream deltas while every ready toggles, so that records enter the
    // buffers as their heads leave. Each book keeps one level per side,
    // which is all that the bench models. The last books take back-to-back
    // deltas, which read the book through the forwarding path.
    $display("[%0d] readies toggling, 80 deltas, 32 of them back to back on one book", edge_count);
    toggling = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int book = 0; book < 24; book++) begin
        send_delta(book, book % 2, round == 0 ? ACTION_ADD : ACTION_CHANGE, 32'd100 + 32'(book * 10),
                   32'd20 + 32'(round * 50 + book));
      end
    end
    for (int book = 24; book < 32; book++) begin
      send_delta(book, 0, ACTION_ADD, 32'd300, 32'd5);
      send_delta(book, 0, ACTION_CHANGE, 32'd300, 32'd6);
      send_delta(book, 1, ACTION_ADD, 32'd700, 32'd7);
      send_delta(book, 1, ACTION_CHANGE, 32'd700, 32'd8);
    end
    wait_idle("readies toggling");
    toggling = 1'b0;
    top_ready = 1'b1;
    t5_ready = 1'b1;
    fd_ready = 1'b1;
    repeat (4) @(negedge clk);
    check_floors_low("readies toggling");
    if (top_expected.size() != 0 || t5_expected.size() != 0) begin
      fail($sformatf("readies toggling: %0d top and %0d top-five records never left", top_expected.size(),
                     t5_expected.size()));
    end

    // conflation with the buffers full
    round_robin_rereads();
    for (int pulse = 1; pulse <= 4; pulse++) five_room_rereads(pulse);
    drop_after_room();

    $display("[%0d] done with %0d failures", edge_count, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
