VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 2 ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40000 30000 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 28000 40000 ) N ;
END PINS
NETS 2 ;
    - a_q ( reg_a QN ) ( load_slew1 A ) + USE SIGNAL
      + ROUTED M4 ( 11000 30048 ) ( 40000 * ) ;
    - out ( load_slew1 Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
