VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

COMPONENTS 2 ;
- u_pad sg13g2_IOPadIn + PLACED ( 100000 0 ) N ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 140160 211680 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 140000 1500 ) N ;
END PINS

NETS 2 ;
- core_clk ( PIN core_clk ) ( u_pad pad )
  + ROUTED TopMetal2 ( 140000 1500 ) ( 140000 40000 ) ;
- pad_clock ( u_pad p2c ) ( flop_0 CLK ) ;
END NETS

END DESIGN
