// Logic held by tie cells and test_mode, with a reset gate one level down.
module atpg_constant_reset (rst_n,
    test_mode,
    d,
    q);
 input rst_n;
 input test_mode;
 input d;
 output q;

 wire rst_hold;

 OR2x2_ASAP7_75t_L u_rst (.A(rst_n), .B(test_mode), .Y(rst_hold));
 AND2x2_ASAP7_75t_L u_hold (.A(rst_hold), .B(d), .Y(q));
endmodule

module atpg_constant (clk_core,
    scan_en,
    test_mode,
    rst_core_n,
    in_pass,
    in_data,
    out_debug,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input rst_core_n;
 input in_pass;
 input in_data;
 output out_debug;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire tie_lo;
 wire tie_hi;
 wire blocked;
 wire mix;
 wire debug_en;
 wire clear_d;
 wire data_q;
 wire clear_q;
 wire const_q;

 // CONSTANTS
 TIELOx1_ASAP7_75t_L u_tie_lo (.L(tie_lo));
 TIEHIx1_ASAP7_75t_L u_tie_hi (.H(tie_hi));
 AND2x2_ASAP7_75t_L u_blk (.A(tie_lo), .B(in_pass), .Y(blocked));
 OR2x2_ASAP7_75t_L u_mix (.A(blocked), .B(clear_q), .Y(mix));

 // DEBUG OUTPUT
 INVx1_ASAP7_75t_L u_tmn (.A(test_mode), .Y(debug_en));
 AND2x2_ASAP7_75t_L u_dbg (.A(debug_en), .B(in_data), .Y(out_debug));

 // RESET
 atpg_constant_reset u_reset (.rst_n(rst_core_n), .test_mode(test_mode), .d(data_q), .q(clear_d));

 // CHAIN 0
 SDFHx1_ASAP7_75t_L data_reg (.CLK(clk_core), .D(in_data), .QN(data_q), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L mix_reg (.CLK(clk_core), .D(mix), .QN(scan_out[0]), .SE(scan_en), .SI(data_q));

 // CHAIN 1
 SDFHx1_ASAP7_75t_L clear_reg (.CLK(clk_core), .D(clear_d), .QN(clear_q), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L const_reg (.CLK(clk_core), .D(tie_hi), .QN(const_q), .SE(scan_en), .SI(clear_q));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk_core), .D(const_q), .Q(scan_out[1]));
endmodule
