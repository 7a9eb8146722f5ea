// Dragontail-MDP subsystem

module dragontail
  import dragontail_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic axi_phase,

  // ingress
  input  logic in_valid,
  output logic in_ready,
  input  logic [DELTA_BITS-1:0] in_data,

  // feeds
  output logic top_valid,
  input  logic top_ready,
  output logic [TOP_BITS-1:0] top_data,
  output logic t5_valid,
  input  logic t5_ready,
  output logic [T5_BITS-1:0] t5_data,
  output logic fd_valid,
  input  logic fd_ready,
  output logic [FD_BITS-1:0] fd_data,

  // AXI4-Lite
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  localparam int INGRESS_GATES = 4;
  localparam int SHALLOW_GATES = 3 * SHARDS + 4;
  localparam int FULL_GATES = 3 * SHARDS + 3;
  localparam int COUNTER_GATES = 9;
  localparam int CORE_GATES = INGRESS_GATES + 2 * SHALLOW_GATES + FULL_GATES + COUNTER_GATES;

  // clocks and resets
  logic axi_clk;
  logic core_reset;
  logic shard_reset;
  logic axi_reset;
  logic axi_clear;
  logic axi_settling;
  logic [CORE_GATES-1:0] core_enable;
  logic [CORE_GATES-1:0] core_gated_clk;
  logic read_enable;
  logic read_clk;

  // gate groups
  logic [INGRESS_GATES-1:0] ingress_gate_enable;
  logic [INGRESS_GATES-1:0] ingress_gated_clk;
  logic [SHALLOW_GATES-1:0] top_gate_enable;
  logic [SHALLOW_GATES-1:0] top_gated_clk;
  logic [SHALLOW_GATES-1:0] t5_gate_enable;
  logic [SHALLOW_GATES-1:0] t5_gated_clk;
  logic [FULL_GATES-1:0] fd_gate_enable;
  logic [FULL_GATES-1:0] fd_gated_clk;
  logic [COUNTER_GATES-1:0] counter_gate_enable;
  logic [COUNTER_GATES-1:0] counter_gated_clk;

  // broadcast bus
  logic [SHARDS-1:0] dlt_valid;
  logic [DELTA_BITS-1:0] dlt_data;
  logic [TAG_WIDTH-1:0] dlt_tag;
  logic dlt_seq_error;
  logic [1:0] dlt_marker;
  logic [SHARDS-1:0] dlt_credit;

  // tier ports of the shards
  logic [SHARDS-1:0] top_shard_valid;
  logic [SHARDS-1:0] top_shard_ready;
  logic [SHARDS-1:0][TOP_BITS-1:0] top_shard_data;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] top_shard_tag;
  logic [SHARDS-1:0] t5_shard_valid;
  logic [SHARDS-1:0] t5_shard_ready;
  logic [SHARDS-1:0][T5_BITS-1:0] t5_shard_data;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] t5_shard_tag;
  logic [SHARDS-1:0] fd_shard_valid;
  logic [SHARDS-1:0] fd_shard_ready;
  logic [SHARDS-1:0][FD_BITS-1:0] fd_shard_data;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] fd_shard_tag;

  // floors
  logic [SHARDS-1:0][TAG_WIDTH-1:0] top_floor;
  logic [SHARDS-1:0] top_floor_valid;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] t5_floor;
  logic [SHARDS-1:0] t5_floor_valid;
  logic [SHARDS-1:0][TAG_WIDTH-1:0] fd_floor;
  logic [SHARDS-1:0] fd_floor_valid;

  // ordering and tier resync
  logic [TAG_WIDTH-1:0] newest_tag;
  logic marker_sent;
  logic top_resync;
  logic t5_resync;
  logic top_marker_request;
  logic t5_marker_request;

  // control and events
  logic ingress_enable;
  logic counter_clear;
  logic error_clear;
  logic core_ingress_enable;
  logic core_counter_clear;
  logic core_error_clear;
  logic accepted;
  logic accepted_seq_error;
  logic rejected;
  logic [7:0] event_pulse;
  logic [7:0][31:0] count;
  logic [31:0] error_info;
  logic [31:0] error_seq;

  // clocks, resets and gates
  assign core_enable = {counter_gate_enable, fd_gate_enable, t5_gate_enable, top_gate_enable, ingress_gate_enable};
  assign {counter_gated_clk, fd_gated_clk, t5_gated_clk, top_gated_clk, ingress_gated_clk} = core_gated_clk;

  clock_reset #(
    .CORE_GATES(CORE_GATES),
    .AXI_GATES(1)
  ) u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_mode(scan_mode),
    .core_enable(core_enable),
    .axi_enable(read_enable),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .core_reset(core_reset),
    .shard_reset(shard_reset),
    .axi_reset(axi_reset),
    .axi_clear(axi_clear),
    .axi_settling(axi_settling),
    .core_gated_clk(core_gated_clk),
    .axi_gated_clk(read_clk)
  );

  // ingress and broadcast bus
  ingress u_ingress (
    .clk(clk),
    .reset(core_reset),
    .skid_clk(ingress_gated_clk[0]),
    .e0_clk(ingress_gated_clk[1]),
    .history_clk(ingress_gated_clk[2]),
    .credit_clk(ingress_gated_clk[3]),
    .skid_enable(ingress_gate_enable[0]),
    .e0_enable(ingress_gate_enable[1]),
    .history_enable(ingress_gate_enable[2]),
    .credit_enable(ingress_gate_enable[3]),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .ingress_enable(core_ingress_enable),
    .marker_request({t5_marker_request, top_marker_request}),
    .marker_sent(marker_sent),
    .newest_tag(newest_tag),
    .dlt_valid(dlt_valid),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit),
    .accepted(accepted),
    .accepted_seq_error(accepted_seq_error)
  );

  // shards
  shard u_shard0 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[0]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[0]),
    .top_valid(top_shard_valid[0]),
    .top_ready(top_shard_ready[0]),
    .top_data(top_shard_data[0]),
    .top_tag(top_shard_tag[0]),
    .t5_valid(t5_shard_valid[0]),
    .t5_ready(t5_shard_ready[0]),
    .t5_data(t5_shard_data[0]),
    .t5_tag(t5_shard_tag[0]),
    .fd_valid(fd_shard_valid[0]),
    .fd_ready(fd_shard_ready[0]),
    .fd_data(fd_shard_data[0]),
    .fd_tag(fd_shard_tag[0]),
    .ord_top_floor(top_floor[0]),
    .ord_top_floor_valid(top_floor_valid[0]),
    .ord_t5_floor(t5_floor[0]),
    .ord_t5_floor_valid(t5_floor_valid[0]),
    .ord_fd_floor(fd_floor[0]),
    .ord_fd_floor_valid(fd_floor_valid[0]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  shard u_shard1 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[1]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[1]),
    .top_valid(top_shard_valid[1]),
    .top_ready(top_shard_ready[1]),
    .top_data(top_shard_data[1]),
    .top_tag(top_shard_tag[1]),
    .t5_valid(t5_shard_valid[1]),
    .t5_ready(t5_shard_ready[1]),
    .t5_data(t5_shard_data[1]),
    .t5_tag(t5_shard_tag[1]),
    .fd_valid(fd_shard_valid[1]),
    .fd_ready(fd_shard_ready[1]),
    .fd_data(fd_shard_data[1]),
    .fd_tag(fd_shard_tag[1]),
    .ord_top_floor(top_floor[1]),
    .ord_top_floor_valid(top_floor_valid[1]),
    .ord_t5_floor(t5_floor[1]),
    .ord_t5_floor_valid(t5_floor_valid[1]),
    .ord_fd_floor(fd_floor[1]),
    .ord_fd_floor_valid(fd_floor_valid[1]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  shard u_shard2 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[2]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[2]),
    .top_valid(top_shard_valid[2]),
    .top_ready(top_shard_ready[2]),
    .top_data(top_shard_data[2]),
    .top_tag(top_shard_tag[2]),
    .t5_valid(t5_shard_valid[2]),
    .t5_ready(t5_shard_ready[2]),
    .t5_data(t5_shard_data[2]),
    .t5_tag(t5_shard_tag[2]),
    .fd_valid(fd_shard_valid[2]),
    .fd_ready(fd_shard_ready[2]),
    .fd_data(fd_shard_data[2]),
    .fd_tag(fd_shard_tag[2]),
    .ord_top_floor(top_floor[2]),
    .ord_top_floor_valid(top_floor_valid[2]),
    .ord_t5_floor(t5_floor[2]),
    .ord_t5_floor_valid(t5_floor_valid[2]),
    .ord_fd_floor(fd_floor[2]),
    .ord_fd_floor_valid(fd_floor_valid[2]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  shard u_shard3 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[3]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[3]),
    .top_valid(top_shard_valid[3]),
    .top_ready(top_shard_ready[3]),
    .top_data(top_shard_data[3]),
    .top_tag(top_shard_tag[3]),
    .t5_valid(t5_shard_valid[3]),
    .t5_ready(t5_shard_ready[3]),
    .t5_data(t5_shard_data[3]),
    .t5_tag(t5_shard_tag[3]),
    .fd_valid(fd_shard_valid[3]),
    .fd_ready(fd_shard_ready[3]),
    .fd_data(fd_shard_data[3]),
    .fd_tag(fd_shard_tag[3]),
    .ord_top_floor(top_floor[3]),
    .ord_top_floor_valid(top_floor_valid[3]),
    .ord_t5_floor(t5_floor[3]),
    .ord_t5_floor_valid(t5_floor_valid[3]),
    .ord_fd_floor(fd_floor[3]),
    .ord_fd_floor_valid(fd_floor_valid[3]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  shard u_shard4 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[4]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[4]),
    .top_valid(top_shard_valid[4]),
    .top_ready(top_shard_ready[4]),
    .top_data(top_shard_data[4]),
    .top_tag(top_shard_tag[4]),
    .t5_valid(t5_shard_valid[4]),
    .t5_ready(t5_shard_ready[4]),
    .t5_data(t5_shard_data[4]),
    .t5_tag(t5_shard_tag[4]),
    .fd_valid(fd_shard_valid[4]),
    .fd_ready(fd_shard_ready[4]),
    .fd_data(fd_shard_data[4]),
    .fd_tag(fd_shard_tag[4]),
    .ord_top_floor(top_floor[4]),
    .ord_top_floor_valid(top_floor_valid[4]),
    .ord_t5_floor(t5_floor[4]),
    .ord_t5_floor_valid(t5_floor_valid[4]),
    .ord_fd_floor(fd_floor[4]),
    .ord_fd_floor_valid(fd_floor_valid[4]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  shard u_shard5 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[5]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[5]),
    .top_valid(top_shard_valid[5]),
    .top_ready(top_shard_ready[5]),
    .top_data(top_shard_data[5]),
    .top_tag(top_shard_tag[5]),
    .t5_valid(t5_shard_valid[5]),
    .t5_ready(t5_shard_ready[5]),
    .t5_data(t5_shard_data[5]),
    .t5_tag(t5_shard_tag[5]),
    .fd_valid(fd_shard_valid[5]),
    .fd_ready(fd_shard_ready[5]),
    .fd_data(fd_shard_data[5]),
    .fd_tag(fd_shard_tag[5]),
    .ord_top_floor(top_floor[5]),
    .ord_top_floor_valid(top_floor_valid[5]),
    .ord_t5_floor(t5_floor[5]),
    .ord_t5_floor_valid(t5_floor_valid[5]),
    .ord_fd_floor(fd_floor[5]),
    .ord_fd_floor_valid(fd_floor_valid[5]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  shard u_shard6 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[6]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[6]),
    .top_valid(top_shard_valid[6]),
    .top_ready(top_shard_ready[6]),
    .top_data(top_shard_data[6]),
    .top_tag(top_shard_tag[6]),
    .t5_valid(t5_shard_valid[6]),
    .t5_ready(t5_shard_ready[6]),
    .t5_data(t5_shard_data[6]),
    .t5_tag(t5_shard_tag[6]),
    .fd_valid(fd_shard_valid[6]),
    .fd_ready(fd_shard_ready[6]),
    .fd_data(fd_shard_data[6]),
    .fd_tag(fd_shard_tag[6]),
    .ord_top_floor(top_floor[6]),
    .ord_top_floor_valid(top_floor_valid[6]),
    .ord_t5_floor(t5_floor[6]),
    .ord_t5_floor_valid(t5_floor_valid[6]),
    .ord_fd_floor(fd_floor[6]),
    .ord_fd_floor_valid(fd_floor_valid[6]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  shard u_shard7 (
    .clk(clk),
    .rst(shard_reset),
    .dlt_valid(dlt_valid[7]),
    .dlt_data(dlt_data),
    .dlt_tag(dlt_tag),
    .dlt_seq_error(dlt_seq_error),
    .dlt_marker(dlt_marker),
    .dlt_credit(dlt_credit[7]),
    .top_valid(top_shard_valid[7]),
    .top_ready(top_shard_ready[7]),
    .top_data(top_shard_data[7]),
    .top_tag(top_shard_tag[7]),
    .t5_valid(t5_shard_valid[7]),
    .t5_ready(t5_shard_ready[7]),
    .t5_data(t5_shard_data[7]),
    .t5_tag(t5_shard_tag[7]),
    .fd_valid(fd_shard_valid[7]),
    .fd_ready(fd_shard_ready[7]),
    .fd_data(fd_shard_data[7]),
    .fd_tag(fd_shard_tag[7]),
    .ord_top_floor(top_floor[7]),
    .ord_top_floor_valid(top_floor_valid[7]),
    .ord_t5_floor(t5_floor[7]),
    .ord_t5_floor_valid(t5_floor_valid[7]),
    .ord_fd_floor(fd_floor[7]),
    .ord_fd_floor_valid(fd_floor_valid[7]),
    .ord_top_resync(top_resync),
    .ord_t5_resync(t5_resync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // top-of-book merge
  merge #(
    .WIDTH(TOP_BITS),
    .INDEX_LSB(32),
    .ZERO_LSB(44),
    .ZERO_MSB(63),
    .SHALLOW(1'b1)
  ) u_merge_top (
    .clk(clk),
    .reset(core_reset),
    .gated_clk(top_gated_clk),
    .gate_enable(top_gate_enable),
    .shard_valid(top_shard_valid),
    .shard_ready(top_shard_ready),
    .shard_data(top_shard_data),
    .shard_tag(top_shard_tag),
    .floor(top_floor),
    .floor_valid(top_floor_valid),
    .newest_tag(newest_tag),
    .marker_sent(marker_sent && dlt_marker[0]),
    .resync(top_resync),
    .marker_request(top_marker_request),
    .port_valid(top_valid),
    .port_ready(top_ready),
    .port_data(top_data)
  );

  // top-five merge
  merge #(
    .WIDTH(T5_BITS),
    .INDEX_LSB(32),
    .ZERO_LSB(43),
    .ZERO_MSB(63),
    .SHALLOW(1'b1)
  ) u_merge_t5 (
    .clk(clk),
    .reset(core_reset),
    .gated_clk(t5_gated_clk),
    .gate_enable(t5_gate_enable),
    .shard_valid(t5_shard_valid),
    .shard_ready(t5_shard_ready),
    .shard_data(t5_shard_data),
    .shard_tag(t5_shard_tag),
    .floor(t5_floor),
    .floor_valid(t5_floor_valid),
    .newest_tag(newest_tag),
    .marker_sent(marker_sent && dlt_marker[1]),
    .resync(t5_resync),
    .marker_request(t5_marker_request),
    .port_valid(t5_valid),
    .port_ready(t5_ready),
    .port_data(t5_data)
  );

  // full-depth merge
  merge #(
    .WIDTH(FD_BITS),
    .INDEX_LSB(96),
    .ZERO_LSB(118),
    .ZERO_MSB(127),
    .SHALLOW(1'b0)
  ) u_merge_fd (
    .clk(clk),
    .reset(core_reset),
    .gated_clk(fd_gated_clk),
    .gate_enable(fd_gate_enable),
    .shard_valid(fd_shard_valid),
    .shard_ready(fd_shard_ready),
    .shard_data(fd_shard_data),
    .shard_tag(fd_shard_tag),
    .floor(fd_floor),
    .floor_valid(fd_floor_valid),
    .newest_tag(newest_tag),
    .marker_sent(1'b0),
    .resync(),
    .marker_request(),
    .port_valid(fd_valid),
    .port_ready(fd_ready),
    .port_data(fd_data)
  );

  // events in register order, ACCEPTED first
  assign rejected = fd_valid && fd_ready && fd_data[110:108] != STATUS_APPLIED && fd_data[110:108] < STATUS_BEYOND;
  assign event_pulse = {
    t5_resync,
    top_resync,
    rejected,
    accepted_seq_error,
    t5_valid && t5_ready,
    top_valid && top_ready,
    fd_valid && fd_ready,
    accepted
  };

  counters u_counters (
    .clk(clk),
    .reset(core_reset),
    .gated_clk(counter_gated_clk),
    .gate_enable(counter_gate_enable),
    .event_pulse(event_pulse),
    .rejected(rejected),
    .rejected_instrument(fd_data[104:96]),
    .rejected_status(fd_data[110:108]),
    .rejected_seq(fd_data[31:0]),
    .counter_clear(core_counter_clear),
    .error_clear(core_error_clear),
    .count(count),
    .error_info(error_info),
    .error_seq(error_seq)
  );

  // hold the slave's controls at their reset values while it settles
  assign core_ingress_enable = ingress_enable || axi_settling;
  assign core_counter_clear = counter_clear && !axi_settling;
  assign core_error_clear = error_clear && !axi_settling;

  // AXI4-Lite registers
  axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .axi_clear(axi_clear),
    .read_clk(read_clk),
    .read_enable(read_enable),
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
    .core_active(!core_reset),
    .count(count),
    .error_info(error_info),
    .error_seq(error_seq),
    .ingress_enable(ingress_enable),
    .counter_clear(counter_clear),
    .error_clear(error_clear)
  );

  // top chains are stitched after placement
  assign scan_out[CHAINS-1:SHARDS*SHARD_CHAINS] = '0;

endmodule
