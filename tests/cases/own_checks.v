// Small netlist for the own checks

module own_checks (
  input  clk,
  input  enable,
  input  d,
  output q
);

  wire gated_clk;
  wire stage1;
  wire stage2;
  wire stage3;
  wire inverted1;
  wire inverted2;

  // SLVT clock gate, which the plan does not allow
  ICGx1_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

  // SLVT flop, which the plan does not allow
  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (.CLK(gated_clk), .D(d), .QN(stage1));

  // back-to-back flops, which need hold buffers at the fast corner
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(stage1), .QN(stage2));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(stage2), .QN(stage3));
  INVx1_ASAP7_75t_SL u_invert1 (.A(stage3), .Y(inverted1));
  INVx1_ASAP7_75t_SL u_invert2 (.A(inverted1), .Y(inverted2));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(inverted2), .QN(q));

endmodule
