VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marne_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_0 INVx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_2 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_4 INVx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_5 NOR2x1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_6 INVx2_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - u_7 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - u_8 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - u_9 NOR2x1_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
