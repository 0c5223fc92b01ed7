// Registers in a loop, one masked by an input, compared with each other and decoded to an output.
module atpg_boundary_x (clk_core,
    scan_en,
    test_mode,
    in_a,
    out_c,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input in_a;
 output out_c;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire p_n;
 wire q_n;
 wire masked;
 wire diff;

 // CHAIN 0
 SDFHx1_ASAP7_75t_L p_reg (.CLK(clk_core), .D(q_n), .QN(p_n), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L q_reg (.CLK(clk_core), .D(masked), .QN(q_n), .SE(scan_en), .SI(p_n));
 SDFHx1_ASAP7_75t_L r_reg (.CLK(clk_core), .D(diff), .QN(scan_out[0]), .SE(scan_en), .SI(q_n));

 // LOGIC
 AND2x2_ASAP7_75t_L u_mask (.A(in_a), .B(p_n), .Y(masked));
 XOR2xp5_ASAP7_75t_L u_diff (.A(p_n), .B(q_n), .Y(diff));
 NAND2xp33_ASAP7_75t_L u_flag (.A(q_n), .B(p_n), .Y(out_c));
endmodule
