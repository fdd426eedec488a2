VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile_pin_north ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
    - spare_flop SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 1000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 1192 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 1384 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 1576 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 808 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 616 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 4120 424 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 2016 1960 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( spare_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( spare_flop SE ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ( spare_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_0_out ( flop_1 QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - q_out ( flop_3 QN ) ( PIN q_out ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
