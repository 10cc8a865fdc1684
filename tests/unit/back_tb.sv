// Unit test of the delay line, the output stage and the register ring
`timescale 1ps / 1ps

module back_tb;

  localparam int CORE_PERIOD = 1169;
  localparam int RING_PERIOD = 10000;
  localparam logic [15:0] THRESHOLD_DEFAULTS = 16'h2089;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3700;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Repeatable random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Delay line and output stage

  localparam int EDGES = 1600;

  logic         back_rst;
  logic         era_valid;
  logic         era_first;
  logic [31:0]  era_data;
  logic [3:0]   era_flags;
  logic         era_drop;
  logic         kes_done;
  logic         kes_short;
  logic         cf_valid;
  logic [31:0]  cf_error;
  logic         cf_first;
  logic         cf_last;
  logic         cf_sof;
  logic         cf_status_valid;
  logic [11:0]  cf_status;
  logic [287:0] dl_rd_data;
  logic [2:0]   dl_rd_sel;
  logic         fs_valid;
  logic [31:0]  fs_data;
  logic [3:0]   fs_fixed;
  logic [3:0]   fs_erased;
  logic         fs_first;
  logic         fs_last;
  logic         fs_sof;
  logic         fs_status_valid;
  logic [11:0]  fs_status;
  logic         cw_status_valid;
  logic [11:0]  cw_status;
  logic [2:0]   cw_fixed_count;

  delay_line u_delay_line (
    .clk        (clk_core),
    .rst        (back_rst),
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

  out_stage u_out_stage (
    .clk             (clk_core),
    .rst             (back_rst),
    .cf_valid        (cf_valid),
    .cf_error        (cf_error),
    .cf_first        (cf_first),
    .cf_last         (cf_last),
    .cf_sof          (cf_sof),
    .cf_status_valid (cf_status_valid),
    .cf_status       (cf_status),
    .dl_rd_data      (dl_rd_data),
    .dl_rd_sel       (dl_rd_sel),
    .fs_valid        (fs_valid),
    .fs_data         (fs_data),
    .fs_fixed        (fs_fixed),
    .fs_erased       (fs_erased),
    .fs_first        (fs_first),
    .fs_last         (fs_last),
    .fs_sof          (fs_sof),
    .fs_status_valid (fs_status_valid),
    .fs_status       (fs_status),
    .cw_status_valid (cw_status_valid),
    .cw_status       (cw_status),
    .cw_fixed_count  (cw_fixed_count)
  );

  // Stimulus per edge: the value a unit register would take at that edge
  logic        in_rst [EDGES];
  logic        in_era_valid [EDGES];
  logic        in_era_first [EDGES];
  logic [31:0] in_era_data [EDGES];
  logic [3:0]  in_era_flags [EDGES];
  logic        in_era_drop [EDGES];
  logic        in_kes_done [EDGES];
  logic        in_kes_short [EDGES];
  logic        in_cf_valid [EDGES];
  logic [31:0] in_cf_error [EDGES];
  logic        in_cf_first [EDGES];
  logic        in_cf_last [EDGES];
  logic        in_cf_sof [EDGES];
  logic        in_cf_status_valid [EDGES];
  logic [11:0] in_cf_status [EDGES];

  // Expected outputs per edge
  logic [31:0] out_data [EDGES];
  logic [3:0]  out_fixed [EDGES];
  logic [3:0]  out_erased [EDGES];
  logic [2:0]  out_count [EDGES];
  logic [3:0]  out_flags [EDGES];
  logic [12:0] out_status [EDGES];

  int words_written = 0;
  int words_read = 0;
  int words_expected = 0;

  // One codeword with cycle 0 at edge start; nothing of it from edge cutoff on
  task automatic add_codeword(int start, bit short_codeword, bit sof, int cutoff);
    int words;
    int data_words;
    logic [31:0] data;
    logic [3:0] flags;
    logic [31:0] error;
    logic [3:0] fixed;
    logic [11:0] status;
    int edge_number;

    words = short_codeword ? 40 : 62;
    data_words = short_codeword ? 32 : 54;

    for (int w = 0; w < words; w++) begin
      data = random_word();
      flags = 4'(random_word());
      error = random_word() & random_word();
      if (w % 3 == 0) begin
        error = '0;
      end
      for (int b = 0; b < 4; b++) begin
        fixed[3 - b] = |error[31 - 8 * b -: 8];
      end

      edge_number = start + 4 + w;
      if (edge_number < cutoff) begin
        in_era_valid[edge_number] = 1'b1;
        in_era_first[edge_number] = (w == 0);
        in_era_data[edge_number] = data;
        in_era_flags[edge_number] = flags;
        words_written++;
      end

      edge_number = start + 101 + w;
      if (w < data_words && start + 98 < cutoff && edge_number <= cutoff + 1) begin
        words_read++;
      end
      if (w < data_words && edge_number < cutoff) begin
        in_cf_valid[edge_number] = 1'b1;
        in_cf_error[edge_number] = error;
        in_cf_first[edge_number] = (w == 0);
        in_cf_last[edge_number] = (w == data_words - 1);
        in_cf_sof[edge_number] = sof && (w == 0);
        out_data[edge_number + 1] = data ^ error;
        out_fixed[edge_number + 1] = fixed;
        out_erased[edge_number + 1] = flags;
        out_count[edge_number + 1] = 3'(fixed[0]) + 3'(fixed[1]) + 3'(fixed[2]) + 3'(fixed[3]);
        out_flags[edge_number + 1] = {1'b1, (w == 0), (w == data_words - 1), sof && (w == 0)};
        words_expected++;
      end
    end

    if (start + 98 < cutoff) begin
      in_kes_done[start + 98] = 1'b1;
      in_kes_short[start + 98] = short_codeword;
    end

    status = 12'(random_word());
    edge_number = start + 100 + words;
    if (edge_number < cutoff) begin
      in_cf_status_valid[edge_number] = 1'b1;
      in_cf_status[edge_number] = status;
      out_status[edge_number + 1] = {1'b1, status};
    end
  endtask

  // A codeword that delineation dropped after some words: it is never read,
  // and the next codeword takes its slot
  task automatic add_dropped(int start, int words);
    for (int w = 0; w < words; w++) begin
      in_era_valid[start + 4 + w] = 1'b1;
      in_era_first[start + 4 + w] = (w == 0);
      in_era_data[start + 4 + w] = random_word();
      in_era_flags[start + 4 + w] = 4'(random_word());
      words_written++;
    end
    in_era_drop[start + 4 + words] = 1'b1;
  endtask

  int reset_first;
  int reset_last;
  int restart;

  initial begin
    // Idle values carry noise where the valid is low
    for (int e = 0; e < EDGES; e++) begin
      in_rst[e] = (e < 4);
      in_era_valid[e] = 1'b0;
      in_era_first[e] = random_word() > 32'h8000_0000;
      in_era_data[e] = random_word();
      in_era_flags[e] = 4'(random_word());
      in_era_drop[e] = 1'b0;
      in_kes_done[e] = 1'b0;
      in_kes_short[e] = random_word() > 32'h8000_0000;
      in_cf_valid[e] = 1'b0;
      in_cf_error[e] = random_word();
      in_cf_first[e] = random_word() > 32'h8000_0000;
      in_cf_last[e] = random_word() > 32'h8000_0000;
      in_cf_sof[e] = random_word() > 32'h8000_0000;
      in_cf_status_valid[e] = 1'b0;
      in_cf_status[e] = 12'(random_word());
      out_data[e] = '0;
      out_fixed[e] = '0;
      out_erased[e] = '0;
      out_count[e] = '0;
      out_flags[e] = '0;
      out_status[e] = '0;
    end

    // Back-to-back codewords with a shortened one, then a gap
    add_codeword(10, 1'b0, 1'b1, EDGES);
    add_codeword(72, 1'b0, 1'b0, EDGES);
    add_codeword(134, 1'b1, 1'b0, EDGES);
    add_codeword(196, 1'b0, 1'b1, EDGES);
    add_codeword(258, 1'b0, 1'b0, EDGES);
    add_codeword(320, 1'b0, 1'b0, EDGES);
    add_codeword(450, 1'b1, 1'b0, EDGES);

    // Reset while codeword 512 is read and 574 is written
    reset_first = 640;
    reset_last = 643;
    add_codeword(512, 1'b0, 1'b0, reset_first);
    add_codeword(574, 1'b0, 1'b0, reset_first);
    for (int e = reset_first; e <= reset_last; e++) begin
      in_rst[e] = 1'b1;
    end

    // First word again in the first cycle after the reset ends
    restart = reset_last + 1 - 4;
    add_codeword(restart, 1'b0, 1'b1, EDGES);
    add_codeword(restart + 62, 1'b1, 1'b0, EDGES);
    add_codeword(restart + 124, 1'b0, 1'b0, EDGES);
    add_codeword(restart + 186, 1'b0, 1'b0, EDGES);
    add_codeword(restart + 248, 1'b0, 1'b1, EDGES);

    // Dropped codewords, each followed by one that starts 13 cycles after
    // the drop: early, in the shortened codeword's last word and in word 61
    add_dropped(950, 20);
    add_codeword(983, 1'b0, 1'b1, EDGES);
    add_dropped(1045, 39);
    add_codeword(1097, 1'b1, 1'b0, EDGES);
    add_dropped(1159, 61);
    add_codeword(1233, 1'b0, 1'b0, EDGES);

    for (int e = reset_first + 1; e <= reset_last + 1; e++) begin
      out_data[e] = '0;
      out_fixed[e] = '0;
      out_erased[e] = '0;
      out_count[e] = '0;
      out_flags[e] = '0;
      out_status[e] = '0;
    end
  end

  // Drive after each edge, check what was registered at it
  int edge_count = 0;
  int words_seen = 0;
  int last_edge = -100;
  int macro_accesses = 0;
  logic back_done = 1'b0;

  always @(negedge clk_core) begin
    if (edge_count >= 5 && edge_count < EDGES) begin
      if (fs_valid !== out_flags[edge_count][3]
          || fs_first !== out_flags[edge_count][2]
          || fs_last !== out_flags[edge_count][1]
          || fs_sof !== out_flags[edge_count][0]
          || fs_data !== out_data[edge_count]
          || fs_fixed !== out_fixed[edge_count]
          || fs_erased !== out_erased[edge_count]
          || cw_fixed_count !== out_count[edge_count]) begin
        fail($sformatf("edge %0d: word %b %h %h %h %0d, expected %b %h %h %h %0d", edge_count,
                       {fs_valid, fs_first, fs_last, fs_sof}, fs_data, fs_fixed, fs_erased, cw_fixed_count,
                       out_flags[edge_count], out_data[edge_count], out_fixed[edge_count],
                       out_erased[edge_count], out_count[edge_count]));
      end
      if ({fs_status_valid, fs_status} !== out_status[edge_count]
          || {cw_status_valid, cw_status} !== out_status[edge_count]) begin
        fail($sformatf("edge %0d: status %b %h, expected %h", edge_count,
                       fs_status_valid, fs_status, out_status[edge_count]));
      end
      if (fs_valid === 1'b1) begin
        words_seen++;
      end
      if (fs_last === 1'b1) begin
        last_edge = edge_count;
      end
      if (fs_status_valid === 1'b1 && edge_count - last_edge != 8) begin
        fail($sformatf("edge %0d: status %0d cycles after fs_last", edge_count, edge_count - last_edge));
      end
    end

    if (edge_count < EDGES) begin
      back_rst <= in_rst[edge_count];
      era_valid <= in_era_valid[edge_count];
      era_first <= in_era_first[edge_count];
      era_data <= in_era_data[edge_count];
      era_flags <= in_era_flags[edge_count];
      era_drop <= in_era_drop[edge_count];
      kes_done <= in_kes_done[edge_count];
      kes_short <= in_kes_short[edge_count];
      cf_valid <= in_cf_valid[edge_count];
      cf_error <= in_cf_error[edge_count];
      cf_first <= in_cf_first[edge_count];
      cf_last <= in_cf_last[edge_count];
      cf_sof <= in_cf_sof[edge_count];
      cf_status_valid <= in_cf_status_valid[edge_count];
      cf_status <= in_cf_status[edge_count];
    end else begin
      back_done <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  // Idle macros keep their chip enable low, and the spare bits are written 0
  always @(posedge clk_core) begin
    if (edge_count > 5) begin
      macro_accesses <= macro_accesses
                        + int'(u_delay_line.u_dl[0].lo.ce) + int'(u_delay_line.u_dl[0].hi.ce)
                        + int'(u_delay_line.u_dl[1].lo.ce) + int'(u_delay_line.u_dl[1].hi.ce)
                        + int'(u_delay_line.u_dl[2].lo.ce) + int'(u_delay_line.u_dl[2].hi.ce)
                        + int'(u_delay_line.u_dl[3].lo.ce) + int'(u_delay_line.u_dl[3].hi.ce);
      if ((u_delay_line.u_dl[0].lo.we || u_delay_line.u_dl[0].hi.we
           || u_delay_line.u_dl[1].lo.we || u_delay_line.u_dl[1].hi.we
           || u_delay_line.u_dl[2].lo.we || u_delay_line.u_dl[2].hi.we
           || u_delay_line.u_dl[3].lo.we || u_delay_line.u_dl[3].hi.we)
          && u_delay_line.wdata[45:36] !== '0) begin
        fail($sformatf("edge %0d: macro bits 45:36 written as %h", edge_count, u_delay_line.wdata[45:36]));
      end
    end
  end

  // Register ring

  logic        core_rst = 1'b1;
  logic        ring_rst = 1'b1;
  logic        ring_rst_c;
  logic        core_rst_r;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        event_status_valid = 1'b0;
  logic [11:0] event_status = '0;
  logic [2:0]  event_fixed_count = '0;
  logic        sync_loss = 1'b0;
  logic        sfc_mismatch = 1'b0;
  logic [1:0]  thr_erase;
  logic [3:0]  thr_enter;
  logic [3:0]  thr_miss;
  logic [5:0]  thr_uncorr;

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
    .cw_status_valid (event_status_valid),
    .cw_status       (event_status),
    .cw_fixed_count  (event_fixed_count),
    .sync_loss       (sync_loss),
    .sfc_mismatch    (sfc_mismatch),
    .thr_erase       (thr_erase),
    .thr_enter       (thr_enter),
    .thr_miss        (thr_miss),
    .thr_uncorr      (thr_uncorr)
  );

  logic [15:0] thresholds;

  assign thresholds = {thr_uncorr, thr_miss, thr_enter, thr_erase};

  // Reference counters: the 8-bit ones stop at 255, the others wrap
  logic [23:0] ref_codewords = '0;
  logic [15:0] ref_uncorrectable = '0;
  logic [23:0] ref_corrected = '0;
  logic [7:0]  ref_sync_losses = '0;
  logic [7:0]  ref_mismatches = '0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      ref_codewords <= '0;
      ref_uncorrectable <= '0;
      ref_corrected <= '0;
      ref_sync_losses <= '0;
      ref_mismatches <= '0;
    end else begin
      ref_codewords <= ref_codewords + 24'(event_status_valid);
      ref_uncorrectable <= ref_uncorrectable + 16'(event_status_valid && event_status[11]);
      ref_corrected <= ref_corrected + 24'(event_fixed_count);
      if (sync_loss && ref_sync_losses != 8'd255) begin
        ref_sync_losses <= ref_sync_losses + 8'd1;
      end
      if (sfc_mismatch && ref_mismatches != 8'd255) begin
        ref_mismatches <= ref_mismatches + 8'd1;
      end
    end
  end

  function automatic logic [79:0] ref_counters();
    return {ref_mismatches, ref_sync_losses, ref_corrected, ref_uncorrectable, ref_codewords};
  endfunction

  // Ring steps: sample ring_out, then drive the controls for the next edge
  logic ring_sample;

  task automatic ring_step(bit capture, bit shift, bit update, bit data);
    @(negedge clk_ring);
    ring_sample = ring_out;
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      ring_step(0, 0, 0, 0);
    end
  endtask

  // Shift the whole segment out while shifting new_word in
  task automatic ring_exchange(input logic [95:0] new_word, output logic [95:0] old_word);
    for (int i = 0; i < 96; i++) begin
      ring_step(0, 1, 0, new_word[i]);
      old_word[i] = ring_sample;
    end
    ring_step(0, 0, 0, 0);
  endtask

  // Capture, then shift from the very next edge
  task automatic ring_read(output logic [95:0] word);
    ring_step(1, 0, 0, 0);
    for (int i = 0; i < 96; i++) begin
      ring_step(0, 1, 0, 1'b0);
      word[i] = ring_sample;
    end
    ring_step(0, 0, 0, 0);
  endtask

  // Shift a threshold word in and update; the core has it 40 ns after the edge
  task automatic ring_write_thresholds(logic [15:0] value);
    logic [95:0] unused;
    ring_exchange({80'hA5A5_5A5A_F0F0_0F0F_3C3C, value}, unused);
    ring_step(0, 0, 1, 0);
    @(posedge clk_ring);
    #1;
    ring_update = 1'b0;
    #39999;
    check_thresholds($sformatf("update to %h", value), value);
  endtask

  task automatic check_segment(string label, logic [95:0] seen, logic [95:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: segment %h, expected %h", label, seen, expected));
    end
  endtask

  task automatic check_thresholds(string label, logic [15:0] expected);
    if (thresholds !== expected) begin
      fail($sformatf("%s: core thresholds %h, expected %h", label, thresholds, expected));
    end
  endtask

  // Core-side events, one codeword status every few cycles
  task automatic core_events(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      event_status_valid = (i % 3 == 0);
      event_status = 12'(random_word());
      event_fixed_count = 3'(random_word() % 5);
      sync_loss = (i % 7 == 3);
      sfc_mismatch = (i % 11 == 5);
    end
    @(negedge clk_core);
    event_status_valid = 1'b0;
    event_fixed_count = '0;
    sync_loss = 1'b0;
    sfc_mismatch = 1'b0;
  endtask

  task automatic reset_both();
    @(negedge clk_ring);
    ring_rst = 1'b1;
    @(negedge clk_core);
    core_rst = 1'b1;
    repeat (4) @(negedge clk_ring);
    ring_rst = 1'b0;
    repeat (4) @(negedge clk_core);
    core_rst = 1'b0;
    ring_idle(4);
  endtask

  // Core reset alone in mid-traffic, and a codeword status in every cycle
  // after it or none at all
  task automatic reset_core_alone(string label, logic [15:0] held, bit events_after);
    logic [95:0] word;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      core_rst = (i >= 12 && i < 16);
      event_status_valid = (i < 16 || events_after);
      event_status = 12'(random_word());
      event_fixed_count = event_status_valid ? 3'(random_word() % 5) : 3'd0;
      sync_loss = event_status_valid && (i % 2 == 0);
      sfc_mismatch = event_status_valid && (i % 3 == 0);
      if (i == 16) begin
        check_thresholds({label, ", in core reset"}, held);
      end
    end
    @(negedge clk_core);
    event_status_valid = 1'b0;
    event_fixed_count = '0;
    sync_loss = 1'b0;
    sfc_mismatch = 1'b0;
    if (ref_codewords != (events_after ? 24 : 0)) begin
      fail($sformatf("%s: %0d codewords counted after the core reset", label, ref_codewords));
    end
    #200000;
    ring_read(word);
    check_segment({label, ", capture after core reset"}, word, {ref_counters(), held});
    check_thresholds({label, ", after core reset"}, held);
  endtask

  // Ring reset alone with ring controls held high in it, and a capture in
  // each of the first two ring cycles after it. The counter request toggle is
  // brought to a given value first, and the core may count during the reset.
  task automatic reset_ring_alone(string label, bit request, bit events);
    logic [95:0] word;

    for (int i = 0; i < 4 && u_reg_ring.count_request !== request; i++) begin
      @(negedge clk_core);
      event_status_valid = 1'b1;
      @(negedge clk_core);
      event_status_valid = 1'b0;
      #100000;
    end
    if (u_reg_ring.count_request !== request || u_reg_ring.count_ack_core !== request) begin
      fail({label, ": counter handshake not idle at the wanted value"});
    end

    fork
      if (events) begin
        repeat (10) @(negedge clk_core);
        core_events(15);
      end
      begin
        @(negedge clk_ring);
        ring_rst = 1'b1;
        ring_capture = 1'b1;
        ring_update = 1'b1;
        ring_shift = 1'b1;
        ring_in = 1'b1;
        repeat (3) @(negedge clk_ring);
        if (ring_out !== THRESHOLD_DEFAULTS[0]) begin
          fail({label, ": ring_out not at its default in ring reset"});
        end
        ring_rst = 1'b0;
        ring_capture = 1'b1;
        ring_update = 1'b0;
        ring_shift = 1'b0;
        ring_in = 1'b0;
        ring_step(1, 0, 0, 0);
        for (int i = 0; i < 96; i++) begin
          ring_step(0, 1, 0, 1'b0);
          word[i] = ring_sample;
        end
        ring_step(0, 0, 0, 0);
      end
    join
    check_segment({label, ", captures after ring reset"}, word, {80'd0, THRESHOLD_DEFAULTS});
    check_thresholds({label, ", after ring reset"}, THRESHOLD_DEFAULTS);
    #200000;
    ring_read(word);
    check_segment({label, ", capture after refresh"}, word, {ref_counters(), THRESHOLD_DEFAULTS});
  endtask

  // Saturation of sync_losses (mismatch 0) or sfc_mismatches (mismatch 1).
  // Uncorrectable codeword statuses run alongside, so the codeword and
  // uncorrectable counts pass 255 and must keep counting.
  function automatic logic [7:0] ref_count(bit mismatch);
    return mismatch ? ref_mismatches : ref_sync_losses;
  endfunction

  function automatic logic [7:0] segment_count(logic [95:0] word, bit mismatch);
    return mismatch ? word[95:88] : word[87:80];
  endfunction

  task automatic drive_events(bit status, bit event_on, bit mismatch);
    event_status_valid = status;
    event_status = 12'h800;
    sync_loss = event_on && !mismatch;
    sfc_mismatch = event_on && mismatch;
  endtask

  task automatic check_count(string label, logic [95:0] word, bit mismatch, logic [7:0] expected);
    check_segment(label, word, {ref_counters(), THRESHOLD_DEFAULTS});
    if (segment_count(word, mismatch) !== expected) begin
      fail($sformatf("%s: count %0d, expected %0d", label, segment_count(word, mismatch), expected));
    end
  endtask

  task automatic saturate(string label, bit mismatch);
    logic [95:0] word;

    // Up to 254
    forever begin
      @(negedge clk_core);
      if (ref_count(mismatch) >= 8'd254) break;
      drive_events(1'b1, 1'b1, mismatch);
    end
    drive_events(1'b0, 1'b0, mismatch);
    #200000;
    ring_read(word);
    check_count({label, " at 254"}, word, mismatch, 8'd254);

    // Step to 255 in the cycle that takes a copy
    // That copy still holds 254. The event's own copy follows once the first
    // is acknowledged, and lands at most six ring cycles after the step, so
    // the capture waits 70 ns.
    @(negedge clk_core);
    drive_events(1'b1, 1'b0, mismatch);
    @(negedge clk_core);
    drive_events(1'b0, 1'b1, mismatch);
    if (u_reg_ring.count_take !== 1'b1) begin
      fail({label, ": no copy in the cycle of the step to 255"});
    end
    @(negedge clk_core);
    drive_events(1'b0, 1'b0, mismatch);
    #70000;
    ring_read(word);
    check_count({label, ", step to 255 with a copy"}, word, mismatch, 8'd255);

    // Event at 255 with a codeword, so that a new copy is taken
    @(negedge clk_core);
    drive_events(1'b1, 1'b1, mismatch);
    @(negedge clk_core);
    drive_events(1'b0, 1'b0, mismatch);
    #70000;
    ring_read(word);
    check_count({label, ", event at 255"}, word, mismatch, 8'd255);

    // Core reset at 255, events in it and in the first cycle after it
    @(negedge clk_core);
    core_rst = 1'b1;
    drive_events(1'b1, 1'b1, mismatch);
    repeat (4) @(negedge clk_core);
    core_rst = 1'b0;
    @(negedge clk_core);
    drive_events(1'b0, 1'b0, mismatch);
    #200000;
    ring_read(word);
    check_count({label, ", core reset at 255"}, word, mismatch, 8'd1);
  endtask

  // Count-through of codewords, uncorrectable and corrected_bytes
  // Every cycle carries an uncorrectable codeword status with four corrected
  // bytes, the most that the output stage reports in one cycle.
  typedef enum int {CODEWORDS, UNCORRECTABLE, CORRECTED_BYTES} wrap_counter_t;

  function automatic int counter_width(wrap_counter_t counter);
    return (counter == UNCORRECTABLE) ? 16 : 24;
  endfunction

  function automatic int counter_step(wrap_counter_t counter);
    return (counter == CORRECTED_BYTES) ? 4 : 1;
  endfunction

  function automatic longint model_count(wrap_counter_t counter);
    case (counter)
      CODEWORDS: return longint'(ref_codewords);
      UNCORRECTABLE: return longint'(ref_uncorrectable);
      default: return longint'(ref_corrected);
    endcase
  endfunction

  function automatic longint segment_field(logic [95:0] word, wrap_counter_t counter);
    case (counter)
      CODEWORDS: return longint'(word[39:16]);
      UNCORRECTABLE: return longint'(word[55:40]);
      default: return longint'(word[79:56]);
    endcase
  endfunction

  task automatic status_cycles(int cycles);
    @(negedge clk_core);
    event_status_valid = 1'b1;
    event_status = 12'h800;
    event_fixed_count = 3'd4;
    repeat (cycles) @(negedge clk_core);
    event_status_valid = 1'b0;
    event_fixed_count = 3'd0;
  endtask

  task automatic check_wrap(string label, wrap_counter_t counter, bit wrapped);
    logic [95:0] word;
    longint top;
    longint value;

    top = longint'(1) << counter_width(counter);
    #200000;
    ring_read(word);
    check_segment(label, word, {ref_counters(), THRESHOLD_DEFAULTS});
    value = segment_field(word, counter);
    $display("back_tb: %s: %0d", label, value);
    if (value != model_count(counter)
        || (!wrapped && value < top - 2 * counter_step(counter))
        || (wrapped && value >= 3 * counter_step(counter))) begin
      fail($sformatf("%s: count %0d, model %0d", label, value, model_count(counter)));
    end
  endtask

  // Stop one or two steps below the top, then step three times past it
  task automatic count_through(string name, wrap_counter_t counter);
    longint remaining;

    remaining = (longint'(1) << counter_width(counter)) - model_count(counter);
    status_cycles(int'((remaining - 1) / longint'(counter_step(counter))) - 1);
    check_wrap({name, " below its top"}, counter, 1'b0);
    status_cycles(3);
    check_wrap({name, " after its wrap"}, counter, 1'b1);
  endtask

  logic [95:0] segment_word;
  logic [95:0] pattern;
  logic ring_done = 1'b0;

  initial begin
    // Both domains out of reset
    repeat (6) @(negedge clk_ring);
    ring_rst = 1'b0;
    @(negedge clk_core);
    core_rst = 1'b0;
    ring_idle(3);
    check_thresholds("defaults", THRESHOLD_DEFAULTS);
    ring_read(segment_word);
    check_segment("defaults", segment_word, {80'd0, THRESHOLD_DEFAULTS});

    // Counters reach the ring copy
    core_events(200);
    #200000;
    ring_read(segment_word);
    check_segment("counters", segment_word, {ref_counters(), THRESHOLD_DEFAULTS});

    // The 8-bit counters stop at 255
    saturate("sync_losses", 1'b0);
    saturate("sfc_mismatches", 1'b1);

    // The wrapping counters pass their tops, the 16-bit one first
    count_through("uncorrectable", UNCORRECTABLE);
    count_through("corrected_bytes", CORRECTED_BYTES);
    count_through("codewords", CODEWORDS);

    // A copy falls due in the cycle of a byte-count carry
    event_fixed_count = 3'd1;
    forever begin
      @(negedge clk_core);
      if (u_reg_ring.corrected_low == 8'd252) break;
    end
    event_fixed_count = 3'd0;
    #200000;
    @(negedge clk_core);
    event_status_valid = 1'b1;
    event_status = 12'h000;
    event_fixed_count = 3'd4;
    @(negedge clk_core);
    event_status_valid = 1'b0;
    event_fixed_count = 3'd0;
    #200000;
    ring_read(segment_word);
    check_segment("copy with a byte-count carry", segment_word, {ref_counters(), THRESHOLD_DEFAULTS});

    // Update; read-only fields are ignored
    ring_write_thresholds(16'h5A6D);
    ring_read(segment_word);
    check_segment("after update", segment_word, {ref_counters(), 16'h5A6D});

    // Capture and shift at one edge: the capture wins
    ring_exchange({96{1'b1}}, segment_word);
    ring_step(1, 1, 0, 1'b1);
    ring_exchange('0, segment_word);
    check_segment("capture with shift", segment_word, {ref_counters(), 16'h5A6D});

    // Update and shift at one edge: the update takes the segment before the edge
    pattern = {random_word(), random_word(), random_word()};
    ring_exchange(pattern, segment_word);
    ring_step(0, 1, 1, 1'b1);
    ring_exchange('0, segment_word);
    check_segment("shift with update", segment_word, {1'b1, pattern[95:1]});
    check_thresholds("shift with update", pattern[15:0]);

    // Update and capture at one edge: the capture shows the updated thresholds
    pattern = {random_word(), random_word(), random_word()};
    ring_exchange(pattern, segment_word);
    ring_step(1, 0, 1, 1'b0);
    ring_exchange('0, segment_word);
    check_segment("capture with update", segment_word, {ref_counters(), pattern[15:0]});
    check_thresholds("capture with update", pattern[15:0]);

    // Core reset alone after one update and after two
    reset_both();
    check_thresholds("both resets", THRESHOLD_DEFAULTS);
    core_events(30);
    ring_write_thresholds(16'h1234);
    reset_core_alone("core reset after one update", 16'h1234, 1'b1);
    ring_write_thresholds(16'h4321);

    reset_both();
    ring_write_thresholds(16'h0F0F);
    ring_write_thresholds(16'hF0F1);
    reset_core_alone("core reset after two updates", 16'hF0F1, 1'b0);
    ring_write_thresholds(16'h2222);

    // Ring reset alone after one update and after two
    reset_both();
    core_events(30);
    ring_write_thresholds(16'h3333);
    reset_ring_alone("ring reset after one update", 1'b1, 1'b1);
    ring_write_thresholds(16'h4444);

    reset_both();
    ring_write_thresholds(16'h5555);
    ring_write_thresholds(16'h6666);
    reset_ring_alone("ring reset after two updates", 1'b0, 1'b0);
    ring_write_thresholds(16'h7777);

    ring_done = 1'b1;
  end

  // End of test

  initial begin
    wait (back_done && ring_done);
    if (words_seen != words_expected) begin
      fail($sformatf("%0d payload words out, expected %0d", words_seen, words_expected));
    end
    if (macro_accesses != words_written + words_read) begin
      fail($sformatf("%0d macro accesses, expected %0d", macro_accesses, words_written + words_read));
    end
    $display("back_tb: %0d payload words, %0d macro accesses, %0d errors",
             words_seen, macro_accesses, errors);
    if (errors == 0) begin
      $display("back_tb: PASS");
    end else begin
      $display("back_tb: FAIL");
      $fatal(1, "back_tb failed");
    end
    $finish;
  end

  initial begin
    repeat (250) #100000000;
    $fatal(1, "back_tb: time-out");
  end

endmodule
