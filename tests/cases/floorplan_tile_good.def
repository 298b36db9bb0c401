VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12420 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 210 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 210 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 210 BY 1 STEP 54 0 ;
COMPONENTS 62 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 7290 540 ) N ;
    - fill_1_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - fill_1_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - fill_1_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 810 ) N ;
    - fill_1_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 810 ) N ;
    - fill_1_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 810 ) N ;
    - fill_1_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 810 ) N ;
    - fill_1_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 810 ) N ;
    - fill_2_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - fill_2_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - fill_2_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
    - fill_2_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - fill_2_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - fill_2_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - fill_2_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 1080 ) N ;
    - fill_3_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - fill_3_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 1350 ) N ;
    - fill_3_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 1350 ) N ;
    - fill_3_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 1350 ) N ;
    - fill_3_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 1350 ) N ;
    - fill_3_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - fill_3_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 1350 ) N ;
    - fill_4_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - fill_4_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 1620 ) N ;
    - fill_4_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 1620 ) N ;
    - fill_4_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 1620 ) N ;
    - fill_4_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 1620 ) N ;
    - fill_4_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - fill_4_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 1620 ) N ;
    - fill_5_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - fill_5_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 1890 ) N ;
    - fill_5_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 1890 ) N ;
    - fill_5_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 1890 ) N ;
    - fill_5_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 1890 ) N ;
    - fill_5_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
    - fill_5_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 1890 ) N ;
    - fill_6_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - fill_6_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 2160 ) N ;
    - fill_6_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 2160 ) N ;
    - fill_6_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 2160 ) N ;
    - fill_6_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 2160 ) N ;
    - fill_6_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - fill_6_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 2160 ) N ;
    - fill_7_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
    - fill_7_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 2430 ) N ;
    - fill_7_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 2430 ) N ;
    - fill_7_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 2430 ) N ;
    - fill_7_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 2430 ) N ;
    - fill_7_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - fill_7_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 2430 ) N ;
    - fill_8_0 BUFx16f_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - fill_8_1 BUFx16f_ASAP7_75t_R + PLACED ( 1728 2700 ) N ;
    - fill_8_2 BUFx16f_ASAP7_75t_R + PLACED ( 2916 2700 ) N ;
    - fill_8_3 BUFx16f_ASAP7_75t_R + PLACED ( 4104 2700 ) N ;
    - fill_8_4 BUFx16f_ASAP7_75t_R + PLACED ( 5292 2700 ) N ;
    - fill_8_5 BUFx16f_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - fill_8_6 BUFx16f_ASAP7_75t_R + PLACED ( 7668 2700 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 3738 ) N ;
    - rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 3738 ) N ;
    - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 3738 ) N ;
    - cov_valid + NET cov_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 600 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 800 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3200 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3400 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1200 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3600 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1400 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3800 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1600 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -6000 -144 ) ( 6000 144 )
        + FIXED ( 6210 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -6000 -144 ) ( 6000 144 )
        + FIXED ( 6210 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 540 1000 ) ( 11880 1000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 540 2000 ) ( 11880 2000 ) ;
END SPECIALNETS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_flop QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
