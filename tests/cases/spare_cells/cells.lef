VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO sg13g2_sdfrbp_1
  CLASS CORE ;
  SIZE 18.24 BY 3.78 ;
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN Q
    DIRECTION OUTPUT ;
  END Q
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q_N
    DIRECTION OUTPUT ;
  END Q_N
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN VDD
    DIRECTION INOUT ;
  END VDD
END sg13g2_sdfrbp_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

MACRO case_cell
  CLASS CORE ;
  SIZE 4.80 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
END case_cell

MACRO case_macro
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
END case_macro
