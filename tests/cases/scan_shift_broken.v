// Five chains, of which 2 to 4 are broken. Chain 2 skips its third flop, chain 3 lacks the
// inverter that its single flop needs, and chain 4 has a scan input left open.
module scan_case (clk_core,
    tck,
    rst_core_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input tck;
 input rst_core_n;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire c0_1;
 wire c0_2;
 wire c1_1;
 wire c1_2;
 wire c1_3;
 wire c2_1;
 wire c2_2;
 wire c2_3;
 wire c2_4;
 wire c4_1;
 wire c4_2;
 wire open_net;

 // CHAIN 0
 SDFHx1_ASAP7_75t_L c0_f1 (.CLK(clk_core), .D(rst_core_n), .QN(c0_1), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L c0_f2 (.CLK(clk_core), .D(c0_1), .QN(c0_2), .SE(scan_en), .SI(c0_1));
 DLLx1_ASAP7_75t_L c0_lockup (.CLK(clk_core), .D(c0_2), .Q(scan_out[0]));

 // CHAIN 1
 // A falling-edge flop leads, as the test port's output flop does at the top.
 SDFLx1_ASAP7_75t_L c1_f1 (.CLK(tck), .D(c0_2), .QN(c1_1), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L c1_f2 (.CLK(tck), .D(c1_1), .QN(c1_2), .SE(scan_en), .SI(c1_1));
 SDFHx1_ASAP7_75t_L c1_f3 (.CLK(tck), .D(c1_2), .QN(c1_3), .SE(scan_en), .SI(c1_2));
 INVx1_ASAP7_75t_L c1_end (.A(c1_3), .Y(scan_out[1]));

 // CHAIN 2
 SDFHx1_ASAP7_75t_L c2_f1 (.CLK(clk_core), .D(c1_3), .QN(c2_1), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L c2_f2 (.CLK(clk_core), .D(c2_1), .QN(c2_2), .SE(scan_en), .SI(c2_1));
 SDFHx1_ASAP7_75t_L c2_f3 (.CLK(clk_core), .D(c2_2), .QN(c2_3), .SE(scan_en), .SI(c2_2));
 SDFHx1_ASAP7_75t_L c2_f4 (.CLK(clk_core), .D(c2_3), .QN(c2_4), .SE(scan_en), .SI(c2_2));
 DLLx1_ASAP7_75t_L c2_lockup (.CLK(clk_core), .D(c2_4), .Q(scan_out[2]));

 // CHAIN 3
 SDFHx1_ASAP7_75t_L c3_f1 (.CLK(clk_core), .D(c2_4), .QN(scan_out[3]), .SE(scan_en), .SI(scan_in[3]));

 // CHAIN 4
 SDFHx1_ASAP7_75t_L c4_f1 (.CLK(clk_core), .D(c2_4), .QN(c4_1), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L c4_f2 (.CLK(clk_core), .D(c4_1), .QN(c4_2), .SE(scan_en), .SI(open_net));
 DLLx1_ASAP7_75t_L c4_lockup (.CLK(clk_core), .D(c4_2), .Q(scan_out[4]));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
