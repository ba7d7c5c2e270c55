VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
TRACKS X 0 DO 120 STEP 36 LAYER M2 ;
VIAS 0 ;
END VIAS
NONDEFAULTRULES 0 ;
END NONDEFAULTRULES
REGIONS 0 ;
END REGIONS
COMPONENTS 3 ;
    - gate_a NAND2xp33_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
    - gate_b INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
    - spare_00_nor2 NOR2xp33_ASAP7_75t_R + FIXED ( 2700 0 ) FS ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1080 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - in ( PIN in ) ( gate_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 1080 ) ( 600 * )
      NEW M1 ( 600 1080 ) VIA12 ;
    - held ( gate_a Y ) ( gate_b A ) + USE SIGNAL
      + ROUTED M2 ( 700 900 ) ( 1700 * )
      NEW M1 ( 700 900 ) VIA12
      NEW M1 ( 1700 900 ) VIA12 ;
END NETS
GROUPS 0 ;
END GROUPS
END DESIGN
