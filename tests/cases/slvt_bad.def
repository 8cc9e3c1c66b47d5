VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kirkwall ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u_a AND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - u_e SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_f BUFx2_ASAP7_75t_R + PLACED ( 8000 2160 ) FS ;
    - u_g OR2x2_ASAP7_75t_R + PLACED ( 9000 2160 ) FS ;
    - u_h XOR2xp5_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u_macro fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
