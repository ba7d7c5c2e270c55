# Lane that breaks the floorplan and scan plan, for the layout check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marne_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 13500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 353 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 353 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - beat_s SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - word_h SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_s + NET clk_s + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 9000 13500 ) S ;
    - clk_h + NET clk_h + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 11016 13500 ) S ;
    - dig_data[0] + NET dig_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 3012 13500 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 5004 13500 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 6012 13500 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 84 ) + PLACED ( 7005 13500 ) S ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 15012 0 ) N ;
END PINS
NETS 8 ;
    - clk_s ( PIN clk_s ) ( beat_s CLK ) ( u_sync.stage1 CLK ) ;
    - clk_h ( PIN clk_h ) ( word_h CLK ) ;
    - dig_data[0] ( PIN dig_data[0] ) ( beat_s D ) ( word_h D ) ( u_sync.stage1 D ) ;
    - scan_en ( PIN scan_en ) ( beat_s SE ) ( word_h SE ) ( u_sync.stage1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( beat_s SI ) ;
    - chain_1 ( beat_s QN ) ( word_h SI ) ;
    - chain_2 ( word_h QN ) ( u_sync.stage1 SI ) ( PIN rec_valid ) ;
    - scan_out[0] ( u_sync.stage1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
