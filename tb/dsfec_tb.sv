// Self-checking top-level testbench of dsfec, run with +test=NAME +seed=N
`timescale 1ns/1fs

module dsfec_tb;
  import line_pkg::*;

  // design ports
  logic        clk_word = 1'b0;
  logic        rst_word_n = 1'b0;
  logic        dsp_valid = 1'b0;
  logic [31:0] dsp_data = '0;
  logic [7:0]  dsp_mark = '0;
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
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
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  localparam int LATENCY = 102;
  localparam int CODEWORD_SLOT = 62;
  localparam int FIFO_ENTRIES = 32;
  localparam int ENTRY_RING = 256;
  localparam int RECORDS = 16;
  localparam int FRAME_SLOTS = 4;
  localparam int MAX_SEGMENTS = 320;
  localparam int HISTORY = 256;
  localparam logic [15:0] DEFAULT_THRESHOLDS = {6'd8, 4'd2, 4'd2, 2'd1};
  localparam logic [31:0] DOWNSTREAM_VALUE = 32'h6B1D_39C5;
  localparam real THRESHOLD_DELAY_NS = 40.0;
  // A capture shows the counters as they were up to one codeword and about
  // 50 ns earlier, so we accept any copy from the last 250 ns.
  localparam real COPY_WINDOW_NS = 250.0;

  localparam int M_RESET = 0;
  localparam int M_HUNT = 1;
  localparam int M_ACQUIRE = 2;
  localparam int M_PRESYNC = 3;
  localparam int M_SYNC = 4;

  localparam int PLAN_MIXED = 1;
  localparam int PLAN_BOUNDARY = 2;
  localparam int PLAN_ERASURES = 3;
  localparam int PLAN_DR6 = 4;
  localparam int PLAN_SCRIPT = 5;
  localparam int PLAN_REFERENCE = 6;
  localparam int PLAN_STRADDLE = 7;

  localparam int CLASS_LIGHT = 0;
  localparam int CLASS_CLEAN = 1;
  localparam int CLASS_UNCORRECTABLE = 2;
  localparam int CLASS_MARKED = 3;

  // status of a marked codeword, with the marked bytes as erasures or as errors
  localparam logic [11:0] STATUS_ERASURES = {1'b0, 1'b0, 5'd0, 5'd4};
  localparam logic [11:0] STATUS_ERRORS = {1'b0, 1'b0, 5'd4, 5'd0};

  localparam int BYTE_EXACT = 1;
  localparam int BYTE_CONSISTENT = 2;

  localparam int END_WHOLE = 0;
  localparam int END_DROPPED = 1;
  localparam int END_LOOKAHEAD = 2;

  // delay-line accesses, in edges after a codeword's cycle 0
  localparam int WRITE_EDGE = 6;
  localparam int READ_EDGE = 101;
  localparam int PLAN_CYCLES = 256;

  // Speed grades, told apart by the core clock period. The status delay is
  // the number of cycles by which a codeword's status acts on delineation
  // later than at 855.36 MHz.
  localparam real FAST_GRADE_BELOW_NS = 1.08;
  localparam int BURST_LEVEL_855 = 9;
  localparam int STATUS_DELAY_855 = 0;
  localparam int BURST_LEVEL_1010 = 18;
  localparam int STATUS_DELAY_1010 = 4;

  // run configuration

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.16909;
  string grade_name = "855.36";
  int burst_level = BURST_LEVEL_855;
  int status_delay = STATUS_DELAY_855;
  real core_half_ns = 0.584545;
  real word_half_ns = 0.643;
  real ring_half_ns = 5.0;
  real word_clock_delay_ns = 0.0;
  bit config_ready = 1'b0;
  bit checks_on = 1'b0;
  bit x_checks_on = 1'b0;
  bit quiet_checks = 1'b0;
  bit decoder_self_check = 1'b0;
  int fail_count = 0;
  bit run_finished = 1'b0;
  realtime watchdog_ns = 400000.0;
  real line_mbps = 0.0;
  longint unsigned base_sfc = 0;

  // Loop bounds are kept in variables so that the simulator does not unroll
  // loops whose bodies call the line builder.
  int word_span_bytes = 5;
  int lane_count = 32;
  int reference_words = 232;
  int word_bytes = 4;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 25) $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  // stop a failing run early rather than report every later word
  always @(posedge clk_ring) if (fail_count >= 25) finish_run();

  // Periods are rounded to 10 fs and the word and ring edges sit 5 fs and 3 fs
  // off the core's grid, so no two clocks ever rise at the same instant and
  // our synchronizer model sees the same order of edges as the design.

  function automatic real round_half(input real period);
    longint unsigned period_fs;
    period_fs = longint'(period * 1.0e5 + 0.5) * 10;
    return real'(period_fs / 2) * 1.0e-6;
  endfunction

  initial begin
    wait (config_ready);
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(core_half_ns);
      clk_core = 1'b0;
      #(core_half_ns);
    end
  end

  initial begin
    wait (config_ready);
    #(1.300005 + word_clock_delay_ns);
    forever begin
      clk_word = 1'b1;
      #(word_half_ns);
      clk_word = 1'b0;
      #(word_half_ns);
    end
  end

  initial begin
    wait (config_ready);
    #(2.000003);
    forever begin
      clk_ring = 1'b1;
      #(ring_half_ns);
      clk_ring = 1'b0;
      #(ring_half_ns);
    end
  end

  // line segments

  int seg_count = 0;
  int seg_offset [MAX_SEGMENTS];
  int seg_lead [MAX_SEGMENTS];
  int seg_length [MAX_SEGMENTS];
  int seg_gap [MAX_SEGMENTS];
  int seg_drop_at [MAX_SEGMENTS];
  int seg_drop_length [MAX_SEGMENTS];
  int seg_pause_at [MAX_SEGMENTS];
  int seg_pause_length [MAX_SEGMENTS];
  int seg_plan [MAX_SEGMENTS];
  int seg_plan_threshold [MAX_SEGMENTS];
  int seg_uncorrectable_permille [MAX_SEGMENTS];
  int seg_uncorrectable_run [MAX_SEGMENTS];
  int seg_first_frame [MAX_SEGMENTS];
  longint unsigned seg_sfc [MAX_SEGMENTS];
  int seg_acquired [MAX_SEGMENTS];
  int frame_total = 0;

  int stream_queue [MAX_SEGMENTS];
  int stream_count = 0;
  int stream_next = 0;

  int frame_psync_errors [longint];
  logic [63:0] frame_psync_flips [longint];
  int frame_sfc_mode [longint];
  int forced_class [longint];
  bit [1:0] stream_marks [longint];
  byte unsigned carried_nibble [longint];

  function automatic longint frame_key(input int s, input int m);
    return (longint'(s) << 32) | longint'(m);
  endfunction

  function automatic longint codeword_key(input int s, input int m, input int k);
    return (longint'(s) << 40) | (longint'(m) << 16) | longint'(k);
  endfunction

  function automatic longint mark_key(input int s, input longint z);
    return (longint'(s) << 48) | z;
  endfunction

  function automatic int add_segment(input int offset, input int lead, input int plan);
    int s;
    s = seg_count;
    seg_count++;
    seg_offset[s] = offset;
    seg_lead[s] = lead;
    seg_length[s] = lead + FRAME_WORDS;
    seg_gap[s] = 0;
    seg_drop_at[s] = -1;
    seg_drop_length[s] = 0;
    seg_pause_at[s] = -1;
    seg_pause_length[s] = 0;
    seg_plan[s] = plan;
    seg_plan_threshold[s] = 0;
    seg_uncorrectable_permille[s] = 0;
    seg_uncorrectable_run[s] = 0;
    seg_first_frame[s] = frame_total;
    frame_total += 8;
    seg_sfc[s] = (base_sfc + longint'(s) * 64'd977) & 64'h7_FFFF_FFFF_FFFF;
    seg_acquired[s] = -1;
    return s;
  endfunction

  function automatic void queue_segment(input int s);
    stream_queue[stream_count] = s;
    stream_count++;
  endfunction

  function automatic longint seg_start_bit(input int s);
    return 32 * longint'(seg_lead[s]) + longint'(seg_offset[s]);
  endfunction

  function automatic int codeword_length(input int k);
    return (k == SHORT_CODEWORD) ? SHORT_LENGTH : FULL_LENGTH;
  endfunction

  // words up to codeword k of frame m and its look-ahead word
  function automatic int words_through(input int s, input int m, input int k);
    longint end_bit;
    end_bit = seg_start_bit(s) + longint'(m) * FRAME_BITS + 8 * longint'(PSBD_BYTES + FULL_LENGTH * k + codeword_length(k));
    return int'(end_bit / 32) + 1;
  endfunction

  function automatic int frame_first_word(input int s, input int m);
    return int'((seg_start_bit(s) + longint'(m) * FRAME_BITS) / 32);
  endfunction

  // frames, built a codeword at a time

  byte unsigned frame_line [FRAME_SLOTS][FRAME_BYTES];
  byte unsigned frame_clear [FRAME_SLOTS][FRAME_BYTES];
  int frame_tag [FRAME_SLOTS] = '{default: -1};
  int frame_seg [FRAME_SLOTS];
  int frame_index [FRAME_SLOTS];
  int frame_generated [FRAME_SLOTS];
  logic [57:0] frame_scrambler [FRAME_SLOTS];
  longint unsigned plan_state = 0;

  logic [7:0] dr6_codeword [SHORT_LENGTH];
  logic [7:0] dr6_error [SHORT_LENGTH];
  logic [7:0] dr6_output [SHORT_LENGTH - PARITY_BYTES];
  logic [31:0] reference_head [130];
  logic [31:0] reference_tail [102];
  bit dr6_parity_ok = 1'b0;
  bit dr6_seen = 1'b0;
  bit dr6_predicted_uncorrectable = 1'b0;

  function automatic int plan_random(input int limit);
    plan_state = mix64(plan_state);
    return int'(plan_state % longint'(limit));
  endfunction

  function automatic int frame_slot(input int s, input int m);
    int global_frame;
    int slot;
    global_frame = seg_first_frame[s] + m;
    slot = global_frame % FRAME_SLOTS;
    if (frame_tag[slot] != global_frame) frame_open(slot, s, m, global_frame);
    return slot;
  endfunction

  function automatic void frame_open(input int slot, input int s, input int m, input int global_frame);
    logic [50:0] counter;
    logic [63:0] psync;
    logic [63:0] structure;
    logic [63:0] pon_id;
    int errors;
    int mode;
    frame_tag[slot] = global_frame;
    frame_seg[slot] = s;
    frame_index[slot] = m;
    frame_generated[slot] = 0;
    counter = 51'(seg_sfc[s] + longint'(m));
    plan_state = mix64(longint'(seed) ^ (longint'(global_frame) << 20) ^ 64'h5A17);

    psync = PSYNC;
    if (frame_psync_flips.exists(frame_key(s, m))) psync = psync ^ frame_psync_flips[frame_key(s, m)];
    errors = frame_psync_errors.exists(frame_key(s, m)) ? frame_psync_errors[frame_key(s, m)] : 0;
    while (errors > 0) begin
      int position;
      position = plan_random(64);
      if (psync[position] == PSYNC[position]) begin
        psync[position] = ~psync[position];
        errors--;
      end
    end

    mode = frame_sfc_mode.exists(frame_key(s, m)) ? frame_sfc_mode[frame_key(s, m)] : 0;
    structure = sfc_structure(counter);
    if (mode == 1) begin
      int position;
      position = plan_random(64);
      structure[position] = ~structure[position];
    end
    if (mode == 2) structure = sfc_structure(counter + 51'd5);
    // passes its check, but the counter differs in the structure's upper word
    if (mode == 3) structure = sfc_structure(counter ^ 51'h100_0000_0000);

    pon_id = (seg_plan[s] == PLAN_REFERENCE) ? 64'hB4B4_B4B4_B4B4_B63B : plan_state;
    for (int b = 0; b < 8; b++) begin
      frame_line[slot][b] = psync[63 - 8 * b -: 8];
      frame_line[slot][8 + b] = structure[63 - 8 * b -: 8];
      frame_line[slot][16 + b] = pon_id[63 - 8 * b -: 8];
    end
    frame_scrambler[slot] = scrambler_preset(counter);
  endfunction

  function automatic void generate_codeword(input int slot);
    byte unsigned cw [FULL_LENGTH];
    int s;
    int m;
    int k;
    int n;
    int base;
    s = frame_seg[slot];
    m = frame_index[slot];
    k = frame_generated[slot];
    n = codeword_length(k);
    base = PSBD_BYTES + FULL_LENGTH * k;
    plan_state = mix64(longint'(seed) * 64'd1000003 ^ (longint'(s) << 48) ^ (longint'(m) << 32) ^ longint'(k));

    for (int i = 0; i < FULL_LENGTH; i++) cw[i] = 0;
    for (int i = 0; i < n - PARITY_BYTES; i++) begin
      if (seg_plan[s] == PLAN_REFERENCE) cw[i] = 8'(k * 31 + i * 7 + 5);
      else cw[i] = 8'(plan_random(256));
    end
    if (seg_plan[s] == PLAN_DR6 && m == 0 && k == SHORT_CODEWORD) begin
      for (int i = 0; i < n - PARITY_BYTES; i++) cw[i] = dr6_codeword[i];
    end
    rs_code::encode(cw, n);
    if (seg_plan[s] == PLAN_DR6 && m == 0 && k == SHORT_CODEWORD) begin
      dr6_parity_ok = 1'b1;
      for (int i = 0; i < n; i++) if (cw[i] != dr6_codeword[i]) dr6_parity_ok = 1'b0;
      if (!dr6_parity_ok) fail("our encoder does not reproduce the parity of the DR-6 codeword");
    end

    for (int i = 0; i < n; i++) begin
      frame_clear[slot][base + i] = cw[i];
      frame_line[slot][base + i] = cw[i] ^ scrambler_head(frame_scrambler[slot]);
      frame_scrambler[slot] = scrambler_step(frame_scrambler[slot]);
    end
    frame_generated[slot] = k + 1;
    plan_codeword(s, m, k, n, slot, base);
  endfunction

  function automatic byte unsigned frame_byte(input int s, input longint y);
    int m;
    int b;
    int slot;
    if (y < 0) return 8'(mix64(longint'(seed) ^ (longint'(s) << 44) ^ y ^ 64'h3C96_0F0F));
    m = int'(y / FRAME_BYTES);
    b = int'(y % FRAME_BYTES);
    slot = frame_slot(s, m);
    while (b >= PSBD_BYTES + FULL_LENGTH * frame_generated[slot] && frame_generated[slot] < CODEWORDS) generate_codeword(slot);
    return frame_line[slot][b];
  endfunction

  function automatic void stream_word(input int s, input int j, output logic [31:0] data, output logic [7:0] mark);
    longint x;
    longint y;
    int shift;
    logic [39:0] bits;
    x = 32 * longint'(j) - seg_start_bit(s);
    y = (x >= 0) ? (x / 8) : -((-x + 7) / 8);
    shift = int'(x - 8 * y);
    for (int b = 0; b < word_span_bytes; b++) bits[39 - 8 * b -: 8] = frame_byte(s, y + b);
    data = 32'(bits >> (8 - shift));
    for (int b = 0; b < 4; b++) begin
      longint key;
      key = mark_key(s, 4 * longint'(j) + b);
      if (stream_marks.exists(key)) begin
        mark[2 * b +: 2] = stream_marks[key];
        stream_marks.delete(key);
      end else begin
        mark[2 * b +: 2] = 2'd3;
      end
    end
  endfunction

  // error and mark plans

  function automatic int stream_mark(input int s, input longint z);
    return stream_marks.exists(mark_key(s, z)) ? int'(stream_marks[mark_key(s, z)]) : 3;
  endfunction

  function automatic int aligned_mark(input int s, input longint bit_position);
    int value;
    value = stream_mark(s, bit_position >> 3);
    if ((bit_position & 7) != 0) begin
      int next;
      next = stream_mark(s, (bit_position >> 3) + 1);
      if (next < value) value = next;
    end
    return value;
  endfunction

  // Marks go only on line bytes that lie wholly inside the codeword, so a
  // codeword's erasures never depend on its neighbours' plans.
  function automatic void mark_random_bytes(input int s, input longint start_bit,
                                            input int count, input int low, input int high,
                                            input int from_byte, input int to_byte);
    longint first;
    longint last;
    longint span;
    first = (start_bit + 8 * from_byte + 7) >> 3;
    last = ((start_bit + 8 * to_byte) >> 3) - 1;
    span = last - first + 1;
    if (span <= 0 || high < low) return;
    for (int i = 0; i < count; i++) begin
      longint z;
      z = first + longint'(plan_random(int'(span)));
      stream_marks[mark_key(s, z)] = 2'(low + plan_random(high - low + 1));
    end
  endfunction

  function automatic void erasure_list(input int s, input longint start_bit, input int n, input int threshold,
                                       output bit erased [FULL_LENGTH], output int f, output bit over);
    int candidates;
    candidates = 0;
    f = 0;
    for (int i = 0; i < FULL_LENGTH; i++) erased[i] = 1'b0;
    for (int i = 0; i < n; i++) begin
      if (aligned_mark(s, start_bit + 8 * i) < threshold) begin
        candidates++;
        if (f < MAX_ERASURES) begin
          erased[i] = 1'b1;
          f++;
        end
      end
    end
    over = (candidates > MAX_ERASURES);
  endfunction

  function automatic void add_errors(input int slot, input int base, input int count,
                                     input bit erased [FULL_LENGTH], input int from_byte, input int to_byte);
    bit used [FULL_LENGTH];
    int placed;
    int guard;
    for (int i = 0; i < FULL_LENGTH; i++) used[i] = erased[i];
    placed = 0;
    guard = 0;
    while (placed < count && guard < 10000) begin
      int position;
      position = from_byte + plan_random(to_byte - from_byte);
      guard++;
      if (!used[position]) begin
        used[position] = 1'b1;
        frame_line[slot][base + position] ^= 8'(1 + plan_random(255));
        placed++;
      end
    end
  endfunction

  // Line byte (start_bit >> 3) + i + 1 holds the low half of codeword byte i
  // and the high half of byte i + 1. We mark it weak and flip bits in both
  // halves; past the codeword's end the high half belongs to the next one.
  function automatic void weak_line_byte(input int s, input int m, input int k, input int slot, input int base,
                                         input longint start_bit, input int i);
    byte unsigned high;
    byte unsigned low;
    if (start_bit % 8 != 4) bench_unpredictable("weak line bytes are planned for offset 4 only");
    high = 8'(1 + plan_random(15));
    low = 8'(1 + plan_random(15));
    stream_marks[mark_key(s, (start_bit >> 3) + i + 1)] = 2'(plan_random(2));
    frame_line[slot][base + i] ^= high;
    if (i + 1 < codeword_length(k)) frame_line[slot][base + i + 1] ^= low << 4;
    else carried_nibble[codeword_key(s, m, k + 1)] = low << 4;
  endfunction

  function automatic void corrupt_erasures(input int slot, input int base, input int n, input bit erased [FULL_LENGTH]);
    for (int i = 0; i < n; i++) begin
      if (erased[i] && plan_random(2) == 1) frame_line[slot][base + i] ^= 8'(1 + plan_random(255));
    end
  endfunction

  int boundary_e [64];
  int boundary_f [64];
  int boundary_extra [64];
  int boundary_where [64];
  int boundary_count = 0;

  function automatic void boundary_case(input int e, input int f, input int extra, input int where_code);
    boundary_e[boundary_count] = e;
    boundary_f[boundary_count] = f;
    boundary_extra[boundary_count] = extra;
    boundary_where[boundary_count] = where_code;
    boundary_count++;
  endfunction

  function automatic void plan_codeword(input int s, input int m, input int k, input int n, input int slot, input int base);
    longint start_bit;
    bit erased [FULL_LENGTH];
    int f;
    bit over;
    int e;
    int limit;
    int threshold;
    start_bit = seg_start_bit(s) + longint'(m) * FRAME_BITS + 8 * longint'(base);
    threshold = seg_plan_threshold[s];
    for (int i = 0; i < FULL_LENGTH; i++) erased[i] = 1'b0;

    case (seg_plan[s])
      PLAN_MIXED: begin
        int roll;
        bit allow;
        allow = !(m == 0 && k < 4) && seg_uncorrectable_run[s] < 2;
        roll = plan_random(1000);
        if (k == SHORT_CODEWORD) begin
          if (m % 2 == 0) begin
            mark_random_bytes(s, start_bit, 14, 0, threshold - 1, 0, n);
            erasure_list(s, start_bit, n, threshold, erased, f, over);
            e = (32 - f) / 2;
          end else begin
            e = 16;
          end
          corrupt_erasures(slot, base, n, erased);
          add_errors(slot, base, e, erased, 0, n);
          seg_uncorrectable_run[s] = 0;
        end else if (allow && roll < seg_uncorrectable_permille[s]) begin
          mark_random_bytes(s, start_bit, plan_random(8), 0, threshold - 1, 0, n);
          erasure_list(s, start_bit, n, threshold, erased, f, over);
          e = (32 - f) / 2 + 1 + plan_random(3);
          corrupt_erasures(slot, base, n, erased);
          add_errors(slot, base, e, erased, 0, n);
          seg_uncorrectable_run[s]++;
        end else begin
          int kind;
          kind = plan_random(100);
          seg_uncorrectable_run[s] = 0;
          mark_random_bytes(s, start_bit, plan_random(4), threshold, 3, 0, n);
          if (kind < 20) begin
          end else if (kind < 45) begin
            add_errors(slot, base, 1 + plan_random(16), erased, 0, n);
          end else begin
            mark_random_bytes(s, start_bit, 1 + plan_random(10), 0, threshold - 1, 0, n);
            erasure_list(s, start_bit, n, threshold, erased, f, over);
            limit = (32 - f) / 2;
            e = (kind < 85) ? plan_random(limit + 1) : limit;
            corrupt_erasures(slot, base, n, erased);
            add_errors(slot, base, e, erased, 0, n);
          end
        end
      end

      PLAN_BOUNDARY: begin
        if (k < boundary_count) begin
          int where_from;
          int where_to;
          where_from = (boundary_where[k] == 1) ? n - PARITY_BYTES : 0;
          where_to = (boundary_where[k] == 2) ? n - PARITY_BYTES : n;
          // offset is a multiple of 8 here, so one low byte is one erasure
          for (int placed = 0; placed < boundary_f[k] + boundary_extra[k];) begin
            int position;
            position = where_from + plan_random(where_to - where_from);
            if (aligned_mark(s, start_bit + 8 * position) == 3) begin
              stream_marks[mark_key(s, (start_bit >> 3) + position)] = 2'(plan_random(threshold));
              placed++;
            end
          end
          erasure_list(s, start_bit, n, threshold, erased, f, over);
          corrupt_erasures(slot, base, n, erased);
          add_errors(slot, base, boundary_e[k], erased, where_from, where_to);
        end
      end

      PLAN_ERASURES: begin
        int low;
        low = (plan_random(4) == 0) ? 9 + plan_random(4) : plan_random(7);
        if (plan_random(3) == 0) mark_random_bytes(s, start_bit, 2 + plan_random(6), 0, 2, n - PARITY_BYTES, n);
        mark_random_bytes(s, start_bit, low, 0, 2, 0, n);
        mark_random_bytes(s, start_bit, plan_random(6), 0, 3, 0, n);
        for (int i = 0; i < n; i++) erased[i] = (aligned_mark(s, start_bit + 8 * i) < 3) && plan_random(3) == 0;
        corrupt_erasures(slot, base, n, erased);
        for (int i = 0; i < n; i++) erased[i] = 1'b0;
        add_errors(slot, base, plan_random(7), erased, 0, n);
      end

      PLAN_DR6: begin
        if (m == 0 && k == SHORT_CODEWORD) begin
          for (int i = 0; i < n; i++) frame_line[slot][base + i] ^= dr6_error[i];
        end else begin
          add_errors(slot, base, plan_random(5), erased, 0, n);
        end
      end

      PLAN_SCRIPT: begin
        int kind;
        kind = forced_class.exists(codeword_key(s, m, k)) ? forced_class[codeword_key(s, m, k)] : CLASS_LIGHT;
        if (kind == CLASS_UNCORRECTABLE) add_errors(slot, base, 20, erased, 0, n);
        if (kind == CLASS_MARKED) begin
          if (start_bit % 8 != 0) bench_unpredictable("marked codewords are planned for offsets that are a multiple of 8");
          for (int j = 0; j < 4; j++) begin
            stream_marks[mark_key(s, (start_bit >> 3) + 7 + 37 * j)] = 2'd0;
            frame_line[slot][base + 7 + 37 * j] ^= 8'(1 + plan_random(255));
          end
        end
        if (kind == CLASS_LIGHT) begin
          mark_random_bytes(s, start_bit, plan_random(4), 0, 3, 0, n);
          add_errors(slot, base, plan_random(5), erased, 0, n);
        end
      end

      // At offset 4 every line byte straddles two codeword bytes. Codeword 3
      // gets eleven weak, wrong line bytes 20 bytes apart, and codeword 4 one
      // in its look-ahead word, which is also the start of codeword 5.
      PLAN_STRADDLE: begin
        if (k == 3) begin
          for (int j = 0; j < 11; j++) weak_line_byte(s, m, k, slot, base, start_bit, 1 + 20 * j);
        end
        if (k == 4) weak_line_byte(s, m, k, slot, base, start_bit, n - 1);
        if (carried_nibble.exists(codeword_key(s, m, k))) frame_line[slot][base] ^= carried_nibble[codeword_key(s, m, k)];
      end

      default: begin
      end
    endcase
  endfunction

  // line driver

  int drive_seg = -1;
  int drive_word = 0;
  int drive_gap = 0;
  int drive_junk = 0;
  bit cut_request = 1'b0;
  bit hold_stream = 1'b0;
  int word_release_after = 0;
  int current_seg = -1;
  int current_word = 0;
  int pause_cycles = 0;
  int junk_count = 0;

  always @(negedge clk_word) begin
    if (!rst_word_n && word_release_after > 0) begin
      word_release_after--;
      if (word_release_after == 0) begin
        rst_word_n = 1'b1;
        cut_request = 1'b1;
        drive_junk = 2;
      end
    end
    drive_next_word();
  end

  function automatic void drive_next_word();
    logic [31:0] data;
    logic [7:0] mark;
    if (cut_request) begin
      cut_request = 1'b0;
      current_seg = -1;
      drive_gap = 0;
    end

    if (drive_junk > 0) begin
      drive_junk--;
      junk_count++;
      dsp_valid = 1'b1;
      dsp_data = 32'(mix64(longint'(seed) ^ 64'h77 ^ (longint'(junk_count) << 8)));
      dsp_mark = 8'hFF;
      drive_seg = -1;
      drive_word = -1;
      return;
    end

    if (current_seg < 0 && drive_gap == 0 && stream_next < stream_count && !hold_stream) begin
      current_seg = stream_queue[stream_next];
      stream_next++;
      current_word = 0;
      pause_cycles = 0;
    end

    if (current_seg < 0) begin
      if (drive_gap > 0) drive_gap--;
      dsp_valid = 1'b0;
      dsp_data = '0;
      dsp_mark = '0;
      drive_seg = -1;
      drive_word = -1;
      return;
    end

    // A pause holds the line back, so no line word is lost.
    if (current_word == seg_pause_at[current_seg] && pause_cycles < seg_pause_length[current_seg]) begin
      pause_cycles++;
      dsp_valid = 1'b0;
      dsp_data = '0;
      dsp_mark = '0;
      drive_seg = -1;
      drive_word = -1;
      return;
    end

    if (current_word >= seg_drop_at[current_seg] && current_word < seg_drop_at[current_seg] + seg_drop_length[current_seg]) begin
      dsp_valid = 1'b0;
      dsp_data = '0;
      dsp_mark = '0;
      drive_seg = -1;
      drive_word = -1;
    end else begin
      stream_word(current_seg, current_word, data, mark);
      dsp_valid = 1'b1;
      dsp_data = data;
      dsp_mark = mark;
      drive_seg = current_seg;
      drive_word = current_word;
    end
    current_word++;
    if (current_word >= seg_length[current_seg]) begin
      drive_gap = seg_gap[current_seg];
      current_seg = -1;
    end
  endfunction

  function automatic bit stream_idle();
    return current_seg < 0 && drive_gap == 0 && drive_junk == 0 && stream_next >= stream_count;
  endfunction

  // words accepted by the FIFO

  int unsigned write_count = 0;
  int unsigned m_read = 0;
  logic [31:0] entry_data [ENTRY_RING];
  logic [7:0] entry_mark [ENTRY_RING];
  int entry_seg [ENTRY_RING];
  int entry_word [ENTRY_RING];
  realtime entry_time [ENTRY_RING];
  bit word_pin_sync1 = 1'b0;
  bit word_pin_sync2 = 1'b0;
  bit word_in_reset = 1'b1;
  bit core_blocks_words = 1'b1;
  int core_unblock_edges = 0;
  bit core_released_flag = 1'b0;
  int unsigned read_sync1 = 0;
  int unsigned read_sync2 = 0;
  int peak_level = 0;
  int peak_writer_level = 0;
  int measure_seg = -1;
  realtime frame_arrival [4] = '{default: -1.0};
  int words_lost = 0;

  bit port_valid = 1'b0;
  logic [31:0] port_data;
  logic [7:0] port_mark;
  int port_seg;
  int port_word;
  realtime port_time;

  always @(posedge clk_word) word_side();

  function automatic void word_side();
    int unsigned slot;
    int writer_level;
    bit reset_before;

    // word domain reset synchronizer, as seen before and after this edge
    reset_before = word_in_reset;
    word_pin_sync2 = word_pin_sync1;
    word_pin_sync1 = (rst_word_n === 1'b1);
    word_in_reset = !word_pin_sync2;

    // The core releases at its own second edge, and the word side hears of
    // it through a synchronizer two word edges later. The port register
    // samples again at the third word edge after the release.
    if (core_released_flag) begin
      core_released_flag = 1'b0;
      core_unblock_edges = 3;
    end
    if (core_unblock_edges > 0) begin
      core_unblock_edges--;
      if (core_unblock_edges == 0) core_blocks_words = 1'b0;
    end

    // The port register holds the word sampled at the last edge, which is
    // written now unless the synchronized reset has reached the write side.
    if (port_valid && !reset_before && !core_blocks_words) begin
      writer_level = int'(write_count - read_sync2);
      if (writer_level + 1 >= FIFO_ENTRIES)
        fail($sformatf("the FIFO reaches full: a word written at level %0d (writer's view)", writer_level));
      if (writer_level + 1 > peak_writer_level) peak_writer_level = writer_level + 1;
      slot = write_count % ENTRY_RING;
      entry_data[slot] = port_data;
      entry_mark[slot] = port_mark;
      entry_seg[slot] = port_seg;
      entry_word[slot] = port_word;
      entry_time[slot] = port_time;
      write_count++;
      if (int'(write_count - m_read) > peak_level) peak_level = int'(write_count - m_read);
    end else if (port_valid) begin
      words_lost++;
    end

    port_valid = dsp_valid === 1'b1 && !reset_before && !core_blocks_words;
    port_data = dsp_data;
    port_mark = dsp_mark;
    port_seg = drive_seg;
    port_word = drive_word;
    port_time = $realtime;
    if (port_valid && drive_seg == measure_seg && measure_seg >= 0) begin
      for (int m = 0; m < 4; m++) begin
        if (drive_word == frame_first_word(measure_seg, m)) frame_arrival[m] = $realtime;
      end
    end
    if (dsp_valid === 1'b1 && !port_valid) words_lost++;

    read_sync2 = read_sync1;
    read_sync1 = m_read;
  endfunction

  // held and applied thresholds

  localparam int UPDATE_QUEUE = 8;

  logic [15:0] held_thresholds = DEFAULT_THRESHOLDS;
  logic [15:0] core_thresholds = DEFAULT_THRESHOLDS;
  logic [15:0] update_value [UPDATE_QUEUE];
  realtime update_time [UPDATE_QUEUE];
  int update_head = 0;
  int update_tail = 0;

  // Every update reaches the core within 40 ns, in order, whatever the core
  // reset does meanwhile.
  function automatic void threshold_event(input logic [15:0] value);
    threshold_retire();
    if (update_tail - update_head >= UPDATE_QUEUE) bench_unpredictable("more threshold changes in 40 ns than the bench keeps");
    update_value[update_tail % UPDATE_QUEUE] = value;
    update_time[update_tail % UPDATE_QUEUE] = $realtime;
    update_tail++;
  endfunction

  function automatic void threshold_retire();
    while (update_head != update_tail && $realtime >= update_time[update_head % UPDATE_QUEUE] + THRESHOLD_DELAY_NS) begin
      core_thresholds = update_value[update_head % UPDATE_QUEUE];
      update_head++;
    end
  endfunction

  // Model of the FIFO read side and of delineation, one call per core edge.
  // It applies the burst rules to our own count of accepted words, so it
  // knows the cycle in which each codeword's first raw word leaves the FIFO,
  // and it computes each codeword's output from the raw words it reads.

  longint unsigned cyc = 0;
  realtime cycle_edge_ns = 0.0;
  int m_state = M_RESET;
  int unsigned m_sync1 = 0;
  int unsigned m_sync2 = 0;
  int core_release_edges = 0;
  bit word_reset_core1 = 1'b1;
  bit word_reset_core2 = 1'b1;
  int next_slot = 0;

  logic [31:0] window_data [3];
  int window_seg [3];
  int window_word [3];

  longint unsigned acquire_cycle = 0;
  int acquire_offset = 0;
  int acquire_taken = 0;
  logic [31:0] acquire_words [6];
  int acquire_seg = -1;
  int acquire_word = 0;

  int lock_offset = 0;
  logic [50:0] local_sfc = '0;
  logic [57:0] m_scrambler = '0;
  int model_seg = -1;
  int model_frame = 0;
  int next_part = 0;

  bit burst_active = 1'b0;
  bit burst_codeword = 1'b0;
  int burst_length = 0;
  int burst_taken = 0;
  int burst_record = 0;
  logic [31:0] burst_data [64];
  logic [7:0] burst_mark [64];
  int burst_seg [64];
  int burst_word [64];

  bit have_previous = 1'b0;
  longint unsigned previous_start = 0;
  int previous_length = 0;
  bit have_codeword_start = 1'b0;
  longint unsigned codeword_start = 0;

  int current_enter = 2;
  int current_miss = 2;
  int current_uncorr = 8;
  int correct_run = 0;
  int uncorrectable_run = 0;
  int miss_run = 0;

  longint unsigned last_state_change = 0;
  longint unsigned last_burst_start_cycle = 0;
  bit model_sync = 1'b0;
  longint unsigned sync_window_start = 0;
  longint unsigned sync_window_end = 0;

  int codewords_started = 0;
  int acquisitions = 0;
  int losses_rule = 0;
  int losses_other = 0;
  int presync_rejects = 0;
  int resets_in_flight = 0;
  int sfc_mismatch_count = 0;
  bit sfc_run = 1'b0;

  // Status events. A full codeword's status acts on delineation at its edge
  // 164, later by the grade's status delay.
  longint unsigned event_cycle [64];
  bit event_uncorrectable [64];
  int event_epoch [64];
  int event_head = 0;
  int event_tail = 0;

  // expected codewords
  longint unsigned rec_start [RECORDS];
  int rec_n [RECORDS];
  bit rec_sof [RECORDS];
  bit rec_ready [RECORDS];
  int rec_threshold [RECORDS];
  int rec_seg [RECORDS];
  int rec_frame [RECORDS];
  int rec_index [RECORDS];
  byte unsigned rec_data [RECORDS][216];
  byte unsigned rec_received [RECORDS][216];
  bit rec_fixed [RECORDS][216];
  bit rec_erased [RECORDS][216];
  int rec_mode [RECORDS][216];
  logic [11:0] rec_status [RECORDS];
  realtime rec_sampled [RECORDS];
  bit rec_cut [RECORDS];
  int rec_slot [RECORDS];
  int rec_head = 0;
  int rec_tail = 0;
  int dropped_count = 0;
  int back_to_back_starts = 0;
  int last_drop_words = -1;
  int lookahead_cuts = 0;

  always @(posedge clk_core) model_cycle();

  function automatic void bench_unpredictable(input string message);
    fail({"the bench cannot predict this case: ", message});
  endfunction

  // The specification fixes the state changes but not the cycle in which
  // fs_sync follows them, so fs_sync is not judged in a short window.
  function automatic void sync_window(input int early, input int late);
    longint unsigned start;
    start = (cyc > longint'(early)) ? cyc - longint'(early) : 0;
    if (cyc > sync_window_end || start < sync_window_start) sync_window_start = start;
    if (cyc + longint'(late) > sync_window_end) sync_window_end = cyc + longint'(late);
  endfunction

  function automatic void set_sync(input bit value, input int early, input int late);
    if (value != model_sync) sync_window(early, late);
    model_sync = value;
  endfunction

  function automatic void state_change(input int state);
    last_state_change = cyc;
    m_state = state;
  endfunction

  function automatic void status_state_change(input int state);
    if (cyc - last_burst_start_cycle <= 3) bench_unpredictable("state change within three cycles of a burst start");
    state_change(state);
  endfunction

  function automatic void go_hunt(input bit by_rule, input int early, input int late);
    if (m_state == M_SYNC) begin
      if (by_rule) losses_rule++;
      else losses_other++;
      history_add();
    end
    state_change(M_HUNT);
    set_sync(1'b0, early, late);
  endfunction

  function automatic void model_cycle();
    int unsigned level;
    bit removed;
    bit word_reset_seen;

    cyc++;
    cycle_edge_ns = $realtime;
    word_reset_seen = word_reset_core2;

    // core reset
    if (rst_core_n !== 1'b1) begin
      if (m_state != M_RESET) enter_core_reset();
      core_release_edges = 0;
      sync_pointers();
      return;
    end
    if (m_state == M_RESET) begin
      core_release_edges++;
      if (core_release_edges >= 2) begin
        if (m_sync2 != write_count) bench_unpredictable("words arrived during a core reset");
        m_read = write_count;
        m_state = M_HUNT;
        core_released_flag = 1'b1;
        have_previous = 1'b0;
        have_codeword_start = 1'b0;
        next_slot = 0;
      end
      sync_pointers();
      return;
    end

    apply_status_events();

    level = m_sync2 - m_read;
    removed = 1'b0;

    // A burst runs dry when the level is 0 or the core sees a word reset. A
    // codeword that misses a word it must remove is dropped; one that misses
    // only its look-ahead word is finished as uncorrectable.
    if (burst_active) begin
      bit dry;
      dry = word_reset_seen || level == 0;
      if (burst_taken < burst_length) begin
        if (dry) begin
          end_burst(END_DROPPED);
        end else begin
          take_word(burst_taken);
          burst_taken++;
          removed = 1'b1;
        end
      end else begin
        if (!dry) peek_word(burst_length);
        end_burst((dry && burst_codeword && lock_offset != 0) ? END_LOOKAHEAD : END_WHOLE);
      end
    end

    // While the core sees a word reset it discards every word it can see.
    if (word_reset_seen) begin
      m_read = m_sync2;
      level = 0;
      if (m_state == M_PRESYNC || m_state == M_SYNC) go_hunt(1'b0, 2, 14);
      if (m_state == M_ACQUIRE) state_change(M_HUNT);
      start_pending = 1'b0;
      start_acquire = 1'b0;
      hunt_pending = 1'b0;
    end

    // a burst decided in the last cycle starts here, with its cycle 0
    if (start_pending) begin
      start_pending = 1'b0;
      if (level == 0) bench_unpredictable("burst decided with no word left");
      if (start_acquire) acquisitions++;
      start_burst_now();
      removed = 1'b1;
      if (start_acquire) begin
        start_acquire = 1'b0;
        finish_acquisition();
      end
    end

    if (hunt_pending) begin
      hunt_pending = 1'b0;
      if (m_state == M_HUNT && !burst_active && !removed && level != 0) begin
        hunt_take();
        removed = 1'b1;
      end
    end

    // decisions for the next cycle, on the level that this cycle leaves
    if (!word_reset_seen) begin
      case (m_state)
        M_HUNT: if (!burst_active && level - removed != 0) hunt_pending = 1'b1;
        M_ACQUIRE: if (!burst_active && !removed) acquire_step(level);
        M_PRESYNC, M_SYNC: if (burst_may_start(level - removed)) start_pending = 1'b1;
        default: begin
        end
      endcase
    end

    sync_pointers();
  endfunction

  // write pointer and word reset through the core's synchronizers
  function automatic void sync_pointers();
    m_sync2 = m_sync1;
    m_sync1 = write_count;
    word_reset_core2 = word_reset_core1;
    word_reset_core1 = word_in_reset;
  endfunction

  function automatic void enter_core_reset();
    // a status that has left the decoder but would reach the sync rules only
    // after the synchronized reset acts
    for (int i = event_head; i != event_tail; i++) begin
      if (event_cycle[i % 64] <= cyc + longint'(status_delay) && event_cycle[i % 64] > cyc) resets_in_flight++;
    end
    m_state = M_RESET;
    burst_active = 1'b0;
    event_head = event_tail;
    correct_run = 0;
    uncorrectable_run = 0;
    miss_run = 0;
    core_blocks_words = 1'b1;
    core_unblock_edges = 0;
    set_sync(1'b0, 1, 4);
    counters_clear();
    macro_plan_cut(cyc + 2);
  endfunction

  function automatic void take_word(input int index);
    int unsigned slot;
    slot = m_read % ENTRY_RING;
    burst_data[index] = entry_data[slot];
    burst_mark[index] = entry_mark[slot];
    burst_seg[index] = entry_seg[slot];
    burst_word[index] = entry_word[slot];
    m_read++;
    if (burst_codeword && index == 0) rec_sampled[burst_record] = entry_time[slot];
    if (burst_codeword) plan_macro_access(cyc + WRITE_EDGE, rec_slot[burst_record], index, 1'b1);
  endfunction

  function automatic void peek_word(input int index);
    int unsigned slot;
    slot = m_read % ENTRY_RING;
    burst_data[index] = entry_data[slot];
    burst_mark[index] = entry_mark[slot];
    burst_seg[index] = entry_seg[slot];
    burst_word[index] = entry_word[slot];
  endfunction

  function automatic void hunt_take();
    int unsigned slot;
    slot = m_read % ENTRY_RING;
    m_read++;
    for (int i = 0; i < 2; i++) begin
      window_data[i] = window_data[i + 1];
      window_seg[i] = window_seg[i + 1];
      window_word[i] = window_word[i + 1];
    end
    window_data[2] = entry_data[slot];
    window_seg[2] = entry_seg[slot];
    window_word[2] = entry_word[slot];

    for (int offset = 0; offset < lane_count; offset++) begin
      if (popcount64(window_field(window_data[0], window_data[1], window_data[2], offset) ^ PSYNC) <= 2) begin
        state_change(M_ACQUIRE);
        acquire_cycle = cyc;
        acquire_offset = offset;
        acquire_taken = 3;
        for (int i = 0; i < 3; i++) acquire_words[i] = window_data[i];
        acquire_seg = window_seg[0];
        acquire_word = window_word[0];
        break;
      end
    end
  endfunction

  function automatic void acquire_step(input int unsigned level);
    logic [63:0] structure;
    if (acquire_taken < 6) begin
      if (level != 0) begin
        int unsigned slot;
        slot = m_read % ENTRY_RING;
        acquire_words[acquire_taken] = entry_data[slot];
        m_read++;
        acquire_taken++;
        if (acquire_taken == 6) begin
          structure = window_field(acquire_words[2], acquire_words[3], acquire_words[4], acquire_offset);
          if (!sfc_valid(structure)) state_change(M_HUNT);
          else local_sfc = structure[63:13];
        end
      end
    end else if (cyc + 1 >= acquire_cycle + 8) begin
      lock_offset = acquire_offset;
      next_part = 0;
      if (burst_may_start(level)) begin
        start_pending = 1'b1;
        start_acquire = 1'b1;
      end
    end
  endfunction

  function automatic void finish_acquisition();
      begin
        longint x;
        m_scrambler = scrambler_preset(local_sfc);
        correct_run = 0;
        uncorrectable_run = 0;
        miss_run = 0;
        model_seg = acquire_seg;
        model_frame = -1;
        if (acquire_seg >= 0) begin
          x = 32 * longint'(acquire_word) + longint'(acquire_offset) - seg_start_bit(acquire_seg);
          if (x >= 0 && x % FRAME_BITS == 0) model_frame = int'(x / FRAME_BITS);
          seg_acquired[acquire_seg] = acquire_offset;
        end
        // codeword 0's record was opened before the lock was known
        m_state = M_PRESYNC;
        sfc_run = 1'b0;
        rec_frame[burst_record] = model_frame;
        rec_seg[burst_record] = model_seg;
      end
  endfunction

  bit start_pending = 1'b0;
  bit start_acquire = 1'b0;
  bit hunt_pending = 1'b0;

  // The read side decides one cycle ahead: may a burst start in the next cycle?
  function automatic bit burst_may_start(input int unsigned remaining);
    bit codeword;
    int length;
    int part;
    // while a burst runs, the decision is for the part after it
    part = next_part;
    if (burst_active) part = !burst_codeword ? 0 : (next_part == SHORT_CODEWORD) ? -1 : next_part + 1;
    codeword = (part >= 0);
    length = !codeword ? 6 : codeword_length(part) / 4;
    if (remaining < burst_level) return 1'b0;
    if (have_previous && cyc + 1 < previous_start + longint'(previous_length)) return 1'b0;
    if (codeword && have_codeword_start && cyc + 1 < codeword_start + CODEWORD_SLOT) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_burst_now();
    bit codeword;
    int length;
    codeword = (next_part >= 0);
    length = !codeword ? 6 : codeword_length(next_part) / 4;

    if (cyc - last_state_change <= 3 && last_state_change != 0) bench_unpredictable("burst start within three cycles of a state change");
    if (have_previous && cyc <= previous_start + longint'(previous_length) + 1) back_to_back_starts++;
    last_burst_start_cycle = cyc;
    burst_active = 1'b1;
    burst_codeword = codeword;
    burst_length = length;
    burst_taken = 0;
    previous_start = cyc;
    previous_length = length;
    have_previous = 1'b1;
    if (codeword) begin
      codeword_start = cyc;
      have_codeword_start = 1'b1;
      resolve_thresholds();
      burst_record = open_record();
      codewords_started++;
    end
    // a PSync miss can end SYNC before the PSBd burst is over
    if (!codeword) sync_window(0, length + 4);
    take_word(0);
    burst_taken = 1;
  endfunction

  function automatic void resolve_thresholds();
    threshold_retire();
    if (update_head != update_tail) bench_unpredictable("codeword start within 40 ns of a threshold change");
    current_enter = int'(core_thresholds[5:2]);
    current_miss = int'(core_thresholds[9:6]);
    current_uncorr = int'(core_thresholds[15:10]);
  endfunction

  function automatic int open_record();
    int r;
    if (rec_tail - rec_head >= RECORDS) bench_unpredictable("too many codewords in flight");
    r = rec_tail % RECORDS;
    rec_tail++;
    rec_start[r] = cyc;
    rec_n[r] = codeword_length(next_part);
    rec_sof[r] = (next_part == 0);
    rec_ready[r] = 1'b0;
    rec_threshold[r] = int'(core_thresholds[1:0]);
    rec_seg[r] = model_seg;
    rec_frame[r] = model_frame;
    rec_index[r] = next_part;
    rec_slot[r] = next_slot;
    rec_cut[r] = 1'b0;
    return r;
  endfunction

  function automatic void end_burst(input int how);
    burst_active = 1'b0;
    if (burst_codeword && how == END_DROPPED) begin
      drop_codeword();
    end else if (burst_codeword) begin
      codeword_expect(how == END_LOOKAHEAD);
      for (int w = 0; w < (rec_n[burst_record] - PARITY_BYTES) / 4; w++)
        plan_macro_access(rec_start[burst_record] + READ_EDGE + longint'(w), rec_slot[burst_record], w, 1'b0);
      next_slot = (next_slot + 1) % 4;
      if (how == END_LOOKAHEAD) lookahead_cuts++;
    end else if (how != END_DROPPED) begin
      psbd_finish();
    end
    if (burst_codeword) next_part = (next_part == SHORT_CODEWORD) ? -1 : next_part + 1;
    if (how != END_WHOLE && (m_state == M_PRESYNC || m_state == M_SYNC)) go_hunt(1'b0, 2, 14);
  endfunction

  // A dropped codeword leaves nothing behind but the delay-line writes of the
  // words it removed. Its slot goes to the next codeword, and the 62-cycle
  // spacing counts from the codeword before it.
  function automatic void drop_codeword();
    if ((rec_tail - 1) % RECORDS != burst_record) bench_unpredictable("dropped codeword is not the last one opened");
    rec_tail--;
    have_codeword_start = 1'b0;
    have_previous = 1'b0;
    dropped_count++;
    last_drop_words = burst_taken;
  endfunction

  function automatic void psbd_finish();
    logic [63:0] psync_field;
    logic [63:0] structure;
    int errors;
    if (m_state != M_PRESYNC && m_state != M_SYNC) return;
    psync_field = window_field(burst_data[0], burst_data[1], burst_data[2], lock_offset);
    structure = window_field(burst_data[2], burst_data[3], burst_data[4], lock_offset);
    errors = popcount64(psync_field ^ PSYNC);
    local_sfc = local_sfc + 51'd1;
    model_frame++;
    // a run of differing counters counts once
    if (sfc_valid(structure)) begin
      if (structure[63:13] != local_sfc && !sfc_run) begin
        sfc_mismatch_count++;
        history_add();
      end
      sfc_run = (structure[63:13] != local_sfc);
    end
    m_scrambler = scrambler_preset(local_sfc);
    next_part = 0;
    if (errors > 2) begin
      if (m_state == M_PRESYNC) begin
        state_change(M_HUNT);
      end else begin
        miss_run++;
        // The decision only has to come before codeword 0 could start, so
        // fs_sync may fall anywhere in the PSBd.
        if (current_miss != 0 && miss_run >= current_miss) go_hunt(1'b1, 10, 24);
      end
    end else begin
      miss_run = 0;
    end
  endfunction

  function automatic void apply_status_events();
    while (event_head != event_tail && event_cycle[event_head % 64] + 1 <= cyc) begin
      bit uncorrectable;
      bit current;
      uncorrectable = event_uncorrectable[event_head % 64];
      // A codeword started before the current acquisition still comes out,
      // but we do not count it toward the new lock. The specification does
      // not say; the counts are read as being about the frame now locked.
      current = (event_epoch[event_head % 64] == acquisitions);
      event_head++;
      if (!current) begin
      end else if (m_state == M_PRESYNC) begin
        if (uncorrectable) begin
          presync_rejects++;
          status_state_change(M_HUNT);
        end else begin
          correct_run++;
          if (correct_run >= ((current_enter == 0) ? 1 : current_enter)) begin
            status_state_change(M_SYNC);
            uncorrectable_run = 0;
            miss_run = 0;
            set_sync(1'b1, 2, 3);
          end
        end
      end else if (m_state == M_SYNC) begin
        if (uncorrectable) begin
          uncorrectable_run++;
          if (current_uncorr != 0 && uncorrectable_run >= current_uncorr) begin
            if (cyc - last_burst_start_cycle <= 3) bench_unpredictable("loss of sync within three cycles of a burst start");
            go_hunt(1'b1, 2, 3);
          end
        end else begin
          uncorrectable_run = 0;
        end
      end
    end
  endfunction

  function automatic int raw_mark(input int z);
    logic [7:0] marks;
    marks = burst_mark[z >> 2];
    return int'(marks[2 * (z & 3) +: 2]);
  endfunction

  function automatic bit lookup_transmitted(input int n, input int raw_words, output byte unsigned tx [FULL_LENGTH]);
    int s;
    longint x;
    int m;
    longint y;
    int k;
    int global_frame;
    int slot;
    int base;
    for (int i = 0; i < FULL_LENGTH; i++) tx[i] = 0;
    s = burst_seg[0];
    if (s < 0) return 1'b0;
    for (int w = 1; w < raw_words; w++) begin
      if (burst_seg[w] != s || burst_word[w] != burst_word[0] + w) return 1'b0;
    end
    x = 32 * longint'(burst_word[0]) + longint'(lock_offset) - seg_start_bit(s);
    if (x < 0) return 1'b0;
    m = int'(x / FRAME_BITS);
    y = x % FRAME_BITS;
    if (y < 8 * PSBD_BYTES || (y - 8 * PSBD_BYTES) % (8 * FULL_LENGTH) != 0) return 1'b0;
    k = int'((y - 8 * PSBD_BYTES) / (8 * FULL_LENGTH));
    if (codeword_length(k) != n) return 1'b0;
    global_frame = seg_first_frame[s] + m;
    slot = global_frame % FRAME_SLOTS;
    if (frame_tag[slot] != global_frame || frame_generated[slot] <= k) return 1'b0;
    base = PSBD_BYTES + FULL_LENGTH * k;
    for (int i = 0; i < n; i++) tx[i] = frame_clear[slot][base + i];
    return 1'b1;
  endfunction

  // Expected output of the codeword just read, from the raw words themselves.
  // Within 2e + f <= 32 the answer is the transmitted codeword; beyond it we
  // run the decoder of the Decoding section. A missing look-ahead word reads
  // as data 0 with marks 0, and the codeword passes as uncorrectable.
  function automatic void codeword_expect(input bit lookahead_missing);
    int r;
    int n;
    int threshold;
    int candidates;
    int f;
    int e;
    bit over;
    bit uncorrectable;
    bit root_count_failure;
    bit differs;
    int erasure_pos [MAX_ERASURES];
    byte unsigned received [FULL_LENGTH];
    byte unsigned out [FULL_LENGTH];
    byte unsigned tx [FULL_LENGTH];
    byte unsigned decoded [FULL_LENGTH];
    bit erased [FULL_LENGTH];
    int mark [FULL_LENGTH];
    bit have_tx;
    bit flag;
    int degree;
    int roots;
    int have;

    r = burst_record;
    n = rec_n[r];
    threshold = rec_threshold[r];
    have = (lock_offset == 0 || lookahead_missing) ? burst_length : burst_length + 1;
    for (int i = 0; i < MAX_ERASURES; i++) erasure_pos[i] = 0;
    for (int i = 0; i < FULL_LENGTH; i++) begin
      received[i] = 0;
      erased[i] = 1'b0;
      mark[i] = 3;
    end
    for (int w = have; w < 64; w++) begin
      burst_data[w] = '0;
      burst_mark[w] = '0;
    end

    for (int i = 0; i < n; i++) begin
      int position;
      int word;
      logic [63:0] pair;
      position = 8 * i + lock_offset;
      word = position >> 5;
      pair = {burst_data[word], burst_data[word + 1]};
      received[i] = 8'(pair >> (56 - (position & 31))) ^ scrambler_head(m_scrambler);
      m_scrambler = scrambler_step(m_scrambler);
      mark[i] = raw_mark(position >> 3);
      if ((position & 7) != 0 && raw_mark((position >> 3) + 1) < mark[i]) mark[i] = raw_mark((position >> 3) + 1);
    end

    candidates = 0;
    f = 0;
    for (int i = 0; i < n; i++) begin
      if (mark[i] < threshold) begin
        candidates++;
        if (f < MAX_ERASURES) begin
          erasure_pos[f] = i;
          erased[i] = 1'b1;
          f++;
        end
      end
    end
    over = (candidates > MAX_ERASURES);
    root_count_failure = 1'b0;

    if (lookahead_missing) begin
      uncorrectable = 1'b1;
      rec_status[r] = {1'b1, over, 5'd0, 5'(f)};
      rec_cut[r] = 1'b1;
      for (int i = 0; i < n - PARITY_BYTES; i++) begin
        rec_mode[r][i] = BYTE_EXACT;
        rec_data[r][i] = received[i];
        rec_fixed[r][i] = 1'b0;
        rec_erased[r][i] = erased[i];
        rec_received[r][i] = received[i];
      end
    end else begin
      have_tx = lookup_transmitted(n, (lock_offset == 0) ? burst_length : burst_length + 1, tx);
      e = 0;
      if (have_tx) begin
        for (int i = 0; i < n; i++) if (received[i] != tx[i] && !erased[i]) e++;
      end
      if (!(have_tx && 2 * e + f <= 32) || decoder_self_check) rs_code::decode(received, n, erasure_pos, f, decoded, flag, degree, roots);
      if (have_tx && 2 * e + f <= 32) begin
        uncorrectable = 1'b0;
        out = tx;
        rec_status[r] = {1'b0, over, 5'(e), 5'(f)};
        if (decoder_self_check) begin
          differs = 1'b0;
          for (int i = 0; i < n; i++) if (decoded[i] != tx[i]) differs = 1'b1;
          if (flag || roots != degree || degree != e + f || differs)
            fail($sformatf("bench decoder disagrees on a correctable codeword (e %0d, f %0d, degree %0d, roots %0d)", e, f, degree, roots));
        end
      end else begin
        if (flag) begin
          uncorrectable = 1'b1;
          out = received;
          rec_status[r] = {1'b1, over, 5'd0, 5'(f)};
        end else if (roots == degree) begin
          uncorrectable = 1'b0;
          out = decoded;
          rec_status[r] = {1'b0, over, 5'(degree - f), 5'(f)};
        end else begin
          uncorrectable = 1'b1;
          root_count_failure = 1'b1;
          out = decoded;
          rec_status[r] = {1'b1, over, 5'd0, 5'(f)};
        end
      end
      for (int i = 0; i < n - PARITY_BYTES; i++) begin
        rec_mode[r][i] = root_count_failure ? BYTE_CONSISTENT : BYTE_EXACT;
        rec_data[r][i] = out[i];
        rec_fixed[r][i] = (out[i] != received[i]);
        rec_erased[r][i] = erased[i];
        rec_received[r][i] = received[i];
      end
      // DR-6 output from the reference vectors
      if (rec_seg[r] >= 0 && seg_plan[rec_seg[r]] == PLAN_DR6 && rec_frame[r] == 0 && rec_index[r] == SHORT_CODEWORD) begin
        dr6_seen = 1'b1;
        dr6_predicted_uncorrectable = uncorrectable;
        for (int i = 0; i < n - PARITY_BYTES; i++) begin
          if (out[i] != dr6_output[i]) fail($sformatf("bench decoder differs from the DR-6 reference output at byte %0d", i));
          rec_mode[r][i] = BYTE_EXACT;
          rec_data[r][i] = dr6_output[i];
          rec_fixed[r][i] = (dr6_output[i] != received[i]);
        end
      end
    end
    rec_ready[r] = 1'b1;

    event_cycle[event_tail % 64] = rec_start[r] + 101 + longint'(n / 4) + longint'(status_delay);
    event_uncorrectable[event_tail % 64] = uncorrectable;
    event_epoch[event_tail % 64] = acquisitions;
    event_tail++;
  endfunction

  // output checker

  bit checker_in_reset = 1'b0;
  int blank_cycles = 0;
  bit out_in_codeword = 1'b0;
  int out_record = 0;
  int out_word = 0;
  int out_fixed_bytes = 0;
  longint unsigned last_fs_last = 0;
  longint unsigned status_due [32];
  logic [11:0] status_value [32];
  int status_fixed [32];
  int status_seg [32];
  int status_frame [32];
  int status_index [32];
  int status_head = 0;
  int status_tail = 0;
  int max_latency = 0;
  int min_latency = 1000;
  int latency_count = 0;
  real pin_delay_min_ns = 0.0;
  real pin_delay_max_ns = 0.0;
  int codewords_checked = 0;
  int uncorrectable_seen = 0;
  int corrected_seen = 0;
  int root_failures_seen = 0;
  int cut_seen = 0;
  logic [11:0] status_by_codeword [longint];
  int frame_complete [MAX_SEGMENTS][4];

  // expected counters and their history, for ring captures
  int unsigned count_codewords = 0;
  int unsigned count_uncorrectable = 0;
  int unsigned count_corrected = 0;
  realtime history_time [HISTORY];
  logic [79:0] history_value [HISTORY];
  int history_count = 0;

  // sync_losses and sfc_mismatches stop at 255, the other counters wrap
  function automatic logic [7:0] saturated_count(input int count);
    return (count > 255) ? 8'd255 : 8'(count);
  endfunction

  function automatic logic [79:0] counter_tuple();
    return {saturated_count(sfc_mismatch_count), saturated_count(losses_rule + losses_other), 24'(count_corrected),
            16'(count_uncorrectable), 24'(count_codewords)};
  endfunction

  function automatic void history_add();
    history_time[history_count % HISTORY] = $realtime;
    history_value[history_count % HISTORY] = counter_tuple();
    history_count++;
  endfunction

  function automatic void counters_clear();
    count_codewords = 0;
    count_uncorrectable = 0;
    count_corrected = 0;
    losses_rule = 0;
    losses_other = 0;
    sfc_mismatch_count = 0;
    history_add();
  endfunction

  always @(negedge clk_core) check_outputs();

  // In a netlist scan_out is the last flop of each chain, which need not be
  // reset, so it is left to the scan flush.
  always @(negedge clk_core) begin
    if (quiet_checks && (fs_valid !== 1'b0 || fs_status_valid !== 1'b0)) fail("output while the stale FIFO words are read");
    if (x_checks_on && $isunknown({fs_valid, fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof,
                                   fs_status_valid, fs_status, fs_sync, ring_out}))
      fail($sformatf("unknown output: valid %b data %h fixed %b erased %b first %b last %b sof %b status %b %h sync %b ring_out %b",
                     fs_valid, fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof, fs_status_valid, fs_status,
                     fs_sync, ring_out));
    check_macros();
  end

  // Delay-line accesses. The macro model counts each access by its place in
  // the bank, and every cycle must show exactly the planned ones: word w of a
  // codeword written at edge 6 + w, data word w read at edge 101 + w, into
  // slot k mod 4, place 2 * slot for words 0 to 31 and 2 * slot + 1 above.

  localparam int PLACES = fakeram_access_pkg::PLACES;

  int plan_kind [PLACES][PLAN_CYCLES] = '{default: '{default: 0}};
  int plan_address [PLACES][PLAN_CYCLES];
  longint unsigned plan_start [PLACES][PLAN_CYCLES];
  int unsigned macro_seen [PLACES] = '{default: 0};
  int unsigned macro_unknown_seen [PLACES] = '{default: 0};
  bit macro_checks = 1'b0;
  int macro_accesses = 0;

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string place_name(input int place);
    return $sformatf("u_dl[%0d].%s", place / 2, (place % 2 == 0) ? "lo" : "hi");
  endfunction

  function automatic void plan_macro_access(input longint unsigned at_edge, input int slot, input int word, input bit write);
    int place;
    int c;
    place = 2 * slot + ((word >= 32) ? 1 : 0);
    c = int'(at_edge % PLAN_CYCLES);
    if (plan_kind[place][c] != 0) bench_unpredictable($sformatf("two accesses of %s planned in cycle %0d", place_name(place), at_edge));
    plan_kind[place][c] = write ? 1 : 2;
    plan_address[place][c] = word % 32;
    plan_start[place][c] = rec_start[burst_record];
  endfunction

  // A core reset stops the delay line three edges after the pin falls. No
  // access is planned more than 200 edges ahead.
  function automatic void macro_plan_cut(input longint unsigned last_edge);
    for (longint unsigned e = last_edge + 1; e <= last_edge + 200; e++) begin
      for (int place = 0; place < PLACES; place++) plan_kind[place][e % PLAN_CYCLES] = 0;
    end
  endfunction

  function automatic void check_macros();
    int c;
    c = int'(cyc % PLAN_CYCLES);
    for (int place = 0; place < PLACES; place++) begin
      int unsigned accesses;
      bit write;
      int address;
      accesses = fakeram_access_pkg::access_count[place] - macro_seen[place];
      macro_seen[place] = fakeram_access_pkg::access_count[place];
      write = fakeram_access_pkg::access_write[place];
      address = int'(fakeram_access_pkg::access_address[place]);
      if (macro_checks) begin
        macro_accesses += int'(accesses);
        if (fakeram_access_pkg::unknown_enables[place] != macro_unknown_seen[place])
          fail($sformatf("%s: chip enable unknown in cycle %0d", place_name(place), cyc));
        if (accesses > 1) begin
          fail($sformatf("%s: %0d accesses in cycle %0d", place_name(place), accesses, cyc));
        end else if (accesses == 1 && plan_kind[place][c] == 0) begin
          fail($sformatf("%s: %s of address %0d in cycle %0d, none planned", place_name(place), access_name(write), address, cyc));
        end else if (accesses == 0 && plan_kind[place][c] != 0) begin
          fail($sformatf("%s: no %s of address %0d at edge %0d of the codeword that started in cycle %0d", place_name(place),
                         access_name(plan_kind[place][c] == 1), plan_address[place][c], cyc - plan_start[place][c], plan_start[place][c]));
        end else if (accesses == 1 && (write != (plan_kind[place][c] == 1) || address != plan_address[place][c])) begin
          fail($sformatf("%s: %s of address %0d at edge %0d of the codeword that started in cycle %0d, expected a %s of address %0d",
                         place_name(place), access_name(write), address, cyc - plan_start[place][c], plan_start[place][c],
                         access_name(plan_kind[place][c] == 1), plan_address[place][c]));
        end
      end
      macro_unknown_seen[place] = fakeram_access_pkg::unknown_enables[place];
      plan_kind[place][c] = 0;
    end
    macro_checks = checks_on;
  endfunction

  function automatic void check_macro_places();
    for (int place = 0; place < PLACES; place++) begin
      if (fakeram_access_pkg::instances[place] != 1)
        fail($sformatf("%0d macros found at %s, expected one", fakeram_access_pkg::instances[place], place_name(place)));
    end
    if (fakeram_access_pkg::unplaced != 0) fail($sformatf("%0d macros outside the delay-line bank", fakeram_access_pkg::unplaced));
  endfunction

  function automatic string label(input int s, input int m, input int k);
    return $sformatf("segment %0d frame %0d codeword %0d", s, m, k);
  endfunction

  function automatic void check_outputs();
    if (!checks_on) return;

    if (rst_core_n !== 1'b1) begin
      if (!checker_in_reset) begin
        // The reset synchronizer needs up to two edges to act, so the
        // outputs are not judged for three cycles.
        checker_in_reset = 1'b1;
        blank_cycles = 3;
        rec_head = rec_tail;
        status_head = status_tail;
        out_in_codeword = 1'b0;
      end
    end else begin
      checker_in_reset = 1'b0;
    end
    if (blank_cycles > 0) begin
      blank_cycles--;
      return;
    end

    if (fs_valid !== 1'b1) begin
      if (fs_valid !== 1'b0) fail("fs_valid is unknown");
      if ({fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof} !== '0)
        fail($sformatf("outputs not 0 while fs_valid is low: data %h fixed %b erased %b first %b last %b sof %b",
                       fs_data, fs_fixed, fs_erased, fs_first, fs_last, fs_sof));
      if (out_in_codeword) begin
        fail($sformatf("fs_valid low inside %s at word %0d", label(rec_seg[out_record], rec_frame[out_record], rec_index[out_record]), out_word));
        out_in_codeword = 1'b0;
        rec_head++;
      end
      // A late codeword is still matched up to 20 cycles, for the report.
      if (rec_head != rec_tail && cyc > rec_start[rec_head % RECORDS] + LATENCY + 20) begin
        int r;
        r = rec_head % RECORDS;
        fail($sformatf("%s started in cycle %0d never reached fs_data (expected in cycle %0d)",
                       label(rec_seg[r], rec_frame[r], rec_index[r]), rec_start[r], rec_start[r] + LATENCY));
        rec_head++;
      end
    end else begin
      check_word();
    end

    check_status();

    if (!(cyc >= sync_window_start && cyc <= sync_window_end) && fs_sync !== model_sync)
      fail($sformatf("fs_sync is %b, expected %b", fs_sync, model_sync));
  endfunction

  function automatic void check_word();
    int r;
    int words;
    if (!out_in_codeword) begin
      int latency;
      if (rec_head == rec_tail) begin
        fail($sformatf("fs_valid with no codeword in flight (data %h)", fs_data));
        return;
      end
      r = rec_head % RECORDS;
      latency = int'(cyc - rec_start[r]);
      if (fs_first !== 1'b1) fail("fs_valid rose without fs_first");
      if (!rec_ready[r]) fail("bench: codeword expectation not ready");
      if (latency != LATENCY)
        fail($sformatf("%s: first word after %0d cycles, expected %0d", label(rec_seg[r], rec_frame[r], rec_index[r]), latency, LATENCY));
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      latency_count++;
      pin_delay_record(cycle_edge_ns - rec_sampled[r]);
      $display("LATENCY %s %0d %0d %0d", test_name,
               (rec_seg[r] >= 0 && rec_frame[r] >= 0) ? seg_first_frame[rec_seg[r]] + rec_frame[r] : -1, rec_index[r], latency);
      if (last_fs_last != 0 && cyc - last_fs_last < 9)
        fail($sformatf("fs_valid low for only %0d cycles between codewords", cyc - last_fs_last - 1));
      out_in_codeword = 1'b1;
      out_record = r;
      out_word = 0;
      out_fixed_bytes = 0;
    end

    r = out_record;
    words = (rec_n[r] - PARITY_BYTES) / 4;
    if (out_word > 0 && fs_first !== 1'b0) fail("fs_first inside a codeword");
    if (fs_sof !== ((out_word == 0 && rec_sof[r]) ? 1'b1 : 1'b0))
      fail($sformatf("%s word %0d: fs_sof is %b", label(rec_seg[r], rec_frame[r], rec_index[r]), out_word, fs_sof));
    for (int b = 0; b < 4; b++) begin
      int i;
      logic [7:0] got;
      logic fixed;
      logic erased;
      i = 4 * out_word + b;
      got = fs_data[31 - 8 * b -: 8];
      fixed = fs_fixed[3 - b];
      erased = fs_erased[3 - b];
      if (fixed === 1'b1) out_fixed_bytes++;
      if (rec_mode[r][i] == BYTE_EXACT) begin
        if (got !== rec_data[r][i] || fixed !== rec_fixed[r][i])
          fail($sformatf("%s byte %0d: data %h fixed %b, expected %h fixed %b (received %h)",
                         label(rec_seg[r], rec_frame[r], rec_index[r]), i, got, fixed, rec_data[r][i], rec_fixed[r][i], rec_received[r][i]));
      end else if (fixed !== ((got !== rec_received[r][i]) ? 1'b1 : 1'b0)) begin
        fail($sformatf("%s byte %0d: fixed %b but data %h against received %h",
                       label(rec_seg[r], rec_frame[r], rec_index[r]), i, fixed, got, rec_received[r][i]));
      end
      if (erased !== rec_erased[r][i])
        fail($sformatf("%s byte %0d: erased %b, expected %b", label(rec_seg[r], rec_frame[r], rec_index[r]), i, erased, rec_erased[r][i]));
    end

    if (out_word == words - 1) begin
      if (fs_last !== 1'b1) fail($sformatf("%s: fs_last missing on word %0d", label(rec_seg[r], rec_frame[r], rec_index[r]), out_word));
      status_due[status_tail % 32] = cyc + 8;
      status_value[status_tail % 32] = rec_status[r];
      status_fixed[status_tail % 32] = out_fixed_bytes;
      status_seg[status_tail % 32] = rec_seg[r];
      status_frame[status_tail % 32] = rec_frame[r];
      status_index[status_tail % 32] = rec_index[r];
      status_tail++;
      if (rec_cut[r]) cut_seen++;
      if (rec_mode[r][0] == BYTE_CONSISTENT) root_failures_seen++;
      rec_head++;
      out_in_codeword = 1'b0;
      last_fs_last = cyc;
      codewords_checked++;
      if (rec_seg[r] >= 0 && rec_frame[r] >= 0 && rec_frame[r] < 4) frame_complete[rec_seg[r]][rec_frame[r]]++;
    end else if (fs_last !== 1'b0) begin
      fail($sformatf("%s: fs_last on word %0d of %0d", label(rec_seg[r], rec_frame[r], rec_index[r]), out_word, words));
    end
    out_word++;
  endfunction

  // From the word edge at which the port register took the codeword's first
  // raw word to the core edge that puts its first corrected word on fs_data
  function automatic void pin_delay_record(input real delay_ns);
    if (latency_count == 1 || delay_ns < pin_delay_min_ns) pin_delay_min_ns = delay_ns;
    if (latency_count == 1 || delay_ns > pin_delay_max_ns) pin_delay_max_ns = delay_ns;
  endfunction

  function automatic void check_status();
    if (status_head != status_tail && status_due[status_head % 32] == cyc) begin
      int h;
      h = status_head % 32;
      status_head++;
      if (fs_status_valid !== 1'b1) begin
        fail($sformatf("%s: no status 8 cycles after fs_last", label(status_seg[h], status_frame[h], status_index[h])));
      end else begin
        if (fs_status !== status_value[h])
          fail($sformatf("%s: status %h, expected %h", label(status_seg[h], status_frame[h], status_index[h]),
                         fs_status, status_value[h]));
        if (status_seg[h] >= 0) status_by_codeword[codeword_key(status_seg[h], status_frame[h], status_index[h])] = fs_status;
        count_codewords++;
        if (fs_status[11] === 1'b1) begin
          count_uncorrectable++;
          uncorrectable_seen++;
        end
        if (fs_status[9:5] != 0 || fs_status[4:0] != 0) corrected_seen++;
        count_corrected += status_fixed[h];
        history_add();
      end
    end else if (fs_status_valid !== 1'b0) begin
      fail($sformatf("fs_status_valid is %b with no status due", fs_status_valid));
    end
    if (fs_status_valid !== 1'b1 && fs_status !== 12'h000) fail($sformatf("fs_status %h while fs_status_valid is low", fs_status));
  endfunction

  function automatic bit model_idle();
    return !burst_active && rec_head == rec_tail && status_head == status_tail && !out_in_codeword
           && (m_state == M_HUNT || m_state == M_PRESYNC || m_state == M_SYNC || m_state == M_ACQUIRE);
  endfunction

  // ring segment model and downstream segment

  logic [95:0] segment_model = {80'h0, DEFAULT_THRESHOLDS};
  logic [31:0] downstream = '0;
  logic ring_out_sampled = 1'b0;
  int ring_release_edges = 0;
  bit ring_active = 1'b0;
  realtime last_capture_time = 0.0;

  always @(negedge clk_ring) ring_out_sampled <= ring_out;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) ring_release_edges = 0;
    else if (ring_release_edges < 3) ring_release_edges++;
    ring_active = rst_ring_n && ring_release_edges >= 3;

    if (!ring_active) begin
      segment_model = {80'h0, DEFAULT_THRESHOLDS};
      held_thresholds = DEFAULT_THRESHOLDS;
    end else begin
      logic [95:0] previous;
      previous = segment_model;
      if (ring_update) begin
        held_thresholds = previous[15:0];
        threshold_event(previous[15:0]);
      end
      if (ring_capture) begin
        segment_model = {80'h0, held_thresholds};
        last_capture_time = $realtime;
      end else if (ring_shift) begin
        segment_model = {ring_in, previous[95:1]};
      end
    end

    if (ring_capture) downstream <= DOWNSTREAM_VALUE;
    else if (ring_shift) downstream <= {ring_out_sampled, downstream[31:1]};
  end

  task automatic ring_drive(input bit capture, input bit shift, input bit update, input bit data);
    @(negedge clk_ring);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_idle();
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_shift_in(input logic [95:0] value);
    for (int i = 0; i < 96; i++) ring_drive(1'b0, 1'b1, 1'b0, value[i]);
    ring_idle();
  endtask

  // Capture, then shift from the very next edge: 32 downstream bits come
  // first, then our 96. Extra bits carry the pattern shifted in behind them.
  task automatic ring_read(output logic [95:0] segment, input int extra, input logic [95:0] pattern);
    logic [31:0] seen_downstream;
    logic [95:0] seen_pattern;
    logic sample;
    ring_drive(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 128 + extra; i++) begin
      ring_drive(1'b0, 1'b1, 1'b0, (i < 96) ? pattern[i] : 1'b0);
      sample = downstream[0];
      if (i < 32) seen_downstream[i] = sample;
      else if (i < 128) segment[i - 32] = sample;
      else seen_pattern[i - 128] = sample;
    end
    ring_idle();
    if (seen_downstream !== DOWNSTREAM_VALUE) fail($sformatf("downstream segment read %h, expected %h", seen_downstream, DOWNSTREAM_VALUE));
    if (extra == 96 && seen_pattern !== pattern)
      fail($sformatf("bits shifted in behind a capture came back as %h, expected %h", seen_pattern, pattern));
  endtask

  function automatic void check_capture(input logic [95:0] segment, input logic [15:0] thresholds, input bit allow_clear);
    logic [79:0] got;
    bit matched;
    got = segment[95:16];
    if (segment[15:0] !== thresholds)
      fail($sformatf("captured thresholds %h, expected %h", segment[15:0], thresholds));
    matched = 1'b0;
    if (allow_clear && got == 80'h0) matched = 1'b1;
    for (int i = 0; i < HISTORY && i < history_count; i++) begin
      int h;
      realtime valid_until;
      h = (history_count - 1 - i) % HISTORY;
      valid_until = (i == 0) ? $realtime : history_time[(history_count - i) % HISTORY];
      if (history_time[h] > last_capture_time) continue;
      if (valid_until < last_capture_time - COPY_WINDOW_NS) break;
      // every return from SYNC to HUNT counts in sync_losses, whatever its cause
      if (got == history_value[h]) matched = 1'b1;
    end
    if (history_count == 0 && got == 80'h0) matched = 1'b1;
    if (!matched)
      fail($sformatf("captured counters: codewords %0d uncorrectable %0d corrected_bytes %0d sync_losses %0d sfc_mismatches %0d; expected %0d %0d %0d %0d %0d",
                     got[23:0], got[39:24], got[63:40], got[71:64], got[79:72],
                     count_codewords & 24'hFFFFFF, count_uncorrectable & 16'hFFFF, count_corrected & 24'hFFFFFF,
                     saturated_count(losses_rule + losses_other), saturated_count(sfc_mismatch_count)));
  endfunction

  task automatic read_and_check(input bit allow_clear);
    logic [95:0] segment;
    logic [15:0] expected;
    expected = held_thresholds;
    ring_read(segment, 0, '0);
    check_capture(segment, expected, allow_clear);
  endtask

  task automatic write_thresholds(input int erase, input int enter, input int miss, input int uncorr, input bit on_codeword);
    logic [95:0] value;
    value = {80'hFFFF_FFFF_FFFF_FFFF_FFFF, 6'(uncorr), 4'(miss), 4'(enter), 2'(erase)};
    ring_shift_in(value);
    if (on_codeword) wait_codeword_start();
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle();
  endtask

  task automatic wait_codeword_start();
    int started;
    started = codewords_started;
    while (codewords_started == started) @(posedge clk_core);
  endtask

  // reference vectors

  bit reference_request = 1'b0;
  bit reference_done = 1'b0;

  always @(posedge reference_request) begin
    int s;
    int slot;
    int mismatches;
    s = add_segment(0, 0, PLAN_REFERENCE);
    seg_sfc[s] = 64'h123_4567_89AB;
    mismatches = 0;
    for (int w = 0; w < reference_words; w++) begin
      logic [31:0] word;
      logic [31:0] expected;
      int frame_word;
      frame_word = (w < 130) ? w : FRAME_WORDS - 232 + w;
      expected = (w < 130) ? reference_head[w] : reference_tail[w - 130];
      for (int b = 0; b < word_bytes; b++) word[31 - 8 * b -: 8] = frame_byte(s, 4 * frame_word + b);
      if (word !== expected) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("our line builder differs from the reference frame in %0d of 232 words", mismatches));
    reference_done = 1'b1;
  end

  // Every run reads the vectors, so that a missing file fails every run.
  function automatic bit vector_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail({"cannot read ", name});
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_vectors();
    int nonzero;
    if (vector_file("tests/cases/dr6_codeword.hex")) $readmemh("tests/cases/dr6_codeword.hex", dr6_codeword);
    if (vector_file("tests/cases/dr6_error.hex")) $readmemh("tests/cases/dr6_error.hex", dr6_error);
    if (vector_file("tests/cases/dr6_output.hex")) $readmemh("tests/cases/dr6_output.hex", dr6_output);
    if (vector_file("tests/cases/frame_head.hex")) $readmemh("tests/cases/frame_head.hex", reference_head);
    if (vector_file("tests/cases/frame_tail.hex")) $readmemh("tests/cases/frame_tail.hex", reference_tail);
    nonzero = 0;
    for (int i = 0; i < SHORT_LENGTH; i++) if (dr6_error[i] !== 8'h00) nonzero++;
    if (nonzero != 17) fail($sformatf("the DR-6 error pattern holds %0d bytes, expected 17", nonzero));
    if ({reference_head[0], reference_head[1]} !== PSYNC) fail("the reference frame does not start with the PSync");
  endtask

  task automatic check_reference();
    reference_request = 1'b1;
    while (!reference_done) @(posedge clk_core);
  endtask

  // common steps

  // The three resets are low together for 40 ns or more while the clocks
  // run. A word clock that starts late is given 50 ns of its own first.
  task automatic startup();
    rst_core_n = 1'b0;
    rst_word_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    x_checks_on = 1'b1;
    if (word_clock_delay_ns > 0.0) begin
      wait (clk_word === 1'b1);
      #(50.0);
    end
    #(1.7);
    rst_ring_n = 1'b1;
    #(2.3);
    rst_word_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    checks_on = 1'b1;
    check_macro_places();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_stream_done();
    while (!stream_idle()) @(posedge clk_core);
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      if (model_idle() && stream_idle()) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic wait_codewords(input int count);
    int target;
    target = codewords_started + count;
    while (codewords_started < target) @(posedge clk_core);
  endtask

  // wait inside a codeword burst
  task automatic wait_mid_burst(input int words);
    do @(posedge clk_core); while (!(burst_active && burst_codeword && burst_taken == words));
  endtask

  task automatic core_reset(input int cycles, input int next_seg);
    #(0.37);
    rst_core_n = 1'b0;
    cut_request = 1'b1;
    queue_segment(next_seg);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The driver releases the pin at a falling edge and sends the next
  // segment's first word on the third rising edge, the first one after the
  // reset ends.
  task automatic word_reset(input int cycles, input int next_seg);
    #(0.41);
    rst_word_n = 1'b0;
    // delineation may leave SYNC as soon as it hears of the reset
    sync_window(0, 24);
    queue_segment(next_seg);
    word_release_after = cycles;
    while (rst_word_n !== 1'b1) @(posedge clk_word);
  endtask

  // With the stream idle the driver would start the next segment at once,
  // inside the reset, so we hold it back until the reset ends.
  task automatic word_reset_from_idle(input int cycles, input int next_seg);
    hold_stream = 1'b1;
    word_reset(cycles, next_seg);
    hold_stream = 1'b0;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    #(0.53);
    rst_ring_n = 1'b0;
    threshold_event(DEFAULT_THRESHOLDS);
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // runs

  task automatic run_workload(input bit slow);
    int s;
    logic [95:0] segment;
    program_and_check(2, 2, 2, 8);
    if (!slow) check_reference();

    s = add_segment(slow ? 27 : 13, 40, PLAN_MIXED);
    seg_plan_threshold[s] = 2;
    seg_uncorrectable_permille[s] = 60;
    if (slow) begin
      seg_length[s] = words_through(s, 0, 420) + 3;
    end else begin
      // frames 1 and 2 both carry a counter 5 ahead, a run that counts once
      frame_psync_errors[frame_key(s, 1)] = 1;
      frame_sfc_mode[frame_key(s, 1)] = 2;
      frame_psync_errors[frame_key(s, 2)] = 2;
      frame_sfc_mode[frame_key(s, 2)] = 2;
      seg_length[s] = words_through(s, 2, 39) + 3;
    end
    measure_seg = s;
    queue_segment(s);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);

    if (!slow) begin
      real seconds;
      int whole;
      whole = 0;
      for (int m = 0; m < 2; m++) if (frame_complete[s][m] == CODEWORDS) whole++;
      if (whole != 2) fail($sformatf("frames delivered whole: %0d of 2", whole));
      seconds = (frame_arrival[2] - frame_arrival[0]) * 1.0e-9;
      if (sfc_mismatch_count != 1) fail($sformatf("sfc mismatches counted by the model: %0d, expected 1", sfc_mismatch_count));
      line_mbps = (fail_count == 0 && whole == 2 && seconds > 0.0) ? 2.0 * real'(FRAME_BITS) / seconds / 1.0e6 : 0.0;
    end
    if (words_lost != 0) fail($sformatf("%0d words offered while the FIFO was in reset", words_lost));
  endtask

  // Power-up against the reset rule: the ring and core resets end while
  // clk_word is still stopped, and only rst_word_n is pulsed once it runs.
  // The FIFO pointers then start from whatever their flops held, so this run
  // needs a two-state simulator with random initial values. Nothing may come
  // out while HUNT reads the stale words, and the next PSync, about 1 us
  // after the pulse, must be acquired and its codewords decoded as usual.
  task automatic run_power_broken();
    int s;
    rst_core_n = 1'b0;
    rst_word_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    x_checks_on = 1'b1;
    #(1.7);
    rst_ring_n = 1'b1;
    #(2.3);
    rst_word_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_ring);
    quiet_checks = 1'b1;
    program_and_check(2, 2, 2, 8);

    wait (clk_word === 1'b1);
    repeat (80) @(posedge clk_word);
    @(negedge clk_word);
    rst_word_n = 1'b0;
    repeat (6) @(posedge clk_word);
    @(negedge clk_word);
    rst_word_n = 1'b1;
    s = add_segment(19, 700, PLAN_MIXED);
    seg_plan_threshold[s] = 2;
    seg_length[s] = words_through(s, 0, 30) + 3;
    queue_segment(s);
    #(200.0);
    quiet_checks = 1'b0;
    checks_on = 1'b1;
    check_macro_places();

    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    if (seg_acquired[s] != 19) fail("no lock after the broken power-up");
    if (frame_complete[s][0] != 31) fail($sformatf("%0d codewords after the broken power-up, expected 31", frame_complete[s][0]));
  endtask

  task automatic program_and_check(input int erase, input int enter, input int miss, input int uncorr);
    write_thresholds(erase, enter, miss, uncorr, 1'b0);
    read_and_check(1'b0);
  endtask

  task automatic run_offsets();
    int order [34];
    int segments [34];
    int sweep [32];
    int pair_match;
    int pair_miss;
    int s;
    program_and_check(2, 2, 2, 8);
    for (int i = 0; i < 32; i++) order[i] = i;
    for (int i = 31; i > 0; i--) begin
      int j;
      int t;
      j = int'(mix64(longint'(seed) + i) % longint'(i + 1));
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 34; i++) begin
      int offset;
      offset = (i < 32) ? order[i] : (i == 32) ? 11 : 22;
      s = add_segment(offset, 30 + int'(mix64(longint'(seed) ^ i) % 31), PLAN_MIXED);
      seg_plan_threshold[s] = 2;
      seg_uncorrectable_permille[s] = 100;
      seg_length[s] = words_through(s, 0, 5) + 25;
      seg_gap[s] = 120;
      if (i < 32 && i % 4 == 1) frame_psync_errors[frame_key(s, 0)] = 1;
      if (i < 32 && i % 4 == 2) frame_psync_errors[frame_key(s, 0)] = 2;
      if (i == 32) frame_psync_errors[frame_key(s, 0)] = 3;
      if (i == 33) frame_sfc_mode[frame_key(s, 0)] = 1;
      segments[i] = s;
      queue_segment(s);
    end

    // Three PSync errors at every offset, none of which may be acquired: a
    // pair of bits 32 apart and a third 4 bits from the first. Over the 32
    // offsets the pair takes each place once.
    for (int offset = 0; offset < 32; offset++) begin
      int place;
      place = (offset + 13) % 32;
      s = add_segment(offset, 20 + offset % 7, PLAN_MIXED);
      frame_psync_flips[frame_key(s, 0)] = (64'd1 << place) | (64'd1 << (place + 32)) | (64'd1 << (place ^ 4));
      seg_length[s] = words_through(s, 0, 0) + 5;
      seg_gap[s] = 40;
      sweep[offset] = s;
      queue_segment(s);
    end

    // At offset 22, two errors 32 bits apart must still match, and a third
    // 4 bits from them must not.
    pair_match = add_segment(22, 45, PLAN_MIXED);
    seg_plan_threshold[pair_match] = 2;
    frame_psync_flips[frame_key(pair_match, 0)] = (64'd1 << 2) | (64'd1 << 34);
    seg_length[pair_match] = words_through(pair_match, 0, 5) + 25;
    seg_gap[pair_match] = 120;
    queue_segment(pair_match);
    pair_miss = add_segment(22, 50, PLAN_MIXED);
    frame_psync_flips[frame_key(pair_miss, 0)] = (64'd1 << 2) | (64'd1 << 34) | (64'd1 << 6);
    seg_length[pair_miss] = words_through(pair_miss, 0, 0) + 5;
    seg_gap[pair_miss] = 40;
    queue_segment(pair_miss);

    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    for (int i = 0; i < 34; i++) begin
      s = segments[i];
      if (i < 32 && seg_acquired[s] != seg_offset[s]) fail($sformatf("offset %0d was not acquired", seg_offset[s]));
      if (i >= 32 && seg_acquired[s] >= 0) fail($sformatf("segment %0d must not be acquired", s));
    end
    for (int offset = 0; offset < 32; offset++) begin
      if (seg_acquired[sweep[offset]] >= 0) fail($sformatf("offset %0d was acquired with three PSync errors", offset));
    end
    if (seg_acquired[pair_match] != 22) fail("offset 22 was not acquired with two PSync errors in one group");
    if (seg_acquired[pair_miss] >= 0) fail("offset 22 was acquired with three PSync errors");
  endtask

  task automatic run_boundary();
    int s;
    decoder_self_check = 1'b1;
    program_and_check(3, 2, 2, 8);
    boundary_case(0, 0, 0, 0);
    boundary_case(3, 2, 0, 0);
    for (int f = 0; f <= 16; f++) boundary_case((32 - f) / 2, f, 0, 0);
    boundary_case(8, 16, 0, 0);
    boundary_case(15, 2, 0, 0);
    boundary_case(8, 16, 0, 1);
    boundary_case(16, 0, 0, 2);
    boundary_case(8, 16, 5, 0);
    boundary_case(0, 16, 12, 0);
    boundary_case(17, 0, 0, 0);
    boundary_case(4, 4, 0, 0);
    boundary_case(16, 1, 0, 0);
    boundary_case(2, 2, 0, 0);
    boundary_case(9, 15, 0, 0);
    boundary_case(0, 0, 0, 0);
    boundary_case(9, 16, 0, 0);
    boundary_case(5, 3, 0, 0);
    boundary_case(12, 9, 0, 0);
    boundary_case(6, 6, 0, 0);
    boundary_case(9, 16, 4, 0);
    boundary_case(1, 1, 0, 0);
    boundary_case(24, 0, 0, 0);
    boundary_case(7, 9, 0, 0);
    s = add_segment(8, 40, PLAN_BOUNDARY);
    seg_plan_threshold[s] = 3;
    seg_length[s] = words_through(s, 0, boundary_count - 1) + 3;
    queue_segment(s);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
  endtask

  task automatic run_erasures();
    int s;
    logic [95:0] segment;
    decoder_self_check = 1'b1;
    program_and_check(2, 2, 2, 8);
    s = add_segment(20, 40, PLAN_ERASURES);
    seg_length[s] = words_through(s, 0, 200) + 30;
    seg_gap[s] = 120;
    queue_segment(s);
    wait_codewords(10);
    write_thresholds(0, 2, 2, 8, 1'b1);
    read_and_check(1'b0);
    wait_codewords(6);
    write_thresholds(3, 2, 2, 8, 1'b1);
    read_and_check(1'b0);
    wait_codewords(6);
    write_thresholds(1, 2, 2, 8, 1'b1);
    read_and_check(1'b0);
    wait_codewords(6);
    write_thresholds(2, 2, 2, 8, 1'b1);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);

    // Weak line bytes at offset 4 mark both codeword bytes they touch. In
    // codeword 3, 11 of them give 22 candidates, 16 erasures and 6 errors
    // (2 x 6 + 16 = 28), where whole-byte marks would give 11 and 11 (33).
    // The weak byte in codeword 4's look-ahead word marks byte 247 of
    // codeword 4 and byte 0 of codeword 5.
    s = add_segment(4, 40, PLAN_STRADDLE);
    seg_length[s] = words_through(s, 0, 7) + 3;
    queue_segment(s);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    expect_status(s, 3, {1'b0, 1'b1, 5'd6, 5'd16});
    expect_status(s, 4, {1'b0, 1'b0, 5'd0, 5'd1});
    expect_status(s, 5, {1'b0, 1'b0, 5'd0, 5'd1});
  endtask

  task automatic expect_status(input int s, input int k, input logic [11:0] value);
    if (!status_by_codeword.exists(codeword_key(s, 0, k))) fail($sformatf("codeword %0d of segment %0d was not output", k, s));
    else if (status_by_codeword[codeword_key(s, 0, k)] !== value)
      fail($sformatf("codeword %0d of segment %0d: status %h, expected %h", k, s, status_by_codeword[codeword_key(s, 0, k)], value));
  endtask

  // Codewords 0 to last each get four data bytes marked 0 and corrupted.
  // They decode as four erasures when erase_threshold is 1 or more, and as
  // four errors when it is 0. The segment stops inside the next codeword's
  // burst, which runs dry and sends delineation back to HUNT.
  function automatic int add_marked_segment(input int offset, input int lead, input int last);
    int s;
    s = add_segment(offset, lead, PLAN_SCRIPT);
    for (int k = 0; k <= last; k++) forced_class[codeword_key(s, 0, k)] = CLASS_MARKED;
    seg_length[s] = words_through(s, 0, last) + 25;
    seg_gap[s] = 120;
    return s;
  endfunction

  task automatic expect_marked(input int s, input int first, input int last, input logic [11:0] value);
    for (int k = first; k <= last; k++) expect_status(s, k, value);
  endtask

  task automatic run_dr6();
    int s;
    program_and_check(0, 2, 2, 8);
    s = add_segment(3, 40, PLAN_DR6);
    seg_length[s] = words_through(s, 1, 4) + 3;
    frame_sfc_mode[frame_key(s, 1)] = 3;

    // In the faster grade no burst would otherwise start in or just after the
    // look-ahead cycle of the one before. A pause of the line in the PSBd
    // holds the PSBd back past codeword 0's slot. Its length, which falls by
    // one for each step up of the start level, brings the level back to the
    // start level in the PSBd's look-ahead cycle.
    if (burst_level > BURST_LEVEL_855) begin
      seg_pause_at[s] = frame_first_word(s, 1) + 4;
      seg_pause_length[s] = 22 - burst_level;
    end
    queue_segment(s);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    if (sfc_mismatch_count != 1) fail($sformatf("sfc mismatches counted by the model: %0d, expected 1", sfc_mismatch_count));
    if (!dr6_seen) fail("the DR-6 codeword was not decoded");
    else if (!dr6_predicted_uncorrectable) fail("bench: the DR-6 codeword is not predicted uncorrectable");
    if (back_to_back_starts == 0) fail("no burst started within a cycle of the look-ahead read of the burst before it");
  endtask

  task automatic run_sync();
    int a;
    int b;
    int c;
    int s;
    logic [95:0] segment;
    program_and_check(2, 0, 2, 3);

    // two PSync misses in a row
    a = add_segment(19, 40, PLAN_SCRIPT);
    frame_psync_errors[frame_key(a, 1)] = 3;
    frame_sfc_mode[frame_key(a, 1)] = 1;
    frame_psync_errors[frame_key(a, 2)] = 3;
    seg_length[a] = words_through(a, 2, 2);
    queue_segment(a);

    // two uncorrectable in a row, then three
    b = add_segment(7, 60, PLAN_SCRIPT);
    forced_class[codeword_key(b, 0, 0)] = CLASS_CLEAN;
    forced_class[codeword_key(b, 0, 1)] = CLASS_UNCORRECTABLE;
    forced_class[codeword_key(b, 0, 2)] = CLASS_UNCORRECTABLE;
    forced_class[codeword_key(b, 0, 4)] = CLASS_UNCORRECTABLE;
    forced_class[codeword_key(b, 0, 5)] = CLASS_UNCORRECTABLE;
    forced_class[codeword_key(b, 0, 6)] = CLASS_UNCORRECTABLE;
    seg_length[b] = words_through(b, 0, 12);
    queue_segment(b);

    c = add_segment(30, 60, PLAN_SCRIPT);
    seg_length[c] = words_through(c, 0, 6) + 3;
    queue_segment(c);

    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    if (losses_rule != 2) fail($sformatf("model counted %0d losses of sync, expected 2", losses_rule));
    if (frame_complete[a][1] != CODEWORDS) fail($sformatf("frame 1 after one PSync miss delivered %0d codewords", frame_complete[a][1]));

    // Word resets from SYNC take sync_losses past 255, where it must stay.
    // Each short segment reaches SYNC with codeword 0, since enter_count 0
    // acts as 1. We capture at 255 and again three losses later.
    while (losses_rule + losses_other < 258) begin
      s = add_segment((7 * seg_count) % 32, 0, PLAN_SCRIPT);
      seg_length[s] = words_through(s, 0, 0) + 3;
      while (m_state != M_SYNC) @(posedge clk_core);
      if (losses_rule + losses_other == 255) read_and_check(1'b0);
      word_reset_from_idle(3, s);
      while (m_state == M_SYNC) @(posedge clk_core);
    end
    while (m_state != M_SYNC) @(posedge clk_core);
    wait_quiet(300);
    ring_read(segment, 0, '0);
    check_capture(segment, held_thresholds, 1'b0);
    if (segment[87:80] !== 8'd255)
      fail($sformatf("sync_losses read %0d after %0d losses, expected 255", segment[87:80], losses_rule + losses_other));

    // An uncorrectable codeword 0 sends PRESYNC back to HUNT after codeword 2
    // has started and before codeword 3 can.
    s = add_segment(11, 0, PLAN_SCRIPT);
    forced_class[codeword_key(s, 0, 0)] = CLASS_UNCORRECTABLE;
    seg_length[s] = words_through(s, 0, 4) + 3;
    word_reset_from_idle(3, s);
    wait_stream_done();
    wait_quiet(300);
    if (presync_rejects != 1) fail($sformatf("%0d returns from PRESYNC to HUNT on an uncorrectable status, expected 1", presync_rejects));
    if (!status_by_codeword.exists(codeword_key(s, 0, 2))) fail("codeword 2 was not output after an uncorrectable codeword 0");
    if (status_by_codeword.exists(codeword_key(s, 0, 3))) fail("codeword 3 was output after an uncorrectable codeword 0");
  endtask

  task automatic run_valid_drop();
    int a;
    int b;
    int c;
    int d;
    program_and_check(2, 2, 2, 8);
    a = add_segment(6, 40, PLAN_SCRIPT);
    seg_drop_at[a] = words_through(a, 0, 5) + 30;
    seg_drop_length[a] = 100;
    seg_length[a] = seg_drop_at[a] + 140;
    queue_segment(a);

    b = add_segment(21, 50, PLAN_SCRIPT);
    seg_drop_at[b] = words_through(b, 0, 4) + 20;
    seg_drop_length[b] = 1;
    seg_length[b] = words_through(b, 0, 18);
    seg_gap[b] = 40;
    queue_segment(b);

    c = add_segment(14, 50, PLAN_SCRIPT);
    seg_length[c] = words_through(c, 0, 5) + 20;
    seg_gap[c] = 40;
    queue_segment(c);

    // dsp_valid falls at the look-ahead word of codeword 3, which is then
    // output as uncorrectable
    d = add_segment(13, 50, PLAN_SCRIPT);
    seg_drop_at[d] = words_through(d, 0, 3) - 1;
    seg_drop_length[d] = 150;
    seg_length[d] = seg_drop_at[d] + 170;
    queue_segment(d);

    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    if (acquisitions != 4) fail($sformatf("%0d acquisitions, expected 4", acquisitions));
    if (status_by_codeword.exists(codeword_key(a, 0, 6))) fail("the codeword cut by a 100-word gap was output");
    if (!status_by_codeword.exists(codeword_key(d, 0, 3)) || status_by_codeword[codeword_key(d, 0, 3)][11] !== 1'b1)
      fail("the codeword without its look-ahead word was not output as uncorrectable");
    if (status_by_codeword.exists(codeword_key(d, 0, 4))) fail("a codeword after the missing look-ahead word was output");
    if (lookahead_cuts != 1) fail($sformatf("%0d codewords without their look-ahead word, expected 1", lookahead_cuts));
  endtask

  task automatic run_core_reset();
    int a;
    int b;
    int c;
    int d;
    int e;
    int erasures_d;
    int erasures_e;
    int marked;

    // Defaults through a core reset alone, with no ring write. A capture
    // straight after the reset shows them, and the bytes marked 0 in the next
    // segment are erasures.
    marked = add_marked_segment(24, 80, 2);
    core_reset(4, marked);
    read_and_check(1'b1);
    wait_stream_done();
    wait_quiet(300);
    expect_marked(marked, 0, 2, STATUS_ERASURES);

    program_and_check(2, 2, 2, 8);
    a = add_segment(10, 40, PLAN_MIXED);
    seg_plan_threshold[a] = 2;
    queue_segment(a);
    b = add_segment(29, 80, PLAN_MIXED);
    seg_plan_threshold[b] = 2;
    c = add_segment(2, 80, PLAN_MIXED);
    seg_plan_threshold[c] = 3;
    seg_length[c] = words_through(c, 0, 50) + 3;
    d = add_segment(23, 0, PLAN_ERASURES);
    seg_length[d] = words_through(d, 0, 80) + 3;
    e = add_segment(14, 0, PLAN_ERASURES);
    seg_length[e] = words_through(e, 0, 12) + 3;

    // after one update
    wait_codewords(8);
    wait_mid_burst(20);
    core_reset(4, b);
    wait_codewords(8);
    write_thresholds(3, 2, 2, 8, 1'b1);
    wait_codewords(2);

    // After two updates. With a status delay the reset falls just after a
    // codeword starts, while the status of the codeword two before it is on
    // its way to the sync rules.
    wait_mid_burst((status_delay > 0) ? 2 : 33);
    core_reset(5, c);

    // Two updates at consecutive ring edges with a core reset between the
    // first and the core taking it, after an odd and then an even number of
    // updates. The first pair sets erase_threshold 1 and then 0 (off), the
    // second pair 2 and then 3.
    wait_codewords(4);
    write_thresholds(3, 2, 2, 8, 1'b1);
    wait_codewords(3);
    update_twice_in_core_reset({6'd8, 4'd2, 4'd2, 2'd1}, {6'd4, 4'd1, 4'd1, 2'd0}, d);
    wait_codewords(6);
    read_and_check(1'b0);
    write_thresholds(3, 2, 2, 8, 1'b1);
    wait_codewords(4);
    update_twice_in_core_reset({6'd8, 4'd2, 4'd3, 2'd2}, {6'd36, 4'd1, 4'd1, 2'd3}, e);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);

    erasures_d = 0;
    erasures_e = 0;
    for (int k = 0; k < 16; k++) begin
      if (status_by_codeword.exists(codeword_key(d, 0, k))) erasures_d += int'(status_by_codeword[codeword_key(d, 0, k)][4:0]);
      if (status_by_codeword.exists(codeword_key(e, 0, k))) erasures_e += int'(status_by_codeword[codeword_key(e, 0, k)][4:0]);
    end
    if (seg_acquired[d] != 23 || seg_acquired[e] != 14) fail("no lock on a PSync in the first word after a core reset");
    if (frame_complete[d][0] < 10 || frame_complete[e][0] < 10)
      fail($sformatf("codewords after the resets in the updates: %0d and %0d, expected 10 or more", frame_complete[d][0], frame_complete[e][0]));
    if (erasures_d != 0) fail($sformatf("%0d erasures with erase_threshold 0 from the second of two updates", erasures_d));
    if (erasures_e == 0) fail("no erasures with erase_threshold 3 from the second of two updates");
    if (status_delay > 0 && resets_in_flight == 0) fail("no core reset fell while a status was on its way to the sync rules");
  endtask

  // The segment is loaded so that the update at the first edge takes the
  // first word and the shift at that edge brings up the second, which the
  // update at the next edge takes. The core reset pin falls just after the
  // first edge, before the core can have taken that update, and holds over
  // the second.
  task automatic update_twice_in_core_reset(input logic [15:0] first, input logic [15:0] second, input int next_seg);
    if (second[14:0] != first[15:1]) fail("bench: the second threshold word must be the first shifted by one bit");
    ring_shift_in({79'h0, second[15], first});
    wait_codeword_start();
    ring_drive(1'b0, 1'b1, 1'b1, 1'b0);
    @(posedge clk_ring);
    #(0.2);
    rst_core_n = 1'b0;
    cut_request = 1'b1;
    hold_stream = 1'b1;
    queue_segment(next_seg);
    ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle();
    repeat (2) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    if (held_thresholds !== second) fail("bench: the second update did not take the second word");

    // The next frame's first word comes in the first word cycle in which
    // the write side takes words again, the third word edge after the core
    // reset ends.
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_word);
    hold_stream = 1'b0;
  endtask

  task automatic run_word_reset();
    int a;
    int b;
    int c;
    int e;
    int drops;
    int marked;

    // Defaults after a word reset alone, with no ring write. A capture
    // straight after the reset shows them, and the bytes marked 0 in the next
    // segment are erasures.
    marked = add_marked_segment(8, 40, 2);
    word_reset_from_idle(4, marked);
    read_and_check(1'b1);
    wait_stream_done();
    wait_quiet(300);
    expect_marked(marked, 0, 2, STATUS_ERASURES);

    program_and_check(2, 2, 2, 8);
    a = add_segment(25, 40, PLAN_MIXED);
    seg_plan_threshold[a] = 2;
    queue_segment(a);
    b = add_segment(12, 0, PLAN_MIXED);
    seg_plan_threshold[b] = 2;
    c = add_segment(31, 0, PLAN_MIXED);
    seg_plan_threshold[c] = 1;
    seg_length[c] = words_through(c, 0, 20) + 3;
    e = add_segment(5, 0, PLAN_MIXED);
    seg_plan_threshold[e] = 1;
    seg_length[e] = words_through(e, 0, 10) + 3;

    wait_codewords(8);
    wait_mid_burst(20);
    word_reset(4, b);
    wait_codewords(8);
    write_thresholds(1, 2, 2, 8, 1'b1);
    wait_codewords(2);

    wait_mid_burst(41);
    word_reset(3, c);

    // A word reset in the third word of a burst, with the next PSync in the
    // first word after the reset ends: delineation locks again at once, and
    // the dropped codeword must not hold back codeword 0 of the new frame.
    wait_codewords(6);
    wait_mid_burst(2);
    drops = dropped_count;
    word_reset(3, e);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
    if (dropped_count != drops + 1 || last_drop_words > 12)
      fail($sformatf("the early word reset dropped %0d codewords, the last after %0d words", dropped_count - drops, last_drop_words));
    if (seg_acquired[e] != 5) fail("no lock on the PSync right after the early word reset");
    if (frame_complete[e][0] != 11) fail($sformatf("%0d codewords after the early word reset, expected 11", frame_complete[e][0]));
  endtask

  task automatic run_ring_reset();
    int a;
    int marked;
    logic [95:0] segment;

    // A ring reset in mid-traffic turns erasures on from the next codeword
    // start. Codeword 3 has just started at the reset and keeps
    // erase_threshold 0.
    program_and_check(0, 2, 2, 8);
    marked = add_marked_segment(8, 40, 5);
    queue_segment(marked);
    wait_codewords(4);
    ring_reset_pulse(3);
    ring_idle();
    read_and_check(1'b1);
    wait_stream_done();
    wait_quiet(300);
    expect_marked(marked, 0, 3, STATUS_ERRORS);
    expect_marked(marked, 4, 5, STATUS_ERASURES);

    program_and_check(2, 2, 2, 8);
    a = add_segment(17, 40, PLAN_MIXED);
    seg_plan_threshold[a] = 2;
    seg_length[a] = words_through(a, 0, 220) + 3;
    queue_segment(a);

    // After one update and one capture we shift out, without a capture, from
    // the first edge after the reset ends, so the defaults must come out.
    wait_codewords(6);
    wait_codeword_start();
    ring_reset_pulse(3);
    ring_idle();
    ring_read_no_capture(segment);
    if (segment !== {80'h0, DEFAULT_THRESHOLDS}) fail($sformatf("segment after a ring reset %h", segment));
    write_thresholds(3, 2, 2, 8, 1'b1);
    wait_codewords(3);
    read_and_check(1'b1);

    // after two updates and two captures
    write_thresholds(1, 2, 2, 8, 1'b1);
    wait_codewords(3);
    read_and_check(1'b0);
    wait_codeword_start();
    ring_reset_pulse(4);
    ring_idle();
    read_and_check(1'b1);
    write_thresholds(2, 2, 2, 8, 1'b1);
    wait_codewords(3);
    read_pattern_through();

    // The copy is refreshed about three ring cycles after a reset ends, so a
    // capture at the second edge after the end still finds it cleared. The
    // capture after that must show the counters again.
    wait_codeword_start();
    ring_reset_pulse(5);
    ring_idle();
    ring_idle();
    ring_read(segment, 0, '0);
    if (segment !== {80'h0, DEFAULT_THRESHOLDS})
      fail($sformatf("capture at the second edge after a ring reset %h, expected the cleared copy", segment));
    wait_codewords(2);
    read_and_check(1'b0);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);
  endtask

  // shift out without a capture
  task automatic ring_read_no_capture(output logic [95:0] segment);
    for (int i = 0; i < 128; i++) begin
      ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
      if (i >= 32) segment[i - 32] = downstream[0];
    end
    ring_idle();
  endtask

  task automatic read_pattern_through();
    logic [95:0] segment;
    logic [95:0] pattern;
    pattern = {32'(mix64(seed)), 32'(mix64(seed + 1)), 32'(mix64(seed + 2))};
    ring_read(segment, 96, pattern);
    check_capture(segment, held_thresholds, 1'b0);
  endtask

  task automatic run_ring();
    int a;
    logic [95:0] segment;
    logic [95:0] value;

    // defaults, then read-back after reset
    read_and_check(1'b0);
    write_thresholds(1, 3, 2, 5, 1'b0);
    read_and_check(1'b0);

    a = add_segment(9, 40, PLAN_MIXED);
    seg_plan_threshold[a] = 1;
    seg_uncorrectable_permille[a] = 150;
    seg_length[a] = words_through(a, 0, 60) + 3;
    queue_segment(a);

    // captures while counters move
    wait_codewords(20);
    read_pattern_through();
    wait_codewords(10);
    read_and_check(1'b0);
    wait_stream_done();
    wait_quiet(300);
    read_and_check(1'b0);

    // capture and shift at one edge
    ring_shift_in({80'h1234_5678_9ABC_DEF0_1357, 16'hFFFF});
    ring_drive(1'b1, 1'b1, 1'b0, 1'b1);
    ring_read_no_capture(segment);
    check_capture(segment, held_thresholds, 1'b0);

    // update and shift at one edge
    value = {80'hFFFF_FFFF_FFFF_FFFF_FFFF, 6'd7, 4'd3, 4'd1, 2'd3};
    ring_shift_in(value);
    ring_drive(1'b0, 1'b1, 1'b1, 1'b1);
    ring_idle();
    read_and_check(1'b0);
    if (held_thresholds !== value[15:0]) fail("bench: held thresholds not taken from the segment");

    // update and capture at one edge
    value = {80'h0, 6'd4, 4'd5, 4'd2, 2'd2};
    ring_shift_in(value);
    ring_drive(1'b1, 1'b0, 1'b1, 1'b0);
    ring_idle();
    read_and_check(1'b0);
    if (held_thresholds !== value[15:0]) fail("bench: held thresholds not updated");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.16909;
    if (period_ns < FAST_GRADE_BELOW_NS) begin
      grade_name = "1010.88";
      burst_level = BURST_LEVEL_1010;
      status_delay = STATUS_DELAY_1010;
    end
    $display("GRADE %s MHz at %0.5f ns: burst start level %0d, status delay %0d cycles", grade_name, period_ns, burst_level,
             status_delay);
    base_sfc = mix64(longint'(seed) ^ 64'hF00D) & 64'h7_FFFF_FFF0_0000;
    gf_init();
    read_vectors();
    for (int s = 0; s < MAX_SEGMENTS; s++) for (int m = 0; m < 4; m++) frame_complete[s][m] = 0;

    core_half_ns = round_half(period_ns);
    word_half_ns = round_half(1.286);
    ring_half_ns = round_half(10.0);
    if (test_name == "slow_word") begin
      core_half_ns = round_half(period_ns / 1.0001);
      word_half_ns = round_half(1.286 * 1.0001);
    end
    if (test_name == "word_reset" || test_name == "power_broken") word_clock_delay_ns = 2000.0;
    case (test_name)
      "workload": watchdog_ns = 300000.0;
      "sync": watchdog_ns = 450000.0;
      "dr6": watchdog_ns = 150000.0;
      default: watchdog_ns = 80000.0;
    endcase
    config_ready = 1'b1;

    if (test_name == "power_broken") run_power_broken();
    else startup();
    case (test_name)
      "workload": run_workload(1'b0);
      "slow_word": run_workload(1'b1);
      "offsets": run_offsets();
      "boundary": run_boundary();
      "erasures": run_erasures();
      "dr6": run_dr6();
      "sync": run_sync();
      "valid_drop": run_valid_drop();
      "core_reset": run_core_reset();
      "word_reset": run_word_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "power_broken": begin
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    wait (config_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    string pin_delay_text;
    if (run_finished) return;
    run_finished = 1'b1;
    if (test_name == "workload") begin
      $display("FIGURE line_mbps %0.1f", (fail_count == 0) ? line_mbps : 0.0);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    pin_delay_text = "";
    if (latency_count > 0) begin
      $display("FIGURE pin_delay_min_ns %0.3f", pin_delay_min_ns);
      $display("FIGURE pin_delay_max_ns %0.3f", pin_delay_max_ns);
      pin_delay_text = $sformatf(", pin delay %0.3f..%0.3f ns", pin_delay_min_ns, pin_delay_max_ns);
    end
    if (peak_level >= FIFO_ENTRIES || peak_writer_level >= FIFO_ENTRIES)
      fail($sformatf("the FIFO reached full: peak level %0d, %0d in the writer's view", peak_level, peak_writer_level));
    if (codewords_checked == 0) fail("no codeword was checked");
    if (macro_accesses == 0) fail("no delay-line access was seen");
    $display("SUMMARY %s: codewords %0d (uncorrectable %0d, with errors or erasures %0d, root-count failures %0d, look-ahead missing %0d), dropped %0d, acquisitions %0d, latency %0d..%0d%s, FIFO peak %0d (writer %0d), losses %0d+%0d, macro accesses %0d, errors %0d",
             test_name, codewords_checked, uncorrectable_seen, corrected_seen, root_failures_seen, cut_seen, dropped_count, acquisitions,
             (min_latency > max_latency) ? 0 : min_latency, max_latency, pin_delay_text, peak_level, peak_writer_level,
             losses_rule, losses_other, macro_accesses, fail_count);
    $display("LATENCY_SUMMARY %s count=%0d min=%0d max=%0d", test_name, latency_count,
             (latency_count == 0) ? 0 : min_latency, max_latency);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %s", fail_count, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

endmodule
