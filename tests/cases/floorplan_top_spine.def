VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genil_cmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 430000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5925 BY 1592 STEP 54 270 ;
COMPONENTS 23 ;
    - u_part0 cmu_partition + FIXED ( 6000 0 ) N ;
    - u_part1 cmu_partition + FIXED ( 6000 220000 ) N ;
    - u_part2 cmu_partition + FIXED ( 190000 0 ) FN ;
    - u_part3 cmu_partition + FIXED ( 190000 220000 ) FN ;
    - u_table.g_bank_0__u_ram.u_macro fakeram7_2048x39 + FIXED ( 137000 131760 ) N ;
    - u_table.g_bank_1__u_ram.u_macro fakeram7_2048x39 + FIXED ( 163000 131760 ) FN ;
    - u_queue.u_ram.u_macro fakeram_256x128 + FIXED ( 100000 340000 ) N ;
    - top_chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 20000 ) N ;
    - top_chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 20000 ) N ;
    - top_chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 32000 ) N ;
    - top_chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 32000 ) N ;
    - top_chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 44000 ) N ;
    - top_chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 44000 ) N ;
    - top_chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 56000 ) N ;
    - top_chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 56000 ) N ;
    - top_chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 68000 ) N ;
    - top_chain4_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 68000 ) N ;
    - top_chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 80000 ) N ;
    - top_chain5_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 80000 ) N ;
    - top_chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 92000 ) N ;
    - top_chain6_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 92000 ) N ;
    - top_chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 104000 ) N ;
    - top_chain7_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 104000 ) N ;
