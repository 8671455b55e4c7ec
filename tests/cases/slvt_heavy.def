VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_first INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_second NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_third DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_fourth BUFx2_ASAP7_75t_L
      + PLACED ( 0 1000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 3000 0 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
