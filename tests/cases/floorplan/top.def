VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xeng_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4748160 2320920 ) ;
COMPONENTS 12 ;
    - u_part0 xeng_part + FIXED ( 346720 1179580 ) FS ;
    - u_part1 xeng_part + FIXED ( 2315120 1179580 ) FS ;
    - u_part2 xeng_part + FIXED ( 839680 11340 ) N ;
    - u_part3 xeng_part + FIXED ( 2808080 11340 ) N ;
    - u_tracker.u_power_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_tracker.u_auto_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 351540 ) N ;
    - u_tracker.u_power_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 574560 ) FS ;
    - u_tracker.u_auto_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 914760 ) N ;
    - u_ingress.logic case_logic + PLACED ( 20160 1300000 ) N ;
    - u_merger.logic case_logic_wide + PLACED ( 4290000 1300000 ) N ;
    - u_merger.valid case_scan_flop + PLACED ( 4300000 1250000 ) N ;
    - u_ingress.valid case_scan_flop + PLACED ( 720000 1150000 ) FS ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2374080 -3000 ) ( 2374080 3000 )
        + FIXED ( 2374080 2000000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1160000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1165000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1100000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 4747800 1500000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 2320560 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 120000 2320560 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200000 2320560 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 210000 2320560 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
    - LAYER Metal2 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
    - LAYER Metal3 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
    - LAYER Metal4 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
    - LAYER Metal5 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
    - PLACEMENT RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 2000000 ) ( 4748160 2000000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 4500000 11340 ) ( 4500000 2309580 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 2305800 ) ( 4273660 2305800 ) ;
END SPECIALNETS
END DESIGN
