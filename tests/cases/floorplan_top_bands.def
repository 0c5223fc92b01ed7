VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genil_cmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 430000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5925 BY 1592 STEP 54 270 ;
COMPONENTS 24 ;
    - u_part0 cmu_partition + FIXED ( 6000 0 ) N ;
    - u_part1 cmu_partition + FIXED ( 6000 220000 ) N ;
    - u_part2 cmu_partition + FIXED ( 190000 0 ) FN ;
    - u_part3 cmu_partition + FIXED ( 190000 220000 ) FN ;
    - u_table.g_bank_0__u_ram.u_macro fakeram7_2048x39 + FIXED ( 137000 131760 ) N ;
    - u_table.g_bank_1__u_ram.u_macro fakeram7_2048x39 + FIXED ( 163000 131760 ) FN ;
    - u_queue.u_ram.u_macro fakeram_256x128 + FIXED ( 151000 340000 ) N ;
    - top_chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 20000 ) N ;
    - top_chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 20000 ) N ;
    - top_chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 32000 ) N ;
    - top_chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 32000 ) N ;
    - top_chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 44000 ) N ;
    - top_chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 44000 ) N ;
    - top_chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 56000 ) N ;
    - top_chain3_flop1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 143000 56000 ) N ;
    - top_chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 68000 ) N ;
    - top_chain4_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 68000 ) N ;
    - top_chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 80000 ) N ;
    - top_chain5_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 80000 ) N ;
    - top_chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 92000 ) N ;
    - top_chain6_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 92000 ) N ;
    - top_chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 104000 ) N ;
    - top_chain7_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 143000 104000 ) N ;
    - scan_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 148000 56000 ) N ;
