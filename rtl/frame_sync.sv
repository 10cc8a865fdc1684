// Frame delineation. In HUNT we read the FIFO whenever it has a word and
// compare the PSync in a three-word window at PSYNC_LANES offsets at once. A
// match whose superframe counter structure passes its check locks the offset,
// and from then on the FIFO is read in gap-free bursts (PSBd, then codewords)
// whose raw words are barrel-shifted into aligned words two edges after they
// leave the FIFO. The sync state follows the PSync at each frame start and
// the codeword status from the decoder.
module frame_sync #(
  parameter int PSYNC_LANES  = 32,
  parameter int START_LEVEL  = 9,
  parameter int STATUS_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_rst_c,

  input  logic [5:0]  fifo_level,
  input  logic [31:0] fifo_data,
  input  logic [7:0]  fifo_mark,
  output logic        fifo_pop,

  input  logic [3:0]  thr_enter,
  input  logic [3:0]  thr_miss,
  input  logic [5:0]  thr_uncorr,
  input  logic        cw_status_valid,
  input  logic [11:0] cw_status,

  output logic        align_valid,
  output logic [31:0] align_data,
  output logic [7:0]  align_mark,
  output logic        align_first,
  output logic        align_last,
  output logic        align_short,
  output logic        align_sof,
  output logic        align_abort,
  output logic [57:0] align_preset,

  output logic        sync_loss,
  output logic        sfc_mismatch,
  output logic        in_sync
);

  localparam int LANES       = PSYNC_LANES;
  localparam int GROUPS      = (32 + LANES - 1) / LANES;
  localparam int GROUP_BITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int LANE_BITS   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLICE_BITS  = 64 + LANES - 1;

  localparam logic [5:0]  PSBD_WORDS     = 6'd6;
  localparam logic [5:0]  CW_WORDS       = 6'd62;
  localparam logic [5:0]  SHORT_WORDS    = 6'd40;
  localparam logic [10:0] LAST_CODEWORD  = 11'd1567;
  localparam logic [16:0] FRAME_WORDS    = 17'd97200;
  localparam logic [5:0]  CW_SPACING     = 6'd62;
  localparam logic [12:0] SFC_GENERATOR  = 13'b1_0101_0011_1001;

  typedef enum logic [1:0] {
    HUNT_SEARCH,
    HUNT_CHECK,
    PRESYNC,
    SYNC
  } sync_state_t;

  sync_state_t state;
  logic [50:0] frame_sfc;

  // Window of raw words, oldest in slot 0

  logic [31:0] win_data [3];
  logic [7:0]  win_mark_older;
  logic [7:0]  win_mark_newer;
  logic        win_missing_older;
  logic        win_missing_newer;
  logic [95:0] window;

  assign window = {win_data[0], win_data[1], win_data[2]};

  // Burst and read control

  logic        burst_active;
  logic [5:0]  burst_cycle;
  logic [5:0]  burst_length;
  logic        burst_psbd;
  logic        burst_short;
  logic        burst_sof;
  logic        read_abort;
  logic        pop_pending;
  logic [5:0]  slot_count;
  logic        next_psbd;
  logic [10:0] codeword_index;
  logic [4:0]  offset;

  logic        level_nonzero;
  logic        word_left;
  logic        level_start;
  logic        available;
  logic        hunt_reads;
  logic        burst_read;
  logic        burst_pop_cycle;
  logic        burst_more;
  logic        burst_free_next;
  logic        burst_done_next;
  logic        read_fail;
  logic        codeword_drop;
  logic        hunt_shift;
  logic        shift_window;
  logic        start_burst;
  logic        start_codeword;
  logic        leave_sync;
  logic        pop_next;
  logic        reader_ready;

  assign level_nonzero = (fifo_level != 6'd0);
  assign word_left     = (fifo_level >= 6'd2) || (level_nonzero && !pop_pending);
  assign level_start   = pop_pending ? (fifo_level >= 6'(START_LEVEL + 1)) : (fifo_level >= 6'(START_LEVEL));
  assign available     = level_nonzero && !word_rst_c;

  assign burst_read      = burst_active && !read_abort;
  assign burst_pop_cycle = burst_active && (burst_cycle < burst_length);
  assign burst_more      = burst_active && (burst_cycle < burst_length);
  assign burst_free_next = !burst_active || (burst_cycle + 6'd1 >= burst_length);
  assign burst_done_next = !burst_active || (burst_cycle >= burst_length);

  // A missing word inside a burst aborts it. The look-ahead word counts only
  // when a codeword's last aligned word needs it, which is at nonzero offsets.
  assign read_fail = burst_read && !available &&
                     (burst_pop_cycle || (!burst_psbd && offset != 5'd0));

  // A codeword that misses a word it must remove is dropped instead: its
  // burst ends at once and sends no further aligned word, so the decoder
  // never finishes it. Only a PSBd or a missing look-ahead word aborts.
  assign codeword_drop = read_fail && burst_pop_cycle && !burst_psbd;

  // HUNT reads, cancelled in the cycle a lane match becomes visible
  logic                    hunt_eval;
  logic [LANES-1:0]        lane_match;
  logic [LANES-1:0]        lane_usable;
  logic [GROUP_BITS-1:0]   lane_group;
  logic                    match_visible;

  assign match_visible = (state == HUNT_SEARCH) && hunt_eval && |(lane_match & lane_usable);
  assign fifo_pop      = pop_pending && !match_visible;
  // Once a PSBd burst has aborted, its remaining words are zeros that need no
  // window, so HUNT may read again while the burst runs out.
  assign hunt_reads    = (state == HUNT_SEARCH) && (!burst_active || read_abort);
  assign hunt_shift    = !burst_read && fifo_pop && available;
  assign shift_window  = burst_read || hunt_shift;

  // A word that was not there is flagged here and zeroed at the barrel
  // shifter, which keeps the level compare off the window's data inputs.
  always_ff @(posedge clk) begin
    if (shift_window) begin
      win_data[0]       <= win_data[1];
      win_data[1]       <= win_data[2];
      win_data[2]       <= fifo_data;
      win_mark_older    <= win_mark_newer;
      win_mark_newer    <= fifo_mark;
      win_missing_older <= win_missing_newer;
      win_missing_newer <= burst_read && !available;
    end
  end

  // Lanes and their group

  logic [GROUP_BITS-1:0]   group;
  logic [SLICE_BITS-1:0]   group_slice;
  logic [95+LANES-1:0]     window_padded;
  logic                    lane_enable;
  logic                    lane_clk;

  assign window_padded = {window, {(LANES-1){1'b0}}};

  always_comb begin
    group_slice = window_padded[95+LANES-1 -: SLICE_BITS];
    for (int g = 1; g < GROUPS; g++) begin
      if (group == GROUP_BITS'(g)) begin
        group_slice = window_padded[95+LANES-1-g*LANES -: SLICE_BITS];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_usable[i] = (int'(lane_group) * LANES + i) < 32;
    end
  end

  // The lanes are needed in HUNT and once per frame at the PSBd, so their
  // clock runs only then.
  assign lane_enable = hunt_reads ||
                       (burst_active && burst_psbd && burst_cycle == 6'd3);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    psync_lane u_psync_lane (
      .clk         (lane_clk),
      .window_bits (group_slice[SLICE_BITS-1-i -: 64]),
      .match       (lane_match[i])
    );
  end

  // Lowest matching lane
  logic [LANE_BITS-1:0] lowest_lane;

  always_comb begin
    lowest_lane = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_match[i] && lane_usable[i]) begin
        lowest_lane = LANE_BITS'(i);
      end
    end
  end

  // HUNT window fill and evaluation
  logic [1:0]  fill;
  logic        shifted;
  logic [16:0] hunt_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill      <= '0;
      hunt_eval <= 1'b0;
      shifted   <= 1'b0;
    end else begin
      if (!hunt_reads) begin
        fill <= '0;
      end else if (hunt_shift && fill != 2'd3) begin
        fill <= fill + 2'd1;
      end
      hunt_eval <= hunt_reads && (fill == 2'd3) && !match_visible;
      shifted   <= hunt_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_enable) begin
      lane_group <= group;
    end
  end

  // With fewer lanes than offsets, the group moves on after a frame's worth
  // of raw words without a match.
  always_ff @(posedge clk) begin
    if (rst) begin
      group      <= '0;
      hunt_words <= '0;
    end else if (GROUPS > 1 && state == HUNT_SEARCH) begin
      if (match_visible) begin
        hunt_words <= '0;
      end else if (hunt_shift) begin
        if (hunt_words == FRAME_WORDS - 17'd1) begin
          hunt_words <= '0;
          if (group == GROUP_BITS'(GROUPS - 1)) begin
            group <= '0;
          end else begin
            group <= group + GROUP_BITS'(1);
          end
        end else begin
          hunt_words <= hunt_words + 17'd1;
        end
      end
    end
  end

  // Superframe counter structure check

  logic [63:0] sfc_structure;
  logic [11:0] sfc_remainder;
  logic        sfc_parity;
  logic        sfc_hi_stage;
  logic        sfc_lo_stage;
  logic        sfc_captured;
  logic [31:0] sfc_upper;
  logic [31:0] sfc_lower;
  logic [31:0] aligned_data;
  logic        sfc_done;
  logic        sfc_ok;
  logic [50:0] sfc_line;
  logic        sfc_seen;

  // Bit k of x^i mod g(x) for i = 0 to 62, so that each remainder bit is one
  // balanced XOR tree over the structure's bits 63 to 1
  function automatic logic [62:0] remainder_mask(input logic [3:0] k);
    logic [11:0] power;
    logic [62:0] mask;
    power = 12'd1;
    for (int i = 0; i < 63; i++) begin
      mask[i] = power[k];
      if (power[11]) begin
        power = {power[10:0], 1'b0} ^ SFC_GENERATOR[11:0];
      end else begin
        power = {power[10:0], 1'b0};
      end
    end
    return mask;
  endfunction

  assign sfc_structure = {sfc_upper, sfc_lower};
  assign sfc_parity    = ^sfc_structure;

  for (genvar k = 0; k < 12; k++) begin : g_remainder
    localparam logic [62:0] MASK = remainder_mask(k);
    assign sfc_remainder[k] = ^(sfc_structure[63:1] & MASK);
  end

  // The structure is taken from the barrel shifter itself, because the
  // aligned output may be carrying the zero words of an aborted codeword.
  // Its registers load once a frame, so each group has a clock gate.
  logic sfc_hi_clk;
  logic sfc_lo_clk;
  logic sfc_line_clk;

  clock_gate u_sfc_hi_gate (
    .clk         (clk),
    .enable      (sfc_hi_stage),
    .test_enable (scan_en),
    .gated_clk   (sfc_hi_clk)
  );

  clock_gate u_sfc_lo_gate (
    .clk         (clk),
    .enable      (sfc_lo_stage),
    .test_enable (scan_en),
    .gated_clk   (sfc_lo_clk)
  );

  clock_gate u_sfc_line_gate (
    .clk         (clk),
    .enable      (sfc_captured),
    .test_enable (scan_en),
    .gated_clk   (sfc_line_clk)
  );

  always_ff @(posedge sfc_hi_clk) begin
    sfc_upper <= aligned_data;
  end

  always_ff @(posedge sfc_lo_clk) begin
    sfc_lower <= aligned_data;
  end

  always_ff @(posedge sfc_line_clk) begin
    sfc_ok   <= (sfc_remainder == 12'd0) && !sfc_parity;
    sfc_line <= sfc_structure[63:13];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sfc_captured <= 1'b0;
      sfc_done     <= 1'b0;
    end else begin
      sfc_captured <= sfc_lo_stage;
      sfc_done     <= sfc_captured;
    end
  end

  // Words read after the matched PSync's first word, while checking
  logic [2:0]  check_words;
  logic        check_pass;
  logic        check_fail;
  logic        check_decide;

  assign check_decide = (state == HUNT_CHECK) && (check_words == 3'd5) && (sfc_seen || sfc_done);
  assign check_pass   = check_decide && sfc_ok;
  assign check_fail   = ((state == HUNT_CHECK) && word_rst_c) || (check_decide && !sfc_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_words <= '0;
      sfc_seen    <= 1'b0;
    end else if (match_visible) begin
      check_words <= 3'd2 + {2'b00, shifted};
      sfc_seen    <= 1'b0;
    end else if (state == HUNT_CHECK) begin
      check_words <= check_words + {2'b00, hunt_shift};
      sfc_seen    <= sfc_seen || sfc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (match_visible) begin
      offset <= 5'(int'(lane_group) * LANES) + 5'(lowest_lane);
    end
  end

  logic [LANE_BITS-1:0] locked_lane;

  always_ff @(posedge clk) begin
    if (match_visible) begin
      locked_lane <= lowest_lane;
    end
  end

  // Thresholds, taken at each codeword start

  logic [3:0] enter_count;
  logic [3:0] miss_limit;
  logic [5:0] uncorr_limit;

  always_ff @(posedge clk) begin
    if (rst || start_codeword || state == HUNT_SEARCH || state == HUNT_CHECK) begin
      enter_count  <= thr_enter;
      miss_limit   <= thr_miss;
      uncorr_limit <= thr_uncorr;
    end
  end

  // Sync state rules

  logic        synced;
  logic        psync_check;
  logic        psync_hit;
  logic        psync_leave;
  logic        status_counted;
  logic        status_bad;
  logic        status_leave;
  logic        status_enter;
  logic [3:0]  good_run;
  logic [3:0]  miss_run;
  logic [5:0]  uncorr_run;
  logic [3:0]  enter_needed;
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  stale;

  assign synced       = (state == PRESYNC) || (state == SYNC);
  assign psync_check  = synced && burst_active && burst_psbd && (burst_cycle == 6'd4);

  always_comb begin
    psync_hit = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (locked_lane == LANE_BITS'(i)) begin
        psync_hit = lane_match[i];
      end
    end
  end

  assign psync_leave  = psync_check && !psync_hit &&
                        ((state == PRESYNC) || (miss_limit != 4'd0 && miss_run + 4'd1 >= miss_limit));

  // Codeword status as the sync rules see it. A faster grade takes it a few
  // cycles late, so that its state change keeps clear of the burst start of
  // the codeword two after it.
  logic status_valid;

  if (STATUS_DELAY == 0) begin : u_status_now
    assign status_valid = cw_status_valid;
    assign status_bad   = cw_status[11];
  end else begin : u_status_late
    logic [STATUS_DELAY-1:0] valid_line;
    logic [STATUS_DELAY-1:0] bad_line;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_line <= '0;
      end else begin
        valid_line <= STATUS_DELAY'({valid_line, cw_status_valid});
      end
      bad_line <= STATUS_DELAY'({bad_line, cw_status[11]});
    end

    assign status_valid = valid_line[STATUS_DELAY-1];
    assign status_bad   = bad_line[STATUS_DELAY-1];
  end

  assign enter_needed   = (enter_count == 4'd0) ? 4'd1 : enter_count;
  assign status_counted = synced && status_valid && (stale == 3'd0);
  assign status_enter   = status_counted && !status_bad && (state == PRESYNC) &&
                          (good_run + 4'd1 >= enter_needed);
  assign status_leave   = status_counted && status_bad &&
                          ((state == PRESYNC) ||
                           (uncorr_limit != 6'd0 && uncorr_run + 6'd1 >= uncorr_limit));

  // A failed read acts on the state one cycle later. No burst can start in
  // between, because the level was zero.
  logic read_failed;
  logic codeword_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_failed      <= 1'b0;
      codeword_dropped <= 1'b0;
    end else begin
      read_failed      <= read_fail;
      codeword_dropped <= codeword_drop;
    end
  end

  assign leave_sync = synced && (read_failed || word_rst_c || psync_leave || status_leave);

  // Statuses of codewords that started before the last lock are not counted
  always_comb begin
    outstanding_next = outstanding;
    if (start_codeword && !status_valid) begin
      outstanding_next = outstanding + 3'd1;
    end else if (!start_codeword && status_valid && outstanding != 3'd0) begin
      outstanding_next = outstanding - 3'd1;
    end
  end

  // A dropped codeword never gets a status, so it leaves the count. A drop
  // comes several cycles before any lock, so only the count is corrected and
  // the path into stale stays as short as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      stale       <= '0;
    end else begin
      if (codeword_dropped && outstanding_next != 3'd0) begin
        outstanding <= outstanding_next - 3'd1;
      end else begin
        outstanding <= outstanding_next;
      end
      if (check_pass) begin
        stale <= outstanding_next;
      end else if (status_valid && stale != 3'd0) begin
        stale <= stale - 3'd1;
      end
    end
  end

  // Superframe counter runs. A run of checked frames whose counter differs
  // from the local one counts once. A frame whose structure fails its check
  // leaves the run as it stands.
  logic sfc_differs;
  logic sfc_run;

  assign sfc_differs = synced && !leave_sync && sfc_done && sfc_ok && (sfc_line != frame_sfc);

  always_ff @(posedge clk) begin
    if (rst || !synced) begin
      sfc_run <= 1'b0;
    end else if (sfc_done && sfc_ok) begin
      sfc_run <= sfc_differs;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= HUNT_SEARCH;
      good_run     <= '0;
      miss_run     <= '0;
      uncorr_run   <= '0;
      sync_loss    <= 1'b0;
      sfc_mismatch <= 1'b0;
      in_sync      <= 1'b0;
    end else begin
      sync_loss    <= (state == SYNC) && leave_sync;
      sfc_mismatch <= sfc_differs && !sfc_run;

      case (state)
        HUNT_SEARCH: begin
          if (match_visible) begin
            state <= HUNT_CHECK;
          end
        end
        HUNT_CHECK: begin
          if (check_fail) begin
            state <= HUNT_SEARCH;
          end else if (check_pass) begin
            state      <= PRESYNC;
            good_run   <= '0;
            miss_run   <= '0;
            uncorr_run <= '0;
          end
        end
        default: begin
          if (leave_sync) begin
            state <= HUNT_SEARCH;
          end else begin
            if (status_enter) begin
              state      <= SYNC;
              miss_run   <= '0;
              uncorr_run <= '0;
            end else if (status_counted && state == PRESYNC) begin
              good_run <= good_run + 4'd1;
            end else if (status_counted) begin
              uncorr_run <= status_bad ? uncorr_run + 6'd1 : 6'd0;
            end
            if (psync_check && state == SYNC) begin
              miss_run <= psync_hit ? 4'd0 : miss_run + 4'd1;
            end
          end
        end
      endcase

      in_sync <= ((state == SYNC) || status_enter) && !leave_sync;
    end
  end

  // Local superframe counter, on a gated clock since it moves once a frame
  logic frame_sfc_clk;

  clock_gate u_frame_sfc_gate (
    .clk         (clk),
    .enable      (check_pass || (start_burst && next_psbd)),
    .test_enable (scan_en),
    .gated_clk   (frame_sfc_clk)
  );

  always_ff @(posedge frame_sfc_clk) begin
    if (check_pass) begin
      frame_sfc <= sfc_line;
    end else begin
      frame_sfc <= frame_sfc + 51'd1;
    end
  end

  // Burst sequencer

  assign reader_ready = level_start && burst_free_next && !word_rst_c;
  assign start_burst  = synced && !leave_sync && reader_ready &&
                        (next_psbd || slot_count >= CW_SPACING - 6'd1);
  assign start_codeword = start_burst && !next_psbd;

  logic read_abort_next;

  assign read_abort_next = !start_burst && burst_more && (read_abort || read_fail);

  always_comb begin
    pop_next = 1'b0;
    if (start_burst) begin
      pop_next = 1'b1;
    end else if (burst_more && (burst_cycle + 6'd1 < burst_length) && !read_abort_next) begin
      pop_next = 1'b1;
    end else if (state == HUNT_SEARCH) begin
      pop_next = !match_visible && (burst_done_next || read_abort_next) && word_left && !word_rst_c;
    end else if (state == HUNT_CHECK) begin
      pop_next = !check_fail && !check_pass && word_left && !word_rst_c &&
                 ((check_words < 3'd4) || (check_words == 3'd4 && !hunt_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active   <= 1'b0;
      burst_cycle    <= '0;
      burst_length   <= CW_WORDS;
      burst_psbd     <= 1'b0;
      burst_short    <= 1'b0;
      burst_sof      <= 1'b0;
      read_abort     <= 1'b0;
      pop_pending    <= 1'b0;
      slot_count     <= 6'd63;
      next_psbd      <= 1'b0;
      codeword_index <= '0;
    end else begin
      pop_pending <= pop_next;
      read_abort  <= read_abort_next;

      if (start_burst) begin
        burst_active <= 1'b1;
        burst_cycle  <= '0;
        burst_psbd   <= next_psbd;
        burst_short  <= !next_psbd && (codeword_index == LAST_CODEWORD);
        burst_sof    <= !next_psbd && (codeword_index == 11'd0);
        if (next_psbd) begin
          burst_length <= PSBD_WORDS;
        end else if (codeword_index == LAST_CODEWORD) begin
          burst_length <= SHORT_WORDS;
        end else begin
          burst_length <= CW_WORDS;
        end
      end else if (burst_more && !codeword_drop) begin
        burst_cycle <= burst_cycle + 6'd1;
      end else begin
        burst_active <= 1'b0;
      end

      // After a drop the spacing counts from the last codeword that was not
      // dropped. That one started at least 62 cycles before, so no wait is left.
      if (start_codeword) begin
        slot_count <= '0;
      end else if (codeword_drop) begin
        slot_count <= 6'd63;
      end else if (slot_count != 6'd63) begin
        slot_count <= slot_count + 6'd1;
      end

      if (check_pass) begin
        next_psbd      <= 1'b0;
        codeword_index <= '0;
      end else if (start_burst) begin
        if (next_psbd) begin
          next_psbd      <= 1'b0;
          codeword_index <= '0;
        end else if (codeword_index == LAST_CODEWORD) begin
          next_psbd <= 1'b1;
        end else begin
          codeword_index <= codeword_index + 11'd1;
        end
      end
    end
  end

  // Word tags, two edges behind the pop to meet the window

  logic tag_codeword;
  logic tag_missing;
  logic tag_first;
  logic tag_last;
  logic tag_short;
  logic tag_sof;
  logic tag_sfc_hi;
  logic tag_sfc_lo;
  logic tag2_codeword;
  logic tag2_missing;
  logic tag2_first;
  logic tag2_last;
  logic tag2_short;
  logic tag2_sof;
  logic tag2_sfc_hi;
  logic tag2_sfc_lo;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_codeword  <= 1'b0;
      tag_sfc_hi    <= 1'b0;
      tag_sfc_lo    <= 1'b0;
      tag2_codeword <= 1'b0;
      tag2_sfc_hi   <= 1'b0;
      tag2_sfc_lo   <= 1'b0;
    end else begin
      tag_codeword  <= burst_pop_cycle && !burst_psbd && !codeword_drop;
      tag_sfc_hi    <= burst_pop_cycle && burst_psbd && (burst_cycle == 6'd2);
      tag_sfc_lo    <= burst_pop_cycle && burst_psbd && (burst_cycle == 6'd3);
      tag2_codeword <= tag_codeword;
      tag2_sfc_hi   <= tag_sfc_hi;
      tag2_sfc_lo   <= tag_sfc_lo;
    end
    tag_missing  <= read_abort || read_fail;
    tag2_missing <= tag_missing;
    tag_first  <= (burst_cycle == 6'd0);
    tag_last   <= (burst_cycle + 6'd1 == burst_length);
    tag_short  <= burst_short;
    tag_sof    <= burst_sof;
    tag2_first <= tag_first;
    tag2_last  <= tag_last;
    tag2_short <= tag_short;
    tag2_sof   <= tag_sof;
  end

  // The structure sits in aligned words 2 and 3 of the PSBd, both in a burst
  // and while checking a match in HUNT.
  assign sfc_hi_stage = tag2_sfc_hi || (state == HUNT_CHECK && check_words == 3'd3);
  assign sfc_lo_stage = tag2_sfc_lo || (state == HUNT_CHECK && check_words == 3'd4);

  // Barrel shift and marks

  logic [63:0] pair;
  logic [1:0]  received_mark [8];
  logic [1:0]  byte_shift;
  logic        straddle;
  logic [7:0]  aligned_mark;
  logic        missing;
  logic        abort_seen;
  logic        abort_next;

  assign pair       = {win_missing_older ? 32'd0 : win_data[1], win_missing_newer ? 32'd0 : win_data[2]};
  assign byte_shift = offset[4:3];
  assign straddle   = (offset[2:0] != 3'd0);

  always_comb begin
    aligned_data = pair[6'd63 - {1'b0, offset} -: 32];
    for (int k = 0; k < 4; k++) begin
      received_mark[k]   = win_missing_older ? 2'd0 : win_mark_older[2*k +: 2];
      received_mark[k+4] = win_missing_newer ? 2'd0 : win_mark_newer[2*k +: 2];
    end
    for (int j = 0; j < 4; j++) begin
      logic [1:0] first_mark;
      logic [1:0] second_mark;
      first_mark  = received_mark[j + int'(byte_shift)];
      second_mark = received_mark[j + int'(byte_shift) + 1];
      if (straddle && second_mark < first_mark) begin
        aligned_mark[2*j +: 2] = second_mark;
      end else begin
        aligned_mark[2*j +: 2] = first_mark;
      end
    end
  end

  assign missing    = tag2_missing || win_missing_older ||
                      (win_missing_newer && (!tag2_last || offset != 5'd0));
  assign abort_next = (tag2_first ? 1'b0 : abort_seen) || missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_seen   <= 1'b0;
      align_valid  <= 1'b0;
      align_first  <= 1'b0;
      align_last   <= 1'b0;
      align_short  <= 1'b0;
      align_sof    <= 1'b0;
      align_abort  <= 1'b0;
    end else begin
      if (tag2_codeword) begin
        abort_seen <= abort_next;
      end
      align_valid <= tag2_codeword;
      align_first <= tag2_codeword && tag2_first;
      align_last  <= tag2_codeword && tag2_last;
      align_short <= tag2_codeword && tag2_short;
      align_sof   <= tag2_codeword && tag2_sof;
      align_abort <= tag2_codeword && tag2_last && abort_next;
    end
    align_data   <= tag2_missing ? 32'd0 : aligned_data;
    align_mark   <= tag2_missing ? 8'd0 : aligned_mark;
    align_preset <= {frame_sfc, 7'b111_1111};
  end

endmodule
