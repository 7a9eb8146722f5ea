// Shard delta queue

module delta_queue
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  // broadcast bus
  input  logic dlt_valid,
  input  logic [127:0] dlt_data,
  input  logic [TAG_WIDTH-1:0] dlt_tag,
  input  logic dlt_seq_error,
  input  logic [1:0] dlt_marker,
  output logic dlt_credit,

  // head
  input  logic pop,
  output logic head_valid,
  output logic [1:0] head_marker,
  output logic [31:0] head_seq,
  output logic [31:0] head_price,
  output logic [31:0] head_quantity,
  output logic [5:0] head_instrument,
  output logic head_side,
  output logic [1:0] head_action,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic head_seq_error
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  localparam int ENTRY_BITS = 2 + 32 + 32 + 32 + 6 + 1 + 2 + TAG_WIDTH + 1;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry_data;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic push;

  assign push = dlt_valid && !rst;

  // pack the entry
  assign incoming = {dlt_marker, dlt_data[31:0], dlt_data[63:32], dlt_data[95:64], dlt_data[104:99],
                     dlt_data[112], dlt_data[114:113], dlt_tag, dlt_seq_error};

  // Clock each entry only on its own write. The storage would otherwise be
  // the largest load on the free clock of an idle shard.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(rst || (push && write_pointer == POINTER_BITS'(entry))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    // store the entry
    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry_data[entry] = stored;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // return one credit per freed entry
  always_ff @(posedge clk) begin
    if (rst) begin
      dlt_credit <= 1'b0;
    end else begin
      dlt_credit <= pop;
    end
  end

  // head entry
  assign head_valid = count != '0;
  assign head = entry_data[read_pointer];
  assign {head_marker, head_seq, head_price, head_quantity, head_instrument,
          head_side, head_action, head_tag, head_seq_error} = head;

  // Check assertions only once a reset has been seen, since a random start
  // before it is no state of the design. The flag drives nothing else.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // The top sends only against a credit, so a full queue never takes a push.
  no_overflow: assert property (@(posedge clk) !(checking && !rst && push && count == (POINTER_BITS+1)'(QUEUE_DEPTH)));
  no_underflow: assert property (@(posedge clk) !(checking && !rst && pop && !head_valid));

endmodule