END COMPONENTS
PINS 225 ;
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
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 130200 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 130600 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 131000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 131400 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 131800 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 132200 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 132600 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 133000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 133400 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 133800 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 134200 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 134600 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 135000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 135400 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 135800 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 136200 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 136600 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 137000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 137400 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 137800 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 138200 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 138600 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 139000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 139400 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 139800 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 140200 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 140600 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 141000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 141400 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 141800 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 142200 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 142600 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 143000 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 143400 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 143800 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 144200 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 144600 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 145000 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 145400 0 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 145800 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 146200 0 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 146600 0 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 147000 0 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 147400 0 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 147800 0 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 148200 0 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 148600 0 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 149000 0 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 149400 0 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 149800 0 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 150200 0 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 150600 0 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 151000 0 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 151400 0 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 151800 0 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 152200 0 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 152600 0 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 153000 0 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 153400 0 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 153800 0 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 154200 0 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 154600 0 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 155000 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 155400 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 155800 0 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 156200 0 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 156600 0 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 157000 0 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 157400 0 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 157800 0 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 158200 0 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 158600 0 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 159000 0 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 159400 0 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 159800 0 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 160200 0 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 160600 0 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 161000 0 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 161400 0 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 161800 0 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 162200 0 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 162600 0 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 163000 0 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 163400 0 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 163800 0 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 164200 0 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 164600 0 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 165000 0 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 165400 0 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 165800 0 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 166200 0 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 166600 0 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 167000 0 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 167400 0 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 167800 0 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 168200 0 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 168600 0 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 169000 0 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 169400 0 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 169800 0 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 170200 0 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 170600 0 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 171000 0 ) N ;
    - scan_in[52] + NET scan_in[52] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 171400 0 ) N ;
    - scan_out[52] + NET scan_out[52] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 171800 0 ) N ;
    - scan_in[53] + NET scan_in[53] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 172200 0 ) N ;
    - scan_out[53] + NET scan_out[53] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 172600 0 ) N ;
    - scan_in[54] + NET scan_in[54] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 173000 0 ) N ;
    - scan_out[54] + NET scan_out[54] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 173400 0 ) N ;
    - scan_in[55] + NET scan_in[55] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 173800 0 ) N ;
    - scan_out[55] + NET scan_out[55] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 174200 0 ) N ;
    - scan_in[56] + NET scan_in[56] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 174600 0 ) N ;
    - scan_out[56] + NET scan_out[56] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 175000 0 ) N ;
    - scan_in[57] + NET scan_in[57] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 175400 0 ) N ;
    - scan_out[57] + NET scan_out[57] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 175800 0 ) N ;
    - scan_in[58] + NET scan_in[58] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 176200 0 ) N ;
    - scan_out[58] + NET scan_out[58] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 176600 0 ) N ;
    - scan_in[59] + NET scan_in[59] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 177000 0 ) N ;
    - scan_out[59] + NET scan_out[59] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 177400 0 ) N ;
    - scan_in[60] + NET scan_in[60] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 177800 0 ) N ;
    - scan_out[60] + NET scan_out[60] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 178200 0 ) N ;
    - scan_in[61] + NET scan_in[61] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 178600 0 ) N ;
    - scan_out[61] + NET scan_out[61] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 179000 0 ) N ;
    - scan_in[62] + NET scan_in[62] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 179400 0 ) N ;
    - scan_out[62] + NET scan_out[62] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 179800 0 ) N ;
    - scan_in[63] + NET scan_in[63] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 180200 0 ) N ;
    - scan_out[63] + NET scan_out[63] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 180600 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + PORT + LAYER M9 ( -800 -150000 ) ( 800 150000 ) + FIXED ( 37500 215000 ) N
        + PORT + LAYER M8 ( -20 -800 ) ( 20 800 ) + FIXED ( 20 137500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + PORT + LAYER M9 ( -800 -150000 ) ( 800 150000 ) + FIXED ( 62500 215000 ) N
        + PORT + LAYER M8 ( -20 -800 ) ( 20 800 ) + FIXED ( 20 162500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 37500 65000 ) ( 37500 365000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 137500 ) ( 320000 137500 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 62500 65000 ) ( 62500 365000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 162500 ) ( 320000 162500 ) ;
END SPECIALNETS
NETS 153 ;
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
    - top_chain3_top_chain3_flop1 ( top_chain3_flop0 QN ) ( scan_mux_0 B1 ) + USE SIGNAL ;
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
    - part_scan_out_0 ( u_part0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - part_scan_in_1 ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - part_scan_out_1 ( u_part0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - part_scan_in_2 ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - part_scan_out_2 ( u_part0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - part_scan_in_3 ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - part_scan_out_3 ( u_part0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - part_scan_in_4 ( PIN scan_in[4] ) ( u_part0 scan_in[4] ) + USE SIGNAL ;
    - part_scan_out_4 ( u_part0 scan_out[4] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - part_scan_in_5 ( PIN scan_in[5] ) ( u_part0 scan_in[5] ) + USE SIGNAL ;
    - part_scan_out_5 ( u_part0 scan_out[5] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - part_scan_in_6 ( PIN scan_in[6] ) ( u_part0 scan_in[6] ) + USE SIGNAL ;
    - part_scan_out_6 ( u_part0 scan_out[6] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - part_scan_in_7 ( PIN scan_in[7] ) ( u_part0 scan_in[7] ) + USE SIGNAL ;
    - part_scan_out_7 ( u_part0 scan_out[7] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - part_scan_in_8 ( PIN scan_in[8] ) ( u_part0 scan_in[8] ) + USE SIGNAL ;
    - part_scan_out_8 ( u_part0 scan_out[8] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - part_scan_in_9 ( PIN scan_in[9] ) ( u_part0 scan_in[9] ) + USE SIGNAL ;
    - part_scan_out_9 ( u_part0 scan_out[9] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - part_scan_in_10 ( PIN scan_in[10] ) ( u_part0 scan_in[10] ) + USE SIGNAL ;
    - part_scan_out_10 ( u_part0 scan_out[10] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - part_scan_in_11 ( PIN scan_in[11] ) ( u_part0 scan_in[11] ) + USE SIGNAL ;
    - part_scan_out_11 ( u_part0 scan_out[11] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - part_scan_in_12 ( PIN scan_in[12] ) ( u_part0 scan_in[12] ) + USE SIGNAL ;
    - part_scan_out_12 ( u_part0 scan_out[12] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - part_scan_in_13 ( PIN scan_in[13] ) ( u_part0 scan_in[13] ) + USE SIGNAL ;
    - part_scan_out_13 ( u_part0 scan_out[13] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - part_scan_in_14 ( PIN scan_in[14] ) ( u_part0 scan_in[14] ) + USE SIGNAL ;
    - part_scan_out_14 ( u_part0 scan_out[14] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - part_scan_in_15 ( PIN scan_in[15] ) ( u_part0 scan_in[15] ) + USE SIGNAL ;
    - part_scan_out_15 ( u_part0 scan_out[15] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - part_scan_in_16 ( PIN scan_in[16] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - part_scan_out_16 ( u_part1 scan_out[0] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - part_scan_in_17 ( PIN scan_in[17] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - part_scan_out_17 ( u_part1 scan_out[1] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - part_scan_in_18 ( PIN scan_in[18] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - part_scan_out_18 ( u_part1 scan_out[2] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - part_scan_in_19 ( PIN scan_in[19] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - part_scan_out_19 ( u_part1 scan_out[3] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - part_scan_in_20 ( PIN scan_in[20] ) ( u_part1 scan_in[4] ) + USE SIGNAL ;
    - part_scan_out_20 ( u_part1 scan_out[4] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - part_scan_in_21 ( PIN scan_in[21] ) ( u_part1 scan_in[5] ) + USE SIGNAL ;
    - part_scan_out_21 ( u_part1 scan_out[5] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - part_scan_in_22 ( PIN scan_in[22] ) ( u_part1 scan_in[6] ) + USE SIGNAL ;
    - part_scan_out_22 ( u_part1 scan_out[6] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - part_scan_in_23 ( PIN scan_in[23] ) ( u_part1 scan_in[7] ) + USE SIGNAL ;
    - part_scan_out_23 ( u_part1 scan_out[7] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - part_scan_in_24 ( PIN scan_in[24] ) ( u_part1 scan_in[8] ) + USE SIGNAL ;
    - part_scan_out_24 ( u_part1 scan_out[8] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - part_scan_in_25 ( PIN scan_in[25] ) ( u_part1 scan_in[9] ) + USE SIGNAL ;
    - part_scan_out_25 ( u_part1 scan_out[9] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - part_scan_in_26 ( PIN scan_in[26] ) ( u_part1 scan_in[10] ) + USE SIGNAL ;
    - part_scan_out_26 ( u_part1 scan_out[10] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - part_scan_in_27 ( PIN scan_in[27] ) ( u_part1 scan_in[11] ) + USE SIGNAL ;
    - part_scan_out_27 ( u_part1 scan_out[11] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - part_scan_in_28 ( PIN scan_in[28] ) ( u_part1 scan_in[12] ) + USE SIGNAL ;
    - part_scan_out_28 ( u_part1 scan_out[12] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - part_scan_in_29 ( PIN scan_in[29] ) ( u_part1 scan_in[13] ) + USE SIGNAL ;
    - part_scan_out_29 ( u_part1 scan_out[13] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - part_scan_in_30 ( PIN scan_in[30] ) ( u_part1 scan_in[14] ) + USE SIGNAL ;
    - part_scan_out_30 ( u_part1 scan_out[14] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - part_scan_in_31 ( PIN scan_in[31] ) ( u_part1 scan_in[15] ) + USE SIGNAL ;
    - part_scan_out_31 ( u_part1 scan_out[15] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - part_scan_in_32 ( PIN scan_in[32] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - part_scan_out_32 ( u_part2 scan_out[0] ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - part_scan_in_33 ( PIN scan_in[33] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - part_scan_out_33 ( u_part2 scan_out[1] ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - part_scan_in_34 ( PIN scan_in[34] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - part_scan_out_34 ( u_part2 scan_out[2] ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - part_scan_in_35 ( PIN scan_in[35] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - part_scan_out_35 ( u_part2 scan_out[3] ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - part_scan_in_36 ( PIN scan_in[36] ) ( u_part2 scan_in[4] ) + USE SIGNAL ;
    - part_scan_out_36 ( u_part2 scan_out[4] ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - part_scan_in_37 ( PIN scan_in[37] ) ( u_part2 scan_in[5] ) + USE SIGNAL ;
    - part_scan_out_37 ( u_part2 scan_out[5] ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - part_scan_in_38 ( PIN scan_in[38] ) ( u_part2 scan_in[6] ) + USE SIGNAL ;
    - part_scan_out_38 ( u_part2 scan_out[6] ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - part_scan_in_39 ( PIN scan_in[39] ) ( u_part2 scan_in[7] ) + USE SIGNAL ;
    - part_scan_out_39 ( u_part2 scan_out[7] ) ( PIN scan_out[39] ) + USE SIGNAL ;
    - part_scan_in_40 ( PIN scan_in[40] ) ( u_part2 scan_in[8] ) + USE SIGNAL ;
    - part_scan_out_40 ( u_part2 scan_out[8] ) ( PIN scan_out[40] ) + USE SIGNAL ;
    - part_scan_in_41 ( PIN scan_in[41] ) ( u_part2 scan_in[9] ) + USE SIGNAL ;
    - part_scan_out_41 ( u_part2 scan_out[9] ) ( PIN scan_out[41] ) + USE SIGNAL ;
    - part_scan_in_42 ( PIN scan_in[42] ) ( u_part2 scan_in[10] ) + USE SIGNAL ;
    - part_scan_out_42 ( u_part2 scan_out[10] ) ( PIN scan_out[42] ) + USE SIGNAL ;
    - part_scan_in_43 ( PIN scan_in[43] ) ( u_part2 scan_in[11] ) + USE SIGNAL ;
    - part_scan_out_43 ( u_part2 scan_out[11] ) ( PIN scan_out[43] ) + USE SIGNAL ;
    - part_scan_in_44 ( PIN scan_in[44] ) ( u_part2 scan_in[12] ) + USE SIGNAL ;
    - part_scan_out_44 ( u_part2 scan_out[12] ) ( PIN scan_out[44] ) + USE SIGNAL ;
    - part_scan_in_45 ( PIN scan_in[45] ) ( u_part2 scan_in[13] ) + USE SIGNAL ;
    - part_scan_out_45 ( u_part2 scan_out[13] ) ( PIN scan_out[45] ) + USE SIGNAL ;
    - part_scan_in_46 ( PIN scan_in[46] ) ( u_part2 scan_in[14] ) + USE SIGNAL ;
    - part_scan_out_46 ( u_part2 scan_out[14] ) ( PIN scan_out[46] ) + USE SIGNAL ;
    - part_scan_in_47 ( PIN scan_in[47] ) ( u_part2 scan_in[15] ) + USE SIGNAL ;
    - part_scan_out_47 ( u_part2 scan_out[15] ) ( PIN scan_out[47] ) + USE SIGNAL ;
    - part_scan_in_48 ( PIN scan_in[48] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - part_scan_out_48 ( u_part3 scan_out[0] ) ( PIN scan_out[48] ) + USE SIGNAL ;
    - part_scan_in_49 ( PIN scan_in[49] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - part_scan_out_49 ( u_part3 scan_out[1] ) ( PIN scan_out[49] ) + USE SIGNAL ;
    - part_scan_in_50 ( PIN scan_in[50] ) ( u_part3 scan_in[2] ) + USE SIGNAL ;
    - part_scan_out_50 ( u_part3 scan_out[2] ) ( PIN scan_out[50] ) + USE SIGNAL ;
    - part_scan_in_51 ( PIN scan_in[51] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - part_scan_out_51 ( u_part3 scan_out[3] ) ( PIN scan_out[51] ) + USE SIGNAL ;
    - part_scan_in_52 ( PIN scan_in[52] ) ( u_part3 scan_in[4] ) + USE SIGNAL ;
    - part_scan_out_52 ( u_part3 scan_out[4] ) ( PIN scan_out[52] ) + USE SIGNAL ;
    - part_scan_in_53 ( PIN scan_in[53] ) ( u_part3 scan_in[5] ) + USE SIGNAL ;
    - part_scan_out_53 ( u_part3 scan_out[5] ) ( PIN scan_out[53] ) + USE SIGNAL ;
    - part_scan_in_54 ( PIN scan_in[54] ) ( u_part3 scan_in[6] ) + USE SIGNAL ;
    - part_scan_out_54 ( u_part3 scan_out[6] ) ( PIN scan_out[54] ) + USE SIGNAL ;
    - part_scan_in_55 ( PIN scan_in[55] ) ( u_part3 scan_in[7] ) + USE SIGNAL ;
    - part_scan_out_55 ( u_part3 scan_out[7] ) ( PIN scan_out[55] ) + USE SIGNAL ;
    - part_scan_in_56 ( PIN scan_in[56] ) ( u_part3 scan_in[8] ) + USE SIGNAL ;
    - part_scan_out_56 ( u_part3 scan_out[8] ) ( PIN scan_out[56] ) + USE SIGNAL ;
    - part_scan_in_57 ( PIN scan_in[57] ) ( u_part3 scan_in[9] ) + USE SIGNAL ;
    - part_scan_out_57 ( u_part3 scan_out[9] ) ( PIN scan_out[57] ) + USE SIGNAL ;
    - part_scan_in_58 ( PIN scan_in[58] ) ( u_part3 scan_in[10] ) + USE SIGNAL ;
    - part_scan_out_58 ( u_part3 scan_out[10] ) ( PIN scan_out[58] ) + USE SIGNAL ;
    - part_scan_in_59 ( PIN scan_in[59] ) ( u_part3 scan_in[11] ) + USE SIGNAL ;
    - part_scan_out_59 ( u_part3 scan_out[11] ) ( PIN scan_out[59] ) + USE SIGNAL ;
    - part_scan_in_60 ( PIN scan_in[60] ) ( u_part3 scan_in[12] ) + USE SIGNAL ;
    - part_scan_out_60 ( u_part3 scan_out[12] ) ( PIN scan_out[60] ) + USE SIGNAL ;
    - part_scan_in_61 ( PIN scan_in[61] ) ( u_part3 scan_in[13] ) + USE SIGNAL ;
    - part_scan_out_61 ( u_part3 scan_out[13] ) ( PIN scan_out[61] ) + USE SIGNAL ;
    - part_scan_in_62 ( PIN scan_in[62] ) ( u_part3 scan_in[14] ) + USE SIGNAL ;
    - part_scan_out_62 ( u_part3 scan_out[14] ) ( PIN scan_out[62] ) + USE SIGNAL ;
    - part_scan_in_63 ( PIN scan_in[63] ) ( u_part3 scan_in[15] ) + USE SIGNAL ;
    - part_scan_out_63 ( u_part3 scan_out[15] ) ( PIN scan_out[63] ) + USE SIGNAL ;
    - scan_mux_out_0 ( scan_mux_0 Y ) ( top_chain3_flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
