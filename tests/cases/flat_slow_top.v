module flat_slow_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire crossing;

  flat_slow_part u_part0 (.clk(clk), .d(d), .q(crossing));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(crossing), .QN(q));
endmodule
