VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ecr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 25 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 24.9 10.012 25 ;
    END
  END clk
  PIN rec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 24.9 2.012 25 ;
    END
  END rec_valid
  PIN rec_record[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 24.9 4.012 25 ;
    END
  END rec_record[0]
  PIN rec_record[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.988 24.9 6.012 25 ;
    END
  END rec_record[1]
  PIN rec_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 24.9 8.012 25 ;
    END
  END rec_credit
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
