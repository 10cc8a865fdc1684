// Mock flat netlist, written by hand in the routed netlist's format: the lo macro of slot 0 on its clock buffer with no gate, as in release 1.4, and a solver gate
// expect: no instance with an ENA pin has a name containing
module dsfec (clk_core,
    scan_en);
 input clk_core;
 input scan_en;

 wire clknet_leaf_3_clk_core;
 wire \u_delay_line.u_dl[0].lo_ce ;
 wire _05391_;
 wire sram_clock2605;
 wire _05256_;

 BUFx12f_ASAP7_75t_L clkbuf_sram_2605 (.A(clknet_leaf_3_clk_core),
    .Y(sram_clock2605));
 fakeram_32x46 \u_delay_line.u_dl[0].lo.u_macro  (.ce_in(\u_delay_line.u_dl[0].lo_ce ),
    .clk(sram_clock2605));
 ICGx4_ASAP7_75t_L \u_kes.u_array_gate.u_icg  (.ENA(_05391_),
    .GCLK(_05256_),
    .SE(scan_en),
    .CLK(clknet_leaf_3_clk_core));
endmodule
