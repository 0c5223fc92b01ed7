VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genil_cmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 430000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5925 BY 1592 STEP 54 270 ;
TRACKS Y 16 DO 6718 STEP 64 LAYER M6 ;
COMPONENTS 7 ;
    - u_part0 cmu_partition + FIXED ( 6000 0 ) N ;
    - u_part1 cmu_partition + FIXED ( 6000 220000 ) N ;
    - u_part2 cmu_partition + FIXED ( 190000 0 ) FN ;
    - u_part3 cmu_partition + FIXED ( 190000 220000 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 20000 ) N ;
    - flop1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 146000 20000 ) N ;
    - scan_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 143000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[67] + NET scan_in[67] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 150000 0 ) N ;
    - scan_out[67] + NET scan_out[67] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 151000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 152000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 153000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
        + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 37500 215000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
        + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 62500 215000 ) N ;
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
NETS 7 ;
    - chain_in ( PIN scan_in[67] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( scan_mux_0 B1 ) + USE SIGNAL ;
    - chain_mux ( scan_mux_0 Y ) ( flop1 D ) + USE SIGNAL ;
    - chain_out ( flop1 QN ) ( PIN scan_out[67] ) + USE SIGNAL ;
    - part_in ( PIN scan_in[5] ) ( u_part0 scan_in[5] ) + USE SIGNAL ;
    - part_out ( u_part0 scan_out[5] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - over ( flop0 CLK ) ( flop1 CLK ) + USE SIGNAL
      + ROUTED M7 ( 140016 20000 ) ( * 30000 ) VIA78
      NEW M8 ( 140016 30000 ) ( 150000 * ) ;
END NETS
END DESIGN
