# Layout with more cells than its plan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 14 ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 162 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 270 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 378 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 810 0 ) N ;
    - u_or OR2x2_ASAP7_75t_L + PLACED ( 1026 0 ) N ;
    - u_xor XOR2x1_ASAP7_75t_L + PLACED ( 1242 0 ) N ;
    - \u_flop[0] SDFHx1_ASAP7_75t_L + PLACED ( 1566 0 ) N ;
    - \u_flop[1] SDFHx1_ASAP7_75t_L + PLACED ( 2322 0 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 3078 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 3186 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3240 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 3294 0 ) N ;
END COMPONENTS
END DESIGN
