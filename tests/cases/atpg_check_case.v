// Two chains in two clock domains. Net n1 fans out to u_xor, u_or and u_buf, so that a fault on one
// of its branches shows at one flop and a fault on its stem at three strobes.
module atpg_case (clk_core,
    clk_ring,
    scan_en,
    test_mode,
    in_a,
    in_b,
    scan_in,
    scan_out,
    out_y,
    out_z,
    out_t);
 input clk_core;
 input clk_ring;
 input scan_en;
 input test_mode;
 input in_a;
 input in_b;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output out_y;
 output out_z;
 output out_t;

 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g1_q;
 wire n1;
 wire d_f0;
 wire d_f1;
 wire d_f2;
 wire d_g1;
 wire clk_core_buf;

 // CHAIN 0
 BUFx2_ASAP7_75t_L u_clk_buf (.A(clk_core), .Y(clk_core_buf));
 SDFHx1_ASAP7_75t_L \u_ctrl.f0_reg  (.CLK(clk_core_buf), .D(d_f0), .QN(f0_q), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_ctrl.f1_reg  (.CLK(clk_core_buf), .D(d_f1), .QN(f1_q), .SE(scan_en), .SI(f0_q));
 SDFHx1_ASAP7_75t_L \u_ctrl.f2_reg  (.CLK(clk_core_buf), .D(d_f2), .QN(f2_q), .SE(scan_en), .SI(f1_q));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk_core_buf), .D(f2_q), .Q(scan_out[0]));

 // CHAIN 1
 SDFHx1_ASAP7_75t_L g0_reg (.CLK(clk_ring), .D(f2_q), .QN(g0_q), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L g1_reg (.CLK(clk_ring), .D(d_g1), .QN(g1_q), .SE(scan_en), .SI(g0_q));
 BUFx2_ASAP7_75t_L u_out_buf (.A(g1_q), .Y(scan_out[1]));

 // LOGIC
 AND2x2_ASAP7_75t_L u_and (.A(f0_q), .B(in_a), .Y(n1));
 XOR2x1_ASAP7_75t_L u_xor (.A(n1), .B(f1_q), .Y(d_f2));
 OR2x2_ASAP7_75t_L u_or (.A(n1), .B(g0_q), .Y(d_g1));
 BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(out_z));
 NAND2x1_ASAP7_75t_L u_nand (.A(g1_q), .B(in_b), .Y(d_f0));
 NOR2x1_ASAP7_75t_L u_nor (.A(f0_q), .B(f2_q), .Y(d_f1));
 INVx1_ASAP7_75t_L u_inv (.A(f2_q), .Y(out_y));
 AND2x2_ASAP7_75t_L u_test (.A(test_mode), .B(g1_q), .Y(out_t));

 // PHYSICAL
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_L FILLER_0_1 ();
endmodule
