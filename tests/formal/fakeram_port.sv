// Memory model for shard miters

// The array is left out and the stored word is taken from the miter through
// a box that the proof script turns into shard ports. The read register and
// its load stay here, on the gated clock, as in sim/fakeram7_64x256.sv.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  wire [255:0] stored_word;

  ram_port u_port (
    .address(addr_in),
    .read(ce_in && !we_in),
    .write(ce_in && we_in),
    .write_data(wd_in),
    .word(stored_word)
  );

  // read into the held output
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= stored_word;
    end
  end

endmodule

(* blackbox *)
module ram_port (
  input [5:0] address,
  input read,
  input write,
  input [255:0] write_data,
  output [255:0] word
);
endmodule
