VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_layer_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 50000 95000 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in )
      + ROUTED Metal2 ( 50000 90000 ) ( 50000 60000 ) Via2_YX
      NEW Metal3 ( 50000 60000 ) ( 20000 * ) ;
    - data_out
      + ROUTED Metal4 ( 20000 20000 ) ( 20000 40000 ) TopVia1_EWXY
      NEW TopMetal1 ( 20000 40000 ) ( 80000 * ) ;
END NETS
END DESIGN
