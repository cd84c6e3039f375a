VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38400 7560 ) ;
ROW row_0 CoreSite 0 0 N DO 80 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_high sg13g2_tiehi + PLACED ( 28800 0 ) N ;
- u_launch sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
- u_capture sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 19200 7560 ) S ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
- high ( u_high L_HI ) ( u_launch RESET_B ) ( u_capture RESET_B ) ;
- launch ( u_launch Q ) ( u_capture D ) ( u_launch D ) ;
END NETS
END DESIGN
