# good_taken.def with the spare XOR2 on the list of spares taken, though nothing connects it
# expect: spare_core_01_xor2 is listed as taken for eco_idle_gate but drives nothing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - spare_core_01_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 4104 4860 ) N ;
    - spare_core_01_nand2_1 NAND2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 4428 4860 ) N ;
    - spare_core_01_nor2_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 4752 4860 ) N ;
    - spare_core_01_nor2_1 NOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 5076 4860 ) N ;
    - spare_core_01_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 5400 4860 ) N ;
    - spare_core_01_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 5562 4860 ) N ;
    - spare_core_01_ao21 AO21x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 5724 4860 ) N ;
    - spare_core_01_oa21 OA21x2_ASAP7_75t_R + SOURCE DIST + FIXED ( 6048 4860 ) N ;
    - spare_core_01_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST + FIXED ( 6426 4860 ) N ;
    - spare_core_01_buf BUFx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 7074 4860 ) N ;
    - spare_core_01_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 7344 4860 ) N ;
    - spare_core_01_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 8694 4860 ) N ;
    - spare_core_01_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 8856 4860 ) N ;
    - clkbuf_core BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10044 5130 ) FS ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 11016 5130 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 12420 5130 ) FS ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 14040 5130 ) FS ;
    - u_pad_logic INVx1_ASAP7_75t_R + PLACED ( 14526 5130 ) FS ;
    - in_buffer BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 2160 4860 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 17570 4860 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -4000 ) ( 1000 4000 )
        + FIXED ( 10000 5000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10044 42 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6048 9958 ) N ;
    - clk_word + NET clk_word + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8022 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5022 ) N ;
    - fs_valid + NET fs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5022 ) N ;
END PINS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf_core A ) + USE CLOCK ;
    - clk_core_leaf ( clkbuf_core Y ) ( spare_core_01_flop CLK ) ( u_icg CLK ) + USE CLOCK ;
    - clk_core_gated ( u_icg GCLK ) ( u_flop CLK ) + USE CLOCK ;
    - clk_ring ( PIN clk_ring ) + USE CLOCK ;
    - clk_word ( PIN clk_word ) + USE CLOCK ;
    - spare_core_01_high ( spare_core_01_tiehi H )
      ( spare_core_01_nand2_1 A ) ( spare_core_01_nand2_1 B ) ( spare_core_01_oa21 A1 ) ( spare_core_01_oa21 A2 )
      ( spare_core_01_oa21 B ) + USE SIGNAL ;
    - spare_core_01_low ( spare_core_01_tielo L ) ( spare_core_01_nor2_0 A ) ( spare_core_01_nor2_0 B )
      ( spare_core_01_nor2_1 A ) ( spare_core_01_nor2_1 B ) ( spare_core_01_inv_0 A ) ( spare_core_01_inv_1 A )
      ( spare_core_01_ao21 A1 ) ( spare_core_01_ao21 A2 ) ( spare_core_01_ao21 B ) ( spare_core_01_xor2 A )
      ( spare_core_01_xor2 B ) ( spare_core_01_buf A ) ( spare_core_01_flop SI )
      ( spare_core_01_flop SE ) + USE SIGNAL ;
    - dsp_valid ( PIN dsp_valid ) ( in_buffer A ) + USE SIGNAL ;
    - dsp_valid_buffered ( in_buffer Y ) ( u_logic A ) ( u_icg ENA ) + USE SIGNAL ;
    - logic_out ( u_logic Y ) ( u_flop D ) ( u_pad_logic A ) ( spare_core_01_nand2_0 A ) + USE SIGNAL ;
    - eco_new_reg_d ( spare_core_01_nand2_0 Y ) ( spare_core_01_flop D ) + USE SIGNAL ;
    - eco_new_reg_qn ( spare_core_01_flop QN ) ( spare_core_01_nand2_0 B ) + USE SIGNAL ;
    - fs_valid_internal ( u_flop QN ) ( out_buffer A ) ( u_logic B ) + USE SIGNAL ;
    - fs_valid ( PIN fs_valid ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
