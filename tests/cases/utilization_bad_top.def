VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN calmar_ll ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 270810 FS DO 5000 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_lane0 lane_east + FIXED ( 10000 10000 ) N ;
- u_lane1 lane_east + FIXED ( 10000 109000 ) N ;
- u_lane2 lane_north + FIXED ( 100000 200000 ) N ;
- u_lane3 lane_north + FIXED ( 185000 200000 ) N ;
- u_first NAND2x1_ASAP7_75t_R + PLACED ( 150000 1080 ) N ;
- u_second INVx1_ASAP7_75t_R + PLACED ( 151080 1080 ) N ;
END COMPONENTS

END DESIGN
