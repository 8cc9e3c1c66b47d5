VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kirkwall ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_return_buffer/u_pr0_sram0/u_macro fakeregfile_64x64 + PLACED ( 20000 20000 ) R90 ;
    - u_ingress/held_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - fab_req_valid + NET fab_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 100000 50000 ) N ;
    - tx_a_valid + NET tx_a_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -24 -24 ) ( 24 24 )
        + PLACED ( 100000 10000 ) N ;
END PINS
END DESIGN
