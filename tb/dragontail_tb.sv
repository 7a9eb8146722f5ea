// Dragontail-MDP top-level testbench

`timescale 1ns/1ps

`include "book_model.sv"

module dragontail_tb;
  import book_model_pkg::*;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_ACCEPTED = 12'h010;
  localparam bit [11:0] REG_FD_RECORDS = 12'h014;
  localparam bit [11:0] REG_TOP_RECORDS = 12'h018;
  localparam bit [11:0] REG_T5_RECORDS = 12'h01C;
  localparam bit [11:0] REG_SEQ_ERRORS = 12'h020;
  localparam bit [11:0] REG_REJECTED = 12'h024;
  localparam bit [11:0] REG_TOP_RESYNCS = 12'h028;
  localparam bit [11:0] REG_T5_RESYNCS = 12'h02C;
  localparam bit [11:0] REG_ERROR_INFO = 12'h030;
  localparam bit [11:0] REG_ERROR_SEQ = 12'h034;
  localparam bit [31:0] ID_VALUE = 32'h4454_0100;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // reset minimum lengths in clk cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 16;

  // Core outputs are not judged from the core reset's fall until it has acted. The reset passes two synchronizer
  // flops and two plain flops, and the registers clear on the next edge, so the window is five clk edges.
  localparam int RESET_FLOPS = 4;
  localparam int CORE_RESET_WINDOW = RESET_FLOPS + 1;

  // The AXI handshake outputs are cleared from the fall of s_axi_aresetn and stay low up to the fifth axi_clk
  // edge after its rise, so a request raised after the first edge is taken at the sixth.
  localparam int AXI_CLOSED_EDGES = 5;
  localparam int AXI_FIRST_HANDSHAKE_EDGE = 6;

  // A write whose address and data are taken together at an axi_clk edge takes effect at the next one.
  localparam int WRITE_EFFECT_EDGES = 2;

  // feeds in ready plans
  localparam int FEED_TOP = 0;
  localparam int FEED_FIVE = 1;
  localparam int FEED_FULL = 2;

  // deltas before a resync for which the other shallow feed stalls
  localparam int OTHER_STALL = 2048;

  // A resync stalls the full-depth feed before its fill. With +stall_phase=late the stall begins one edge after
  // the first fill record enters the output stage, and with +stall_phase=backlog one edge after the stage takes
  // a record from a shard that sends on consecutive edges. +five_again=PHASE resyncs the top-five tier once more,
  // with the stall at that phase.
  string fill_stall_phase = "";

  // Records that the first two fill shards keep on their full-depth paths at the backlog phase. The first keeps
  // five in its tier buffer, two at the merge and two in the output stage, after one has left. The second sends
  // to the merge in the two edges after the feed was ready and keeps three there.
  localparam int BACKLOG_FIRST = 9;
  localparam int BACKLOG_SECOND = 8;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_phase;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic top_valid;
  logic top_ready = 1'b1;
  logic [191:0] top_data;
  logic t5_valid;
  logic t5_ready = 1'b1;
  logic [383:0] t5_data;
  logic fd_valid;
  logic fd_ready = 1'b1;
  logic [127:0] fd_data;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  // scan_out is not judged here, since the gate runs of this bench see the
  // stitched chains on it; tests/scan_ports_tb.sv holds it low in the RTL
  logic [39:0] scan_out;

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
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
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

  // reference model and checkers
  book_model model;
  full_checker full_feed;
  tier_checker top_feed;
  tier_checker five_feed;
  counter_model counters;

  // port values just before an edge
  typedef struct {
    logic rst_n;
    logic axi_resetn;
    logic axi_phase;
    logic in_valid;
    logic in_ready;
    logic [127:0] in_data;
    logic top_valid;
    logic top_ready;
    logic [191:0] top_data;
    logic t5_valid;
    logic t5_ready;
    logic [383:0] t5_data;
    logic fd_valid;
    logic fd_ready;
    logic [127:0] fd_data;
    logic awvalid;
    logic awready;
    logic [11:0] awaddr;
    logic wvalid;
    logic wready;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic bvalid;
    logic bready;
    logic [1:0] bresp;
    logic arvalid;
    logic arready;
    logic [11:0] araddr;
    logic rvalid;
    logic rready;
    logic [31:0] rdata;
    logic [1:0] rresp;
  } sample_t;

  sample_t seen = '{default: '0};
  sample_t previous = '{default: '0};
  sample_t previous_axi = '{default: '0};

  // run state
  bit judging = 1'b0;
  bit expect_silence = 1'b0;
  longint watchdog_edges = 60000;
  longint accepted_total = 0;
  longint last_activity_edge = 0;
  bit in_taken = 1'b0;
  bit edge_was_axi = 1'b0;

  // reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low_run = 0;
  bit core_ready_since_rise = 1'b0;
  longint core_first_accept = -1;
  longint core_falls [$];
  longint core_rises [$];
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int both_low_edges = 0;
  int edges_since_both_low = 0;
  bit axi_fall_judged = 1'b0;
  int axi_edges_since_rise = 0;

  // register model
  bit control_enable = 1'b1;
  longint ingress_disabled_from = -1;
  longint ingress_suspect_edge = -1;
  bit write_address_seen = 1'b0;
  bit write_data_seen = 1'b0;
  bit [11:0] write_address = '0;
  bit [31:0] write_data = '0;
  bit [3:0] write_strobe = '0;
  bit write_response_waiting = 1'b0;
  bit read_address_seen = 1'b0;
  bit [11:0] read_address = '0;
  bit read_response_waiting = 1'b0;

  // AXI results for the master tasks
  bit axi_aw_fire = 1'b0;
  bit axi_w_fire = 1'b0;
  bit axi_b_fire = 1'b0;
  bit axi_ar_fire = 1'b0;
  bit axi_r_fire = 1'b0;
  bit [31:0] axi_r_data = '0;
  bit [1:0] axi_r_response = '0;
  longint axi_write_edge = 0;
  longint axi_read_edge = 0;

  // Give the value a register held at a read edge, and the value from before the last core reset,
  // which a read within a few edges of that reset may still return.
  function automatic void expected_read(bit [11:0] address, longint at, output bit [31:0] value,
                                        output bit [31:0] other, output bit [1:0] response);
    bit [31:0] error_sequence;
    bit [31:0] other_sequence;
    bit near_reset = 1'b0;
    foreach (core_falls[f]) begin
      if (at - 1 >= core_falls[f] && at - 1 <= core_falls[f] + CORE_RESET_WINDOW) near_reset = 1'b1;
    end
    foreach (core_rises[r]) begin
      if (at - 1 >= core_rises[r] && at - 1 <= core_rises[r] + 8) near_reset = 1'b1;
    end
    response = OKAY;
    value = 0;
    case (address[11:2])
      10'h000: value = ID_VALUE;
      10'h001: value = {31'b0, control_enable};
      10'h002: value = {31'b0, core_active_at(at - 1)};
      10'h004: value = counters.value(COUNT_ACCEPTED, at);
      10'h005: value = counters.value(COUNT_FULL, at);
      10'h006: value = counters.value(COUNT_TOP, at);
      10'h007: value = counters.value(COUNT_FIVE, at);
      10'h008: value = counters.value(COUNT_SEQUENCE, at);
      10'h009: value = counters.value(COUNT_REJECTED, at);
      10'h00A: value = counters.top_resyncs;
      10'h00B: value = counters.five_resyncs;
      10'h00C: value = counters.error_info(at, error_sequence);
      10'h00D: begin
        void'(counters.error_info(at, error_sequence));
        value = error_sequence;
      end
      default: response = SLVERR;
    endcase
    other = value;
    if (near_reset) begin
      case (address[11:2])
        10'h002: other = value ^ 32'h1;
        10'h004: other = counters.value(COUNT_ACCEPTED, at, 1);
        10'h005: other = counters.value(COUNT_FULL, at, 1);
        10'h006: other = counters.value(COUNT_TOP, at, 1);
        10'h007: other = counters.value(COUNT_FIVE, at, 1);
        10'h008: other = counters.value(COUNT_SEQUENCE, at, 1);
        10'h009: other = counters.value(COUNT_REJECTED, at, 1);
        10'h00C: other = counters.error_info(at, other_sequence, 1);
        10'h00D: begin
          void'(counters.error_info(at, other_sequence, 1));
          other = other_sequence;
        end
        default: other = value;
      endcase
    end
  endfunction

  // core out of reset after an edge, from the reset history
  function automatic bit core_active_at(longint at);
    for (int f = core_falls.size() - 1; f >= 0; f--) begin
      if (core_falls[f] <= at) return f < core_rises.size() && core_rises[f] <= at;
    end
    return 1'b1;
  endfunction

  // apply a write at the edge where its response rose
  function automatic bit [1:0] apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint at);
    case (address[11:2])
      10'h001: begin
        if (strobe[0]) begin
          control_enable = data[0];
          if (!data[0] && ingress_disabled_from < 0) ingress_disabled_from = at + 2;
          if (data[0]) begin
            ingress_disabled_from = -1;
            if (ingress_suspect_edge > at) ingress_suspect_edge = -1;
          end
          if (data[1]) counters.clear_counters(at);
          if (data[2]) counters.clear_errors(at);
        end
        return OKAY;
      end
      10'h000, 10'h002, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D:
        return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  function automatic string register_name(bit [11:0] address);
    case (address[11:2])
      10'h000: return "ID";
      10'h001: return "CONTROL";
      10'h002: return "STATUS";
      10'h004: return "ACCEPTED";
      10'h005: return "FD_RECORDS";
      10'h006: return "TOP_RECORDS";
      10'h007: return "T5_RECORDS";
      10'h008: return "SEQ_ERRORS";
      10'h009: return "REJECTED";
      10'h00A: return "TOP_RESYNCS";
      10'h00B: return "T5_RESYNCS";
      10'h00C: return "ERROR_INFO";
      10'h00D: return "ERROR_SEQ";
      default: return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  // restart the model after a core reset
  function automatic void core_restart();
    model.clear();
    full_feed.restart();
    top_feed.restart();
    five_feed.restart();
  endfunction

  // Sample every port at the edge, before the design updates, and judge it.
  always @(posedge clk) begin : monitor
    int unsigned events [COUNTERS];
    int index;
    bit [2:0] status;
    bit [31:0] value;
    bit [31:0] other;
    bit [1:0] response;
    bit axi_quiet;
    bit core_quiet;
    bit core_settling;
    bit core_counting;
    bit fd_taken;

    clock_edge++;
    for (int c = 0; c < COUNTERS; c++) events[c] = 0;

    // sample
    seen.rst_n = rst_n;
    seen.axi_resetn = s_axi_aresetn;
    seen.axi_phase = axi_phase;
    seen.in_valid = in_valid;
    seen.in_ready = in_ready;
    seen.in_data = in_data;
    seen.top_valid = top_valid;
    seen.top_ready = top_ready;
    seen.top_data = top_data;
    seen.t5_valid = t5_valid;
    seen.t5_ready = t5_ready;
    seen.t5_data = t5_data;
    seen.fd_valid = fd_valid;
    seen.fd_ready = fd_ready;
    seen.fd_data = fd_data;
    seen.awvalid = s_axi_awvalid;
    seen.awready = s_axi_awready;
    seen.awaddr = s_axi_awaddr;
    seen.wvalid = s_axi_wvalid;
    seen.wready = s_axi_wready;
    seen.wdata = s_axi_wdata;
    seen.wstrb = s_axi_wstrb;
    seen.bvalid = s_axi_bvalid;
    seen.bready = s_axi_bready;
    seen.bresp = s_axi_bresp;
    seen.arvalid = s_axi_arvalid;
    seen.arready = s_axi_arready;
    seen.araddr = s_axi_araddr;
    seen.rvalid = s_axi_rvalid;
    seen.rready = s_axi_rready;
    seen.rdata = s_axi_rdata;
    seen.rresp = s_axi_rresp;

    // track the core reset
    if (seen.rst_n !== 1'b1) begin
      if (core_low_edges == 0) begin
        core_falls.push_back(clock_edge);
        counters.reset_begin(clock_edge);
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges != 0) begin
        core_last_low_run = core_low_edges;
        core_rises.push_back(clock_edge);
        counters.reset_end(clock_edge);
        core_restart();
        core_ready_since_rise = 1'b0;
        core_first_accept = -1;
        if (!judging) $display("[%0d] power-up reset released", clock_edge);
        judging = 1'b1;
      end
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end

    // track the AXI reset
    if (seen.axi_resetn !== 1'b1) begin
      if (axi_low_edges == 0) begin
        control_enable = 1'b1;
        ingress_disabled_from = -1;
        ingress_suspect_edge = -1;
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
        write_response_waiting = 1'b0;
        read_address_seen = 1'b0;
        read_response_waiting = 1'b0;
      end
      if (axi_low_edges == 0) axi_fall_judged = judging;
      axi_low_edges++;
      axi_high_edges = 0;
      axi_edges_since_rise = 0;
    end else begin
      axi_low_edges = 0;
      if (axi_high_edges < 1000000) axi_high_edges++;
      if (seen.axi_phase === 1'b1 && axi_edges_since_rise < 1000000) axi_edges_since_rise++;
    end
    if (seen.rst_n !== 1'b1 && seen.axi_resetn !== 1'b1) begin
      both_low_edges++;
      edges_since_both_low = 0;
    end else begin
      both_low_edges = 0;
      if (edges_since_both_low < 1000000) edges_since_both_low++;
    end

    core_quiet = core_low_edges == 0 && core_high_edges > 6;
    axi_quiet = axi_low_edges == 0 && axi_high_edges > 12;

    // Judge no core output while the core reset is on its way. Handshakes inside the window of a later reset
    // still go to the counter model, because a read there may return the counts from before the reset.
    core_settling = core_low_edges >= 1 && core_low_edges <= CORE_RESET_WINDOW;
    core_counting = !core_settling || judging;

    if (judging) begin
      // hold every port shut while its logic is in reset
      if (core_low_edges > CORE_RESET_WINDOW ||
          (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low_run > CORE_RESET_WINDOW)) begin
        if (seen.in_ready) fail("in_ready high during the core reset");
        if (seen.top_valid) fail("top_valid high during the core reset");
        if (seen.t5_valid) fail("t5_valid high during the core reset");
        if (seen.fd_valid) fail("fd_valid high during the core reset");
      end
      // hold the AXI handshakes low from the first clk edge after the fall to the fifth axi_clk edge after the rise
      if (axi_fall_judged && (axi_low_edges >= 1 || axi_edges_since_rise < AXI_CLOSED_EDGES ||
                              (axi_edges_since_rise == AXI_CLOSED_EDGES && seen.axi_phase === 1'b1))) begin
        if (seen.awready !== 1'b0 || seen.wready !== 1'b0 || seen.arready !== 1'b0) begin
          fail($sformatf("AXI ready %b%b%b in the AXI reset, %0d edges after the fall, %0d axi_clk edges after the rise",
                         seen.awready, seen.wready, seen.arready, axi_low_edges, axi_edges_since_rise));
        end
        if (seen.bvalid !== 1'b0 || seen.rvalid !== 1'b0) begin
          fail($sformatf("AXI response valid %b%b in the AXI reset, %0d edges after the fall, %0d axi_clk edges after the rise",
                         seen.bvalid, seen.rvalid, axi_low_edges, axi_edges_since_rise));
        end
      end

      // let in_ready rise within eight cycles of the core reset
      if (core_high_edges >= 1 && seen.in_ready) core_ready_since_rise = 1'b1;
      if (core_high_edges == 9 && !core_ready_since_rise && control_enable && core_last_low_run >= CORE_RESET_CYCLES) begin
        fail("in_ready did not rise within 8 cycles of the core reset");
      end

      // keep the divider running unless both resets are asserted
      if (edges_since_both_low > 24 && seen.axi_phase === previous.axi_phase) fail("axi_phase did not alternate");
      if (both_low_edges > 12 && seen.axi_phase) fail("axi_phase high while both resets are asserted");

      // hold each feed's valid and data until the transfer
      if (core_quiet) begin
        if (previous.top_valid && !previous.top_ready && !(seen.top_valid && seen.top_data == previous.top_data)) begin
          fail("top feed dropped or changed a record before its transfer");
        end
        if (previous.t5_valid && !previous.t5_ready && !(seen.t5_valid && seen.t5_data == previous.t5_data)) begin
          fail("top-five feed dropped or changed a record before its transfer");
        end
        if (previous.fd_valid && !previous.fd_ready && !(seen.fd_valid && seen.fd_data == previous.fd_data)) begin
          fail("full-depth feed dropped or changed a record before its transfer");
        end
      end
      if (expect_silence && !core_settling && (seen.top_valid || seen.t5_valid || seen.fd_valid)) begin
        fail("feed valid in the idle run");
      end
    end

    // AXI edges
    edge_was_axi = seen.axi_phase === 1'b1;
    axi_aw_fire = 1'b0;
    axi_w_fire = 1'b0;
    axi_b_fire = 1'b0;
    axi_ar_fire = 1'b0;
    axi_r_fire = 1'b0;
    if (edge_was_axi && seen.axi_resetn === 1'b1) begin
      if (judging && axi_quiet) begin
        // let slave outputs change on axi_clk edges alone
        if (seen.awready !== previous.awready || seen.wready !== previous.wready || seen.arready !== previous.arready ||
            seen.bvalid !== previous.bvalid || seen.rvalid !== previous.rvalid ||
            (seen.bvalid && seen.bresp !== previous.bresp) ||
            (seen.rvalid && (seen.rdata !== previous.rdata || seen.rresp !== previous.rresp))) begin
          fail("AXI slave output changed between axi_clk edges");
        end

        // hold responses until their handshake
        if (previous_axi.bvalid && !previous_axi.bready && !(seen.bvalid && seen.bresp == previous_axi.bresp)) begin
          fail("bvalid or bresp changed before the write response handshake");
        end
        if (previous_axi.rvalid && !previous_axi.rready &&
            !(seen.rvalid && seen.rdata == previous_axi.rdata && seen.rresp == previous_axi.rresp)) begin
          fail("rvalid, rdata or rresp changed before the read handshake");
        end
      end

      axi_aw_fire = seen.awvalid && seen.awready;
      axi_w_fire = seen.wvalid && seen.wready;
      axi_b_fire = seen.bvalid && seen.bready;
      axi_ar_fire = seen.arvalid && seen.arready;
      axi_r_fire = seen.rvalid && seen.rready;

      // capture address and data
      if (axi_aw_fire) begin
        write_address = seen.awaddr;
        write_address_seen = 1'b1;
      end
      if (axi_w_fire) begin
        write_data = seen.wdata;
        write_strobe = seen.wstrb;
        write_data_seen = 1'b1;
      end
      if (axi_ar_fire) begin
        read_address = seen.araddr;
        read_address_seen = 1'b1;
      end

      // apply each write where its response rose
      if (seen.bvalid && !write_response_waiting) begin
        write_response_waiting = 1'b1;
        axi_write_edge = clock_edge - 2;
        if (!(write_address_seen && write_data_seen)) begin
          fail("write response without both address and data");
        end else begin
          response = apply_write(write_address, write_data, write_strobe, axi_write_edge);
          if (seen.bresp != response) begin
            fail($sformatf("write of %s: bresp %0d, expected %0d", register_name(write_address), seen.bresp, response));
          end
        end
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end
      if (axi_b_fire) write_response_waiting = 1'b0;

      // judge each read where its data rose
      if (seen.rvalid && !read_response_waiting) begin
        read_response_waiting = 1'b1;
        axi_read_edge = clock_edge - 2;
        if (!read_address_seen) begin
          fail("read data without a read address");
        end else begin
          expected_read(read_address, axi_read_edge, value, other, response);
          if (seen.rresp != response || (seen.rdata != value && seen.rdata != other)) begin
            fail($sformatf("read of %s at edge %0d: data 0x%08h resp %0d, expected 0x%08h resp %0d",
                           register_name(read_address), axi_read_edge, seen.rdata, seen.rresp, value, response));
          end
        end
        read_address_seen = 1'b0;
      end
      if (axi_r_fire) begin
        read_response_waiting = 1'b0;
        axi_r_data = seen.rdata;
        axi_r_response = seen.rresp;
      end
      previous_axi = seen;
    end

    // ingress
    in_taken = seen.in_valid === 1'b1 && seen.in_ready === 1'b1;
    if (in_taken && core_settling) begin
      if (core_counting) begin
        events[COUNT_ACCEPTED]++;
        if (model.sequence_only(delta_t'(seen.in_data))) events[COUNT_SEQUENCE]++;
      end
    end else if (in_taken) begin
      if (ingress_disabled_from >= 0 && clock_edge >= ingress_disabled_from && ingress_suspect_edge < 0) begin
        ingress_suspect_edge = clock_edge;
      end
      index = model.apply(delta_t'(seen.in_data), clock_edge);
      full_feed.offer(index);
      top_feed.offer(index);
      five_feed.offer(index);
      accepted_total++;
      if (core_first_accept < 0) core_first_accept = clock_edge;
      events[COUNT_ACCEPTED]++;
      if (model.accepted[index].full.sequence_error) events[COUNT_SEQUENCE]++;
    end
    if (ingress_suspect_edge >= 0 && clock_edge >= ingress_suspect_edge + 6) begin
      fail($sformatf("delta accepted at edge %0d with INGRESS_ENABLE low", ingress_suspect_edge));
      ingress_suspect_edge = -1;
    end

    // feeds
    fd_taken = seen.fd_valid === 1'b1 && seen.fd_ready === 1'b1;
    if (fd_taken && !core_settling) full_feed.transfer(full_record_t'(seen.fd_data), clock_edge);
    if (fd_taken && core_counting) begin
      if (ready_plans[FEED_FULL].allowance > 0) ready_plans[FEED_FULL].allowance--;
      events[COUNT_FULL]++;
      status = seen.fd_data[110:108];
      if (status >= STATUS_BAD_ACTION && status <= STATUS_NOT_FOUND) begin
        events[COUNT_REJECTED]++;
        counters.error_event(clock_edge, seen.fd_data[104:96], status, seen.fd_data[31:0]);
      end
    end
    if (seen.top_valid === 1'b1 && seen.top_ready === 1'b1) begin
      if (!core_settling) top_feed.transfer(384'(seen.top_data), clock_edge);
      if (core_counting) events[COUNT_TOP]++;
    end
    if (seen.t5_valid === 1'b1 && seen.t5_ready === 1'b1) begin
      if (!core_settling) five_feed.transfer(seen.t5_data, clock_edge);
      if (core_counting) events[COUNT_FIVE]++;
    end
    counters.step(events);
    if (seen.in_valid || seen.top_valid || seen.t5_valid || seen.fd_valid) last_activity_edge = clock_edge;

    // Judge a shallow feed by the conflation rules once it has stalled.
    if (judging && core_low_edges == 0) begin
      if (seen.top_ready !== 1'b1 && top_feed.exact) begin
        $display("[%0d] top feed stalled, judged by the conflation rules from here", clock_edge);
        top_feed.relax();
      end
      if (seen.t5_ready !== 1'b1 && five_feed.exact) begin
        $display("[%0d] top-five feed stalled, judged by the conflation rules from here", clock_edge);
        five_feed.relax();
      end
    end

    // stop a flood of failures and a hung run
    if (failures > 40 || clock_edge > watchdog_edges) begin
      if (clock_edge > watchdog_edges) fail($sformatf("watchdog after %0d edges", watchdog_edges));
      $display("BENCH FAIL: %0d failures", failures);
      $finish;
    end
    previous = seen;
  end

  // Delta sources
  typedef enum int {
    SOURCE_NONE,
    SOURCE_RANDOM,
    SOURCE_INSTRUMENT,
    SOURCE_SHARD,
    SOURCE_ROTATION,
    SOURCE_ROUND_ROBIN,
    SOURCE_SHARD_ROUND_ROBIN
  } source_t;

  typedef struct {
    delta_t delta;
    bit fixed_sequence;
    int level_reference;
  } directed_t;

  source_t source = SOURCE_NONE;
  directed_t directed [$];
  int offer_percent = 100;
  int top_bias = 0;
  int five_bias = 0;
  int side_force = -1;
  int focus_instrument = 0;
  int focus_shard = 0;
  int rotation_count = 0;
  int round_robin = 0;
  bit [31:0] next_sequence = 32'd1000;
  int reset_write_instrument = 0;
  bit fickle = 1'b0;
  bit offer_generated = 1'b0;
  bit stop_at_ready_drop = 1'b0;
  bit stopped_at_drop = 1'b0;
  bit shard_enabled [SHARD_COUNT] = '{default: 1'b1};

  function automatic int next_instrument();
    int instrument = 0;
    case (source)
      SOURCE_RANDOM: instrument = $urandom_range(INSTRUMENTS - 1, 0);
      SOURCE_INSTRUMENT: instrument = focus_instrument;
      SOURCE_SHARD: instrument = focus_shard + SHARD_COUNT * $urandom_range(INSTRUMENTS / SHARD_COUNT - 1, 0);
      SOURCE_ROTATION: begin
        instrument = (rotation_count / 8) % SHARD_COUNT + SHARD_COUNT * $urandom_range(INSTRUMENTS / SHARD_COUNT - 1, 0);
        rotation_count++;
      end
      SOURCE_ROUND_ROBIN: begin
        do begin
          instrument = round_robin % INSTRUMENTS;
          round_robin++;
        end while (!shard_enabled[shard_of(instrument)]);
      end
      SOURCE_SHARD_ROUND_ROBIN: begin
        instrument = focus_shard + SHARD_COUNT * (round_robin % (INSTRUMENTS / SHARD_COUNT));
        round_robin++;
      end
      default: instrument = 0;
    endcase
    return instrument;
  endfunction

  // Give each book of a shard one of four price bands, so that every shard sees prices near zero, across
  // 2^31 and near 2^32 - 1. The bands leave room for the one-tick steps of the top-level changes.
  function automatic bit [31:0] price_base(int instrument, bit side);
    case ((instrument / SHARD_COUNT) % 4)
      1: return side ? 32'd200 : 32'd0;
      2: return side ? 32'h7FFF_FFFA : 32'h7FFF_FFF4;
      3: return side ? 32'hFFFF_FFE8 : 32'hFFFF_FE00;
      default: return side ? 32'd2000 : 32'd1000;
    endcase
  endfunction

  // Draw a delta that mostly hits the book, with some of every error case.
  function automatic delta_t random_delta(int instrument);
    delta_t delta = '0;
    bit side = side_force >= 0 ? side_force[0] : 1'($urandom_range(1, 0));
    int count = model.occupied(instrument, side);
    int pick = $urandom_range(99, 0);
    bit [31:0] base = price_base(instrument, side);
    bit [31:0] best = model.price[instrument][side][0];
    bit [31:0] existing = count > 0 ? model.price[instrument][side][$urandom_range(count - 1, 0)] : base;

    delta.reserved_high = 13'($urandom);
    delta.reserved_low = 7'($urandom);
    delta.instrument = instrument;
    delta.side = side;
    delta.quantity = $urandom_range(1000, 1);
    delta.price = base + $urandom_range(23, 0);

    // move the best level when the run asks for top records
    if (top_bias > 0 && $urandom_range(99, 0) < top_bias) begin
      if (count > 1 && pick < 30) begin
        delta.action = ACTION_DELETE;
        delta.price = best;
      end else if (count > 0 && pick < 70) begin
        delta.action = ACTION_CHANGE;
        delta.price = best;
      end else begin
        delta.action = ACTION_ADD;
        delta.price = count == 0 ? base + 12 : (side ? best - 1 : best + 1);
      end
      return delta;
    end

    // change a level from 1 to 4, for top-five records alone
    if (five_bias > 0 && count > 1 && $urandom_range(99, 0) < five_bias) begin
      delta.action = ACTION_CHANGE;
      delta.price = model.price[instrument][side][$urandom_range(count > FIVE ? FIVE - 1 : count - 1, 1)];
      return delta;
    end

    // mix actions and errors
    if (pick < 2) begin
      delta.action = ACTION_INVALID;
    end else if (pick < 5) begin
      delta.action = $urandom_range(1, 0) ? ACTION_ADD : ACTION_CHANGE;
      delta.quantity = 0;
    end else if (pick < 50) begin
      delta.action = ACTION_ADD;
      if (count > 0 && $urandom_range(99, 0) < 15) delta.price = existing;
    end else if (pick < 75) begin
      delta.action = ACTION_CHANGE;
      if (count > 0 && $urandom_range(99, 0) < 85) delta.price = existing;
    end else begin
      delta.action = ACTION_DELETE;
      if (count > 0 && $urandom_range(99, 0) < 85) delta.price = existing;
      if ($urandom_range(9, 0) == 0) delta.quantity = 0;
    end
    return delta;
  endfunction

  // queue one directed delta, numbered when it is offered
  function automatic void push(int instrument, bit side, bit [1:0] action, bit [31:0] price, bit [31:0] quantity);
    directed_t entry;
    entry.delta = '0;
    entry.delta.reserved_high = 13'($urandom);
    entry.delta.reserved_low = 7'($urandom);
    entry.delta.instrument = instrument;
    entry.delta.side = side;
    entry.delta.action = action;
    entry.delta.price = price;
    entry.delta.quantity = quantity;
    entry.fixed_sequence = 1'b0;
    entry.level_reference = -1;
    directed.push_back(entry);
  endfunction

  // queue a delta on the price that a level holds when the delta is offered
  function automatic void push_level(int instrument, bit side, bit [1:0] action, int level, bit [31:0] quantity);
    push(instrument, side, action, 0, quantity);
    directed[directed.size() - 1].level_reference = level;
  endfunction

  function automatic void push_random(int instrument, int side);
    directed_t entry;
    entry.delta = random_delta(instrument);
    if (side >= 0) entry.delta.side = side;
    entry.fixed_sequence = 1'b0;
    entry.level_reference = -1;
    directed.push_back(entry);
  endfunction

  function automatic void push_sequence(int instrument, bit side, bit [1:0] action, bit [31:0] price,
                                        bit [31:0] quantity, bit [31:0] sequence_number);
    push(instrument, side, action, price, quantity);
    directed[directed.size() - 1].delta.sequence_number = sequence_number;
    directed[directed.size() - 1].fixed_sequence = 1'b1;
  endfunction

  // Queue deltas on prices that no book of the shard holds. They change nothing and give full-depth records alone.
  function automatic void push_unchanged(int shard, int count);
    for (int k = 0; k < count; k++) push(shard + SHARD_COUNT * (k + 1), 1'b0, ACTION_CHANGE, 32'h5A5A_0000 + k, 32'd1);
  endfunction

  // Offer one delta per cycle, holding each until it is taken.
  always @(negedge clk) begin : ingress_driver
    directed_t entry;
    delta_t delta;
    if (stop_at_ready_drop && in_valid && !in_taken && seen.in_ready !== 1'b1) begin
      in_valid = 1'b0;
      source = SOURCE_NONE;
      stop_at_ready_drop = 1'b0;
      stopped_at_drop = 1'b1;
    end else if (fickle && offer_generated && in_valid && !in_taken && $urandom_range(3, 0) == 0) begin
      // Withdraw or replace a waiting offer, which the design must not rely on.
      if ($urandom_range(1, 0)) begin
        in_valid = 1'b0;
      end else begin
        delta = random_delta(next_instrument());
        delta.sequence_number = next_sequence;
        next_sequence++;
        in_data = delta;
      end
    end else if (!in_valid || in_taken) begin
      offer_generated = 1'b0;
      if (directed.size() != 0) begin
        entry = directed.pop_front();
        if (!entry.fixed_sequence) begin
          entry.delta.sequence_number = next_sequence;
          next_sequence++;
        end
        if (entry.level_reference >= 0) begin
          entry.delta.price = model.price[entry.delta.instrument][entry.delta.side][entry.level_reference];
        end
        in_data = entry.delta;
        in_valid = 1'b1;
      end else if (source != SOURCE_NONE && $urandom_range(99, 0) < offer_percent) begin
        delta = random_delta(next_instrument());
        delta.sequence_number = next_sequence;
        next_sequence++;
        in_data = delta;
        in_valid = 1'b1;
        offer_generated = 1'b1;
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // Ready plans: held low, or random stalls of a chosen length
  typedef struct {
    bit held_low;
    int stall_per_mille;
    int stall_min;
    int stall_max;
    int remaining;
    bit alternate;
    bit metered;
    int allowance;
    int open_edges;
  } ready_plan_t;

  ready_plan_t ready_plans [3];

  always @(negedge clk) begin : ready_driver
    bit level [3];
    for (int f = 0; f < 3; f++) begin
      if (ready_plans[f].remaining > 0) begin
        ready_plans[f].remaining--;
      end else if (ready_plans[f].stall_per_mille > 0 && $urandom_range(999, 0) < ready_plans[f].stall_per_mille) begin
        ready_plans[f].remaining = $urandom_range(ready_plans[f].stall_max, ready_plans[f].stall_min);
      end
      level[f] = !(ready_plans[f].held_low || ready_plans[f].remaining > 0);
      if (ready_plans[f].alternate) level[f] = clock_edge[0];
      if (ready_plans[f].metered) level[f] = ready_plans[f].allowance > 0;
      if (ready_plans[f].open_edges > 0) begin
        level[f] = 1'b1;
        ready_plans[f].open_edges--;
      end
    end
    top_ready = level[FEED_TOP];
    t5_ready = level[FEED_FIVE];
    fd_ready = level[FEED_FULL];
  end

  function automatic void all_ready();
    for (int f = 0; f < 3; f++) ready_plans[f] = '{default: 0};
  endfunction

  function automatic void random_stalls(int feed, int per_mille, int shortest, int longest);
    ready_plans[feed].stall_per_mille = per_mille;
    ready_plans[feed].stall_min = shortest;
    ready_plans[feed].stall_max = longest;
  endfunction

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stop_traffic();
    source = SOURCE_NONE;
    while (directed.size() != 0 || in_valid) @(negedge clk);
  endtask

  task automatic wait_directed();
    while (directed.size() != 0 || (in_valid && !in_taken)) @(negedge clk);
  endtask

  // Let every record out, then check that nothing is missing.
  task automatic drain(string label);
    longint start = clock_edge;
    stop_traffic();
    all_ready();
    while (clock_edge - last_activity_edge < 120 ||
           full_feed.expected.size() != 0 || top_feed.expected.size() != 0 || five_feed.expected.size() != 0) begin
      @(negedge clk);
      if (clock_edge - start > 6000) begin
        fail($sformatf("%s: feeds did not drain (%0d full-depth, %0d top, %0d top-five records outstanding)", label,
                       full_feed.expected.size(), top_feed.expected.size(), five_feed.expected.size()));
        break;
      end
    end
  endtask

  // compare the last record of every book with the model
  task automatic check_books(string label);
    int stale_top = top_feed.stale(-1, -1, 1'b1);
    int stale_five = five_feed.stale(-1, -1, 1'b1);
    $display("[%0d] %s: %0d accepted, %0d top (%0d republished), %0d top-five (%0d republished), %0d stale books",
             clock_edge, label, model.accepted.size(), top_feed.records, top_feed.republishes, five_feed.records,
             five_feed.republishes, stale_top + stale_five);
  endtask

  // Register access, aligned to axi_phase
  task automatic axi_edge();
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!edge_was_axi && waited < 64);
    if (!edge_was_axi) fail("no axi_clk edge for 64 clk cycles");
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // wait until the AXI reset is released at an axi_clk edge
  task automatic axi_out_of_reset();
    while (seen.axi_resetn !== 1'b1 || !edge_was_axi) @(negedge clk);
  endtask

  // Write with address and data together (order 0), address first (1) or data first (2).
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input int order = 0, input int gap = 0, output bit done, output int latency);
    int address_wait = order == 2 ? gap : 0;
    int data_wait = order == 1 ? gap : 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    done = 1'b0;
    latency = 0;
    axi_out_of_reset();
    forever begin
      if (!address_done && address_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && data_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      s_axi_bready = $urandom_range(3, 0) != 0;
      axi_edge();
      waited++;
      if (seen.axi_resetn !== 1'b1) begin
        axi_idle();
        return;
      end
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      if (axi_aw_fire) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        if (latency == 0) latency = waited;
      end
      if (axi_w_fire) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (axi_b_fire) break;
      if (waited > 64) begin
        fail($sformatf("write of %s took no response", register_name(address)));
        axi_idle();
        return;
      end
    end
    s_axi_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit done, output int latency);
    int waited = 0;
    done = 1'b0;
    data = 0;
    response = 0;
    latency = 0;
    axi_out_of_reset();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      s_axi_rready = $urandom_range(3, 0) != 0;
      axi_edge();
      waited++;
      if (seen.axi_resetn !== 1'b1) begin
        axi_idle();
        return;
      end
      if (axi_ar_fire) begin
        s_axi_arvalid = 1'b0;
        latency = waited;
      end
      if (axi_r_fire) break;
      if (waited > 64) begin
        fail($sformatf("read of %s took no response", register_name(address)));
        axi_idle();
        return;
      end
    end
    s_axi_rready = 1'b0;
    data = axi_r_data;
    response = axi_r_response;
    done = 1'b1;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit done;
    int latency;
    axi_write(address, data, strobe, 0, 0, done, latency);
    if (!done) fail($sformatf("write of %s aborted", register_name(address)));
  endtask

  // read a register; the monitor compares it with the model
  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit done;
    int latency;
    axi_read(address, data, response, done, latency);
    if (!done) fail($sformatf("read of %s aborted", register_name(address)));
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    read_register(address, data);
  endtask

  task automatic check_all_registers(string label);
    bit [31:0] data;
    for (int offset = 0; offset <= 12'h034; offset += 4) read_register(12'(offset), data);
    $display("[%0d] %s: registers read back", clock_edge, label);
  endtask

  // Resets, asserted at a random point inside a cycle
  task automatic assert_core_reset(int length);
    @(posedge clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic assert_axi_reset(int length);
    @(posedge clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    s_axi_aresetn = 1'b0;
    axi_idle();
    #(period_ns * length);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic assert_both_resets(int core_length, int axi_length);
    @(posedge clk);
    #(period_ns * $urandom_range(90, 10) / 100.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_idle();
    fork
      begin
        #(period_ns * core_length);
        rst_n = 1'b1;
      end
      begin
        #(period_ns * axi_length);
        s_axi_aresetn = 1'b1;
      end
    join
  endtask

  // AXI reset in the clk cycle before an axi_clk edge (phase 1) or before a plain edge (phase 0). A master that
  // holds its valids keeps them through the reset, which the specification does not allow.
  task automatic assert_axi_reset_in_phase(int length, bit phase, bit hold);
    do begin
      @(posedge clk);
      #(period_ns * 0.3);
    end while (axi_phase !== phase);
    s_axi_aresetn = 1'b0;
    if (!hold) axi_idle();
    #(period_ns * length);
    s_axi_aresetn = 1'b1;
  endtask

  // Raise a write and a read after the first axi_clk edge of the release, or keep the held ones, and require
  // every handshake at the sixth edge.
  task automatic first_handshakes_after_axi_reset(string label, bit held);
    int edge_index = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_done = 1'b0;
    // skip the negedge that still reports the edge before the rise
    while (!s_axi_aresetn) @(negedge clk);
    @(negedge clk);
    if (!held) begin
      axi_edge();
      edge_index = 1;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_CONTROL;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'h0000_0001;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_ID;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(address_done && data_done && read_done) && edge_index < 16) begin
      axi_edge();
      edge_index++;
      if ((axi_aw_fire || axi_w_fire || axi_ar_fire) && edge_index != AXI_FIRST_HANDSHAKE_EDGE) begin
        fail($sformatf("%s: handshake at axi_clk edge %0d after the AXI reset, expected edge %0d", label, edge_index,
                       AXI_FIRST_HANDSHAKE_EDGE));
      end
      if (axi_aw_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (axi_w_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (axi_ar_fire) begin
        s_axi_arvalid = 1'b0;
        read_done = 1'b1;
      end
    end
    if (!(address_done && data_done && read_done)) fail($sformatf("%s: requests not taken after the AXI reset", label));
    repeat (8) axi_edge();
    axi_idle();
    $display("[%0d] %s: write and read taken at axi_clk edge %0d after the AXI reset", clock_edge, label,
             AXI_FIRST_HANDSHAKE_EDGE);
  endtask

  // AXI reset with the slave in each mid-transfer state, at both phases
  task automatic axi_reset_mid_transfer();
    string states [4] = '{"address taken, data pending", "write taken, response pending",
                          "read taken, rvalid pending", "valids held"};
    string label;
    string next_edge;
    int waited;
    for (int state = 0; state < 4; state++) begin
      for (int phase = 0; phase < 2; phase++) begin
        next_edge = "a plain clk";
        if (phase) next_edge = "an axi_clk";
        label = $sformatf("AXI reset with %s, before %s edge", states[state], next_edge);
        axi_out_of_reset();
        waited = 0;
        case (state)
          0: begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = REG_CONTROL;
            do begin
              axi_edge();
              waited++;
            end while (!axi_aw_fire && waited < 16);
            s_axi_awvalid = 1'b0;
          end
          1: begin
            s_axi_bready = 1'b0;
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = REG_CONTROL;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h0000_0001;
            s_axi_wstrb = 4'hF;
            do begin
              axi_edge();
              waited++;
              if (axi_aw_fire) s_axi_awvalid = 1'b0;
              if (axi_w_fire) s_axi_wvalid = 1'b0;
            end while (!seen.bvalid && waited < 16);
          end
          2: begin
            s_axi_rready = 1'b0;
            s_axi_arvalid = 1'b1;
            s_axi_araddr = REG_ID;
            do begin
              axi_edge();
              waited++;
              if (axi_ar_fire) s_axi_arvalid = 1'b0;
            end while (!seen.rvalid && waited < 16);
          end
          default: begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = REG_CONTROL;
            s_axi_wvalid = 1'b1;
            s_axi_wdata = 32'h0000_0001;
            s_axi_wstrb = 4'hF;
            s_axi_arvalid = 1'b1;
            s_axi_araddr = REG_ID;
          end
        endcase
        if (waited >= 16) fail($sformatf("%s: state not reached", label));
        $display("[%0d] reset: %s", clock_edge, label);
        assert_axi_reset_in_phase(AXI_RESET_CYCLES, phase[0], state == 3);
        first_handshakes_after_axi_reset(label, state == 3);
      end
    end
  endtask

  // Offer a delta from the end of a core reset on, and report when the first was taken.
  task automatic first_delta_after_reset(string label);
    longint start = clock_edge;
    push($urandom_range(INSTRUMENTS - 1, 0), 1'b0, ACTION_ADD, 32'd1500, 32'd7);
    while (core_first_accept < 0 || core_high_edges == 0) begin
      @(negedge clk);
      if (clock_edge - start > 64) begin
        fail($sformatf("%s: no delta accepted after the core reset", label));
        break;
      end
    end
    $display("[%0d] %s: first delta accepted %0d edges after rst_n rose", clock_edge, label,
             core_first_accept - core_rises[core_rises.size() - 1]);
  endtask

  // a read issued during the AXI reset must be taken soon after it ends
  task automatic first_access_after_axi_reset(string label);
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    int latency;
    axi_read(REG_CONTROL, data, response, done, latency);
    if (!done) fail($sformatf("%s: read after the AXI reset did not complete", label));
    else if (latency > 8) fail($sformatf("%s: read address taken %0d axi_clk cycles after the AXI reset", label, latency));
    else $display("[%0d] %s: read address taken %0d axi_clk cycles after the AXI reset", clock_edge, label, latency);
  endtask

  // Measure accepted deltas per 1,000 cycles over a window.
  task automatic measure(int window, output int per_kcycle);
    longint start = accepted_total;
    cycles(window);
    per_kcycle = int'((accepted_total - start) * 1000 / window);
  endtask

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  // Tests

  // sustained random deltas over every instrument
  task automatic test_workload();
    int rate;
    $display("[%0d] workload: one random delta offered per cycle over all 512 instruments", clock_edge);
    source = SOURCE_RANDOM;
    cycles(500);
    figure("load_from_ns", now_ns());
    measure(3000, rate);
    figure("load_to_ns", now_ns());
    figure("ingress_per_kcycle", rate);
    $display("[%0d] workload: %0d deltas accepted per 1000 cycles", clock_edge, rate);
    check_register(REG_ACCEPTED);
    check_register(REG_FD_RECORDS);
    check_register(REG_TOP_RECORDS);
    drain("workload");
  endtask

  // Send eight deltas in consecutive cycles, each to another idle shard, in every order of a few strides. Each
  // delta finds its shard idle, so each must leave within the isolated delta's seven or eight cycles, while the
  // merge passes the records of the other shards.
  task automatic idle_shard_bursts();
    int late = 0;
    int checked = 0;
    $display("[%0d] latency: bursts of eight deltas, one to each idle shard", clock_edge);
    top_bias = 100;
    for (int stride = 1; stride < SHARD_COUNT; stride += 2) begin
      for (int start = 0; start < SHARD_COUNT; start++) begin
        int first = model.accepted.size();
        for (int k = 0; k < SHARD_COUNT; k++) begin
          int shard = (start + k * stride) % SHARD_COUNT;
          push_random(shard + SHARD_COUNT * $urandom_range(INSTRUMENTS / SHARD_COUNT - 1, 0), -1);
        end
        wait_directed();
        cycles(20);
        for (int index = first; index < model.accepted.size(); index++) begin
          longint accepted = model.accepted[index].accept_edge;
          longint full = model.accepted[index].full_edge;
          bit [1:0] change_class = model.accepted[index].full.change_class;
          bit on_time = full >= 0 && full - accepted >= 7 && full - accepted <= 8;
          if (top_feed.has_record(change_class) && model.accepted[index].top_edge != full) on_time = 1'b0;
          if (five_feed.has_record(change_class) && model.accepted[index].five_edge != full) on_time = 1'b0;
          checked++;
          if (!on_time) begin
            late++;
            if (late <= 4) begin
              fail($sformatf("burst delta %0d on shard %0d: accepted at edge %0d, full-depth %0d, top %0d, top-five %0d",
                             index, shard_of(model.accepted[index].full.instrument), accepted, full,
                             model.accepted[index].top_edge, model.accepted[index].five_edge));
            end
          end
        end
      end
    end
    $display("[%0d] latency: %0d burst deltas, %0d late", clock_edge, checked, late);
  endtask

  // uncontended latency, then single-instrument and single-shard streams
  task automatic test_latency();
    int latency_max = 0;
    int rate;
    $display("[%0d] latency: isolated deltas on every shard", clock_edge);
    for (int i = 0; i < 96; i++) begin
      int instrument = (i * 37) % INSTRUMENTS;
      int index;
      longint fd_latency;
      top_bias = i % 3 == 0 ? 0 : 100;
      push_random(instrument, -1);
      wait_directed();
      index = model.accepted.size() - 1;
      cycles(16);
      fd_latency = model.accepted[index].full_edge - model.accepted[index].accept_edge;
      if (model.accepted[index].full_edge < 0) begin
        fail($sformatf("isolated delta %0d: no full-depth record", index));
        continue;
      end
      if (fd_latency < 7 || fd_latency > 8) fail($sformatf("isolated delta %0d: full-depth record after %0d cycles", index, fd_latency));
      if (fd_latency > latency_max) latency_max = fd_latency;
      if (top_feed.has_record(model.accepted[index].full.change_class) &&
          model.accepted[index].top_edge != model.accepted[index].full_edge) begin
        fail($sformatf("isolated delta %0d: top record at edge %0d, full-depth at %0d", index,
                       model.accepted[index].top_edge, model.accepted[index].full_edge));
      end
      if (five_feed.has_record(model.accepted[index].full.change_class) &&
          model.accepted[index].five_edge != model.accepted[index].full_edge) begin
        fail($sformatf("isolated delta %0d: top-five record at edge %0d, full-depth at %0d", index,
                       model.accepted[index].five_edge, model.accepted[index].full_edge));
      end
    end
    idle_shard_bursts();
    top_bias = 0;
    if (full_feed.latency_max > latency_max) latency_max = full_feed.latency_max;
    if (top_feed.latency_max > latency_max) latency_max = top_feed.latency_max;
    if (five_feed.latency_max > latency_max) latency_max = five_feed.latency_max;
    figure("latency_cycles", latency_max);

    $display("[%0d] latency: one instrument, one delta offered per cycle", clock_edge);
    focus_instrument = 300;
    source = SOURCE_INSTRUMENT;
    cycles(200);
    measure(1500, rate);
    figure("instrument_per_kcycle", rate);

    $display("[%0d] latency: one shard, one delta offered per cycle", clock_edge);
    focus_shard = 5;
    source = SOURCE_SHARD;
    cycles(200);
    measure(1000, rate);
    figure("shard_per_kcycle", rate);
    if (rate < 495) fail($sformatf("one shard took %0d deltas per 1000 cycles, below 495", rate));
    drain("latency");
    top_only_rereads();
  endtask

  // wait for an empty full-depth feed
  task automatic wait_full_drained(string label);
    longint start = clock_edge;
    while (directed.size() != 0 || in_valid || full_feed.expected.size() != 0) begin
      @(negedge clk);
      if (clock_edge - start > 2000) begin
        fail($sformatf("%s: full-depth feed did not drain", label));
        break;
      end
    end
  endtask

  // A top-only reread on one shard must not hold back the top-five records of the other shards. The top-five
  // feed never stalls here, so each change at level 1 leaves on it in the same cycle as on the full-depth feed.
  task automatic top_only_rereads();
    int stream_book = SHARD_COUNT * 60;
    int checked = 0;
    int late = 0;

    // give every shard a bid book of two levels
    $display("[%0d] latency: top-five records while another shard rereads for the top feed alone", clock_edge);
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      push(stream_book + shard, 1'b0, ACTION_ADD, 32'd1500, 32'd10);
      push(stream_book + shard, 1'b0, ACTION_ADD, 32'd1400, 32'd20);
    end
    wait_full_drained("two-level books");

    for (int busy = 0; busy < SHARD_COUNT; busy++) begin
      int first;
      ready_plans[FEED_TOP].held_low = 1'b1;

      // fill the top path, mark six books dirty
      for (int k = 0; k < 14; k++) begin
        int instrument = busy + SHARD_COUNT * 4 * (k < 8 ? 1 : k - 6);
        bit [31:0] best = model.occupied(instrument, 1'b0) > 0 ? model.price[instrument][0][0] : 32'd1100;
        push(instrument, 1'b0, ACTION_ADD, best + 1 + k, 32'd300 + k);
      end
      wait_full_drained("dirty books");
      cycles(20);

      // stream level-1 changes to the other shards
      first = model.accepted.size();
      for (int i = 0; i < 70; i++) begin
        int shard = (busy + 1 + i % (SHARD_COUNT - 1)) % SHARD_COUNT;
        push_level(stream_book + shard, 1'b0, ACTION_CHANGE, 1, 32'd500 + i);
      end
      ready_plans[FEED_TOP].held_low = 1'b0;
      wait_full_drained("stream");
      cycles(20);

      // compare the top-five and full-depth edges
      if (!five_feed.exact) fail("top-only rereads: the top-five feed is no longer judged exactly");
      for (int index = first; index < model.accepted.size(); index++) begin
        if (model.accepted[index].full.change_class != CLASS_FIVE) continue;
        checked++;
        if (model.accepted[index].five_edge != model.accepted[index].full_edge) begin
          late++;
          if (late <= 4) begin
            fail($sformatf("top-only rereads on shard %0d: delta %0d left on the top-five feed at edge %0d, full-depth at %0d",
                           busy, index, model.accepted[index].five_edge, model.accepted[index].full_edge));
          end
        end
      end
    end
    $display("[%0d] latency: %0d level-1 changes beside top-only rereads, %0d late on the top-five feed", clock_edge,
             checked, late);
    drain("top-only rereads");
  endtask

  // runs of eight deltas per shard round the shards
  task automatic test_rotation();
    int rate;
    $display("[%0d] rotation: runs of eight top-level changes per shard", clock_edge);
    top_bias = 100;
    rotation_count = 0;
    source = SOURCE_ROTATION;
    cycles(300);
    measure(2000, rate);
    figure("rotation_per_kcycle", rate);
    if (rate < 995) fail($sformatf("runs of eight on each shard took %0d deltas per 1000 cycles, below 995", rate));

    $display("[%0d] rotation: runs of eight mixed deltas per shard", clock_edge);
    top_bias = 0;
    measure(1500, rate);
    figure("rotation_mixed_per_kcycle", rate);
    if (rate < 995) fail($sformatf("runs of eight mixed deltas took %0d per 1000 cycles, below 995", rate));

    $display("[%0d] rotation: random instruments", clock_edge);
    source = SOURCE_RANDOM;
    cycles(1000);
    drain("rotation");
  endtask

  // Add twice at a better price on both sides of every book of a shard.
  task automatic dirty_shard(int shard);
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < INSTRUMENTS / SHARD_COUNT; b++) begin
        for (int side = 0; side < 2; side++) begin
          int instrument = shard + SHARD_COUNT * b;
          bit [31:0] best = model.price[instrument][side][0];
          if (model.occupied(instrument, side) == 0) best = side ? 32'd2013 : 32'd1011;
          push(instrument, side, ACTION_ADD, side ? best - 1 - round : best + 1 + round, $urandom_range(900, 1));
        end
      end
    end
    wait_directed();
    cycles(40);
  endtask

  // Free the stalled feeds while a stream runs into the shard, and time the last republish.
  // Top-five books are judged on one side (0 or 1), both (-1) or neither (2), leaving out streamed ones.
  // A shallow feed named by held_feed stays stalled, and its books are not judged.
  task automatic republish_bound(string label, int shard, int skip_instrument, int five_side, bit hold_full = 1'b0,
                                 int held_feed = -1);
    longint release_edge;
    longint fresh_edge = -1;
    int stale_top;
    int stale_five;
    all_ready();
    ready_plans[FEED_FULL].held_low = hold_full;
    if (held_feed == FEED_TOP || held_feed == FEED_FIVE) ready_plans[held_feed].held_low = 1'b1;
    release_edge = clock_edge;
    while (clock_edge - release_edge < 3 * REPUBLISH_BOUND) begin
      @(negedge clk);
      stale_top = held_feed == FEED_TOP ? 0 : top_feed.stale(shard, skip_instrument, 1'b0);
      stale_five = five_side == 2 || held_feed == FEED_FIVE ? 0 : five_feed.stale(shard, skip_instrument, 1'b0, five_side);
      if (clock_edge - release_edge == REPUBLISH_BOUND + 10) begin
        $display("[%0d] %s: %0d top and %0d top-five books of shard %0d stale %0d cycles after the feeds freed", clock_edge,
                 label, stale_top, stale_five, shard, clock_edge - release_edge);
        if (stale_top != 0) $display("[%0d] %s: stale top books:%s", clock_edge, label, top_feed.stale_names(shard, skip_instrument));
        if (stale_five != 0) $display("[%0d] %s: stale top-five books:%s", clock_edge, label,
                                      five_feed.stale_names(shard, skip_instrument, five_side));
      end
      if (stale_top + stale_five == 0) begin
        fresh_edge = clock_edge;
        break;
      end
    end
    if (fresh_edge < 0) begin
      fail($sformatf("%s: books of shard %0d still stale %0d cycles after the feeds freed", label, shard, 3 * REPUBLISH_BOUND));
    end else begin
      $display("[%0d] %s: every dirty book of shard %0d republished %0d cycles after the feeds freed", clock_edge, label,
               shard, fresh_edge - release_edge);
      if (fresh_edge - release_edge > REPUBLISH_BOUND + 10) begin
        fail($sformatf("%s: last republish %0d cycles after the feeds freed, bound %0d", label, fresh_edge - release_edge,
                       REPUBLISH_BOUND));
      end
    end
  endtask

  // conflation and republish on the shallow feeds
  task automatic test_conflate();
    $display("[%0d] conflate: long top-five stall while top runs exactly", clock_edge);
    source = SOURCE_RANDOM;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    cycles(2500);
    ready_plans[FEED_FIVE].held_low = 1'b0;
    cycles(500);
    drain("top-five stall");
    check_books("top-five stall");

    $display("[%0d] conflate: short stalls on both shallow feeds", clock_edge);
    source = SOURCE_RANDOM;
    random_stalls(FEED_TOP, 20, 1, 40);
    random_stalls(FEED_FIVE, 20, 1, 40);
    cycles(3000);
    drain("short stalls");
    check_books("short stalls");

    $display("[%0d] conflate: long top stall", clock_edge);
    source = SOURCE_RANDOM;
    ready_plans[FEED_TOP].held_low = 1'b1;
    random_stalls(FEED_FIVE, 10, 20, 200);
    cycles(3000);
    ready_plans[FEED_TOP].held_low = 1'b0;
    cycles(1000);
    drain("long top stall");
    check_books("long top stall");

    $display("[%0d] conflate: dirty books in an empty shard, then full-rate traffic to it", clock_edge);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    focus_shard = 0;
    top_bias = 100;
    source = SOURCE_SHARD;
    cycles(300);
    stop_traffic();
    cycles(40);
    all_ready();
    round_robin = 0;
    top_bias = 50;
    source = SOURCE_SHARD_ROUND_ROBIN;
    cycles(600);
    top_bias = 0;
    source = SOURCE_RANDOM;
    cycles(500);
    drain("empty shard");
    check_books("empty shard");
  endtask

  // Check that a shard's republishes in a tier's log reach every book of the shard once, in round-robin order
  // from wherever the scan stood. Only the first republish of a book counts, since a top-five reread may serve
  // one side and leave the other for the next round.
  function automatic void check_round_robin(tier_checker tier, int shard, string label);
    int order [$];
    bit listed [int];
    int descents = 0;
    foreach (tier.log[r]) begin
      int book = tier.log[r].instrument / SHARD_COUNT;
      if (!tier.log[r].republish || shard_of(tier.log[r].instrument) != shard || listed.exists(book)) continue;
      listed[book] = 1'b1;
      order.push_back(book);
    end
    for (int k = 1; k < order.size(); k++) begin
      if (order[k] < order[k - 1]) descents++;
    end
    if (order.size() != INSTRUMENTS / SHARD_COUNT || descents > 1 ||
        (descents == 1 && order[order.size() - 1] >= order[0])) begin
      fail($sformatf("%s: shard %0d republished %0d books out of round-robin order:%s", label, shard, order.size(),
                     book_list(order)));
    end
  endfunction

  function automatic string book_list(int books [$]);
    string names = "";
    foreach (books[b]) names = {names, $sformatf(" %0d", books[b])};
    return names;
  endfunction

  // Free one shallow feed while the other stays stalled with its buffers full. The stalled tier has no room, so its
  // marks must wait, and the freed tier's dirty books are still served in round-robin order within the bound:
  // first every book of the shard, then a few in one group of eight and in other groups, while every other book
  // is dirty on the stalled tier alone.
  task automatic one_feed_freed(int shard, bit free_top);
    int books [11] = '{3, 5, 6, 9, 20, 23, 31, 34, 47, 58, 63};
    int filler = shard;
    int freed = free_top ? FEED_TOP : FEED_FIVE;
    int held = free_top ? FEED_FIVE : FEED_TOP;
    tier_checker tier = free_top ? top_feed : five_feed;
    string name = free_top ? "top" : "top-five";
    bit [31:0] best;

    // mark every book dirty on both tiers
    $display("[%0d] republish: every book of shard %0d dirty, then the %s feed freed alone", clock_edge, shard, name);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    dirty_shard(shard);
    tier.log.delete();
    tier.logging = 1'b1;
    republish_bound({name, " feed alone"}, shard, -1, -1, 1'b0, held);
    tier.logging = 1'b0;
    check_round_robin(tier, shard, {name, " feed alone"});

    // Fill the freed tier's places from book 0, then change a few other books, which are then dirty on it.
    ready_plans[freed].held_low = 1'b1;
    best = model.price[filler][0][0];
    for (int k = 0; k < HELD_RECORDS; k++) begin
      if (free_top) push(filler, 1'b0, ACTION_ADD, best + 1 + k, 32'd40 + k);
      else push_level(filler, 1'b0, ACTION_CHANGE, 1, 32'd40 + k);
    end
    foreach (books[b]) begin
      int instrument = shard + SHARD_COUNT * books[b];
      if (free_top) push(instrument, 1'b0, ACTION_ADD, model.price[instrument][0][0] + 1, 32'd70 + b);
      else push_level(instrument, 1'b0, ACTION_CHANGE, 1, 32'd70 + b);
    end
    wait_directed();
    cycles(40);
    republish_bound({name, " feed alone, some books"}, shard, -1, -1, 1'b0, held);

    // then free the other feed
    republish_bound("both feeds", shard, -1, -1);
    drain({name, " feed alone"});
  endtask

  // republish within the bound while the shard stays saturated
  task automatic test_republish();
    int stuck_shards [2] = '{1, 5};
    $display("[%0d] republish: random traffic with stalls, to fill the books", clock_edge);
    source = SOURCE_RANDOM;
    random_stalls(FEED_TOP, 10, 20, 300);
    random_stalls(FEED_FIVE, 10, 20, 300);
    cycles(6000);
    drain("fill");
    check_books("fill");

    $display("[%0d] republish: every book of shard 3 dirty, then a stream on one of them", clock_edge);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    dirty_shard(3);
    focus_instrument = 3 + SHARD_COUNT * 21;
    source = SOURCE_INSTRUMENT;
    republish_bound("one instrument", 3, focus_instrument, -1);
    drain("republish bound");
    check_books("republish bound");

    // A record of one side must not clear the top-five mark of the other side.
    $display("[%0d] republish: every book of shard 6 dirty, then top-five changes on the ask side alone", clock_edge);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    dirty_shard(6);
    focus_shard = 6;
    round_robin = 0;
    side_force = 1;
    five_bias = 100;
    source = SOURCE_SHARD_ROUND_ROBIN;
    republish_bound("ask stream", 6, -1, 0);
    drain("ask stream");
    check_books("ask stream");

    // A top-five record must not clear the top mark.
    $display("[%0d] republish: every book of shard 2 dirty on top, then top-five changes alone", clock_edge);
    ready_plans[FEED_TOP].held_low = 1'b1;
    dirty_shard(2);
    focus_shard = 2;
    round_robin = 0;
    side_force = -1;
    source = SOURCE_SHARD_ROUND_ROBIN;
    republish_bound("top-five stream", 2, -1, 2);
    five_bias = 0;
    drain("top-five stream");
    check_books("top-five stream");

    // Rereads take the slots that a queue head waiting for full-depth room cannot use.
    foreach (stuck_shards[k]) begin
      int shard = stuck_shards[k];
      $display("[%0d] republish: every book of shard %0d dirty, then a full-depth stall with deltas waiting in its queue",
               clock_edge, shard);
      ready_plans[FEED_TOP].held_low = 1'b1;
      ready_plans[FEED_FIVE].held_low = 1'b1;
      dirty_shard(shard);
      wait_full_drained("before the full-depth stall");
      ready_plans[FEED_FULL].held_low = 1'b1;
      push_unchanged(shard, 8 + 3);
      wait_directed();
      cycles(20);
      republish_bound("full-depth stall", shard, -1, -1, 1'b1);
      drain("full-depth stall");
      check_books("full-depth stall");
    end

    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      one_feed_freed(shard, 1'b1);
      one_feed_freed(shard, 1'b0);
    end
    check_books("one feed freed");
    test_rereads();
  endtask

  // Keep a shard's queue full of deltas that change no book while every book of the shard is dirty, so that rereads
  // take only one read slot in nine. They must still take the books in round-robin order.
  task automatic saturated_round_robin(int shard);
    int unchanged = REPUBLISH_BOUND / 2 + 64;
    int books = INSTRUMENTS / SHARD_COUNT;
    longint start;
    $display("[%0d] rereads: every book of shard %0d dirty, then its queue kept full of unchanged deltas", clock_edge,
             shard);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    dirty_shard(shard);
    top_feed.log.delete();
    top_feed.logging = 1'b1;
    all_ready();
    for (int k = 0; k < unchanged; k++) begin
      push(shard + SHARD_COUNT * (k % (books - 1) + 1), 1'b0, ACTION_CHANGE, 32'h5A5A_0000 + k, 32'd1);
    end
    start = clock_edge;
    wait_directed();
    $display("[%0d] rereads: %0d unchanged deltas into shard %0d in %0d cycles", clock_edge,
             unchanged, shard, clock_edge - start);
    cycles(40);
    top_feed.logging = 1'b0;
    check_round_robin(top_feed, shard, "saturated shard");
    drain("saturated shard");
    check_books("saturated shard");
  endtask

  // Mark both sides of every book of a shard on the top-five tier, then let the top-five feed take a few records at a
  // time while the top feed stays stalled. Rereads must wait for room that the records in flight leave, and take the
  // books in round-robin order.
  task automatic five_room_round_robin(int shard, int open_edges);
    $display("[%0d] rereads: both sides of every book of shard %0d dirty, then the top-five feed open %0d cycles at once",
             clock_edge, shard, open_edges);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    dirty_shard(shard);
    five_feed.log.delete();
    five_feed.logging = 1'b1;
    for (int round = 0; round < 8; round++) begin
      ready_plans[FEED_FIVE].open_edges = open_edges;
      cycles(40);
    end
    ready_plans[FEED_FIVE].held_low = 1'b0;
    cycles(400);
    five_feed.logging = 1'b0;
    check_round_robin(five_feed, shard, "top-five room");
    all_ready();
    drain("top-five room");
    check_books("top-five room");
  endtask

  // Free one top place of a shard at a time while every book of the shard is dirty on the top tier, and after each
  // place mark the next book in order again with a change that meets the full buffers. A reread of the last book
  // first leaves the scan at book 0, so each place must take the next book in order, and a book marked again must
  // wait for all the others.
  task automatic marked_again_round_robin(int shard);
    int books = INSTRUMENTS / SHARD_COUNT;
    int last = shard + SHARD_COUNT * (books - 1);
    bit [31:0] best = model.occupied(last, 1'b0) > 0 ? model.price[last][0][0] : 32'd1011;
    int order [$];
    int mismatches = 0;
    $display("[%0d] rereads: the last book of shard %0d reread, then every book dirty and one top place freed at a time",
             clock_edge, shard);
    ready_plans[FEED_TOP].held_low = 1'b1;
    for (int k = 0; k < HELD_RECORDS + 2; k++) push(last, 1'b0, ACTION_ADD, best + 1 + k, 32'd5 + k);
    wait_directed();
    cycles(40);
    all_ready();
    drain("last book reread");

    ready_plans[FEED_TOP].held_low = 1'b1;
    dirty_shard(shard);
    top_feed.log.delete();
    top_feed.logging = 1'b1;
    for (int step = 0; step < books; step++) begin
      ready_plans[FEED_TOP].open_edges = 1;
      cycles(12);
      push_level(shard + SHARD_COUNT * step, 1'b0, ACTION_CHANGE, 0, 32'd300 + step);
      wait_directed();
      cycles(12);
    end
    all_ready();
    cycles(400);
    top_feed.logging = 1'b0;

    foreach (top_feed.log[r]) begin
      if (top_feed.log[r].republish && shard_of(top_feed.log[r].instrument) == shard) begin
        order.push_back(top_feed.log[r].instrument / SHARD_COUNT);
      end
    end
    foreach (order[k]) if (order[k] != k % books) mismatches++;
    if (order.size() != 2 * books || mismatches != 0) begin
      fail($sformatf("marked again: shard %0d republished %0d top books, %0d out of order:%s", shard, order.size(),
                     mismatches, book_list(order)));
    end
    drain("marked again");
    check_books("marked again");
  endtask

  // reread order while deltas hold the read slots or the buffers are nearly full
  task automatic test_rereads();
    saturated_round_robin(2);
    five_room_round_robin(4, 2);
    marked_again_round_robin(7);
  endtask

  // Stall one feed with five records per shard, wait idle, and expect every record.
  task automatic within_capacity(int feed);
    string name = feed == FEED_TOP ? "top" : (feed == FEED_FIVE ? "top-five" : "full-depth");
    int first = model.accepted.size();
    int last;
    int lost = 0;
    int republished = top_feed.republishes + five_feed.republishes;
    drain("before capacity");
    ready_plans[feed].held_low = 1'b1;
    for (int k = 0; k < 5; k++) begin
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        int instrument = shard + SHARD_COUNT * (8 + k);
        bit side = $urandom_range(1, 0);
        bit [31:0] best = model.price[instrument][side][0];
        if (model.occupied(instrument, side) == 0) best = side ? 32'd2013 : 32'd1011;
        push(instrument, side, ACTION_ADD, side ? best - 1 : best + 1, $urandom_range(900, 1));
      end
    end
    wait_directed();
    cycles(60);
    last = model.accepted.size() - 1;
    all_ready();
    drain("capacity");
    if (feed == FEED_TOP) lost = top_feed.missing(first, last);
    if (feed == FEED_FIVE) lost = five_feed.missing(first, last);
    republished = top_feed.republishes + five_feed.republishes - republished;
    $display("[%0d] backpressure: %s stall with five records per shard, %0d lost, %0d republished", clock_edge, name,
             lost, republished);
    if (lost != 0 || republished != 0) fail($sformatf("%s feed lost records held within its five per shard", name));
  endtask

  // Stall one shallow feed when idle and send one more top-level change than it keeps to each shard in turn, each
  // on its own book. Every record but the last must leave as sent, and the last must be conflated and republished.
  task automatic exact_depth(int feed);
    tier_checker tier = feed == FEED_TOP ? top_feed : five_feed;
    string name = feed == FEED_TOP ? "top" : "top-five";
    int exact_shards = 0;
    drain("before depth");
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      int first = model.accepted.size();
      int republished = tier.republishes;
      int lost;
      bit last_sent;

      // stall and send
      ready_plans[feed].held_low = 1'b1;
      for (int k = 0; k <= HELD_RECORDS; k++) begin
        int instrument = shard + SHARD_COUNT * (16 + 5 * k);
        bit side = $urandom_range(1, 0);
        bit [31:0] best = model.price[instrument][side][0];
        if (model.occupied(instrument, side) == 0) best = side ? 32'd2013 : 32'd1011;
        push(instrument, side, ACTION_ADD, side ? best - 1 : best + 1, $urandom_range(900, 1));
      end
      wait_directed();
      cycles(40);

      // free the feed and count what left
      drain("depth");
      lost = tier.missing(first, first + HELD_RECORDS - 1);
      last_sent = tier.published.exists(first + HELD_RECORDS);
      republished = tier.republishes - republished;
      if (lost != 0) begin
        fail($sformatf("%s feed, shard %0d: %0d of the first %0d records conflated", name, shard, lost, HELD_RECORDS));
      end else if (last_sent || republished != 1) begin
        fail($sformatf("%s feed, shard %0d: record %0d %s, %0d republished", name, shard, HELD_RECORDS + 1,
                       last_sent ? "sent" : "conflated", republished));
      end else begin
        exact_shards++;
      end
    end
    $display("[%0d] backpressure: %s stall from idle kept exactly %0d records in %0d of %0d shards", clock_edge, name,
             HELD_RECORDS, exact_shards, SHARD_COUNT);
  endtask

  // full-depth stalls and mixed stalls on every feed
  task automatic test_backpressure();
    longint start;
    int low_edges;
    $display("[%0d] backpressure: short full-depth stalls", clock_edge);
    source = SOURCE_RANDOM;
    random_stalls(FEED_FULL, 30, 1, 30);
    cycles(2500);
    all_ready();

    $display("[%0d] backpressure: full-depth stall until in_ready falls, offers changing while they wait", clock_edge);
    fickle = 1'b1;
    ready_plans[FEED_FULL].held_low = 1'b1;
    start = accepted_total;
    cycles(400);
    low_edges = 0;
    for (int c = 0; c < 200; c++) begin
      @(negedge clk);
      if (seen.in_ready !== 1'b1) low_edges++;
    end
    if (low_edges != 200) fail($sformatf("in_ready high in %0d of the last 200 cycles of a full-depth stall", 200 - low_edges));
    $display("[%0d] backpressure: %0d deltas accepted during the stall", clock_edge, accepted_total - start);
    ready_plans[FEED_FULL].held_low = 1'b0;
    cycles(400);
    fickle = 1'b0;
    drain("full-depth stall");
    check_books("full-depth stall");

    $display("[%0d] backpressure: stalls within the buffers of every shard", clock_edge);
    within_capacity(FEED_FULL);
    within_capacity(FEED_TOP);
    within_capacity(FEED_FIVE);

    $display("[%0d] backpressure: exact depth of each shallow tier", clock_edge);
    exact_depth(FEED_TOP);
    exact_depth(FEED_FIVE);

    $display("[%0d] backpressure: random stalls on every feed, with gaps between offers", clock_edge);
    source = SOURCE_RANDOM;
    offer_percent = 70;
    random_stalls(FEED_TOP, 15, 1, 60);
    random_stalls(FEED_FIVE, 15, 1, 60);
    random_stalls(FEED_FULL, 15, 1, 60);
    cycles(3000);
    all_ready();

    $display("[%0d] backpressure: ready toggling every cycle", clock_edge);
    offer_percent = 100;
    for (int f = 0; f < 3; f++) ready_plans[f].alternate = 1'b1;
    cycles(1000);
    drain("mixed stalls");
    check_books("mixed stalls");
  endtask

  // shard roles in a resync
  typedef enum int {
    ROLE_OLD_STAMP,
    ROLE_MARKER_AT_HEAD,
    ROLE_MARKER_BEHIND,
    ROLE_TRIGGER
  } resync_role_t;

  // records after a resync
  typedef enum int {
    SENT_HELD,
    SENT_REPUBLISH,
    SENT_FOLLOWER,
    SENT_OTHER
  } resync_sent_t;

  // Drop the full-depth ready before the edge after the one that loads the first record into the output stage.
  // The ready driver may already have run at this falling edge, so the port is driven here as well.
  task automatic stall_after_first_record(string label);
    longint start = clock_edge;
    longint loaded;
    logic empty_before;
    while (fd_valid !== 1'b1) begin
      @(negedge clk);
      if (clock_edge - start > 200) begin
        fail($sformatf("%s: no full-depth record within 200 cycles of the fill", label));
        return;
      end
    end
    loaded = clock_edge;
    empty_before = seen.fd_valid;
    ready_plans[FEED_FULL].held_low = 1'b1;
    fd_ready = 1'b0;
    @(negedge clk);

    // check the phase
    if (empty_before !== 1'b0 || seen.fd_valid !== 1'b1 || seen.fd_ready !== 1'b0) begin
      fail($sformatf("%s: full-depth stall at edge %0d missed its phase (fd_valid %b then %b, fd_ready %b)", label,
                     clock_edge, empty_before, seen.fd_valid, seen.fd_ready));
    end
    $display("[%0d] %s: first fill record entered the full-depth output stage at edge %0d, fd_ready low from edge %0d",
             clock_edge, label, loaded, clock_edge);
  endtask

  // Let out the record on the port while the first shard's records wait behind it, and stall again one edge
  // after the next record enters the empty stage. That shard then sends on consecutive edges, and can keep two
  // records in the stage and three at the merge.
  task automatic restall_after_backlog(string label);
    longint start = clock_edge;
    longint released;
    while (fd_valid !== 1'b1) begin
      @(negedge clk);
      if (clock_edge - start > 200) begin
        fail($sformatf("%s: no full-depth record within 200 cycles of the fill", label));
        return;
      end
    end

    // let the shard's records back up
    cycles(12);

    // ready high for two edges
    ready_plans[FEED_FULL].held_low = 1'b0;
    fd_ready = 1'b1;
    @(negedge clk);
    released = clock_edge;
    if (seen.fd_valid !== 1'b1 || seen.fd_ready !== 1'b1) begin
      fail($sformatf("%s: first fill record not taken at edge %0d", label, released));
    end
    @(negedge clk);
    if (seen.fd_valid !== 1'b0) fail($sformatf("%s: output stage not empty at edge %0d", label, clock_edge));
    ready_plans[FEED_FULL].held_low = 1'b1;
    fd_ready = 1'b0;
    @(negedge clk);
    if (seen.fd_valid !== 1'b1 || seen.fd_ready !== 1'b0) begin
      fail($sformatf("%s: full-depth stall at edge %0d missed its phase", label, clock_edge));
    end
    $display("[%0d] %s: first fill record left at edge %0d, the next entered the empty stage at edge %0d, fd_ready low from %0d",
             clock_edge, label, released, released + 1, clock_edge);
  endtask

  // Fill one shard's full-depth path while the feed stalls. The first shard also takes the feed's output register.
  // At the backlog phase the feed is let out and stalled again once the first two shards have filled, so that they
  // alone gain places, and both are then topped up to their depth at that phase.
  task automatic fill_shard(int shard, int index, int first_shard, string phase);
    push_unchanged(shard, index == 0 ? 8 : 7);
    if (phase != "backlog" || index != 1) return;
    wait_directed();
    restall_after_backlog("resync");
    push_unchanged(first_shard, BACKLOG_FIRST + 1 - 8);
    push_unchanged(shard, BACKLOG_SECOND - 7);
    $display("[%0d] resync: shards %0d and %0d topped up to %0d and %0d full-depth records at the backlog phase",
             clock_edge, first_shard, shard, BACKLOG_FIRST, BACKLOG_SECOND);
  endtask

  // Sort one logged record. Shard 0's rereads take the stamp of the follower once it has started.
  function automatic resync_sent_t resync_sent(logged_t entry, int position, bit [31:0] marker, bit has_follower,
                                               bit [31:0] follower);
    bit by_follower = has_follower && entry.sequence_number == follower;
    if (position == 0 && !(entry.republish && entry.sequence_number == marker)) return SENT_HELD;
    if (entry.republish && (entry.sequence_number == marker || (by_follower && shard_of(entry.instrument) == 0))) begin
      return SENT_REPUBLISH;
    end
    if (!entry.republish && by_follower && entry.instrument == 0 && entry.side == 1'b0) return SENT_FOLLOWER;
    return SENT_OTHER;
  endfunction

  // A stall past the age limit, then the republish of every book. One shard owes the stamp of an old dirty mark
  // when the resync fires, and the full-depth feed stalls around the marker. On the top tier five shards meet
  // the marker at an empty queue head with no full-depth room. On the top-five tier three shards do, and two
  // hold a top-level change ahead of the marker that cannot start. In shard 0 a change on instrument 0's bid
  // side waits behind the marker, so it starts in the next read slot once the shard is freed.
  task automatic resync_tier(bit on_top, string phase);
    string name = on_top ? "top" : "top-five";
    tier_checker feed = on_top ? top_feed : five_feed;
    int tier = on_top ? FEED_TOP : FEED_FIVE;
    int other_tier = on_top ? FEED_FIVE : FEED_TOP;
    string other_name = on_top ? "top-five" : "top";
    int sides = on_top ? 1 : 2;
    resync_role_t roles [SHARD_COUNT];
    longint start = accepted_total;
    longint release_edge;
    int window;
    int fill = 1;
    int first_held = 8;
    int second_held = 7;
    int first_shard = 0;
    int filled_shards = 0;
    int behind_shards = 0;
    int spacer_shard = -1;
    int old_shard = 0;
    int prompt_books = 0;
    bit [31:0] marker;
    bit [31:0] best;
    bit has_follower = !on_top;
    bit [31:0] follower = 0;
    int follower_key = feed.key_of(0, 1'b0);
    int follower_records = 0;
    bit covered [int];
    int republished [int];
    int next_entry = 0;
    int early = 0;
    int older = 0;
    int others = 0;
    int missing = 0;
    int twice = 0;

    if (on_top) begin
      roles = '{ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD,
                ROLE_TRIGGER, ROLE_TRIGGER, ROLE_OLD_STAMP};
    end else begin
      roles = '{ROLE_MARKER_BEHIND, ROLE_MARKER_BEHIND, ROLE_TRIGGER, ROLE_TRIGGER, ROLE_OLD_STAMP,
                ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD, ROLE_MARKER_AT_HEAD};
    end

    // Count the deltas that fill full-depth paths, seven per shard and one more for the feed's output register.
    // At the backlog phase the first two shards also take the record that leaves and the places they gain.
    if (phase == "backlog") begin
      first_held = BACKLOG_FIRST;
      second_held = BACKLOG_SECOND;
      fill += BACKLOG_FIRST + 1 - 8 + BACKLOG_SECOND - 7;
    end
    foreach (roles[s]) begin
      if (roles[s] == ROLE_MARKER_AT_HEAD) fill += 7;
      if (roles[s] == ROLE_MARKER_BEHIND) fill += 8;
      if (roles[s] == ROLE_MARKER_BEHIND) behind_shards++;
      if (roles[s] == ROLE_TRIGGER && spacer_shard < 0) spacer_shard = s;
      if (roles[s] == ROLE_OLD_STAMP) old_shard = s;
      if (roles[s] != ROLE_TRIGGER) prompt_books += sides * INSTRUMENTS / SHARD_COUNT;
    end
    if (behind_shards != 0) fill++;

    // owe an old stamp on one shard
    $display("[%0d] resync: %s feed stalled, instrument %0d left dirty, then top-level changes round the other shards",
             clock_edge, name, old_shard);
    ready_plans[tier].held_low = 1'b1;
    best = model.occupied(old_shard, 1'b0) > 0 ? model.price[old_shard][0][0] : 32'd1100;
    for (int k = 0; k < 12; k++) push(old_shard, 1'b0, ACTION_ADD, best + 1 + k, 32'd100 + k);
    wait_directed();

    // Round the other shards. The other shallow feed stalls for the last part, well inside its own age limit, so
    // that the shards hold marks on it.
    foreach (shard_enabled[s]) shard_enabled[s] = s != old_shard;
    top_bias = 100;
    round_robin = 0;
    source = SOURCE_ROUND_ROBIN;
    while (accepted_total - start < AGE_LIMIT - fill - 4) begin
      @(negedge clk);
      if ((accepted_total - start) % 4096 == 0 && in_taken) begin
        $display("[%0d] resync: %0d deltas since the stall", clock_edge, accepted_total - start);
      end
      if (accepted_total - start == AGE_LIMIT - OTHER_STALL && !ready_plans[other_tier].held_low) begin
        $display("[%0d] resync: %s feed stalled for the last %0d deltas", clock_edge, other_name, OTHER_STALL);
        ready_plans[other_tier].held_low = 1'b1;
      end
    end
    stop_traffic();

    // stall and fill full-depth paths
    wait_full_drained("resync");
    if (phase == "late") begin
      $display("[%0d] resync: %0d deltas fill the full-depth paths, and the full-depth feed stalls behind the first",
               clock_edge, fill);
    end else begin
      ready_plans[FEED_FULL].held_low = 1'b1;
      $display("[%0d] resync: full-depth feed stalled, %0d deltas fill the full-depth paths", clock_edge, fill);
    end
    foreach (roles[s]) begin
      if (roles[s] == ROLE_MARKER_BEHIND) begin
        if (filled_shards == 0) first_shard = s;
        fill_shard(s, filled_shards, first_shard, phase);
        filled_shards++;
      end
    end

    // Put one record of a trigger shard between the two groups. Once the waiting shards are freed it takes the
    // feed's output register, so the other full paths stay full.
    if (behind_shards != 0) push_unchanged(spacer_shard, 1);
    foreach (roles[s]) begin
      if (roles[s] == ROLE_MARKER_AT_HEAD) begin
        if (filled_shards == 0) first_shard = s;
        fill_shard(s, filled_shards, first_shard, phase);
        filled_shards++;
      end
    end

    // queue a waiting top-level change
    foreach (roles[s]) begin
      if (roles[s] == ROLE_MARKER_BEHIND) begin
        int instrument = s + SHARD_COUNT * 9;
        best = model.occupied(instrument, 1'b0) > 0 ? model.price[instrument][0][0] : 32'd1100;
        push(instrument, 1'b0, ACTION_ADD, best + 1, 32'd55);
      end
    end
    if (phase == "late") stall_after_first_record("resync");
    wait_directed();

    // Free the other shallow feed, so that its rereads are ready in every shard when the marker reaches the queue
    // head. The marker must still start in the next read slot, ahead of them.
    ready_plans[other_tier].held_low = 1'b0;

    // cross the age limit
    foreach (shard_enabled[s]) shard_enabled[s] = roles[s] == ROLE_TRIGGER;
    stopped_at_drop = 1'b0;
    stop_at_ready_drop = 1'b1;
    source = SOURCE_ROUND_ROBIN;
    while (!stopped_at_drop) begin
      @(negedge clk);
      if (accepted_total - start > AGE_LIMIT + 64) begin
        fail($sformatf("no resync marker within %0d deltas of a %s stall", AGE_LIMIT + 64, name));
        stop_at_ready_drop = 1'b0;
        stop_traffic();
        break;
      end
    end
    foreach (shard_enabled[s]) shard_enabled[s] = 1'b1;
    top_bias = 0;
    marker = model.last_sequence;
    $display("[%0d] resync: in_ready fell %0d deltas after the stall began", clock_edge, accepted_total - start);
    if (accepted_total - start < AGE_LIMIT) fail($sformatf("in_ready fell only %0d deltas into the %s stall", accepted_total - start, name));
    if (on_top) counters.top_resyncs++;
    else counters.five_resyncs++;

    // follow the marker on instrument 0
    if (has_follower) begin
      push_level(0, 1'b0, ACTION_CHANGE, 1, 32'd777);
      wait_directed();
      follower = model.last_sequence;
    end
    cycles(200);

    // free the tier alone
    feed.log.delete();
    feed.logging = 1'b1;
    ready_plans[tier].held_low = 1'b0;

    // Hold the markers that wait behind a delta, then let out exactly the oldest full-depth records, which
    // frees the waiting shards alone.
    if (behind_shards != 0) begin
      cycles(100);
      foreach (feed.log[r]) begin
        resync_role_t role = roles[shard_of(feed.log[r].instrument)];
        if (role == ROLE_MARKER_BEHIND && resync_sent(feed.log[r], r, marker, has_follower, follower) != SENT_HELD) early++;
      end
      $display("[%0d] resync: markers of %0d shards waited 100 cycles behind a delta, %0d of their %s records left",
               clock_edge, behind_shards, early, name);
      if (early != 0) fail($sformatf("%0d %s records left a shard before its marker started", early, name));
      check_register(on_top ? REG_TOP_RESYNCS : REG_T5_RESYNCS);
      ready_plans[FEED_FULL].metered = 1'b1;
      ready_plans[FEED_FULL].allowance = first_held + (behind_shards > 1 ? second_held + 7 * (behind_shards - 2) : 0);
      release_edge = clock_edge;
      while (ready_plans[FEED_FULL].allowance != 0 && clock_edge - release_edge < 200) @(negedge clk);
      if (ready_plans[FEED_FULL].allowance != 0) fail("resync: the oldest full-depth records did not leave");
    end

    // Republish every book of a shard whose queue is empty while the full-depth feed stalls. The window adds
    // one cycle for each book of the tier, since all of them share the feed.
    release_edge = clock_edge;
    window = REPUBLISH_BOUND + sides * INSTRUMENTS;
    while (clock_edge - release_edge < window && covered.size() < prompt_books) begin
      @(negedge clk);
      for (; next_entry < feed.log.size(); next_entry++) begin
        logged_t entry = feed.log[next_entry];
        resync_role_t role = roles[shard_of(entry.instrument)];
        resync_sent_t sent = resync_sent(entry, next_entry, marker, has_follower, follower);
        if ((sent == SENT_REPUBLISH || sent == SENT_FOLLOWER) && role != ROLE_TRIGGER) begin
          covered[feed.key_of(entry.instrument, entry.side)] = 1'b1;
        end
      end
    end
    $display("[%0d] resync: %0d of %0d %s books of shards with empty queues republished in %0d cycles of full-depth stall",
             clock_edge, covered.size(), prompt_books, name, clock_edge - release_edge);
    if (covered.size() < prompt_books) begin
      fail($sformatf("%0d %s books not republished within %0d cycles of a full-depth stall while their queues were empty",
                     prompt_books - covered.size(), name, window));
    end

    // check for a second resync
    check_register(on_top ? REG_TOP_RESYNCS : REG_T5_RESYNCS);
    all_ready();
    drain("resync");
    feed.logging = 1'b0;

    // count what the feed sent
    foreach (feed.log[r]) begin
      case (resync_sent(feed.log[r], r, marker, has_follower, follower))
        SENT_HELD: older++;
        SENT_FOLLOWER: follower_records++;
        SENT_REPUBLISH: begin
          int key = feed.key_of(feed.log[r].instrument, feed.log[r].side);
          republished[key] = republished.exists(key) ? republished[key] + 1 : 1;
        end
        default: others++;
      endcase
    end
    for (int key = 0; key < sides * INSTRUMENTS; key++) begin
      int count = republished.exists(key) ? republished[key] : 0;
      if (count > 1) begin
        twice++;
        if (twice <= 4) fail($sformatf("%s book %0d republished %0d times after the resync", name, key, count));
      end
      if (count == 0 && !(key == follower_key && follower_records != 0)) missing++;
    end
    $display("[%0d] resync: %0d books republished, %0d held record, %0d follower records, %0d others", clock_edge,
             republished.size(), older, follower_records, others);
    if (missing != 0) fail($sformatf("%0d %s books not republished after the resync", missing, name));
    if (follower_records > 1) fail($sformatf("record of the delta after the marker sent %0d times", follower_records));
    if (others != 0) begin
      fail($sformatf("%0d %s records after the resync other than the held one, the follower and the republishes", others,
                     name));
    end
    check_books("resync");
    check_register(REG_TOP_RESYNCS);
    check_register(REG_T5_RESYNCS);

    $display("[%0d] resync: traffic resumes on the %s feed", clock_edge, name);
    source = SOURCE_RANDOM;
    cycles(500);
    drain("after resync");
    check_books("after resync");
  endtask

  // both shallow feeds stalled past the age limit while traffic runs on through the markers
  task automatic resync_under_traffic();
    longint start = accepted_total;
    int drops = 0;
    $display("[%0d] resync: both shallow feeds stalled, traffic running on through the markers", clock_edge);
    ready_plans[FEED_TOP].held_low = 1'b1;
    ready_plans[FEED_FIVE].held_low = 1'b1;
    top_bias = 100;
    round_robin = 0;
    source = SOURCE_ROUND_ROBIN;
    while (accepted_total - start < AGE_LIMIT + 3000) begin
      @(negedge clk);
      if (seen.in_valid && !seen.in_ready) drops++;
    end
    top_bias = 0;
    counters.top_resyncs++;
    counters.five_resyncs++;
    $display("[%0d] resync: %0d deltas, in_ready low for %0d cycles", clock_edge, accepted_total - start, drops);
    drain("resync under traffic");
    check_books("resync under traffic");
    check_register(REG_TOP_RESYNCS);
    check_register(REG_T5_RESYNCS);
  endtask

  // on past the 16-bit order tag, with short stalls on every feed, for at least 15,000 deltas
  task automatic tag_wrap();
    longint start = accepted_total;
    $display("[%0d] resync: random deltas past the wrap of the order tag", clock_edge);
    source = SOURCE_RANDOM;
    fickle = 1'b1;
    random_stalls(FEED_TOP, 10, 1, 30);
    random_stalls(FEED_FIVE, 10, 1, 30);
    random_stalls(FEED_FULL, 4, 1, 20);
    while (accepted_total < 68000 || accepted_total - start < 15000) begin
      cycles(2000);
      $display("[%0d] resync: %0d deltas accepted", clock_edge, accepted_total);
    end
    fickle = 1'b0;
    drain("tag wrap");
    check_books("tag wrap");
  endtask

  task automatic test_resync();
    string phase;
    string again = "";
    watchdog_edges = 140000;
    if ($value$plusargs("stall_phase=%s", phase)) begin
      if (phase == "late" || phase == "backlog") fill_stall_phase = phase;
      else fail($sformatf("unknown stall phase %s", phase));
      $display("[%0d] resync: full-depth stall phase %s", clock_edge, phase);
    end
    if ($value$plusargs("five_again=%s", again)) begin
      if (again != "late" && again != "backlog") fail($sformatf("unknown stall phase %s", again));
    end
    resync_tier(1'b1, fill_stall_phase);
    resync_tier(1'b0, fill_stall_phase);
    if (again != "") begin
      $display("[%0d] resync: the top-five tier again, full-depth stall phase %s", clock_edge, again);
      resync_tier(1'b0, again);
    end
    resync_under_traffic();
    tag_wrap();
  endtask

  // build a book of eight levels from scrambled adds
  function automatic void build_book(int instrument, bit side, bit [31:0] base);
    int order [8] = '{4, 7, 1, 0, 6, 3, 5, 2};
    foreach (order[i]) begin
      bit [31:0] offset = 10 * order[i];
      push(instrument, side, ACTION_ADD, side ? base - offset : base + offset, 100 + i);
    end
  endfunction

  // every row of the update table on one side, with base as the worst of eight prices
  function automatic void table_cases(int instrument, bit side, bit [31:0] base);
    bit [31:0] step = side ? -32'd10 : 32'd10;
    bit [31:0] half = side ? -32'd5 : 32'd5;
    bit [31:0] worse = side ? 32'd1 : -32'd1;
    build_book(instrument, side, base);

    // duplicates at three levels
    push(instrument, side, ACTION_ADD, base + 7 * step, 5);
    push(instrument, side, ACTION_ADD, base + 3 * step, 5);
    push(instrument, side, ACTION_ADD, base, 5);

    // beyond depth and evictions
    push(instrument, side, ACTION_ADD, base - step, 5);
    push(instrument, side, ACTION_ADD, base + half, 6);
    push(instrument, side, ACTION_ADD, base + 8 * step, 7);
    push(instrument, side, ACTION_ADD, base + 5 * step + worse, 8);

    // changes at every level
    for (int l = 0; l < 8; l++) push_level(instrument, side, ACTION_CHANGE, l, 200 + l);

    // change and delete beyond depth, and not found
    push(instrument, side, ACTION_CHANGE, base - 3 * step, 9);
    push(instrument, side, ACTION_DELETE, base - 3 * step, 9);
    push(instrument, side, ACTION_CHANGE, base + 6 * step + worse, 9);
    push(instrument, side, ACTION_DELETE, base + 6 * step + worse, 0);

    // delete inside the book, then the engine's re-add at level 7
    push(instrument, side, ACTION_DELETE, base + 4 * step, 0);
    push(instrument, side, ACTION_ADD, base - 2 * step, 11);
    push(instrument, side, ACTION_DELETE, base + 8 * step, 3);
    push(instrument, side, ACTION_ADD, base - 4 * step, 12);
    push(instrument, side, ACTION_DELETE, base - 4 * step, 12);
    push(instrument, side, ACTION_CHANGE, base - 5 * step, 13);
    push(instrument, side, ACTION_DELETE, base - 2 * step, 1);
    push(instrument, side, ACTION_ADD, base - 2 * step, 14);
  endfunction

  task automatic test_errors();
    bit [31:0] data;
    bit [31:0] extreme_prices [8] = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFE,
                                      32'h0000_0001, 32'h8000_0001, 32'h7FFF_FFFE};

    $display("[%0d] errors: bad action and bad quantity", clock_edge);
    push(1, 0, ACTION_INVALID, 1000, 5);
    push(1, 1, ACTION_INVALID, 0, 0);
    push(2, 0, ACTION_ADD, 1000, 0);
    push(2, 1, ACTION_CHANGE, 2000, 0);
    push(2, 0, ACTION_DELETE, 1000, 0);
    push(2, 0, ACTION_CHANGE, 0, 4);
    wait_directed();

    $display("[%0d] errors: every row of the update table, bid and ask", clock_edge);
    table_cases(9, 1'b0, 32'd1000);
    table_cases(17, 1'b1, 32'd2070);
    wait_directed();

    $display("[%0d] errors: prices compared as unsigned numbers", clock_edge);
    push(25, 0, ACTION_ADD, 32'h7FFF_FFFF, 1);
    push(25, 0, ACTION_ADD, 32'h8000_0000, 2);
    push(25, 0, ACTION_ADD, 32'h0000_0000, 3);
    push(25, 0, ACTION_ADD, 32'hFFFF_FFFF, 4);
    push(25, 1, ACTION_ADD, 32'hFFFF_FFFF, 5);
    push(25, 1, ACTION_ADD, 32'h8000_0000, 6);
    push(25, 1, ACTION_ADD, 32'h0000_0000, 7);
    push(25, 1, ACTION_ADD, 32'h7FFF_FFFF, 8);
    push(25, 0, ACTION_DELETE, 32'h0000_0000, 0);
    push(25, 0, ACTION_CHANGE, 32'h0000_0000, 9);
    push(25, 1, ACTION_DELETE, 32'h0000_0000, 0);
    push(25, 1, ACTION_ADD, 32'h0000_0000, 10);
    wait_directed();

    $display("[%0d] errors: prices at both ends of the unsigned range on every shard", clock_edge);
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      int instrument = 256 + shard;
      foreach (extreme_prices[p]) begin
        push(instrument, 1'b0, ACTION_ADD, extreme_prices[p], 32'd20 + p);
        push(instrument, 1'b1, ACTION_ADD, extreme_prices[p], 32'd40 + p);
      end

      // change, delete and add back
      push(instrument, 1'b0, ACTION_CHANGE, 32'hFFFF_FFFF, 32'h8000_0001);
      push(instrument, 1'b1, ACTION_CHANGE, 32'h0000_0000, 32'hFFFF_FFFF);
      push(instrument, 1'b0, ACTION_DELETE, 32'h8000_0000, 0);
      push(instrument, 1'b1, ACTION_DELETE, 32'h7FFF_FFFF, 0);
      push(instrument, 1'b0, ACTION_DELETE, 32'hFFFF_FFFF, 0);
      push(instrument, 1'b1, ACTION_DELETE, 32'h0000_0000, 0);
      push(instrument, 1'b0, ACTION_ADD, 32'h8000_0000, 32'd60);
      push(instrument, 1'b1, ACTION_ADD, 32'h0000_0000, 32'd61);
      push(instrument, 1'b0, ACTION_ADD, 32'hFFFF_FFFF, 32'd62);
      push(instrument, 1'b1, ACTION_ADD, 32'h7FFF_FFFF, 32'd63);

      // prices missing from a full book
      push(instrument, 1'b0, ACTION_CHANGE, 32'h8000_0002, 32'd64);
      push(instrument, 1'b1, ACTION_CHANGE, 32'hFFFF_FFFD, 32'd65);
    end
    wait_directed();

    $display("[%0d] errors: bid and ask pairs on one instrument at the fastest rate", clock_edge);
    for (int i = 0; i < 48; i++) push_random(i % 4 < 2 ? 5 : 13, i % 2);
    wait_directed();
    for (int i = 0; i < 64; i++) begin
      top_bias = i % 2 == 0 ? 100 : 0;
      push_random(45, (i % 2) ^ ((i / 4) % 2));
    end
    top_bias = 0;
    wait_directed();

    $display("[%0d] errors: same side of one instrument back to back", clock_edge);
    for (int i = 0; i < 48; i++) push_random(77, 1);
    wait_directed();
    drain("table");
    check_all_registers("table");

    $display("[%0d] errors: sequences after a core reset", clock_edge);
    assert_core_reset(CORE_RESET_CYCLES);
    cycles(12);
    push_sequence(3, 0, ACTION_ADD, 1000, 1, 32'h0000_0005);
    push_sequence(3, 0, ACTION_ADD, 1001, 1, 32'h0000_0005);
    push_sequence(4, 1, ACTION_ADD, 2000, 1, 32'h0000_0004);
    push_sequence(5, 0, ACTION_ADD, 1000, 1, 32'h8000_0003);
    push_sequence(6, 1, ACTION_ADD, 2000, 1, 32'h8000_0004);
    push_sequence(7, 0, ACTION_ADD, 1000, 1, 32'hFFFF_FFFF);
    push_sequence(8, 1, ACTION_ADD, 2000, 1, 32'h0000_0000);
    push_sequence(9, 0, ACTION_ADD, 1000, 1, 32'h8000_0000);
    push_sequence(10, 1, ACTION_ADD, 2000, 1, 32'h0000_0005);
    push_sequence(11, 0, ACTION_ADD, 1000, 1, 32'h0000_0006);
    push_sequence(12, 1, ACTION_ADD, 2000, 1, 32'h0000_0006);
    push_sequence(13, 0, ACTION_ADD, 1000, 1, 32'h8000_0005);
    push_sequence(14, 1, ACTION_ADD, 2000, 1, 32'h8000_0006);
    wait_directed();
    for (int i = 0; i < 200; i++) begin
      push_random($urandom_range(INSTRUMENTS - 1, 0), -1);
      directed[directed.size() - 1].delta.sequence_number = i % 5 == 0 ? 32'd50 - i : 32'd1000 + i;
      directed[directed.size() - 1].fixed_sequence = 1'b1;
    end
    wait_directed();
    drain("sequences");
    check_all_registers("sequences");

    $display("[%0d] errors: error capture and its clear", clock_edge);
    write_register(REG_CONTROL, 32'h5);
    cycles(8);
    check_register(REG_ERROR_INFO);
    check_register(REG_ERROR_SEQ);
    push(30, 1, ACTION_CHANGE, 2999, 0);
    push(31, 0, ACTION_INVALID, 1000, 1);
    drain("capture");
    check_register(REG_ERROR_INFO);
    check_register(REG_ERROR_SEQ);
    check_register(REG_REJECTED);

    // every status, class and flag must have been reached
    for (int s = 0; s < 6; s++) begin
      if (model.status_seen[s] == 0) fail($sformatf("errors: status %0d never produced", s));
    end
    for (int c = 0; c < 4; c++) begin
      if (model.class_seen[c] == 0) fail($sformatf("errors: class %0d never produced", c));
    end
    for (int l = 0; l < 8; l++) begin
      if (model.level_seen[ACTION_ADD][l] == 0) fail($sformatf("errors: no add at level %0d", l));
      if (model.level_seen[ACTION_CHANGE][l] == 0) fail($sformatf("errors: no change at level %0d", l));
    end
    if (model.evictions == 0) fail("errors: no eviction");
    if (model.sequence_errors == 0) fail("errors: no sequence error");
    $display("[%0d] errors: statuses %p, classes %p, %0d evictions, %0d sequence errors", clock_edge,
             model.status_seen, model.class_seen, model.evictions, model.sequence_errors);
  endtask

  // remember some occupied levels, to delete them after a reset
  function automatic void push_probes();
    int probes = 0;
    for (int i = 0; i < INSTRUMENTS && probes < 24; i += 7) begin
      for (int side = 0; side < 2; side++) begin
        if (model.occupied(i, side) > 0) begin
          push(i, side, ACTION_DELETE, model.price[i][side][0], 0);
          push(i, side, ACTION_ADD, model.price[i][side][model.occupied(i, side) - 1], 3);
          probes++;
        end
      end
    end
  endfunction

  // core reset with deltas offered throughout, then probes of the old books
  task automatic core_reset_with_probes(string label, int length);
    directed_t probes [$];
    push_probes();
    probes = directed;
    directed.delete();
    $display("[%0d] %s: rst_n low for %0d cycles", clock_edge, label, length);
    fork
      assert_core_reset(length);
      begin
        while (rst_n) @(negedge clk);
        all_ready();
      end
    join
    directed = probes;
    first_delta_after_reset(label);
  endtask

  task automatic test_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    int latency;

    for (int round = 0; round < 3; round++) begin
      $display("[%0d] reset: random traffic and stalls, round %0d", clock_edge, round);
      source = SOURCE_RANDOM;
      random_stalls(FEED_TOP, 20, 1, 80);
      random_stalls(FEED_FIVE, 20, 1, 80);
      random_stalls(FEED_FULL, 20, 1, 80);
      cycles($urandom_range(800, 300));
      core_reset_with_probes("core reset in traffic", CORE_RESET_CYCLES);
      cycles(300);
      drain("core reset");
      check_books("core reset");
    end

    $display("[%0d] reset: idle shards with their clocks gated", clock_edge);
    source = SOURCE_RANDOM;
    cycles(600);
    drain("before idle reset");
    cycles(300);
    core_reset_with_probes("core reset while idle", CORE_RESET_CYCLES);
    drain("idle reset");
    check_books("idle reset");

    $display("[%0d] reset: counters and STATUS read during a long core reset", clock_edge);
    source = SOURCE_RANDOM;
    cycles(200);
    fork
      assert_core_reset(60);
      begin
        cycles(24);
        check_register(REG_ACCEPTED);
        check_register(REG_STATUS);
        check_register(REG_FD_RECORDS);
      end
    join
    cycles(20);
    check_register(REG_STATUS);
    cycles(200);

    $display("[%0d] reset: AXI reset alone in mid-traffic", clock_edge);
    write_register(REG_CONTROL, 32'h0000_0001);
    fork
      assert_axi_reset(AXI_RESET_CYCLES);
      begin
        while (s_axi_aresetn) @(negedge clk);
        first_access_after_axi_reset("AXI reset in traffic");
      end
    join
    cycles(200);
    drain("AXI reset");
    check_books("AXI reset");
    check_all_registers("AXI reset");

    $display("[%0d] reset: both resets together at their minimum lengths", clock_edge);
    source = SOURCE_RANDOM;
    cycles(300);
    fork
      assert_both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      begin
        while (s_axi_aresetn) @(negedge clk);
        first_access_after_axi_reset("both resets");
      end
    join
    first_delta_after_reset("both resets");
    cycles(300);
    fork
      assert_both_resets(AXI_RESET_CYCLES, AXI_RESET_CYCLES);
      begin
        while (s_axi_aresetn) @(negedge clk);
        first_access_after_axi_reset("both resets equal");
      end
    join
    first_delta_after_reset("both resets equal");
    cycles(200);
    drain("both resets");
    check_books("both resets");

    $display("[%0d] reset: AXI reset in each cycle of a write and of a read", clock_edge);
    source = SOURCE_RANDOM;
    for (int k = 0; k < 8; k++) begin
      fork
        axi_write(REG_CONTROL, 32'h0000_0000, 4'hF, 0, 0, done, latency);
        begin
          repeat (k) axi_edge();
          assert_axi_reset(AXI_RESET_CYCLES);
        end
      join
      if (seen.bvalid) fail("write response survived the AXI reset");
      first_access_after_axi_reset($sformatf("AXI reset %0d cycles into a write", k));
      fork
        axi_read(REG_ACCEPTED, data, response, done, latency);
        begin
          repeat (k) axi_edge();
          assert_axi_reset(AXI_RESET_CYCLES);
        end
      join
      first_access_after_axi_reset($sformatf("AXI reset %0d cycles into a read", k));
    end

    $display("[%0d] reset: AXI reset in mid-transfer at both phases, then the first requests", clock_edge);
    axi_reset_mid_transfer();
    check_all_registers("AXI reset in mid-transfer");

    $display("[%0d] reset: core reset in each cycle of a counter read", clock_edge);
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          axi_read(REG_ACCEPTED, data, response, done, latency);
          if (!done) fail($sformatf("counter read aborted by a core reset %0d cycles in", k));
        end
        begin
          repeat (k) axi_edge();
          assert_core_reset(CORE_RESET_CYCLES);
        end
      join
      first_delta_after_reset($sformatf("core reset %0d cycles into a read", k));
      fork
        begin
          axi_write(REG_CONTROL, 32'h0000_0001, 4'hF, 0, 0, done, latency);
          if (!done) fail($sformatf("write aborted by a core reset %0d cycles in", k));
        end
        begin
          repeat (k) axi_edge();
          assert_core_reset(CORE_RESET_CYCLES);
        end
      join
      first_delta_after_reset($sformatf("core reset %0d cycles into a write", k));
      cycles(40);
    end
    drain("resets in transfers");
    check_books("resets in transfers");
  endtask

  // every register and its access rules
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] read_back;
    bit [1:0] response;
    bit done;
    int latency;
    longint start;

    $display("[%0d] registers: reset values", clock_edge);
    check_all_registers("reset values");

    $display("[%0d] registers: counters read while deltas flow", clock_edge);
    source = SOURCE_RANDOM;
    cycles(300);
    for (int offset = 12'h010; offset <= 12'h034; offset += 4) check_register(12'(offset));

    $display("[%0d] registers: unmapped addresses and ignored address bits", clock_edge);
    check_register(12'h00C);
    check_register(12'h038);
    check_register(12'h040);
    check_register(12'h7FC);
    check_register(12'hFFC);
    check_register(12'h003);
    check_register(12'h011);
    check_register(12'h036);
    write_register(12'h00C, 32'h0000_0000);
    write_register(12'hFFC, 32'h0000_0000);
    write_register(12'h007, 32'h0000_0001);
    check_register(REG_CONTROL);

    $display("[%0d] registers: writes to read-only registers", clock_edge);
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'h0);
    write_register(REG_ACCEPTED, 32'h0);
    write_register(REG_ERROR_INFO, 32'h0);
    check_register(REG_ID);
    check_register(REG_ACCEPTED);

    $display("[%0d] registers: INGRESS_ENABLE stops acceptance", clock_edge);
    write_register(REG_CONTROL, 32'h0000_0000);
    start = accepted_total;
    cycles(100);
    if (seen.in_ready) fail("in_ready high with INGRESS_ENABLE low");
    check_register(REG_CONTROL);
    check_register(REG_ACCEPTED);
    write_register(REG_CONTROL, 32'h0000_0001);
    start = clock_edge;
    while (!in_taken) begin
      @(negedge clk);
      if (clock_edge - start > 16) begin
        fail("no delta accepted after INGRESS_ENABLE was set again");
        break;
      end
    end
    cycles(100);

    $display("[%0d] registers: strobes", clock_edge);
    write_register(REG_CONTROL, 32'h0000_0000, 4'b1110);
    write_register(REG_CONTROL, 32'h0000_0006, 4'b0000);
    check_register(REG_CONTROL);
    cycles(50);

    $display("[%0d] registers: COUNTER_CLEAR while deltas flow", clock_edge);
    write_register(REG_CONTROL, 32'h0000_0003);
    check_register(REG_CONTROL);
    cycles(300);
    for (int offset = 12'h010; offset <= 12'h024; offset += 4) check_register(12'(offset));
    drain("counter clear");
    check_all_registers("counter clear");

    $display("[%0d] registers: ERROR_CLEAR and a new capture", clock_edge);
    write_register(REG_CONTROL, 32'h0000_0005);
    check_register(REG_ERROR_INFO);
    check_register(REG_ERROR_SEQ);
    push(99, 0, ACTION_INVALID, 1, 1);
    push(98, 1, ACTION_ADD, 2000, 0);
    drain("error clear");
    check_register(REG_ERROR_INFO);
    check_register(REG_ERROR_SEQ);

    $display("[%0d] registers: a write and a read waiting together", clock_edge);
    source = SOURCE_RANDOM;
    for (int round = 0; round < 2; round++) begin
      bit write_done = 1'b0;
      bit read_done = 1'b0;
      longint write_at;
      longint read_at;
      bit [31:0] value = round == 0 ? 32'h0 : 32'h1;
      axi_out_of_reset();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = REG_CONTROL;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = REG_CONTROL;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      for (int waited = 0; waited < 64 && !(write_done && read_done); waited++) begin
        axi_edge();
        if (axi_aw_fire) s_axi_awvalid = 1'b0;
        if (axi_w_fire) s_axi_wvalid = 1'b0;
        if (axi_ar_fire) s_axi_arvalid = 1'b0;
        if (axi_b_fire) begin
          write_done = 1'b1;
          write_at = axi_write_edge;
        end
        if (axi_r_fire) begin
          read_done = 1'b1;
          read_at = axi_read_edge;
          read_back = axi_r_data;
        end
      end
      axi_idle();
      if (!(write_done && read_done)) fail("write and read waiting together did not both complete");
      else if (read_at <= write_at || read_back != value) begin
        fail($sformatf("read waiting with a write returned 0x%08h at edge %0d, write at edge %0d", read_back, read_at, write_at));
      end
    end

    $display("[%0d] registers: address before data and data before address", clock_edge);
    axi_write(REG_CONTROL, 32'h0000_0000, 4'hF, 1, 3, done, latency);
    check_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'h0000_0001, 4'hF, 2, 3, done, latency);
    check_register(REG_CONTROL);
    axi_write(REG_CONTROL, 32'h0000_0000, 4'hF, 1, 1, done, latency);
    axi_write(REG_CONTROL, 32'h0000_0001, 4'hF, 2, 1, done, latency);
    check_register(REG_CONTROL);
    cycles(200);
    drain("registers");
  endtask

  // CONTROL writes taken just before an AXI reset

  // offer a CONTROL write with address and data together, and give the edge that took its last beat
  task automatic control_beats(bit [31:0] data, bit [3:0] strobe, output longint accept_edge);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    accept_edge = -1;
    axi_out_of_reset();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_CONTROL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(address_done && data_done) && waited < 16) begin
      axi_edge();
      waited++;
      if (axi_aw_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (axi_w_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    if (address_done && data_done) accept_edge = clock_edge;
    else fail("CONTROL write beats not taken within 16 axi_clk edges");
  endtask

  // Drop s_axi_aresetn a fraction of a clk period after the edge that follows the write's last beat (before it
  // when negative), with a delta offered on every edge, then check the clear and INGRESS_ENABLE.
  task automatic axi_reset_after_write(bit [31:0] data, bit [3:0] strobe, real fall_periods);
    bit counter_clear = strobe[0] && data[1];
    bit error_clear = strobe[0] && data[2];
    bit ingress_off = strobe[0] && !data[0];
    int fall_ps = int'(fall_periods * period_ns * 1000.0);
    string label;
    longint accept_edge;
    longint effect_edge;
    longint low_edge = -1;
    longint reopen_edge = -1;
    longint base_total = -1;
    longint expected_total;
    bit taken [int];
    bit ready [int];
    bit error_taken [int];
    bit error_seen = 1'b0;
    bit [31:0] error_sequence = '0;
    bit [31:0] error_word = '0;
    bit [31:0] value;
    bit [31:0] sequence_value;
    bit [2:0] status;

    if (fall_ps < 0) label = $sformatf("CONTROL 0x%01h strobe 0x%01h, fall %0d ps before H+1", data, strobe, -fall_ps);
    else label = $sformatf("CONTROL 0x%01h strobe 0x%01h, fall %0d ps after H+1", data, strobe, fall_ps);

    // check the slave is idle
    axi_out_of_reset();
    if (write_response_waiting || read_response_waiting) begin
      fail($sformatf("%s: a response is waiting before the write", label));
    end

    // start one delta per edge, each on the next shard
    for (int k = 0; k < 48; k++) begin
      push(reset_write_instrument, 1'b0, ACTION_INVALID, 32'd1000 + k, 32'd1);
      reset_write_instrument = (reset_write_instrument + 1) % INSTRUMENTS;
    end
    cycles(10);

    // take the write, then drop the pin and watch the edges around it
    control_beats(data, strobe, accept_edge);
    if (accept_edge < 0) return;
    effect_edge = accept_edge + WRITE_EFFECT_EDGES;
    fork
      begin
        #(period_ns * (0.5 + fall_periods));
        s_axi_aresetn = 1'b0;
        axi_idle();
        #(period_ns * AXI_RESET_CYCLES);
        s_axi_aresetn = 1'b1;
      end
      begin
        while (clock_edge <= effect_edge + AXI_RESET_CYCLES + 2) begin
          taken[int'(clock_edge - accept_edge)] = in_taken;
          ready[int'(clock_edge - accept_edge)] = seen.in_ready === 1'b1;
          status = seen.fd_data[110:108];
          error_taken[int'(clock_edge - accept_edge)] = seen.fd_valid === 1'b1 && seen.fd_ready === 1'b1 &&
                                                        status >= STATUS_BAD_ACTION && status <= STATUS_NOT_FOUND;
          if (error_taken[int'(clock_edge - accept_edge)] && clock_edge > effect_edge + 2 && !error_seen) begin
            error_seen = 1'b1;
            error_sequence = seen.fd_data[31:0];
            error_word = {1'b1, 6'b0, seen.fd_data[104:96], 13'b0, status};
          end
          if (low_edge < 0 && seen.axi_resetn !== 1'b1) low_edge = clock_edge;
          if (reopen_edge < 0 && clock_edge > effect_edge + 2 && in_taken) reopen_edge = clock_edge;
          if (clock_edge == effect_edge + 2) base_total = accepted_total;
          @(negedge clk);
        end
      end
    join

    // check the pin fell in the intended cycle
    if (low_edge != accept_edge + (fall_periods < 0 ? 1 : 2)) begin
      fail($sformatf("%s: pin first seen low at edge H+%0d", label, low_edge - accept_edge));
    end

    // check the edges that pin the clear window
    for (int offset = 0; offset <= WRITE_EFFECT_EDGES + 4; offset++) begin
      if (!ingress_off && !taken[offset]) begin
        fail($sformatf("%s: no delta accepted at edge H+%0d, so the clear window is not pinned", label, offset));
      end
      if (error_clear && offset >= WRITE_EFFECT_EDGES && !error_taken[offset]) begin
        fail($sformatf("%s: no rejected full-depth transfer at edge H+%0d, so the clear window is not pinned", label,
                       offset));
      end
    end

    // check INGRESS_ENABLE reached ingress and the reset set it again
    if (ingress_off) begin
      if (ready[WRITE_EFFECT_EDGES + 2]) begin
        fail($sformatf("%s: in_ready high at edge H+%0d, two edges after the write took effect", label,
                       WRITE_EFFECT_EDGES + 2));
      end else if (reopen_edge < 0) begin
        fail($sformatf("%s: no delta accepted in the %0d edges after the reset set CONTROL", label, AXI_RESET_CYCLES));
      end else begin
        $display("[%0d] %s: in_ready low at H+%0d, deltas accepted again from H+%0d", clock_edge, label,
                 WRITE_EFFECT_EDGES + 2, reopen_edge - accept_edge);
      end
    end

    // apply the write to the counter model where it took effect
    if (counter_clear) counters.clear_counters(effect_edge);
    if (error_clear) counters.clear_errors(effect_edge);

    // read back once the slave takes requests and the deltas have left
    first_access_after_axi_reset(label);
    wait_directed();
    cycles(16);
    read_register(REG_ACCEPTED, value);
    expected_total = accepted_total - base_total;
    if (counter_clear) begin
      if (value != expected_total) begin
        fail($sformatf("%s: ACCEPTED %0d, expected %0d, the deltas from edge H+%0d on", label, value, expected_total,
                       WRITE_EFFECT_EDGES + 3));
      end else begin
        $display("[%0d] %s: ACCEPTED %0d, the deltas from edge H+%0d on", clock_edge, label, value,
                 WRITE_EFFECT_EDGES + 3);
      end
    end else if (value <= expected_total) begin
      fail($sformatf("%s: ACCEPTED %0d, cleared by a write without COUNTER_CLEAR", label, value));
    end else begin
      $display("[%0d] %s: ACCEPTED %0d, not cleared", clock_edge, label, value);
    end
    if (error_clear) begin
      read_register(REG_ERROR_INFO, value);
      read_register(REG_ERROR_SEQ, sequence_value);
      if (!error_seen) begin
        fail($sformatf("%s: no rejected transfer after the clear window", label));
      end else if (value != error_word || sequence_value != error_sequence) begin
        fail($sformatf("%s: ERROR_INFO 0x%08h ERROR_SEQ %0d, expected 0x%08h and %0d from edge H+%0d", label, value,
                       sequence_value, error_word, error_sequence, WRITE_EFFECT_EDGES + 3));
      end else begin
        $display("[%0d] %s: ERROR_INFO 0x%08h ERROR_SEQ %0d, the first rejection from edge H+%0d", clock_edge, label,
                 value, sequence_value, WRITE_EFFECT_EDGES + 3);
      end
    end
  endtask

  // CONTROL writes met by an AXI reset, at both fall phases
  task automatic test_axi_reset_write();
    real falls_before [4] = '{-0.10, -0.22, -0.34, -0.46};
    real falls_after [4] = '{0.04, 0.28, 0.52, 0.76};
    longint accept_edge;
    int waited = 0;

    // time a plain write from its last beat to its response
    $display("[%0d] axi_reset_write: H is the edge that takes a CONTROL write's last beat", clock_edge);
    control_beats(32'h0000_0001, 4'hF, accept_edge);
    s_axi_bready = 1'b1;
    while (!axi_b_fire && waited < 16) begin
      axi_edge();
      waited++;
    end
    s_axi_bready = 1'b0;
    if (!axi_b_fire) fail("plain CONTROL write took no response");
    else if (axi_write_edge - accept_edge != WRITE_EFFECT_EDGES) begin
      fail($sformatf("plain CONTROL write took effect %0d clk edges after its last beat, expected %0d",
                     axi_write_edge - accept_edge, WRITE_EFFECT_EDGES));
    end else begin
      $display("[%0d] axi_reset_write: a plain write takes effect at H+%0d, the next axi_clk edge", clock_edge,
               WRITE_EFFECT_EDGES);
    end

    $display("[%0d] axi_reset_write: COUNTER_CLEAR, pin falls between H and H+1", clock_edge);
    foreach (falls_before[k]) axi_reset_after_write(32'h0000_0003, 4'hF, falls_before[k]);

    $display("[%0d] axi_reset_write: COUNTER_CLEAR, pin falls between H+1 and H+2", clock_edge);
    foreach (falls_after[k]) axi_reset_after_write(32'h0000_0003, 4'hF, falls_after[k]);

    $display("[%0d] axi_reset_write: INGRESS_ENABLE 0 with COUNTER_CLEAR", clock_edge);
    axi_reset_after_write(32'h0000_0002, 4'hF, falls_before[0]);
    axi_reset_after_write(32'h0000_0002, 4'hF, falls_after[3]);

    $display("[%0d] axi_reset_write: ERROR_CLEAR", clock_edge);
    axi_reset_after_write(32'h0000_0005, 4'hF, falls_before[2]);
    axi_reset_after_write(32'h0000_0005, 4'hF, falls_after[0]);

    $display("[%0d] axi_reset_write: strobe 0x7 writes CONTROL, strobe 0x6 leaves it", clock_edge);
    axi_reset_after_write(32'h0000_0003, 4'h7, falls_before[1]);
    axi_reset_after_write(32'h0000_0003, 4'h7, falls_after[2]);
    axi_reset_after_write(32'h0000_0003, 4'h6, falls_before[3]);
    axi_reset_after_write(32'h0000_0003, 4'h6, falls_after[1]);
    drain("axi reset write");
  endtask

  // no deltas, every feed ready
  task automatic test_idle();
    $display("[%0d] idle: no deltas for 3000 cycles", clock_edge);
    expect_silence = 1'b1;
    cycles(100);
    figure("idle_from_ns", now_ns());
    cycles(3000);
    figure("idle_to_ns", now_ns());
    expect_silence = 1'b0;
  endtask

  // Run
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "rotation": test_rotation();
      "conflate": test_conflate();
      "republish": test_republish();
      "rereads": test_rereads();
      "backpressure": test_backpressure();
      "resync": test_resync();
      "errors": test_errors();
      "reset": test_reset();
      "registers": test_registers();
      "axi_reset_write": test_axi_reset_write();
      "idle": test_idle();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : run
    string test_name = "workload";
    string then_name;
    int seed = 1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    full_feed = new(model);
    top_feed = new("top", 1'b1, model);
    five_feed = new("top-five", 1'b0, model);
    counters = new();
    all_ready();
    $display("dragontail_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // power up with both resets asserted
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(period_ns * 20.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    while (!judging) @(negedge clk);
    cycles(12);

    run_test(test_name);

    // The bench check allows twelve runs, so a run may name a second test that follows the first.
    if ($value$plusargs("then=%s", then_name)) begin
      $display("[%0d] then test %s", clock_edge, then_name);
      run_test(then_name);
    end

    // final checks
    drain("end of run");
    check_books("end of run");
    check_all_registers("end of run");
    $display("[%0d] %s done: %0d deltas accepted, %0d full-depth, %0d top, %0d top-five records", clock_edge, test_name,
             accepted_total, full_feed.records, top_feed.records, five_feed.records);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // The function constraints give the scan ports eight periods, which holds
  // only while scan shift is off, so every run checks that it stays off.
  always @(posedge clk) begin
    assert (scan_en == 1'b0 && scan_mode == 1'b0)
      else $error("scan_en or scan_mode high in a function run");
  end

endmodule
