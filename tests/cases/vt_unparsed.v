module vt_unparsed (input clk, input a, output y);
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_in.q$_DFF_P_ (.CLK(clk), .D(a), .QN(n1));
  INVx1_ASAP7_75t_L (.A(n1), .Y(y));
endmodule
