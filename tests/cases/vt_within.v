module vt_within (input clk, input a, output y);
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_L \u_in.q$_DFF_P_ (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_L _1_ (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL _2_ (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_out.q$_DFF_P_ (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
