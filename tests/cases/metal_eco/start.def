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
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
END SPECIALNETS
NETS 6 ;
    - in ( PIN in ) ( drive A ) + USE SIGNAL
      + ROUTED M2 ( 0 1200 ) ( 1100 * ) ;
    - n1 ( drive Y ) ( load\[0\] A ) ( load\[1\] A ) + USE SIGNAL
      + ROUTED M2 ( 1150 1200 ) ( 5050 * ) ;
    - n2 ( load\[0\] Y ) ( other A ) + USE SIGNAL
      + ROUTED M2 ( 3100 1300 ) ( 7050 * ) ;
    - out ( other Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M2 ( 7150 1200 ) ( 20000 * ) ;
    - spare_c000_lo ( spare_c000_tie L ) ( spare_c000_inv_0 A ) ( spare_c000_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 3050 2280 ) ( 3480 * ) ;
    - unused ( load\[1\] Y ) + USE SIGNAL ;
END NETS
END DESIGN
