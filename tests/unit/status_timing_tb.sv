// Edge at which a codeword's status changes delineation's state, in the grade that DSFEC_GRADE_1010 selects
`timescale 1ns / 1fs

module status_timing_tb;

  import line_pkg::*;

  // Speed grade. Counted from a codeword's cycle 0, its first corrected word
  // is registered at edge 102, its status after edge 101 + n/4, and a state
  // change that the status causes at edge ACTS_FULL or ACTS_SHORT.
`ifdef DSFEC_GRADE_1010
  localparam string GRADE = "1010.88 MHz";
  localparam real CORE_PERIOD = 0.98923;
  localparam int ACTS_FULL = 168;
  localparam int ACTS_SHORT = 146;
`else
  localparam string GRADE = "855.36 MHz";
  localparam real CORE_PERIOD = 1.16909;
  localparam int ACTS_FULL = 164;
  localparam int ACTS_SHORT = 142;
`endif
  localparam real WORD_PERIOD = 1.286;
  localparam real RING_PERIOD = 10.0;
  localparam int FIRST_EDGE = 102;
  localparam int STATUS_EDGE = 101;

  localparam logic [1:0] HUNT_SEARCH = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd2;
  localparam logic [1:0] SYNC = 2'd3;

  localparam int ENTER = 0;
  localparam int PRESYNC_LOSS = 1;
  localparam int SYNC_LOSS = 2;

  function automatic string kind_name(input int kind);
    case (kind)
      ENTER: return "PRESYNC to SYNC";
      PRESYNC_LOSS: return "PRESYNC to HUNT";
      default: return "SYNC to HUNT";
    endcase
  endfunction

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
    #0.31;
    forever #(WORD_PERIOD / 2) clk_word = ~clk_word;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Block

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

  // Line plan. Good codewords are all zeros and bad ones random bytes, which
  // no decoder can correct. A frame cut short is followed at once by the
  // next one, so that delineation, back in HUNT, finds a PSync soon. With
  // the default thresholds (enter_count 2, uncorr_limit 8) the frames give:
  //   frame 0: SYNC at codeword 1, lost at the shortened codeword 1567
  //   frame 1: read past in SYNC and HUNT
  //   frame 2: PRESYNC left at codeword 0
  //   frame 3: SYNC at codeword 1, lost at codeword 9
  localparam int FRAMES = 4;
  localparam int LEAD_BITS [FRAMES] = '{40 * 32 + 13, 0, 7, 21};
  localparam int FRAME_CODEWORDS [FRAMES] = '{CODEWORDS, 4, 6, 16};
  localparam int BAD_FIRST [FRAMES] = '{1560, -1, 0, 2};
  localparam int BAD_LAST [FRAMES] = '{1567, -1, 0, 9};
  localparam logic [50:0] FRAME_SFC [FRAMES] = '{51'h1_2345_6789_ABCD, 51'h1_2345_6789_ABCE,
                                                51'h0_0F0F_3C3C_5A5A, 51'h7_7000_0000_0011};
  localparam int TAIL_WORDS = 600;
  localparam int EXPECTED [3] = '{2, 1, 2};
  localparam int EXPECTED_SHORT = 1;

  int unsigned line_words[$];
  int          codeword_at_word[int];
  int          cw_frame[$];
  int          cw_index[$];
  int          cw_words[$];
  bit          cw_bad[$];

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

  function automatic void build_frame(input int frame);
    logic [63:0] structure;
    logic [57:0] scrambler;
    structure = sfc_structure(FRAME_SFC[frame]);
    push_random(LEAD_BITS[frame], 64'(frame) << 40);
    push_bits(PSYNC[63:32], 32);
    push_bits(PSYNC[31:0], 32);
    push_bits(structure[63:32], 32);
    push_bits(structure[31:0], 32);
    push_bits(32'd0, 32);
    push_bits(32'd0, 32);

    scrambler = scrambler_preset(FRAME_SFC[frame]);
    for (int c = 0; c < FRAME_CODEWORDS[frame]; c++) begin
      int bytes;
      bit bad;
      bytes = (c == SHORT_CODEWORD) ? SHORT_LENGTH : FULL_LENGTH;
      bad = (c >= BAD_FIRST[frame] && c <= BAD_LAST[frame]);
      codeword_at_word[int'(bits_pushed / 32)] = cw_frame.size();
      cw_frame.push_back(frame);
      cw_index.push_back(c);
      cw_words.push_back(bytes / 4);
      cw_bad.push_back(bad);
      for (int b = 0; b < bytes; b++) begin
        byte unsigned data;
        data = bad ? 8'(mix64((64'(frame) << 48) + (64'(c) << 16) + 64'(b))) : 8'd0;
        push_bits({24'd0, data ^ scrambler_head(scrambler)}, 8);
        scrambler = scrambler_step(scrambler);
      end
    end
  endfunction

  function automatic string codeword_name(input int id);
    return $sformatf("codeword %0d of frame %0d", cw_index[id], cw_frame[id]);
  endfunction

  // Line at the port, one word on every clk_word edge once the plan is built

  bit line_ready = 1'b0;
  int words_sent = 0;
  int written = 0;

  always @(posedge clk_word) begin
    if (line_ready && words_sent < line_words.size()) begin
      dsp_valid <= 1'b1;
      dsp_data  <= line_words[words_sent];
      words_sent++;
    end else begin
      dsp_valid <= 1'b0;
    end
  end

  // Every word must enter the FIFO, since the bench numbers them in order.
  always @(posedge clk_word) begin
    if (dut.u_in_fifo.write) begin
      written++;
    end else if (dut.u_in_fifo.in_valid && rst_word_n) begin
      fail("a word from the line was not written into the FIFO");
    end
  end

  // Codewords from their cycle 0 to their status and state change

  longint cycle = 0;
  int     removed = 0;
  longint cycle_zero [$];
  int     started_id [$];
  longint first_cycle_zero [$];
  int     first_id [$];
  int     status_id = -1;
  longint status_cycle_zero = 0;
  logic [1:0] last_state = HUNT_SEARCH;
  int     checked [3] = '{0, 0, 0};
  int     checked_short = 0;
  int     statuses = 0;
  int     firsts = 0;

  function automatic void check_state_change(input int kind, input longint change_edge);
    int expected;
    int measured;
    if (status_id < 0) begin
      fail($sformatf("%s at edge %0d of the run before any codeword status", kind_name(kind), change_edge));
      return;
    end
    if ((kind == ENTER) == cw_bad[status_id]) begin
      fail($sformatf("%s at edge %0d of the run, but the last status, of %s, is %s", kind_name(kind), change_edge,
                     codeword_name(status_id), cw_bad[status_id] ? "uncorrectable" : "correctable"));
      return;
    end
    expected = (cw_words[status_id] == SHORT_LENGTH / 4) ? ACTS_SHORT : ACTS_FULL;
    measured = int'(change_edge - status_cycle_zero);
    $display("status_timing_tb: %s acts at edge %0d after the cycle 0 of %s (%0d words)", kind_name(kind), measured,
             codeword_name(status_id), cw_words[status_id]);
    if (measured != expected) begin
      fail($sformatf("%s acts at edge %0d after the cycle 0 of %s, expected %0d", kind_name(kind), measured,
                     codeword_name(status_id), expected));
    end
    checked[kind]++;
    if (cw_words[status_id] == SHORT_LENGTH / 4) checked_short++;
  endfunction

  // Read at each edge, with the values of the cycle that it ends
  function automatic void monitor_cycle();
    logic [1:0] state;

    // A codeword's cycle 0 is the cycle in which its first raw word leaves
    // the FIFO. The burst flags only tell a codeword burst from HUNT reads;
    // the word's number says which codeword it is.
    if (dut.fifo_pop && !dut.u_in_fifo.empty && !dut.word_rst_c) begin
      if (removed >= line_words.size() || {dut.fifo_data} !== line_words[removed]) begin
        fail($sformatf("raw word %0d leaves the FIFO with the wrong data", removed));
      end
      if (dut.u_frame_sync.burst_active && !dut.u_frame_sync.burst_psbd && dut.u_frame_sync.burst_cycle == 6'd0) begin
        if (!codeword_at_word.exists(removed)) begin
          fail($sformatf("a codeword burst starts on raw word %0d, which holds no codeword's first bit", removed));
        end else begin
          cycle_zero.push_back(cycle);
          started_id.push_back(codeword_at_word[removed]);
          first_cycle_zero.push_back(cycle);
          first_id.push_back(codeword_at_word[removed]);
        end
      end
      removed++;
    end

    // The latency ties cycle 0 to the outputs as well. An output seen here
    // was registered at the previous edge.
    if (fs_first === 1'b1) begin
      if (first_id.size() == 0) begin
        fail("a first corrected word with no codeword started");
      end else begin
        int id;
        longint zero;
        id = first_id.pop_front();
        zero = first_cycle_zero.pop_front();
        firsts++;
        if (cycle - 1 - zero != longint'(FIRST_EDGE)) begin
          fail($sformatf("first corrected word of %s registered at edge %0d, expected %0d", codeword_name(id),
                         cycle - 1 - zero, FIRST_EDGE));
        end
      end
    end

    if (fs_status_valid === 1'b1) begin
      if (started_id.size() == 0) begin
        fail("a status with no codeword started");
      end else begin
        int expected;
        status_id = started_id.pop_front();
        status_cycle_zero = cycle_zero.pop_front();
        expected = STATUS_EDGE + cw_words[status_id];
        statuses++;
        if (cycle - 1 - status_cycle_zero != longint'(expected)) begin
          fail($sformatf("status of %s registered at edge %0d, expected %0d", codeword_name(status_id),
                         cycle - 1 - status_cycle_zero, expected));
        end
        if (fs_status[11] != cw_bad[status_id]) begin
          fail($sformatf("status of %s is %03h", codeword_name(status_id), fs_status));
        end
      end
    end

    // A state seen here changed at the previous edge. Statuses come at least
    // 62 cycles apart, so the last one seen is the one that caused it.
    state = dut.u_frame_sync.state;
    if (state != last_state) begin
      if (last_state == PRESYNC && state == SYNC) check_state_change(ENTER, cycle - 1);
      if (last_state == PRESYNC && state == HUNT_SEARCH) check_state_change(PRESYNC_LOSS, cycle - 1);
      if (last_state == SYNC && state == HUNT_SEARCH) check_state_change(SYNC_LOSS, cycle - 1);
    end
    last_state = state;
  endfunction

  always @(posedge clk_core) begin
    if (dut.core_rst === 1'b0) monitor_cycle();
    cycle++;
  end

  // Run

  initial begin
    gf_init();
    for (int frame = 0; frame < FRAMES; frame++) build_frame(frame);
    push_random(TAIL_WORDS * 32, 64'hFFFF_0000_0000);

    #50;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #50;
    line_ready = 1'b1;

    wait (words_sent == line_words.size());
    repeat (400) @(posedge clk_core);

    $display("status_timing_tb: %s: %0d words, %0d core cycles, %0d first words and %0d statuses timed", GRADE,
             written, cycle, firsts, statuses);
    $display("status_timing_tb: %0d state changes checked: %0d %s, %0d %s, %0d %s by the uncorrectable rule (%0d after a shortened codeword)",
             checked[ENTER] + checked[PRESYNC_LOSS] + checked[SYNC_LOSS], checked[ENTER], kind_name(ENTER),
             checked[PRESYNC_LOSS], kind_name(PRESYNC_LOSS), checked[SYNC_LOSS], kind_name(SYNC_LOSS), checked_short);
    for (int kind = 0; kind < 3; kind++) begin
      if (checked[kind] != EXPECTED[kind]) begin
        fail($sformatf("%0d changes %s checked, the line plan gives %0d", checked[kind], kind_name(kind), EXPECTED[kind]));
      end
    end
    if (checked_short != EXPECTED_SHORT) begin
      fail($sformatf("%0d changes after a shortened codeword checked, the line plan gives %0d", checked_short,
                     EXPECTED_SHORT));
    end

    $display("status_timing_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("status_timing_tb: PASS");
    end else begin
      $display("status_timing_tb: FAIL");
      $fatal(1, "status_timing_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("status_timing_tb: FAIL");
    $fatal(1, "status_timing_tb: time-out");
  end

endmodule
