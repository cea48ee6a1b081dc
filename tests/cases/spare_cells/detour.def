VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - u_macro case_macro + FIXED ( 80000 30000 ) N ;
    - u_alpha.r0 case_cell + PLACED ( 98000 75000 ) N ;
    - u_alpha.r1 case_cell + PLACED ( 90000 20000 ) N ;
    - spare_alpha_0_inv_0 sg13g2_inv_1 + PLACED ( 100000 23780 ) FS ;
    - spare_alpha_0_tie_0 sg13g2_tielo + PLACED ( 102000 23780 ) FS ;
END COMPONENTS
NETS 1 ;
    - spare_alpha_0_tie_0_net ( spare_alpha_0_tie_0 L_LO ) ( spare_alpha_0_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
