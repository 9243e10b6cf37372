VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN santorini_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2724000 1968470 ) ;
ROW ROW_0 CoreSite 9600 7560 FS DO 5655 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - FILLER_0_5033 sg13g2_fill_8 + SOURCE DIST + PLACED ( 2425440 7560 ) N ;
    - g_lane\[0\].u_lane.u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2011570 980280 ) N ;
    - u_capture.u_tx_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 1054620 ) FS ;
    - u_coef.data_reg\[0\] sg13g2_sdfrbpq_1
      + PLACED ( 1340160 1949640 ) N ;
    - u_pktctl.in_buffer sg13g2_buf_2 + PLACED ( 2500320 11340 ) FS ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -820 ) ( 2000 820 )
        + LAYER TopMetal1 ( -2000 -1967650 ) ( 2000 -1966010 )
        + LAYER TopMetal1 ( -2000 -1967650 ) ( 2000 820 )
        + FIXED ( 2675600 1967650 ) N ;
    - adapt_clk + NET adapt_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2568000 360 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1340640 1968110 ) N ;
    - coef_data[1] + NET coef_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1342560 1968110 ) N ;
    - coef_valid + NET coef_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1465440 1968110 ) N ;
    - fb_tdata[0] + NET fb_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 927780 ) N ;
    - pkt_in_tdata[0] + NET pkt_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2500800 360 ) N ;
    - pkt_out_tvalid + NET pkt_out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2637120 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2723640 1453200 ) N ;
    - tx_tdata[0] + NET tx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 986580 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
