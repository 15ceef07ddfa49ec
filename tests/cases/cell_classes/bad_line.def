VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_core.data_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_core.data_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - _10_ AND2x2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 3000 5400 ) N ;
    - u_core.out_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - u_core.far_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R
      + PLACED ( 3000 6480 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 500 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    hold4 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1200 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2300 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 40000 1200 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_core.data_q\[0\]$_DFF_P_ CLK ) ( u_core.data_q\[1\]$_DFF_P_ CLK )
      ( u_core.out_q$_DFF_P_ CLK ) ( u_core.far_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_core.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - b ( PIN b ) ( u_core.data_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q0 ( u_core.data_q\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) ( _11_ A ) + USE SIGNAL
      + ROUTED M2 ( 3000 1215 ) ( 8080 * ) VIA12
      NEW M3 ( 3000 1215 ) ( * 5535 ) ;
    - net2 ( rebuffer1 Y ) ( _10_ A ) + USE SIGNAL
      + ROUTED M2 ( 8400 1215 ) ( 20080 * ) ;
    - q1 ( u_core.data_q\[1\]$_DFF_P_ QN ) ( hold3 A ) + USE SIGNAL ;
    - net4 ( hold3 Y ) ( _10_ B ) + USE SIGNAL ;
    - n10 ( _10_ Y ) ( u_core.out_q$_DFF_P_ D ) + USE SIGNAL ;
    - n11 ( _11_ Y ) ( u_core.far_q$_DFF_P_ D ) + USE SIGNAL ;
    - y ( u_core.out_q$_DFF_P_ QN ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
