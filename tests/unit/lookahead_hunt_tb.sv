// A PSync that begins in the look-ahead word of the PSBd burst at which
// delineation returns to HUNT is found in that frame, seen at the ports of
// the whole block, in the grade that DSFEC_GRADE_1010 selects.
//
// The specification (Frame delineation, Input FIFO and read bursts): a PSBd
// burst reads its six words and the head once more in its cycle 6 without
// removing it; a PSync miss that ends SYNC acts at the edge that ends cycle 4
// of the PSBd burst, and HUNT reads again from cycle 7 of that burst, after
// the burst's six removals and its look-ahead read. A lane matches in a
// window of three raw words that HUNT has removed while searching. The
// look-ahead word is therefore the first raw word that HUNT removes, and a
// PSync that begins in it is in the first window that HUNT searches.
`timescale 1ns / 1fs

module lookahead_hunt_tb;

  import line_pkg::*;

`ifdef DSFEC_GRADE_1010
  localparam string GRADE = "1010.88 MHz";
  localparam real CORE_PERIOD = 0.98923;
`else
  localparam string GRADE = "855.36 MHz";
  localparam real CORE_PERIOD = 1.16909;
`endif
  localparam real WORD_PERIOD = 1.286;
  localparam real RING_PERIOD = 10.0;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_word = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_word_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.47;
    forever #(WORD_PERIOD / 2) clk_word = ~clk_word;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Block, with the register ring left at its defaults (enter_count 2,
  // miss_limit 2, uncorr_limit 8)

  logic        dsp_valid = 1'b0;
  logic [31:0] dsp_data = '0;
  logic [7:0]  dsp_mark = 8'hFF;
  logic        fs_valid;
  logic [31:0] fs_data;
  logic [3:0]  fs_fixed;
  logic [3:0]  fs_erased;
  logic        fs_first;
  logic        fs_last;
  logic        fs_sof;
  logic        fs_status_valid;
  logic [11:0] fs_status;
  logic        fs_sync;
  logic        ring_out;
  logic [7:0]  scan_out;

  dsfec dut (
    .clk_word        (clk_word),
    .rst_word_n      (rst_word_n),
    .dsp_valid       (dsp_valid),
    .dsp_data        (dsp_data),
    .dsp_mark        (dsp_mark),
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
    .ring_in         (1'b0),
    .ring_shift      (1'b0),
    .ring_capture    (1'b0),
    .ring_update     (1'b0),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // Line plan. Every codeword is all zeros, which the decoder takes as
  // correctable with nothing to fix, so each decoded byte is 0.
  //   frame 0: found at offset LOCK_OFFSET; SYNC from its codeword 1
  //   frame 1: its PSync has three bit errors, the first miss, which
  //            miss_limit 2 lets pass
  //   then SLIP_WORDS raw words of line bits where frame 2's PSBd was due:
  //            the PSBd burst there reads a second miss, which ends SYNC
  //   frame 2: its PSync begins at bit 31 - NEW_OFFSET of the raw word after
  //            the six that the PSBd burst removed, which is the burst's
  //            look-ahead word; FRAME2_CODEWORDS codewords follow
  //   a tail of TAIL_WORDS raw words, enough for the last codeword's
  //            look-ahead word and too few for another burst
  localparam int LEAD_WORDS = 40;
  localparam int LOCK_OFFSET = 13;
  localparam int NEW_OFFSET = 5;
  localparam int SLIP_WORDS = 6;
  localparam int FRAME2_CODEWORDS = 8;
  localparam int TAIL_WORDS = 3;
  localparam int FRAMES = 3;
  localparam int EXPECTED_CODEWORDS [FRAMES] = '{CODEWORDS, CODEWORDS, FRAME2_CODEWORDS};
  localparam logic [50:0] FRAME_SFC [FRAMES] = '{51'h2_4680_1357_9BDF, 51'h2_4680_1357_9BE0,
                                                51'h0_3C3C_A5A5_0F0F};

  int unsigned line_words[$];
  logic [31:0] word_bits = '0;
  int          word_fill = 0;
  longint      bits_pushed = 0;

  function automatic void push_bits(input logic [31:0] value, input int count);
    logic [63:0] joined;
    logic [63:0] masked;
    masked = (count == 32) ? {32'd0, value} : {32'd0, value & ((32'd1 << count) - 32'd1)};
    joined = ({32'd0, word_bits} << count) | masked;
    word_fill += count;
    bits_pushed += longint'(count);
    if (word_fill >= 32) begin
      word_fill -= 32;
      line_words.push_back(32'(joined >> word_fill));
    end
    word_bits = joined[31:0];
  endfunction

  function automatic void push_random(input int count, input longint unsigned key);
    int left;
    left = count;
    while (left > 0) begin
      int take;
      take = (left > 32) ? 32 : left;
      push_bits(32'(mix64(key + 64'(left))), take);
      left -= take;
    end
  endfunction

  // A PSBd and the frame's first codewords, all zeros before scrambling
  function automatic void push_frame(input int frame, input int psync_errors, input int codewords);
    logic [63:0] psync_bits;
    logic [63:0] structure;
    logic [57:0] scrambler;
    psync_bits = PSYNC;
    for (int e = 0; e < psync_errors; e++) begin
      psync_bits[5 + 19 * e] = !psync_bits[5 + 19 * e];
    end
    structure = sfc_structure(FRAME_SFC[frame]);
    push_bits(psync_bits[63:32], 32);
    push_bits(psync_bits[31:0], 32);
    push_bits(structure[63:32], 32);
    push_bits(structure[31:0], 32);
    push_bits(32'd0, 32);
    push_bits(32'd0, 32);
    scrambler = scrambler_preset(FRAME_SFC[frame]);
    for (int c = 0; c < codewords; c++) begin
      int bytes;
      bytes = (c == SHORT_CODEWORD) ? SHORT_LENGTH : FULL_LENGTH;
      for (int b = 0; b < bytes; b++) begin
        push_bits({24'd0, scrambler_head(scrambler)}, 8);
        scrambler = scrambler_step(scrambler);
      end
    end
  endfunction

  int due_word = 0;
  int frame2_word = 0;
  int slip_words = SLIP_WORDS;

  // The plan is checked as it is built, so that the case it sets up is the
  // one the bench claims.
  function automatic void build_line();
    push_random(LEAD_WORDS * 32 + LOCK_OFFSET, 64'h5151_0000_0000);
    push_frame(0, 0, CODEWORDS);
    push_frame(1, 3, CODEWORDS);
    if (int'(bits_pushed % 32) != LOCK_OFFSET) begin
      fail("plan: frame 2's PSBd is not due at the locked offset");
    end
    due_word = int'(bits_pushed / 32);
    push_random(slip_words * 32 + NEW_OFFSET - LOCK_OFFSET, 64'h5151_0001_0000);
    frame2_word = int'(bits_pushed / 32);
    if (frame2_word != due_word + SLIP_WORDS || int'(bits_pushed % 32) != NEW_OFFSET) begin
      fail("plan: frame 2's PSync does not begin in the look-ahead word");
    end
    push_frame(2, 0, FRAME2_CODEWORDS);
    push_random(TAIL_WORDS * 32 - word_fill, 64'h5151_0002_0000);
    if (popcount64(window_field(line_words[due_word], line_words[due_word + 1], line_words[due_word + 2],
                                LOCK_OFFSET) ^ PSYNC) <= 2) begin
      fail("plan: the line where frame 2's PSBd was due holds a PSync");
    end
    if (window_field(line_words[frame2_word], line_words[frame2_word + 1], line_words[frame2_word + 2],
                     NEW_OFFSET) != PSYNC) begin
      fail("plan: frame 2's PSync is not in the window that begins with the look-ahead word");
    end
    for (int o = 0; o < NEW_OFFSET; o++) begin
      if (popcount64(window_field(line_words[frame2_word], line_words[frame2_word + 1],
                                  line_words[frame2_word + 2], o) ^ PSYNC) <= 2) begin
        fail($sformatf("plan: that window also matches at the lower offset %0d", o));
      end
    end
  endfunction

  // Line at the port, one word on every clk_word edge once the plan is built

  bit line_ready = 1'b0;
  int words_sent = 0;

  always @(posedge clk_word) begin
    if (line_ready && words_sent < line_words.size()) begin
      dsp_valid <= 1'b1;
      dsp_data  <= line_words[words_sent];
      words_sent++;
    end else begin
      dsp_valid <= 1'b0;
    end
  end

  // Ports. A frame's codewords are the statuses from its fs_sof to the next.

  int frames_seen = 0;
  int codewords_by_frame [FRAMES + 1] = '{0, 0, 0, 0};
  int uncorrectable = 0;
  int nonzero_words = 0;
  int sync_rises = 0;
  int sync_falls = 0;
  int frame_at_fall = -1;
  bit sync_before = 1'b0;
  bit open_codeword = 1'b0;
  int after_reset = 0;

  // Checked from the eighth core edge after rst_core_n rises, when the
  // core's reset synchronizer has let go
  always @(posedge clk_core) begin
    after_reset = rst_core_n ? after_reset + 1 : 0;
    if (after_reset >= 8) begin
      if (fs_sof === 1'b1) begin
        if (fs_first !== 1'b1) begin
          fail("fs_sof without fs_first");
        end
        frames_seen++;
      end
      if (fs_first === 1'b1) begin
        if (open_codeword) begin
          fail("a codeword starts before the last one's status");
        end
        open_codeword = 1'b1;
      end
      if (fs_valid === 1'b1 && fs_data !== 32'd0) begin
        nonzero_words++;
        if (nonzero_words <= 3) begin
          fail($sformatf("decoded word %h, all codewords of the line are zeros", fs_data));
        end
      end
      if (fs_status_valid === 1'b1) begin
        if (frames_seen == 0) begin
          fail("a codeword status before any fs_sof");
        end else begin
          codewords_by_frame[(frames_seen > FRAMES) ? FRAMES : frames_seen - 1]++;
        end
        if (fs_status[11] !== 1'b0) begin
          uncorrectable++;
          fail($sformatf("status %03h after %0d frames, every codeword of the line is correctable", fs_status,
                         frames_seen));
        end
        open_codeword = 1'b0;
      end
      if (fs_sync === 1'b1 && !sync_before) begin
        sync_rises++;
      end
      if (fs_sync !== 1'b1 && sync_before) begin
        sync_falls++;
        frame_at_fall = frames_seen;
      end
      if (fs_sync === 1'bx || fs_valid === 1'bx || fs_status_valid === 1'bx || fs_sof === 1'bx) begin
        fail("a control output is unknown after reset");
      end
      sync_before = (fs_sync === 1'b1);
    end
  end

  // Run

  initial begin
    // +slip_words=N moves frame 2 only to see the plan's check fail
    void'($value$plusargs("slip_words=%d", slip_words));
    gf_init();
    build_line();
    $display("lookahead_hunt_tb: %s: %0d raw words; frame 2's PSBd due at raw word %0d, its PSync in raw word %0d at offset %0d",
             GRADE, line_words.size(), due_word, frame2_word, NEW_OFFSET);

    #50;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #50;
    line_ready = 1'b1;

    wait (words_sent == line_words.size());
    repeat (600) @(posedge clk_core);

    $display("lookahead_hunt_tb: %0d frames seen at fs_sof, codewords by frame %0d %0d %0d, %0d after them, %0d uncorrectable",
             frames_seen, codewords_by_frame[0], codewords_by_frame[1], codewords_by_frame[2],
             codewords_by_frame[FRAMES], uncorrectable);
    $display("lookahead_hunt_tb: fs_sync rose %0d times and fell %0d times, the fall after %0d frames",
             sync_rises, sync_falls, frame_at_fall);
    if (frames_seen != FRAMES) begin
      fail($sformatf("%0d frames seen at fs_sof, expected %0d", frames_seen, FRAMES));
    end
    for (int f = 0; f < FRAMES; f++) begin
      if (codewords_by_frame[f] != EXPECTED_CODEWORDS[f]) begin
        fail($sformatf("frame %0d: %0d codewords output, expected %0d", f, codewords_by_frame[f],
                       EXPECTED_CODEWORDS[f]));
      end
    end
    if (codewords_by_frame[FRAMES] != 0) begin
      fail($sformatf("%0d codewords after frame 2", codewords_by_frame[FRAMES]));
    end
    // SYNC from frame 0, kept through frame 1's miss, lost at the second
    // miss, where frame 2 was due, and entered again in frame 2
    if (sync_rises != 2 || sync_falls != 1 || frame_at_fall != 2) begin
      fail($sformatf("fs_sync rose %0d times and fell %0d times (the fall after %0d frames), expected 2 and 1, after 2 frames",
                     sync_rises, sync_falls, frame_at_fall));
    end

    $display("lookahead_hunt_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("lookahead_hunt_tb: PASS");
    end else begin
      $display("lookahead_hunt_tb: FAIL");
      $fatal(1, "lookahead_hunt_tb failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("lookahead_hunt_tb: FAIL");
    $fatal(1, "lookahead_hunt_tb: time-out");
  end

endmodule
