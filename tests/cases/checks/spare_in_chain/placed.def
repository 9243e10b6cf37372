VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN santorini_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300320 1000440 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 2689 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 11340 FS DO 2689 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 9600 997920 N DO 2689 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_capture.u_tx_bank_0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 800000 ) MY ;
    - u_capture.tx_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 900000 7560 ) N ;
    - u_capture.tx_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 920000 7560 ) N ;
    - spare_g002_flop sg13g2_sdfrbpq_1 + PLACED ( 940000 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - tx_tvalid + NET tx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1300320 500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1300320 990000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1300320 400000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 9600 991340 ) ( 794080 1000440 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 1000440 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_capture.tx_reg_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g002_flop Q ) + USE SIGNAL ;
    - chain_1 ( u_capture.tx_reg_1 Q ) ( spare_g002_flop SCD ) + USE SIGNAL ;
    - tx_tvalid ( PIN tx_tvalid ) ( u_capture.tx_reg_0 D ) ( spare_g002_flop SCE ) + USE SIGNAL ;
END NETS
END DESIGN
