VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hot_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD )
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 10000 50000 ) ( 190000 * )
    NEW TopMetal1 1640 + SHAPE STRIPE ( 100000 10000 ) ( * 90000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 100000 50000 ) TopVia2EWNS
  + USE POWER ;
END SPECIALNETS

END DESIGN
