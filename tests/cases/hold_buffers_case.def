# Layout with two hold buffers where five are expected
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - \u_flop[0] SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - \u_flop[1] SDFHx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - \u_flop[2] SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1404 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 1404 270 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( \u_flop[0] CLK ) ( \u_flop[1] CLK ) ( \u_flop[2] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( \u_flop[0] SE ) ( \u_flop[1] SE ) ( \u_flop[2] SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( \u_flop[0] SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( hold2 A ) + USE SIGNAL ;
    - data_held ( hold2 Y ) ( \u_flop[0] D ) + USE SIGNAL ;
    - chain_1 ( \u_flop[0] QN ) ( hold1 A ) ( \u_flop[2] D ) + USE SIGNAL ;
    - chain_1_held ( hold1 Y ) ( \u_flop[1] SI ) + USE SIGNAL ;
    - chain_2 ( \u_flop[1] QN ) ( \u_flop[2] SI ) ( \u_flop[1] D ) + USE SIGNAL ;
    - scan_out ( \u_flop[2] QN ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M2 ( 100 135 ) ( 900 * ) ;
END NETS
END DESIGN
