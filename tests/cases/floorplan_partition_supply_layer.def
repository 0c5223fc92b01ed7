VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124000 210000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2296 BY 777 STEP 54 270 ;
TRACKS Y 16 DO 3281 STEP 64 LAYER M6 ;
COMPONENTS 13 ;
    - g_port_0__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 0 ) N ;
    - g_port_1__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 22680 ) FN ;
    - g_port_2__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 48600 ) N ;
    - g_port_3__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 75600 ) FN ;
    - g_port_4__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 101520 ) N ;
    - g_port_5__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 127440 ) FN ;
    - g_port_6__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 16416 153360 ) N ;
    - g_port_7__u_port.u_histogram.u_ram.u_macro fakeregfile_128x64 + FIXED ( 43200 162000 ) FN ;
    - u_log.g_bank_0__u_ram.u_macro fakeram_256x64 + FIXED ( 90720 42000 ) N ;
    - u_log.g_bank_1__u_ram.u_macro fakeram_256x64 + FIXED ( 90720 126000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 66000 6000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68000 6000 ) N ;
    - lockup DLLx1_ASAP7_75t_L + PLACED ( 72000 6000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 120000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 121000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 123000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 124000 105000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 62000 18000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 62000 22000 ) N ;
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
NETS 4 ;
    - chain_in ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - chain_1 ( flop1 QN ) ( lockup D ) + USE SIGNAL ;
    - chain_out ( lockup Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
