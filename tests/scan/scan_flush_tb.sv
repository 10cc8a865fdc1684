// Scan flush through every chain of the placed or routed netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int MAX_CYCLES = 4096;

  // Flush pattern: 0011 0101, a walking one, a walking zero, 0011 0101
  localparam int PATTERN_LENGTH = 114;

  function automatic logic pattern_bit(int index);
    logic [7:0] marker;
    marker = 8'b0011_0101;
    if (index < 8) begin
      return marker[7 - index];
    end
    if (index < 57) begin
      return index == 32;
    end
    if (index < 106) begin
      return index != 81;
    end
    if (index < PATTERN_LENGTH) begin
      return marker[7 - (index - 106)];
    end
    return 1'b0;
  endfunction

  // Expected lengths, polarities and clocks: 0 clk_core, 1 clk_word, 2 clk_ring
  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  int chain_clock [CHAINS];
  int longest;
  int cycles;
  bit table_read = 0;

  initial begin
    string path;
    string clock_name;
    int file;
    int index;
    int length;
    int invert;
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "no +expected=FILE with the chain lengths and polarities");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      expected_length[i] = -1;
    end
    while ($fscanf(file, "%d %d %d %s\n", index, length, invert, clock_name) == 4) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "%s: chain %0d out of range", path, index);
      end
      expected_length[index] = length;
      expected_invert[index] = invert;
      case (clock_name)
        "clk_core": chain_clock[index] = 0;
        "clk_word": chain_clock[index] = 1;
        "clk_ring": chain_clock[index] = 2;
        default: $fatal(1, "%s: chain %0d on unknown clock %s", path, index, clock_name);
      endcase
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (expected_length[i] < 1) begin
        $fatal(1, "%s: no length for chain %0d", path, i);
      end
      longest = expected_length[i] > longest ? expected_length[i] : longest;
    end

    // Room to find a chain of up to twice its listed length
    cycles = 2 * longest + PATTERN_LENGTH + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    $display("chains: longest %0d flops, %0d shift cycles after %0d to fill", longest, cycles, longest);
    table_read = 1;
  end

  // Shift mode: every clock at 100 MHz, in phases of their own
  logic clk_core = 1'b0;
  logic clk_word = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.0;
    forever #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #(SHIFT_PERIOD / 2) clk_word = ~clk_word;
  end

  initial begin
    #6.7;
    forever #(SHIFT_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Device
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               fs_valid;
  wire  [31:0]       fs_data;
  wire  [3:0]        fs_fixed;
  wire  [3:0]        fs_erased;
  wire               fs_first;
  wire               fs_last;
  wire               fs_sof;
  wire               fs_status_valid;
  wire  [11:0]       fs_status;
  wire               fs_sync;
  wire               ring_out;

  dsfec dut (
    .clk_word        (clk_word),
    .rst_word_n      (1'b1),
    .dsp_valid       (1'b0),
    .dsp_data        (32'h0),
    .dsp_mark        (8'h0),
    .clk_core        (clk_core),
    .rst_core_n      (1'b1),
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
    .rst_ring_n      (1'b1),
    .ring_in         (1'b0),
    .ring_shift      (1'b0),
    .ring_capture    (1'b0),
    .ring_update     (1'b0),
    .ring_out        (ring_out),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift each chain on its own clock. At falling edge k the chain's output
  // is recorded as seen[k] and pattern bit k is driven, so that bit appears
  // as seen[k + length].
  // Every chain is filled with zeros first, so that no flop is unknown when
  // the pattern goes in. The memory model's assertions are off during the
  // fill: the flops then hold a mix of zeros and unknowns, and an SRAM
  // enable can meet an address that is still unknown.
  logic seen [CHAINS][MAX_CYCLES];
  bit   shifted [CHAINS];
  int   filled = 0;

  initial begin
    $assertoff(0, dut);
    wait (filled == CHAINS);
    $asserton(0, dut);
  end

  task automatic shift_edge(int chain);
    case (chain_clock[chain])
      0: @(negedge clk_core);
      1: @(negedge clk_word);
      default: @(negedge clk_ring);
    endcase
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : u_shift
    initial begin
      shifted[chain] = 0;
      wait (table_read);
      for (int k = 0; k < longest; k++) begin
        shift_edge(chain);
      end
      filled++;
      for (int k = 0; k < cycles; k++) begin
        shift_edge(chain);
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = pattern_bit(k);
      end
      shifted[chain] = 1;
    end
  end

  // Find where the pattern comes out, in either polarity
  function automatic bit pattern_at(int chain, int delay, logic invert);
    for (int m = 0; m < PATTERN_LENGTH; m++) begin
      if (seen[chain][delay + m] !== (pattern_bit(m) ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int failures;
    int found_delay;
    int found_invert;
    int found_count;
    wait (table_read);
    for (int i = 0; i < CHAINS; i++) begin
      wait (shifted[i]);
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      found_count = 0;
      found_delay = -1;
      found_invert = -1;
      for (int delay = 0; delay + PATTERN_LENGTH <= cycles; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (pattern_at(i, delay, 1'(invert))) begin
            found_count++;
            found_delay = delay;
            found_invert = invert;
          end
        end
      end
      if (found_count == 0) begin
        $display("chain %0d: FAIL, pattern not seen within %0d shifts (listed length %0d)",
                 i, cycles, expected_length[i]);
        failures++;
      end else if (found_count > 1) begin
        $display("chain %0d: FAIL, pattern seen %0d times, last after %0d shifts", i, found_count, found_delay);
        failures++;
      end else if (found_delay != expected_length[i] || found_invert != expected_invert[i]) begin
        $display("chain %0d: FAIL, pattern after %0d shifts %0s, expected %0d shifts %0s", i, found_delay,
                 found_invert ? "inverted" : "true", expected_length[i],
                 expected_invert[i] == 1 ? "inverted" : expected_invert[i] == 0 ? "true" : "of unknown polarity");
        failures++;
      end else begin
        $display("chain %0d: pattern after %0d shifts on %0s, %0s as the netlist says", i, found_delay,
                 chain_clock[i] == 0 ? "clk_core" : chain_clock[i] == 1 ? "clk_word" : "clk_ring",
                 found_invert ? "inverted" : "true");
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(SHIFT_PERIOD * (2 * MAX_CYCLES + 100));
    $fatal(1, "watchdog: the flush did not finish");
  end

endmodule
