// Tier record buffer

module tier_fifo
  import dragontail_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,

  // write side
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  input  logic [TAG_WIDTH-1:0] write_tag,
  output logic [$clog2(TIER_DEPTH+1)-1:0] count,

  // head register
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [TAG_WIDTH-1:0] head_tag,
  input  logic head_ready,

  // head after this edge
  output logic upcoming_valid,
  output logic [TAG_WIDTH-1:0] upcoming_tag
);

  localparam int STORE_DEPTH = TIER_DEPTH - 1;
  localparam int POINTER_BITS = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(TIER_DEPTH + 1);

  logic [WIDTH-1:0] store_data [STORE_DEPTH];
  logic [TAG_WIDTH-1:0] store_tag [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;

  logic pop;
  logic head_free;
  logic stored_any;
  logic bypass;
  logic refill;
  logic store_write;

  // The head register takes a write straight when nothing waits behind it,
  // so an idle buffer shows a record one edge after its write.
  assign pop = head_valid && head_ready;
  assign head_free = !head_valid || pop;
  assign stored_any = stored != '0;
  assign bypass = write && head_free && !stored_any;
  assign refill = head_free && stored_any;
  assign store_write = write && !bypass;

  // head control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= stored_any || write;
    end
  end

  // head data
  always_ff @(posedge clk) begin
    if (refill) begin
      head_data <= store_data[read_pointer];
      head_tag <= store_tag[read_pointer];
    end else if (bypass) begin
      head_data <= write_data;
      head_tag <= write_tag;
    end
  end

  // store behind the head
  always_ff @(posedge clk) begin
    if (store_write) begin
      store_data[write_pointer] <= write_data;
      store_tag[write_pointer] <= write_tag;
    end
  end

  // store pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(refill);
    end
  end

  assign count = stored + COUNT_BITS'(head_valid);

  // next head for the floor
  assign upcoming_valid = !flush && (head_free ? stored_any || write : 1'b1);
  assign upcoming_tag = !head_free ? head_tag : stored_any ? store_tag[read_pointer] : write_tag;

  // writers check the count first
  // Check assertions only once a reset has been seen, since a random start
  // before it is no state of the design. The flag drives nothing else.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) !(checking && !rst && write && count == COUNT_BITS'(TIER_DEPTH)));

endmodule
