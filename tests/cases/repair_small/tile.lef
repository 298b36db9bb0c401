VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ecr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN rec_record[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rec_record[0]
  PIN rec_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rec_credit
  PIN cov_mask[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END cov_mask[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END ecr_tile

END LIBRARY