END COMPONENTS
PINS 96 ;
    - port_evt_valid[0] + NET port_evt_valid[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 13125 ) N ;
    - port_credit[0] + NET port_credit[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 15125 ) N ;
    - port_evt_valid[1] + NET port_evt_valid[1] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 39375 ) N ;
    - port_credit[16] + NET port_credit[16] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 41375 ) N ;
    - port_evt_valid[2] + NET port_evt_valid[2] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 65625 ) N ;
    - port_credit[32] + NET port_credit[32] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 67625 ) N ;
    - port_evt_valid[3] + NET port_evt_valid[3] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 91875 ) N ;
    - port_credit[48] + NET port_credit[48] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 93875 ) N ;
    - port_evt_valid[4] + NET port_evt_valid[4] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 118125 ) N ;
    - port_credit[64] + NET port_credit[64] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 120125 ) N ;
    - port_evt_valid[5] + NET port_evt_valid[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 144375 ) N ;
    - port_credit[80] + NET port_credit[80] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 146375 ) N ;
    - port_evt_valid[6] + NET port_evt_valid[6] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 170625 ) N ;
    - port_credit[96] + NET port_credit[96] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 172625 ) N ;
    - port_evt_valid[7] + NET port_evt_valid[7] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 196875 ) N ;
    - port_credit[112] + NET port_credit[112] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 198875 ) N ;
    - port_evt_valid[8] + NET port_evt_valid[8] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 233125 ) N ;
    - port_credit[128] + NET port_credit[128] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 235125 ) N ;
    - port_evt_valid[9] + NET port_evt_valid[9] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 259375 ) N ;
    - port_credit[144] + NET port_credit[144] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 261375 ) N ;
    - port_evt_valid[10] + NET port_evt_valid[10] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 285625 ) N ;
    - port_credit[160] + NET port_credit[160] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 287625 ) N ;
    - port_evt_valid[11] + NET port_evt_valid[11] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 311875 ) N ;
    - port_credit[176] + NET port_credit[176] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 313875 ) N ;
    - port_evt_valid[12] + NET port_evt_valid[12] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 338125 ) N ;
    - port_credit[192] + NET port_credit[192] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 340125 ) N ;
    - port_evt_valid[13] + NET port_evt_valid[13] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 364375 ) N ;
    - port_credit[208] + NET port_credit[208] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 366375 ) N ;
    - port_evt_valid[14] + NET port_evt_valid[14] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 390625 ) N ;
    - port_credit[224] + NET port_credit[224] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 392625 ) N ;
    - port_evt_valid[15] + NET port_evt_valid[15] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 416875 ) N ;
    - port_credit[240] + NET port_credit[240] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 418875 ) N ;
    - port_evt_valid[16] + NET port_evt_valid[16] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 13125 ) N ;
    - port_credit[256] + NET port_credit[256] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 15125 ) N ;
    - port_evt_valid[17] + NET port_evt_valid[17] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 39375 ) N ;
    - port_credit[272] + NET port_credit[272] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 41375 ) N ;
    - port_evt_valid[18] + NET port_evt_valid[18] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 65625 ) N ;
    - port_credit[288] + NET port_credit[288] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 67625 ) N ;
    - port_evt_valid[19] + NET port_evt_valid[19] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 91875 ) N ;
    - port_credit[304] + NET port_credit[304] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 93875 ) N ;
    - port_evt_valid[20] + NET port_evt_valid[20] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 118125 ) N ;
    - port_credit[320] + NET port_credit[320] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 120125 ) N ;
    - port_evt_valid[21] + NET port_evt_valid[21] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 144375 ) N ;
    - port_credit[336] + NET port_credit[336] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 146375 ) N ;
    - port_evt_valid[22] + NET port_evt_valid[22] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 170625 ) N ;
    - port_credit[352] + NET port_credit[352] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 172625 ) N ;
    - port_evt_valid[23] + NET port_evt_valid[23] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 196875 ) N ;
    - port_credit[368] + NET port_credit[368] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 198875 ) N ;
    - port_evt_valid[24] + NET port_evt_valid[24] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 233125 ) N ;
    - port_credit[384] + NET port_credit[384] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 235125 ) N ;
    - port_evt_valid[25] + NET port_evt_valid[25] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 259375 ) N ;
    - port_credit[400] + NET port_credit[400] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 261375 ) N ;
    - port_evt_valid[26] + NET port_evt_valid[26] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 285625 ) N ;
    - port_credit[416] + NET port_credit[416] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 287625 ) N ;
    - port_evt_valid[27] + NET port_evt_valid[27] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 311875 ) N ;
    - port_credit[432] + NET port_credit[432] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 313875 ) N ;
    - port_evt_valid[28] + NET port_evt_valid[28] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 338125 ) N ;
    - port_credit[448] + NET port_credit[448] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 340125 ) N ;
    - port_evt_valid[29] + NET port_evt_valid[29] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 364375 ) N ;
    - port_credit[464] + NET port_credit[464] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 366375 ) N ;
    - port_evt_valid[30] + NET port_evt_valid[30] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 390625 ) N ;
    - port_credit[480] + NET port_credit[480] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 392625 ) N ;
    - port_evt_valid[31] + NET port_evt_valid[31] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 416875 ) N ;
    - port_credit[496] + NET port_credit[496] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 320000 418875 ) N ;
    - thr_valid + NET thr_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 140000 430000 ) N ;
    - thr_ready + NET thr_ready + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 144000 430000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 148000 430000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 152000 430000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 156000 430000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 160000 430000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 164000 430000 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 168000 430000 ) N ;
    - tap_tms + NET tap_tms + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 132000 0 ) N ;
    - tap_tdi + NET tap_tdi + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 134000 0 ) N ;
    - tap_tdo + NET tap_tdo + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 136000 0 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 138000 0 ) N ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 140000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 142000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 144000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 146000 0 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 148000 0 ) N ;
    - scan_in[65] + NET scan_in[65] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 150000 0 ) N ;
    - scan_in[66] + NET scan_in[66] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 152000 0 ) N ;
    - scan_in[67] + NET scan_in[67] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 154000 0 ) N ;
    - scan_in[68] + NET scan_in[68] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 156000 0 ) N ;
    - scan_in[69] + NET scan_in[69] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 158000 0 ) N ;
    - scan_in[70] + NET scan_in[70] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 160000 0 ) N ;
    - scan_in[71] + NET scan_in[71] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 162000 0 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 164000 0 ) N ;
    - scan_out[65] + NET scan_out[65] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 166000 0 ) N ;
    - scan_out[66] + NET scan_out[66] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 168000 0 ) N ;
    - scan_out[67] + NET scan_out[67] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 170000 0 ) N ;
    - scan_out[68] + NET scan_out[68] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 172000 0 ) N ;
    - scan_out[69] + NET scan_out[69] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 174000 0 ) N ;
    - scan_out[70] + NET scan_out[70] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 176000 0 ) N ;
    - scan_out[71] + NET scan_out[71] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 178000 0 ) N ;
