# Bad input for the floorplan check of the tile: a small placed tile in
# which scan_out[1] sits on the top edge. Every check passes except that of
# the signal pins, so the check must exit with 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3618 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 27 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 27 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 27 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 27 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 27 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 27 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 27 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 27 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_L + PLACED ( 1188 2430 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_L + PLACED ( 1296 2430 ) FS ;
    - tap3 TAPCELL_ASAP7_75t_L + PLACED ( 1404 2430 ) FS ;
    - tap4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - tap5 TAPCELL_ASAP7_75t_L + PLACED ( 1188 2700 ) N ;
    - tap6 TAPCELL_ASAP7_75t_L + PLACED ( 1296 2700 ) N ;
    - tap7 TAPCELL_ASAP7_75t_L + PLACED ( 1404 2700 ) N ;
    - tap8 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
    - tap9 TAPCELL_ASAP7_75t_L + PLACED ( 1188 2970 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + FIXED ( 1305 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + FIXED ( 1521 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 1740 100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + FIXED ( 1953 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2172 4220 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - link0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) + USE SIGNAL ;
    - link2 ( flop2 QN ) ( flop3 SI ) + USE SIGNAL ;
    - link3 ( flop3 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
