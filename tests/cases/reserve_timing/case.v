// written by tests/cases/reserve_timing/cut_path.tcl from release 1.3's routed block and its SPEF (make final in a clean checkout of 78c5453, run r13)
module reserve_case (clk_core, scan_en, scan_in, launch_d, capture_q, side_0, side_1, side_2, side_3, side_4, side_5, side_6, side_7, side_8, side_9, side_10, side_11, side_12, side_13, side_14, side_15, side_16, side_17, side_18);
  input clk_core;
  input scan_en;
  input scan_in;
  input launch_d;
  output capture_q;
  input side_0;
  input side_1;
  input side_2;
  input side_3;
  input side_4;
  input side_5;
  input side_6;
  input side_7;
  input side_8;
  input side_9;
  input side_10;
  input side_11;
  input side_12;
  input side_13;
  input side_14;
  input side_15;
  input side_16;
  input side_17;
  input side_18;
  wire path_0;
  wire path_1;
  wire path_2;
  wire path_3;
  wire path_4;
  wire path_5;
  wire path_6;
  wire path_7;
  wire path_8;
  wire path_9;
  wire path_10;
  wire path_11;
  wire path_12;
  // u_kes.g_element[29].u_pe.delta[7]$_DFF_P_
  SDFHx1_ASAP7_75t_R launch (.CLK(clk_core), .QN(path_0), .D(launch_d), .SE(scan_en), .SI(scan_in));
  // _48752_
  INVx1_ASAP7_75t_L stage_1 (.A(path_0), .Y(path_1));
  // rebuffer622
  INVx1_ASAP7_75t_L stage_2 (.A(path_1), .Y(path_2));
  // _48753_
  AO32x1_ASAP7_75t_R stage_3 (.A1(side_0), .A2(path_1), .A3(path_1), .B1(path_2), .B2(side_1), .Y(path_3));
  // _48754_
  XOR2x2_ASAP7_75t_R stage_4 (.A(side_2), .B(path_3), .Y(path_4));
  // _48755_
  INVx1_ASAP7_75t_R stage_5 (.A(path_4), .Y(path_5));
  // _49164_
  AO33x2_ASAP7_75t_R stage_6 (.A1(side_3), .A2(path_5), .A3(side_4), .B1(side_5), .B2(path_4), .B3(side_6), .Y(path_6));
  // _49165_
  AO221x1_ASAP7_75t_R stage_7 (.A1(side_7), .A2(side_8), .B1(side_9), .B2(side_10), .C(path_6), .Y(path_7));
  // _49350_
  XOR2x2_ASAP7_75t_R stage_8 (.A(side_11), .B(path_7), .Y(path_8));
  // _49352_
  XNOR2x1_ASAP7_75t_R stage_9 (.B(side_12), .Y(path_9), .A(path_8));
  // _49353_
  FAx1_ASAP7_75t_R stage_10 (.SN(path_10), .A(side_13), .B(side_14), .CI(path_9));
  // _49354_
  FAx1_ASAP7_75t_R stage_11 (.SN(path_11), .A(side_15), .B(side_16), .CI(path_10));
  // _49372_
  FAx1_ASAP7_75t_R stage_12 (.SN(path_12), .A(side_17), .B(side_18), .CI(path_11));
  // u_chien_forney.odd_value[3][4]$_DFF_P_
  SDFHx1_ASAP7_75t_R capture (.CLK(clk_core), .QN(capture_q), .D(path_12), .SE(scan_en), .SI(scan_in));
endmodule