END PINS
BLOCKAGES 44 ;
    - LAYER M6 RECT ( 6000 6776 ) ( 130000 13112 ) ;
    - LAYER M6 RECT ( 6000 25784 ) ( 130000 32120 ) ;
    - LAYER M6 RECT ( 6000 44792 ) ( 130000 51128 ) ;
    - LAYER M6 RECT ( 6000 63800 ) ( 130000 70136 ) ;
    - LAYER M6 RECT ( 6000 82808 ) ( 130000 89144 ) ;
    - LAYER M6 RECT ( 6000 101816 ) ( 130000 108152 ) ;
    - LAYER M6 RECT ( 6000 120824 ) ( 130000 127160 ) ;
    - LAYER M6 RECT ( 6000 139832 ) ( 130000 146168 ) ;
    - LAYER M6 RECT ( 6000 158840 ) ( 130000 165176 ) ;
    - LAYER M6 RECT ( 6000 177848 ) ( 130000 184184 ) ;
    - LAYER M6 RECT ( 6000 196856 ) ( 130000 203192 ) ;
    - LAYER M6 RECT ( 6000 226776 ) ( 130000 233112 ) ;
    - LAYER M6 RECT ( 6000 245784 ) ( 130000 252120 ) ;
    - LAYER M6 RECT ( 6000 264792 ) ( 130000 271128 ) ;
    - LAYER M6 RECT ( 6000 283800 ) ( 130000 290136 ) ;
    - LAYER M6 RECT ( 6000 302808 ) ( 130000 309144 ) ;
    - LAYER M6 RECT ( 6000 321816 ) ( 130000 328152 ) ;
    - LAYER M6 RECT ( 6000 340824 ) ( 130000 347160 ) ;
    - LAYER M6 RECT ( 6000 359832 ) ( 130000 366168 ) ;
    - LAYER M6 RECT ( 6000 378840 ) ( 130000 385176 ) ;
    - LAYER M6 RECT ( 6000 397848 ) ( 130000 404184 ) ;
    - LAYER M6 RECT ( 6000 416856 ) ( 130000 423192 ) ;
    - LAYER M6 RECT ( 190000 6776 ) ( 314000 13112 ) ;
    - LAYER M6 RECT ( 190000 25784 ) ( 314000 32120 ) ;
    - LAYER M6 RECT ( 190000 44792 ) ( 314000 51128 ) ;
    - LAYER M6 RECT ( 190000 63800 ) ( 314000 70136 ) ;
    - LAYER M6 RECT ( 190000 82808 ) ( 314000 89144 ) ;
    - LAYER M6 RECT ( 190000 101816 ) ( 314000 108152 ) ;
    - LAYER M6 RECT ( 190000 120824 ) ( 314000 127160 ) ;
    - LAYER M6 RECT ( 190000 139832 ) ( 314000 146168 ) ;
    - LAYER M6 RECT ( 190000 158840 ) ( 314000 165176 ) ;
    - LAYER M6 RECT ( 190000 177848 ) ( 314000 184184 ) ;
    - LAYER M6 RECT ( 190000 196856 ) ( 314000 203192 ) ;
    - LAYER M6 RECT ( 190000 226776 ) ( 314000 233112 ) ;
    - LAYER M6 RECT ( 190000 245784 ) ( 314000 252120 ) ;
    - LAYER M6 RECT ( 190000 264792 ) ( 314000 271128 ) ;
    - LAYER M6 RECT ( 190000 283800 ) ( 314000 290136 ) ;
    - LAYER M6 RECT ( 190000 302808 ) ( 314000 309144 ) ;
    - LAYER M6 RECT ( 190000 321816 ) ( 314000 328152 ) ;
    - LAYER M6 RECT ( 190000 340824 ) ( 314000 347160 ) ;
    - LAYER M6 RECT ( 190000 359832 ) ( 314000 366168 ) ;
    - LAYER M6 RECT ( 190000 378840 ) ( 314000 385176 ) ;
    - LAYER M6 RECT ( 190000 397848 ) ( 314000 404184 ) ;
    - LAYER M6 RECT ( 190000 416856 ) ( 314000 423192 ) ;
