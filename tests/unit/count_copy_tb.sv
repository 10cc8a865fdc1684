// Register ring handshakes across core and ring resets, with ring captures at each ring edge
`timescale 1ns / 1fs

module count_copy_tb;

  localparam real CORE_PERIOD = 1.16909;
  localparam real RING_PERIOD = 10.0;
  localparam logic [15:0] THRESHOLD_DEFAULTS = 16'h2089;

  // Last ring edge, counted from the rise of rst_core_n, at which a capture
  // may still show the old counts. +early moves both one edge earlier, which
  // the bench must fail.
  localparam int NO_COPY = 0;
  localparam int COPY_UNDER_WAY = 1;
  localparam int STATED_LAST_OLD [2] = '{4, 6};

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  real core_edge_time = 0.0;
  real ring_edge_time = 0.0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_ring) ring_edge_time = $realtime;

  // Register ring with the resets of the top level
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        core_rst;
  logic        ring_rst;
  logic        ring_rst_c;
  logic        core_rst_r;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        cw_status_valid = 1'b0;
  logic [11:0] cw_status = '0;
  logic [2:0]  cw_fixed_count = '0;
  logic        sync_loss = 1'b0;
  logic        sfc_mismatch = 1'b0;
  logic [1:0]  thr_erase;
  logic [3:0]  thr_enter;
  logic [3:0]  thr_miss;
  logic [5:0]  thr_uncorr;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .rst       (ring_rst)
  );

  sync_cell u_ring_rst_c (
    .clk (clk_core),
    .d   (ring_rst),
    .q   (ring_rst_c)
  );

  sync_cell u_core_rst_r (
    .clk (clk_ring),
    .d   (core_rst),
    .q   (core_rst_r)
  );

  reg_ring u_reg_ring (
    .clk_core        (clk_core),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .ring_rst_c      (ring_rst_c),
    .clk_ring        (clk_ring),
    .ring_rst        (ring_rst),
    .core_rst_r      (core_rst_r),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .cw_status_valid (cw_status_valid),
    .cw_status       (cw_status),
    .cw_fixed_count  (cw_fixed_count),
    .sync_loss       (sync_loss),
    .sfc_mismatch    (sfc_mismatch),
    .thr_erase       (thr_erase),
    .thr_enter       (thr_enter),
    .thr_miss        (thr_miss),
    .thr_uncorr      (thr_uncorr)
  );

  // Events: every counter counts one per event, the byte count three
  task automatic drive_events(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      cw_status_valid = 1'b1;
      cw_status = 12'h800;
      cw_fixed_count = 3'd3;
      sync_loss = 1'b1;
      sfc_mismatch = 1'b1;
    end
    @(negedge clk_core);
    cw_status_valid = 1'b0;
    cw_status = '0;
    cw_fixed_count = '0;
    sync_loss = 1'b0;
    sfc_mismatch = 1'b0;
  endtask

  function automatic logic [79:0] counts_after(int events);
    return {8'(events), 8'(events), 24'(3 * events), 16'(events), 24'(events)};
  endfunction

  // Results by case
  string case_name [2] = '{"no copy under way", "copy under way, short reset"};
  int last_old [2];
  int captures [2];
  int landed [2][16];
  real worst_ring_phase_min [2];
  real worst_ring_phase_max [2];
  real worst_core_phase_min [2];
  real worst_core_phase_max [2];
  int worst_count [2];
  int latest_old [2];

  // One reset and one capture at ring edge capture_edge after it
  task automatic trial(int which, real offset, real length, int capture_edge, int events);
    logic [79:0] old_first;
    logic [79:0] old_last;
    logic [79:0] counts;
    logic [95:0] word;
    logic        start_request;
    real         release_time;
    real         ring_phase;
    real         core_phase;
    int          request_edge;
    int          copy_edge;
    int          landing_edge;
    bit          old_seen;
    string       label;

    label = $sformatf("%s, offset %0.2f ns, reset %0.1f ns, capture at edge %0d",
                      case_name[which], offset, length, capture_edge);

    // Old counts in the ring copy, handshake idle
    drive_events(events);
    #100;
    old_first = counts_after(events);
    old_last = old_first;
    if (u_reg_ring.count_request !== u_reg_ring.count_ack_core || u_reg_ring.count_dirty !== 1'b0
        || u_reg_ring.count_copy !== old_first) begin
      fail({label, ": the ring copy is not idle with the old counts before the reset"});
    end

    // Reset released at offset after a ring edge, or begun just after a
    // copy request that follows an event at offset after a ring edge
    if (which == NO_COPY) begin
      rst_core_n = 1'b0;
      #(length);
      @(posedge clk_ring);
      #(offset);
    end else begin
      // The event's copy is requested at the second core edge after it.
      // The pin falls 0.1 ns later, the worst case for the old counts.
      @(posedge clk_ring);
      #(offset);
      drive_events(1);
      old_last = counts_after(events + 1);
      @(posedge clk_core);
      #0.1;
      if (u_reg_ring.count_request === u_reg_ring.count_ack_core) begin
        fail({label, ": no copy under way when the reset begins"});
      end
      rst_core_n = 1'b0;
      #(length);
    end
    rst_core_n = 1'b1;
    release_time = $realtime;
    ring_phase = release_time - ring_edge_time;
    core_phase = release_time - core_edge_time;
    start_request = u_reg_ring.count_request;

    fork
      // Core edges to the cleared copy's request, and ring edges from it to
      // the landing
      begin
        request_edge = 0;
        while (u_reg_ring.count_request === start_request && request_edge < 100) begin
          @(posedge clk_core);
          #0.001;
          request_edge++;
        end
        copy_edge = 0;
        while (u_reg_ring.count_copy !== '0 && copy_edge < 16) begin
          @(posedge clk_ring);
          #0.001;
          copy_edge++;
        end
      end

      // Ring edge of the landing, counted from the rise of rst_core_n
      begin
        landing_edge = 0;
        while (u_reg_ring.count_copy !== '0 && landing_edge < 15) begin
          @(posedge clk_ring);
          #0.001;
          landing_edge++;
        end
      end

      // Capture, then shift from the next edge
      begin
        ring_capture = (capture_edge == 1);
        for (int e = 1; e < capture_edge; e++) begin
          @(posedge clk_ring);
          @(negedge clk_ring);
          ring_capture = (e + 1 == capture_edge);
        end
        @(posedge clk_ring);
        for (int i = 0; i < 96; i++) begin
          @(negedge clk_ring);
          ring_capture = 1'b0;
          word[i] = ring_out;
          ring_shift = (i < 95);
        end
      end
    join

    // What the capture showed
    counts = word[95:16];
    old_seen = 1'b0;
    if (word[15:0] !== THRESHOLD_DEFAULTS) begin
      fail($sformatf("%s: thresholds %h, expected %h", label, word[15:0], THRESHOLD_DEFAULTS));
    end
    if (counts === old_first || counts === old_last) begin
      old_seen = 1'b1;
    end else if (counts !== '0) begin
      fail($sformatf("%s: counts %h are neither the old ones (%h, %h) nor cleared", label, counts,
                     old_first, old_last));
    end

    if (old_seen && capture_edge > last_old[which]) begin
      fail($sformatf("%s: the capture still shows the old counts, allowed up to edge %0d %s", label,
                     last_old[which], $sformatf("(ring phase %0.3f ns, core phase %0.3f ns)", ring_phase, core_phase)));
    end
    if (old_seen != (capture_edge <= landing_edge)) begin
      fail($sformatf("%s: the capture disagrees with the cleared copy landing at edge %0d", label, landing_edge));
    end
    if (which == NO_COPY && (request_edge != 3 || copy_edge != 3)) begin
      fail($sformatf("%s: request at core edge %0d after the reset and copy at ring edge %0d after it, expected 3 and 3",
                     label, request_edge, copy_edge));
    end

    captures[which]++;
    if (old_seen && capture_edge > latest_old[which]) begin
      latest_old[which] = capture_edge;
    end
    landed[which][landing_edge]++;
    if (old_seen && capture_edge == STATED_LAST_OLD[which]) begin
      worst_count[which]++;
      worst_ring_phase_min[which] = (ring_phase < worst_ring_phase_min[which]) ? ring_phase : worst_ring_phase_min[which];
      worst_ring_phase_max[which] = (ring_phase > worst_ring_phase_max[which]) ? ring_phase : worst_ring_phase_max[which];
      worst_core_phase_min[which] = (core_phase < worst_core_phase_min[which]) ? core_phase : worst_core_phase_min[which];
      worst_core_phase_max[which] = (core_phase > worst_core_phase_max[which]) ? core_phase : worst_core_phase_max[which];
    end
  endtask

  // Reset lengths of the copy-under-way case, all under 20 ns
  real short_lengths [5] = '{1.5, 4.0, 8.0, 12.0, 18.0};
  string landings;

  // Resets that meet at the end of a ring reset
  // Each trial starts at a ring edge A. rst_ring_n falls 0.25 ns after it and
  // rises rise_offset after A + 30 ns, so ring_rst is high at the edges
  // A + 30, A + 40 and A + 50 ns, the last being the edge at which it falls.
  localparam real LAST_RESET_EDGE = 50.0;
  localparam int PHASE_BINS = 6;
  localparam logic [15:0] THRESHOLD_MARK = 16'hFFFF;
  localparam logic [15:0] THRESHOLD_SHIFTED = {1'b0, THRESHOLD_DEFAULTS[15:1]};

  int counted = 0;

  function automatic real core_phase_at(real at);
    real since_first = at - CORE_PERIOD / 2;
    return since_first - CORE_PERIOD * $floor(since_first / CORE_PERIOD);
  endfunction

  // Waits for a ring edge A whose last reset edge has its core phase in the bin
  task automatic align_ring(int bin);
    real phase;
    do begin
      @(posedge clk_ring);
      phase = core_phase_at($realtime + LAST_RESET_EDGE);
    end while (phase < bin * CORE_PERIOD / PHASE_BINS || phase >= (bin + 1) * CORE_PERIOD / PHASE_BINS);
  endtask

  task automatic ring_reset_pulse(real rise_offset);
    #0.25;
    rst_ring_n = 1'b0;
    #(29.75 + rise_offset);
    rst_ring_n = 1'b1;
  endtask

  task automatic core_reset_pulse(real start, real length);
    #(start);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic counted_events(int count);
    drive_events(count);
    counted += count;
  endtask

  // Shift a threshold word into bits 15:0 and update
  task automatic ring_write(logic [15:0] thresholds);
    logic [95:0] word;
    word = {80'd0, thresholds};
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      ring_in = word[i];
      ring_shift = 1'b1;
    end
    @(negedge clk_ring);
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
  endtask

  function automatic logic [15:0] core_thresholds();
    return {thr_uncorr, thr_miss, thr_enter, thr_erase};
  endfunction

  // Toggle resets that the ring side may not see or the core may take
  // A count toggle reset counts when the ring has already left its reset. A
  // threshold toggle reset counts when it falls at the ring reset's last edge.
  int count_late_resets [PHASE_BINS];
  int threshold_last_edge_resets [2][PHASE_BINS];
  bit count_reset_late;
  bit threshold_reset_last;

  always @(posedge clk_core) begin
    if (core_rst && ring_rst_c && !ring_rst && u_reg_ring.count_request === 1'b1) begin
      count_reset_late = 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_rst && core_rst_r && u_ring_reset.stage1 === 1'b1 && u_reg_ring.threshold_toggle === 1'b1) begin
      threshold_reset_last = 1'b1;
    end
  end

  // Ring copy after the ring reset has cleared it
  // The old counts may come back only when the core took a copy request
  // after the ring reset began and before its own reset.
  bit          count_watch = 1'b0;
  bit          count_cleared;
  bit          count_failed;
  bit          count_core_reset;
  bit          count_old_requested;
  int          count_old_copies;
  logic [79:0] count_old;
  logic [79:0] count_new;
  string       count_label;

  always @(posedge clk_core) begin
    if (count_watch) begin
      if (core_rst === 1'b1) begin
        count_core_reset = 1'b1;
      end else if (!count_core_reset && u_reg_ring.count_take === 1'b1) begin
        count_old_requested = 1'b1;
      end
    end
  end

  always @(posedge clk_ring) begin
    if (count_watch) begin
      #0.001;
      if (ring_rst && u_reg_ring.count_copy === '0) begin
        count_cleared = 1'b1;
      end
      if (count_cleared && !count_failed) begin
        if (u_reg_ring.count_copy === count_old && !count_old_requested) begin
          count_failed = 1'b1;
          fail($sformatf("%s: false request, the ring copy shows the counts from before the core reset (%h) after the ring reset cleared it",
                         count_label, count_old));
        end else if (u_reg_ring.count_copy !== '0 && u_reg_ring.count_copy !== count_new
                     && u_reg_ring.count_copy !== count_old) begin
          count_failed = 1'b1;
          fail($sformatf("%s: the ring copy shows %h, neither cleared nor the counts after the core reset (%h)",
                         count_label, u_reg_ring.count_copy, count_new));
        end
      end
    end
  end

  // Count toggle: a core reset whose start sweeps over the end of a ring reset
  task automatic count_reset_trial(int bin, real start, real length, int events_after, real rise_offset);
    real trial_start;

    count_label = $sformatf("count toggle after resets, core phase bin %0d, core reset from %0.2f ns for %0.2f ns, %0d events after",
                            bin, start - LAST_RESET_EDGE, length, events_after);

    // Old counts copied, request toggle at 1
    counted_events(2 + bin % 3);
    #150;
    if (u_reg_ring.count_request !== 1'b1) begin
      counted_events(1);
      #150;
    end
    count_old = counts_after(counted);
    if (u_reg_ring.count_request !== 1'b1 || u_reg_ring.count_ack_core !== 1'b1 || u_reg_ring.count_copy !== count_old) begin
      fail({count_label, ": the ring copy is not idle with the old counts and the request toggle at 1"});
    end
    count_new = counts_after(events_after);

    align_ring(bin);
    trial_start = $realtime;
    count_cleared = 1'b0;
    count_failed = 1'b0;
    count_reset_late = 1'b0;
    count_core_reset = 1'b0;
    count_old_requested = 1'b0;
    count_watch = 1'b1;
    fork
      ring_reset_pulse(rise_offset);
      begin
        core_reset_pulse(start, length);
        counted = 0;
        if (events_after > 0) begin
          wait (core_rst === 1'b0);
          counted_events(events_after);
        end
      end
    join

    // Copy of the counts after both resets
    #(trial_start + 250.0 - $realtime);
    count_watch = 1'b0;
    if (!count_cleared) begin
      fail({count_label, ": the ring reset did not clear the ring copy"});
    end
    if (!count_failed && u_reg_ring.count_copy !== count_new) begin
      fail($sformatf("%s: the ring copy holds %h after the resets, not the core's counts %h, so a copy was lost",
                     count_label, u_reg_ring.count_copy, count_new));
    end
    if (u_reg_ring.count_request !== u_reg_ring.count_ack_core || u_reg_ring.count_dirty !== 1'b0) begin
      fail({count_label, ": the counter copy handshake is not idle after the resets"});
    end
    if (count_reset_late) begin
      count_late_resets[bin]++;
    end
    if (count_old_requested) begin
      count_old_copies++;
    end
  endtask

  // Active thresholds while the held word is marked
  // After a ring reset the held word is the defaults until the first update,
  // so a false request would load what the core already holds. The bench
  // forces a mark onto the held word in that time, which a take would load.
  bit    threshold_watch = 1'b0;
  bit    threshold_failed;
  bit    split_armed = 1'b0;
  string split_names [2] = '{"", ", split synchronizers"};
  real   ring_rst_c_fall;
  real   request_fall;
  string threshold_label;

  always @(posedge clk_core) begin
    if (threshold_watch) begin
      #0.001;
      if (!threshold_failed && core_thresholds() !== THRESHOLD_DEFAULTS) begin
        threshold_failed = 1'b1;
        fail($sformatf("%s: the core took a request it was not sent (active thresholds %h, expected the defaults %h)",
                       threshold_label, core_thresholds(), THRESHOLD_DEFAULTS));
      end
    end
  end

  always @(negedge ring_rst_c) begin
    ring_rst_c_fall = $realtime;
  end

  always @(negedge u_reg_ring.threshold_request_core) begin
    request_fall = $realtime;
  end

  // Toggle synchronizer resolving one core edge late
  // Its first stage keeps the old value over the first core edge after the
  // reset toggle falls and shows the new one from the edge after. It is
  // forced to the new value before the release, so the release gives the
  // same value whichever way a simulator treats it.
  always @(negedge u_reg_ring.threshold_toggle) begin
    if (split_armed) begin
      force u_reg_ring.u_threshold_sync.stage1 = 1'b1;
      repeat (2) @(posedge clk_core);
      #0.001;
      force u_reg_ring.u_threshold_sync.stage1 = u_reg_ring.threshold_toggle;
      release u_reg_ring.u_threshold_sync.stage1;
    end
  end

  // Threshold toggle: a core reset seen by the ring around the ring reset's last edge
  task automatic threshold_reset_trial(int bin, real start, real length, bit split, real rise_offset, logic [15:0] old);
    real trial_start;
    bit  last_edge;

    threshold_label = $sformatf("threshold toggle after resets%s, core phase bin %0d, core reset from %0.2f ns for %0.1f ns",
                                split_names[split], bin, start - LAST_RESET_EDGE, length);

    // Odd number of updates, toggle at 1
    ring_write(old);
    if (u_reg_ring.threshold_toggle !== 1'b1) begin
      old = old ^ 16'h0400;
      ring_write(old);
    end
    #20;
    if (u_reg_ring.threshold_toggle !== 1'b1 || core_thresholds() !== old) begin
      fail($sformatf("%s: the core holds %h and the toggle is %b before the resets, expected %h and 1", threshold_label,
                     core_thresholds(), u_reg_ring.threshold_toggle, old));
    end

    align_ring(bin);
    trial_start = $realtime;
    threshold_failed = 1'b0;
    threshold_reset_last = 1'b0;
    split_armed = split;
    fork
      ring_reset_pulse(rise_offset);
      begin
        core_reset_pulse(start, length);
        counted = 0;
      end

      // Mark the held word from the core's ring reset to the first update
      begin
        wait (ring_rst_c === 1'b1);
        force u_reg_ring.held_thresholds = THRESHOLD_MARK;
        @(posedge clk_core);
        #0.01;
        threshold_watch = 1'b1;
        #(trial_start + LAST_RESET_EDGE + 19.0 - $realtime);
        threshold_watch = 1'b0;
        force u_reg_ring.held_thresholds = THRESHOLD_DEFAULTS;
        release u_reg_ring.held_thresholds;
      end

      // One shift at the first edge after the reset and an update at the next
      begin
        #(LAST_RESET_EDGE + 5.0);
        ring_shift = 1'b1;
        #10;
        ring_shift = 1'b0;
        ring_update = 1'b1;
        #10;
        ring_update = 1'b0;
      end
    join
    split_armed = 1'b0;
    last_edge = threshold_reset_last;

    // The update after the reset
    #(trial_start + 120.0 - $realtime);
    if (core_thresholds() !== THRESHOLD_SHIFTED) begin
      fail($sformatf("%s: the core holds %h after the first update after the resets, expected %h", threshold_label,
                     core_thresholds(), THRESHOLD_SHIFTED));
    end
    if (u_reg_ring.threshold_seen !== u_reg_ring.threshold_toggle
        || u_reg_ring.threshold_request_core !== u_reg_ring.threshold_toggle) begin
      fail({threshold_label, ": the threshold handshake is not idle after the resets"});
    end

    // The split must have put the toggle one core edge behind the in-reset flag
    if (last_edge) begin
      threshold_last_edge_resets[split][bin]++;
      if ((request_fall - ring_rst_c_fall) > (split ? 1.5 : 0.5) * CORE_PERIOD
          || (request_fall - ring_rst_c_fall) < (split ? 0.5 : -0.5) * CORE_PERIOD) begin
        fail($sformatf("%s: the toggle reached the core %0.3f ns after the ring's in-reset flag fell", threshold_label,
                       request_fall - ring_rst_c_fall));
      end
    end
  endtask

  // Captures after a ring reset alone, with the counters nonzero and the core quiet
  localparam int FIGURE_EDGES = 9;

  int  figure_first [PHASE_BINS * 2];
  real figure_offsets [2] = '{1.5, 7.0};

  task automatic ring_reset_capture(int bin, real rise_offset, int capture_edge, output bit counts_shown);
    logic [79:0] counts;
    logic [95:0] word;
    string       label;

    label = $sformatf("ring reset alone, core phase bin %0d, rise %0.2f ns after a ring edge, capture at edge %0d", bin,
                      rise_offset, capture_edge);
    counts = counts_after(counted);
    if (counted == 0 || u_reg_ring.count_copy !== counts || u_reg_ring.count_request !== u_reg_ring.count_ack_core) begin
      fail({label, ": the ring copy does not hold nonzero counts before the reset"});
    end

    align_ring(bin);
    fork
      ring_reset_pulse(rise_offset);
      begin
        #(30.0 + rise_offset);
        ring_capture = (capture_edge == 1);
        for (int e = 1; e < capture_edge; e++) begin
          @(posedge clk_ring);
          @(negedge clk_ring);
          ring_capture = (e + 1 == capture_edge);
        end
        @(posedge clk_ring);
        for (int i = 0; i < 96; i++) begin
          @(negedge clk_ring);
          ring_capture = 1'b0;
          word[i] = ring_out;
          ring_shift = (i < 95);
        end
      end
    join

    if (word[15:0] !== THRESHOLD_DEFAULTS) begin
      fail($sformatf("%s: thresholds %h, expected the defaults %h", label, word[15:0], THRESHOLD_DEFAULTS));
    end
    counts_shown = (word[95:16] === counts);
    if (!counts_shown && word[95:16] !== '0) begin
      fail($sformatf("%s: counts %h are neither cleared nor the core's %h", label, word[95:16], counts));
    end
  endtask

  initial begin
    for (int which = 0; which < 2; which++) begin
      last_old[which] = STATED_LAST_OLD[which] - ($test$plusargs("early") ? 1 : 0);
      latest_old[which] = 0;
      captures[which] = 0;
      worst_count[which] = 0;
      worst_ring_phase_min[which] = RING_PERIOD;
      worst_ring_phase_max[which] = 0.0;
      worst_core_phase_min[which] = CORE_PERIOD;
      worst_core_phase_max[which] = 0.0;
      for (int e = 0; e < 16; e++) begin
        landed[which][e] = 0;
      end
    end

    // Both domains out of reset
    #60;
    rst_ring_n = 1'b1;
    #7.3;
    rst_core_n = 1'b1;
    #200;

    // Release at 20 phases of the ring clock; the core phase drifts
    for (int step = 0; step < 20; step++) begin
      for (int edge_number = 1; edge_number <= STATED_LAST_OLD[NO_COPY] + 2; edge_number++) begin
        trial(NO_COPY, 0.25 + 0.5 * step, ((step + edge_number) % 2 == 0) ? 5.0 : 40.0, edge_number,
              1 + (step + edge_number) % 3);
      end
    end

    for (int step = 0; step < 20; step++) begin
      for (int length = 0; length < 5; length++) begin
        for (int edge_number = 1; edge_number <= STATED_LAST_OLD[COPY_UNDER_WAY] + 2; edge_number++) begin
          trial(COPY_UNDER_WAY, 0.25 + 0.5 * step, short_lengths[length], edge_number,
                1 + (step + edge_number) % 3);
        end
      end
    end

    // Summary
    for (int which = 0; which < 2; which++) begin
      landings = "";
      for (int e = 0; e < 16; e++) begin
        if (landed[which][e] != 0) begin
          landings = {landings, $sformatf(" edge %0d: %0d", e, landed[which][e])};
        end
      end
      $display("count_copy_tb: %s: %0d captures, cleared copy landed at%s", case_name[which], captures[which],
               landings);
      $display("count_copy_tb: %s: old counts up to edge %0d, cleared from edge %0d", case_name[which],
               latest_old[which], latest_old[which] + 1);
      $display("count_copy_tb: %s: old at edge %0d in %0d captures, ring phase %0.3f to %0.3f ns, core phase %0.3f to %0.3f ns",
               case_name[which], STATED_LAST_OLD[which], worst_count[which], worst_ring_phase_min[which],
               worst_ring_phase_max[which], worst_core_phase_min[which], worst_core_phase_max[which]);
      if (latest_old[which] != last_old[which]) begin
        fail($sformatf("%s: old counts seen up to edge %0d, expected up to edge %0d", case_name[which],
                       latest_old[which], last_old[which]));
      end
    end

    // Count toggle: core reset start from 28 ns before the ring reset's last
    // edge, as ring_rst_c rises, to 12 ns after it, in 0.5 ns steps
    count_old_copies = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      count_late_resets[bin] = 0;
      for (int step = 0; step <= 80; step++) begin
        for (int cycles = 3; cycles <= 5; cycles += 2) begin
          for (int events_after = 0; events_after < 2; events_after++) begin
            count_reset_trial(bin, LAST_RESET_EDGE - 28.0 + 0.5 * step, cycles * CORE_PERIOD + 0.05, events_after,
                              0.5 + 0.1125 * step);
          end
        end
      end
    end

    // Threshold toggle: core reset start from 45 ns before the ring reset's
    // last edge to that edge, in 1 ns steps, plain and with the split
    for (int split = 0; split < 2; split++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        threshold_last_edge_resets[split][bin] = 0;
        for (int step = 0; step <= 45; step++) begin
          threshold_reset_trial(bin, LAST_RESET_EDGE - 45.0 + step, (step % 2 == 0) ? 25.0 : 12.0, split == 1,
                                0.5 + 0.2 * step, 16'h3000 + 16'((split * PHASE_BINS + bin) * 64 + step));
        end
      end
    end

    // First capture edge with the counters after a ring reset alone, from
    // edge 3, the first at which the ring acts on its controls
    counted_events(3);
    #150;
    for (int phase = 0; phase < 2 * PHASE_BINS; phase++) begin
      bit shown;
      bit shown_before;
      figure_first[phase] = 0;
      shown_before = 1'b0;
      for (int edge_number = 3; edge_number <= FIGURE_EDGES; edge_number++) begin
        ring_reset_capture(phase % PHASE_BINS, figure_offsets[phase / PHASE_BINS], edge_number, shown);
        if (shown_before && !shown) begin
          fail($sformatf("ring reset alone, phase %0d: the capture at edge %0d shows the cleared copy after edge %0d showed the counters",
                         phase, edge_number, figure_first[phase]));
        end
        if (shown && !shown_before) begin
          figure_first[phase] = edge_number;
        end
        shown_before = shown_before || shown;
      end
      if (figure_first[phase] == 0) begin
        fail($sformatf("ring reset alone, phase %0d: no capture up to edge %0d shows the counters", phase, FIGURE_EDGES));
      end
    end

    // Summary of the reset cases
    landings = "";
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      landings = {landings, $sformatf(" %0d", count_late_resets[bin])};
      if (count_late_resets[bin] == 0) begin
        fail($sformatf("count toggle after resets: no trial in core phase bin %0d reset the toggle after the ring left its reset",
                       bin));
      end
    end
    $display("count_copy_tb: count toggle after resets: toggle reset after the ring left its reset in%s trials by core phase bin",
             landings);
    $display("count_copy_tb: count toggle after resets: old counts requested before the core reset in %0d trials", count_old_copies);
    for (int split = 0; split < 2; split++) begin
      landings = "";
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        landings = {landings, $sformatf(" %0d", threshold_last_edge_resets[split][bin])};
        if (threshold_last_edge_resets[split][bin] == 0) begin
          fail($sformatf("threshold toggle after resets%s: no trial in core phase bin %0d reset the toggle at the ring reset's last edge",
                         split_names[split], bin));
        end
      end
      $display("count_copy_tb: threshold toggle after resets%s: toggle reset at the ring reset's last edge in%s trials by core phase bin",
               split_names[split], landings);
    end
    begin
      int first_min;
      int first_max;
      first_min = FIGURE_EDGES + 1;
      first_max = 0;
      for (int phase = 0; phase < 2 * PHASE_BINS; phase++) begin
        first_min = (figure_first[phase] < first_min) ? figure_first[phase] : first_min;
        first_max = (figure_first[phase] > first_max) ? figure_first[phase] : first_max;
      end
      $display("count_copy_tb: ring reset alone: captures show the counters again from edge %0d to %0d after rst_ring_n rises, over %0d phases",
               first_min, first_max, 2 * PHASE_BINS);
      $display("FIGURE ring_reset_counts_edge %0d", first_max);
    end

    $display("count_copy_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("count_copy_tb: PASS");
    end else begin
      $display("count_copy_tb: FAIL");
      $fatal(1, "count_copy_tb failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "count_copy_tb: time-out");
  end

endmodule
