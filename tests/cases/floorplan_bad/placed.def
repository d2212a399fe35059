# Floorplan check input with a turned and an unmirrored SRAM
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN katydid_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2440000 2440000 ) ;
ROW ROW_0 CoreSite 330240 332640 N DO 3707 BY 1 STEP 480 0 ;
ROW ROW_469 CoreSite 330240 2105460 FS DO 3707 BY 1 STEP 480 0 ;
COMPONENTS 81 ;
    - u_corner tdc_corner + FIXED ( 330240 332640 ) N ;
    - u_core.u_slice_0.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 990000 332640 ) N ;
    - u_core.u_slice_0.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1310000 332640 ) FS ;
    - u_core.u_slice_1.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 370000 1020220 ) N ;
    - u_core.u_slice_1.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 690000 1002030 ) N ;
    - u_core.u_slice_2.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 370000 1253220 ) N ;
    - u_core.u_slice_2.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 690000 1235030 ) N ;
    - u_core.u_slice_3.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 370000 1486220 ) N ;
    - u_core.u_slice_3.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 690000 1468030 ) E ;
    - u_core.u_slice_4.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 370000 1719220 ) N ;
    - u_core.u_slice_4.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 690000 1701030 ) N ;
    - u_core.u_slice_5.u_sram_cal.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 370000 1952220 ) N ;
    - u_core.u_slice_5.u_sram_queue.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 690000 1934030 ) N ;
    - u_pad_disc_0 sg13g2_IOPadIn + FIXED ( 0 340000 ) W ;
    - u_pad_disc_1 sg13g2_IOPadIn + FIXED ( 0 420900 ) W ;
    - u_pad_disc_2 sg13g2_IOPadIn + FIXED ( 0 501800 ) W ;
    - u_pad_disc_3 sg13g2_IOPadIn + FIXED ( 0 582700 ) W ;
    - u_pad_disc_4 sg13g2_IOPadIn + FIXED ( 0 663600 ) W ;
    - u_pad_disc_5 sg13g2_IOPadIn + FIXED ( 0 744500 ) W ;
    - u_pad_disc_6 sg13g2_IOPadIn + FIXED ( 0 825400 ) W ;
    - u_pad_disc_7 sg13g2_IOPadIn + FIXED ( 0 906300 ) W ;
    - u_pad_disc_8 sg13g2_IOPadIn + FIXED ( 0 987200 ) W ;
    - u_pad_disc_9 sg13g2_IOPadIn + FIXED ( 0 1068100 ) W ;
    - u_pad_disc_10 sg13g2_IOPadIn + FIXED ( 0 1149000 ) W ;
    - u_pad_disc_11 sg13g2_IOPadIn + FIXED ( 0 1229900 ) W ;
    - u_pad_disc_12 sg13g2_IOPadIn + FIXED ( 0 1310800 ) W ;
    - u_pad_disc_13 sg13g2_IOPadIn + FIXED ( 0 1391700 ) W ;
    - u_pad_disc_14 sg13g2_IOPadIn + FIXED ( 0 1472600 ) W ;
    - u_pad_disc_15 sg13g2_IOPadIn + FIXED ( 0 1553500 ) W ;
    - u_pad_disc_16 sg13g2_IOPadIn + FIXED ( 0 1634400 ) W ;
    - u_pad_disc_17 sg13g2_IOPadIn + FIXED ( 0 1715300 ) W ;
    - u_pad_disc_18 sg13g2_IOPadIn + FIXED ( 340000 0 ) N ;
    - u_pad_disc_19 sg13g2_IOPadIn + FIXED ( 420900 0 ) N ;
    - u_pad_disc_20 sg13g2_IOPadIn + FIXED ( 501800 0 ) N ;
    - u_pad_disc_21 sg13g2_IOPadIn + FIXED ( 582700 0 ) N ;
    - u_pad_disc_22 sg13g2_IOPadIn + FIXED ( 663600 0 ) N ;
    - u_pad_disc_23 sg13g2_IOPadIn + FIXED ( 744500 0 ) N ;
    - u_pad_disc_24 sg13g2_IOPadIn + FIXED ( 825400 0 ) N ;
    - u_pad_disc_25 sg13g2_IOPadIn + FIXED ( 906300 0 ) N ;
    - u_pad_disc_26 sg13g2_IOPadIn + FIXED ( 987200 0 ) N ;
    - u_pad_disc_27 sg13g2_IOPadIn + FIXED ( 1068100 0 ) N ;
    - u_pad_disc_28 sg13g2_IOPadIn + FIXED ( 1149000 0 ) N ;
    - u_pad_disc_29 sg13g2_IOPadIn + FIXED ( 1229900 0 ) N ;
    - u_pad_disc_30 sg13g2_IOPadIn + FIXED ( 1310800 0 ) N ;
    - u_pad_disc_31 sg13g2_IOPadIn + FIXED ( 1391700 0 ) N ;
    - u_pad_disc_32 sg13g2_IOPadIn + FIXED ( 1472600 0 ) N ;
    - u_pad_disc_33 sg13g2_IOPadIn + FIXED ( 1553500 0 ) N ;
    - u_pad_disc_34 sg13g2_IOPadIn + FIXED ( 1634400 0 ) N ;
    - u_pad_disc_35 sg13g2_IOPadIn + FIXED ( 1715300 0 ) N ;
    - u_pad_ro_data_0 sg13g2_IOPadOut30mA + FIXED ( 2260000 340000 ) E ;
    - u_pad_ro_data_1 sg13g2_IOPadOut30mA + FIXED ( 2260000 420900 ) E ;
    - u_pad_ro_data_2 sg13g2_IOPadOut30mA + FIXED ( 2260000 501800 ) E ;
    - u_pad_ro_data_3 sg13g2_IOPadOut30mA + FIXED ( 2260000 582700 ) E ;
    - u_pad_ro_data_4 sg13g2_IOPadOut30mA + FIXED ( 2260000 663600 ) E ;
    - u_pad_ro_data_5 sg13g2_IOPadOut30mA + FIXED ( 2260000 744500 ) E ;
    - u_pad_ro_data_6 sg13g2_IOPadOut30mA + FIXED ( 2260000 825400 ) E ;
    - u_pad_ro_data_7 sg13g2_IOPadOut30mA + FIXED ( 2260000 906300 ) E ;
    - u_pad_ro_clk sg13g2_IOPadOut30mA + FIXED ( 2260000 987200 ) E ;
    - u_pad_ro_valid sg13g2_IOPadOut30mA + FIXED ( 2260000 1068100 ) E ;
    - u_pad_ro_data_8 sg13g2_IOPadOut30mA + FIXED ( 2260000 1149000 ) E ;
    - u_pad_ro_data_9 sg13g2_IOPadOut30mA + FIXED ( 2260000 1229900 ) E ;
    - u_pad_ro_data_10 sg13g2_IOPadOut30mA + FIXED ( 2260000 1310800 ) E ;
    - u_pad_ro_data_11 sg13g2_IOPadOut30mA + FIXED ( 2260000 1391700 ) E ;
    - u_pad_ro_data_12 sg13g2_IOPadOut30mA + FIXED ( 2260000 1472600 ) E ;
    - u_pad_ro_data_13 sg13g2_IOPadOut30mA + FIXED ( 2260000 1553500 ) E ;
    - u_pad_ro_data_14 sg13g2_IOPadOut30mA + FIXED ( 2260000 1634400 ) E ;
    - u_pad_ro_data_15 sg13g2_IOPadOut30mA + FIXED ( 2260000 1715300 ) E ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 340000 2260000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 420900 2260000 ) FS ;
    - u_pad_bunch_rst sg13g2_IOPadIn + FIXED ( 501800 2260000 ) FS ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 582700 2260000 ) FS ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 663600 2260000 ) FS ;
    - u_pad_ring_in sg13g2_IOPadIn + FIXED ( 744500 2260000 ) FS ;
    - u_pad_ring_out sg13g2_IOPadOut16mA + FIXED ( 825400 2260000 ) FS ;
    - u_pad_tck sg13g2_IOPadIn + FIXED ( 906300 2260000 ) FS ;
    - u_pad_tms sg13g2_IOPadIn + FIXED ( 987200 2260000 ) FS ;
    - u_pad_tdi sg13g2_IOPadIn + FIXED ( 1068100 2260000 ) FS ;
    - u_pad_trst_n sg13g2_IOPadIn + FIXED ( 1149000 2260000 ) FS ;
    - u_pad_tdo sg13g2_IOPadTriOut30mA + FIXED ( 1229900 2260000 ) FS ;
    - u_core.u_formatter.ro_phase sg13g2_dfrbpq_1 + PLACED ( 2000000 1500000 ) N ;
    - u_core.u_formatter.fill_0 sg13g2_fill_2 + PLACED ( 2020000 1500000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
