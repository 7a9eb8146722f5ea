// Event counters and error capture

module counters (
  input  logic clk,
  input  logic reset,

  // gated clocks: one per counter, then the error capture
  input  logic [8:0] gated_clk,
  output logic [8:0] gate_enable,

  // events and clears
  input  logic [7:0] event_pulse,
  input  logic rejected,
  input  logic [8:0] rejected_instrument,
  input  logic [2:0] rejected_status,
  input  logic [31:0] rejected_seq,
  input  logic counter_clear,
  input  logic error_clear,

  // values
  output logic [7:0][31:0] count,
  output logic [31:0] error_info,
  output logic [31:0] error_seq
);

  localparam int COUNTERS = 8;

  logic captured;
  logic [8:0] error_instrument;
  logic [2:0] error_status;

  // count events
  // An event is registered first and added one edge later, because the sequence check reaches its pulse
  // too late for a clock gate's enable. The count shows the registered event too, so every read sees
  // exactly what an immediate count would hold. An event on a clear edge is dropped as it is registered.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [31:0] value;
    logic pending;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
      end else begin
        pending <= event_pulse[k] && !counter_clear;
      end
    end

    always_ff @(posedge gated_clk[k]) begin
      if (reset || counter_clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[k] = value + 32'(pending);
    assign gate_enable[k] = pending || counter_clear;
  end

  // Hold the rejected record for one cycle
  // The feed's ready comes late from the east pins, so it reaches the
  // capture gate's enable only through this register. A rejection on a clear
  // edge is dropped as it is registered, and a held record is read as if it
  // were captured, so every read sees what an immediate capture would hold.
  logic rejected_held;
  logic [31:0] captured_seq;
  logic [8:0] held_instrument;
  logic [2:0] held_status;
  logic [31:0] held_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      rejected_held <= 1'b0;
    end else begin
      rejected_held <= rejected && !error_clear;
    end
    if (rejected) begin
      held_instrument <= rejected_instrument;
      held_status <= rejected_status;
      held_seq <= rejected_seq;
    end
  end

  // capture the first rejected full-depth record
  always_ff @(posedge gated_clk[COUNTERS]) begin
    if (reset || error_clear) begin
      captured <= 1'b0;
      error_instrument <= '0;
      error_status <= '0;
      captured_seq <= '0;
    end else begin
      captured <= 1'b1;
      error_instrument <= held_instrument;
      error_status <= held_status;
      captured_seq <= held_seq;
    end
  end

  assign gate_enable[COUNTERS] = error_clear || (rejected_held && !captured);
  assign error_info = rejected_held && !captured ? {1'b1, 6'd0, held_instrument, 13'd0, held_status}
                                                 : {captured, 6'd0, error_instrument, 13'd0, error_status};
  assign error_seq = rejected_held && !captured ? held_seq : captured_seq;

endmodule
