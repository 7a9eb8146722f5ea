// Four-state reset bench

`timescale 1ns / 1ps

module xreset_tb;

  import dragontail_pkg::*;

  localparam int CONTROLS = 10;
  localparam real PERIOD = 1.25;

  // Every slave output is low up to the fifth axi_clk edge after s_axi_aresetn rises, so a request that
  // waits from the release is taken at the sixth.
  localparam int CLOSED_EDGES = 5;
  localparam int FIRST_HANDSHAKE_EDGE = 6;
  localparam int RESPONSE_EDGES = 16;
  localparam int IDLE_CYCLES = 96;

  // registers the master uses
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] ACCEPTED_ADDRESS = 12'h010;
  localparam logic [31:0] IDENTITY = 32'h4454_0100;
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_0001;

  int power_up_cycles = 2;
  int core_reset_cycles = 8;
  int axi_reset_cycles = 16;
  int core_settle_cycles = 8;
  int axi_settle_cycles = 16;
  int run_cycles = 32;
  bit freeze = 1'b0;
  bit hold_valids = 1'b0;
  int power_up_state = -1;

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

  // AXI address and data, unknown while no valid is high
  logic [11:0] s_axi_awaddr = 12'hxxx;
  logic [31:0] s_axi_wdata = 32'hxxxx_xxxx;
  logic [3:0] s_axi_wstrb = 4'hx;
  logic [11:0] s_axi_araddr = 12'hxxx;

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
  always #(PERIOD / 2) clk = !clk;

  // Core data inputs stay unknown throughout, and the test pins are held in function.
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

  // note the last cycle at which each control output was unknown
  always @(negedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) last_unknown[index] = cycle;
    end
  end

  // Hold axi_clk stopped from power-up until the divider's hold ends, four clk edges after the first pin rises,
  // as in the power-up states in which the divider stops before its first edge.
`ifdef GATES
  `define AXI_GATE_ENABLE dut.\u_clock_reset.u_axi_gate.u_icg .ENA
`else
  `define AXI_GATE_ENABLE dut.u_clock_reset.u_axi_gate.u_icg.ENA
`endif
  localparam int SYNC_EDGES = 4;
  initial begin
    freeze = $test$plusargs("freeze_axi_clock");
    if (freeze) begin
      force `AXI_GATE_ENABLE = 1'b0;
      wait (rst_n === 1'b1 || s_axi_aresetn === 1'b1);
      repeat (SYNC_EDGES) @(posedge clk);
      @(negedge clk);
      release `AXI_GATE_ENABLE;
      $display("xreset: axi_clk gate released at cycle %0d, %0d clk edges after the first pin rose", cycle, SYNC_EDGES);
    end
  end

  // Deposit a power-up state of the flops without asynchronous reset, in the bit order of power_up.py
`ifdef GATES
  initial begin
    if ($test$plusargs("power_up_state")) $fatal(1, "xreset: +power_up_state applies to the RTL only");
  end
`else
  initial begin
    if ($value$plusargs("power_up_state=%d", power_up_state)) begin
      dut.u_clock_reset.u_core_sync.settle_n = power_up_state[0];
      dut.u_clock_reset.u_core_sync.active_n = power_up_state[1];
      dut.u_clock_reset.u_axi_divider_sync.settle_n = power_up_state[2];
      dut.u_clock_reset.u_axi_divider_sync.active_n = power_up_state[3];
      dut.u_clock_reset.u_axi_sync.settle_n = power_up_state[4];
      dut.u_clock_reset.u_axi_sync.active_n = power_up_state[5];
      dut.u_clock_reset.phase = power_up_state[6];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        dut.u_clock_reset.core_reset_seen[bit_index] = power_up_state[7 + bit_index];
        dut.u_clock_reset.axi_reset_seen[bit_index] = power_up_state[15 + bit_index];
      end
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      $display("xreset: power-up state %0d deposited, both resets low from time 0", power_up_state);
    end
  end
