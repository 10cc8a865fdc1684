// Mock flat netlist, written by hand in the routed netlist's format: the lo macro of slot 0 behind its own gate and buffer, with the hi macro's gate and a solver gate beside it
module dsfec (clk_core,
    scan_en);
 input clk_core;
 input scan_en;

 wire clknet_leaf_3_clk_core;
 wire \u_delay_line.u_dl[0].lo_ce ;
 wire \u_delay_line.u_dl[0].hi_ce ;
 wire _05391_;
 wire lo_gated;
 wire hi_gated;
 wire sram_clock2605;
 wire sram_clock2604;
 wire _05256_;

 ICGx2_ASAP7_75t_L \u_delay_line.u_dl[0].hi.u_gate.u_icg  (.GCLK(hi_gated),
    .CLK(clknet_leaf_3_clk_core),
    .ENA(\u_delay_line.u_dl[0].hi_ce ),
    .SE(scan_en));
 BUFx12f_ASAP7_75t_L clkbuf_sram_2604 (.A(hi_gated),
    .Y(sram_clock2604));
 ICGx2_ASAP7_75t_L \u_delay_line.u_dl[0].lo.u_gate.u_icg  (.GCLK(lo_gated),
    .CLK(clknet_leaf_3_clk_core),
    .ENA(\u_delay_line.u_dl[0].lo_ce ),
    .SE(scan_en));
 BUFx12f_ASAP7_75t_L clkbuf_sram_2605 (.A(lo_gated),
    .Y(sram_clock2605));
 fakeram_32x46 \u_delay_line.u_dl[0].lo.u_macro  (.ce_in(\u_delay_line.u_dl[0].lo_ce ),
    .clk(sram_clock2605));
 TIELOx1_ASAP7_75t_L \u_delay_line.u_dl[0].lo.u_macro_2496  (.L(net2496));
 ICGx4_ASAP7_75t_L \u_kes.u_array_gate.u_icg  (.ENA(_05391_),
    .GCLK(_05256_),
    .SE(scan_en),
    .CLK(clknet_leaf_3_clk_core));
endmodule
