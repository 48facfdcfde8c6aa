VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 97920 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_west fakeram_256x128 + FIXED ( 5000 8000 ) N ;
    - u_east fakeram_256x128 + FIXED ( 29220 8000 ) N ;
    - u_hold BUFx2_ASAP7_75t_L + PLACED ( 23000 50000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 22000 40000 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - spare_c00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 2000 49950 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 2400 49950 ) N ;
    - spare_c00_nand2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 3600 49950 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59988 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 99958 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 99958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 800 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop_a CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_flop_b CLK ) + USE CLOCK ;
    - spare_c00_low ( spare_c00_tie_low L ) ( spare_c00_sdfhx1_0 D ) ( spare_c00_nand2x1_0 A ) + USE SIGNAL ;
    - hold_out ( u_hold Y ) ( spare_c00_nand2x1_0 B ) + USE SIGNAL ;
    - spare_out ( spare_c00_nand2x1_0 Y ) ( u_hold A ) + USE SIGNAL ;
END NETS
END DESIGN
