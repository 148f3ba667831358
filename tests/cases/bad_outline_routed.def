# Routed design whose die has grown since the floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 98010 ) ;
ROW ROW_0 asap7sc7p5t 4050 4050 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4050 4320 FS DO 1666 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 4050 93690 N DO 1666 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_flow_table fakeram7_128x64 + FIXED ( 10044 10080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 4050 4050 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 40500 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 50000 40500 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 60000 40500 ) N ;
END COMPONENTS
END DESIGN
