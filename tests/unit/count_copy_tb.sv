// Counter copy after a core reset, read by ring captures at each ring edge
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
    #5000000;
    $fatal(1, "count_copy_tb: time-out");
  end

endmodule
