# Floorplan that breaks every target of check_floorplan: a bank turned by 90 degrees, macros off grid,
# the flow table east of the row, cells in the halos, an ingress pin on the north edge, a pin on M8 and 15 chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 240000 ) ;
ROW ROW_0 asap7sc7p5t 4050 4050 N DO 4670 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4050 4320 FS DO 4670 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 4050 4590 N DO 4670 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 4050 4860 FS DO 4670 BY 1 STEP 54 0 ;
ROW ROW_top asap7sc7p5t 4050 235680 N DO 4670 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank_0 fakeram_256x128 + FIXED ( 20016 76800 ) FN ;
    - bank_1 fakeram_256x128 + FIXED ( 50040 76800 ) N ;
    - bank_2 fakeram_256x128 + FIXED ( 80064 76800 ) FN ;
    - bank_3 fakeram_256x128 + FIXED ( 110088 76800 ) E ;
    - bank_4 fakeram_256x128 + FIXED ( 140112 76800 ) FN ;
    - bank_5 fakeram_256x128 + FIXED ( 170137 76801 ) N ;
    - bank_6 fakeram_256x128 + FIXED ( 200160 76800 ) FN ;
    - bank_7 fakeram_256x128 + FIXED ( 230184 76800 ) N ;
    - flow_table fakeram7_128x64 + FIXED ( 250000 100000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 37800 76950 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 60000 120150 ) N ;
END COMPONENTS
PINS 7 ;
    - s0_axis_tvalid + NET s0_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 100 )
      + PLACED ( 130000 239900 ) N ;
    - s1_axis_tvalid + NET s1_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -100 ) ( 12 100 )
      + PLACED ( 100 200000 ) N ;
    - m0_axis_tvalid + NET m0_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -100 ) ( 12 100 )
      + PLACED ( 259900 100000 ) N ;
    - m1_axis_tvalid + NET m1_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -100 ) ( 12 100 )
      + PLACED ( 259900 150000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -12 -100 ) ( 12 100 )
      + PLACED ( 120000 239900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 100 )
      + PLACED ( 140000 239900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 100 )
      + PLACED ( 150000 239900 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_b SI ) ;
    - qa ( flop_a QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
END NETS
END DESIGN
