VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
COMPONENTS 3 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - r DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 2700 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 5000 5400 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 10000 2700 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( r CLK ) + USE SIGNAL ;
    - n1 ( u1 Y ) ( r D ) + USE SIGNAL ;
    - n2 ( r QN ) ( u2 A ) + USE SIGNAL ;
    - y ( u2 Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
