VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN margam_te ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 54320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_staging fakeram7_64x256 + FIXED ( 20000 2160 ) E ;
    - u_state fakeregfile_128x64 + FIXED ( 60000 2160 ) N ;
    - u_state_b fakeregfile_128x64 + FIXED ( 52000 12000 ) FN ;
    - stray_q SDFHx1_ASAP7_75t_R + PLACED ( 59500 3000 ) N ;
END COMPONENTS
PINS 2 ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -34 ) ( 16 35 )
        + PLACED ( 50000 54285 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 90000 54285 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 800 + SHAPE STRIPE ( 10000 2160 ) ( 10000 52000 ) ;
END SPECIALNETS
END DESIGN
