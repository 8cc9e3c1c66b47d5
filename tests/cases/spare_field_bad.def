VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kirkwall ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 156600 42660 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2820 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 2820 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_write_buffer.u_pr0_bank0.u_sram fakeregfile_64x64 + FIXED ( 30000 8100 ) N ;
    - u_ingress.held_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 60000 29970 ) N ;
    - u_tx_a.u_lane_clock_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 140000 4860 ) N ;
    - spare_g00_inv INVx2_ASAP7_75t_SL + PLACED ( 20034 19980 ) N ;
    - spare_g00_buf BUFx4_ASAP7_75t_R + PLACED ( 150012 19980 ) N ;
    - spare_g00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 27918 19980 ) N ;
    - spare_g00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 20520 19980 ) N ;
    - spare_g00_and2 AND2x2_ASAP7_75t_R + PLACED ( 21006 19980 ) N ;
    - spare_g00_or2 OR2x4_ASAP7_75t_R + PLACED ( 21492 19980 ) N ;
    - spare_g00_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 22086 19980 ) N ;
    - spare_g00_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 22626 19980 ) N ;
    - spare_g00_xor2 XOR2x2_ASAP7_75t_R + PLACED ( 20034 20250 ) FS ;
    - spare_g00_ao21 AO21x1_ASAP7_75t_R + PLACED ( 20736 20250 ) FS ;
    - spare_g00_flop SDFHx1_ASAP7_75t_R + PLACED ( 21168 20250 ) FS ;
    - spare_g00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 22626 20250 ) FS ;
    - spare_g00_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 22896 20250 ) FS ;
END COMPONENTS
NETS 5 ;
    - spare_g00_low ( spare_g00_tie_low L ) ( spare_g00_inv A ) ( spare_g00_buf A )
      ( spare_g00_nand2 A ) ( spare_g00_nand2 B ) ( spare_g00_nor2 A ) ( spare_g00_nor2 B )
      ( spare_g00_and2 A ) ( spare_g00_and2 B ) ( spare_g00_or2 A ) ( spare_g00_or2 B )
      ( spare_g00_aoi21 A1 ) ( spare_g00_aoi21 A2 ) ( spare_g00_aoi21 B ) ( spare_g00_oai21 A1 )
      ( spare_g00_oai21 A2 ) ( spare_g00_oai21 B ) ( spare_g00_xor2 A ) ( spare_g00_ao21 A1 )
      ( spare_g00_ao21 A2 ) ( spare_g00_ao21 B ) ( spare_g00_flop D ) + USE SIGNAL ;
    - stray ( spare_g00_xor2 Y ) ( u_ingress.held_reg\[0\] D ) + USE SIGNAL ;
    - clknet_leaf_3_core_clk ( spare_g00_flop CLK ) ( u_ingress.held_reg\[0\] CLK )
      ( u_tx_a.u_lane_clock_gate.u_cell CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g00_flop SE ) ( u_ingress.held_reg\[0\] SE ) + USE SIGNAL ;
    - spare_g00_scan ( spare_g00_flop QN ) + USE SIGNAL
      + ROUTED M2 ( 21500 20385 ) ( 21700 * ) ;
END NETS
END DESIGN
