// Tier merge

module merge
  import dragontail_pkg::*;
#(
  parameter int WIDTH = FD_BITS,
  parameter int INDEX_LSB = 96,
  parameter int ZERO_LSB = 118,
  parameter int ZERO_MSB = 127,
  parameter bit SHALLOW = 1'b0,
  localparam int GATES = 2 * SHARDS + 3 + int'(SHALLOW)
) (
  input  logic clk,
  input  logic reset,

  // gated clocks: front registers, spare registers, then the floors, the two output entries and the marker tag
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

  localparam int FLOOR_GATE = 2 * SHARDS;
  localparam int OUTPUT_GATE = 2 * SHARDS + 1;
  localparam int MARKER_GATE = 2 * SHARDS + 3;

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

  // merge input registers, two per shard
  logic [SHARDS-1:0] input_valid;
  logic [SHARDS-1:0] spare_valid;
  logic [SHARDS-1:0] load;
  logic [SHARDS-1:0] pop;
  logic [SHARDS-1:0] valid_next;
  logic [SHARDS-1:0] spare_next;
  logic [SHARDS-1:0][WIDTH-1:0] input_data;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] input_tag;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] spare_tags;

  // registered floors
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

  // The front register of each shard is compared and sent. The spare register
  // behind it takes a record that arrives while the front is held, so the
  // ready to the shard can come from a flop and still let one shard send on
  // consecutive cycles.
  for (genvar i = 0; i < SHARDS; i++) begin : g_input
    logic [WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0] tag;
    logic [WIDTH-1:0] spare_data;
    logic [TAG_WIDTH-1:0] spare_tag;

    always_ff @(posedge gated_clk[i]) begin
      data <= spare_valid[i] ? spare_data : shard_data[i];
      tag <= spare_valid[i] ? spare_tag : shard_tag[i];
    end

    always_ff @(posedge gated_clk[SHARDS + i]) begin
      spare_data <= shard_data[i];
      spare_tag <= shard_tag[i];
    end

    assign input_data[i] = data;
    assign input_tag[i] = tag;
    assign spare_tags[i] = spare_tag;

    // The spare is clocked for any record that arrives behind a held front,
    // which keeps the head logic off its root gate. Its content counts only
    // while spare_valid is set.
    assign gate_enable[i] = take_front[i];
    assign gate_enable[SHARDS + i] = load[i] && input_valid[i];
  end

  // register the floors as they arrive
  // A registered floor lags the shard by one edge. That is safe because a floor only moves to a newer tag, or
  // appears with the newest tag, or leaves with its record into the input register, which then stands for it.
  always_ff @(posedge gated_clk[FLOOR_GATE]) begin
    if (reset) begin
      floor_held <= '0;
    end else begin
      floor_held <= floor_valid;
    end
    floor_tag <= floor;
  end

  assign gate_enable[FLOOR_GATE] = floor_valid != '0 || floor_held != '0;

  // form each shard's front
  // A shard's front is its input register while that holds a record, since every floor of the shard is then
  // at or after it, and else its floor. The tie bit puts a record ahead of a floor with the same tag.
  for (genvar i = 0; i < SHARDS; i++) begin : g_front
    assign front_key[i] = input_valid[i] ? {input_tag[i], 1'b0} : {floor_tag[i], 1'b1};
    assign front_valid[i] = input_valid[i] || floor_held[i];
  end

  // form each shard's front for the next edge
  // The front stays unless the shard is popped, so two keys cover both cases. A popped shard's front is
  // its spare, the record arriving now or its floor.
  for (genvar i = 0; i < SHARDS; i++) begin : g_next_front
    logic stay_valid;
    logic pop_valid;
    logic [TAG_WIDTH-1:0] arriving_tag;
    logic [TAG_WIDTH-1:0] stay_tag;

    assign arriving_tag = spare_valid[i] ? spare_tags[i] : shard_tag[i];
    assign stay_tag = input_valid[i] ? input_tag[i] : arriving_tag;
    assign stay_valid = (input_valid[i] || load[i] || spare_valid[i]) && !resync;
    assign pop_valid = load[i] || spare_valid[i];
    assign stay_key[i] = stay_valid ? {stay_tag, 1'b0} : {floor[i], 1'b1};
    assign pop_key[i] = pop_valid ? {arriving_tag, 1'b0} : {floor[i], 1'b1};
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
  // A record goes to the front register when that is empty or sent on this
  // edge, else to the spare. The ready to the shard is low only while the
  // spare is full. The head is popped straight from its one-hot, to keep the
  // OR of all heads off these paths.
  assign output_load = head != '0 && output_open && !resync;
  assign pop = head & {SHARDS{output_open && !resync}};
  assign take_front = (~input_valid | pop) & (spare_valid | load);
  assign take_spare = load & input_valid & ~pop;
  assign valid_next = resync ? '0 : (input_valid & ~pop) | load | spare_valid;
  assign spare_next = resync ? '0 : (spare_valid & ~pop) | take_spare;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
      spare_valid <= '0;
      shard_ready <= '0;
    end else begin
      input_valid <= valid_next;
      spare_valid <= spare_next;
      shard_ready <= ~spare_next;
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
  // A newer record needs at least four more edges to reach an input register, and by then the registered floor
  // here holds the older delta, so no floor shadow is kept. The check below holds the shard to those four edges.
  logic [2:0][TAG_WIDTH-1:0] tag_history;
  logic [TAG_WIDTH-1:0] last_sent;
  logic sent_before;
  logic ready_before;

  always_ff @(posedge clk) begin
    tag_history <= {tag_history[1:0], newest_tag};
    ready_before <= port_ready;
    if (reset) begin
      sent_before <= 1'b0;
    end else if (output_load) begin
      sent_before <= 1'b1;
      last_sent <= head_tag;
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

      // the feed leaves in tag order
      if (output_load && sent_before) begin
        assert (not_newer(last_sent, head_tag));
      end
    end
  end

endmodule
