// Tier record buffer

module tier_fifo
  import dragontail_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int SLICE = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic flush,

  // write side
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  input  logic [TAG_WIDTH-1:0] write_tag,
  output logic [$clog2(TIER_DEPTH+1)-1:0] count,
  output logic [TIER_DEPTH-1:0] space,

  // head
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [TAG_WIDTH-1:0] head_tag,
  input  logic head_ready,

  // head after this edge, if held and if popped
  output logic hold_valid,
  output logic [TAG_WIDTH-1:0] hold_tag,
  output logic pop_valid,
  output logic [TAG_WIDTH-1:0] pop_tag
);

  localparam int STORE_DEPTH = TIER_DEPTH - 2;
  localparam int POINTER_BITS = STORE_DEPTH > 1 ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(TIER_DEPTH + 1);
  localparam int RECORD_BITS = TAG_WIDTH + WIDTH;
  localparam int COPIES = (RECORD_BITS + SLICE - 1) / SLICE;

  logic [RECORD_BITS-1:0] entry [2];
  logic [1:0] entry_valid;
  logic slot;
  logic [RECORD_BITS-1:0] store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;

  logic [RECORD_BITS-1:0] written;
  logic [RECORD_BITS-1:0] next_record;
  logic [RECORD_BITS-1:0] head_record;
  logic stored_any;
  logic next_any;
  logic fill;
  logic fill_slot;
  logic pop;
  logic next_slot;
  logic [COUNT_BITS-1:0] count_written;
  logic [TIER_DEPTH-1:0] space_held;
  logic [TIER_DEPTH-1:0] space_popped;

  // Two entries face the port, and the read slot names the one at the head.
  // Every write enters the store, and an entry that is free as registered
  // takes the oldest record from the store, or the write itself when the
  // store is empty, which then leaves the store at once. No enable waits for
  // the ready, which only turns the read slot and clears the head's valid.
  assign written = {write_tag, write_data};
  assign stored_any = stored != '0;
  assign next_any = stored_any || write;
  assign next_record = stored_any ? store[read_pointer] : written;
  assign fill = entry_valid != 2'b11 && next_any;
  assign fill_slot = entry_valid[slot] ? !slot : slot;
  assign head_valid = entry_valid[slot];
  assign pop = head_valid && head_ready;
  assign next_slot = slot ^ pop;

  // Load each entry and each store row only on its own write. Reset loads
  // them too. The rows take plain enables rather than clock gates of their
  // own, since a gate level under the root gate deepens the whole balanced
  // tree by about 130 ps at SS (run r1 at the tree, 430 ps mean arrival
  // against 300 ps without it).
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [RECORD_BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (rst || (fill && fill_slot == 1'(index))) begin
        held <= next_record;
      end
    end

    assign entry[index] = held;
  end

  // entry control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= 2'b00;
      slot <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        entry_valid[index] <= (entry_valid[index] && !(pop && slot == 1'(index)))
                           || (fill && fill_slot == 1'(index));
      end
      slot <= next_slot;
    end
  end

  // Copy the read slot for every slice of the head, and keep the copies
  // apart through synthesis, so that no copy drives a long net to the port.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_head
    localparam int LOW = SLICE * copy;
    localparam int BITS = RECORD_BITS - LOW < SLICE ? RECORD_BITS - LOW : SLICE;
    logic select_copy;

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        select_copy <= 1'b0;
      end else begin
        select_copy <= next_slot;
      end
    end

    assign head_record[LOW +: BITS] = select_copy ? entry[1][LOW +: BITS] : entry[0][LOW +: BITS];
  end

  assign {head_tag, head_data} = head_record;

  // store every write
  for (genvar row = 0; row < STORE_DEPTH; row++) begin : g_store
    logic [RECORD_BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (rst || (write && write_pointer == POINTER_BITS'(row))) begin
        held <= written;
      end
    end

    assign store[row] = held;
  end

  // store pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (fill) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(fill);
    end
  end

  assign count = stored + COUNT_BITS'(entry_valid[0]) + COUNT_BITS'(entry_valid[1]);

  // Keep the places left as a register, space[j] high while j + 1 records
  // more would fit. The writers' checks then start from flops, and the
  // ready only picks the next value.
  assign count_written = count + COUNT_BITS'(write);

  always_comb begin
    for (int j = 0; j < TIER_DEPTH; j++) begin
      space_held[j] = int'(count_written) + j < TIER_DEPTH;
      space_popped[j] = int'(count_written) + j < TIER_DEPTH + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      space <= '1;
    end else begin
      space <= pop ? space_popped : space_held;
    end
  end

  // next head for the floor
  // The entry behind the head is filled only behind a valid head, so the
  // head, or else the record that fills it, shows when the head stays, and
  // the entry behind it, or else the record that fills it, when it leaves.
  // The flush is applied by the user.
  assign hold_valid = entry_valid[slot] || next_any;
  assign hold_tag = entry_valid[slot] ? entry[slot][RECORD_BITS-1 -: TAG_WIDTH] : next_record[RECORD_BITS-1 -: TAG_WIDTH];
  assign pop_valid = entry_valid[!slot] || next_any;
  assign pop_tag = entry_valid[!slot] ? entry[!slot][RECORD_BITS-1 -: TAG_WIDTH] : next_record[RECORD_BITS-1 -: TAG_WIDTH];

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
  space_matches_count: assert property (@(posedge clk) !(checking && !rst && space[0] != (count < COUNT_BITS'(TIER_DEPTH))));
  head_first: assert property (@(posedge clk) !(checking && !rst && entry_valid[!slot] && !entry_valid[slot]));
  store_behind_entries: assert property (@(posedge clk) !(checking && !rst && stored_any && entry_valid == 2'b00));

endmodule
