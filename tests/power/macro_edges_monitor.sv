// Clock-pin edges of the delay-line macros against their enabled cycles
`timescale 1ns/1fs

module macro_edges_monitor;

  localparam int PLACES = 8;

  wire clk_core = dsfec_tb.clk_core;
  wire rst_core_n = dsfec_tb.rst_core_n;
  wire [PLACES-1:0] macro_clock;
  wire [PLACES-1:0] macro_enable;

  // Place 2s is u_dl[s].lo and place 2s + 1 is u_dl[s].hi, as in the memory model
`ifdef MACRO_EDGES_RTL
  assign macro_clock[0] = dsfec_tb.dut.u_delay_line.u_dl[0].lo.u_macro.clk;
  assign macro_clock[1] = dsfec_tb.dut.u_delay_line.u_dl[0].hi.u_macro.clk;
  assign macro_clock[2] = dsfec_tb.dut.u_delay_line.u_dl[1].lo.u_macro.clk;
  assign macro_clock[3] = dsfec_tb.dut.u_delay_line.u_dl[1].hi.u_macro.clk;
  assign macro_clock[4] = dsfec_tb.dut.u_delay_line.u_dl[2].lo.u_macro.clk;
  assign macro_clock[5] = dsfec_tb.dut.u_delay_line.u_dl[2].hi.u_macro.clk;
  assign macro_clock[6] = dsfec_tb.dut.u_delay_line.u_dl[3].lo.u_macro.clk;
  assign macro_clock[7] = dsfec_tb.dut.u_delay_line.u_dl[3].hi.u_macro.clk;
  assign macro_enable[0] = dsfec_tb.dut.u_delay_line.u_dl[0].lo.u_macro.ce_in;
  assign macro_enable[1] = dsfec_tb.dut.u_delay_line.u_dl[0].hi.u_macro.ce_in;
  assign macro_enable[2] = dsfec_tb.dut.u_delay_line.u_dl[1].lo.u_macro.ce_in;
  assign macro_enable[3] = dsfec_tb.dut.u_delay_line.u_dl[1].hi.u_macro.ce_in;
  assign macro_enable[4] = dsfec_tb.dut.u_delay_line.u_dl[2].lo.u_macro.ce_in;
  assign macro_enable[5] = dsfec_tb.dut.u_delay_line.u_dl[2].hi.u_macro.ce_in;
  assign macro_enable[6] = dsfec_tb.dut.u_delay_line.u_dl[3].lo.u_macro.ce_in;
  assign macro_enable[7] = dsfec_tb.dut.u_delay_line.u_dl[3].hi.u_macro.ce_in;
