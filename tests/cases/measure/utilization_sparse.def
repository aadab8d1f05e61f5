VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280000 80000 ) ;

ROW row_0 CoreSite 20160 20160 N DO 500 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 20160 23940 FS DO 500 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 20160 27720 N DO 500 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 20160 31500 FS DO 500 BY 1 STEP 480 0 ;

COMPONENTS 8 ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 20160 20160 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 40320 23940 ) FS ;
- buffer_0 sg13g2_buf_1 + PLACED ( 60480 27720 ) N ;
- buffer_1 sg13g2_buf_8 + PLACED ( 80640 31500 ) FS ;
- antenna_0 sg13g2_antennanp + PLACED ( 100800 20160 ) N ;
- fill_0 sg13g2_fill_2 + PLACED ( 120960 20160 ) N ;
- decap_0 sg13g2_decap_8 + PLACED ( 141120 23940 ) FS ;
- decap_1 sg13g2_decap_8 + PLACED ( 161280 27720 ) N ;
END COMPONENTS

END DESIGN
