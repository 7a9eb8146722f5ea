// Merge output stage testbench

`timescale 1ns/1ps

module merge_output_tb;
  import dragontail_pkg::*;

  // top-of-book merge
  localparam int WIDTH = TOP_BITS;
  localparam int INDEX_LSB = 32;
  localparam int ZERO_LSB = 44;
  localparam int ZERO_MSB = 63;
  localparam int GATES = 3 * SHARDS + 4;  // the merge's gate count with SHALLOW set

  localparam int AGE_LIMIT = 1 << (TAG_WIDTH - 2);
  localparam int MAX_FAILURES = 8;
  localparam int RESET_EDGES = 6;
  localparam int SETTLE_EDGES = 2000;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_DROP_ON_VALID, READY_FALL_AT} ready_mode_t;

  // merge ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [GATES-1:0] gated_clk;
  logic [GATES-1:0] gate_enable;
  logic [SHARDS-1:0] shard_valid = '0;
  logic [SHARDS-1:0] shard_ready;
  logic [SHARDS-1:0][WIDTH-1:0] shard_data = '0;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] shard_tag = '0;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] floor = '0;
  logic [SHARDS-1:0] floor_valid = '0;
  logic [TAG_WIDTH-1:0] newest_tag = 16'hFF00;
  logic marker_sent = 1'b0;
  logic resync;
  logic marker_request;
  logic port_valid;
  logic port_ready = 1'b0;
  logic [WIDTH-1:0] port_data;

  merge #(
    .WIDTH(WIDTH),
    .INDEX_LSB(INDEX_LSB),
    .ZERO_LSB(ZERO_LSB),
    .ZERO_MSB(ZERO_MSB),
    .SHALLOW(1'b1)
  ) dut (
    .clk(clk),
    .reset(reset),
    .gated_clk(gated_clk),
    .gate_enable(gate_enable),
    .shard_valid(shard_valid),
    .shard_ready(shard_ready),
    .shard_data(shard_data),
    .shard_tag(shard_tag),
    .floor(floor),
    .floor_valid(floor_valid),
    .newest_tag(newest_tag),
    .marker_sent(marker_sent),
    .resync(resync),
    .marker_request(marker_request),
    .port_valid(port_valid),
    .port_ready(port_ready),
    .port_data(port_data)
  );

  // root clock gates, forced open in reset
  logic [GATES-1:0] enable_latch;

  always_latch begin
    if (!clk) enable_latch = gate_enable | {GATES{reset}};
  end

  assign gated_clk = {GATES{clk}} & enable_latch;

  initial forever #0.625 clk = !clk;

  // full-depth merge on the same shard ports, out of reset only in the depth case
  localparam int FD_GATES = 3 * SHARDS + 3;

  logic fd_reset = 1'b1;
  logic [FD_GATES-1:0] fd_gated_clk;
  logic [FD_GATES-1:0] fd_gate_enable;
  logic [FD_GATES-1:0] fd_enable_latch;
  logic [SHARDS-1:0] fd_shard_ready;
  logic [SHARDS-1:0][FD_BITS-1:0] fd_shard_data;
  logic fd_port_valid;
  logic [FD_BITS-1:0] fd_port_data;

  for (genvar s = 0; s < SHARDS; s++) begin : g_fd_data
    assign fd_shard_data[s] = shard_data[s][FD_BITS-1:0];
  end

  merge #(
    .WIDTH(FD_BITS),
    .INDEX_LSB(96),
    .ZERO_LSB(118),
    .ZERO_MSB(127),
    .SHALLOW(1'b0)
  ) fd (
    .clk(clk),
    .reset(fd_reset),
    .gated_clk(fd_gated_clk),
    .gate_enable(fd_gate_enable),
    .shard_valid(shard_valid),
    .shard_ready(fd_shard_ready),
    .shard_data(fd_shard_data),
    .shard_tag(shard_tag),
    .floor(floor),
    .floor_valid(floor_valid),
    .newest_tag(newest_tag),
    .marker_sent(1'b0),
    .resync(),
    .marker_request(),
    .port_valid(fd_port_valid),
    .port_ready(port_ready),
    .port_data(fd_port_data)
  );

  always_latch begin
    if (!clk) fd_enable_latch = fd_gate_enable | {FD_GATES{fd_reset}};
  end

  assign fd_gated_clk = {FD_GATES{clk}} & fd_enable_latch;

  // records by id, the id in bits 31:0
  typedef struct {
    int id;
    logic [TAG_WIDTH-1:0] tag;
    longint due;
  } item_t;

  typedef enum int {FATE_OPEN, FATE_SENT, FATE_DROPPED, FATE_WITHDRAWN, FATE_RESET} fate_t;

  logic [WIDTH-1:0] record_data [int];
  logic [TAG_WIDTH-1:0] record_tag [int];
  int record_shard [int];
  fate_t record_fate [int];
  int next_id = 1;

  // shard side: records not yet in the merge, and records in its input registers
  item_t pending [SHARDS][$];
  int in_merge [SHARDS][$];

  // output stage model
  int stage [$];
  bit ready_before = 1'b0;

  // traffic and ready settings
  ready_mode_t ready_mode = READY_HIGH;
  int ready_low_per_mille = 500;
  int new_per_mille = 0;
  int burst = 0;
  int spread_min = 6;
  int spread_max = 6;
  bit jump_requested = 1'b0;
  int jump_size = AGE_LIMIT + 16;
  int marker_delay = 0;

  // bench state
  longint edge_count = 0;
  int failures = 0;
  bit resync_waiting = 1'b0;
  longint transfers = 0;
  longint ready_edges = 0;
  longint last_transfer_edge = 0;
  int held_most = 0;
  int merge_most = 0;
  bit fd_compare = 1'b0;
  int fd_merge_most = 0;
  int fd_held_most = 0;
  longint fall_edge = 0;
  longint first_enter_edge = 0;
  logic [TAG_WIDTH-1:0] last_sent_tag;
  bit sent_any = 1'b0;
  bit sent_far = 1'b0;
  bit previous_reset = 1'b1;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [WIDTH-1:0] previous_data;

  // coverage of the corners
  int resync_two_kept = 0;
  int resync_two_taken = 0;
  int resync_one = 0;
  int resync_empty = 0;
  int reset_two = 0;
  int stage_full = 0;
  int marker_ties = 0;
  int resyncs = 0;

  task automatic fail(input string message);
    failures++;
    $display("[%0d] error: %s", edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endtask

  // tags behind the newest tag
  function automatic int behind(input logic [TAG_WIDTH-1:0] tag);
    return int'(TAG_WIDTH'(newest_tag - tag));
  endfunction

  // the record as the feed must show it
  function automatic logic [WIDTH-1:0] port_record(input int id);
    logic [WIDTH-1:0] record;
    record = record_data[id];
    for (int b = ZERO_LSB; b <= ZERO_MSB; b++) record[b] = 1'b0;
    record[INDEX_LSB +: 3] = 3'(record_shard[id]);
    return record;
  endfunction

  function automatic int waiting_records();
    int count = stage.size();
    for (int s = 0; s < SHARDS; s++) count += pending[s].size() + in_merge[s].size();
    return count;
  endfunction

  // Give a new record a tag and a shard. Its floor shows from the next edge,
  // and the record itself no earlier than six edges on.
  function automatic void new_record(input int shard, input logic [TAG_WIDTH-1:0] tag);
    item_t item;
    logic [WIDTH-1:0] data;
    for (int w = 0; w < WIDTH / 32; w++) data[w * 32 +: 32] = $urandom;
    data[31:0] = next_id;
    item.id = next_id;
    item.tag = tag;
    item.due = edge_count + $urandom_range(spread_max, spread_min);
    record_data[next_id] = data;
    record_tag[next_id] = tag;
    record_shard[next_id] = shard;
    record_fate[next_id] = FATE_OPEN;
    pending[shard].push_back(item);
    next_id++;
  endfunction

  // records each merge holds for a shard in its arrival, spare and front registers
  function automatic int top_held(input int shard);
    return int'(dut.arrival_valid[shard]) + int'(dut.spare_valid[shard]) + int'(dut.input_valid[shard]);
  endfunction

  function automatic int fd_held(input int shard);
    return int'(fd.arrival_valid[shard]) + int'(fd.spare_valid[shard]) + int'(fd.input_valid[shard]);
  endfunction

  function automatic void drop_all(input fate_t fate);
    for (int s = 0; s < SHARDS; s++) begin
      foreach (pending[s][k]) record_fate[pending[s][k].id] = FATE_WITHDRAWN;
      foreach (in_merge[s][k]) record_fate[in_merge[s][k]] = fate;
      pending[s].delete();
      in_merge[s].delete();
    end
  endfunction

  // check and step the model at every edge, from the values just before it
  always @(posedge clk) begin : monitor
    logic taken;
    logic enter;
    logic head_valid;
    int head_shard;
    int id;
    int kept;
    item_t item;
    logic [SHARDS-1:0] load;

    edge_count++;
    head_valid = dut.head != '0;
    head_shard = int'(dut.head_index);
    load = shard_valid & shard_ready;

    // hold valid and data until the transfer
    if (!previous_reset && !reset && previous_valid && !previous_ready) begin
      if (!port_valid) fail("port valid fell without a transfer");
      else if (port_data !== previous_data) fail("port data changed while valid and not ready");
    end

    if (reset) begin
      if (!previous_reset && stage.size() == 2) reset_two++;
      drop_all(FATE_RESET);
      foreach (stage[k]) record_fate[stage[k]] = FATE_RESET;
      stage.delete();
      resync_waiting = 1'b0;
    end else begin
      // compare the merge's registers with the model
      for (int s = 0; s < SHARDS; s++) begin
        if (top_held(s) != in_merge[s].size()) begin
          fail($sformatf("the merge holds %0d records of shard %0d, the model %0d", top_held(s), s, in_merge[s].size()));
        end
      end
      if (int'(dut.output_count) != stage.size()) begin
        fail($sformatf("the output stage counts %0d records, the model holds %0d", dut.output_count, stage.size()));
      end

      // compare the full-depth merge with the top-of-book merge
      if (fd_compare) begin
        if (fd_shard_ready !== shard_ready) fail($sformatf("full-depth shard ready %b, top %b", fd_shard_ready, shard_ready));
        if (fd.output_count !== dut.output_count) fail($sformatf("full-depth stage counts %0d, top %0d", fd.output_count, dut.output_count));
        if (fd_port_valid !== port_valid) fail("full-depth port valid differs from the top's");
        else if (fd_port_valid && fd_port_data[31:0] !== port_data[31:0]) fail("full-depth port shows another record");
        for (int s = 0; s < SHARDS; s++) begin
          if (fd_held(s) != top_held(s)) fail($sformatf("full-depth merge holds %0d records of shard %0d, top %0d", fd_held(s), s, top_held(s)));
          if (fd_held(s) > fd_merge_most) fd_merge_most = fd_held(s);
        end
        if (int'(fd.output_count) > fd_held_most) fd_held_most = int'(fd.output_count);
      end

      // compare the port with the model
      if (port_valid !== (stage.size() != 0)) begin
        fail($sformatf("port valid %b, the model holds %0d records", port_valid, stage.size()));
      end else if (port_valid && port_data !== port_record(stage[0])) begin
        fail($sformatf("port shows record %0d, the model expects record %0d", port_data[31:0], stage[0]));
      end

      // Order goes by distance behind the newest tag. A record sent half the tag range ago is older than every
      // live record, so it is not compared.
      if (sent_any && behind(last_sent_tag) >= 1 << (TAG_WIDTH - 1)) sent_far = 1'b1;

      taken = port_valid && port_ready;
      if (port_ready) ready_edges++;
      if (taken) begin
        id = stage[0];
        if (record_fate[id] != FATE_OPEN) fail($sformatf("record %0d left the port twice", id));
        record_fate[id] = FATE_SENT;
        if (sent_any && !sent_far && behind(record_tag[id]) > behind(last_sent_tag)) begin
          fail($sformatf("record %0d tag %h left after tag %h", id, record_tag[id], last_sent_tag));
        end
        last_sent_tag = record_tag[id];
        sent_any = 1'b1;
        sent_far = 1'b0;
        transfers++;
        last_transfer_edge = edge_count;
      end

      if (resync) begin
        // keep only the record on the port, unless it leaves now
        if (stage.size() == 2 && !port_ready) resync_two_kept++;
        if (stage.size() == 2 && port_ready) resync_two_taken++;
        if (stage.size() == 1) resync_one++;
        if (stage.size() == 0) resync_empty++;
        resyncs++;
        kept = stage.size() != 0 && !port_ready ? stage[0] : 0;
        for (int k = 1; k < stage.size(); k++) record_fate[stage[k]] = FATE_DROPPED;
        stage.delete();
        if (kept != 0) stage.push_back(kept);
        for (int s = 0; s < SHARDS; s++) begin
          if (load[s]) begin
            item = pending[s].pop_front();
            in_merge[s].push_back(item.id);
          end
        end
        drop_all(FATE_DROPPED);
        resync_waiting = 1'b1;
      end else begin
        // a record enters when the stage is empty, or holds one and the feed was ready at the last edge
        enter = head_valid && (stage.size() == 0 || (stage.size() == 1 && ready_before));
        id = 0;
        if (enter) begin
          if (in_merge[head_shard].size() == 0) begin
            fail($sformatf("head on shard %0d, which has no record in the merge", head_shard));
            enter = 1'b0;
          end else begin
            id = in_merge[head_shard].pop_front();
            if (dut.selected[31:0] !== 32'(id)) begin
              fail($sformatf("head shows record %0d, shard %0d's oldest is %0d", dut.selected[31:0], head_shard, id));
            end
          end
        end
        if (taken) void'(stage.pop_front());
        if (enter) stage.push_back(id);
        if (enter && first_enter_edge == 0) first_enter_edge = edge_count;
        for (int s = 0; s < SHARDS; s++) begin
          if (load[s]) begin
            if (pending[s].size() == 0) fail($sformatf("shard %0d transfer with nothing sent", s));
            else begin
              item = pending[s].pop_front();
              in_merge[s].push_back(item.id);
            end
          end
        end
      end

      if (stage.size() > 2) fail($sformatf("the model holds %0d records", stage.size()));
      if (stage.size() == 2) stage_full++;
      if (stage.size() > held_most) held_most = stage.size();
      for (int s = 0; s < SHARDS; s++) begin
        if (in_merge[s].size() > merge_most) merge_most = in_merge[s].size();
      end
    end

    ready_before = port_ready;
    previous_reset = reset;
    previous_valid = port_valid;
    previous_ready = port_ready;
    previous_data = port_data;
  end

  // drive the feed, the marker and the shards between edges
  always @(negedge clk) begin : drive
    int shard;
    logic [TAG_WIDTH-1:0] marker_tag;

    // feed ready
    case (ready_mode)
      READY_HIGH: port_ready = 1'b1;
      READY_LOW: port_ready = 1'b0;
      READY_RANDOM: port_ready = $urandom_range(999, 0) >= ready_low_per_mille;
      READY_TOGGLE: port_ready = !port_ready;
      READY_DROP_ON_VALID: begin
        if (port_valid) ready_mode = READY_LOW;
        port_ready = !port_valid;
      end
      READY_FALL_AT: port_ready = edge_count + 1 < fall_edge;
      default: port_ready = 1'b1;
    endcase

    // send the marker a few edges after the request
    marker_sent = 1'b0;
    if (!reset && marker_request && resync_waiting) begin
      if (marker_delay > 0) begin
        marker_delay--;
      end else begin
        marker_sent = 1'b1;
        marker_tag = newest_tag;
        newest_tag = newest_tag + 1'b1;
        resync_waiting = 1'b0;
        marker_delay = $urandom_range(8, 1);

        // republish on a few shards with the marker's stamp
        for (int s = 0; s < SHARDS; s++) begin
          if ($urandom_range(1, 0) == 1) begin
            new_record(s, marker_tag);
            marker_ties++;
          end
        end
      end
    end

    // age every held record past the limit at once
    if (jump_requested) begin
      if (sent_any && behind(last_sent_tag) + jump_size >= 1 << (TAG_WIDTH - 1)) sent_far = 1'b1;
      newest_tag = newest_tag + TAG_WIDTH'(jump_size);
      jump_requested = 1'b0;
    end

    // new records, none between a resync and its marker
    if (!reset && !resync_waiting && !marker_sent && (burst > 0 || $urandom_range(999, 0) < new_per_mille)) begin
      shard = $urandom_range(SHARDS - 1, 0);
      new_record(shard, newest_tag);
      newest_tag = newest_tag + 1'b1;
      if (burst > 0) burst--;
    end

    // shard ports
    for (int s = 0; s < SHARDS; s++) begin
      floor_valid[s] = pending[s].size() != 0;
      floor[s] = floor_valid[s] ? pending[s][0].tag : '0;
      shard_valid[s] = floor_valid[s] && pending[s][0].due <= edge_count;
      shard_data[s] = shard_valid[s] ? record_data[pending[s][0].id] : '0;
      shard_tag[s] = shard_valid[s] ? pending[s][0].tag : '0;
    end
  end

  // phases
  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string name);
    longint start = edge_count;
    new_per_mille = 0;
    burst = 0;
    ready_mode = READY_HIGH;
    while ((waiting_records() != 0 || resync_waiting || dut.g_age.pending) && edge_count - start < SETTLE_EDGES) begin
      @(negedge clk);
    end
    if (waiting_records() != 0 || resync_waiting) begin
      fail($sformatf("%s: %0d records still held after %0d edges", name, waiting_records(), SETTLE_EDGES));
    end
    edges(4);
  endtask

  task automatic measure(input string name, input int window, output longint moved, output longint offered);
    longint transfers_before = transfers;
    longint ready_before_window = ready_edges;
    edges(window);
    moved = transfers - transfers_before;
    offered = ready_edges - ready_before_window;
    $display("[%0d] %s: %0d transfers in %0d edges, feed ready on %0d", edge_count, name, moved, window, offered);
  endtask

  initial begin : phases
    int seed = 1;
    int rounds = 40;
    longint moved;
    longint offered;
    longint first_edge;
    int resyncs_before;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("rounds=%d", rounds));
    $display("merge output: seed %0d, %0d resync rounds", seed, rounds);

    reset = 1'b1;
    edges(RESET_EDGES);
    reset = 1'b0;
    edges(4);

    // stream with the feed always ready
    $display("[%0d] stream: one new record per edge, feed ready", edge_count);
    ready_mode = READY_HIGH;
    new_per_mille = 1000;
    edges(1000);
    measure("stream", 1000, moved, offered);
    if (moved != 1000) fail($sformatf("stream: %0d transfers in 1000 edges with a backlog and the feed ready", moved));
    if (held_most > 1) fail($sformatf("stream: the stage held %0d records with the feed always ready", held_most));
    drain("stream");

    // random ready and traffic, with floors that hold records back
    $display("[%0d] random: feed ready on half the edges, records due after 6 to 30 edges", edge_count);
    ready_mode = READY_RANDOM;
    ready_low_per_mille = 500;
    new_per_mille = 600;
    spread_max = 30;
    edges(6000);
    spread_max = 6;
    drain("random");

    // ready toggling with a backlog
    $display("[%0d] toggle: feed ready on every other edge with a backlog", edge_count);
    ready_mode = READY_TOGGLE;
    new_per_mille = 1000;
    edges(200);
    measure("toggle", 1000, moved, offered);
    if (moved != offered) fail($sformatf("toggle: %0d transfers on %0d ready edges with a backlog", moved, offered));
    drain("toggle");

    // stall while records stream
    $display("[%0d] stall while streaming: the stage must fill both entries", edge_count);
    ready_mode = READY_HIGH;
    new_per_mille = 1000;
    edges(100);
    held_most = 0;
    ready_mode = READY_LOW;
    edges(30);
    if (held_most != 2) fail($sformatf("stall while streaming: the stage held %0d records", held_most));
    ready_mode = READY_HIGH;
    measure("after the stall", 200, moved, offered);
    if (moved != 200) fail($sformatf("after the stall: %0d transfers in 200 edges with a backlog", moved));
    drain("stall while streaming");

    // stall from idle
    $display("[%0d] stall from idle: the feed falls before the first record", edge_count);
    ready_mode = READY_LOW;
    edges(4);
    held_most = 0;
    burst = 6;
    edges(40);
    $display("[%0d] stall from idle: the stage holds %0d records", edge_count, held_most);
    if (held_most != 1) fail($sformatf("stall from idle: the stage held %0d records, one expected", held_most));
    first_edge = edge_count;
    moved = transfers;
    offered = ready_edges;
    ready_mode = READY_HIGH;
    while (waiting_records() != 0 && edge_count - first_edge < 100) @(negedge clk);
    moved = transfers - moved;
    offered = ready_edges - offered;
    $display("[%0d] stall from idle: %0d records left on %0d ready edges after the feed's return", edge_count,
             moved, offered);

    // The held record leaves at the first ready edge, when nothing can enter, so one ready edge is lost.
    if (moved != 6 || offered != 7) fail($sformatf("stall from idle: %0d records on %0d ready edges, 6 on 7 expected", moved, offered));
    drain("stall from idle");

    // idle feed that falls at its first record
    $display("[%0d] stall at the first record: the feed was ready while idle", edge_count);
    ready_mode = READY_DROP_ON_VALID;
    held_most = 0;
    burst = 6;
    edges(40);
    $display("[%0d] stall at the first record: the stage holds %0d records", edge_count, held_most);
    drain("stall at the first record");

    // sweep the stall's first edge around the edge f that loads the first record into the stage
    $display("[%0d] depth by stall phase: shard 3 streams from idle, the feed is first low at edge f + d", edge_count);
    for (int d = -3; d <= 2; d++) begin
      longint start;
      int merge_expected;
      int stage_expected;

      fd_reset = 1'b0;
      ready_mode = READY_HIGH;
      edges(4);
      fd_compare = 1'b1;
      merge_most = 0;
      held_most = 0;
      fd_merge_most = 0;
      fd_held_most = 0;
      first_enter_edge = 0;

      // send one record per edge, each due six edges on, so f is nine edges after the first
      start = edge_count;
      fall_edge = start + 9 + d;
      ready_mode = READY_FALL_AT;
      for (int k = 0; k < 12; k++) begin
        new_record(3, newest_tag);
        newest_tag = newest_tag + 1'b1;
        edges(1);
      end
      edges(20);

      merge_expected = d < 0 ? 2 : 3;
      stage_expected = d < 1 ? 1 : 2;
      $display("[%0d] depth by stall phase, d = %0d: top %0d in the merge and %0d in the stage, full depth %0d and %0d",
               edge_count, d, merge_most, held_most, fd_merge_most, fd_held_most);
      if (first_enter_edge != start + 9) begin
        fail($sformatf("depth by stall phase: the first record entered the stage at edge %0d, not %0d",
                       first_enter_edge, start + 9));
      end
      if (merge_most != merge_expected || held_most != stage_expected) begin
        fail($sformatf("depth by stall phase, d = %0d: %0d in the merge and %0d in the stage, %0d and %0d expected",
                       d, merge_most, held_most, merge_expected, stage_expected));
      end
      if (fd_merge_most != merge_most || fd_held_most != held_most) begin
        fail($sformatf("depth by stall phase, d = %0d: the full-depth merge held %0d and %0d", d, fd_merge_most, fd_held_most));
      end
      drain("depth by stall phase");
      fd_compare = 1'b0;
      fd_reset = 1'b1;
    end

    // age a record in the second entry past the limit, with no front behind it
    $display("[%0d] age of the second entry: two records held, then the tags jump past the age limit", edge_count);
    ready_mode = READY_DROP_ON_VALID;
    held_most = 0;
    resyncs_before = resyncs;
    burst = 2;
    edges(20);
    jump_requested = 1'b1;
    edges(20);
    $display("[%0d] age of the second entry: the stage holds %0d records, %0d resyncs followed the jump", edge_count,
             held_most, resyncs - resyncs_before);

    // the age limit exempts both entries of the output stage
    if (held_most != 2) fail($sformatf("age of the second entry: the stage held %0d records, two expected", held_most));
    if (resyncs != resyncs_before) fail("age of the second entry: a record in the output stage forced a resync");
    drain("age of the second entry");

    // Jump the tags three quarters of the range past the records in the stage, two and then one alone on the
    // port, and send one new record behind them. All leave in order with no resync.
    for (int held = 2; held >= 1; held--) begin
      longint transfers_before;
      $display("[%0d] long age jump: %0d held, the tags jump %0d ahead, then one new record", edge_count, held,
               3 * AGE_LIMIT + 16);
      ready_mode = READY_DROP_ON_VALID;
      held_most = 0;
      resyncs_before = resyncs;
      transfers_before = transfers;
      burst = held;
      edges(20);
      jump_size = 3 * AGE_LIMIT + 16;
      jump_requested = 1'b1;
      edges(4);
      burst = 1;
      edges(20);
      ready_mode = READY_HIGH;
      edges(20);
      jump_size = AGE_LIMIT + 16;
      $display("[%0d] long age jump: the stage held %0d, %0d records left, %0d resyncs", edge_count, held_most,
               transfers - transfers_before, resyncs - resyncs_before);
      if (held_most != held) fail($sformatf("long age jump: the stage held %0d records, %0d expected", held_most, held));
      if (transfers - transfers_before != held + 1) begin
        fail($sformatf("long age jump: %0d records left, %0d expected", transfers - transfers_before, held + 1));
      end
      if (resyncs != resyncs_before) fail("long age jump: a resync followed the jump");
      drain("long age jump");
    end

    // resyncs with the stage in every state
    $display("[%0d] resync: %0d rounds of a stall, an age jump and a marker", edge_count, rounds);
    for (int round = 0; round < rounds; round++) begin
      ready_mode = READY_RANDOM;
      ready_low_per_mille = 300;
      new_per_mille = 900;
      edges($urandom_range(40, 5));
      ready_mode = round % 4 == 3 ? READY_RANDOM : READY_LOW;
      edges($urandom_range(8, 0));
      ready_mode = READY_RANDOM;
      ready_low_per_mille = 500;
      jump_requested = 1'b1;
      edges(12);
      new_per_mille = 600;
      edges($urandom_range(60, 20));
    end
    drain("resync");
    $display("[%0d] resync: two held and kept %0d, two held and taken %0d, one held %0d, none held %0d, ties %0d",
             edge_count, resync_two_kept, resync_two_taken, resync_one, resync_empty, marker_ties);

    // reset with two records held
    $display("[%0d] reset: the stage holds two records when reset rises", edge_count);
    ready_mode = READY_HIGH;
    new_per_mille = 1000;
    edges(50);
    ready_mode = READY_LOW;
    edges(10);
    reset = 1'b1;
    edges(3);
    if (port_valid) fail("reset: port valid during reset");
    reset = 1'b0;
    ready_mode = READY_RANDOM;
    ready_low_per_mille = 300;
    edges(500);
    drain("after reset");

    // check that every record left or was dropped by a resync or a reset
    begin
      int count [fate_t];
      foreach (record_fate[id]) begin
        count[record_fate[id]] = count.exists(record_fate[id]) ? count[record_fate[id]] + 1 : 1;
        if (record_fate[id] == FATE_OPEN) fail($sformatf("record %0d neither left nor was dropped", id));
      end
      $display("[%0d] records: %0d sent, %0d dropped by resyncs, %0d withdrawn by shards, %0d lost in reset",
               edge_count, count.exists(FATE_SENT) ? count[FATE_SENT] : 0,
               count.exists(FATE_DROPPED) ? count[FATE_DROPPED] : 0,
               count.exists(FATE_WITHDRAWN) ? count[FATE_WITHDRAWN] : 0,
               count.exists(FATE_RESET) ? count[FATE_RESET] : 0);
    end

    // check that every corner was reached
    if (resync_two_kept == 0) fail("no resync found two records held with the feed not ready");
    if (resync_two_taken == 0) fail("no resync found two records held with the feed taking one");
    if (resync_one == 0) fail("no resync found one record held");
    if (reset_two == 0) fail("no reset found two records held");
    if (marker_ties == 0) fail("no record carried a marker's stamp");

    if (failures == 0) $display("BENCH PASS: %0d edges, %0d transfers", edge_count, transfers);
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
