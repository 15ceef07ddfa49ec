VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - fill_1 DECAPx2_ASAP7_75t_R + PLACED ( 5000 270 ) FS ;
    - u_ram fakeram7_64x256 + FIXED ( 10000 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1000 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
