// Small shard with a cell that has no timing view

module shard (clk,
    din,
    dout);
  input clk;
  input din;
  output dout;

  wire clk_buf;
  wire q_in_n;
  wire mid;
  wire dout_n;

  BUFx6f_ASAP7_75t_R u_clkbuf (.A(clk),
    .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_buf),
    .D(din),
    .QN(q_in_n));
  INVx1_ASAP7_75t_Q u_inv (.A(q_in_n),
    .Y(mid));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_buf),
    .D(mid),
    .QN(dout_n));
  INVx1_ASAP7_75t_R u_outinv (.A(dout_n),
    .Y(dout));
  fakeram7_64x256 u_ram (.clk(clk_buf),
    .ce_in(mid),
    .we_in(mid));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
