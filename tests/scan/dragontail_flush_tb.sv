// Top scan flush bench

`timescale 1ns / 1ps

module dragontail_flush_tb;

  import dragontail_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // shift clock of the shift constraints
  always #5 clk = !clk;

  dragontail dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(128'd0),
    .top_valid(),
    .top_ready(1'b0),
    .top_data(),
    .t5_valid(),
    .t5_ready(1'b0),
    .t5_data(),
    .fd_valid(),
    .fd_ready(1'b0),
    .fd_data(),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  flush_check #(
    .CHAINS(CHAINS)
  ) u_check (
    .clk(clk),
    .start(start),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  // Hold both resets for their minimum lengths in shift, then shift.
  initial begin
    $display("flush: rst_n low for 8 cycles, s_axi_aresetn low for 16, with scan_mode and scan_en high");
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    start = 1'b1;
    wait (done);
    $display("flush: done");
    $finish;
  end

endmodule
