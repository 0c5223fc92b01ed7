module eco_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_q;
  wire b_q;
  wire d;
  wire y_n;
  DFFHQNx1_ASAP7_75t_L u_a (.CLK(clk), .D(a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_L u_b (.CLK(clk), .D(b), .QN(b_q));
  AND2x2_CASE_ONLY u_gate (.A(a_q), .B(b_q), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_r (.CLK(clk), .D(d), .QN(y_n));
  INVx1_ASAP7_75t_L u_out (.A(y_n), .Y(y));
endmodule
