VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xeng_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1954560 1031940 ) ;
COMPONENTS 7 ;
    - u_buffer0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 180000 901820 ) N ;
    - u_buffer1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 990000 901820 ) N ;
    - u_bank0.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_bank1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1258990 11340 ) FS ;
    - u_cells.logic case_logic_wide + PLACED ( 700000 410000 ) N ;
    - u_cells.more case_logic_small + PLACED ( 1200000 410000 ) N ;
    - u_export.valid case_scan_flop + PLACED ( 1800000 500000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 1031580 ) N ;
    - smp_in_valid + NET smp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 1031580 ) N ;
    - exp_out_valid + NET exp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1900000 1031580 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 500000 11340 ) ( 500000 1020600 ) ;
END SPECIALNETS
END DESIGN
