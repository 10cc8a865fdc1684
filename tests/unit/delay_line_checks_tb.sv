// Unit test of the delay line's own checks
`timescale 1ns / 1ps

module delay_line_checks_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // rst stands for the reset synchronizer's output, which a two-state start
  // can leave at 0 until the reset at the pin comes through.
  logic         rst = 1'b0;
  logic         era_valid = 1'b0;
  logic         era_first = 1'b0;
  logic [31:0]  era_data = '0;
  logic [3:0]   era_flags = '0;
  logic         era_drop = 1'b0;
  logic         kes_done = 1'b0;
  logic         kes_short = 1'b0;
  logic [287:0] dl_rd_data;
  logic [2:0]   dl_rd_sel;

  delay_line u_delay_line (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .era_valid  (era_valid),
    .era_first  (era_first),
    .era_data   (era_data),
    .era_flags  (era_flags),
    .era_drop   (era_drop),
    .kes_done   (kes_done),
    .kes_short  (kes_short),
    .dl_rd_data (dl_rd_data),
    .dl_rd_sel  (dl_rd_sel)
  );

  localparam int RESET_FIRST = 30;
  localparam int RESET_LAST = 33;
  localparam int START = 40;
  localparam int SHORT_START = START + 80;
  localparam int LAST_EDGE = START + 300;

  // One bad input after the reset, by name
  string test_case = "random_start";

  initial begin
    if ($value$plusargs("case=%s", test_case)) begin
      $display("delay_line_checks_tb: case %s", test_case);
    end
    if (test_case != "random_start" && test_case != "write_read" && test_case != "long_codeword"
        && test_case != "early_done") begin
      $fatal(1, "delay_line_checks_tb: unknown case %s", test_case);
    end
  end

  // Inputs for edge e, set half a cycle before it
  int edge_number = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  always @(negedge clk) begin
    int e;
    int w;
    e = edge_number + 1;

    rst <= (e >= RESET_FIRST && e <= RESET_LAST);
    era_valid <= 1'b0;
    era_first <= 1'b0;
    era_data <= 32'(e * 32'h9E37_79B9);
    era_flags <= 4'(e);
    kes_done <= 1'b0;
    kes_short <= 1'b0;

    // Before the reset the inputs break every check
    if (e < RESET_FIRST) begin
      era_valid <= 1'b1;
      kes_done <= 1'b1;
    end

    // A full codeword and a shortened one, as the syndrome unit and the
    // solver hand them over
    w = e - START - 4;
    if (w >= 0 && w < 62) begin
      era_valid <= 1'b1;
      era_first <= (w == 0);
    end
    w = e - SHORT_START - 4;
    if (w >= 0 && w < 40) begin
      era_valid <= 1'b1;
      era_first <= (w == 0);
    end
    if (e == START + 98 && test_case != "write_read") begin
      kes_done <= 1'b1;
    end
    if (e == SHORT_START + 98) begin
      kes_done <= 1'b1;
      kes_short <= 1'b1;
    end

    // Bad inputs: the solver done while its codeword is still written, a
    // 63rd word, and a second solver done while a read runs
    if (e == START + 20 && test_case == "write_read") begin
      kes_done <= 1'b1;
    end
    if (e == START + 66 && test_case == "long_codeword") begin
      era_valid <= 1'b1;
    end
    if (e == START + 130 && test_case == "early_done") begin
      kes_done <= 1'b1;
    end

    if (e == LAST_EDGE) begin
      $display("delay_line_checks_tb: end of case %s", test_case);
      $finish;
    end
  end

endmodule
