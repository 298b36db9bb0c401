VERSION 5.8 ;
DESIGN ecr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- g_tile[0].u_tile ecr_tile + FIXED ( 0 0 ) N ;
- eco1_cell_0 AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
NETS 1 ;
- eco1_net_0 ( eco1_cell_0 Y ) ;
END NETS
END DESIGN
