// Clock gate of one delay-line macro
//
// The clock tree stage hangs this gate where it used to hang the macro's
// clock pin and puts the macro's own strong clock buffer behind it, so the
// cell here drives a single buffer input. An LVT cell keeps its delay, which
// adds to the macro's clock latency, short.
module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
