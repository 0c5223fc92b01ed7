// Select of two values whose consensus term is redundant, beside a decoded output and a spare inverter.
module atpg_redundant (clk_core,
    scan_en,
    test_mode,
    in_low,
    in_next,
    out_parity,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input in_low;
 input in_next;
 output out_parity;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire sel;
 wire high;
 wire sel_n;
 wire pick_high;
 wire pick_low;
 wire consensus;
 wire picked;
 wire picked_q;
 wire spare;

 // CHAIN 0
 SDFHx1_ASAP7_75t_L sel_reg (.CLK(clk_core), .D(in_next), .QN(sel), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L high_reg (.CLK(clk_core), .D(in_low), .QN(high), .SE(scan_en), .SI(sel));
 SDFHx1_ASAP7_75t_L pick_reg (.CLK(clk_core), .D(picked), .QN(picked_q), .SE(scan_en), .SI(high));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk_core), .D(picked_q), .Q(scan_out[0]));

 // SELECT
 INVx1_ASAP7_75t_L u_inv (.A(sel), .Y(sel_n));
 AND2x2_ASAP7_75t_L u_t1 (.A(sel), .B(high), .Y(pick_high));
 AND2x2_ASAP7_75t_L u_t2 (.A(sel_n), .B(in_low), .Y(pick_low));
 AND2x2_ASAP7_75t_L u_t3 (.A(high), .B(in_low), .Y(consensus));
 OR3x1_ASAP7_75t_L u_or (.A(pick_high), .B(pick_low), .C(consensus), .Y(picked));

 // OUTPUT AND SPARE
 XOR2xp5_ASAP7_75t_L u_out (.A(high), .B(in_next), .Y(out_parity));
 INVx1_ASAP7_75t_L u_spare (.A(pick_high), .Y(spare));
endmodule
