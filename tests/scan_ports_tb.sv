// Scan port bench of the RTL top
//
// The interface specification drives scan_out low in the RTL, where the
// chains are not stitched yet. This bench holds all 40 bits of scan_out low
// at every rising and falling edge of clk: through power-up and reset, in
// function with random deltas and feed readies, and in test mode, after the
// feeds have drained, while scan_en shifts and captures with scan_in
// changing at every edge. It runs on the RTL only, since in a netlist
// scan_out carries the last flop of each chain.

`timescale 1ns/1ps

module scan_ports_tb;
  import dragontail_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int FUNCTION_CYCLES = 400;
  localparam int SHIFT_CYCLES = 200;
  localparam int CAPTURE_CYCLES = 4;
  localparam int DRAIN_CYCLES = 4000;
  localparam int QUIET_CYCLES = 64;
  localparam int WATCHDOG_NS = 20000;
  localparam int MAX_FAILURES = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [DELTA_BITS-1:0] in_data = '0;
  logic top_ready = 1'b0;
  logic t5_ready = 1'b0;
  logic fd_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire axi_phase;
  wire in_ready;
  wire top_valid;
  wire [TOP_BITS-1:0] top_data;
  wire t5_valid;
  wire [T5_BITS-1:0] t5_data;
  wire fd_valid;
  wire [FD_BITS-1:0] fd_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [CHAINS-1:0] scan_out;

  // The AXI master stays idle.
  dragontail dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .top_valid(top_valid),
    .top_ready(top_ready),
    .top_data(top_data),
    .t5_valid(t5_valid),
    .t5_ready(t5_ready),
    .t5_data(t5_data),
    .fd_valid(fd_valid),
    .fd_ready(fd_ready),
    .fd_data(fd_data),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h000),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int edge_count = 0;
  int checks = 0;
  int failures = 0;
  int deltas = 0;
  int quiet;
  string phase = "power-up";

  task automatic fail(input string message);
    failures++;
    $display("[%0d] error: %s", edge_count, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endtask

  // scan_out must be low at both edges of clk
  task automatic check_scan_out(input string at);
    checks++;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %h at the %s edge in %s, and the RTL drives it low", scan_out, at, phase));
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    check_scan_out("rising");
  end

  always @(negedge clk) check_scan_out("falling");

  // Random deltas and feed readies, changed after the falling edge
  // A delta stays on the bus until it is taken.
  bit traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      if (!in_valid || in_ready) begin
        in_valid <= ($urandom_range(3) != 0);
        in_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      top_ready <= $urandom_range(1);
      t5_ready <= $urandom_range(1);
      fd_ready <= $urandom_range(1);
    end else begin
      in_valid <= 1'b0;
      top_ready <= 1'b1;
      t5_ready <= 1'b1;
      fd_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_ready) deltas <= deltas + 1;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog after %0d ns", WATCHDOG_NS));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("scan_ports_tb: clk period %0.3f ns", period_ns);

    // both resets from power-up
    phase = "reset";
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // function with traffic
    phase = "function";
    traffic = 1'b1;
    cycles(FUNCTION_CYCLES);
    traffic = 1'b0;

    // Drain the feeds before test mode, whose open clock gates leave the
    // merge's order registers out of step with records in flight.
    phase = "drain";
    quiet = 0;
    for (int step = 0; step < DRAIN_CYCLES && quiet < QUIET_CYCLES; step++) begin
      cycles(1);
      quiet = (top_valid || t5_valid || fd_valid) ? 0 : quiet + 1;
    end
    if (quiet < QUIET_CYCLES) fail($sformatf("the feeds did not drain in %0d cycles", DRAIN_CYCLES));

    // test mode: shift, capture and shift again, with scan_in changing at every edge
    phase = "shift";
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < SHIFT_CYCLES; step++) begin
      scan_in = {$urandom, $urandom};
      cycles(1);
      if (step == SHIFT_CYCLES / 2) begin
        phase = "capture";
        scan_en = 1'b0;
        cycles(CAPTURE_CYCLES);
        phase = "shift";
        scan_en = 1'b1;
      end
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // function again, through a core reset
    phase = "reset";
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    phase = "function";
    traffic = 1'b1;
    cycles(FUNCTION_CYCLES / 4);
    traffic = 1'b0;

    $display("scan_ports_tb: %0d deltas taken, scan_out checked at %0d edges", deltas, checks);
    if (deltas == 0) fail("no delta was taken, so function ran without traffic");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
