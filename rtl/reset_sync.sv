// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic clear
);

  logic first_n;
  logic second_n;
  logic settle_n;
  logic active_n;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // retime the assertion too, since the synchronizer output changes at any time
  always_ff @(posedge clk) begin
    settle_n <= second_n;
    active_n <= settle_n;
  end

  assign reset = !active_n;

  // clear at once, release with reset
  // The clear asserts through second_n, which the pin clears without a clock, and releases with active_n,
  // which rises two edges after second_n. Use it only to hold outputs low, never as a flop input.
  assign clear = !(second_n && active_n);

endmodule
