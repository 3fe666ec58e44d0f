VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_order_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pin_order_bad 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.900 0.500 5.100 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.500 14.900 10.000 15.100 ;
    END
  END b_out
  PIN c_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.900 9.500 15.100 10.000 ;
    END
  END c_in
  PIN d_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.900 0.000 8.100 0.500 ;
    END
  END d_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.000 2.000 3.000 18.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      POLYGON 0.000 0.000 20.000 0.000 20.000 10.000 10.000 10.000 10.000 20.000 0.000 20.000 ;
  END
END pin_order_bad

END LIBRARY
