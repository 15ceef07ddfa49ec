VERSION 5.8 ;
DESIGN tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 4 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - branch BUFx4_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 45000 20000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10500 40000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 10500 40000 ) ( * 10100 ) VIA45
      NEW M4 ( 10500 10100 ) VIA34
      NEW M3 ( 10500 10100 ) ( * 10120 ) VIA23
      NEW M2 ( 10500 10120 ) VIA12
      NEW M1 ( 10500 10120 ) ( 10300 * ) ;
    - trunk ( root Y ) ( branch A ) + USE CLOCK
      + ROUTED M1 ( 10800 10130 ) VIA12
      NEW M2 ( 10800 10130 ) VIA23
      NEW M3 ( 10800 10130 ) VIA34
      NEW M4 ( 10800 10130 ) ( 11200 * ) VIA45
      NEW M5 ( 11200 10130 ) ( * 15000 ) VIA56
      NEW M6 ( 11200 15000 ) ( 20300 * ) VIA56
      NEW M5 ( 20300 15000 ) ( * 12000 ) VIA45
      NEW M4 ( 20300 12000 ) VIA34
      NEW M3 ( 20300 12000 ) ( 40300 * ) VIA34
      NEW M4 ( 40300 12000 ) VIA45
      NEW M5 ( 40300 12000 ) ( * 10130 ) VIA45
      NEW M4 ( 40300 10130 ) VIA34
      NEW M3 ( 40300 10130 ) VIA23
      NEW M2 ( 40300 10130 ) VIA12 ;
    - leaf ( branch Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M2 ( 40800 10130 ) ( 45500 * ) VIA23
      NEW M3 ( 45500 10130 ) ( * 20130 ) VIA23
      NEW M2 ( 45500 20130 ) ( 50500 * ) ;
END NETS
END DESIGN
