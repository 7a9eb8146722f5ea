// Clocks and resets

module clock_reset #(
  parameter int CORE_GATES = 1,
  parameter int AXI_GATES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic scan_mode,
  input  logic [CORE_GATES-1:0] core_enable,
  input  logic [AXI_GATES-1:0] axi_enable,
  output logic axi_clk,
  output logic axi_phase,
  output logic core_reset,
  output logic shard_reset,
  output logic axi_reset,
  output logic axi_clear,
  output logic axi_settling,
  output logic [CORE_GATES-1:0] core_gated_clk,
  output logic [AXI_GATES-1:0] axi_gated_clk
);

  localparam int RECORD_EDGES = 8;
  localparam int SETTLE_EDGES = 8;

  logic axi_reset_on_clk;
  logic axi_reset_on_axi_clk;
  logic [RECORD_EDGES-1:0] core_reset_seen;
  logic [RECORD_EDGES-1:0] axi_reset_seen;
  logic [SETTLE_EDGES-1:0] slave_settle;
  logic axi_reset_on_clk_held;
  logic resets_acted;
  logic phase;

  // core reset on clk
  reset_sync u_core_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset),
    .clear()
  );

  // AXI reset on clk, for the divider
  reset_sync u_axi_divider_sync (
    .clk(clk),
    .reset_n(s_axi_aresetn),
    .reset(axi_reset_on_clk),
    .clear()
  );

  // AXI reset on axi_clk, and the slave's port clear
  reset_sync u_axi_sync (
    .clk(axi_clk),
    .reset_n(s_axi_aresetn),
    .reset(axi_reset_on_axi_clk),
    .clear(axi_clear)
  );

  // reset the slave from either copy
  // The clk copy asserts two clk edges after the pin falls, whatever the axi_clk copy holds from power-up, so
  // every axi_clk edge from then on resets the slave. The axi_clk copy releases last and keeps the release on
  // the slave's own clock.
  assign axi_reset = axi_reset_on_axi_clk || axi_reset_on_clk;

  // hold the slave's controls to the core from the second clk edge of the clk copy to the eighth after it releases
  // With the divider stopped from power-up, the slave takes its first reset edge up to six clk edges after the
  // clk copy releases, which may be after the core has left its own reset. Until then the core must not see the
  // slave's power-up CONTROL or clear pulses. A running slave takes its first reset edge at one of the two clk
  // edges after the clk copy asserts, and until then its controls act as usual, so the mask loads at the second.
  always_ff @(posedge clk) begin
    axi_reset_on_clk_held <= axi_reset_on_clk;
    if (axi_reset_on_clk && axi_reset_on_clk_held) begin
      slave_settle <= '1;
    end else begin
      slave_settle <= {slave_settle[SETTLE_EDGES-2:0], 1'b0};
    end
  end

  assign axi_settling = slave_settle[SETTLE_EDGES-1];

  // count both resets on clk
  // The phase is cleared once both clk copies have been high for eight edges, which hold at least four
  // axi_clk edges in reset. The records have no reset, so each must fill before it counts: a power-up state
  // stops axi_clk before the slave's first reset edge only if all 16 bits start high.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_reset_seen <= {core_reset_seen[RECORD_EDGES-2:0], 1'b1};
    end else begin
      core_reset_seen <= '0;
    end
    if (axi_reset_on_clk) begin
      axi_reset_seen <= {axi_reset_seen[RECORD_EDGES-2:0], 1'b1};
    end else begin
      axi_reset_seen <= '0;
    end
  end

  assign resets_acted = &core_reset_seen && &axi_reset_seen;

  // divide by two
  // The clk copy of the AXI reset restarts the divider when s_axi_aresetn rises first,
  // because the axi_clk copy cannot release while its own clock is stopped.
  always_ff @(posedge clk) begin
    if (core_reset && axi_reset_on_clk && resets_acted) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign axi_phase = phase;

  // gate clk with the phase
  clock_gate u_axi_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_mode),
    .gated_clk(axi_clk)
  );

  // shard reset
  always_ff @(posedge clk) begin
    shard_reset <= core_reset;
  end

  // root gates on clk, open in core reset
  for (genvar g = 0; g < CORE_GATES; g++) begin : g_core_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(core_enable[g] || core_reset),
      .test_enable(scan_mode),
      .gated_clk(core_gated_clk[g])
    );
  end

  // gates on axi_clk, open in AXI reset
  for (genvar g = 0; g < AXI_GATES; g++) begin : g_axi_gate
    clock_gate u_gate (
      .clk(axi_clk),
      .enable(axi_enable[g] || axi_reset),
      .test_enable(scan_mode),
      .gated_clk(axi_gated_clk[g])
    );
  end

endmodule
