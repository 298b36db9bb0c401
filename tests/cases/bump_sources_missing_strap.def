VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 24000 500 ) ( 24000 59500 )
      NEW M8 2000 + SHAPE STRIPE ( 500 10000 ) ( 99500 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 40000 500 ) ( 40000 59500 ) ;
END SPECIALNETS
END DESIGN
