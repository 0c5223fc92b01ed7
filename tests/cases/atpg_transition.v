// AND of two registers into a third, with a bypass input and an output decoded from one register.
module atpg_transition (clk_core,
    scan_en,
    test_mode,
    in_a,
    in_b,
    in_bypass,
    out_b,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input in_a;
 input in_b;
 input in_bypass;
 output out_b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire a_n;
 wire b_n;
 wire both;
 wire bypass;
 wire either;
 wire either_n;

 // CHAIN 0
 SDFHx1_ASAP7_75t_L a_reg (.CLK(clk_core), .D(in_a), .QN(a_n), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L b_reg (.CLK(clk_core), .D(in_b), .QN(b_n), .SE(scan_en), .SI(a_n));
 SDFHx1_ASAP7_75t_L either_reg (.CLK(clk_core), .D(either), .QN(either_n), .SE(scan_en), .SI(b_n));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk_core), .D(either_n), .Q(scan_out[0]));

 // LOGIC
 AND2x2_ASAP7_75t_L u_and (.A(a_n), .B(b_n), .Y(both));
 BUFx2_ASAP7_75t_L u_bypass (.A(in_bypass), .Y(bypass));
 OR2x2_ASAP7_75t_L u_or (.A(both), .B(bypass), .Y(either));
 INVx1_ASAP7_75t_L u_out (.A(b_n), .Y(out_b));
endmodule
