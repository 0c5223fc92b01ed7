module flat_slow_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(launch));
  BUFx2_ASAP7_75t_L u_output (.A(launch), .Y(q));
endmodule
