// Mock flat netlist, written by hand in the routed netlist's format: the lo macro of slot 0 with its gate and a second gate of the same name part, as a cloned gate would be
// expect: 2 instances with an ENA pin have a name containing
module dsfec (clk_core,
    scan_en);
 input clk_core;
 input scan_en;

 wire clknet_leaf_3_clk_core;
 wire \u_delay_line.u_dl[0].lo_ce ;
 wire lo_gated;
 wire lo_gated_clone;
 wire sram_clock2605;

 ICGx2_ASAP7_75t_L \u_delay_line.u_dl[0].lo.u_gate.u_icg  (.GCLK(lo_gated),
    .CLK(clknet_leaf_3_clk_core),
    .ENA(\u_delay_line.u_dl[0].lo_ce ),
    .SE(scan_en));
 ICGx2_ASAP7_75t_L \u_delay_line.u_dl[0].lo.u_gate.u_icg_clone  (.GCLK(lo_gated_clone),
    .CLK(clknet_leaf_3_clk_core),
    .ENA(\u_delay_line.u_dl[0].lo_ce ),
    .SE(scan_en));
 BUFx12f_ASAP7_75t_L clkbuf_sram_2605 (.A(lo_gated),
    .Y(sram_clock2605));
 fakeram_32x46 \u_delay_line.u_dl[0].lo.u_macro  (.ce_in(\u_delay_line.u_dl[0].lo_ce ),
    .clk(sram_clock2605));
endmodule
