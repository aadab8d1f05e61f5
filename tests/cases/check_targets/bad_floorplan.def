VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanyard_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3840000 1960000 ) ;

ROW ROW_0 CoreSite 340000 340000 N DO 6500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 340000 600000 FS DO 6500 BY 1 STEP 480 0 ;

COMPONENTS 10 ;
- u_core.u_pool.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 460000 380000 ) N ;
- u_pad_smp_data_0 sg13g2_IOPadIn + FIXED ( 320000 140000 ) N ;
- u_pad_smp_data_1 sg13g2_IOPadIn + FIXED ( 420000 140000 ) N ;
- u_pad_smp_clk sg13g2_IOPadIn + FIXED ( 1900000 1640000 ) S ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 140000 800000 ) E ;
- u_pad_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 3520000 800000 ) W ;
- u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 140000 900000 ) E ;
- u_core.u_capture.word_reg$_DFF_PN0_ sg13g2_dfrbp_1 + PLACED ( 1000000 700000 ) N ;
- u_core.u_capture.u_sync_wr_gray.meta$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 1100000 700000 ) N ;
- u_core.scan_gate0 sg13g2_and2_1 + PLACED ( 1200000 700000 ) N ;
END COMPONENTS

NETS 4 ;
- scan_head0 ( u_pad_smp_data_0 p2c ) ( u_core.u_capture.u_sync_wr_gray.meta$_DFF_PN0_ SCD ) ;
- scan_tail0 ( u_core.u_capture.u_sync_wr_gray.meta$_DFF_PN0_ Q ) ( u_core.scan_gate0 A ) ;
- scan_enable ( u_pad_scan_en p2c ) ( u_core.scan_gate0 B ) ( u_core.u_capture.u_sync_wr_gray.meta$_DFF_PN0_ SCE ) ;
- scan_out0 ( u_core.scan_gate0 X ) ( u_pad_scan_out_0 c2p ) ;
END NETS

END DESIGN
