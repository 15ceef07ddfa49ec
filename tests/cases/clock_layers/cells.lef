VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M6

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M6 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA56

MACRO BUFx4_ASAP7_75t_R
  SIZE 1.0 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  SIZE 2.0 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

END LIBRARY
