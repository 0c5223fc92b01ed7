VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 210000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2296 BY 777 STEP 54 270 ;
COMPONENTS 66 ;
    - g_port_0__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 25920 ) N ;
    - g_port_1__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 22680 ) FN ;
    - g_port_2__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 48600 ) N ;
    - g_port_3__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 75600 ) FN ;
    - g_port_4__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 101520 ) N ;
    - g_port_5__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 127440 ) FN ;
    - g_port_6__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 153360 ) N ;
    - g_port_7__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 162000 ) FN ;
    - u_log.g_bank_0__u_ram.u_macro fakeram_256x64 + FIXED ( 90720 42000 ) N ;
    - u_log.g_bank_1__u_ram.u_macro fakeram_256x64 + FIXED ( 90720 126000 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 6000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 6000 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 6000 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 18150 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 18150 ) N ;
    - chain1_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 18150 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 30300 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 30300 ) N ;
    - chain2_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 30300 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 42450 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 42450 ) N ;
    - chain3_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 42450 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 54600 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 54600 ) N ;
    - chain4_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 54600 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 66750 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 66750 ) N ;
    - chain5_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 66750 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 78900 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 78900 ) N ;
    - chain6_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 78900 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 91050 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 91050 ) N ;
    - chain7_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 91050 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 103200 ) N ;
    - chain8_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 103200 ) N ;
    - chain8_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 103200 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 115350 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 115350 ) N ;
    - chain9_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 115350 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 127500 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 127500 ) N ;
    - chain10_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 127500 ) N ;
    - chain11_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 139650 ) N ;
    - chain11_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 139650 ) N ;
    - chain11_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 139650 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 151800 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 151800 ) N ;
    - chain12_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 151800 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 163950 ) N ;
    - chain13_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 163950 ) N ;
    - chain13_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 163950 ) N ;
    - chain14_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 176100 ) N ;
    - chain14_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 176100 ) N ;
    - chain14_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 176100 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 188250 ) N ;
    - chain15_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 188250 ) N ;
    - chain15_lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 188250 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 60000 10000 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 60000 35000 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 60000 60000 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 60000 85000 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + FIXED ( 60000 110000 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + FIXED ( 60000 135000 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_L + FIXED ( 60000 160000 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + FIXED ( 60000 185000 ) N ;
END COMPONENTS
PINS 77 ;
    - port_evt_valid[0] + NET port_evt_valid[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 4000 ) N ;
    - port_evt_data[0] + NET port_evt_data[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 9000 ) N ;
    - port_evt_data[63] + NET port_evt_data[63] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 14000 ) N ;
    - port_credit[0] + NET port_credit[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 19000 ) N ;
    - port_evt_valid[1] + NET port_evt_valid[1] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 30250 ) N ;
    - port_evt_data[64] + NET port_evt_data[64] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 35250 ) N ;
    - port_evt_data[127] + NET port_evt_data[127] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 40250 ) N ;
    - port_credit[16] + NET port_credit[16] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 45250 ) N ;
    - port_evt_valid[2] + NET port_evt_valid[2] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 56500 ) N ;
    - port_evt_data[128] + NET port_evt_data[128] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 61500 ) N ;
    - port_evt_data[191] + NET port_evt_data[191] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 66500 ) N ;
    - port_credit[32] + NET port_credit[32] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 71500 ) N ;
    - port_evt_valid[3] + NET port_evt_valid[3] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 82750 ) N ;
    - port_evt_data[192] + NET port_evt_data[192] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 87750 ) N ;
    - port_evt_data[255] + NET port_evt_data[255] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 92750 ) N ;
    - port_credit[48] + NET port_credit[48] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 97750 ) N ;
    - port_evt_valid[4] + NET port_evt_valid[4] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 109000 ) N ;
    - port_evt_data[256] + NET port_evt_data[256] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 114000 ) N ;
    - port_evt_data[319] + NET port_evt_data[319] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 119000 ) N ;
    - port_credit[64] + NET port_credit[64] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 124000 ) N ;
    - port_evt_valid[5] + NET port_evt_valid[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 135250 ) N ;
    - port_evt_data[320] + NET port_evt_data[320] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 140250 ) N ;
    - port_evt_data[383] + NET port_evt_data[383] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 145250 ) N ;
    - port_credit[80] + NET port_credit[80] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 150250 ) N ;
    - port_evt_valid[6] + NET port_evt_valid[6] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 161500 ) N ;
    - port_evt_data[384] + NET port_evt_data[384] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 166500 ) N ;
    - port_evt_data[447] + NET port_evt_data[447] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 171500 ) N ;
    - port_credit[96] + NET port_credit[96] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 176500 ) N ;
    - port_evt_valid[7] + NET port_evt_valid[7] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 187750 ) N ;
    - port_evt_data[448] + NET port_evt_data[448] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 192750 ) N ;
    - port_evt_data[511] + NET port_evt_data[511] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 197750 ) N ;
    - port_credit[112] + NET port_credit[112] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 202750 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 20000 ) N ;
    - sum_rpt_valid + NET sum_rpt_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 26000 ) N ;
    - sum_rpt_ready + NET sum_rpt_ready + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 32000 ) N ;
    - glb_level[0] + NET glb_level[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 38000 ) N ;
    - reg_req_valid + NET reg_req_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 44000 ) N ;
    - reg_rsp_valid + NET reg_rsp_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 50000 ) N ;
    - bist_run + NET bist_run + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 56000 ) N ;
    - bist_done + NET bist_done + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 62000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 68000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 74000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 105000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 120000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 121000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 122000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 123000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 124000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 125000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 126000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 127000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 128000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 129000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 130000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 131000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 132000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 133000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 134000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 135000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 136000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 137000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 138000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 139000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 140000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 141000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 142000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 143000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 144000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 145000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 146000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 147000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 148000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 149000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 150000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 151000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + PORT + LAYER M6 ( -16 -144 ) ( 16 144 ) + FIXED ( 62000 18000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + PORT + LAYER M6 ( -16 -144 ) ( 16 144 ) + FIXED ( 62000 22000 ) N ;
END PINS
BLOCKAGES 11 ;
    - LAYER M6 RECT ( 0 6776 ) ( 124000 13112 ) ;
    - LAYER M6 RECT ( 0 25784 ) ( 124000 32120 ) ;
    - LAYER M6 RECT ( 0 44792 ) ( 124000 51128 ) ;
    - LAYER M6 RECT ( 0 63800 ) ( 124000 70136 ) ;
    - LAYER M6 RECT ( 0 82808 ) ( 124000 89144 ) ;
    - LAYER M6 RECT ( 0 101816 ) ( 124000 108152 ) ;
    - LAYER M6 RECT ( 0 120824 ) ( 124000 127160 ) ;
    - LAYER M6 RECT ( 0 139832 ) ( 124000 146168 ) ;
    - LAYER M6 RECT ( 0 158840 ) ( 124000 165176 ) ;
    - LAYER M6 RECT ( 0 177848 ) ( 124000 184184 ) ;
    - LAYER M6 RECT ( 0 196856 ) ( 124000 203192 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 18000 ) ( 124000 18000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 22000 ) ( 124000 22000 ) ;
END SPECIALNETS
NETS 64 ;
    - chain0_n_chain0_flop0 ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_n_chain0_flop1 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_n_chain0_lockup ( chain0_flop1 QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - chain0_n_out ( chain0_lockup Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_n_chain1_flop0 ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_n_chain1_flop1 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_n_chain1_lockup ( chain1_flop1 QN ) ( chain1_lockup D ) + USE SIGNAL ;
    - chain1_n_out ( chain1_lockup Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2_n_chain2_flop0 ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_n_chain2_flop1 ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_n_chain2_lockup ( chain2_flop1 QN ) ( chain2_lockup D ) + USE SIGNAL ;
    - chain2_n_out ( chain2_lockup Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3_n_chain3_flop0 ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_n_chain3_flop1 ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_n_chain3_lockup ( chain3_flop1 QN ) ( chain3_lockup D ) + USE SIGNAL ;
    - chain3_n_out ( chain3_lockup Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain4_n_chain4_flop0 ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_n_chain4_flop1 ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_n_chain4_lockup ( chain4_flop1 QN ) ( chain4_lockup D ) + USE SIGNAL ;
    - chain4_n_out ( chain4_lockup Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain5_n_chain5_flop0 ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_n_chain5_flop1 ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_n_chain5_lockup ( chain5_flop1 QN ) ( chain5_lockup D ) + USE SIGNAL ;
    - chain5_n_out ( chain5_lockup Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain6_n_chain6_flop0 ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_n_chain6_flop1 ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_n_chain6_lockup ( chain6_flop1 QN ) ( chain6_lockup D ) + USE SIGNAL ;
    - chain6_n_out ( chain6_lockup Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain7_n_chain7_flop0 ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_n_chain7_flop1 ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_n_chain7_lockup ( chain7_flop1 QN ) ( chain7_lockup D ) + USE SIGNAL ;
    - chain7_n_out ( chain7_lockup Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - chain8_n_chain8_flop0 ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - chain8_n_chain8_flop1 ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - chain8_n_chain8_lockup ( chain8_flop1 QN ) ( chain8_lockup D ) + USE SIGNAL ;
    - chain8_n_out ( chain8_lockup Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - chain9_n_chain9_flop0 ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - chain9_n_chain9_flop1 ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - chain9_n_chain9_lockup ( chain9_flop1 QN ) ( chain9_lockup D ) + USE SIGNAL ;
    - chain9_n_out ( chain9_lockup Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - chain10_n_chain10_flop0 ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - chain10_n_chain10_flop1 ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - chain10_n_chain10_lockup ( chain10_flop1 QN ) ( chain10_lockup D ) + USE SIGNAL ;
    - chain10_n_out ( chain10_lockup Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - chain11_n_chain11_flop0 ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - chain11_n_chain11_flop1 ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_n_chain11_lockup ( chain11_flop1 QN ) ( chain11_lockup D ) + USE SIGNAL ;
    - chain11_n_out ( chain11_lockup Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - chain12_n_chain12_flop0 ( PIN scan_in[12] ) ( chain12_flop0 SI ) + USE SIGNAL ;
    - chain12_n_chain12_flop1 ( chain12_flop0 QN ) ( chain12_flop1 SI ) + USE SIGNAL ;
    - chain12_n_chain12_lockup ( chain12_flop1 QN ) ( chain12_lockup D ) + USE SIGNAL ;
    - chain12_n_out ( chain12_lockup Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - chain13_n_chain13_flop0 ( PIN scan_in[13] ) ( chain13_flop0 SI ) + USE SIGNAL ;
    - chain13_n_chain13_flop1 ( chain13_flop0 QN ) ( chain13_flop1 SI ) + USE SIGNAL ;
    - chain13_n_chain13_lockup ( chain13_flop1 QN ) ( chain13_lockup D ) + USE SIGNAL ;
    - chain13_n_out ( chain13_lockup Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - chain14_n_chain14_flop0 ( PIN scan_in[14] ) ( chain14_flop0 SI ) + USE SIGNAL ;
    - chain14_n_chain14_flop1 ( chain14_flop0 QN ) ( chain14_flop1 SI ) + USE SIGNAL ;
    - chain14_n_chain14_lockup ( chain14_flop1 QN ) ( chain14_lockup D ) + USE SIGNAL ;
    - chain14_n_out ( chain14_lockup Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - chain15_n_chain15_flop0 ( PIN scan_in[15] ) ( chain15_flop0 SI ) + USE SIGNAL ;
    - chain15_n_chain15_flop1 ( chain15_flop0 QN ) ( chain15_flop1 SI ) + USE SIGNAL ;
    - chain15_n_chain15_lockup ( chain15_flop1 QN ) ( chain15_lockup D ) + USE SIGNAL ;
    - chain15_n_out ( chain15_lockup Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
