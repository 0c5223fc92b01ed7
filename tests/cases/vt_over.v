module vt_over (input clk, input a, output y);
  wire n1, n2, n3, n4;
  DFFHQNx1_ASAP7_75t_L \u_in.q$_DFF_P_ (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_SL _1_ (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL _2_ (.A(n2), .B(a), .Y(n3));
  BUFx4_ASAP7_75t_L _3_ (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L \u_out.q$_DFF_P_ (.CLK(clk), .D(n4), .QN(y));
endmodule