`else
  assign macro_clock[0] = dsfec_tb.dut.\u_delay_line.u_dl[0].lo.u_macro .clk;
  assign macro_clock[1] = dsfec_tb.dut.\u_delay_line.u_dl[0].hi.u_macro .clk;
  assign macro_clock[2] = dsfec_tb.dut.\u_delay_line.u_dl[1].lo.u_macro .clk;
  assign macro_clock[3] = dsfec_tb.dut.\u_delay_line.u_dl[1].hi.u_macro .clk;
  assign macro_clock[4] = dsfec_tb.dut.\u_delay_line.u_dl[2].lo.u_macro .clk;
  assign macro_clock[5] = dsfec_tb.dut.\u_delay_line.u_dl[2].hi.u_macro .clk;
  assign macro_clock[6] = dsfec_tb.dut.\u_delay_line.u_dl[3].lo.u_macro .clk;
  assign macro_clock[7] = dsfec_tb.dut.\u_delay_line.u_dl[3].hi.u_macro .clk;
  assign macro_enable[0] = dsfec_tb.dut.\u_delay_line.u_dl[0].lo.u_macro .ce_in;
  assign macro_enable[1] = dsfec_tb.dut.\u_delay_line.u_dl[0].hi.u_macro .ce_in;
  assign macro_enable[2] = dsfec_tb.dut.\u_delay_line.u_dl[1].lo.u_macro .ce_in;
  assign macro_enable[3] = dsfec_tb.dut.\u_delay_line.u_dl[1].hi.u_macro .ce_in;
  assign macro_enable[4] = dsfec_tb.dut.\u_delay_line.u_dl[2].lo.u_macro .ce_in;
  assign macro_enable[5] = dsfec_tb.dut.\u_delay_line.u_dl[2].hi.u_macro .ce_in;
  assign macro_enable[6] = dsfec_tb.dut.\u_delay_line.u_dl[3].lo.u_macro .ce_in;
  assign macro_enable[7] = dsfec_tb.dut.\u_delay_line.u_dl[3].hi.u_macro .ce_in;
`endif

  // Counting starts at a falling edge of clk_core with rst_core_n high, when
  // the reset has cleared every gate latch and chip enable. Both counts are
  // taken at falling edges only, so a rising edge of a gated clock that is
  // still passing through its buffers when the bench calls $finish counts on
  // neither side.
  bit armed = 1'b0;
  int unsigned core_edges = 0;

  always @(negedge clk_core) begin
    if (armed) core_edges <= core_edges + 1;
    if (rst_core_n === 1'b1) armed <= 1'b1;
  end

  string place_names [PLACES] = '{"u_dl[0].lo", "u_dl[0].hi", "u_dl[1].lo", "u_dl[1].hi",
                                  "u_dl[2].lo", "u_dl[2].hi", "u_dl[3].lo", "u_dl[3].hi"};

  int unsigned pin_edges [PLACES];
  int unsigned enabled_cycles [PLACES];
  int unsigned model_start [PLACES];
  int unsigned model_accesses [PLACES];
  int unsigned unknown_clocks [PLACES];
  int unsigned unknown_enables [PLACES];

  for (genvar place = 0; place < PLACES; place++) begin : u_place
    int unsigned rising = 0;
    int unsigned rising_unknown = 0;
    logic last_clock = 1'bx;
    logic enable_sample = 1'b0;

    // every change of the pin, so that a rise out of or into X is seen
    always @(macro_clock[place]) begin
      if (armed) begin
        if (macro_clock[place] === 1'b1 && last_clock === 1'b0) rising++;
        else if (macro_clock[place] !== 1'b0) rising_unknown++;
      end
      last_clock = macro_clock[place];
    end

    // The enable seen at a falling edge is the one that the next rising
    // edge samples, and the one that an ICG latches while the clock is low.
    always @(negedge clk_core) begin
      if (armed) begin
        enabled_cycles[place] <= enabled_cycles[place] + (enable_sample ? 1 : 0);
        pin_edges[place] <= rising;
        unknown_clocks[place] <= rising_unknown;
        model_accesses[place] <= fakeram_access_pkg::access_count[place] - model_start[place];
      end
      if (!armed) model_start[place] <= fakeram_access_pkg::access_count[place];
      if (macro_enable[place] === 1'b1 || macro_enable[place] === 1'b0) begin
        enable_sample <= macro_enable[place];
      end else begin
        enable_sample <= 1'b0;
        if (armed || rst_core_n === 1'b1) unknown_enables[place] <= unknown_enables[place] + 1;
      end
    end

    initial begin
      pin_edges[place] = 0;
      enabled_cycles[place] = 0;
      model_start[place] = 0;
      model_accesses[place] = 0;
      unknown_clocks[place] = 0;
      unknown_enables[place] = 0;
    end
  end

  // The enabled cycles must also equal the accesses that the memory model
  // counted in the same window, which shows that the enable is sampled as
  // the macro samples it. A macro that is never enabled fails too, because
  // equal counts of zero would also pass with the monitor on the wrong pins.
  final begin
    int failures;
    failures = 0;
    if (core_edges == 0) begin
      $display("MACRO EDGES: no clk_core cycle after the reset was seen");
      failures++;
    end
    for (int place = 0; place < PLACES; place++) begin
      string verdict;
      verdict = "ok";
      if (pin_edges[place] != enabled_cycles[place]) verdict = "differ";
      if (model_accesses[place] != enabled_cycles[place]) verdict = "model differs";
      if (enabled_cycles[place] == 0) verdict = "never enabled";
      if (unknown_clocks[place] != 0 || unknown_enables[place] != 0) verdict = "unknown";
      if (verdict != "ok") failures++;
      $display("macro %s: clock edges %0d, enabled cycles %0d, model accesses %0d, unknown clock %0d, unknown enable %0d, %s",
               place_names[place], pin_edges[place], enabled_cycles[place], model_accesses[place],
               unknown_clocks[place], unknown_enables[place], verdict);
    end
    $display("MACRO EDGES WINDOW %0d core cycles from the first falling edge after reset", core_edges);
    if (failures == 0) $display("MACRO EDGES PASS");
    else $display("MACRO EDGES FAIL: %0d of %0d macros", failures, PLACES);
  end

endmodule
