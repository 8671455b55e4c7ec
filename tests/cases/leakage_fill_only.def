VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leakage_fill_only ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_fill_half FILLERxp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
