// One delay-line macro, 32 words of 46 bits, one read-write port, clocked
// only in the cycles in which it is written or read
module dl_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic macro_clk;

  macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
