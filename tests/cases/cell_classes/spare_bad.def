VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marne_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_a.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - clkbuf_0_clk_s BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 3780 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1080 ) N ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 1080 ) N ;
    - rebuffer5 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
    - spare_00_buf BUFx2_ASAP7_75t_R + FIXED ( 7020 1080 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + FIXED ( 7290 1080 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 8370 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_s + NET clk_s + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 2700 ) S ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 0 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 2700 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 2700 ) S ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 2700 ) S ;
END PINS
NETS 11 ;
    - clk_s ( PIN clk_s ) ( clkbuf_0_clk_s A ) + USE CLOCK ;
    - clknet_0_clk_s ( clkbuf_0_clk_s Y ) ( u_a.q$_DFF_P_ CLK ) + USE CLOCK ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold3 A ) + USE SIGNAL ;
    - net2 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - net3 ( hold4 Y ) ( _2_ A ) + USE SIGNAL ;
    - _0_ ( _2_ Y ) ( u_a.q$_DFF_P_ D ) + USE SIGNAL ;
    - _1_ ( u_a.q$_DFF_P_ QN ) ( rebuffer5 A ) + USE SIGNAL ;
    - net4 ( rebuffer5 Y ) ( output2 A ) + USE SIGNAL ;
    - dout ( output2 Y ) ( PIN dout ) + USE SIGNAL ;
    - spare_00_tie_lo ( spare_00_tie L ) ( spare_00_buf A ) ( spare_00_flop CLK ) ( spare_00_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
