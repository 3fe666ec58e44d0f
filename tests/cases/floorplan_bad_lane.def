VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_east ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 74000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1140 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- core_flop SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) N ;
- receive_flop SDFHx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
END COMPONENTS

PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 37000 ) N ;
- rx_rclk + NET rx_rclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 63976 55000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 36000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 35000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 34000 ) N ;
- phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 60000 ) N ;
- rxl_marker + NET rxl_marker + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -24 -12 ) ( 24 12 ) + PLACED ( 24 50000 ) N ;
END PINS

NETS 9 ;
- core_clk ( PIN core_clk ) ( core_flop CLK ) ;
- rx_rclk ( PIN rx_rclk ) ( receive_flop CLK ) ;
- scan_en ( PIN scan_en ) ( core_flop SE ) ( receive_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
- core_q ( core_flop QN ) ( receive_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( receive_flop QN ) ;
- rxl_marker ( PIN rxl_marker ) ;
- phy_rx_data[0] ( PIN phy_rx_data[0] ) ( core_flop D ) ;
- receive_d ( receive_flop D ) ;
END NETS

END DESIGN
