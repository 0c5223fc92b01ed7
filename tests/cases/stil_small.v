module stil_small (clk_core,
    tck,
    rst_core_n,
    data_in,
    data_out,
    scan_in,
    scan_out,
    scan_en,
    test_mode);
 input clk_core;
 input tck;
 input rst_core_n;
 input [2:0] data_in;
 output [1:0] data_out;
 input [4:0] scan_in;
 output [4:0] scan_out;
 input scan_en;
 input test_mode;

 wire n1;
 BUFx2_ASAP7_75t_R u_buffer (.A(data_in[0]),
    .Y(n1));
endmodule
