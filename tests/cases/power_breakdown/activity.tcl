# Activity of the power breakdown case: lines of release 1.4's workload activity for its clock, macro clock pin and registers
set "::so::activity(clk_core)" {1.71071e+09 0.499999}
set "::so::activity(u_delay_line.dl_rd_sel\[0\]\$_DFF_P_.CLK)" {1.71071e+09 0.499999}
set "::so::activity(u_delay_line.dl_rd_sel\[0\]\$_DFF_P_.QN)" {2.46749e+07 0.471582}
set "::so::activity(u_delay_line.u_dl\[0\].lo.u_macro.clk)" {1.71071e+09 0.499999}
set "::so::activity(u_kes.g_element\[0\].u_pe.delta\[0\]\$_DFF_P_.CLK)" {8.14399e+08 0.238029}
set "::so::activity(u_kes.g_element\[0\].u_pe.delta\[0\]\$_DFF_P_.QN)" {1.23654e+08 0.647983}
set "::so::activity(u_out_stage.fs_data\[0\]\$_DFF_P_.CLK)" {1.71071e+09 0.499999}
set "::so::activity(u_out_stage.fs_data\[0\]\$_DFF_P_.QN)" {3.39667e+08 0.60994}
