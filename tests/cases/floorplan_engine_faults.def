VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN engine_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 79920 ) ( 60480 79920 ) ( 60480 40500 ) ( 120960 40500 ) ( 120960 0 ) ;
ROW ROW_0 asap7sc7p5t 16200 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 16200 2430 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 16200 2700 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 16200 2970 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 16200 3240 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 16200 3510 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_tile_0 dsl_tile + FIXED ( 2160 2160 ) N ;
    - u_tile_1 dsl_tile + FIXED ( 2160 15120 ) S ;
    - u_tile_2 dsl_tile + FIXED ( 60480 2160 ) FN ;
    - u_tile_3 dsl_tile + FIXED ( 83160 2160 ) FN ;
    - u_fifo fakeregfile_128x64 + FIXED ( 30240 4320 ) FS ;
    - u_hub_buffer BUFx2_ASAP7_75t_L + PLACED ( 31320 3240 ) N ;
    - u_stray_tap TAPCELL_ASAP7_75t_L + PLACED ( 70200 50220 ) N ;
    - u_core_flop SDFHx1_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
    - u_fab_flop SDFHx1_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
    - u_ready_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 24000 0 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 26016 0 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 28032 0 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 40008 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 14040 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 20016 79920 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 22032 79920 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 24048 79920 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 26064 79920 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 28080 79920 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -400 -12 ) ( 0 12 ) + PLACED ( 60480 60024 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 30096 79920 ) N ;
    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -12 -400 ) ( 12 0 ) + PLACED ( 32112 79920 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M7 400 + SHAPE STRIPE ( 50000 70000 ) ( 80000 70000 ) + USE POWER ;
END SPECIALNETS
NETS 13 ;
    - clk_core ( PIN clk_core ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_core_flop CLK ) + USE SIGNAL ;
    - clk_fab ( PIN clk_fab ) ( u_fab_flop CLK ) ( u_ready_sync.stage1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core_flop SE ) ( u_fab_flop SE ) ( u_ready_sync.stage1 SE ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( u_core_flop D ) ( u_fab_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_tile_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_flop SI ) + USE SIGNAL ;
    - chain_1_1 ( u_core_flop QN ) ( u_fab_flop SI ) + USE SIGNAL ;
    - chain_1_out ( u_fab_flop QN ) ( u_hub_buffer A ) ( u_ready_sync.stage1 D ) + USE SIGNAL ;
    - scan_out[1] ( u_hub_buffer Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_ready_sync.stage1 SI ) + USE SIGNAL ;
    - scan_out[2] ( u_ready_sync.stage1 QN ) ( PIN scan_out[2] ) ( PIN done ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) + ROUTED M4 ( 200 40008 ) ( 30000 * ) NEW M5 ( 30000 40008 ) ( * 60024 )
      NEW M4 ( 30000 60024 ) ( 70000 * ) + USE SIGNAL ;
END NETS
END DESIGN
