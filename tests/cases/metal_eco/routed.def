VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 0 ;
END VIAS
NONDEFAULTRULES 0 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - drive BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load\[0\] INVx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - load\[1\] INVx2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - other BUFx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - spare_c000_inv_0 INVx2_ASAP7_75t_L + FIRM ( 3000 2160 ) N ;
    - spare_c000_inv_1 INVx2_ASAP7_75t_L + FIRM ( 3216 2160 ) N ;
    - spare_c000_tie TIELOx1_ASAP7_75t_L + FIRM ( 3432 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3648 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1200 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 1200 ) N ;
END PINS
SPECIALNETS 4 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
    - in + ROUTED M2 18 ( 0 1200 ) ( 1100 * ) ;
    - n2 + ROUTED M2 18 ( 3100 1300 ) ( 7050 * ) ;
    - out + ROUTED M2 18 ( 7150 1200 ) ( 20000 * ) ;
END SPECIALNETS
NETS 8 ;
    - eco_mid ( spare_c000_inv_0 Y ) ( spare_c000_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 3100 2300 ) ( 3250 * ) ;
    - eco_out ( spare_c000_inv_1 Y ) ( load\[0\] A ) + USE SIGNAL
      + ROUTED M3 ( 3300 2300 ) ( * 1250 ) ;
    - in ( PIN in ) ( drive A ) + USE SIGNAL ;
    - n1 ( drive Y ) ( load\[1\] A ) ( spare_c000_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1150 1200 ) ( 5050 * )
      NEW M3 ( 3050 1200 ) ( * 2250 ) ;
    - n2 ( load\[0\] Y ) ( other A ) + USE SIGNAL ;
    - out ( other Y ) ( PIN out ) + USE SIGNAL ;
    - spare_c000_lo ( spare_c000_tie L ) + USE SIGNAL ;
    - unused ( load\[1\] Y ) + USE SIGNAL ;
END NETS
END DESIGN
