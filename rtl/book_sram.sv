// Book word memory

module book_sram (
  input  logic clk,
  input  logic read_request,
  input  logic [5:0] read_address,
  input  logic write_request,
  input  logic [5:0] write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // single-port macro
  fakeram7_64x256 u_ram (
    .rd_out(read_data),
    .addr_in(write_request ? write_address : read_address),
    .we_in(write_request),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read_request || write_request)
  );

  // The cadence keeps reads on even edges and write-backs on odd edges, so a
  // read and a write never meet on one edge.
  read_write_apart: assert property (@(posedge clk) !(read_request && write_request));

endmodule
