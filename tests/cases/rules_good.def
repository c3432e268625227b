VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20480 0 ) ( 20480 7040 ) ( 12288 7040 ) ( 12288 12800 ) ( 0 12800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 12 DO 426 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 266 STEP 48 LAYER M5 ;
TRACKS X 12 DO 426 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 200 STEP 64 LAYER M6 ;
TRACKS X 16 DO 320 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 200 STEP 64 LAYER M7 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 270 ) FS ;
    - ff_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - ff_b SDFHx1_ASAP7_75t_L + PLACED ( 2484 270 ) FS ;
    - wide_0 AOI222xp33_ASAP7_75t_L + PLACED ( 4050 270 ) FS ;
    - clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - clkbuf_leaf BUFx4_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3888 270 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1200 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 )
      NEW M8 144 + SHAPE STRIPE ( 0 2000 ) ( 12000 2000 )
      NEW M6 32 + SHAPE STRIPE ( 4000 1168 ) ( 4400 1168 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK
      + ROUTED M4 ( 0 1200 ) ( 588 1200 ) VIA45
      NEW M5 ( 588 1200 ) ( 588 464 ) VIA56
      NEW M6 ( 588 464 ) ( 5604 464 ) VIA56
      NEW M5 ( 5604 464 ) ( 5604 135 ) VIA45
      NEW M4 ( 5604 135 ) ( 5500 135 ) ;
    - clk_trunk ( clkbuf_root Y ) ( clkbuf_leaf A ) + USE CLOCK
      + ROUTED M4 ( 5700 135 ) ( 5748 135 ) VIA45
      NEW M5 ( 5748 135 ) ( 5748 848 ) VIA56
      NEW M6 ( 5748 848 ) ( 9900 848 ) VIA56
      NEW M5 ( 9900 848 ) ( 9900 135 ) VIA45
      NEW M4 ( 9900 135 ) ( 9800 135 ) ;
    - clk_leaf ( clkbuf_leaf Y ) ( ff_a CLK ) ( ff_b CLK ) + USE CLOCK
      + ROUTED M2 ( 10000 135 ) ( 1500 135 ) ;
    - n_data ( ff_a QN ) ( ff_b SI ) + USE SIGNAL
      + ROUTED M6 ( 2000 528 ) ( 3024 528 ) VIA67
      NEW M7 ( 3024 528 ) ( 3024 2000 ) ;
    - hclk ( PIN hclk ) + USE SIGNAL ;
END NETS
END DESIGN
