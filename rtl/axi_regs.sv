// AXI4-Lite registers

module axi_regs (
  input  logic axi_clk,
  input  logic axi_reset,
  input  logic axi_clear,
  input  logic read_clk,
  output logic read_enable,

  // AXI4-Lite slave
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

  // core side, on the synchronous clk path
  input  logic core_active,
  input  logic [7:0][31:0] count,
  input  logic [31:0] error_info,
  input  logic [31:0] error_seq,
  output logic ingress_enable,
  output logic counter_clear,
  output logic error_clear
);

  localparam logic [31:0] IDENTITY = 32'h4454_0100;
  localparam logic [9:0] CONTROL_INDEX = 10'd1;

  // register map, in words
  function automatic logic is_mapped(input logic [9:0] index);
    return index < 10'd14 && index != 10'd3;
  endfunction

  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;
  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic write_is_control;
  logic write_mapped;
  logic [2:0] write_bits;
  logic write_strobe;
  logic [3:0] read_index;
  logic read_mapped;
  logic write_error;
  logic read_error;
  logic [31:0] read_value;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic busy;
  logic do_write;
  logic do_read;
  logic control_write;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_accept = s_axi_awvalid && awready;
  assign w_accept = s_axi_wvalid && wready;
  assign ar_accept = s_axi_arvalid && arready;

  // one request at a time, a complete write first
  assign busy = bvalid || rvalid;
  assign do_write = write_address_held && write_data_held && !busy;
  assign do_read = read_address_held && !busy && !(write_address_held && write_data_held);
  assign control_write = do_write && write_is_control && write_strobe;

  assign aw_held_next = write_address_held ? !do_write : aw_accept;
  assign w_held_next = write_data_held ? !do_write : w_accept;
  assign ar_held_next = read_address_held ? !do_read : ar_accept;

  // decode requests as they arrive
  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      write_is_control <= s_axi_awaddr[11:2] == CONTROL_INDEX;
      write_mapped <= is_mapped(s_axi_awaddr[11:2]);
    end
    if (w_accept) begin
      write_bits <= s_axi_wdata[2:0];
      write_strobe <= s_axi_wstrb[0];
    end
    if (ar_accept) begin
      read_index <= s_axi_araddr[5:2];
      read_mapped <= is_mapped(s_axi_araddr[11:2]);
    end
  end

  // handshakes, responses and CONTROL
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      ingress_enable <= 1'b1;
      counter_clear <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      write_address_held <= aw_held_next;
      write_data_held <= w_held_next;
      read_address_held <= ar_held_next;
      awready <= !aw_held_next;
      wready <= !w_held_next;
      arready <= !ar_held_next;

      if (do_write) begin
        bvalid <= 1'b1;
        write_error <= !write_mapped;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      if (do_read) begin
        rvalid <= 1'b1;
        read_error <= !read_mapped;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end

      if (control_write) begin
        ingress_enable <= write_bits[0];
      end
      counter_clear <= control_write && write_bits[1];
      error_clear <= control_write && write_bits[2];
    end
  end

  // hold the handshakes low from the fall of s_axi_aresetn
  // The clear is asynchronous, so it gates the ports only. Every flop reads the registers.
  assign s_axi_awready = awready && !axi_clear;
  assign s_axi_wready = wready && !axi_clear;
  assign s_axi_arready = arready && !axi_clear;
  assign s_axi_bvalid = bvalid && !axi_clear;
  assign s_axi_rvalid = rvalid && !axi_clear;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // read mux
  always_comb begin
    read_value = '0;
    if (read_mapped) begin
      case (read_index)
        4'd0: read_value = IDENTITY;
        4'd1: read_value = {31'd0, ingress_enable};
        4'd2: read_value = {31'd0, core_active};
        4'd12: read_value = error_info;
        4'd13: read_value = error_seq;
        default: read_value = count[3'(read_index - 4'd4)];
      endcase
    end
  end

  // read data at the edge where rvalid rises
  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  assign read_enable = do_read;

endmodule
