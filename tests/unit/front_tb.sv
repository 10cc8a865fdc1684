// Unit testbench for the input FIFO, frame delineation and descrambler
module front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int PSYNC_LANES = 32;

  localparam logic [63:0] PSYNC        = 64'hC5E51840FD59BB49;
  localparam int          FRAME_WORDS  = 97200;
  localparam int          PAYLOAD_WORDS = FRAME_WORDS - 6;
  localparam int          STATUS_DELAY = 98;
  localparam int          HISTORY      = 256;

  // Clocks and resets

  logic clk_word = 1'b0;
  logic clk_core = 1'b0;
  logic rst_word_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #0.643 clk_word = ~clk_word;
  always #0.58455 clk_core = ~clk_core;

  logic word_rst;
  logic core_rst;
  logic core_rst_w;
  logic word_rst_c;

  reset_sync u_word_reset (.clk(clk_word), .rst_n_pin(rst_word_n), .rst(word_rst));
  reset_sync u_core_reset (.clk(clk_core), .rst_n_pin(rst_core_n), .rst(core_rst));
  sync_cell u_core_rst_w (.clk(clk_word), .d(core_rst), .q(core_rst_w));
  sync_cell u_word_rst_c (.clk(clk_core), .d(word_rst), .q(word_rst_c));

  // Units under test

  logic        dsp_valid = 1'b0;
  logic [31:0] dsp_data  = '0;
  logic [7:0]  dsp_mark  = '0;
  logic        fifo_pop;
  logic [5:0]  fifo_level;
  logic [31:0] fifo_data;
  logic [7:0]  fifo_mark;
  logic        cw_status_valid = 1'b0;
  logic [11:0] cw_status = '0;
  logic        align_valid;
  logic [31:0] align_data;
  logic [7:0]  align_mark;
  logic        align_first;
  logic        align_last;
  logic        align_short;
  logic        align_sof;
  logic        align_abort;
  logic [57:0] align_preset;
  logic        sync_loss;
  logic        sfc_mismatch;
  logic        in_sync;
  logic        dsc_valid;
  logic [31:0] dsc_data;
  logic [7:0]  dsc_mark;
  logic        dsc_first;
  logic        dsc_last;
  logic        dsc_short;
  logic        dsc_sof;
  logic        dsc_abort;

  in_fifo u_in_fifo (
    .clk_word   (clk_word),
    .scan_en    (1'b0),
    .word_rst   (word_rst),
    .core_rst_w (core_rst_w),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_mark   (dsp_mark),
    .clk_core   (clk_core),
    .core_rst   (core_rst),
    .word_rst_c (word_rst_c),
    .fifo_pop   (fifo_pop),
    .fifo_level (fifo_level),
    .fifo_data  (fifo_data),
    .fifo_mark  (fifo_mark)
  );

  frame_sync #(.PSYNC_LANES(PSYNC_LANES)) u_frame_sync (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .word_rst_c      (word_rst_c),
    .fifo_level      (fifo_level),
    .fifo_data       (fifo_data),
    .fifo_mark       (fifo_mark),
    .fifo_pop        (fifo_pop),
    .thr_enter       (4'd2),
    .thr_miss        (4'd1),
    .thr_uncorr      (6'd8),
    .cw_status_valid (cw_status_valid),
    .cw_status       (cw_status),
    .align_valid     (align_valid),
    .align_data      (align_data),
    .align_mark      (align_mark),
    .align_first     (align_first),
    .align_last      (align_last),
    .align_short     (align_short),
    .align_sof       (align_sof),
    .align_abort     (align_abort),
    .align_preset    (align_preset),
    .sync_loss       (sync_loss),
    .sfc_mismatch    (sfc_mismatch),
    .in_sync         (in_sync)
  );

  descrambler u_descrambler (
    .clk          (clk_core),
    .rst          (core_rst),
    .align_valid  (align_valid),
    .align_data   (align_data),
    .align_mark   (align_mark),
    .align_first  (align_first),
    .align_last   (align_last),
    .align_short  (align_short),
    .align_sof    (align_sof),
    .align_abort  (align_abort),
    .align_preset (align_preset),
    .dsc_valid    (dsc_valid),
    .dsc_data     (dsc_data),
    .dsc_mark     (dsc_mark),
    .dsc_first    (dsc_first),
    .dsc_last     (dsc_last),
    .dsc_short    (dsc_short),
    .dsc_sof      (dsc_sof),
    .dsc_abort    (dsc_abort)
  );

  // Error reporting

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Line stream built before the run

  int unsigned line_data[$];
  byte unsigned line_mark[$];
  int          gap_before[int];

  typedef struct {
    int          first_raw;
    int          offset;
    int          frame_id;
    int          index;
    int          words;
    logic [50:0] sfc;
    bit          force_bad;
    bit          expect_abort;
    bit          expect_drop;
    bit          required;
    bit          seen;
  } codeword_t;

  codeword_t codewords[int];

  // PSBd bursts read in PRESYNC or SYNC, by the raw word of their PSync
  int psbd_bursts[$];

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 13);
  endfunction

  function automatic int unsigned plain_word(input int frame_id, input int position);
    int unsigned value;
    value = position * 32'h9E37_79B9;
    value = value ^ (frame_id << 24) ^ (value >> 15);
    return value;
  endfunction

  // Superframe counter structure: counter, remainder of counter * x^12 by
  // g(x), then even parity over all 64 bits
  function automatic logic [63:0] sfc_structure(input logic [50:0] sfc);
    logic [62:0] dividend;
    logic [12:0] generator;
    logic [63:0] structure;
    generator = 13'h1539;
    dividend  = {sfc, 12'd0};
    for (int bit_index = 62; bit_index >= 12; bit_index--) begin
      if (dividend[bit_index]) begin
        dividend[bit_index -: 13] = dividend[bit_index -: 13] ^ generator;
      end
    end
    structure = {sfc, dividend[11:0], 1'b0};
    structure[0] = ^structure;
    return structure;
  endfunction

  // Aligned words of one phase, shifted by the offset into line words
  int unsigned aligned_words[$];

  function automatic void add_psbd(input int psync_errors, input logic [63:0] structure);
    logic [63:0] psync_word;
    psync_word = PSYNC;
    for (int e = 0; e < psync_errors; e++) begin
      psync_word[7 + 23 * e] = !psync_word[7 + 23 * e];
    end
    aligned_words.push_back(psync_word[63:32]);
    aligned_words.push_back(psync_word[31:0]);
    aligned_words.push_back(structure[63:32]);
    aligned_words.push_back(structure[31:0]);
    aligned_words.push_back(next_random());
    aligned_words.push_back(next_random());
  endfunction

  // Payload of one frame, scrambled with the sequence written out bit by bit
  function automatic void add_payload(input int frame_id, input logic [50:0] sfc, input int words);
    bit          sequence_bits[];
    logic [57:0] preset;
    int unsigned word;
    preset = {sfc, 7'b111_1111};
    sequence_bits = new[words * 32];
    for (int n = 0; n < words * 32; n++) begin
      if (n < 58) begin
        sequence_bits[n] = preset[57 - n];
      end else begin
        sequence_bits[n] = sequence_bits[n - 58] ^ sequence_bits[n - 19];
      end
    end
    for (int p = 0; p < words; p++) begin
      word = plain_word(frame_id, 6 + p);
      for (int k = 0; k < 32; k++) begin
        word[31 - k] = word[31 - k] ^ sequence_bits[32 * p + k];
      end
      aligned_words.push_back(word);
    end
  endfunction

  // Codeword records of a frame whose PSBd is aligned word frame_start
  function automatic void expect_frame(input int phase_base, input int offset, input int frame_start,
                                       input int frame_id, input logic [50:0] sfc,
                                       input int first_count, input int abort_index,
                                       input int drop_index, input int bad_index,
                                       input int optional_count = 0);
    codeword_t record;
    for (int k = 0; k < first_count + optional_count; k++) begin
      record.first_raw    = phase_base + frame_start + 6 + 62 * k;
      record.offset       = offset;
      record.frame_id     = frame_id;
      record.index        = k;
      record.words        = (k == 1567) ? 40 : 62;
      record.sfc          = sfc;
      record.force_bad    = (k == bad_index);
      record.expect_abort = (k == abort_index);
      record.expect_drop  = (k == drop_index);
      record.required     = (k < first_count);
      record.seen         = 1'b0;
      codewords[record.first_raw] = record;
    end
  endfunction

  // Push the phase's aligned words as line words at the given bit offset
  function automatic void emit_phase(input int offset, input int prefix_words, input bit tail);
    logic [63:0] pair;
    int unsigned previous;
    for (int i = 0; i < prefix_words; i++) begin
      line_data.push_back(next_random());
      line_mark.push_back(byte'(next_random()));
    end
    previous = next_random();
    for (int q = 0; q < aligned_words.size() + int'(tail); q++) begin
      int unsigned current;
      current = (q < aligned_words.size()) ? aligned_words[q] : next_random();
      pair = {previous, current};
      line_data.push_back(32'(pair >> offset));
      line_mark.push_back(byte'(next_random()));
      previous = current;
    end
    aligned_words.delete();
  endfunction

  int expected_losses = 0;
  int expected_mismatches = 0;
  int expected_sync_entries = 0;
  int expected_early_starts = 0;

  // Main phase: a decoy PSBd with three PSync errors, then frames at offset
  // 13. The first frame is found through a PSync with two errors, the second
  // carries a structure with one flipped bit, the third a structure that
  // passes its check with a wrong counter, and the line stops inside its
  // codeword 5.
  task automatic build_main_phase(input int full_frames, input int hunt_words);
    int          base;
    int          frame_start;
    logic [50:0] sfc;
    int          offset;
    offset = 13;
    sfc    = 51'h1_2345_6789_ABCD;
    base   = line_data.size() + hunt_words + 25;

    add_psbd(3, sfc_structure(sfc - 51'd1));
    for (int i = 0; i < 30; i++) begin
      aligned_words.push_back(next_random());
    end

    for (int f = 0; f < full_frames; f++) begin
      frame_start = aligned_words.size();
      if (f == 0) begin
        add_psbd(2, sfc_structure(sfc));
      end else begin
        add_psbd(f == 1 ? 0 : 1, sfc_structure(sfc + 51'(f)) ^ 64'h0000_0000_0010_0000);
      end
      add_payload(100 + f, sfc + 51'(f), PAYLOAD_WORDS);
      expect_frame(base, offset, frame_start, 100 + f, sfc + 51'(f), 1568, -1, -1, -1);
      if (f > 0) begin
        psbd_bursts.push_back(base + frame_start);
      end
    end

    frame_start = aligned_words.size();
    add_psbd(2, sfc_structure(full_frames > 0 ? sfc + 51'd7 : sfc));
    add_payload(100 + full_frames, sfc + 51'(full_frames), 62 * 5 + 30);
    expect_frame(base, offset, frame_start, 100 + full_frames, sfc + 51'(full_frames), 6, -1, 5, -1);
    if (full_frames > 0) begin
      expected_mismatches++;
      psbd_bursts.push_back(base + frame_start);
    end
    expected_losses++;
    expected_sync_entries++;

    for (int i = 0; i < hunt_words; i++) begin
      line_data.push_back(next_random());
      line_mark.push_back(byte'(next_random()));
    end
    emit_phase(offset, 25, 1'b1);
    gap_before[line_data.size()] = 150;
  endtask

  // Short phase: acquisition at the given offset, then one of
  //   CUT_INSIDE     the line stops inside codeword 6
  //   BAD_FIRST      codeword 0 is uncorrectable, so PRESYNC ends
  //   CUT_LOOKAHEAD  the line stops right after codeword 5, whose last
  //                  aligned word then misses its look-ahead word
  //   WORD_RESET     a word domain reset inside codeword 6
  //   CORE_RESET     a core reset at codeword 4, dropping what is in flight
  //   CUT_QUICK      as CUT_INSIDE, but the next PSBd follows so closely
  //                  that its codeword 0 starts fewer than 62 cycles after
  //                  the dropped codeword, and the statuses of this phase's
  //                  last codewords arrive after the next lock
  //   RESET_QUICK    a word domain reset early in codeword 2's burst, with
  //                  the next PSBd in the first words after the reset
  // A codeword that runs dry in its burst is dropped; one that misses only
  // its look-ahead word is aborted and output.
  typedef enum {CUT_INSIDE, BAD_FIRST, CUT_LOOKAHEAD, WORD_RESET, CORE_RESET, CUT_QUICK,
                RESET_QUICK} phase_mode_t;

  int next_prefix = 20;

  typedef struct {
    int send_index;
    bit core;
  } reset_plan_t;

  reset_plan_t reset_plan[$];

  typedef struct {
    int          offset;
    int          psync_errors;
    int          frame_id;
    phase_mode_t mode;
  } short_phase_t;

  short_phase_t short_phases[$];

  task automatic build_short_phase(input int offset, input int psync_errors, input int phase_id,
                                   input phase_mode_t mode);
    int          base;
    logic [50:0] sfc;
    int          prefix;
    int          gap;
    sfc    = 51'h7_0000_0000_0000 + 51'(phase_id * 1000);
    prefix = next_prefix;
    gap    = 150;
    base   = line_data.size() + prefix;
    next_prefix = 20;
    add_psbd(psync_errors, sfc_structure(sfc));
    case (mode)
      BAD_FIRST: begin
        add_payload(phase_id, sfc, 62 * 6 + 20);
        expect_frame(base, offset, 0, phase_id, sfc, 3, -1, -1, 0);
      end
      CUT_LOOKAHEAD: begin
        add_payload(phase_id, sfc, 62 * 6);
        expect_frame(base, offset, 0, phase_id, sfc, 6, 5, -1, -1);
        expected_losses++;
        expected_sync_entries++;
      end
      WORD_RESET: begin
        add_payload(phase_id, sfc, 62 * 8);
        expect_frame(base, offset, 0, phase_id, sfc, 7, -1, 6, -1);
        reset_plan.push_back('{base + 6 + 62 * 6 + 20, 1'b0});
        expected_losses++;
        expected_sync_entries++;
      end
      CORE_RESET: begin
        add_payload(phase_id, sfc, 62 * 8);
        expect_frame(base, offset, 0, phase_id, sfc, 3, -1, -1, -1, 2);
        reset_plan.push_back('{base + 6 + 62 * 4, 1'b1});
        expected_sync_entries++;
      end
      RESET_QUICK: begin
        add_payload(phase_id, sfc, 62 * 2 + 16);
        expect_frame(base, offset, 0, phase_id, sfc, 3, -1, 2, -1);
        reset_plan.push_back('{base + 6 + 62 * 2 + 15, 1'b0});
        expected_early_starts++;
        gap         = 12;
        next_prefix = 0;
      end
      default: begin
        add_payload(phase_id, sfc, 62 * 6 + 20);
        expect_frame(base, offset, 0, phase_id, sfc, 7, -1, 6, -1);
        expected_losses++;
        expected_sync_entries++;
        if (mode == CUT_QUICK) begin
          gap         = 12;
          next_prefix = 2;
          expected_early_starts++;
        end
      end
    endcase
    emit_phase(offset, prefix, mode != CUT_LOOKAHEAD);
    gap_before[line_data.size()] = gap;
  endtask

  // Superframe counter runs. The planned frames follow a lock, and the
  // counter of each matches the local count (M), differs from it (D) or sits
  // in a structure that fails its check (B). A case gives the sfc_mismatch
  // pulse expected at each of its frames.
  typedef struct {
    string name;
    byte   kind;
    bit    pulse;
    int    psbd_raw;
  } sfc_frame_t;

  sfc_frame_t sfc_plan[$];
  sfc_frame_t sfc_frames[$];
  string      sfc_cases[$];

  function automatic void plan_sfc_case(input string name, input string kinds, input string pulses);
    sfc_frame_t frame;
    bit         known;
    known = 1'b0;
    foreach (sfc_cases[c]) begin
      known |= (sfc_cases[c] == name);
    end
    if (!known) begin
      sfc_cases.push_back(name);
    end
    for (int i = 0; i < kinds.len(); i++) begin
      frame.name     = name;
      frame.kind     = kinds[i];
      frame.pulse    = (pulses[i] == "1");
      frame.psbd_raw = -1;
      sfc_plan.push_back(frame);
    end
  endfunction

  // A lock, then the planned frames. The line stops inside codeword 5 of the
  // last one, which sends delineation back to HUNT, or with core_reset a core
  // reset comes at its codeword 4.
  task automatic build_sfc_phase(input int offset, input int phase_id, input bit core_reset = 1'b0);
    int          base;
    int          frame_start;
    bit          last;
    logic [50:0] sfc;
    logic [63:0] structure;
    sfc  = 51'h5_0000_0000_0000 + 51'(phase_id * 1000);
    base = line_data.size() + 20;

    for (int f = 0; f <= sfc_plan.size(); f++) begin
      frame_start = aligned_words.size();
      last        = (f == sfc_plan.size());
      structure   = sfc_structure(sfc + 51'(f));
      if (f > 0) begin
        if (sfc_plan[f - 1].kind == "D") begin
          structure = sfc_structure(sfc + 51'(f) + 51'd5);
        end else if (sfc_plan[f - 1].kind == "B") begin
          structure = structure ^ 64'h0000_0000_0010_0000;
        end
        sfc_plan[f - 1].psbd_raw = base + frame_start;
        psbd_bursts.push_back(base + frame_start);
      end
      add_psbd(f % 2, structure);
      if (last && core_reset) begin
        add_payload(phase_id + f, sfc + 51'(f), 62 * 8);
        expect_frame(base, offset, frame_start, phase_id + f, sfc + 51'(f), 3, -1, -1, -1, 2);
        reset_plan.push_back('{base + frame_start + 6 + 62 * 4, 1'b1});
      end else begin
        add_payload(phase_id + f, sfc + 51'(f), last ? 62 * 5 + 30 : PAYLOAD_WORDS);
        expect_frame(base, offset, frame_start, phase_id + f, sfc + 51'(f), last ? 6 : 1568, -1,
                     last ? 5 : -1, -1);
      end
    end

    foreach (sfc_plan[i]) begin
      sfc_frames.push_back(sfc_plan[i]);
      expected_mismatches += int'(sfc_plan[i].pulse);
    end
    sfc_plan.delete();
    expected_losses += int'(!core_reset);
    expected_sync_entries++;
    emit_phase(offset, 20, 1'b1);
    gap_before[line_data.size()] = 150;
  endtask

  // An isolated differing frame pulses once under release 1.3's rule too.
  // The other cases tell a run from single frames. A core reset in mid-run
  // forgets the run, so the first differing frame after the new lock pulses.
  task automatic build_sfc_phases();
    plan_sfc_case("isolated", "DM", "10");
    plan_sfc_case("run_of_three", "DDDM", "1000");
    plan_sfc_case("two_runs", "DMDDM", "10100");
    plan_sfc_case("across_broken", "DBDM", "1000");
    plan_sfc_case("across_hunt", "DD", "10");
    build_sfc_phase(21, 200);
    plan_sfc_case("across_hunt", "D", "1");
    build_sfc_phase(6, 300);
    plan_sfc_case("across_core_reset", "DD", "10");
    build_sfc_phase(17, 400, 1'b1);
    plan_sfc_case("across_core_reset", "DD", "10");
    build_sfc_phase(17, 500);
  endtask

  // Word clock driver

  int send_index = 0;
  int gap_left = 0;
  bit sending = 1'b0;
  int port_word = -1;
  int written[$];
  int dropped = 0;

  // Model of the FIFO's write port: a word is taken into the port register
  // and written one edge later, both only outside the word and core resets.
  always @(posedge clk_word) begin
    if (port_word >= 0 && !word_rst && !core_rst_w) begin
      written.push_back(port_word);
    end else if (port_word >= 0) begin
      dropped++;
    end
    if (dsp_valid && !word_rst && !core_rst_w) begin
      port_word = send_index - 1;
    end else begin
      port_word = -1;
      if (dsp_valid) begin
        dropped++;
      end
    end

    if (!sending) begin
      dsp_valid <= 1'b0;
    end else if (gap_left > 0) begin
      dsp_valid <= 1'b0;
      gap_left--;
    end else if (send_index < line_data.size()) begin
      if (gap_before.exists(send_index) && gap_before[send_index] > 0) begin
        dsp_valid <= 1'b0;
        gap_left = gap_before[send_index] - 1;
        gap_before[send_index] = 0;
      end else begin
        dsp_valid  <= 1'b1;
        dsp_data   <= line_data[send_index];
        dsp_mark   <= line_mark[send_index];
        send_index++;
      end
    end else begin
      dsp_valid <= 1'b0;
    end
  end

  // Core side monitor

  int     cycle = 0;
  int     read_count = 0;
  bit     word_rst_c_before = 1'b0;
  int     discarded = 0;
  int     pop_cycle[];
  int     pop_level[];
  int     popped_at[HISTORY];
  int     level_at[HISTORY];
  int     peak_level = 0;
  int     last_codeword_start = -1000;
  int     previous_codeword_start = -1000;
  int     dropped_start = -1000;
  int     drops_seen = 0;
  int     early_starts = 0;
  int     losses = 0;
  int     mismatches = 0;
  int     mismatch_cycles[$];
  int     sync_entries = 0;
  bit     in_sync_before = 1'b0;
  int     aligned_checked = 0;
  int     descrambled_checked = 0;
  int     codewords_seen = 0;
  int     aborts_seen = 0;

  codeword_t current;
  int        current_word = 0;
  int        current_start = 0;
  int        last_align_cycle = 0;
  bit        current_abort = 1'b0;
  bit        current_open = 1'b0;

  typedef struct {
    int          frame_id;
    int          position;
    bit          complete;
    bit          first;
    bit          last;
    bit          short_word;
    bit          sof;
    bit          abort;
    logic [7:0]  mark;
  } descrambled_t;

  descrambled_t dsc_expected[$];

  typedef struct {
    int     due;
    bit     bad;
  } status_t;

  status_t status_queue[$];
  bit      dsc_bad[$];

  // After the first missing word the rest of the codeword is read as zeros,
  // the look-ahead word included.
  function automatic bit raw_present(input int first_raw, input int start_cycle, input int w,
                                     input int words);
    for (int i = 0; i <= w && i < words; i++) begin
      if (first_raw + i >= pop_cycle.size() || pop_cycle[first_raw + i] != start_cycle + i) begin
        return 1'b0;
      end
    end
    return (w < words) || (level_at[(start_cycle + words) % HISTORY] != 0);
  endfunction

  function automatic logic [1:0] byte_mark(input int raw, input bit present, input int byte_index);
    if (!present) begin
      return 2'd0;
    end
    return 2'(line_mark[raw] >> (2 * byte_index));
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    // The core discards what the FIFO holds while it or the word side is in
    // reset. The reset tests hold their resets long enough for every earlier
    // write to have crossed.
    level_at[cycle % HISTORY]  = (core_rst || word_rst_c) ? 0 : int'(fifo_level);
    popped_at[cycle % HISTORY] = -1;
    if (core_rst || (word_rst_c && !word_rst_c_before)) begin
      discarded += written.size();
      written.delete();
    end else if (!word_rst_c) begin
      if (int'(fifo_level) > peak_level) begin
        peak_level = int'(fifo_level);
      end
      if (fifo_level > 6'd26) begin
        fail($sformatf("FIFO level %0d above the peak of 26", fifo_level));
      end
      if (fifo_pop && fifo_level != 0) begin
        int index;
        if (written.size() == 0) begin
          fail("FIFO read beyond the words written");
        end else begin
          index = written.pop_front();
          if (fifo_data !== line_data[index] || fifo_mark !== line_mark[index]) begin
            fail($sformatf("FIFO head %h/%h for word %0d, expected %h/%h", fifo_data, fifo_mark,
                           index, line_data[index], line_mark[index]));
          end
          pop_cycle[index]           = cycle;
          pop_level[index]           = int'(fifo_level);
          popped_at[cycle % HISTORY] = index;
          read_count++;
        end
      end
    end
    word_rst_c_before = word_rst_c;

    // A core reset drops the codewords in flight
    if (core_rst) begin
      current.words = 0;
      current_open  = 1'b0;
      dsc_expected.delete();
      dsc_bad.delete();
      status_queue.delete();
    end

    // Aligned words that stop before the last one mean a dropped codeword. It
    // must have run dry at the raw word after its last aligned word, and the
    // spacing rule then counts from the codeword before it.
    if (current_open && !align_valid && !core_rst) begin
      int removed;
      current_open = 1'b0;
      if (current.words != 0) begin
        removed = 0;
        while (removed < current.words && current.first_raw + removed < pop_cycle.size() &&
               pop_cycle[current.first_raw + removed] == current_start + removed) begin
          removed++;
        end
        drops_seen++;
        if (!current.expect_drop) begin
          fail($sformatf("codeword %0d/%0d dropped, not planned", current.frame_id, current.index));
        end
        if (removed != current_word + 1) begin
          fail($sformatf("codeword %0d/%0d dropped after %0d aligned words with %0d raw words removed",
                         current.frame_id, current.index, current_word + 1, removed));
        end
        last_codeword_start = previous_codeword_start;
        dropped_start       = current_start;
      end
    end

    // Aligned words
    if (align_valid && !core_rst) begin
      logic [63:0] pair;
      logic [31:0] expected_data;
      logic [7:0]  expected_mark;
      bit          present_first;
      bit          present_second;
      int          raw;

      if (align_first) begin
        int start_cycle;
        int first_raw;
        start_cycle = cycle - 3;
        first_raw   = popped_at[start_cycle % HISTORY];
        if (first_raw < 0 || !codewords.exists(first_raw)) begin
          fail($sformatf("codeword start with raw word %0d popped at cycle %0d is not expected",
                         first_raw, start_cycle));
          current.words = 0;
        end else begin
          current = codewords[first_raw];
          codewords[first_raw].seen = 1'b1;
          codewords_seen++;
          if (start_cycle - last_codeword_start < 62) begin
            fail($sformatf("codeword bursts %0d cycles apart", start_cycle - last_codeword_start));
          end
          if (level_at[start_cycle % HISTORY] < 9) begin
            fail($sformatf("burst started at level %0d", level_at[start_cycle % HISTORY]));
          end
          if (start_cycle - dropped_start < 62) begin
            early_starts++;
          end
          dropped_start           = -1000;
          previous_codeword_start = last_codeword_start;
          last_codeword_start     = start_cycle;
          if (current.index == 0 && align_preset !== {current.sfc, 7'b111_1111}) begin
            fail($sformatf("preset %h, expected %h", align_preset, {current.sfc, 7'b111_1111}));
          end
        end
        current_start = start_cycle;
        current_word  = 0;
        current_abort = 1'b0;
        current_open  = 1'b1;
      end else begin
        current_word++;
        if (cycle != last_align_cycle + 1) begin
          fail("aligned words of a codeword are not on consecutive cycles");
        end
      end
      last_align_cycle = cycle;

      if (current.words != 0) begin
        raw            = current.first_raw + current_word;
        present_first  = raw_present(current.first_raw, current_start, current_word, current.words);
        present_second = raw_present(current.first_raw, current_start, current_word + 1, current.words);
        if (!present_first ||
            (!present_second && (current_word + 1 < current.words || current.offset != 0))) begin
          current_abort = 1'b1;
        end
        pair = {present_first ? line_data[raw] : 32'd0, present_second ? line_data[raw + 1] : 32'd0};
        expected_data = 32'(pair >> (32 - current.offset));
        for (int j = 0; j < 4; j++) begin
          int          first_bit;
          int          last_bit;
          logic [1:0]  mark_a;
          logic [1:0]  mark_b;
          first_bit = current.offset + 8 * j;
          last_bit  = first_bit + 7;
          mark_a = (first_bit / 8 < 4) ? byte_mark(raw, present_first, first_bit / 8)
                                       : byte_mark(raw + 1, present_second, first_bit / 8 - 4);
          mark_b = (last_bit / 8 < 4) ? byte_mark(raw, present_first, last_bit / 8)
                                      : byte_mark(raw + 1, present_second, last_bit / 8 - 4);
          expected_mark[2 * j +: 2] = (mark_b < mark_a) ? mark_b : mark_a;
        end
        aligned_checked++;
        if (align_last && align_abort) begin
          aborts_seen++;
        end
        if (align_data !== expected_data || align_mark !== expected_mark) begin
          fail($sformatf("aligned word %0d of codeword %0d/%0d: %h/%h, expected %h/%h", current_word,
                         current.frame_id, current.index, align_data, align_mark, expected_data,
                         expected_mark));
        end
        if (align_last !== (current_word == current.words - 1) ||
            align_short !== (current.words == 40) ||
            align_sof !== (current.index == 0)) begin
          fail($sformatf("flags of aligned word %0d of codeword %0d/%0d", current_word, current.frame_id,
                         current.index));
        end
        if (align_abort !== (align_last && current_abort)) begin
          fail($sformatf("abort flag %b on codeword %0d/%0d", align_abort, current.frame_id, current.index));
        end
        if (align_last && current_abort != current.expect_abort) begin
          fail($sformatf("codeword %0d/%0d abort %b, planned %b", current.frame_id, current.index,
                         current_abort, current.expect_abort));
        end
        if (align_last && current.expect_drop) begin
          fail($sformatf("codeword %0d/%0d ended, planned to be dropped", current.frame_id, current.index));
        end
        dsc_expected.push_back('{current.frame_id, 6 + 62 * current.index + current_word,
                                 present_first && present_second, current_word == 0,
                                 current_word == current.words - 1, current.words == 40,
                                 current.index == 0, align_abort, align_mark});
        if (align_last) begin
          dsc_bad.push_back(current.force_bad);
        end
      end
      if (align_last) begin
        current_open = 1'b0;
      end
    end

    // Descrambled words, one edge after the aligned ones
    if (dsc_valid && !core_rst) begin
      descrambled_t expected;
      if (dsc_expected.size() == 0) begin
        fail("descrambled word without an aligned word");
      end else begin
        expected = dsc_expected.pop_front();
        descrambled_checked += expected.complete;
        if (expected.complete && dsc_data !== plain_word(expected.frame_id, expected.position)) begin
          fail($sformatf("descrambled word %0d of frame %0d: %h, expected %h", expected.position,
                         expected.frame_id, dsc_data, plain_word(expected.frame_id, expected.position)));
        end
        if (dsc_first !== expected.first || dsc_last !== expected.last || dsc_short !== expected.short_word ||
            dsc_sof !== expected.sof || dsc_abort !== expected.abort || dsc_mark !== expected.mark) begin
          fail($sformatf("descrambler flags or marks at word %0d of frame %0d", expected.position,
                         expected.frame_id));
        end
      end
      if (dsc_last) begin
        bit bad;
        bad = (dsc_bad.size() != 0) ? dsc_bad.pop_front() : 1'b0;
        status_queue.push_back('{cycle + STATUS_DELAY, bad || dsc_abort});
      end
    end else if (dsc_expected.size() != 0 && !align_valid && !core_rst) begin
      fail("aligned word without a descrambled word");
      dsc_expected.delete();
    end

    // Decoder status stand-in
    if (status_queue.size() != 0 && status_queue[0].due == cycle) begin
      status_t status;
      status = status_queue.pop_front();
      cw_status_valid <= 1'b1;
      cw_status       <= {status.bad, 11'd0};
    end else begin
      cw_status_valid <= 1'b0;
      cw_status       <= '0;
    end

    // Counter pulses and sync state
    if (sync_loss === 1'b1) begin
      losses++;
    end
    if (sfc_mismatch === 1'b1) begin
      mismatches++;
      mismatch_cycles.push_back(cycle);
    end
    if (in_sync === 1'b1 && !in_sync_before) begin
      sync_entries++;
    end
    if (!core_rst && (sync_loss === 1'bx || sfc_mismatch === 1'bx || in_sync === 1'bx ||
                      fifo_pop === 1'bx || align_valid === 1'bx || dsc_valid === 1'bx)) begin
      fail("control output unknown after reset");
    end
    in_sync_before = (in_sync === 1'b1);
  end

  // Planned resets in mid-traffic, the word clock on in both
  initial begin
    forever begin
      @(posedge clk_word);
      if (reset_plan.size() != 0 && send_index >= reset_plan[0].send_index) begin
        if (reset_plan[0].core) begin
          rst_core_n = 1'b0;
          repeat (20) @(posedge clk_core);
          rst_core_n = 1'b1;
        end else begin
          rst_word_n = 1'b0;
          repeat (4) @(posedge clk_word);
          rst_word_n = 1'b1;
        end
        void'(reset_plan.pop_front());
      end
    end
  end

  // Sequence

  initial begin
    int hunt_words;
    int full_frames;
    int deadline;
    int planned_drops;

    if (PSYNC_LANES == 32) begin
      full_frames = 2;
      hunt_words  = 0;
    end else begin
      full_frames = 0;
      hunt_words  = FRAME_WORDS + 100;
    end
    // Short phases: offset, PSync errors, frame number, mode. With fewer
    // lanes they stay in the group of offsets that the main phase locked.
    if (PSYNC_LANES == 32) begin
      short_phases = '{'{0, 0, 1, CUT_INSIDE}, '{1, 1, 2, CUT_INSIDE}, '{7, 2, 3, BAD_FIRST},
                       '{8, 2, 4, CUT_QUICK}, '{31, 0, 5, CUT_LOOKAHEAD}, '{1, 2, 7, WORD_RESET},
                       '{8, 1, 8, CORE_RESET}, '{31, 0, 9, CUT_INSIDE}, '{5, 1, 10, RESET_QUICK},
                       '{3, 0, 11, BAD_FIRST}};
    end else begin
      short_phases = '{'{8, 2, 4, CUT_INSIDE}, '{15, 1, 6, CUT_LOOKAHEAD}, '{9, 1, 10, RESET_QUICK},
                       '{12, 0, 11, BAD_FIRST}};
    end
    build_main_phase(full_frames, hunt_words);
    foreach (short_phases[i]) begin
      build_short_phase(short_phases[i].offset, short_phases[i].psync_errors, short_phases[i].frame_id,
                        short_phases[i].mode);
    end
    // The counter rule does not depend on the lanes, so the 8-lane run
    // leaves these frames out to keep its time.
    if (PSYNC_LANES == 32) begin
      build_sfc_phases();
    end
    pop_cycle = new[line_data.size() + 1];
    pop_level = new[line_data.size() + 1];
    foreach (pop_cycle[i]) begin
      pop_cycle[i] = -1000;
    end
    $display("line of %0d words, %0d codewords planned, %0d lanes", line_data.size(), codewords.size(),
             PSYNC_LANES);

    repeat (4) @(posedge clk_core);
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_word);
    sending = 1'b1;

    deadline = line_data.size() * 12 / 10 + 4000;
    while (send_index < line_data.size() && cycle < deadline) begin
      @(posedge clk_core);
    end
    repeat (1000) @(posedge clk_core);
    if (reset_plan.size() != 0) begin
      fail("planned reset not applied");
    end

    planned_drops = 0;
    foreach (codewords[first_raw]) begin
      if (codewords[first_raw].required && !codewords[first_raw].seen) begin
        fail($sformatf("codeword %0d/%0d (raw word %0d) was not decoded", codewords[first_raw].frame_id,
                       codewords[first_raw].index, first_raw));
      end
      planned_drops += int'(codewords[first_raw].expect_drop);
    end
    if (drops_seen != planned_drops) begin
      fail($sformatf("%0d codewords dropped, planned %0d", drops_seen, planned_drops));
    end
    if (early_starts != expected_early_starts) begin
      fail($sformatf("%0d codewords started within 62 cycles of a dropped one, expected %0d", early_starts,
                     expected_early_starts));
    end
    if (send_index != line_data.size()) begin
      fail("line not sent before the deadline");
    end

    // A PSBd burst removes its six words on consecutive cycles, starts at a
    // level of 9 or more, no earlier than cycle 40 of the shortened codeword,
    // and codeword 0 starts no earlier than its cycle 6.
    foreach (psbd_bursts[i]) begin
      int first_raw;
      int start_cycle;
      first_raw   = psbd_bursts[i];
      start_cycle = pop_cycle[first_raw];
      for (int w = 1; w < 6; w++) begin
        if (pop_cycle[first_raw + w] != start_cycle + w) begin
          fail($sformatf("PSBd burst at raw word %0d is not gap-free", first_raw));
        end
      end
      if (pop_level[first_raw] < 9) begin
        fail($sformatf("PSBd burst at raw word %0d started at level %0d", first_raw, pop_level[first_raw]));
      end
      if (start_cycle - pop_cycle[first_raw - 40] < 40 || pop_cycle[first_raw + 6] - start_cycle < 6) begin
        fail($sformatf("PSBd burst at raw word %0d overlaps its neighbours", first_raw));
      end
    end
    if (written.size() != 0 || read_count + dropped + discarded != line_data.size()) begin
      fail($sformatf("%0d words read, %0d dropped and %0d discarded of %0d, %0d left", read_count, dropped,
                     discarded, line_data.size(), written.size()));
    end
    if (losses != expected_losses) begin
      fail($sformatf("%0d sync losses, expected %0d", losses, expected_losses));
    end
    if (mismatches != expected_mismatches) begin
      fail($sformatf("%0d counter mismatches, expected %0d", mismatches, expected_mismatches));
    end
    if (sync_entries != expected_sync_entries) begin
      fail($sformatf("%0d entries into SYNC, expected %0d", sync_entries, expected_sync_entries));
    end

    // Counter pulses frame by frame, each within a codeword's time of its PSBd.
    // The span from a case's first PSBd to the end of its last frame's window
    // takes in its resets and new locks, which must add no pulse.
    foreach (sfc_cases[c]) begin
      string seen;
      string wanted;
      string line;
      int    span_start;
      int    span_end;
      int    span_pulses;
      int    span_wanted;
      seen        = "";
      wanted      = "";
      span_start  = 0;
      span_end    = 0;
      span_pulses = 0;
      span_wanted = 0;
      foreach (sfc_frames[i]) begin
        if (sfc_frames[i].name == sfc_cases[c]) begin
          int start;
          int pulses;
          start  = pop_cycle[sfc_frames[i].psbd_raw];
          pulses = 0;
          foreach (mismatch_cycles[p]) begin
            pulses += int'(mismatch_cycles[p] >= start && mismatch_cycles[p] < start + 62);
          end
          span_start  = (seen == "") ? start : span_start;
          span_end    = start + 62;
          seen   = {seen, $sformatf("%0d", pulses)};
          wanted = {wanted, sfc_frames[i].pulse ? "1" : "0"};
          span_wanted += int'(sfc_frames[i].pulse);
        end
      end
      foreach (mismatch_cycles[p]) begin
        span_pulses += int'(mismatch_cycles[p] >= span_start && mismatch_cycles[p] < span_end);
      end
      line = $sformatf("sfc case %s: pulses %s at its frames, expected %s, %0d over its span, expected %0d",
                       sfc_cases[c], seen, wanted, span_pulses, span_wanted);
      if (seen != wanted || span_pulses != span_wanted) begin
        fail(line);
      end else begin
        $display("%s", line);
      end
    end

    $display("%0d core cycles, %0d words read, %0d dropped and %0d discarded in resets, peak level %0d",
             cycle, read_count, dropped, discarded, peak_level);
    $display("%0d codewords, %0d aligned and %0d descrambled words checked, %0d aborts, %0d dropped",
             codewords_seen, aligned_checked, descrambled_checked, aborts_seen, drops_seen);
    $display("%0d entries into SYNC, %0d sync losses, %0d counter mismatches", sync_entries, losses,
             mismatches);
    if (errors != 0) begin
      $display("front_tb: FAIL");
      $fatal(1, "%0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
