VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_untied_input ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 9 ;
    - spare_0_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - spare_0_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 2322 2160 ) N ;
    - spare_0_0_inv_0 INVx2_ASAP7_75t_L + FIXED ( 2646 2160 ) N ;
    - spare_0_0_flop_0 DFFHQNx1_ASAP7_75t_L
      + FIXED ( 2160 2430 ) FS ;
    - spare_0_1_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 22160 2160 ) N ;
    - spare_0_1_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 22322 2160 ) N ;
    - spare_0_1_flop_0 DFFHQNx1_ASAP7_75t_L + FIXED ( 22160 2430 ) FS ;
    - u_driver BUFx2_ASAP7_75t_L + PLACED ( 12160 2160 ) N ;
    - u_load INVx2_ASAP7_75t_L + PLACED ( 12484 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - spare_0_0_low ( spare_0_0_tielo_0 L ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B )
      ( spare_0_0_inv_0 A ) ( spare_0_0_flop_0 D ) ( spare_0_0_flop_0 CLK ) + USE SIGNAL ;
    - spare_0_1_low ( spare_0_1_tielo_0 L ) ( spare_0_1_nand2_0 A ) ( spare_0_1_flop_0 CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_driver A ) + USE SIGNAL ;
    - data_out ( u_driver Y ) ( u_load A ) ( spare_0_1_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