END BLOCKAGES
NETS 25 ;
    - top_chain0_top_chain0_flop0 ( PIN scan_in[64] ) ( top_chain0_flop0 SI ) + USE SIGNAL ;
    - top_chain0_top_chain0_flop1 ( top_chain0_flop0 QN ) ( top_chain0_flop1 SI ) + USE SIGNAL ;
    - top_chain0_out ( top_chain0_flop1 QN ) ( PIN scan_out[64] ) + USE SIGNAL ;
    - top_chain1_top_chain1_flop0 ( PIN scan_in[65] ) ( top_chain1_flop0 SI ) + USE SIGNAL ;
    - top_chain1_top_chain1_flop1 ( top_chain1_flop0 QN ) ( top_chain1_flop1 SI ) + USE SIGNAL ;
    - top_chain1_out ( top_chain1_flop1 QN ) ( PIN scan_out[65] ) + USE SIGNAL ;
    - top_chain2_top_chain2_flop0 ( PIN scan_in[66] ) ( top_chain2_flop0 SI ) + USE SIGNAL ;
    - top_chain2_top_chain2_flop1 ( top_chain2_flop0 QN ) ( top_chain2_flop1 SI ) + USE SIGNAL ;
    - top_chain2_out ( top_chain2_flop1 QN ) ( PIN scan_out[66] ) + USE SIGNAL ;
    - top_chain3_top_chain3_flop0 ( PIN scan_in[67] ) ( top_chain3_flop0 SI ) + USE SIGNAL ;
    - top_chain3_top_chain3_flop1 ( top_chain3_flop0 QN ) ( top_chain3_flop1 SI ) + USE SIGNAL ;
    - top_chain3_out ( top_chain3_flop1 QN ) ( PIN scan_out[67] ) + USE SIGNAL ;
    - top_chain4_top_chain4_flop0 ( PIN scan_in[68] ) ( top_chain4_flop0 SI ) + USE SIGNAL ;
    - top_chain4_top_chain4_flop1 ( top_chain4_flop0 QN ) ( top_chain4_flop1 SI ) + USE SIGNAL ;
    - top_chain4_out ( top_chain4_flop1 QN ) ( PIN scan_out[68] ) + USE SIGNAL ;
    - top_chain5_top_chain5_flop0 ( PIN scan_in[69] ) ( top_chain5_flop0 SI ) + USE SIGNAL ;
    - top_chain5_top_chain5_flop1 ( top_chain5_flop0 QN ) ( top_chain5_flop1 SI ) + USE SIGNAL ;
    - top_chain5_out ( top_chain5_flop1 QN ) ( PIN scan_out[69] ) + USE SIGNAL ;
    - top_chain6_top_chain6_flop0 ( PIN scan_in[70] ) ( top_chain6_flop0 SI ) + USE SIGNAL ;
    - top_chain6_top_chain6_flop1 ( top_chain6_flop0 QN ) ( top_chain6_flop1 SI ) + USE SIGNAL ;
    - top_chain6_out ( top_chain6_flop1 QN ) ( PIN scan_out[70] ) + USE SIGNAL ;
    - top_chain7_top_chain7_flop0 ( PIN scan_in[71] ) ( top_chain7_flop0 SI ) + USE SIGNAL ;
    - top_chain7_top_chain7_flop1 ( top_chain7_flop0 QN ) ( top_chain7_flop1 SI ) + USE SIGNAL ;
    - top_chain7_out ( top_chain7_flop1 QN ) ( PIN scan_out[71] ) + USE SIGNAL ;
    - part0_scan ( PIN scan_in[0] ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
