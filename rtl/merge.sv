// Tier merge

module merge
  import dragontail_pkg::*;
#(
  parameter int WIDTH = FD_BITS,
  parameter int INDEX_LSB = 96,
  parameter int ZERO_LSB = 118,
  parameter int ZERO_MSB = 127,
  parameter bit SHALLOW = 1'b0,
  localparam int GATES = 3 * SHARDS + 3 + int'(SHALLOW)
) (
  input  logic clk,
  input  logic reset,

  // gated clocks: front, spare and arrival registers, then the floors, the two output entries and the marker tag
  input  logic [GATES-1:0] gated_clk,
  output logic [GATES-1:0] gate_enable,

  // tier ports of the shards
  input  logic [SHARDS-1:0] shard_valid,
  output logic [SHARDS-1:0] shard_ready,
  input  logic [SHARDS-1:0][WIDTH-1:0] shard_data,
  input  logic [SHARDS-1:0][TAG_WIDTH-1:0] shard_tag,
  input  logic [SHARDS-1:0][TAG_WIDTH-1:0] floor,
  input  logic [SHARDS-1:0] floor_valid,

  // ordering and tier resync
  input  logic [TAG_WIDTH-1:0] newest_tag,
  input  logic marker_sent,
  output logic resync,
  output logic marker_request,

  // feed port
  output logic port_valid,
  input  logic port_ready,
  output logic [WIDTH-1:0] port_data
);

  localparam int ARRIVAL_GATE = 2 * SHARDS;
  localparam int FLOOR_GATE = 3 * SHARDS;
  localparam int OUTPUT_GATE = 3 * SHARDS + 1;
  localparam int MARKER_GATE = 3 * SHARDS + 3;

  // x is below y, unsigned
  // Build the comparison as a balanced tree, because a subtraction maps to a carry chain that is too slow
  // in front of the selection.
  function automatic logic below(input logic [TAG_WIDTH-1:0] x, input logic [TAG_WIDTH-1:0] y);
    logic [TAG_WIDTH-1:0] less;
    logic [TAG_WIDTH-1:0] same;
    less = ~x & y;
    same = ~(x ^ y);
    for (int span = 1; span < TAG_WIDTH; span = span * 2) begin
      for (int k = 0; k < TAG_WIDTH; k = k + 2 * span) begin
        less[k] = less[k + span] || (same[k + span] && less[k]);
        same[k] = same[k + span] && same[k];
      end
    end
    return less[0];
  endfunction

  // a is not newer than b, modulo 2^16
  function automatic logic not_newer(input logic [TAG_WIDTH-1:0] a, input logic [TAG_WIDTH-1:0] b);
    logic [TAG_WIDTH-1:0] a_low;
    logic [TAG_WIDTH-1:0] b_low;
    a_low = {1'b0, a[TAG_WIDTH-2:0]};
    b_low = {1'b0, b[TAG_WIDTH-2:0]};
    return !(a[TAG_WIDTH-1] ^ b[TAG_WIDTH-1] ^ below(b_low, a_low));
  endfunction

  // a is older than b
  function automatic logic older(input logic [TAG_WIDTH-1:0] a, input logic [TAG_WIDTH-1:0] b);
    return not_newer(a, b) && a != b;
  endfunction

  // a is not newer than b, for tags with a tie bit below
  function automatic logic key_not_newer(input logic [TAG_WIDTH:0] a, input logic [TAG_WIDTH:0] b);
    return !(a[TAG_WIDTH] ^ b[TAG_WIDTH] ^ below(b[TAG_WIDTH-1:0], a[TAG_WIDTH-1:0]));
  endfunction

  // bits the merge keeps: all but the shard index and the zero field
  function automatic logic [WIDTH-1:0] keep_mask();
    logic [WIDTH-1:0] mask;
    mask = '1;
    for (int b = ZERO_LSB; b <= ZERO_MSB; b++) begin
      mask[b] = 1'b0;
    end
    for (int b = INDEX_LSB; b < INDEX_LSB + 3; b++) begin
      mask[b] = 1'b0;
    end
    return mask;
  endfunction

  // tag is at or before limit, or strictly before it
  function automatic logic is_old(input logic [TAG_WIDTH-1:0] tag, input logic [TAG_WIDTH-1:0] limit, input logic strict);
    return strict ? older(tag, limit) : not_newer(tag, limit);
  endfunction

  localparam logic [WIDTH-1:0] KEEP = keep_mask();

  // Check assertions only once a reset has been seen, since a random start
  // before it is no state of the design. The flag drives nothing else.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // merge input registers, three per shard
  logic [SHARDS-1:0] arrival_valid;
  logic [SHARDS-1:0] input_valid;
  logic [SHARDS-1:0] spare_valid;
  logic [SHARDS-1:0] load;
  logic [SHARDS-1:0] pop;
  logic [SHARDS-1:0] stays;
  logic [SHARDS-1:0] arrival_stays;
  logic [SHARDS-1:0] arrival_next;
  logic [SHARDS-1:0] valid_next;
  logic [SHARDS-1:0] spare_next;
  logic [SHARDS-1:0] ready_next;
  logic [SHARDS-1:0][WIDTH-1:0] input_data;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] input_tag;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] spare_tags;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] arrival_tags;
  logic feed_was_ready;

  // floors, registered twice
  logic [SHARDS-1:0][TAG_WIDTH-1:0] arrival_floor;
  logic [SHARDS-1:0] arrival_floor_held;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] floor_tag;
  logic [SHARDS-1:0] floor_held;

  // fronts and selection
  logic [SHARDS-1:0][TAG_WIDTH:0] front_key;
  logic [SHARDS-1:0] front_valid;
  wire  [SHARDS-1:0][SHARDS-1:0] ahead;
  logic [SHARDS-1:0][TAG_WIDTH:0] stay_key;
  logic [SHARDS-1:0][TAG_WIDTH:0] pop_key;
  logic [TAG_WIDTH:0] popped_key;
  logic [SHARDS-1:0] popped_first;
  logic [SHARDS-1:0] popped_last;

  // input register loads
  logic [SHARDS-1:0] take_front;
  logic [SHARDS-1:0] take_spare;

  logic [SHARDS-1:0] oldest;
  logic [SHARDS-1:0] head;
  logic [TAG_WIDTH-1:0] head_tag;
  logic [2:0] head_index;
  logic output_load;
  logic [WIDTH-1:0] selected;

  // output stage
  logic [1:0][WIDTH-1:0] output_data;
  logic [1:0] output_count;
  logic [1:0] count_next;
  logic output_open;
  logic read_slot;
  logic write_slot;
  logic taken;

  assign load = shard_valid & shard_ready;

  // Every record from a shard lands in its arrival register, which is placed
  // at the shard's pins and loads with no other logic on the port. The front
  // register is compared and sent, and the spare holds a record between the
  // two. Front and spare load only from registers, so each pair's order is
  // formed from registered tags one edge ahead.
  for (genvar i = 0; i < SHARDS; i++) begin : g_input
    logic [WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0] tag;
    logic [WIDTH-1:0] spare_data;
    logic [TAG_WIDTH-1:0] spare_tag;
    logic [WIDTH-1:0] arrival_data;
    logic [TAG_WIDTH-1:0] arrival_tag;

    always_ff @(posedge gated_clk[ARRIVAL_GATE + i]) begin
      arrival_data <= shard_data[i];
      arrival_tag <= shard_tag[i];
    end

    always_ff @(posedge gated_clk[i]) begin
      data <= spare_valid[i] ? spare_data : arrival_data;
      tag <= spare_valid[i] ? spare_tag : arrival_tag;
    end

    always_ff @(posedge gated_clk[SHARDS + i]) begin
      spare_data <= arrival_data;
      spare_tag <= arrival_tag;
    end

    assign input_data[i] = data;
    assign input_tag[i] = tag;
    assign spare_tags[i] = spare_tag;
    assign arrival_tags[i] = arrival_tag;

    // Clock the arrival register whenever the shard may send, without its
    // valid, to keep the port off the root gate. A shard with no floor on the
    // previous edge holds no record, so that edge's floor narrows the enable.
    assign gate_enable[i] = take_front[i];
    assign gate_enable[SHARDS + i] = take_spare[i];
    assign gate_enable[ARRIVAL_GATE + i] = shard_ready[i] && arrival_floor_held[i];
  end

  // register the floors twice
  // The front's floor lags the shard by two edges. That is safe because a floor only moves to a newer tag, or
  // appears with the newest tag, or leaves with its record into the arrival register, whose record is newer.
  // The first stage runs on the free clock, since a gate for it would have to take the floor valid from the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_floor_held <= '0;
    end else begin
      arrival_floor_held <= floor_valid;
    end
    arrival_floor <= floor;
  end

  always_ff @(posedge gated_clk[FLOOR_GATE]) begin
    if (reset) begin
      floor_held <= '0;
    end else begin
      floor_held <= arrival_floor_held;
    end
    floor_tag <= arrival_floor;
  end

  assign gate_enable[FLOOR_GATE] = arrival_floor_held != '0 || floor_held != '0;

  // form each shard's front
  // A shard's front is its front register while that holds a record, since every floor of the shard is then
  // at or after it, and else its floor. A record in the arrival register alone leaves the floor as the front.
  // The tie bit puts a record ahead of a floor with the same tag.
  for (genvar i = 0; i < SHARDS; i++) begin : g_front
    assign front_key[i] = input_valid[i] ? {input_tag[i], 1'b0} : {floor_tag[i], 1'b1};
    assign front_valid[i] = input_valid[i] || floor_held[i];
  end

  // form each shard's front for the next edge
  // The front stays unless the shard is popped, so two keys cover both cases. A front that stays or fills
  // from empty holds its record or takes the arrival register. A popped shard's front is its spare, its
  // arrival register or its floor. Every key is a register, so no port reaches the order.
  for (genvar i = 0; i < SHARDS; i++) begin : g_next_front
    logic stay_valid;
    logic pop_valid;
    logic [TAG_WIDTH-1:0] stay_tag;
    logic [TAG_WIDTH-1:0] pop_tag;

    assign stay_tag = input_valid[i] ? input_tag[i] : arrival_tags[i];
    assign pop_tag = spare_valid[i] ? spare_tags[i] : arrival_tags[i];
    assign stay_valid = (input_valid[i] || arrival_valid[i]) && !resync;
    assign pop_valid = spare_valid[i] || arrival_valid[i];
    assign stay_key[i] = stay_valid ? {stay_tag, 1'b0} : {arrival_floor[i], 1'b1};
    assign pop_key[i] = pop_valid ? {pop_tag, 1'b0} : {arrival_floor[i], 1'b1};
  end

  // compare the popped shard's next front with every other
  always_comb begin
    popped_key = '0;
    for (int i = 0; i < SHARDS; i++) begin
      popped_key = popped_key | (pop_key[i] & {(TAG_WIDTH + 1){head[i]}});
    end
  end

  for (genvar j = 0; j < SHARDS; j++) begin : g_popped
    assign popped_first[j] = key_not_newer(popped_key, stay_key[j]);
    assign popped_last[j] = key_not_newer(stay_key[j], popped_key);
  end

  // compare every pair of fronts one edge ahead, the lower shard first on a tie
  // Registering the order takes the sixteen-bit comparisons out of the cycle
  // that picks and sends the head. At most one shard is popped on an edge.
  for (genvar i = 0; i < SHARDS; i++) begin : g_row
    for (genvar j = 0; j < SHARDS; j++) begin : g_column
      if (i < j) begin : g_pair
        logic first;
        logic stay_first;

        assign stay_first = key_not_newer(stay_key[i], stay_key[j]);

        always_ff @(posedge clk) begin
          first <= pop[i] ? popped_first[j] : pop[j] ? popped_last[i] : stay_first;
        end

        assign ahead[i][j] = first;
        assign ahead[j][i] = !first;

        // the registered order matches the fronts
        always_ff @(posedge clk) begin
          if (checking && !reset && front_valid[i] && front_valid[j]) begin
            assert (first == key_not_newer(front_key[i], front_key[j]));
          end
        end
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // send the oldest front when it is a record
  for (genvar i = 0; i < SHARDS; i++) begin : g_head
    assign oldest[i] = front_valid[i] && (ahead[i] | ~front_valid) == '1;
    assign head[i] = oldest[i] && input_valid[i];
  end

  always_comb begin
    head_tag = '0;
    head_index = '0;
    selected = '0;
    for (int i = 0; i < SHARDS; i++) begin
      head_tag = head_tag | (input_tag[i] & {TAG_WIDTH{head[i]}});
      head_index = head_index | (3'(i) & {3{head[i]}});
      selected = selected | (input_data[i] & {WIDTH{head[i]}});
    end
  end

  // input valid and ready
  // The three registers of a shard form a queue: front, spare, arrival. The
  // front fills from the spare, else from the arrival register, and the spare
  // from the arrival register. The arrival register holds its record only
  // when front and spare both stay full, and then the shard is not ready.
  assign output_load = head != '0 && output_open && !resync;
  assign pop = head & {SHARDS{output_open && !resync}};
  assign stays = input_valid & ~pop;
  assign take_front = ~stays & (spare_valid | arrival_valid);
  assign take_spare = arrival_valid & (stays ^ spare_valid);
  assign arrival_stays = arrival_valid & stays & spare_valid;
  assign valid_next = resync ? '0 : stays | spare_valid | arrival_valid;
  assign spare_next = resync ? '0 : (stays & (spare_valid | arrival_valid)) | (spare_valid & arrival_valid);
  assign arrival_next = resync ? '0 : arrival_stays | load;

  // A shard may fill all three registers only while its feed was ready on the
  // last edge, and two otherwise. A feed that stalls from idle then leaves
  // each shard the two places it had ahead of the arrival register, so the
  // full-depth path keeps its depth of seven records per shard.
  for (genvar i = 0; i < SHARDS; i++) begin : g_ready
    logic [1:0] held;

    assign held = 2'(valid_next[i]) + 2'(spare_next[i]) + 2'(arrival_next[i]);
    assign ready_next[i] = held < 2'd2 || (held == 2'd2 && feed_was_ready);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= '0;
      input_valid <= '0;
      spare_valid <= '0;
      shard_ready <= '0;
      feed_was_ready <= 1'b0;
    end else begin
      arrival_valid <= arrival_next;
      input_valid <= valid_next;
      spare_valid <= spare_next;
      shard_ready <= ready_next;
      feed_was_ready <= port_ready;
    end
  end

  // feed output entries
  // The feed's ready comes late from the east pins, and the root gates are
  // clocked about 200 ps ahead of the registers, so the ready only moves the
  // read slot and the count. Every load decides on output_open, a flop.
  for (genvar e = 0; e < 2; e++) begin : g_output
    always_ff @(posedge gated_clk[OUTPUT_GATE + e]) begin
      output_data[e] <= selected & KEEP;
      output_data[e][INDEX_LSB +: 3] <= head_index;
    end

    assign gate_enable[OUTPUT_GATE + e] = output_load && write_slot == 1'(e);
  end

  assign taken = port_valid && port_ready;
  assign write_slot = read_slot ^ output_count[0];
  assign port_data = output_data[read_slot];

  // count the held records
  // A resync keeps only the record on the port, as the feed has seen it.
  always_comb begin
    if (resync) begin
      count_next = 2'(port_valid && !port_ready);
    end else begin
      count_next = output_count + 2'(output_load) - 2'(taken);
    end
  end

  // Fill the second entry only after an edge at which the feed was ready. A
  // feed that stalls from idle then holds one record, as the single output
  // register did, so the full-depth path behind it keeps its depth.
  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
      output_open <= 1'b1;
      read_slot <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      output_count <= count_next;
      output_open <= count_next == '0 || (count_next == 2'd1 && port_ready);
      read_slot <= read_slot ^ taken;
      port_valid <= count_next != '0;
    end
  end

  // age check and tier resync
  if (SHALLOW) begin : g_age
    logic pending;
    logic seen;
    logic resync_pulse;
    logic release_pending;
    logic [TAG_WIDTH-1:0] marker_tag;
    logic [TAG_WIDTH-1:0] reference;
    logic [SHARDS-1:0] front_old;
    logic age_hit;

    // Normally a tag is old at 2^14 behind the newest. After a drop, and once the marker is out,
    // anything older than the marker shows that some shard has not yet started it.
    assign reference = seen ? marker_tag : newest_tag - TAG_WIDTH'(1 << (TAG_WIDTH - 2));

    for (genvar j = 0; j < SHARDS; j++) begin : g_front_age
      assign front_old[j] = front_valid[j] && is_old(front_key[j][TAG_WIDTH:1], reference, seen);
    end

    assign age_hit = front_old != '0;

    // Register the check and act one edge later, since the drop only has to come before 2^15.
    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
        seen <= 1'b0;
        resync_pulse <= 1'b0;
        release_pending <= 1'b0;
      end else begin
        resync_pulse <= !pending && !resync_pulse && age_hit;
        release_pending <= pending && seen && !release_pending && !age_hit;
        if (resync_pulse) begin
          pending <= 1'b1;
        end else if (release_pending) begin
          pending <= 1'b0;
        end
        if (release_pending) begin
          seen <= 1'b0;
        end else if (marker_request && marker_sent) begin
          seen <= 1'b1;
        end
      end
    end

    // take the marker's tag
    always_ff @(posedge gated_clk[MARKER_GATE]) begin
      marker_tag <= newest_tag;
    end

    assign gate_enable[MARKER_GATE] = marker_request && marker_sent;
    assign marker_request = pending && !seen;
    assign resync = resync_pulse;
  end else begin : g_lossless
    assign marker_request = 1'b0;
    assign resync = 1'b0;

    // a lossless tier never asks for a marker
    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert (!marker_sent);
      end
    end
  end

  // assertions
  // Ingress tags a delta only as its shard's queue takes it, and the shard's floor shows the delta from that edge.
  // A newer record needs at least four more edges to reach the arrival register and one more to reach the front,
  // and the floor here holds the older delta two edges after it was tagged, so no floor shadow is kept. The check
  // below holds the shard to those four edges.
  logic [2:0][TAG_WIDTH-1:0] tag_history;
  logic [TAG_WIDTH-1:0] last_sent;
  logic sent_before;
  logic sent_far;
  logic ready_before;
  logic [TAG_WIDTH-1:0] last_behind;
  logic [TAG_WIDTH-1:0] head_behind;

  // The order check measures both tags behind the newest tag, as the merge orders its fronts. Once the last
  // record loaded is half the tag range behind, every live record is newer and the distance would soon wrap,
  // so the check waits for the next load.
  assign last_behind = newest_tag - last_sent;
  assign head_behind = newest_tag - head_tag;

  always_ff @(posedge clk) begin
    tag_history <= {tag_history[1:0], newest_tag};
    ready_before <= port_ready;
    if (reset) begin
      sent_before <= 1'b0;
      sent_far <= 1'b0;
    end else if (output_load) begin
      sent_before <= 1'b1;
      sent_far <= 1'b0;
      last_sent <= head_tag;
    end else if (last_behind[TAG_WIDTH-1]) begin
      sent_far <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      // one oldest front at most
      assert ((oldest & (oldest - 1'b1)) == '0);

      // the output entries neither overflow nor underflow
      assert (output_count != 2'd3);
      assert (port_valid == (output_count != '0));
      assert (!(output_load && output_count == 2'd2));
      assert (!(taken && output_count == '0));

      // a second record only follows an edge with the feed ready
      assert (output_open == (output_count == '0 || (output_count == 2'd1 && ready_before)));

      // records arrive four edges after their tag
      for (int i = 0; i < SHARDS; i++) begin
        if (load[i]) begin
          assert (older(shard_tag[i], tag_history[2]));
        end
      end

      // a record finds its arrival register clocked and free
      for (int i = 0; i < SHARDS; i++) begin
        if (load[i]) begin
          assert (arrival_floor_held[i]);
          assert (!arrival_stays[i]);
        end
        assert (!spare_valid[i] || input_valid[i]);
      end

      // the feed leaves in tag order
      if (output_load && sent_before && !sent_far && !last_behind[TAG_WIDTH-1]) begin
        feed_order: assert (head_behind <= last_behind);
      end
    end
  end

endmodule
