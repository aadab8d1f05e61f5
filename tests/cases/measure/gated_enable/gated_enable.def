# Written by make_def.tcl from gated_enable.v
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gated_enable ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 61 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 11340 FS DO 61 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 15120 N DO 61 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 18900 FS DO 61 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5280 22680 N DO 61 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5280 26460 FS DO 61 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5280 30240 N DO 61 BY 1 STEP 480 0 ;
TRACKS X 420 DO 95 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 83 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 83 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 95 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 83 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 83 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 95 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 17 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 17 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 10 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 10 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 3 ;
    - data_reg sg13g2_dfrbpq_1 + PLACED ( 6000 5040 ) N ;
    - enable_gate_0 sg13g2_slgcp_1 + PLACED ( 14160 5040 ) N ;
    - enable_reg sg13g2_dfrbpq_1 + PLACED ( 22320 5040 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 18060 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 21420 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 19740 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 20580 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 39640 18900 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( enable_reg CLK ) ( enable_gate_0 CLK ) + USE SIGNAL ;
    - data ( PIN data ) ( data_reg D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( enable_reg D ) + USE SIGNAL ;
    - enable_q ( enable_reg Q ) ( enable_gate_0 GATE ) + USE SIGNAL ;
    - gclk ( enable_gate_0 GCLK ) ( data_reg CLK ) + USE SIGNAL ;
    - q ( PIN q ) ( data_reg Q ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( enable_reg RESET_B ) ( data_reg RESET_B ) + USE SIGNAL ;
    - zero_ ( enable_gate_0 SCE ) + USE GROUND ;
END NETS
END DESIGN
