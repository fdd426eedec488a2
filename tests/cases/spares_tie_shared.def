VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_tie_shared ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 15 ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - spare_c00_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3510 2160 ) N ;
    - spare_c00_ao22 AO22x1_ASAP7_75t_L + FIXED ( 2160 2430 ) FS ;
    - spare_c00_ao21 AO21x1_ASAP7_75t_L + FIXED ( 2646 2430 ) FS ;
    - spare_c00_oa21 OA21x2_ASAP7_75t_L + FIXED ( 3078 2430 ) FS ;
    - spare_c00_nand NAND2x1_ASAP7_75t_L + FIXED ( 3510 2430 ) FS ;
    - spare_c00_nor NOR2x1_ASAP7_75t_L + FIXED ( 2160 2700 ) N ;
    - spare_c00_inv INVx1_ASAP7_75t_L + FIXED ( 2808 2700 ) N ;
    - spare_c00_invx2 INVx2_ASAP7_75t_L + FIXED ( 2970 2700 ) N ;
    - spare_c00_buf BUFx2_ASAP7_75t_L + FIXED ( 3186 2700 ) N ;
    - spare_c00_tie TIELOx1_ASAP7_75t_L + FIXED ( 3456 2700 ) N ;
    - spare_c00_xnor XNOR2x1_ASAP7_75t_L + FIXED ( 3726 2700 ) N ;
    - u_logic_near NAND2x1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - u_logic_far NAND2x1_ASAP7_75t_L + PLACED ( 32400 32400 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 6480 6480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_1 CLK ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tie L ) ( spare_c00_flop_0 D ) ( spare_c00_flop_1 D )
      ( spare_c00_ao22 A1 ) ( spare_c00_ao22 A2 ) ( spare_c00_ao22 B1 ) ( spare_c00_ao22 B2 )
      ( spare_c00_ao21 A1 ) ( spare_c00_ao21 A2 ) ( spare_c00_ao21 B ) ( spare_c00_oa21 A1 ) ( spare_c00_oa21 A2 )
      ( spare_c00_oa21 B ) ( spare_c00_nand A ) ( spare_c00_nand B )
      ( spare_c00_nor A ) ( spare_c00_nor B )
      ( spare_c00_inv A ) ( spare_c00_invx2 A ) ( spare_c00_buf A ) ( spare_c00_xnor A ) ( spare_c00_xnor B )
      ( u_logic_near A ) + USE SIGNAL ;
END NETS
END DESIGN