`endif

  // Count a failure, and print the first few of each scenario
  localparam int MESSAGES = 20;
  string scenario = "power-up";
  int scenario_messages = 0;
  function automatic void failure(string message);
    errors++;
    scenario_messages++;
    if (scenario_messages <= MESSAGES) $display("xreset: %s, FAIL", message);
    if (scenario_messages == MESSAGES + 1) $display("xreset: further failures in %s not printed", scenario);
  endfunction

  task automatic start_scenario(string name);
    scenario = name;
    scenario_messages = 0;
  endtask

  // stop a run that hangs
  localparam int WATCHDOG_CYCLES = 4000;
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("xreset: still running at cycle %0d in %s, FAIL", cycle, scenario);
      $display("xreset: bench FAIL, %0d errors", errors + 1);
      $finish;
    end
  end

  // AXI reset events, as the checks see them
  realtime axi_fall_time = -1.0;
  int axi_fall_cycle = 0;
  bit axi_closed = 1'b0;
  int axi_edges = 0;
  int release_edge = -1;
  bit [CONTROLS-1:0] known_low = '0;
  bit first_edge_seen = 1'b0;

  // count the axi_clk edges
  always @(posedge dut.axi_clk) begin
    if (dut.axi_clk === 1'b1) begin
      axi_edges++;
      if (!first_edge_seen && s_axi_aresetn === 1'b1 && scenario == "power-up") begin
        first_edge_seen = 1'b1;
        $display("xreset: first axi_clk edge after the release at cycle %0d", cycle);
      end
    end
  end

  // edges since s_axi_aresetn rose, with the first edge after the rise counted as 1
  function automatic int edges_since_release();
    return release_edge < 0 ? -1 : axi_edges - release_edge;
  endfunction

  function automatic string when_closed();
    if (s_axi_aresetn !== 1'b1) return $sformatf("%0d cycles after s_axi_aresetn fell", cycle - axi_fall_cycle);
    return $sformatf("before axi_clk edge %0d after the release", edges_since_release() + 1);
  endfunction

  // (a) every slave output low from the first clk edge after the fall up to the fifth axi_clk edge after the rise
  // (b) once low after the fall, never unknown again
  always @(negedge clk) begin
    if (axi_fall_time >= 0.0 && $realtime > axi_fall_time) begin
      if (s_axi_aresetn !== 1'b1 || edges_since_release() < CLOSED_EDGES) axi_closed = 1'b1;
      else axi_closed = 1'b0;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!AXI_CONTROL[index]) continue;
        if (axi_closed && control[index] !== 1'b0) begin
          failure($sformatf("%s is %b at cycle %0d in %s, %s, expected 0", control_name[index], control[index],
                            cycle, scenario, when_closed()));
        end
        if (known_low[index] && $isunknown(control[index])) begin
          failure($sformatf("%s unknown again at cycle %0d in %s", control_name[index], cycle, scenario));
        end
        if (control[index] === 1'b0) known_low[index] = 1'b1;
      end
    end
  end

  // Response scoreboard
  // Every address and data beat taken at the port is owed its response, which must come within
  // RESPONSE_EDGES axi_clk edges unless s_axi_aresetn falls first. A response that nothing owes fails.
  logic [11:0] write_addresses [$];
  int write_address_edges [$];
  int write_address_cycles [$];
  int write_data_count = 0;
  logic [11:0] read_addresses [$];
  int read_address_edges [$];
  int read_address_cycles [$];
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit ar_taken = 1'b0;
  int first_handshake [3];
  string channel_name [3] = '{"AW", "W", "AR"};
  int responses = 0;
  int aborted = 0;
  bit offered_at_release = 1'b0;
  bit offer_pending = 1'b0;

  function automatic logic [31:0] expected_data(logic [11:0] address);
    case (address)
      ID_ADDRESS: return IDENTITY;
      CONTROL_ADDRESS: return CONTROL_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  // judge one handshake at an axi_clk edge
  function automatic bit handshake(logic valid, logic ready, string name);
    if (valid !== 1'b1) return 1'b0;
    if (ready === 1'b1 && s_axi_aresetn === 1'b1) return 1'b1;
    if (s_axi_aresetn === 1'b1 && $isunknown(ready) && !axi_closed) begin
      failure($sformatf("%s unknown with its valid high at cycle %0d in %s", name, cycle, scenario));
    end
    return 1'b0;
  endfunction

  always @(posedge dut.axi_clk) begin
    int edge_index;
    if (dut.axi_clk === 1'b1 && s_axi_aresetn === 1'b1) begin
      edge_index = edges_since_release();

      // requests
      if (handshake(s_axi_awvalid, s_axi_awready, "s_axi_awready")) begin
        write_addresses.push_back(s_axi_awaddr);
        write_address_edges.push_back(axi_edges);
        write_address_cycles.push_back(cycle);
        aw_taken = 1'b1;
        if (first_handshake[0] < 0) first_handshake[0] = edge_index;
      end
      if (handshake(s_axi_wvalid, s_axi_wready, "s_axi_wready")) begin
        write_data_count++;
        w_taken = 1'b1;
        if (first_handshake[1] < 0) first_handshake[1] = edge_index;
      end
      if (handshake(s_axi_arvalid, s_axi_arready, "s_axi_arready")) begin
        read_addresses.push_back(s_axi_araddr);
        read_address_edges.push_back(axi_edges);
        read_address_cycles.push_back(cycle);
        ar_taken = 1'b1;
        if (first_handshake[2] < 0) first_handshake[2] = edge_index;
      end

      // the first request after the release, held from it, is taken exactly at the sixth edge
      if (offered_at_release && edge_index == FIRST_HANDSHAKE_EDGE) begin
        foreach (first_handshake[channel]) begin
          if (first_handshake[channel] != FIRST_HANDSHAKE_EDGE) begin
            failure($sformatf("first %s handshake after the release in %s at edge %0d, expected edge %0d",
                              channel_name[channel], scenario, first_handshake[channel], FIRST_HANDSHAKE_EDGE));
          end
        end
        $display("xreset: AW, W and AR taken at axi_clk edge %0d after the release in %s", edge_index, scenario);
        offered_at_release = 1'b0;
      end
      if (edge_index >= 1 && edge_index < FIRST_HANDSHAKE_EDGE && (aw_taken || w_taken || ar_taken)) begin
        failure($sformatf("handshake at axi_clk edge %0d after the release in %s, before edge %0d",
                          edge_index, scenario, FIRST_HANDSHAKE_EDGE));
      end

      // responses
      if (s_axi_bvalid === 1'b1 && (write_addresses.size() == 0 || write_data_count == 0)) begin
        failure($sformatf("s_axi_bvalid high at cycle %0d in %s with no write owed", cycle, scenario));
      end else if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        if (s_axi_bresp !== 2'b00) begin
          failure($sformatf("write of 0x%03h answered %b, expected OKAY", write_addresses[0], s_axi_bresp));
        end
        void'(write_addresses.pop_front());
        void'(write_address_edges.pop_front());
        void'(write_address_cycles.pop_front());
        write_data_count--;
        responses++;
      end
      if (s_axi_rvalid === 1'b1 && read_addresses.size() == 0) begin
        failure($sformatf("s_axi_rvalid high at cycle %0d in %s with no read owed", cycle, scenario));
      end else if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected_data(read_addresses[0])) begin
          failure($sformatf("read of 0x%03h returned 0x%08h %b at cycle %0d, expected 0x%08h OKAY",
                            read_addresses[0], s_axi_rdata, s_axi_rresp, cycle, expected_data(read_addresses[0])));
        end
        void'(read_addresses.pop_front());
        void'(read_address_edges.pop_front());
        void'(read_address_cycles.pop_front());
        responses++;
      end

      // responses owed too long
      if (write_address_edges.size() > 0 && axi_edges - write_address_edges[0] == RESPONSE_EDGES) begin
        failure($sformatf("write of 0x%03h taken at cycle %0d has no response after %0d axi_clk edges",
                          write_addresses[0], write_address_cycles[0], RESPONSE_EDGES));
      end
      if (read_address_edges.size() > 0 && axi_edges - read_address_edges[0] == RESPONSE_EDGES) begin
        failure($sformatf("read of 0x%03h taken at cycle %0d has no response after %0d axi_clk edges",
                          read_addresses[0], read_address_cycles[0], RESPONSE_EDGES));
      end
    end
  end

  // Master
  // Pins change a quarter period after a clk edge, so every check at the falling edge sees what the next
  // rising edge will take.
  task automatic step();
    @(posedge clk);
    #(PERIOD / 4);
    if (offer_pending && edges_since_release() >= 1) begin
      offer_write();
      offer_read();
      offer_pending = 1'b0;
      offered_at_release = 1'b1;
    end
    if (aw_taken) begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = 12'hxxx;
      aw_taken = 1'b0;
    end
    if (w_taken) begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata = 32'hxxxx_xxxx;
      s_axi_wstrb = 4'hx;
      w_taken = 1'b0;
    end
    if (ar_taken) begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'hxxx;
      ar_taken = 1'b0;
    end
  endtask

  task automatic offer_write();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = CONTROL_ADDRESS;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = CONTROL_VALUE;
    s_axi_wstrb = 4'hf;
  endtask

  int read_count = 0;
  task automatic offer_read();
    logic [11:0] addresses [3] = '{ID_ADDRESS, ACCEPTED_ADDRESS, CONTROL_ADDRESS};
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addresses[read_count % 3];
    read_count++;
  endtask

  task automatic idle_axi();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'hxxx;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'hxxxx_xxxx;
    s_axi_wstrb = 4'hx;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'hxxx;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  // wait until every request is answered and no valid is high
  task automatic settle_axi(string label);
    int waited = 0;
    while ((offer_pending || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || write_addresses.size() > 0 ||
            read_addresses.size() > 0 || write_data_count > 0) && waited < IDLE_CYCLES) begin
      step();
      waited++;
    end
    if (waited == IDLE_CYCLES) begin
      failure($sformatf("requests of %s still open after %0d cycles", label, IDLE_CYCLES));
    end
  endtask

  // pull s_axi_aresetn low and note it for the checks
  // The master idles at the fall unless it holds its valids, or unless the inputs are still unknown from power-up.
  task automatic fall_axi();
    s_axi_aresetn = 1'b0;
    axi_fall_time = $realtime;
    axi_fall_cycle = cycle;
    release_edge = -1;
    aborted += write_addresses.size() + read_addresses.size();
    write_addresses.delete();
    write_address_edges.delete();
    write_address_cycles.delete();
    write_data_count = 0;
    read_addresses.delete();
    read_address_edges.delete();
    read_address_cycles.delete();
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    offer_pending = 1'b0;
    offered_at_release = 1'b0;
    if (!hold_valids && s_axi_awvalid !== 1'bx) idle_axi();
  endtask

  // Raise s_axi_aresetn, and offer a write and a read after the next axi_clk edge, the earliest that the
  // specification lets the master raise its valids. A master that holds its valids keeps them.
  task automatic rise_axi();
    s_axi_aresetn = 1'b1;
    axi_release = cycle;
    release_edge = axi_edges;
    first_edge_seen = 1'b0;
    foreach (first_handshake[channel]) first_handshake[channel] = -1;
    if (hold_valids) begin
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      if (s_axi_awvalid !== 1'b1 || s_axi_wvalid !== 1'b1) offer_write();
      if (s_axi_arvalid !== 1'b1) offer_read();
      offered_at_release = 1'b1;
    end else begin
      idle_axi();
      offer_pending = 1'b1;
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

  // Hold the resets low for their lengths, where a length of zero leaves one out
  task automatic pulse_resets(int core_cycles, int axi_cycles);
    if (core_cycles > 0) rst_n = 1'b0;
    if (axi_cycles > 0) fall_axi();
    for (int count = 1; count <= core_cycles || count <= axi_cycles; count++) begin
      step();
      if (count == core_cycles) release_core();
      if (count == axi_cycles) rise_axi();
    end
  endtask

  // One AXI reset alone with the slave in a given state
  task automatic axi_reset_in(string label, bit phase);
    int waited = 0;
    bit held = hold_valids;
    string next_edge = "a plain clk";
    if (phase) next_edge = "an axi_clk";
    settle_axi({label, " setup"});
    start_scenario($sformatf("%s, fall before %s edge", label, next_edge));
    $display("xreset: cycle %0d, AXI reset with %s", cycle, scenario);
    if (label == "address taken, data pending") begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = CONTROL_ADDRESS;
      while (write_addresses.size() == 0 && waited++ < IDLE_CYCLES) step();
    end else if (label == "write taken, response pending") begin
      s_axi_bready = 1'b0;
      offer_write();
      while (s_axi_bvalid !== 1'b1 && waited++ < IDLE_CYCLES) step();
    end else if (label == "read taken, rvalid pending") begin
      s_axi_rready = 1'b0;
      offer_read();
      while (s_axi_rvalid !== 1'b1 && waited++ < IDLE_CYCLES) step();
    end else if (label == "valids held") begin
      hold_valids = 1'b1;
    end else if (label != "ready high") begin
      $fatal(1, "xreset: unknown scenario %s", label);
    end
    if (waited >= IDLE_CYCLES) begin
      failure($sformatf("%s never reached", scenario));
    end
    while (axi_phase !== phase && waited++ < IDLE_CYCLES) step();
    if (waited >= IDLE_CYCLES) failure($sformatf("%s not reached, axi_phase %b", scenario, axi_phase));
    if (label == "valids held") begin
      offer_write();
      offer_read();
    end
    pulse_resets(0, axi_reset_cycles);
    hold_valids = held;
    settle_axi(scenario);
  endtask

  // A core reset alone, with a write and a read offered as it falls
  task automatic core_reset_in_traffic();
    settle_axi("core reset setup");
    start_scenario("core reset alone");
    $display("xreset: cycle %0d, %s with a write and a read offered", cycle, scenario);
    offer_write();
    offer_read();
    pulse_resets(core_reset_cycles, 0);
    settle_axi(scenario);
  endtask

  initial begin
    int core_known;
    int axi_known;
    int end_cycle;
    int data_unknown;
    string labels [5] = '{"ready high", "address taken, data pending", "write taken, response pending",
                          "read taken, rvalid pending", "valids held"};

    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      $display("xreset: rst_n held low for %0d cycles by plusarg", core_reset_cycles);
    end
    if ($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      $display("xreset: s_axi_aresetn held low for %0d cycles by plusarg", axi_reset_cycles);
    end
    if ($value$plusargs("power_up_cycles=%d", power_up_cycles)) begin
      $display("xreset: %0d power-up cycles by plusarg", power_up_cycles);
    end
    hold_valids = $test$plusargs("hold_valids");
    foreach (last_unknown[index]) last_unknown[index] = -1;
    foreach (first_handshake[channel]) first_handshake[channel] = -1;

    // power up with every input unknown
    $display("xreset: %0d cycles with every input unknown", power_up_cycles);
    repeat (power_up_cycles) step();
    if (hold_valids) begin
      $display("xreset: AXI valids held high with a write and a read from the fall of s_axi_aresetn");
      offer_write();
      offer_read();
    end

    // assert both resets together
    $display("xreset: rst_n low for %0d cycles, s_axi_aresetn low for %0d cycles", core_reset_cycles, axi_reset_cycles);
    if (core_reset_cycles > 0) rst_n = 1'b0;
    else release_core();
    if (axi_reset_cycles > 0) fall_axi();
    else rise_axi();
    for (int count = 1; count <= axi_reset_cycles || count <= core_reset_cycles; count++) begin
      step();
      if (count == core_reset_cycles) begin
        expect_value(CORE_CONTROL, 1'b0, "at the end of the core reset");
        release_core();
      end
      if (count == axi_reset_cycles) begin
        expect_value(AXI_CONTROL, 1'b0, "at the end of the AXI reset");
        rise_axi();
      end
    end

    // clock on past both settling times
    core_known = core_release + core_settle_cycles;
    axi_known = axi_release + axi_settle_cycles;
    end_cycle = (core_known > axi_known ? core_known : axi_known) + run_cycles;
    $display("xreset: resets released at cycles %0d and %0d, running to cycle %0d", core_release, axi_release, end_cycle);
    while (cycle < end_cycle) step();
    settle_axi("power-up");

    // reset the slave alone in each state, at both phases, then the core alone and both together
    foreach (labels[label_index]) begin
      axi_reset_in(labels[label_index], 1'b1);
      axi_reset_in(labels[label_index], 1'b0);
    end
    core_reset_in_traffic();
    settle_axi("both resets setup");
    start_scenario("both resets");
    $display("xreset: cycle %0d, both resets again with a write and a read offered", cycle);
    offer_write();
    offer_read();
    pulse_resets(core_reset_cycles, axi_reset_cycles);
    settle_axi(scenario);

    // read every register the master knows once more
    start_scenario("last reads");
    for (int count = 0; count < 3; count++) begin
      offer_read();
      settle_axi(scenario);
    end
    repeat (4) step();
    $display("xreset: %0d responses checked, %0d requests aborted by s_axi_aresetn", responses, aborted);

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
