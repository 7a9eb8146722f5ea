// Merge arrival register testbench

`timescale 1ns/1ps

module merge_arrival_tb;
  import dragontail_pkg::*;

  // top-of-book merge
  localparam int WIDTH = TOP_BITS;
  localparam int INDEX_LSB = 32;
  localparam int ZERO_LSB = 44;
  localparam int ZERO_MSB = 63;
  localparam int GATES = 3 * SHARDS + 4;

  localparam int AGE_LIMIT = 1 << (TAG_WIDTH - 2);
  localparam int MAX_FAILURES = 8;
  localparam int SETTLE_EDGES = 3000;

  // Records reach the port no earlier than this many edges after the edge
  // that gives them their floor, the least the merge's own check allows.
  localparam int LEAST_DELAY = 3;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_DROP_ON_VALID} ready_mode_t;
  typedef enum int {FATE_OPEN, FATE_SENT, FATE_DROPPED, FATE_WITHDRAWN, FATE_RESET} fate_t;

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
  logic [TAG_WIDTH-1:0] newest_tag = 16'hFFC0;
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

  // records by id, the id in bits 31:0
  typedef struct {
    int id;
    logic [TAG_WIDTH-1:0] tag;
    longint due;
  } item_t;

  logic [WIDTH-1:0] record_data [int];
  logic [TAG_WIDTH-1:0] record_tag [int];
  int record_shard [int];
  fate_t record_fate [int];
  int next_id = 1;

  // shard side: records in the shard, an owed stamp, records in the merge's registers
  item_t pending [SHARDS][$];
  bit stamp_owed [SHARDS];
  logic [TAG_WIDTH-1:0] last_started [SHARDS];
  bit started_any [SHARDS];
  int in_merge [SHARDS][$];

  // output stage, the record on the port first
  int stage [$];

  // settings
  ready_mode_t ready_mode = READY_HIGH;
  int ready_low_per_mille = 500;
  int new_per_mille = 0;
  int delay_max = LEAST_DELAY;
  int stamp_per_mille = 0;
  int reread_per_mille = 0;
  int only_shard = -1;
  bit jump_requested = 1'b0;
  bit resync_waiting = 1'b0;
  int marker_delay = 0;

  // bench state
  longint edge_count = 0;
  int failures = 0;
  longint transfers = 0;
  longint last_transfer_edge = 0;
  logic [TAG_WIDTH-1:0] last_sent_tag;
  bit sent_any = 1'b0;
  int resyncs = 0;
  int most_in_merge [SHARDS];
  int stage_most = 0;
  int closed_loads = 0;
  int resync_arrival = 0;
  int resync_loads = 0;
  int reset_arrival = 0;
  int floor_fronts_waiting = 0;

  task automatic fail(input string message);
    failures++;
    $display("[%0d] error: %s", edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endtask

  // a is not newer than b, modulo 2^16
  function automatic bit not_newer(input logic [TAG_WIDTH-1:0] a, input logic [TAG_WIDTH-1:0] b);
    return TAG_WIDTH'(b - a) < TAG_WIDTH'(1 << (TAG_WIDTH - 1));
  endfunction

  function automatic logic [WIDTH-1:0] port_record(input int id);
    logic [WIDTH-1:0] record;
    record = record_data[id];
    for (int b = ZERO_LSB; b <= ZERO_MSB; b++) record[b] = 1'b0;
    record[INDEX_LSB +: 3] = 3'(record_shard[id]);
    return record;
  endfunction

  function automatic int waiting_records();
    int count = stage.size();
    for (int s = 0; s < SHARDS; s++) count += pending[s].size() + in_merge[s].size() + int'(stamp_owed[s]);
    return count;
  endfunction

  // Queue a record on a shard, due no earlier than delay edges after its floor shows.
  function automatic void add_record(input int shard, input logic [TAG_WIDTH-1:0] tag, input int delay);
    item_t item;
    logic [WIDTH-1:0] data;
    for (int w = 0; w < WIDTH / 32; w++) data[w * 32 +: 32] = $urandom;
    data[31:0] = next_id;
    item.id = next_id;
    item.tag = tag;
    item.due = edge_count + delay;
    if (pending[shard].size() != 0 && pending[shard][$].due > item.due) item.due = pending[shard][$].due;
    record_data[next_id] = data;
    record_tag[next_id] = tag;
    record_shard[next_id] = shard;
    record_fate[next_id] = FATE_OPEN;
    pending[shard].push_back(item);
    next_id++;
  endfunction

  // a new delta with the newest tag
  function automatic void new_delta(input int shard, input int delay);
    add_record(shard, newest_tag, delay);
    last_started[shard] = newest_tag;
    started_any[shard] = 1'b1;
    newest_tag = newest_tag + 1'b1;
  endfunction

  function automatic void drop_in_merge(input fate_t fate);
    for (int s = 0; s < SHARDS; s++) begin
      foreach (in_merge[s][k]) record_fate[in_merge[s][k]] = fate;
      in_merge[s].delete();
    end
  endfunction

  function automatic void withdraw_shards();
    for (int s = 0; s < SHARDS; s++) begin
      foreach (pending[s][k]) record_fate[pending[s][k].id] = FATE_WITHDRAWN;
      pending[s].delete();
      stamp_owed[s] = 1'b0;
    end
  endfunction

  // check and step the model at every edge, from the values just before it
  always @(posedge clk) begin : monitor
    logic taken;
    int head_shard;
    int id;
    int kept;
    item_t item;
    logic [SHARDS-1:0] load;

    edge_count++;
    load = shard_valid & shard_ready;
    head_shard = int'(dut.head_index);

    if (reset) begin
      if (dut.arrival_valid != '0) reset_arrival++;
      drop_in_merge(FATE_RESET);
      withdraw_shards();
      foreach (stage[k]) record_fate[stage[k]] = FATE_RESET;
      stage.delete();
      resync_waiting = 1'b0;
    end else begin
      // a record that finds the arrival gate closed is lost
      for (int s = 0; s < SHARDS; s++) begin
        if (load[s] && !gate_enable[2 * SHARDS + s]) closed_loads++;
      end

      // a floor front while the shard's record waits in the arrival register
      for (int s = 0; s < SHARDS; s++) begin
        if (dut.arrival_valid[s] && !dut.input_valid[s] && !dut.floor_held[s]) begin
          fail($sformatf("shard %0d has a record in the arrival register and neither a front nor a floor", s));
        end
      end

      if (port_valid !== (stage.size() != 0)) begin
        fail($sformatf("port valid %b, the model holds %0d records", port_valid, stage.size()));
      end else if (port_valid && port_data !== port_record(stage[0])) begin
        fail($sformatf("port shows record %0d, the model expects record %0d", port_data[31:0], stage[0]));
      end

      taken = port_valid && port_ready;
      if (taken) begin
        id = stage[0];
        if (record_fate[id] != FATE_OPEN) fail($sformatf("record %0d left after it was dropped (fate %0d)", id, record_fate[id]));
        record_fate[id] = FATE_SENT;
        if (sent_any && !not_newer(last_sent_tag, record_tag[id])) begin
          fail($sformatf("record %0d tag %h left after tag %h", id, record_tag[id], last_sent_tag));
        end
        last_sent_tag = record_tag[id];
        sent_any = 1'b1;
        transfers++;
        last_transfer_edge = edge_count;
      end

      if (resync) begin
        resyncs++;
        if (dut.arrival_valid != '0) resync_arrival++;
        if (load != '0) resync_loads++;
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
        drop_in_merge(FATE_DROPPED);
        withdraw_shards();
        resync_waiting = 1'b1;
      end else begin
        if (dut.output_load) begin
          if (in_merge[head_shard].size() == 0) begin
            fail($sformatf("head on shard %0d, which has no record in the merge", head_shard));
          end else begin
            id = in_merge[head_shard].pop_front();
            if (dut.selected[31:0] !== 32'(id)) begin
              fail($sformatf("head shows record %0d, shard %0d's oldest is %0d", dut.selected[31:0], head_shard, id));
            end
            if (taken) void'(stage.pop_front());
            stage.push_back(id);
          end
        end else if (taken) begin
          void'(stage.pop_front());
        end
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

      if (stage.size() > stage_most) stage_most = stage.size();
      for (int s = 0; s < SHARDS; s++) begin
        if (in_merge[s].size() > most_in_merge[s]) most_in_merge[s] = in_merge[s].size();
        if (in_merge[s].size() > 3) fail($sformatf("shard %0d has %0d records in the merge", s, in_merge[s].size()));
      end
    end
  end

  // drive the feed, the marker and the shards between edges
  always @(negedge clk) begin : drive
    int shard;
    logic [TAG_WIDTH-1:0] marker_tag;
    logic [TAG_WIDTH-1:0] oldest;
    bit found;

    case (ready_mode)
      READY_HIGH: port_ready = 1'b1;
      READY_LOW: port_ready = 1'b0;
      READY_RANDOM: port_ready = $urandom_range(999, 0) >= ready_low_per_mille;
      READY_DROP_ON_VALID: begin
        if (port_valid) ready_mode = READY_LOW;
        port_ready = !port_valid;
      end
      default: port_ready = 1'b1;
    endcase

    // send the marker, then republish on a few shards with its stamp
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
        for (int s = 0; s < SHARDS; s++) begin
          last_started[s] = marker_tag;
          started_any[s] = 1'b1;
          if ($urandom_range(1, 0) == 1) add_record(s, marker_tag, $urandom_range(delay_max, LEAST_DELAY));
        end
      end
    end

    if (jump_requested) begin
      newest_tag = newest_tag + TAG_WIDTH'(AGE_LIMIT + 16);
      jump_requested = 1'b0;
    end

    if (!reset && !resync_waiting && !marker_sent) begin
      // A shard owes a stamp only while its floor is already valid, as a
      // missed record leaves one, and the stamp follows its last started delta.
      for (int s = 0; s < SHARDS; s++) begin
        if (!stamp_owed[s] && pending[s].size() != 0 && started_any[s] && $urandom_range(999, 0) < stamp_per_mille) begin
          stamp_owed[s] = 1'b1;
        end else if (stamp_owed[s] && $urandom_range(999, 0) < reread_per_mille) begin
          add_record(s, last_started[s], $urandom_range(delay_max, LEAST_DELAY));
          stamp_owed[s] = 1'b0;
        end
      end

      // new deltas
      if ($urandom_range(999, 0) < new_per_mille) begin
        shard = only_shard >= 0 ? only_shard : $urandom_range(SHARDS - 1, 0);
        new_delta(shard, $urandom_range(delay_max, LEAST_DELAY));
      end
    end

    // shard ports, the floor the oldest of the records and the owed stamp
    for (int s = 0; s < SHARDS; s++) begin
      found = pending[s].size() != 0 || stamp_owed[s];
      oldest = pending[s].size() != 0 ? pending[s][0].tag : last_started[s];
      if (stamp_owed[s] && pending[s].size() != 0 && !not_newer(oldest, last_started[s])) oldest = last_started[s];
      floor_valid[s] = found;
      floor[s] = found ? oldest : TAG_WIDTH'($urandom);
      shard_valid[s] = pending[s].size() != 0 && pending[s][0].due <= edge_count;
      shard_data[s] = shard_valid[s] ? record_data[pending[s][0].id] : '0;
      shard_tag[s] = shard_valid[s] ? pending[s][0].tag : '0;
    end
  end

  task automatic edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string name);
    longint start = edge_count;
    new_per_mille = 0;
    stamp_per_mille = 0;
    reread_per_mille = 1000;
    ready_mode = READY_HIGH;
    while ((waiting_records() != 0 || resync_waiting || dut.g_age.pending) && edge_count - start < SETTLE_EDGES) begin
      @(negedge clk);
    end
    if (waiting_records() != 0 || resync_waiting) begin
      fail($sformatf("%s: %0d records still held after %0d edges", name, waiting_records(), SETTLE_EDGES));
    end
    reread_per_mille = 0;
    only_shard = -1;
    edges(4);
  endtask

  function automatic int merge_most();
    int most = 0;
    for (int s = 0; s < SHARDS; s++) if (most_in_merge[s] > most) most = most_in_merge[s];
    return most;
  endfunction

  function automatic void clear_most();
    for (int s = 0; s < SHARDS; s++) most_in_merge[s] = 0;
    stage_most = 0;
  endfunction

  initial begin : phases
    int seed = 1;
    int rounds = 40;
    longint first_edge;
    longint moved;
    int resyncs_before;
    int failures_before;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("rounds=%d", rounds));
    $display("merge arrival: seed %0d, records due %0d edges after their floor at the least", seed, LEAST_DELAY);

    reset = 1'b1;
    edges(6);
    reset = 1'b0;
    edges(4);

    // stream at the least delay with the feed ready
    $display("[%0d] stream: one delta per edge on random shards, feed ready", edge_count);
    ready_mode = READY_HIGH;
    new_per_mille = 1000;
    delay_max = LEAST_DELAY;
    edges(100);
    moved = transfers;
    edges(1000);
    moved = transfers - moved;
    $display("[%0d] stream: %0d transfers in 1000 edges", edge_count, moved);
    if (moved != 1000) fail($sformatf("stream: %0d transfers in 1000 edges with the feed ready", moved));
    drain("stream");

    // a run of eight records buffered on one shard, feed ready
    $display("[%0d] run on one shard: eight records wait in the shard, feed ready", edge_count);
    for (int k = 0; k < 8; k++) begin
      new_delta(5, 12 - k);
      edges(1);
    end
    first_edge = edge_count;
    moved = transfers;
    edges(30);
    $display("[%0d] run on one shard: %0d records, the last %0d edges after the first was due", edge_count,
             transfers - moved, last_transfer_edge - first_edge);
    drain("run on one shard");

    // floors that appear while another shard holds newer records
    $display("[%0d] floor appears: shard 2 idle, then one delta on it and newer ones on shard 6", edge_count);
    for (int late = 0; late < 12; late++) begin
      ready_mode = READY_HIGH;
      for (int k = 0; k < 3; k++) begin
        new_delta(6, LEAST_DELAY);
        edges(1);
      end
      new_delta(2, LEAST_DELAY + late);
      edges(1);
      for (int k = 0; k < 6; k++) begin
        new_delta(6, LEAST_DELAY);
        edges(1);
      end
      drain("floor appears");
    end

    // random traffic at the least delay, with owed stamps and rereads
    $display("[%0d] random: deltas due 3 to 12 edges after their floor, owed stamps, random ready", edge_count);
    ready_mode = READY_RANDOM;
    ready_low_per_mille = 300;
    new_per_mille = 800;
    delay_max = 12;
    stamp_per_mille = 20;
    reread_per_mille = 60;
    edges(8000);
    drain("random");
    delay_max = LEAST_DELAY;

    // records held at the merge while the feed stalls
    $display("[%0d] depth: records per shard in the merge's registers", edge_count);
    clear_most();
    ready_mode = READY_LOW;
    edges(4);
    only_shard = 3;
    new_per_mille = 1000;
    edges(30);
    $display("[%0d] depth, stall from idle: %0d in the merge, %0d in the output stage", edge_count, merge_most(),
             stage_most);
    if (merge_most() != 2 || stage_most != 1) fail("depth, stall from idle: two in the merge and one in the output stage expected");
    drain("depth, stall from idle");

    clear_most();
    ready_mode = READY_DROP_ON_VALID;
    only_shard = 3;
    new_per_mille = 1000;
    edges(30);
    $display("[%0d] depth, stall at the first record: %0d in the merge, %0d in the output stage", edge_count,
             merge_most(), stage_most);
    drain("depth, stall at the first record");

    clear_most();
    ready_mode = READY_HIGH;
    only_shard = 3;
    new_per_mille = 1000;
    edges(30);
    ready_mode = READY_LOW;
    edges(30);
    $display("[%0d] depth, stall while streaming: %0d in the merge, %0d in the output stage", edge_count,
             merge_most(), stage_most);
    drain("depth, stall while streaming");

    // age: three records held on one shard, then the tags jump past the limit
    $display("[%0d] age: a shard fills front, spare and arrival, then the tags jump", edge_count);
    for (int round = 0; round < rounds; round++) begin
      ready_mode = READY_HIGH;
      only_shard = round % SHARDS;
      new_per_mille = 1000;
      edges($urandom_range(12, 4));
      ready_mode = READY_LOW;
      edges($urandom_range(4, 0));
      resyncs_before = resyncs;
      jump_requested = 1'b1;
      edges(8);
      if (resyncs == resyncs_before) fail("age: no resync after the tags jumped past the limit");
      ready_mode = READY_RANDOM;
      new_per_mille = 600;
      only_shard = -1;
      edges($urandom_range(40, 10));
    end
    drain("age");
    $display("[%0d] age: %0d resyncs, %0d with a record in an arrival register, %0d with a load on the edge",
             edge_count, resyncs, resync_arrival, resync_loads);

    // reset with records in the arrival registers
    $display("[%0d] reset: records in the arrival registers when reset rises", edge_count);
    for (int round = 0; round < 20; round++) begin
      ready_mode = READY_RANDOM;
      new_per_mille = 900;
      edges($urandom_range(40, 10));
      reset = 1'b1;
      edges($urandom_range(4, 1));
      if (port_valid) fail("reset: port valid during reset");
      reset = 1'b0;
      edges($urandom_range(5, 1));
    end
    drain("reset");
    $display("[%0d] reset: %0d of 20 resets found a record in an arrival register", edge_count, reset_arrival);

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
    $display("[%0d] loads with the arrival gate closed: %0d", edge_count, closed_loads);
    if (closed_loads != 0) fail($sformatf("%0d records found the arrival gate closed", closed_loads));
    if (resync_arrival == 0) fail("no resync found a record in an arrival register");
    if (reset_arrival == 0) fail("no reset found a record in an arrival register");

    if (failures == 0) $display("BENCH PASS: %0d edges, %0d transfers", edge_count, transfers);
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
