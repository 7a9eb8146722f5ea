// Ingress

module ingress
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // gated clocks and their enables
  input  logic skid_clk,
  input  logic e0_clk,
  input  logic history_clk,
  input  logic credit_clk,
  output logic skid_enable,
  output logic e0_enable,
  output logic history_enable,
  output logic credit_enable,

  // delta port
  input  logic in_valid,
  output logic in_ready,
  input  logic [DELTA_BITS-1:0] in_data,

  // control and tier resync
  input  logic ingress_enable,
  input  logic [1:0] marker_request,
  output logic marker_sent,
  output logic [TAG_WIDTH-1:0] newest_tag,

  // broadcast bus
  output logic [SHARDS-1:0] dlt_valid,
  output logic [DELTA_BITS-1:0] dlt_data,
  output logic [TAG_WIDTH-1:0] dlt_tag,
  output logic dlt_seq_error,
  output logic [1:0] dlt_marker,
  input  logic [SHARDS-1:0] dlt_credit,

  // events
  output logic accepted,
  output logic accepted_seq_error
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // x is below y in bits 30:0
  function automatic logic below(input logic [31:0] x, input logic [31:0] y);
    logic [31:0] less;
    logic [31:0] same;
    less = ~x & y & 32'h7fff_ffff;
    same = ~(x ^ y) | 32'h8000_0000;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int k = 0; k < 32; k = k + 2 * span) begin
        less[k] = less[k + span] || (same[k + span] && less[k]);
        same[k] = same[k + span] && same[k];
      end
    end
    return less[0];
  endfunction

  // Reserved bits 111:105 and 127:115 are dropped here and read as zero on the bus.
  localparam logic [DELTA_BITS-1:0] FIELDS = {{13{1'b0}}, {3{1'b1}}, {7{1'b0}}, {105{1'b1}}};

  logic accept;

  // sequence history
  logic [31:0] last_seq;
  logic have_previous;
  logic seq_rises;
  logic in_seq_error;

  // skid entry
  logic skid_valid;
  logic [DELTA_BITS-1:0] skid_data;
  logic [SHARDS-1:0] skid_select;
  logic skid_seq_error;

  // ingress register (E0)
  logic e0_valid;
  logic [1:0] e0_marker;
  logic [DELTA_BITS-1:0] e0_data;
  logic [SHARDS-1:0] e0_select;
  logic e0_seq_error;
  logic e0_is_marker;

  // credits, sends and tags
  logic [SHARDS-1:0][CREDIT_BITS-1:0] credit;
  logic [SHARDS-1:0][CREDIT_BITS-1:0] credit_left;
  logic [SHARDS-1:0] credit_kept;
  logic [SHARDS-1:0] go;
  logic [SHARDS-1:0] go_next;
  logic [TAG_WIDTH-1:0] tag;

  // moves
  logic e0_send;
  logic e0_free;
  logic e0_take_skid;
  logic e0_take_input;
  logic skid_take_input;
  logic skid_valid_next;
  logic marker_load;
  logic [SHARDS-1:0] in_select;
  logic e0_valid_next;
  logic [1:0] e0_marker_next;
  logic [SHARDS-1:0] e0_select_next;
  logic [SHARDS-1:0] delta_next;
  logic marker_go;

  assign accept = in_valid && in_ready;

  // check that the sequence rises
  // The step is in 1 to 2^31 - 1 when the top bit of (sequence - previous) is clear and the two differ. The
  // borrow comes from a balanced tree, because in_data arrives late and a carry chain would not fit.
  assign seq_rises = !(in_data[31] ^ last_seq[31] ^ below(in_data[31:0], last_seq)) && in_data[31:0] != last_seq;
  assign in_seq_error = have_previous && !seq_rises;

  always_ff @(posedge history_clk) begin
    if (reset) begin
      have_previous <= 1'b0;
    end else begin
      have_previous <= 1'b1;
    end
    last_seq <= in_data[31:0];
  end

  assign history_enable = accept;

  // decode the shard from instrument bits 2:0
  always_comb begin
    in_select = '0;
    in_select[in_data[98:96]] = 1'b1;
  end

  // send from E0
  // The send of each shard is a register, set one edge ahead from the next E0 entry and the next credit count,
  // so dlt_valid leaves a flop. A marker looks only at credits already counted and may wait one more cycle.
  assign dlt_valid = go;
  assign e0_is_marker = e0_marker != 2'b00;
  assign e0_send = go != '0;
  assign e0_free = !e0_valid || e0_send;

  // move deltas forward
  // in_ready is high only while the skid entry is empty, so an accepted delta always finds room.
  assign e0_take_skid = skid_valid && e0_free;
  assign e0_take_input = !skid_valid && accept && e0_free;
  assign skid_take_input = accept && !e0_free;
  assign skid_valid_next = skid_take_input || (skid_valid && !e0_free);

  // load a marker once ingress has drained
  assign marker_load = marker_request != 2'b00 && !e0_valid && !skid_valid && !in_ready;

  // skid payload
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data & FIELDS;
    skid_select <= in_select;
    skid_seq_error <= in_seq_error;
  end

  assign skid_enable = skid_take_input;

  // E0 payload
  // A marker leaves the payload alone, so bits 31:0 still hold the latest accepted sequence.
  always_ff @(posedge e0_clk) begin
    if (skid_valid) begin
      e0_data <= skid_data;
      e0_select <= skid_select;
      e0_seq_error <= skid_seq_error;
    end else begin
      e0_data <= in_data & FIELDS;
      e0_select <= in_select;
      e0_seq_error <= in_seq_error;
    end
  end

  assign e0_enable = e0_take_skid || e0_take_input;

  // next E0 entry
  always_comb begin
    e0_valid_next = e0_valid && !e0_send;
    e0_marker_next = e0_send ? 2'b00 : e0_marker | (e0_is_marker ? marker_request : 2'b00);
    e0_select_next = e0_select;
    if (e0_take_skid) begin
      e0_valid_next = 1'b1;
      e0_marker_next = 2'b00;
      e0_select_next = skid_select;
    end else if (e0_take_input) begin
      e0_valid_next = 1'b1;
      e0_marker_next = 2'b00;
      e0_select_next = in_select;
    end else if (marker_load) begin
      e0_valid_next = 1'b1;
      e0_marker_next = marker_request;
    end
  end

  // next sends
  for (genvar n = 0; n < SHARDS; n++) begin : g_go
    assign credit_left[n] = credit[n] - CREDIT_BITS'(go[n]);
    assign credit_kept[n] = credit_left[n] != '0;
    assign go_next[n] = marker_go || (delta_next[n] && (dlt_credit[n] || credit_kept[n]));
  end

  assign delta_next = {SHARDS{e0_valid_next && e0_marker_next == 2'b00}} & e0_select_next;
  assign marker_go = e0_valid_next && e0_marker_next != 2'b00 && credit_kept == '1;

  // entry state, sends and in_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      e0_valid <= 1'b0;
      e0_marker <= 2'b00;
      go <= '0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      e0_valid <= e0_valid_next;
      e0_marker <= e0_marker_next;
      go <= go_next;
      skid_valid <= skid_valid_next;
      in_ready <= ingress_enable && marker_request == 2'b00 && !skid_valid_next;
    end
  end

  // count credits and tags
  always_ff @(posedge credit_clk) begin
    for (int n = 0; n < SHARDS; n++) begin
      if (reset) begin
        credit[n] <= CREDIT_BITS'(QUEUE_DEPTH);
      end else begin
        credit[n] <= credit_left[n] + CREDIT_BITS'(dlt_credit[n]);
      end
    end
    if (reset) begin
      tag <= '0;
    end else begin
      tag <= tag + TAG_WIDTH'(e0_send);
    end
  end

  assign credit_enable = e0_send || dlt_credit != '0;

  // broadcast bus
  assign dlt_data = e0_data;
  assign dlt_tag = tag;
  assign dlt_seq_error = e0_seq_error && !e0_is_marker;
  assign dlt_marker = e0_marker;

  assign newest_tag = tag;
  assign marker_sent = e0_send && e0_is_marker;
  assign accepted = accept;
  assign accepted_seq_error = accept && in_seq_error;

endmodule
