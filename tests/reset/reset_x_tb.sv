// Power-up reset from an unknown state: no control output may be unknown
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.16909;
  localparam real WORD_PERIOD = 1.28600;
  localparam real RING_PERIOD = 10.0;

  // The three resets are low together from power-up and rise apart, each
  // after at least 40 ns and three cycles of its own clock.
  localparam real CORE_RELEASE = 41.3;
  localparam real WORD_RELEASE = 44.9;
  localparam real RING_RELEASE = 47.2;
  localparam real RUN_TIME = 3000.0;

  int failures = 0;
  int core_samples = 0;
  int ring_samples = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Clocks at their functional rates, in unrelated phases
  logic clk_core = 1'b0;
  logic clk_word = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.31;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #0.77;
    forever #(WORD_PERIOD / 2) clk_word = ~clk_word;
  end

  initial begin
    #3.9;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Inputs: no words and no ring access. Data inputs stay unknown, as they
  // are while the DSP is not locked.
  logic rst_core_n = 1'b0;
  logic rst_word_n = 1'b0;
  logic rst_ring_n = 1'b0;

  wire        fs_valid;
  wire [31:0] fs_data;
  wire [3:0]  fs_fixed;
  wire [3:0]  fs_erased;
  wire        fs_first;
  wire        fs_last;
  wire        fs_sof;
  wire        fs_status_valid;
  wire [11:0] fs_status;
  wire        fs_sync;
  wire        ring_out;
  wire [7:0]  scan_out;

  dsfec dut (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .dsp_valid       (1'b0),
    .dsp_data        (32'hx),
    .dsp_mark        (8'hx),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .fs_valid        (fs_valid),
    .fs_data         (fs_data),
    .fs_fixed        (fs_fixed),
    .fs_erased       (fs_erased),
    .fs_first        (fs_first),
    .fs_last         (fs_last),
    .fs_sof          (fs_sof),
    .fs_status_valid (fs_status_valid),
    .fs_status       (fs_status),
    .fs_sync         (fs_sync),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in         (1'bx),
    .ring_shift      (1'b0),
    .ring_capture    (1'b0),
    .ring_update     (1'b0),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_in         (8'hx),
    .scan_out        (scan_out)
  );

  // A reset ends at the second edge of its own clock after its pin rises.
  bit core_out_of_reset = 0;
  bit word_out_of_reset = 0;
  bit ring_out_of_reset = 0;

  initial begin
    #CORE_RELEASE rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    core_out_of_reset = 1;
  end

  initial begin
    #WORD_RELEASE rst_word_n = 1'b1;
    repeat (2) @(posedge clk_word);
    word_out_of_reset = 1;
  end

  initial begin
    #RING_RELEASE rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    ring_out_of_reset = 1;
  end

  // Core outputs, between edges
  initial begin
    wait (core_out_of_reset);
    forever begin
      @(negedge clk_core);
      core_samples++;
      if ($isunknown({fs_valid, fs_first, fs_last, fs_sof, fs_status_valid, fs_sync})) begin
        fail($sformatf("control output unknown: fs_valid %b fs_first %b fs_last %b fs_sof %b fs_status_valid %b fs_sync %b",
                       fs_valid, fs_first, fs_last, fs_sof, fs_status_valid, fs_sync));
      end
      if (fs_valid !== 1'b1 && {fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof} !== '0) begin
        fail($sformatf("fs_valid is %b but fs_data %h fs_fixed %b fs_erased %b fs_first %b fs_last %b fs_sof %b",
                       fs_valid, fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof));
      end
      if (fs_status_valid !== 1'b1 && fs_status !== '0) begin
        fail($sformatf("fs_status_valid is %b but fs_status %h", fs_status_valid, fs_status));
      end

      // Nothing was offered, so nothing may come out
      if (fs_valid === 1'b1 || fs_status_valid === 1'b1 || fs_sync === 1'b1) begin
        fail($sformatf("output active with no input: fs_valid %b fs_status_valid %b fs_sync %b",
                       fs_valid, fs_status_valid, fs_sync));
      end
    end
  end

  // Ring output: bit 0 of the segment, erase_threshold[0], whose default is 1
  initial begin
    wait (ring_out_of_reset);
    forever begin
      @(negedge clk_ring);
      ring_samples++;
      if (ring_out !== 1'b1) begin
        fail($sformatf("ring_out is %b after the ring reset, expected the default 1", ring_out));
      end
    end
  end

  initial begin
    #RUN_TIME;
    if (!(core_out_of_reset && word_out_of_reset && ring_out_of_reset)) begin
      fail("a reset did not end");
    end
    if (core_samples < 1000 || ring_samples < 100) begin
      fail($sformatf("only %0d core and %0d ring samples", core_samples, ring_samples));
    end
    if (failures == 0) begin
      $display("RESET PASS: %0d core and %0d ring samples after reset, no control output unknown",
               core_samples, ring_samples);
    end else begin
      $display("RESET FAIL: %0d failures", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
