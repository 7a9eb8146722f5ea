// Clock gate enable with a late input

// A gate's enable is early || late && mask. The late input is a port with
// little of the cycle left, and the gate sits near the clock root, where the
// clock arrives ahead of the registers. The unit is kept whole through
// mapping, so the late input passes this one gate and nothing else in front
// of the gate. Without MASKED the mask is not used.
module enable_join #(
  parameter bit MASKED = 1'b0
) (
  input  logic early,
  input  logic late,
  input  logic mask,
  output logic enable
);

  if (MASKED) begin : g_masked
    assign enable = early || (late && mask);
  end else begin : g_plain
    assign enable = early || late;
  end

endmodule
