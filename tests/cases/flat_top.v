// Small top with two shard copies for the flat timing cases

module flat_case (clk,
    scan_mode,
    in_data,
    out_data,
    axi_out);
  input clk;
  input scan_mode;
  input in_data;
  output out_data;
  output axi_out;

  wire clk_root;
  wire clk_top;
  wire phase_n;
  wire axi_clk_net;
  wire axi_q_n;
  wire send_n;
  wire back0;
  wire back1;
  wire both;
  wire out_n;

  BUFx4_ASAP7_75t_R u_root (.A(clk),
    .Y(clk_root));
  BUFx2_ASAP7_75t_R u_topbuf (.A(clk_root),
    .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R r_phase (.CLK(clk_top),
    .D(phase_n),
    .QN(phase_n));
  ICGx1_ASAP7_75t_R u_axi_gate (.CLK(clk_top),
    .ENA(phase_n),
    .SE(scan_mode),
    .GCLK(axi_clk_net));
  DFFHQNx1_ASAP7_75t_R r_axi (.CLK(axi_clk_net),
    .D(in_data),
    .QN(axi_q_n));
  INVx1_ASAP7_75t_R u_axi_out (.A(axi_q_n),
    .Y(axi_out));
  DFFHQNx1_ASAP7_75t_R r_send (.CLK(clk_top),
    .D(in_data),
    .QN(send_n));
  shard u_shard0 (.clk(clk_root),
    .din(send_n),
    .dout(back0));
  shard u_shard1 (.clk(clk_root),
    .din(send_n),
    .dout(back1));
  AND2x2_ASAP7_75t_R u_and (.A(back0),
    .B(back1),
    .Y(both));
  DFFHQNx1_ASAP7_75t_R r_recv (.CLK(clk_top),
    .D(both),
    .QN(out_n));
  INVx1_ASAP7_75t_R u_out (.A(out_n),
    .Y(out_data));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
