// Shard scan flush bench

`timescale 1ns / 1ps

module shard_flush_tb;

  import dragontail_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic done;
  logic [SHARD_CHAINS-1:0] scan_in;
  wire [SHARD_CHAINS-1:0] scan_out;

  // shift clock of the shift constraints
  always #5 clk = !clk;

  shard dut (
    .clk(clk),
    .rst(rst),
    .dlt_valid(1'b0),
    .dlt_data(128'd0),
    .dlt_tag(16'd0),
    .dlt_seq_error(1'b0),
    .dlt_marker(2'd0),
    .dlt_credit(),
    .top_valid(),
    .top_ready(1'b0),
    .top_data(),
    .top_tag(),
    .t5_valid(),
    .t5_ready(1'b0),
    .t5_data(),
    .t5_tag(),
    .fd_valid(),
    .fd_ready(1'b0),
    .fd_data(),
    .fd_tag(),
    .ord_top_floor(),
    .ord_top_floor_valid(),
    .ord_t5_floor(),
    .ord_t5_floor_valid(),
    .ord_fd_floor(),
    .ord_fd_floor_valid(),
    .ord_top_resync(1'b0),
    .ord_t5_resync(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  flush_check #(
    .CHAINS(SHARD_CHAINS)
  ) u_check (
    .clk(clk),
    .start(start),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  // Hold the reset for its minimum of 4 cycles in shift, then shift.
  initial begin
    $display("flush: shard reset for 4 cycles with scan_mode and scan_en high");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start = 1'b1;
    wait (done);
    $display("flush: done");
    $finish;
  end

endmodule
