// Shard against a mutated shard

module shard_miter (
  input  logic clk,
  input  logic rst,

  // delta bus
  input  logic dlt_valid,
  input  logic [127:0] dlt_data,
  input  logic [15:0] dlt_tag,
  input  logic dlt_seq_error,
  input  logic [1:0] dlt_marker,

  // record readies and ordering
  input  logic top_ready,
  input  logic t5_ready,
  input  logic fd_ready,
  input  logic ord_top_resync,
  input  logic ord_t5_resync,

  // test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,

  // stored words, one for each copy's read
  input  logic [255:0] bid_lo_word,
  input  logic [255:0] bid_hi_word,
  input  logic [255:0] ask_lo_word,
  input  logic [255:0] ask_hi_word,
  input  logic [255:0] bid_lo_other,
  input  logic [255:0] bid_hi_other,
  input  logic [255:0] ask_lo_other,
  input  logic [255:0] ask_hi_other
);

  // ports of each copy
  logic [1:0] dlt_credit;
  logic [1:0] top_valid;
  logic [1:0][191:0] top_data;
  logic [1:0][15:0] top_tag;
  logic [1:0] t5_valid;
  logic [1:0][383:0] t5_data;
  logic [1:0][15:0] t5_tag;
  logic [1:0] fd_valid;
  logic [1:0][127:0] fd_data;
  logic [1:0][15:0] fd_tag;
  logic [1:0][15:0] ord_top_floor;
  logic [1:0] ord_top_floor_valid;
  logic [1:0][15:0] ord_t5_floor;
  logic [1:0] ord_t5_floor_valid;
  logic [1:0][15:0] ord_fd_floor;
  logic [1:0] ord_fd_floor_valid;
  logic [1:0][3:0] scan_out;

  // memory ports of each copy, in the order bid lo, bid hi, ask lo, ask hi
  logic [1:0][3:0][5:0] address;
  logic [1:0][3:0] read;
  logic [1:0][3:0] write;
  logic [1:0][3:0][255:0] write_data;
  logic [1:0][3:0][255:0] word;
  logic [3:0][255:0] stored;
  logic [3:0][255:0] other;

  // nets of each copy for the invariants
  logic [1:0][3:0][255:0] read_word;
  logic [1:0][15:0] stamp_tag;
  logic [1:0][31:0] stamp_seq;
  logic [1:0] reset;
  logic [1:0] queue_valid;
  logic [1:0] candidate_valid;
  logic [1:0] top_dirty_any;
  logic [1:0] t5_dirty_any;
  logic [1:0] update_delta;
  logic [1:0] update_reread;
  logic [1:0] update_side;
  logic [1:0] update_valid;
  logic [1:0] record_valid;
  logic [1:0] write_valid;
  logic [1:0][2:0][2:0] tier_stored;
  logic [1:0][63:0] bid_written;
  logic [1:0][63:0] ask_written;
  logic [1:0][39:0] own_from_bid;
  logic [1:0][39:0] own_from_ask;
  logic [1:0][19:0] other_from_bid;
  logic [1:0][19:0] other_from_ask;
  logic [1:0] top_request;
  logic [1:0] t5_now;
  logic [1:0] t5_later;
  logic [1:0] ask_valid;

  assign stored = {ask_hi_word, ask_lo_word, bid_hi_word, bid_lo_word};
  assign other = {ask_hi_other, ask_lo_other, bid_hi_other, bid_lo_other};

  // The copies share one array per memory, and the writes are asserted equal
  // below, so a read of one address on one edge returns the same word to
  // both. Any other read returns a word of its own. The array contents are
  // left free, which covers every content that the design can write.
  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    assign word[0][memory] = stored[memory];
    assign word[1][memory] = read[0][memory] && address[1][memory] == address[0][memory]
                             ? stored[memory] : other[memory];
  end

  shard_gold u_gold (
    .clk(clk),
    .rst(rst),
    .dlt_valid(dlt_valid),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[0]),
    .top_valid(top_valid[0]),
    .top_ready(top_ready),
    .top_data(top_data[0]),
    .top_tag(top_tag[0]),
    .t5_valid(t5_valid[0]),
    .t5_ready(t5_ready),
    .t5_data(t5_data[0]),
    .t5_tag(t5_tag[0]),
    .fd_valid(fd_valid[0]),
    .fd_ready(fd_ready),
    .fd_data(fd_data[0]),
    .fd_tag(fd_tag[0]),
    .ord_top_floor(ord_top_floor[0]),
    .ord_top_floor_valid(ord_top_floor_valid[0]),
    .ord_t5_floor(ord_t5_floor[0]),
    .ord_t5_floor_valid(ord_t5_floor_valid[0]),
    .ord_fd_floor(ord_fd_floor[0]),
    .ord_fd_floor_valid(ord_fd_floor_valid[0]),
    .ord_top_resync(ord_top_resync),
    .ord_t5_resync(ord_t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[0]),
    .\u_bid_lo.u_ram.u_port__address (address[0][0]),
    .\u_bid_lo.u_ram.u_port__read (read[0][0]),
    .\u_bid_lo.u_ram.u_port__write (write[0][0]),
    .\u_bid_lo.u_ram.u_port__write_data (write_data[0][0]),
    .\u_bid_lo.u_ram.u_port__word (word[0][0]),
    .\u_bid_hi.u_ram.u_port__address (address[0][1]),
    .\u_bid_hi.u_ram.u_port__read (read[0][1]),
    .\u_bid_hi.u_ram.u_port__write (write[0][1]),
    .\u_bid_hi.u_ram.u_port__write_data (write_data[0][1]),
    .\u_bid_hi.u_ram.u_port__word (word[0][1]),
    .\u_ask_lo.u_ram.u_port__address (address[0][2]),
    .\u_ask_lo.u_ram.u_port__read (read[0][2]),
    .\u_ask_lo.u_ram.u_port__write (write[0][2]),
    .\u_ask_lo.u_ram.u_port__write_data (write_data[0][2]),
    .\u_ask_lo.u_ram.u_port__word (word[0][2]),
    .\u_ask_hi.u_ram.u_port__address (address[0][3]),
    .\u_ask_hi.u_ram.u_port__read (read[0][3]),
    .\u_ask_hi.u_ram.u_port__write (write[0][3]),
    .\u_ask_hi.u_ram.u_port__write_data (write_data[0][3]),
    .\u_ask_hi.u_ram.u_port__word (word[0][3]),
    .bid_lo_word(read_word[0][0]),
    .bid_hi_word(read_word[0][1]),
    .ask_lo_word(read_word[0][2]),
    .ask_hi_word(read_word[0][3]),
    .\u_conflate.stamp_tag (stamp_tag[0]),
    .\u_conflate.stamp_seq (stamp_seq[0]),
    .reset(reset[0]),
    .queue_valid(queue_valid[0]),
    .candidate_valid(candidate_valid[0]),
    .top_dirty_any(top_dirty_any[0]),
    .t5_dirty_any(t5_dirty_any[0]),
    .update_delta(update_delta[0]),
    .update_reread(update_reread[0]),
    .update_side(update_side[0]),
    .update_valid(update_valid[0]),
    .record_valid(record_valid[0]),
    .write_valid(write_valid[0]),
    .\u_tier_out.u_top_fifo.stored (tier_stored[0][0]),
    .\u_tier_out.u_t5_fifo.stored (tier_stored[0][1]),
    .\u_tier_out.u_fd_fifo.stored (tier_stored[0][2]),
    .\u_issue.bid_written (bid_written[0]),
    .\u_issue.ask_written (ask_written[0]),
    .own_from_bid(own_from_bid[0]),
    .own_from_ask(own_from_ask[0]),
    .other_from_bid(other_from_bid[0]),
    .other_from_ask(other_from_ask[0]),
    .\u_tier_out.top_request (top_request[0]),
    .\u_tier_out.t5_now (t5_now[0]),
    .\u_tier_out.t5_later (t5_later[0]),
    .\u_tier_out.ask_valid (ask_valid[0])
  );

  shard_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .dlt_valid(dlt_valid),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[1]),
    .top_valid(top_valid[1]),
    .top_ready(top_ready),
    .top_data(top_data[1]),
    .top_tag(top_tag[1]),
    .t5_valid(t5_valid[1]),
    .t5_ready(t5_ready),
    .t5_data(t5_data[1]),
    .t5_tag(t5_tag[1]),
    .fd_valid(fd_valid[1]),
    .fd_ready(fd_ready),
    .fd_data(fd_data[1]),
    .fd_tag(fd_tag[1]),
    .ord_top_floor(ord_top_floor[1]),
    .ord_top_floor_valid(ord_top_floor_valid[1]),
    .ord_t5_floor(ord_t5_floor[1]),
    .ord_t5_floor_valid(ord_t5_floor_valid[1]),
    .ord_fd_floor(ord_fd_floor[1]),
    .ord_fd_floor_valid(ord_fd_floor_valid[1]),
    .ord_top_resync(ord_top_resync),
    .ord_t5_resync(ord_t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out[1]),
    .\u_bid_lo.u_ram.u_port__address (address[1][0]),
    .\u_bid_lo.u_ram.u_port__read (read[1][0]),
    .\u_bid_lo.u_ram.u_port__write (write[1][0]),
    .\u_bid_lo.u_ram.u_port__write_data (write_data[1][0]),
    .\u_bid_lo.u_ram.u_port__word (word[1][0]),
    .\u_bid_hi.u_ram.u_port__address (address[1][1]),
    .\u_bid_hi.u_ram.u_port__read (read[1][1]),
    .\u_bid_hi.u_ram.u_port__write (write[1][1]),
    .\u_bid_hi.u_ram.u_port__write_data (write_data[1][1]),
    .\u_bid_hi.u_ram.u_port__word (word[1][1]),
    .\u_ask_lo.u_ram.u_port__address (address[1][2]),
    .\u_ask_lo.u_ram.u_port__read (read[1][2]),
    .\u_ask_lo.u_ram.u_port__write (write[1][2]),
    .\u_ask_lo.u_ram.u_port__write_data (write_data[1][2]),
    .\u_ask_lo.u_ram.u_port__word (word[1][2]),
    .\u_ask_hi.u_ram.u_port__address (address[1][3]),
    .\u_ask_hi.u_ram.u_port__read (read[1][3]),
    .\u_ask_hi.u_ram.u_port__write (write[1][3]),
    .\u_ask_hi.u_ram.u_port__write_data (write_data[1][3]),
    .\u_ask_hi.u_ram.u_port__word (word[1][3]),
    .bid_lo_word(read_word[1][0]),
    .bid_hi_word(read_word[1][1]),
    .ask_lo_word(read_word[1][2]),
    .ask_hi_word(read_word[1][3]),
    .\u_conflate.stamp_tag (stamp_tag[1]),
    .\u_conflate.stamp_seq (stamp_seq[1]),
    .reset(reset[1]),
    .queue_valid(queue_valid[1]),
    .candidate_valid(candidate_valid[1]),
    .top_dirty_any(top_dirty_any[1]),
    .t5_dirty_any(t5_dirty_any[1]),
    .update_delta(update_delta[1]),
    .update_reread(update_reread[1]),
    .update_side(update_side[1]),
    .update_valid(update_valid[1]),
    .record_valid(record_valid[1]),
    .write_valid(write_valid[1]),
    .\u_tier_out.u_top_fifo.stored (tier_stored[1][0]),
    .\u_tier_out.u_t5_fifo.stored (tier_stored[1][1]),
    .\u_tier_out.u_fd_fifo.stored (tier_stored[1][2]),
    .\u_issue.bid_written (bid_written[1]),
    .\u_issue.ask_written (ask_written[1]),
    .own_from_bid(own_from_bid[1]),
    .own_from_ask(own_from_ask[1]),
    .other_from_bid(other_from_bid[1]),
    .other_from_ask(other_from_ask[1]),
    .\u_tier_out.top_request (top_request[1]),
    .\u_tier_out.t5_now (t5_now[1]),
    .\u_tier_out.t5_later (t5_later[1]),
    .\u_tier_out.ask_valid (ask_valid[1])
  );

  // Start in reset and hold every reset for at least 4 cycles, as the port
  // table of the shard requires. The count is of the cycles before this one
  // in which rst was high, so it is also the age of the shard's own reset.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd5) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_comb begin
    if ($initstate || (reset_cycles != 3'd0 && reset_cycles < 3'd4)) begin
      assume (rst);
    end
  end

  // A start on the shard's first reset edge loads the update stage. The
  // next edge carries the difference to the level update and the one after
  // to the tier buffers, which reload on every reset edge. The proof script
  // asserts every register pair equal under each of these enables, but for
  // the stage that may differ and for the memories' read registers and the
  // start stamp.
  (* keep *) logic state_match;
  (* keep *) logic update_match;
  (* keep *) logic level_match;
  (* keep *) logic tier_match;

  assign update_match = reset_cycles == 3'd2;
  assign level_match = reset_cycles == 3'd3;
  assign tier_match = reset_cycles == 3'd4;
  assign state_match = !(update_match || level_match || tier_match);

  // The count and the shard's reset register follow rst alike, and from the
  // second reset edge on nothing is left that could start.
  always_comb begin
    reset_count: assert (reset_cycles <= 3'd5 && (reset_cycles != 3'd0) == reset[0]);
    if (reset_cycles >= 3'd2) begin
      reset_empty: assert (!(queue_valid[0] || candidate_valid[0] || update_valid[0] || record_valid[0]
                             || write_valid[0] || top_dirty_any[0] || t5_dirty_any[0])
                           && bid_written[0] == '0 && ask_written[0] == '0 && tier_stored[0] == '0
                           && !(top_request[0] || t5_now[0] || t5_later[0] || ask_valid[0]));
    end
  end

  // A tier buffer request is registered from the update stage with the
  // record that it writes, as the tier output's own assertions state.
  always_comb begin
    request_in_record: assert (!(top_request[0] || t5_now[0] || t5_later[0]) || record_valid[0]);
  end

  // Hold the clock signal low. Each solver step is one rising edge, and the
  // proof script has turned every clock gate into an enable on the value
  // that its latch takes while the clock is low.
  always_comb begin
    assume (!clk);
  end

  // Check the writes, so that the shared arrays stand for both copies'
  // memories, which hold the same words at power-up.
  logic [3:0] write_differs;

  for (genvar memory = 0; memory < 4; memory++) begin : g_write
    assign write_differs[memory] = (write[0][memory] || write[1][memory])
                                   && (write[1][memory] != write[0][memory]
                                       || address[1][memory] != address[0][memory]
                                       || write_data[1][memory] != write_data[0][memory]);
  end

  always_comb begin
    write_equal: assert (write_differs == 4'b0000);
  end

  // A read register or the stamp may differ only while nothing can use it.
  // The stamp is loaded by every delta or marker start and read only for a
  // reread or a dirty mark, each of which needs such a start. A record that
  // misses its tier buffer sets a mark, so the buffer requests count as a
  // use too. Every delta or reread start reads both low words, and a side's
  // high word is read by each start that can select it.
  logic stamp_differs;
  logic [3:0] word_differs;

  assign stamp_differs = stamp_tag[1] != stamp_tag[0] || stamp_seq[1] != stamp_seq[0];

  for (genvar memory = 0; memory < 4; memory++) begin : g_word
    assign word_differs[memory] = read_word[1][memory] != read_word[0][memory];
  end

  always_comb begin
    stamp_unused: assert (!stamp_differs
                          || !(update_valid[0] || record_valid[0] || write_valid[0] || candidate_valid[0]
                               || top_dirty_any[0] || t5_dirty_any[0]
                               || top_request[0] || t5_now[0] || t5_later[0] || ask_valid[0]));
  end

  // Only the update stage may select a word on the edge after the start.
  always_comb begin
    if (!update_match) begin
      low_words_unused: assert (!(word_differs[0] || word_differs[2])
                                || !(update_delta[0] || update_reread[0] || bid_written[0] != '0
                                     || ask_written[0] != '0 || own_from_bid[0] != '0 || own_from_ask[0] != '0
                                     || other_from_bid[0] != '0 || other_from_ask[0] != '0));
      bid_high_unused: assert (!word_differs[1]
                               || !((update_delta[0] && !update_side[0]) || update_reread[0]
                                    || bid_written[0] != '0 || own_from_bid[0] != '0 || other_from_bid[0] != '0));
      ask_high_unused: assert (!word_differs[3]
                               || !((update_delta[0] && update_side[0]) || update_reread[0]
                                    || ask_written[0] != '0 || own_from_ask[0] != '0 || other_from_ask[0] != '0));
    end
  end

  // The shard's tier buffers reload from the pipeline while it is in reset,
  // and its valids are low there, so a record or floor port is compared only
  // when its valid is high or the shard is out of reset. STRICT compares
  // every port bit in every cycle.
  logic rst_before = 1'b0;
  logic settled;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

`ifdef STRICT
  assign settled = 1'b1;
`else
  assign settled = !rst && !rst_before;
`endif

  // equal ports
  always_comb begin
    credit_equal: assert (dlt_credit[1] == dlt_credit[0]);
    scan_equal: assert (scan_out[1] == scan_out[0]);
    valid_equal: assert (top_valid[1] == top_valid[0] && t5_valid[1] == t5_valid[0] && fd_valid[1] == fd_valid[0]);
    floor_valid_equal: assert (ord_top_floor_valid[1] == ord_top_floor_valid[0]
                               && ord_t5_floor_valid[1] == ord_t5_floor_valid[0]
                               && ord_fd_floor_valid[1] == ord_fd_floor_valid[0]);
    if (settled || top_valid[0]) begin
      top_equal: assert (top_data[1] == top_data[0] && top_tag[1] == top_tag[0]);
    end
    if (settled || t5_valid[0]) begin
      t5_equal: assert (t5_data[1] == t5_data[0] && t5_tag[1] == t5_tag[0]);
    end
    if (settled || fd_valid[0]) begin
      fd_equal: assert (fd_data[1] == fd_data[0] && fd_tag[1] == fd_tag[0]);
    end
    if (settled || ord_top_floor_valid[0]) begin
      top_floor_equal: assert (ord_top_floor[1] == ord_top_floor[0]);
    end
    if (settled || ord_t5_floor_valid[0]) begin
      t5_floor_equal: assert (ord_t5_floor[1] == ord_t5_floor[0]);
    end
    if (settled || ord_fd_floor_valid[0]) begin
      fd_floor_equal: assert (ord_fd_floor[1] == ord_fd_floor[0]);
    end
  end

endmodule
