# Power breakdown case: nineteen cells of release 1.4 under their own names and masters, in a small circuit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 19 ;
    - clkbuf_0_clk_core BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 2160 ) N ;
    - u_kes.u_array_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - clkbuf_leaf_37__05256_ BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 6480 2160 ) N ;
    - clkbuf_leaf_78_clk_core BUFx6f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8640 2160 ) N ;
    - sram_clock_buffer2700 BUFx16f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10800 2160 ) N ;
    - u_kes.g_element\[0\].u_pe.delta\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - _62140_ AO21x1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - _46344_ OR2x2_ASAP7_75t_SL + PLACED ( 6480 4320 ) N ;
    - u_delay_line.u_dl\[0\].lo.u_macro fakeram_32x46 + FIXED ( 15000 4320 ) N ;
    - u_delay_line.dl_rd_sel\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 6480 ) N ;
    - _46368_ AO332x1_ASAP7_75t_R + PLACED ( 4320 6480 ) N ;
    - _46375_ AO33x2_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
    - u_out_stage.fs_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 6480 ) N ;
    - _46152_ INVx1_ASAP7_75t_R + PLACED ( 10800 6480 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 540 4320 ) N ;
    - output49 BUFx2_ASAP7_75t_R + SOURCE TIMING + FIXED ( 12960 6480 ) N ;
    - spare_core_01_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 8640 ) N ;
    - spare_core_01_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST + FIXED ( 4320 8640 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 8640 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - dsp_data[0] + NET dsp_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - fs_data[0] + NET fs_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_kes.u_array_gate.u_icg CLK ) ( clkbuf_leaf_78_clk_core A )
      ( sram_clock_buffer2700 A ) + USE CLOCK ;
    - _05256_ ( u_kes.u_array_gate.u_icg GCLK ) ( clkbuf_leaf_37__05256_ A ) + USE CLOCK ;
    - clknet_leaf_37__05256_ ( clkbuf_leaf_37__05256_ Y ) ( u_kes.g_element\[0\].u_pe.delta\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_leaf_78_clk_core ( clkbuf_leaf_78_clk_core Y ) ( u_out_stage.fs_data\[0\]$_DFF_P_ CLK )
      ( u_delay_line.dl_rd_sel\[0\]$_DFF_P_ CLK ) ( spare_core_01_flop CLK ) + USE CLOCK ;
    - sram_clock2605 ( sram_clock_buffer2700 Y ) ( u_delay_line.u_dl\[0\].lo.u_macro clk ) + USE CLOCK ;
    - dsp_data[0] ( PIN dsp_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _62140_ A1 ) + USE SIGNAL ;
    - _23508_ ( _62140_ Y ) ( u_kes.g_element\[0\].u_pe.delta\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00843_ ( u_kes.g_element\[0\].u_pe.delta\[0\]$_DFF_P_ QN ) ( _62140_ A2 ) ( _46344_ A ) + USE SIGNAL ;
    - _05391_ ( _46344_ Y ) ( u_kes.u_array_gate.u_icg ENA ) + USE SIGNAL ;
    - _04886_ ( u_delay_line.u_dl\[0\].lo.u_macro rd_out[0] ) ( _46368_ A1 ) + USE SIGNAL ;
    - _00033_ ( u_delay_line.dl_rd_sel\[0\]$_DFF_P_ QN ) ( _46368_ A2 ) ( _46375_ A3 ) + USE SIGNAL ;
    - _05415_ ( _46368_ Y ) ( _46375_ A1 ) + USE SIGNAL ;
    - _05422_ ( _46375_ Y ) ( u_out_stage.fs_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00001_ ( u_out_stage.fs_data\[0\]$_DFF_P_ QN ) ( _46152_ A ) + USE SIGNAL ;
    - net49 ( _46152_ Y ) ( output49 A ) + USE SIGNAL ;
    - fs_data[0] ( output49 Y ) ( PIN fs_data[0] ) + USE SIGNAL ;
    - spare_core_01_low ( spare_core_01_tielo L ) ( spare_core_01_flop D ) ( spare_core_01_flop SI )
      ( spare_core_01_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
