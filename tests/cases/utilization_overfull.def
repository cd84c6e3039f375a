VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN minke ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 7560 ) ;
ROW row_0 CoreSite 0 0 N DO 40 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 40 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
- u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
- u_gate_0 sg13g2_nand2_1 + PLACED ( 12960 0 ) N ;
- u_gate_1 sg13g2_nand2_1 + PLACED ( 14880 0 ) N ;
- u_gate_2 sg13g2_nand2_1 + PLACED ( 12960 3780 ) FS ;
- u_gate_3 sg13g2_nand2_1 + PLACED ( 14880 3780 ) FS ;
END COMPONENTS
END DESIGN
