VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ;
END VIAS
COMPONENTS 11 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - reg_b SDFHx1_ASAP7_75t_R + PLACED ( 10000 32000 ) FS ;
    - reg_v DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 34000 ) N ;
    - reg_w DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 34000 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 11000 30000 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40000 30000 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 70000 30000 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 34000 ) N ;
    - u_tile0 ecr_tile + FIXED ( 20000 0 ) N ;
    - u_tile1 ecr_tile + FIXED ( 60000 0 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 50000 40000 ) N ;
    - credit + NET credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 28000 40000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_v CLK ) ( reg_w CLK )
      ( u_tile0 clk ) ( u_tile1 clk ) + USE CLOCK ;
    - a_q ( reg_a QN ) ( _5_ A ) + USE SIGNAL
      + ROUTED M3 TAPER ( 11000 30000 ) ( * 30200 0 )
      NEW M6 ( 12000 34032 ) ( 13000 * )
      NEW M2 ( 10700 30135 ) RECT ( -10 -9 10 9 )
      NEW M2 ( 10700 30135 ) VIA12 ;
    - a_n ( _5_ Y ) ( load_slew1 A ) ( u_tile0 rec_record\[0\] ) + USE SIGNAL
      + ROUTED M4 ( 11000 30048 ) ( 40000 * )
      NEW M5 ( 24000 30048 ) ( * 25000 )
      NEW M4 ( 24000 30048 ) VIA45_1_2_58_58 ;
    - a_1 ( load_slew1 Y ) ( rebuffer2 A ) + USE SIGNAL
      + ROUTED M4 ( 40000 30048 ) ( 70000 * ) ;
    - a_2 ( rebuffer2 Y ) ( u_tile1 rec_record\[0\] ) + USE SIGNAL
      + ROUTED M4 ( 30000 30000 ) ( 76000 * )
      NEW M5 ( 76000 30000 ) ( * 25000 ) ;
    - b_q ( reg_b QN ) ( u_tile0 rec_record\[1\] ) ( u_tile1 rec_record\[1\] ) + USE SIGNAL
      + ROUTED M4 ( 10000 30096 ) ( 74000 * )
      NEW M5 ( 26000 30096 ) ( * 25000 )
      NEW M5 ( 74000 30096 ) ( * 25000 ) ;
    - v_q ( reg_v QN ) ( hold3 A ) + USE SIGNAL
      + ROUTED M6 ( 12000 34000 ) ( 20000 * ) ;
    - v_1 ( u_tile0 rec_valid ) + USE SIGNAL
      + ROUTED M6 ( 20000 34000 ) ( 22000 * )
      NEW M5 ( 22000 34000 ) ( * 25000 ) ;
    - w_q ( reg_w QN ) ( u_tile1 rec_valid ) + USE SIGNAL
      + ROUTED M6 ( 15000 34064 ) ( 78000 * )
      NEW M5 ( 78000 34064 ) ( * 25000 ) ;
    - credit ( u_tile0 rec_credit ) ( PIN credit ) + USE SIGNAL ;
END NETS
END DESIGN
