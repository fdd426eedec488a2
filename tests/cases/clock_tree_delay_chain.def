VERSION 5.8 ;
DESIGN delay_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
- root BUFx12f_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- delay BUFx4_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
- leaf BUFx8_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk_fab + NET clk_fab + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
- clk_fab ( PIN clk_fab ) ( root A ) + USE CLOCK ;
- clknet_root ( root Y ) ( delay A ) + USE CLOCK ;
- clknet_delay ( delay Y ) ( leaf A ) + USE CLOCK ;
- clknet_leaf ( leaf Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
END NETS
END DESIGN
