VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;

COMPONENTS 14 ;
- root sg13g2_buf_8 + PLACED ( 20160 20160 ) N ;
- chain_0 sg13g2_buf_1 + PLACED ( 40320 20160 ) N ;
- chain_1 sg13g2_buf_1 + PLACED ( 60480 20160 ) N ;
- chain_2 sg13g2_buf_1 + PLACED ( 80640 20160 ) N ;
- chain_3 sg13g2_buf_1 + PLACED ( 100800 20160 ) N ;
- chain_4 sg13g2_buf_1 + PLACED ( 120960 20160 ) N ;
- chain_5 sg13g2_buf_1 + PLACED ( 141120 20160 ) N ;
- chain_6 sg13g2_buf_1 + PLACED ( 161280 20160 ) N ;
- chain_7 sg13g2_buf_1 + PLACED ( 181440 20160 ) N ;
- flop_0 sg13g2_dfrbpq_1 + PLACED ( 20160 60480 ) N ;
- flop_1 sg13g2_dfrbpq_1 + PLACED ( 40320 60480 ) N ;
- flop_2 sg13g2_dfrbpq_1 + PLACED ( 60480 60480 ) N ;
- flop_3 sg13g2_dfrbpq_1 + PLACED ( 201600 20160 ) N ;
- sram RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 100000 120000 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 0 20000 ) N ;
END PINS

NETS 10 ;
- core_clk ( PIN core_clk ) ( root A ) ;
- clock_root ( root X ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( chain_0 A ) ;
- clock_0 ( chain_0 X ) ( chain_1 A ) ;
- clock_1 ( chain_1 X ) ( chain_2 A ) ;
- clock_2 ( chain_2 X ) ( chain_3 A ) ;
- clock_3 ( chain_3 X ) ( chain_4 A ) ;
- clock_4 ( chain_4 X ) ( chain_5 A ) ;
- clock_5 ( chain_5 X ) ( chain_6 A ) ;
- clock_6 ( chain_6 X ) ( chain_7 A ) ;
- clock_7 ( chain_7 X ) ( flop_3 CLK ) ( sram A_CLK ) ;
END NETS

END DESIGN
