// Shard root gate testbench

`timescale 1ns/1ps

module shard_gate_tb;
  import dragontail_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int IDLE_EDGES = 300;
  localparam int MAX_FAILURES = 8;

  // shard ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic dlt_valid = 1'b0;
  logic [DELTA_BITS-1:0] dlt_data = '0;
  logic [TAG_WIDTH-1:0] dlt_tag = '0;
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
    .dlt_seq_error(1'b0),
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

  initial forever #0.625 clk = ~clk;

  // bench state
  int edge_count = 0;
  int failures = 0;
  int credits = 0;
  int gated_count = 0;
  logic [TAG_WIDTH-1:0] next_tag = 16'hFFF0;
  logic [31:0] next_seq = 32'd500;

  task automatic fail(input string message);
    failures++;
    $display("[%0d] error: %s", edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endtask

  // The gated clock rises with clk, so its edges are counted apart from the monitor.
  always @(posedge dut.gated_clk) gated_count++;

  always @(posedge clk) begin
    edge_count++;
    if (!rst && dlt_credit) credits++;
  end

  // move to the next falling edge, and tell whether the root gate let the rising edge before it through
  task automatic step(output bit pulsed);
    int earlier = gated_count;
    @(negedge clk);
    pulsed = gated_count != earlier;
  endtask

  function automatic bit shard_holds_work();
    return top_valid || t5_valid || fd_valid || ord_top_floor_valid || ord_t5_floor_valid || ord_fd_floor_valid;
  endfunction

  // drive one delta of class 3 against a credit, and check that its edge passes the gate
  task automatic send_delta(input int book, input int side, input logic [1:0] action, input logic [31:0] price,
                            input logic [31:0] quantity, input logic [1:0] marker = 2'b00);
    bit pulsed;
    string what = marker != 2'b00 ? "marker" : "delta";
    while (credits == 0) @(negedge clk);
    credits--;
    next_seq = next_seq + 32'd1;
    dlt_valid = 1'b1;
    dlt_data = '0;
    dlt_data[31:0] = next_seq;
    dlt_data[63:32] = price;
    dlt_data[95:64] = quantity;
    dlt_data[104:96] = {6'(book), 3'd2};
    dlt_data[112] = 1'(side);
    dlt_data[114:113] = action;
    dlt_marker = marker;
    dlt_tag = next_tag;
    next_tag = next_tag + 16'd1;
    step(pulsed);
    if (!pulsed) fail($sformatf("the root gate was closed at the edge that took the %s with tag %h", what, dlt_tag));
    dlt_valid = 1'b0;
    dlt_marker = 2'b00;
  endtask

  // Wait until the ports show the shard idle, with no record, no valid floor and every credit back, then count
  // the gated edges while it stays so. The gate must already be closed at the first of them.
  task automatic check_idle(input string where);
    int waited = 0;
    int opened = 0;
    bit pulsed;
    while (shard_holds_work() || credits != QUEUE_DEPTH) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%s: the shard did not go idle", where));
        return;
      end
    end
    repeat (IDLE_EDGES) begin
      step(pulsed);
      if (pulsed) opened++;
      if (shard_holds_work()) fail($sformatf("%s: a feed or floor became valid in the idle shard", where));
    end
    $display("[%0d] %s: idle after %0d edges, root gate open on %0d of the next %0d edges", edge_count, where,
             waited, opened, IDLE_EDGES);
    if (opened != 0) fail($sformatf("%s: the root gate let %0d edges through while the shard was idle", where, opened));
  endtask

  // Reset the shard. It registers rst, so the gate must pass every edge from the second one in reset up to the
  // one that samples rst low.
  task automatic hold_reset(input string where);
    int closed = 0;
    bit pulsed;
    rst = 1'b1;
    @(negedge clk);
    repeat (RESET_CYCLES - 1) begin
      step(pulsed);
      if (!pulsed) closed++;
    end
    rst = 1'b0;
    step(pulsed);
    if (!pulsed) closed++;
    credits = QUEUE_DEPTH;
    $display("[%0d] %s: root gate closed on %0d of the %0d reset edges", edge_count, where, closed, RESET_CYCLES);
    if (closed != 0) fail($sformatf("%s: the root gate closed on %0d edges of the reset", where, closed));
  endtask

  initial begin
    bit pulsed;
    $display("shard_gate_tb: root gate of an idle and a busy shard");

    // power-up reset, then idle
    repeat (2) @(negedge clk);
    hold_reset("power-up reset");
    @(negedge clk);
    check_idle("after power-up");

    // one delta on every feed
    $display("[%0d] one delta of class 3", edge_count);
    send_delta(5, 0, ACTION_ADD, 32'd1000, 32'd10);
    check_idle("after one delta");

    // a run of deltas while the feeds stall and recover
    $display("[%0d] 40 deltas while every feed stalls for a while", edge_count);
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          send_delta(index % 16, index % 2, ACTION_ADD, 32'd2000 + 32'(index), 32'd5 + 32'(index));
        end
      end
      begin
        repeat (10) @(negedge clk);
        top_ready = 1'b0;
        t5_ready = 1'b0;
        fd_ready = 1'b0;
        repeat (60) @(negedge clk);
        top_ready = 1'b1;
        t5_ready = 1'b1;
        fd_ready = 1'b1;
      end
    join
    check_idle("after the stalled run");

    // A resync pulse on an idle shard passes its edge, and the shard stays busy until the marker and the
    // republish of every book.
    $display("[%0d] top-five resync pulse on the idle shard, then its marker", edge_count);
    ord_t5_resync = 1'b1;
    step(pulsed);
    ord_t5_resync = 1'b0;
    if (!pulsed) fail("the root gate was closed at the edge of the resync pulse");
    repeat (10) @(negedge clk);
    send_delta(0, 0, 2'b00, 32'd0, 32'd0, 2'b10);
    check_idle("after the resync");

    // reset while idle
    hold_reset("reset while idle");
    @(negedge clk);
    check_idle("after the idle reset");

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
