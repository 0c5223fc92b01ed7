// Memory read data into two registers, one direct and one through an AND with a register.
module atpg_macro (clk_core,
    scan_en,
    test_mode,
    in_row,
    in_col,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input in_row;
 input in_col;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire data_lo;
 wire data_hi;
 wire addr_0;
 wire rd_0;
 wire rd_1;
 wire rd_2;
 wire rd_3;
 wire rd_4;
 wire rd_5;
 wire rd_6;
 wire rd_7;
 wire rd_8;
 wire rd_9;
 wire rd_10;
 wire rd_11;
 wire rd_12;
 wire rd_13;
 wire rd_14;
 wire rd_15;
 wire rd_16;
 wire rd_17;
 wire rd_18;
 wire rd_19;
 wire rd_20;
 wire read_buf;
 wire gated;
 wire row_q;
 wire read_q;

 // MEMORY
 // Only the lowest address bit and two read bits are used. The other inputs are tied and the
 // other read bits drive nothing.
 TIELOx1_ASAP7_75t_L u_tie_lo (.L(data_lo));
 TIEHIx1_ASAP7_75t_L u_tie_hi (.H(data_hi));
 NAND2xp33_ASAP7_75t_L u_addr (.A(in_row), .B(in_col), .Y(addr_0));
 fakeram7_64x21 u_ram (.rd_out({rd_20,
    rd_19,
    rd_18,
    rd_17,
    rd_16,
    rd_15,
    rd_14,
    rd_13,
    rd_12,
    rd_11,
    rd_10,
    rd_9,
    rd_8,
    rd_7,
    rd_6,
    rd_5,
    rd_4,
    rd_3,
    rd_2,
    rd_1,
    rd_0}),
    .wd_in({data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo}),
    .addr_in({data_lo,
    data_lo,
    data_lo,
    data_lo,
    data_lo,
    addr_0}),
    .we_in(data_lo),
    .ce_in(data_hi),
    .clk(clk_core));

 // READ PATH
 BUFx2_ASAP7_75t_L u_rbuf (.A(rd_0), .Y(read_buf));
 AND2x2_ASAP7_75t_L u_gate (.A(rd_1), .B(row_q), .Y(gated));

 // CHAIN 0
 SDFHx1_ASAP7_75t_L row_reg (.CLK(clk_core), .D(in_col), .QN(row_q), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L read_reg (.CLK(clk_core), .D(read_buf), .QN(read_q), .SE(scan_en), .SI(row_q));
 SDFHx1_ASAP7_75t_L gate_reg (.CLK(clk_core), .D(gated), .QN(scan_out[0]), .SE(scan_en), .SI(read_q));
endmodule
