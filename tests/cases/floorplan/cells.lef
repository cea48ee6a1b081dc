VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END Metal5

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END TopMetal1

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END TopMetal2

MACRO xeng_part
  CLASS BLOCK ;
  SIZE 1930 BY 1130 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END xeng_part

MACRO RM_IHPSG13_2P_512x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 685.49 BY 219.77 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
END RM_IHPSG13_2P_512x32_c2_bm_bist

MACRO RM_IHPSG13_2P_1024x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 685.49 BY 385.37 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
END RM_IHPSG13_2P_1024x32_c2_bm_bist

MACRO RM_IHPSG13_1P_256x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 118.78 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
END RM_IHPSG13_1P_256x64_c2_bm_bist

MACRO case_logic
  CLASS CORE ;
  SIZE 300 BY 700 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END case_logic

MACRO case_logic_wide
  CLASS CORE ;
  SIZE 440 BY 480 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END case_logic_wide

MACRO case_logic_small
  CLASS CORE ;
  SIZE 200 BY 300 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END case_logic_small

MACRO case_fill
  CLASS CORE SPACER ;
  SIZE 500 BY 500 ;
END case_fill

MACRO case_scan_flop
  CLASS CORE ;
  SIZE 13.44 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END case_scan_flop

MACRO case_flop
  CLASS CORE ;
  SIZE 10.56 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END case_flop

END LIBRARY
