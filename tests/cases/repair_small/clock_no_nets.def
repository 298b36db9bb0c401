VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 17 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - _1_ AND2x2_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_tile ecr_tile + FIXED ( 60000 0 ) N ;
    - u_sram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 8000 38000 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 14000 38000 ) N ;
    - rebuffer3 BUFx4_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - max_length5 BUFx2_ASAP7_75t_R + PLACED ( 70000 2000 ) N ;
    - remap6 INVx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 11000 25000 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 22000 28000 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 30000 36000 ) N ;
    - mybuf10 BUFx2_ASAP7_75t_R + PLACED ( 40000 36000 ) N ;
    - split11 BUFx2_ASAP7_75t_R + PLACED ( 20000 34000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 50000 40000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 8000 40000 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 14000 40000 ) N ;
    - cov_mask_0 + NET cov_mask_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 70000 0 ) N ;
END PINS
END DESIGN
