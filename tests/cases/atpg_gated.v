// Two-stage register behind a clock gate whose enable comes from a register on the free clock.
module atpg_gated (clk_core,
    scan_en,
    test_mode,
    in_enable,
    in_stop,
    in_data,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input in_enable;
 input in_stop;
 input in_data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire chain_in;
 wire chain_out;
 wire clk_buf;
 wire clk_gated;
 wire enable_n;
 wire stage_en;
 wire \stage_n[0] ;
 wire \stage_n[1] ;

 // CLOCKS
 BUFx2_ASAP7_75t_L u_clk_buf (.A(clk_core), .Y(clk_buf));
 NOR2xp33_ASAP7_75t_L u_enable (.A(enable_n), .B(in_stop), .Y(stage_en));
 ICGx1_ASAP7_75t_L u_icg (.CLK(clk_buf), .ENA(stage_en), .SE(scan_en), .GCLK(clk_gated));

 // CHAIN 0
 // The second stage's data input and scan input are the same net.
 BUFx2_ASAP7_75t_L u_scan_in_buf (.A(scan_in[0]), .Y(chain_in));
 SDFHx1_ASAP7_75t_L enable_reg (.CLK(clk_buf), .D(in_enable), .QN(enable_n), .SE(scan_en), .SI(chain_in));
 SDFHx1_ASAP7_75t_L \stage[0]$_DFFE_PP_  (.CLK(clk_gated), .D(in_data), .QN(\stage_n[0] ), .SE(scan_en),
    .SI(enable_n));
 SDFHx1_ASAP7_75t_L \stage[1]$_DFFE_PP_  (.CLK(clk_gated), .D(\stage_n[0] ), .QN(\stage_n[1] ), .SE(scan_en),
    .SI(\stage_n[0] ));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk_core), .D(\stage_n[1] ), .Q(chain_out));
 BUFx2_ASAP7_75t_L u_scan_out_buf (.A(chain_out), .Y(scan_out[0]));
endmodule
