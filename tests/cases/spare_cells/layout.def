VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 13 ;
    - u_macro case_macro + FIXED ( 150000 50000 ) N ;
    - u_alpha.r0 case_cell + PLACED ( 20000 20000 ) N ;
    - u_alpha.r1 case_cell + PLACED ( 40000 20000 ) FS ;
    - u_beta.r0 case_cell + PLACED ( 100000 60000 ) N ;
    - u_gamma\[0\].r0 case_cell + PLACED ( 120000 60000 ) N ;
    - spare_alpha_0_sdfrbp_0 sg13g2_sdfrbp_1 + PLACED ( 25000 23780 ) N ;
    - spare_alpha_0_nand2_0 sg13g2_nand2_1 + PLACED ( 44000 23780 ) N ;
    - spare_alpha_0_inv_0 sg13g2_inv_1 + PLACED ( 46000 23780 ) N ;
    - spare_alpha_0_tie_0 sg13g2_tielo + PLACED ( 48000 23780 ) N ;
    - spare_beta_0_sdfrbp_0 sg13g2_sdfrbp_1 + PLACED ( 100000 63780 ) FS ;
    - spare_beta_0_nand2_0 sg13g2_nand2_1 + PLACED ( 119000 63780 ) FS ;
    - spare_beta_0_inv_0 sg13g2_inv_1 + PLACED ( 121000 63780 ) FS ;
    - spare_beta_0_tie_0 sg13g2_tielo + PLACED ( 123000 63780 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 60000 0 ) ( 80000 100000 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( u_alpha.r0 CLK ) ( u_alpha.r1 CLK ) ( u_beta.r0 CLK ) ( u_gamma\[0\].r0 CLK )
      ( spare_alpha_0_sdfrbp_0 CLK ) ( spare_beta_0_sdfrbp_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 360 50000 ) ( 25000 * ) ;
    - spare_alpha_0_tie_0_net ( spare_alpha_0_tie_0 L_LO ) ( spare_alpha_0_sdfrbp_0 D ) ( spare_alpha_0_sdfrbp_0 SCD )
      ( spare_alpha_0_sdfrbp_0 SCE ) ( spare_alpha_0_sdfrbp_0 RESET_B ) ( spare_alpha_0_nand2_0 A )
      ( spare_alpha_0_nand2_0 B ) ( spare_alpha_0_inv_0 A ) + USE SIGNAL ;
    - spare_beta_0_tie_0_net ( spare_beta_0_tie_0 L_LO ) ( spare_beta_0_sdfrbp_0 D ) ( spare_beta_0_sdfrbp_0 SCD )
      ( spare_beta_0_sdfrbp_0 SCE ) ( spare_beta_0_sdfrbp_0 RESET_B ) ( spare_beta_0_nand2_0 A )
      ( spare_beta_0_nand2_0 B ) ( spare_beta_0_inv_0 A ) + USE SIGNAL ;
    - data ( u_alpha.r0 D ) ( u_alpha.r1 D ) + USE SIGNAL ;
END NETS
END DESIGN
