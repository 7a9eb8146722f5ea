// Register array for the power name cases

module power_words (
  input  logic clk,
  input  logic [7:0] load,
  input  logic pick,
  output logic [3:0] word
);

  logic [3:0] words [2];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      words[index] <= load[4*index +: 4];
    end
  end

  assign word = words[pick];

endmodule
