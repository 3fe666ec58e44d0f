VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_east
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 64 BY 74 ;
END lane_east

MACRO lane_north
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 74 BY 64 ;
END lane_north

END LIBRARY
