// Unit testbench of the decoder core: syndromes, solver, Chien search and Forney
`timescale 1ns / 1ps

module decoder_tb;

  localparam int MAX_CODEWORDS = 128;
  localparam int MAX_BYTES = 248;
  localparam int MAX_CYCLES = 10000;
  localparam int FIRST_START = 10;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stand-in descrambler outputs
  logic [1:0]  thr_erase = '0;
  logic        dsc_valid = 1'b0;
  logic [31:0] dsc_data = '0;
  logic [7:0]  dsc_mark = '0;
  logic        dsc_first = 1'b0;
  logic        dsc_last = 1'b0;
  logic        dsc_short = 1'b0;
  logic        dsc_sof = 1'b0;
  logic        dsc_abort = 1'b0;

  logic         era_valid;
  logic         era_first;
  logic [31:0]  era_data;
  logic [3:0]   era_flags;
  logic         era_drop;
  logic         syn_done;
  logic [255:0] syn_value;
  logic [127:0] syn_era_x;
  logic [4:0]   syn_era_count;
  logic         syn_era_over;
  logic         syn_short;
  logic         syn_sof;
  logic         syn_abort;

  logic         kes_done;
  logic [199:0] kes_lambda;
  logic [191:0] kes_omega;
  logic [5:0]   kes_degree;
  logic         kes_fail;
  logic [4:0]   kes_era_count;
  logic         kes_era_over;
  logic         kes_short;
  logic         kes_sof;

  logic         cf_valid;
  logic [31:0]  cf_error;
  logic         cf_first;
  logic         cf_last;
  logic         cf_sof;
  logic         cf_status_valid;
  logic [11:0]  cf_status;

  syndrome u_syndrome (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .thr_erase    (thr_erase),
    .dsc_valid    (dsc_valid),
    .dsc_data     (dsc_data),
    .dsc_mark     (dsc_mark),
    .dsc_first    (dsc_first),
    .dsc_last     (dsc_last),
    .dsc_short    (dsc_short),
    .dsc_sof      (dsc_sof),
    .dsc_abort    (dsc_abort),
    .era_valid    (era_valid),
    .era_first    (era_first),
    .era_data     (era_data),
    .era_flags    (era_flags),
    .era_drop     (era_drop),
    .syn_done     (syn_done),
    .syn_value    (syn_value),
    .syn_era_x    (syn_era_x),
    .syn_era_count(syn_era_count),
    .syn_era_over (syn_era_over),
    .syn_short    (syn_short),
    .syn_sof      (syn_sof),
    .syn_abort    (syn_abort)
  );

  kes u_kes (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .syn_done     (syn_done),
    .syn_value    (syn_value),
    .syn_era_x    (syn_era_x),
    .syn_era_count(syn_era_count),
    .syn_era_over (syn_era_over),
    .syn_short    (syn_short),
    .syn_sof      (syn_sof),
    .syn_abort    (syn_abort),
    .kes_done     (kes_done),
    .kes_lambda   (kes_lambda),
    .kes_omega    (kes_omega),
    .kes_degree   (kes_degree),
    .kes_fail     (kes_fail),
    .kes_era_count(kes_era_count),
    .kes_era_over (kes_era_over),
    .kes_short    (kes_short),
    .kes_sof      (kes_sof)
  );

  chien_forney u_chien_forney (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .kes_done       (kes_done),
    .kes_lambda     (kes_lambda),
    .kes_omega      (kes_omega),
    .kes_degree     (kes_degree),
    .kes_fail       (kes_fail),
    .kes_era_count  (kes_era_count),
    .kes_era_over   (kes_era_over),
    .kes_short      (kes_short),
    .kes_sof        (kes_sof),
    .cf_valid       (cf_valid),
    .cf_error       (cf_error),
    .cf_first       (cf_first),
    .cf_last        (cf_last),
    .cf_sof         (cf_sof),
    .cf_status_valid(cf_status_valid),
    .cf_status      (cf_status)
  );

  // Reference field arithmetic, by logarithms
  int gf_exp [510];
  int gf_log [256];
  int generator [33];

  function automatic int tb_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int tb_pow(int e);
    return gf_exp[((e % 255) + 255) % 255];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value >= 256) begin
        value = value ^ 'h11d;
      end
    end
    gf_log[0] = 0;

    // g(x) = (x + 1)(x + alpha)...(x + alpha^31), highest term first
    generator[0] = 1;
    for (int i = 1; i <= 32; i++) begin
      generator[i] = 0;
    end
    for (int j = 0; j < 32; j++) begin
      for (int i = j + 1; i >= 1; i--) begin
        generator[i] = generator[i] ^ tb_mul(generator[i - 1], tb_pow(j));
      end
    end
  endtask

  // Stimulus random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // Codewords under test
  int cw_count;
  int cw_n [MAX_CODEWORDS];
  int cw_start [MAX_CODEWORDS];
  int cw_threshold [MAX_CODEWORDS];
  int cw_errors [MAX_CODEWORDS];
  int cw_erasures [MAX_CODEWORDS];
  bit cw_over [MAX_CODEWORDS];
  bit cw_abort [MAX_CODEWORDS];
  bit cw_sof [MAX_CODEWORDS];
  bit cw_correctable [MAX_CODEWORDS];
  bit cw_flagged [MAX_CODEWORDS];
  bit cw_seen_status [MAX_CODEWORDS];
  bit cw_far_root [MAX_CODEWORDS];
  bit cw_dropped [MAX_CODEWORDS];
  int cw_words [MAX_CODEWORDS];
  int cw_tx [MAX_CODEWORDS][MAX_BYTES];
  int cw_rx [MAX_CODEWORDS][MAX_BYTES];
  int cw_mark [MAX_CODEWORDS][MAX_BYTES];
  bit cw_erased [MAX_CODEWORDS][MAX_BYTES];
  int cw_x [MAX_CODEWORDS][16];

  // Which codeword each cycle belongs to at each interface, -1 for none
  int in_owner [MAX_CYCLES];
  int era_owner [MAX_CYCLES];
  int syn_owner [MAX_CYCLES];
  int kes_owner [MAX_CYCLES];
  int out_owner [MAX_CYCLES];
  int status_owner [MAX_CYCLES];
  int drop_owner [MAX_CYCLES];

  // Planned cases; each is built by one call site below, which keeps the
  // compiled bench small
  int plan_errors [MAX_CODEWORDS];
  int plan_candidates [MAX_CODEWORDS];
  bit plan_corrupt [MAX_CODEWORDS];

  task automatic plan(int n, int errors, int candidates, bit corrupt_extra, int threshold, bit abort,
                      int gap);
    int k;
    k = cw_count;
    cw_count++;
    cw_n[k] = n;
    cw_threshold[k] = threshold;
    cw_abort[k] = abort;
    cw_far_root[k] = 1'b0;
    cw_dropped[k] = 1'b0;
    cw_words[k] = n / 4;
    if (k == 0) begin
      cw_start[k] = FIRST_START;
    end else if (cw_dropped[k - 1]) begin
      cw_start[k] = cw_start[k - 1] + cw_words[k - 1] + 1 + gap;
    end else begin
      cw_start[k] = cw_start[k - 1] + 62 + gap;
    end
    plan_errors[k] = errors;
    plan_candidates[k] = candidates;
    plan_corrupt[k] = corrupt_extra;
  endtask

  // A codeword whose words stop after the given number, as delineation drops
  // it; the next one follows after a single idle cycle
  task automatic plan_drop(int n, int words, int candidates, int threshold);
    plan(n, 0, candidates, 0, threshold, 0, 0);
    cw_dropped[cw_count - 1] = 1'b1;
    cw_words[cw_count - 1] = words;
  endtask

  task automatic plan_far_root(int gap);
    plan(160, 17, 0, 0, 0, 0, gap);
    cw_far_root[cw_count - 1] = 1'b1;
  endtask

  // Systematic encoder with random data
  task automatic encode(int k);
    int parity [32];
    int feedback;
    for (int i = 0; i < 32; i++) begin
      parity[i] = 0;
    end
    for (int i = 0; i < cw_n[k] - 32; i++) begin
      cw_tx[k][i] = random_below(256);
      feedback = cw_tx[k][i] ^ parity[0];
      for (int p = 0; p < 31; p++) begin
        parity[p] = parity[p + 1] ^ tb_mul(feedback, generator[p + 1]);
      end
      parity[31] = tb_mul(feedback, generator[32]);
    end
    for (int i = 0; i < 32; i++) begin
      cw_tx[k][cw_n[k] - 32 + i] = parity[i];
    end
  endtask

  // A codeword with its errors and erasure candidates. The first 16 candidates
  // in arrival order are erasures, later ones count as errors when corrupted.
  task automatic build_case(int k);
    int n;
    int threshold;
    int candidates;
    int order [MAX_BYTES];
    int swap_index;
    int swap_value;
    int taken;
    int extra_errors;
    bit is_candidate [MAX_BYTES];
    bit is_error [MAX_BYTES];

    n = cw_n[k];
    threshold = cw_threshold[k];
    candidates = plan_candidates[k];
    cw_sof[k] = random_below(4) == 0;
    encode(k);

    // Positions: candidates first, then errors
    for (int i = 0; i < n; i++) begin
      order[i] = i;
      is_candidate[i] = 1'b0;
      is_error[i] = 1'b0;
    end
    for (int i = 0; i < candidates + plan_errors[k]; i++) begin
      swap_index = i + random_below(n - i);
      swap_value = order[i];
      order[i] = order[swap_index];
      order[swap_index] = swap_value;
    end
    for (int i = 0; i < candidates; i++) begin
      is_candidate[order[i]] = 1'b1;
    end
    for (int i = candidates; i < candidates + plan_errors[k]; i++) begin
      is_error[order[i]] = 1'b1;
    end

    taken = 0;
    extra_errors = 0;
    for (int i = 0; i < n; i++) begin
      cw_rx[k][i] = cw_tx[k][i];
      cw_erased[k][i] = 1'b0;
      if (threshold == 0) begin
        cw_mark[k][i] = random_below(4);
      end else if (is_candidate[i]) begin
        cw_mark[k][i] = random_below(threshold);
      end else begin
        cw_mark[k][i] = threshold + random_below(4 - threshold);
      end
      if (is_candidate[i] && taken < 16) begin
        cw_erased[k][i] = 1'b1;
        cw_x[k][taken] = tb_pow(n - 1 - i);
        cw_rx[k][i] = random_below(256);
        taken++;
      end else if (is_candidate[i] && plan_corrupt[k]) begin
        cw_rx[k][i] = cw_tx[k][i] ^ (1 + random_below(255));
        extra_errors++;
      end else if (is_error[i]) begin
        cw_rx[k][i] = cw_tx[k][i] ^ (1 + random_below(255));
      end
    end

    cw_errors[k] = plan_errors[k] + extra_errors;
    cw_erasures[k] = taken;
    cw_over[k] = candidates > 16;
    cw_correctable[k] = !cw_abort[k] && 2 * cw_errors[k] + cw_erasures[k] <= 32;
    schedule_case(k);
  endtask

  // Interface cycles relative to the codeword's cycle 0
  task automatic schedule_case(int k);
    cw_flagged[k] = 1'b0;
    cw_seen_status[k] = 1'b0;
    for (int w = 0; w < cw_words[k]; w++) begin
      in_owner[cw_start[k] + 3 + w] = k;
      era_owner[cw_start[k] + 5 + w] = k;
    end
    if (cw_dropped[k]) begin
      drop_owner[cw_start[k] + 5 + cw_words[k]] = k;
      return;
    end
    syn_owner[cw_start[k] + 66] = k;
    kes_owner[cw_start[k] + 99] = k;
    for (int w = 0; w < (cw_n[k] - 32) / 4; w++) begin
      out_owner[cw_start[k] + 102 + w] = k;
    end
    status_owner[cw_start[k] + 101 + cw_n[k] / 4] = k;
  endtask

  // Seventeen errors in a shortened codeword that lie 16 symbols from a word of
  // the full-length code, one of those symbols outside the shortened range. The
  // solver finds a locator of degree 16 whose 16th root is never searched.
  task automatic build_far_root_case(int k);
    localparam int N = 160;
    int order [N];
    int exponent [32];
    int outside;
    int row [32][33];
    int value [32];
    int pivot;
    int scale;
    int factor;
    int swap_value;
    int swap_index;
    bit regular;

    cw_sof[k] = 1'b0;

    // Values v_m at 32 inside exponents with sum v_m alpha^(e_m j) = alpha^(outside j)
    do begin
      for (int i = 0; i < N; i++) begin
        order[i] = i;
      end
      for (int m = 0; m < 32; m++) begin
        swap_index = m + random_below(N - m);
        swap_value = order[m];
        order[m] = order[swap_index];
        order[swap_index] = swap_value;
        exponent[m] = order[m];
      end
      outside = N + random_below(248 - N);
      for (int j = 0; j < 32; j++) begin
        for (int m = 0; m < 32; m++) begin
          row[j][m] = tb_pow(exponent[m] * j);
        end
        row[j][32] = tb_pow(outside * j);
      end
      regular = 1'b1;
      for (int column = 0; column < 32 && regular; column++) begin
        pivot = -1;
        for (int j = column; j < 32; j++) begin
          if (pivot < 0 && row[j][column] != 0) begin
            pivot = j;
          end
        end
        if (pivot < 0) begin
          regular = 1'b0;
        end else begin
          for (int m = 0; m <= 32; m++) begin
            swap_value = row[column][m];
            row[column][m] = row[pivot][m];
            row[pivot][m] = swap_value;
          end
          scale = gf_exp[255 - gf_log[row[column][column]]];
          for (int m = 0; m <= 32; m++) begin
            row[column][m] = tb_mul(scale, row[column][m]);
          end
          for (int j = 0; j < 32; j++) begin
            factor = row[j][column];
            if (j != column && factor != 0) begin
              for (int m = 0; m <= 32; m++) begin
                row[j][m] = row[j][m] ^ tb_mul(factor, row[column][m]);
              end
            end
          end
        end
      end
      for (int m = 0; m < 32; m++) begin
        value[m] = regular ? row[m][32] : 0;
        if (value[m] == 0) begin
          regular = 1'b0;
        end
      end
    end while (!regular);

    encode(k);
    for (int i = 0; i < N; i++) begin
      cw_rx[k][i] = cw_tx[k][i];
      cw_mark[k][i] = random_below(4);
      cw_erased[k][i] = 1'b0;
    end
    for (int m = 0; m < 17; m++) begin
      cw_rx[k][N - 1 - exponent[m]] = cw_tx[k][N - 1 - exponent[m]] ^ value[m];
    end

    cw_errors[k] = 17;
    cw_erasures[k] = 0;
    cw_over[k] = 1'b0;
    cw_correctable[k] = 1'b0;
    schedule_case(k);
  endtask

  function automatic int pick_length();
    return (random_below(3) == 0) ? 160 : 248;
  endfunction

  function automatic int pick_gap();
    return (random_below(4) == 0) ? 1 + random_below(40) : 0;
  endfunction

  int last_cycle;

  initial begin
    int seed;
    int errors;
    int erasures;
    int length;
    int threshold;
    int gap;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    end
    build_field();
    for (int c = 0; c < MAX_CYCLES; c++) begin
      in_owner[c] = -1;
      era_owner[c] = -1;
      syn_owner[c] = -1;
      kes_owner[c] = -1;
      out_owner[c] = -1;
      status_owner[c] = -1;
      drop_owner[c] = -1;
    end
    cw_count = 0;

    // Clean codewords of both lengths, back to back
    plan(248, 0, 0, 0, 2, 0, 0);
    plan(160, 0, 0, 0, 2, 0, 0);
    plan(248, 1, 1, 0, 1, 0, 0);

    // The boundary 2e + f = 32, and 31 for odd f
    for (int f = 0; f <= 16; f++) begin
      plan(248, (32 - f) / 2, f, 0, (f == 0) ? 0 : 1 + f % 3, 0, 0);
      gap = pick_gap();
      plan(160, (32 - f) / 2, f, 0, (f == 0) ? 1 : 3, 0, gap);
    end
    plan(248, 8, 16, 0, 3, 0, 0);
    plan(160, 15, 2, 0, 2, 0, 0);

    // Just beyond the boundary
    plan(248, 17, 0, 0, 0, 0, 0);
    plan(160, 9, 16, 0, 3, 0, 0);
    plan(248, 16, 2, 0, 2, 0, 0);
    plan(248, 13, 7, 0, 1, 0, 0);
    plan(160, 12, 10, 0, 3, 0, 0);
    plan(248, 30, 5, 0, 2, 0, 0);

    // More than 16 candidates
    plan(248, 8, 20, 0, 3, 0, 0);
    plan(160, 4, 20, 1, 2, 0, 0);
    plan(248, 2, 24, 1, 3, 0, 0);

    // A root outside the shortened codeword's positions
    plan_far_root(0);
    plan(248, 2, 3, 0, 1, 0, 0);
    gap = pick_gap();
    plan_far_root(gap);

    // Erasures off with poor marks, and a dropped burst
    plan(248, 16, 0, 0, 0, 0, 0);
    plan(248, 3, 2, 0, 2, 1, 0);
    plan(160, 0, 0, 0, 2, 1, 0);

    // Codewords dropped in their burst: at word 61, where the gap falls in
    // the handover cycle, early with erasure candidates, at the shortened
    // codeword's last word, and at word 1 with nothing after it for longer
    // than a slot
    plan(248, 2, 3, 0, 1, 0, 0);
    plan_drop(248, 61, 16, 3);
    plan(248, 3, 4, 0, 2, 0, 0);
    plan_drop(248, 5, 16, 3);
    plan(160, 2, 6, 0, 3, 0, 0);
    plan_drop(160, 39, 8, 2);
    plan(248, 8, 16, 0, 3, 0, 0);
    plan_drop(248, 1, 0, 0);
    plan(248, 4, 2, 0, 1, 0, 80);

    // Random patterns, most of them correctable
    for (int r = 0; r < 30; r++) begin
      erasures = random_below(17);
      if (random_below(4) == 0) begin
        errors = (33 - erasures + 1) / 2 + random_below(4);
      end else begin
        errors = random_below((32 - erasures) / 2 + 1);
      end
      length = pick_length();
      threshold = (erasures == 0) ? random_below(2) : 1 + random_below(3);
      gap = pick_gap();
      plan(length, errors, erasures, 0, threshold, 0, gap);
    end

    last_cycle = cw_start[cw_count - 1] + 120 + 62;
    if (last_cycle >= MAX_CYCLES) begin
      $fatal(1, "decoder_tb: schedule of %0d cycles exceeds MAX_CYCLES", last_cycle);
    end

    for (int k = 0; k < cw_count; k++) begin
      if (cw_far_root[k]) begin
        build_far_root_case(k);
      end else begin
        build_case(k);
      end
    end
  end

  // Cycle count; at the edge that ends cycle c the bench sees what was registered at edge c - 1
  int cycle = 0;
  int failures = 0;
  int checked_words = 0;
  int checked_status = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
  end

  // Stand-in for the descrambler: word w of a codeword is registered at edge 3 + w
  always @(posedge clk) begin
    int k;
    int w;
    int i;
    int high_half;
    k = in_owner[cycle];
    thr_erase <= 2'(random_below(4));
    if (k >= 0) begin
      w = cycle - cw_start[k] - 3;
      dsc_valid <= 1'b1;
      dsc_first <= w == 0;
      dsc_last <= w == cw_n[k] / 4 - 1;
      dsc_abort <= cw_abort[k] && w == cw_n[k] / 4 - 1;
      dsc_short <= cw_n[k] == 160;
      dsc_sof <= cw_sof[k] && w == 0;
      for (int b = 0; b < 4; b++) begin
        i = 4 * w + b;
        dsc_data[31 - 8 * b -: 8] <= 8'(cw_rx[k][i]);
        dsc_mark[2 * b +: 2] <= 2'(cw_mark[k][i]);
      end
      if (w == 0) begin
        thr_erase <= 2'(cw_threshold[k]);
      end
    end else begin
      dsc_valid <= 1'b0;
      dsc_first <= 1'b0;
      dsc_last <= 1'b0;
      dsc_abort <= 1'b0;
      dsc_short <= 1'(random_below(2));
      dsc_sof <= 1'b0;
      high_half = random_below(65536);
      dsc_data <= 32'(high_half * 65536 + random_below(65536));
      dsc_mark <= 8'(random_below(256));
    end
  end

  task automatic fail(string what, int k, int w);
    failures++;
    if (failures <= 20) begin
      $display("decoder_tb: cycle %0d codeword %0d word %0d: %s", cycle, k, w, what);
    end
  endtask

  function automatic int expected_syndrome(int k, int j);
    int value;
    value = 0;
    for (int i = 0; i < cw_n[k]; i++) begin
      value = tb_mul(value, tb_pow(j)) ^ cw_rx[k][i];
    end
    return value;
  endfunction

  // Erasure marks towards the delay line, edge 4 + w
  always @(posedge clk) begin
    int k;
    int w;
    int i;
    if (!rst) begin
      k = era_owner[cycle];
      if (k >= 0) begin
        w = cycle - cw_start[k] - 5;
        if (era_valid !== 1'b1 || era_first !== (w == 0)) begin
          fail("era_valid or era_first", k, w);
        end
        for (int b = 0; b < 4; b++) begin
          i = 4 * w + b;
          if (era_data[31 - 8 * b -: 8] !== 8'(cw_rx[k][i]) || era_flags[3 - b] !== cw_erased[k][i]) begin
            fail("era_data or era_flags", k, w);
          end
        end
      end else if (era_valid !== 1'b0) begin
        fail("era_valid outside a codeword", k, -1);
      end
      if (era_drop !== (drop_owner[cycle] >= 0)) begin
        fail($sformatf("era_drop %b", era_drop), drop_owner[cycle], -1);
      end
    end
  end

  // Syndrome handover, edge 65
  always @(posedge clk) begin
    int k;
    if (!rst) begin
      k = syn_owner[cycle];
      if (k >= 0) begin
        if (syn_done !== 1'b1) begin
          fail("syn_done missing", k, -1);
        end
        for (int j = 0; j < 32; j++) begin
          if (syn_value[8 * j +: 8] !== 8'(expected_syndrome(k, j))) begin
            fail($sformatf("syndrome %0d", j), k, -1);
          end
        end
        for (int m = 0; m < cw_erasures[k]; m++) begin
          if (syn_era_x[8 * m +: 8] !== 8'(cw_x[k][m])) begin
            fail($sformatf("erasure locator %0d", m), k, -1);
          end
        end
        if (syn_era_count !== 5'(cw_erasures[k]) || syn_era_over !== cw_over[k]
            || syn_short !== (cw_n[k] == 160) || syn_sof !== cw_sof[k] || syn_abort !== cw_abort[k]) begin
          fail("syndrome unit flags", k, -1);
        end
      end else if (syn_done !== 1'b0) begin
        fail("syn_done outside the handover", k, -1);
      end
    end
  end

  // Solver results, edge 98
  always @(posedge clk) begin
    int k;
    if (!rst) begin
      k = kes_owner[cycle];
      if (k >= 0) begin
        if (kes_done !== 1'b1) begin
          fail("kes_done missing", k, -1);
        end
        cw_flagged[k] = kes_fail;
        if (cw_correctable[k] && (kes_fail !== 1'b0
                                  || kes_degree !== 6'(cw_errors[k] + cw_erasures[k]))) begin
          fail($sformatf("solver degree %0d fail %0d", kes_degree, kes_fail), k, -1);
        end
        if (cw_far_root[k] && (kes_fail !== 1'b0 || kes_degree !== 6'd16)) begin
          fail($sformatf("far-root case gave degree %0d fail %0d", kes_degree, kes_fail), k, -1);
        end
        if (cw_abort[k] && kes_fail !== 1'b1) begin
          fail("kes_fail missing on a dropped burst", k, -1);
        end
        if (kes_era_count !== 5'(cw_erasures[k]) || kes_era_over !== cw_over[k]
            || kes_short !== (cw_n[k] == 160) || kes_sof !== cw_sof[k]) begin
          fail("solver flags", k, -1);
        end
      end else if (kes_done !== 1'b0) begin
        fail("kes_done outside its cycle", k, -1);
      end
    end
  end

  // Error values from edge 101 and status at edge 100 + n/4
  always @(posedge clk) begin
    int k;
    int w;
    int i;
    logic [11:0] expected_status;
    if (!rst) begin
      k = out_owner[cycle];
      if (k >= 0) begin
        w = cycle - cw_start[k] - 102;
        if (cf_valid !== 1'b1 || cf_first !== (w == 0) || cf_last !== (w == (cw_n[k] - 32) / 4 - 1)
            || cf_sof !== (w == 0 && cw_sof[k])) begin
          fail("cf_valid, cf_first, cf_last or cf_sof", k, w);
        end
        for (int b = 0; b < 4; b++) begin
          i = 4 * w + b;
          if (cw_correctable[k] && (cf_error[31 - 8 * b -: 8] ^ 8'(cw_rx[k][i])) !== 8'(cw_tx[k][i])) begin
            fail($sformatf("byte %0d not corrected", i), k, w);
          end
          if (cw_flagged[k] && cf_error[31 - 8 * b -: 8] !== 8'h00) begin
            fail($sformatf("byte %0d changed in a flagged codeword", i), k, w);
          end
        end
        checked_words++;
      end else if (cf_valid !== 1'b0 || cf_first !== 1'b0 || cf_last !== 1'b0 || cf_sof !== 1'b0) begin
        fail("cf_valid outside the data words", k, -1);
      end

      k = status_owner[cycle];
      if (k >= 0) begin
        expected_status[11] = !cw_correctable[k];
        expected_status[10] = cw_over[k];
        expected_status[9:5] = cw_correctable[k] ? 5'(cw_errors[k]) : 5'd0;
        expected_status[4:0] = 5'(cw_erasures[k]);
        if (cf_status_valid !== 1'b1 || cf_status !== expected_status) begin
          fail($sformatf("status %03h, expected %03h", cf_status, expected_status), k, -1);
        end
        cw_seen_status[k] = 1'b1;
        checked_status++;
      end else if (cf_status_valid !== 1'b0 || cf_status !== 12'h000) begin
        fail("cf_status_valid outside its cycle", k, -1);
      end
    end
  end

  // End of run
  always @(posedge clk) begin
    if (cycle == last_cycle && last_cycle > 0) begin
      for (int k = 0; k < cw_count; k++) begin
        if (!cw_seen_status[k] && !cw_dropped[k]) begin
          fail("no status", k, -1);
        end
      end
      $display("decoder_tb: %0d codewords, %0d words and %0d status words checked, %0d failures",
               cw_count, checked_words, checked_status, failures);
      if (failures != 0) begin
        $fatal(1, "decoder_tb: FAIL");
      end
      $display("decoder_tb: PASS");
      $finish;
    end
  end

endmodule
