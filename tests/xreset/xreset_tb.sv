// Four-state reset bench

`timescale 1ns / 1ps

module xreset_tb;

  import dragontail_pkg::*;

  localparam int CONTROLS = 10;

  int power_up_cycles = 2;
  int core_reset_cycles = 8;
  int axi_reset_cycles = 16;
  int core_settle_cycles = 8;
  int axi_settle_cycles = 16;
  int run_cycles = 32;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic s_axi_aresetn = 1'bx;

  // handshake inputs, unknown until their reset ends
  logic in_valid = 1'bx;
  logic top_ready = 1'bx;
  logic t5_ready = 1'bx;
  logic fd_ready = 1'bx;
  logic s_axi_awvalid = 1'bx;
  logic s_axi_wvalid = 1'bx;
  logic s_axi_bready = 1'bx;
  logic s_axi_arvalid = 1'bx;
  logic s_axi_rready = 1'bx;

  // outputs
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

  // 800 MHz core clock
  always #0.625 clk = !clk;

  // Data inputs stay unknown throughout, and the test pins are held in function.
  dragontail dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({DELTA_BITS{1'bx}}),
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
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'hxxx),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'hxxxx_xxxx),
    .s_axi_wstrb(4'hx),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'hxxx),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({CHAINS{1'bx}}),
    .scan_out(scan_out)
  );

  // control outputs, core side first
  wire [CONTROLS-1:0] control = {
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    axi_phase, fd_valid, t5_valid, top_valid, in_ready
  };
  string control_name [CONTROLS] = '{
    "in_ready", "top_valid", "t5_valid", "fd_valid", "axi_phase",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };
  localparam logic [CONTROLS-1:0] CORE_CONTROL = 10'b00000_01111;
  localparam logic [CONTROLS-1:0] AXI_CONTROL = 10'b11111_00000;

  int errors = 0;
  int cycle = 0;
  int core_release;
  int axi_release;
  int last_unknown [CONTROLS];

  always @(posedge clk) cycle <= cycle + 1;

  // check one group of outputs for a value
  task automatic expect_value(logic [CONTROLS-1:0] group, logic value, string when);
    for (int index = 0; index < CONTROLS; index++) begin
      if (group[index] && control[index] !== value) begin
        $display("xreset: %s is %b %s, expected %b, FAIL", control_name[index], control[index], when, value);
        errors++;
      end
    end
  endtask

  // release the core reset and idle the core's handshakes
  task automatic release_core();
    rst_n = 1'b1;
    core_release = cycle;
    in_valid = 1'b0;
    top_ready = 1'b1;
    t5_ready = 1'b1;
    fd_ready = 1'b1;
  endtask

  // release the AXI reset and idle the slave's handshakes
  task automatic release_axi();
    s_axi_aresetn = 1'b1;
    axi_release = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  // note the last cycle at which each control output was unknown
  always @(negedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) last_unknown[index] = cycle;
    end
  end

  initial begin
    int core_known;
    int axi_known;
    int end_cycle;
    int data_unknown;

    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      $display("xreset: rst_n held low for %0d cycles by plusarg", core_reset_cycles);
    end
    if ($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      $display("xreset: s_axi_aresetn held low for %0d cycles by plusarg", axi_reset_cycles);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = -1;
    end

    // power up with every input unknown
    $display("xreset: %0d cycles with every input unknown", power_up_cycles);
    repeat (power_up_cycles) @(negedge clk);

    // assert both resets together, where a length of zero leaves one out
    $display("xreset: rst_n low for %0d cycles, s_axi_aresetn low for %0d cycles", core_reset_cycles, axi_reset_cycles);
    if (core_reset_cycles > 0) rst_n = 1'b0;
    else release_core();
    if (axi_reset_cycles > 0) s_axi_aresetn = 1'b0;
    else release_axi();
    for (int count = 1; count <= axi_reset_cycles || count <= core_reset_cycles; count++) begin
      @(negedge clk);
      if (count == core_reset_cycles) begin
        expect_value(CORE_CONTROL, 1'b0, "at the end of the core reset");
        release_core();
      end
      if (count == axi_reset_cycles) begin
        expect_value(AXI_CONTROL, 1'b0, "at the end of the AXI reset");
        release_axi();
      end
    end

    // clock on past both settling times
    core_known = core_release + core_settle_cycles;
    axi_known = axi_release + axi_settle_cycles;
    end_cycle = (core_known > axi_known ? core_known : axi_known) + run_cycles;
    $display("xreset: resets released at cycles %0d and %0d, running to cycle %0d", core_release, axi_release, end_cycle);
    while (cycle < end_cycle) @(negedge clk);

    // check that every control output was known from its settling time on
    for (int index = 0; index < CONTROLS; index++) begin
      int known_from;
      known_from = AXI_CONTROL[index] ? axi_known : core_known;
      if (last_unknown[index] >= known_from) begin
        $display("xreset: %-13s unknown as late as cycle %0d, known from cycle %0d required, FAIL",
                 control_name[index], last_unknown[index], known_from);
        errors++;
      end else begin
        $display("xreset: %-13s known from cycle %0d, required from %0d, now %b, PASS",
                 control_name[index], last_unknown[index] + 1, known_from, control[index]);
      end
    end

    // count unknown data bits, which the valids qualify
    data_unknown = 0;
    foreach (top_data[bit_index]) data_unknown += $isunknown(top_data[bit_index]);
    foreach (t5_data[bit_index]) data_unknown += $isunknown(t5_data[bit_index]);
    foreach (fd_data[bit_index]) data_unknown += $isunknown(fd_data[bit_index]);
    foreach (s_axi_rdata[bit_index]) data_unknown += $isunknown(s_axi_rdata[bit_index]);
    data_unknown += $isunknown(s_axi_bresp[0]) + $isunknown(s_axi_bresp[1]);
    data_unknown += $isunknown(s_axi_rresp[0]) + $isunknown(s_axi_rresp[1]);
    $display("xreset: %0d data output bits unknown at the end, not checked", data_unknown);

    if (errors == 0) $display("xreset: bench PASS");
    else $display("xreset: bench FAIL, %0d errors", errors);
    $finish;
  end

endmodule
