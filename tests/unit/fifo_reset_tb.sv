// Input FIFO across word and core resets, over phases of the two clocks
module fifo_reset_tb;

  timeunit 1ns;
  timeprecision 1fs;

`ifdef DSFEC_GRADE_1010
  parameter real CORE_PERIOD = 0.98923;
`else
  parameter real CORE_PERIOD = 1.16909;
`endif

  localparam real WORD_PERIOD      = 1.286;
  parameter int   PHASES           = 48;
  localparam int  MAX_WORDS        = 1 << 21;
  localparam int  POWER_UP_CYCLES  = 48;
  localparam int  EVENT_CYCLE      = 130;
  localparam int  SHOWN_PER_TRIAL  = 3;
  localparam int  CORE_LENGTHS     = 6;
  localparam int  CORE_LENGTH [CORE_LENGTHS] = '{3, 4, 5, 6, 8, 20};
  localparam int  RELEASES         = 4;
  localparam real RELEASE_AFTER [RELEASES] = '{0.1, 0.01, CORE_PERIOD / 2, CORE_PERIOD - 0.01};
  localparam int  BOTH_LENGTHS     = 3;
  localparam int  BOTH_LENGTH [BOTH_LENGTHS] = '{3, 4, 5};
  localparam int  LEADS            = 7;
  localparam real CORE_LEAD [LEADS] = '{0.3, 0.75, 1.2, 1.65, 2.1, 2.55, 3.0};
  localparam real GAP [4]          = '{0.0, 10.0, 15.0, 20.0};
  localparam real WORD_LENGTH [2]  = '{4.0, 25.0};
  localparam int  FIRST_LENGTHS    = 4;
  localparam int  FIRST_LENGTH [FIRST_LENGTHS] = '{3, 4, 5, 6};
  localparam int  CLOSE_GAPS       = 11;
  localparam real CLOSE_GAP [CLOSE_GAPS] = '{1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0};
  localparam int  OVERLAP_CORE_LENGTHS = 6;
  localparam int  OVERLAP_CORE_LENGTH [OVERLAP_CORE_LENGTHS] = '{3, 4, 5, 6, 7, 8};
  localparam real OVERLAP_WORD_LENGTH [2] = '{5.0, 20.0};
  localparam int  OVERLAP_RISES    = 9;
  localparam real OVERLAP_RISE [OVERLAP_RISES] = '{-15.0, -12.5, -10.0, -7.5, -5.0, -2.5, 0.0, 2.5, 5.0};
  localparam int  LONG_LENGTHS     = 2;
  localparam int  LONG_LENGTH [LONG_LENGTHS] = '{20, 30};
  localparam int  LONG_STARTS      = 5;
  localparam real LONG_START [LONG_STARTS] = '{2.0, 6.0, 10.0, 14.0, 18.0};

  // Kinds of failure, for the summary of each case
  localparam int OLD_WORD   = 0;
  localparam int LEVEL      = 1;
  localparam int TWICE      = 2;
  localparam int DROPPED    = 3;
  localparam int FIRST_WORD = 4;
  localparam int OTHER      = 5;
  localparam int KINDS      = 6;
  localparam string KIND_NAME [KINDS] = '{"word from before the reset read", "level above the words kept",
                                          "word read twice", "words dropped", "wrong first word",
                                          "other"};

  string grade;
  string label;
  int    errors = 0;
  int    trial_errors = 0;
  bit    trial_kinds [KINDS];

  task automatic fail(int kind, string message);
    errors++;
    trial_errors++;
    trial_kinds[kind] = 1'b1;
    if (trial_errors <= SHOWN_PER_TRIAL) begin
      $error("%s: %s", label, message);
    end
  endtask

  // Clocks
  // Both stop between trials and start again with clk_core delayed by the
  // trial's phase, so every trial meets the reset at a known phase.
  logic clk_word   = 1'b0;
  logic clk_core   = 1'b0;
  logic clocks_on  = 1'b0;
  real  core_delay = 0.0;

  always @(posedge clocks_on) begin
    while (clocks_on) begin
      clk_word = 1'b1;
      #(WORD_PERIOD / 2);
      clk_word = 1'b0;
      #(WORD_PERIOD / 2);
    end
  end

  always @(posedge clocks_on) begin
    #(core_delay);
    while (clocks_on) begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  // Resets and in-reset flags of the top level
  logic rst_word_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic word_rst;
  logic core_rst;
  logic core_rst_w;
  logic word_rst_c;

  reset_sync u_word_reset (
    .clk       (clk_word),
    .rst_n_pin (rst_word_n),
    .rst       (word_rst)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .rst       (core_rst)
  );

  sync_cell u_core_rst_w (
    .clk (clk_word),
    .d   (core_rst),
    .q   (core_rst_w)
  );

  sync_cell u_word_rst_c (
    .clk (clk_core),
    .d   (word_rst),
    .q   (word_rst_c)
  );

  // FIFO
  logic        dsp_valid = 1'b0;
  logic [31:0] dsp_data  = '0;
  logic [7:0]  dsp_mark  = '0;
  logic        fifo_pop;
  logic [5:0]  fifo_level;
  logic [31:0] fifo_data;
  logic [7:0]  fifo_mark;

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

  // Words in sequence
  // dsp_data carries the word's sequence number, and the mark is made from
  // it, so a read shows which word it is and whether the entry is whole.
  logic traffic = 1'b0;
  int   word_edge = 0;
  int   sampled = 0;
  int   sample_edge [MAX_WORDS];
  real  sample_time [MAX_WORDS];

  function automatic logic [7:0] mark_of(logic [31:0] word);
    return word[7:0] ^ word[15:8] ^ 8'hA5;
  endfunction

  always @(negedge clk_word) begin
    dsp_valid <= traffic;
    dsp_data  <= sampled;
    dsp_mark  <= mark_of(sampled);
  end

  // Cuts of the resets
  // A word sampled at or before the last clk_word edge at which the write
  // side saw a core reset is never to be read after that reset. The word
  // reset's cut applies from the core's first view of that reset, since the
  // core may read older words until then.
  int core_cut_edge = 0;
  int core_cut_word = 0;
  int word_rst_edge = 0;
  int word_rst_word = 0;
  int word_cut_edge = 0;
  int word_cut_word = 0;

  always @(posedge clk_word) begin
    word_edge++;
    if (dsp_valid) begin
      if (sampled >= MAX_WORDS) begin
        $fatal(1, "fifo_reset_tb: more than %0d words", MAX_WORDS);
      end
      sample_edge[sampled] = word_edge;
      sample_time[sampled] = $realtime;
      sampled++;
    end
    if (core_rst_w !== 1'b0) begin
      core_cut_edge = word_edge;
      core_cut_word = sampled;
    end
    if (word_rst !== 1'b0) begin
      word_rst_edge = word_edge;
      word_rst_word = sampled;
    end
  end

  // Reader, as HUNT reads
  int last_read = -1;
  int stretch_first = -1;
  int reads = 0;
  bit new_stretch = 1'b0;

  assign fifo_pop = (fifo_level != 6'd0) && !core_rst && !word_rst_c;

  function automatic int max3(int a, int b, int c);
    int m;
    m = (a > b) ? a : b;
    return (m > c) ? m : c;
  endfunction

  task automatic take();
    int word;
    int cut;

    if ($isunknown({fifo_data, fifo_mark})) begin
      fail(OTHER, $sformatf("an unknown word was read at %0.3f ns", $realtime));
      return;
    end
    word = fifo_data;
    cut  = (core_cut_edge > word_cut_edge) ? core_cut_edge : word_cut_edge;

    if (fifo_mark !== mark_of(fifo_data)) begin
      fail(OTHER, $sformatf("word %0d was read at %0.3f ns with mark %h, written with %h", word, $realtime,
                            fifo_mark, mark_of(fifo_data)));
    end
    if (word < 0 || word >= sampled) begin
      fail(OTHER, $sformatf("word %0d, never sampled, was read at %0.3f ns", word, $realtime));
      return;
    end
    // Such a word is left out of the order checks that follow
    if (sample_edge[word] <= cut) begin
      fail(OLD_WORD, $sformatf("word %0d from before the reset was read at %0.3f ns: sampled at clk_word edge %0d (%0.3f ns), and the write side was in reset up to edge %0d",
                               word, $realtime, sample_edge[word], sample_time[word], cut));
      return;
    end

    if (new_stretch) begin
      if (word <= last_read) begin
        fail(TWICE, $sformatf("word %0d was read twice, again at %0.3f ns", word, $realtime));
      end
      stretch_first = word;
      new_stretch = 1'b0;
    end else if (word <= last_read) begin
      fail(TWICE, $sformatf("word %0d was read twice, again at %0.3f ns after word %0d", word, $realtime,
                            last_read));
    end else if (word == last_read + 2) begin
      fail(DROPPED, $sformatf("word %0d was dropped, word %0d read after it at %0.3f ns", last_read + 1, word,
                              $realtime));
    end else if (word != last_read + 1) begin
      fail(DROPPED, $sformatf("words %0d to %0d were dropped, word %0d read after them at %0.3f ns",
                              last_read + 1, word - 1, word, $realtime));
    end
    last_read = word;
    reads++;
  endtask

  always @(posedge clk_core) begin
    int kept_unread;

    if (word_rst_c !== 1'b0) begin
      word_cut_edge = word_rst_edge;
      word_cut_word = word_rst_word;
    end
    if (core_rst !== 1'b0 || word_rst_c !== 1'b0) begin
      new_stretch = 1'b1;
    end

    // The level counts written words only, and no word from before a reset
    if (core_rst === 1'b0 && word_rst_c === 1'b0) begin
      kept_unread = sampled - max3(core_cut_word, word_cut_word, last_read + 1);
      if ($isunknown(fifo_level)) begin
        fail(OTHER, $sformatf("level unknown at %0.3f ns", $realtime));
      end else if (int'(fifo_level) > kept_unread) begin
        fail(LEVEL, $sformatf("level %0d at %0.3f ns with %0d words kept and not yet read", fifo_level,
                              $realtime, kept_unread));
      end
    end

    if (fifo_pop === 1'b1) begin
      take();
    end
  end

  // Trials

  // Power-up with both resets low for 48 core cycles, then traffic from a
  // lead that moves the pointers from trial to trial. The trial's event
  // comes 100 ps after core edge EVENT_CYCLE, at the same cycle in every
  // phase.
  task automatic power_up(int phase, int lead, string name);
    clocks_on = 1'b0;
    traffic = 1'b0;
    #5;
    label = {"power-up before ", name};
    trial_errors = 0;
    foreach (trial_kinds[kind]) begin
      trial_kinds[kind] = 1'b0;
    end
    rst_word_n = 1'b0;
    rst_core_n = 1'b0;
    core_delay = (phase + 0.5) * WORD_PERIOD / PHASES;
    clocks_on = 1'b1;
    repeat (POWER_UP_CYCLES) @(posedge clk_core);
    #0.1;
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (lead) @(posedge clk_core);
    traffic = 1'b1;
    repeat (EVENT_CYCLE - POWER_UP_CYCLES - lead) @(posedge clk_core);
    #0.1;
    label = name;
    stretch_first = -1;
  endtask

  // End of traffic; every word sampled since the stretch began is read
  task automatic drain();
    traffic = 1'b0;
    repeat (30) @(posedge clk_core);
    #0.1;
    if (last_read == sampled - 2) begin
      fail(DROPPED, $sformatf("word %0d was never read", sampled - 1));
    end else if (last_read != sampled - 1) begin
      fail(DROPPED, $sformatf("words %0d to %0d were never read", last_read + 1, sampled - 1));
    end
    if (fifo_level !== 6'd0) begin
      fail(LEVEL, $sformatf("level %0d after the traffic has drained", fifo_level));
    end
  endtask

  // Case 1: a core reset alone with a word sampled at every clk_word edge.
  // The pin falls 100 ps after a clk_core edge and rises at one of several
  // points of a later cycle, which moves edge 1 of the figure.
  int first_kept_min [CORE_LENGTHS];
  int first_kept_max [CORE_LENGTHS];
  int released_kept_min [CORE_LENGTHS];
  int released_kept_max [CORE_LENGTHS];

  task automatic core_reset_case(int phase, int length_index, int release_index);
    int cycles;
    int release_edge;
    int core_release_edge;
    int first_edge;

    cycles = CORE_LENGTH[length_index];
    power_up(phase, 5 + (7 * phase + 3 * release_index + length_index) % 31,
             $sformatf("case 1, core reset of %0d cycles, released %0.3f ns after a clk_core edge, phase %0d", cycles,
                       RELEASE_AFTER[release_index], phase));

    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(RELEASE_AFTER[release_index]);
    rst_core_n = 1'b1;
    release_edge = word_edge;
    @(negedge core_rst);
    #0.001;
    core_release_edge = word_edge;

    repeat (50) @(posedge clk_core);
    if (stretch_first < 0) begin
      fail(FIRST_WORD, "no word was read after the reset");
    end else begin
      first_edge = sample_edge[stretch_first] - release_edge;
      first_kept_min[length_index] = (first_edge < first_kept_min[length_index]) ? first_edge : first_kept_min[length_index];
      first_kept_max[length_index] = (first_edge > first_kept_max[length_index]) ? first_edge : first_kept_max[length_index];
      first_edge = sample_edge[stretch_first] - core_release_edge;
      released_kept_min[length_index] = (first_edge < released_kept_min[length_index]) ? first_edge :
                                        released_kept_min[length_index];
      released_kept_max[length_index] = (first_edge > released_kept_max[length_index]) ? first_edge :
                                        released_kept_max[length_index];
    end
    drain();
  endtask

  // Case 2: a short core reset that begins just before a 25 ns word reset
  // ends, and new words some time after both resets end. At a gap of 0 the
  // words go on throughout.
  real first_after_both_min = 1000.0;
  real first_after_both_max = -1000.0;

  task automatic both_resets_case(int phase, int length_index, int lead_index, int gap_index);
    int  cycles;
    int  first_new;
    real both_end;
    real first_after;

    cycles = BOTH_LENGTH[length_index];
    power_up(phase, 5 + (11 * phase + 3 * lead_index + length_index) % 31,
             $sformatf("case 2, core reset of %0d cycles from %0.2f ns before the word reset ends, gap %0.0f ns, phase %0d",
                       cycles, CORE_LEAD[lead_index], GAP[gap_index], phase));

    fork
      begin
        rst_word_n = 1'b0;
        #25;
        rst_word_n = 1'b1;
      end
      begin
        #(25 - CORE_LEAD[lead_index]);
        rst_core_n = 1'b0;
        #(cycles * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
    join
    wait (word_rst === 1'b0 && core_rst === 1'b0);
    both_end = $realtime;

    if (GAP[gap_index] > 0.0) begin
      traffic = 1'b0;
      #(GAP[gap_index]);
      first_new = sampled;
      traffic = 1'b1;
    end
    #40;
    if (stretch_first < 0) begin
      fail(FIRST_WORD, "no word was read after the resets");
    end else if (GAP[gap_index] > 0.0 && stretch_first != first_new) begin
      fail(FIRST_WORD, $sformatf("word %0d, the first after the resets, sampled at %0.3f ns, %0.3f ns after both resets ended, was dropped; the first word read was %0d",
                                 first_new, sample_time[first_new], sample_time[first_new] - both_end, stretch_first));
    end else if (GAP[gap_index] == 0.0) begin
      first_after = sample_time[stretch_first] - both_end;
      first_after_both_min = (first_after < first_after_both_min) ? first_after : first_after_both_min;
      first_after_both_max = (first_after > first_after_both_max) ? first_after : first_after_both_max;
    end
    drain();
  endtask

  // The word reset alone keeps the word sampled at the third clk_word edge
  // after rst_word_n rises
  task automatic word_reset_case(int phase, int length_index);
    int release_edge;

    power_up(phase, 5 + (5 * phase + length_index) % 31,
             $sformatf("word reset of %0.1f ns, phase %0d", WORD_LENGTH[length_index], phase));
    rst_word_n = 1'b0;
    #(WORD_LENGTH[length_index]);
    rst_word_n = 1'b1;
    release_edge = word_edge;

    repeat (40) @(posedge clk_core);
    if (stretch_first < 0) begin
      fail(FIRST_WORD, "no word was read after the reset");
    end else if (sample_edge[stretch_first] - release_edge != 3) begin
      fail(FIRST_WORD, $sformatf("the first word read after the reset was sampled at clk_word edge %0d after rst_word_n rose, expected 3",
                                 sample_edge[stretch_first] - release_edge));
    end
    drain();
  endtask

  // Case 3: two core resets close together, the second of three cycles
  // falling CLOSE_GAP core cycles after the first rises. With a word reset,
  // that reset falls midway between the two core resets and lasts 4 ns. The
  // first word kept after the second reset is counted from the second
  // release.
  int close_kept_min [2];
  int close_kept_max [2];

  task automatic close_resets_case(int phase, int length_index, int gap_index, bit with_word_reset);
    int  cycles;
    int  core_release_edge;
    int  first_edge;
    int  later_release_edge;

    cycles = FIRST_LENGTH[length_index];
    power_up(phase, 5 + (13 * phase + 3 * gap_index + length_index) % 31,
             $sformatf("case 3, core resets of %0d and 3 cycles, the second falling %0.1f cycles after the first rises%s, phase %0d",
                       cycles, CLOSE_GAP[gap_index], with_word_reset ? ", a word reset between them" : "", phase));

    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
    fork
      begin
        #(CLOSE_GAP[gap_index] * CORE_PERIOD);
        rst_core_n = 1'b0;
        #(3 * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
      begin
        if (with_word_reset) begin
          #(CLOSE_GAP[gap_index] * CORE_PERIOD / 2);
          rst_word_n = 1'b0;
          #4.0;
          rst_word_n = 1'b1;
        end
      end
    join
    @(negedge core_rst);
    #0.001;
    core_release_edge = word_edge;
    later_release_edge = word_edge;
    if (with_word_reset) begin
      wait (word_rst === 1'b0);
      #0.001;
      later_release_edge = word_edge;
    end

    repeat (50) @(posedge clk_core);
    if (stretch_first < 0) begin
      fail(FIRST_WORD, "no word was read after the resets");
    end else begin
      first_edge = sample_edge[stretch_first] - (with_word_reset ? later_release_edge : core_release_edge);
      close_kept_min[with_word_reset] = (first_edge < close_kept_min[with_word_reset]) ? first_edge :
                                        close_kept_min[with_word_reset];
      close_kept_max[with_word_reset] = (first_edge > close_kept_max[with_word_reset]) ? first_edge :
                                        close_kept_max[with_word_reset];
      // The interface gives edges 4 to 6 after a three-cycle reset's release
      if (!with_word_reset && (first_edge < 4 || first_edge > 6)) begin
        fail(FIRST_WORD, $sformatf("the first word kept after the second reset was sampled at clk_word edge %0d after its release, expected 4 to 6",
                                   first_edge));
      end
    end
    drain();
  endtask

  // Case 4: a core reset and a word reset that overlap or come close. The
  // first word kept is counted from the later of the two releases.
  int overlap_kept_min = 1000;
  int overlap_kept_max = -1000;

  task automatic overlap_measure(real word_start, real word_length, real core_start, int cycles);
    int core_release_edge;
    int word_release_edge;
    int first_edge;

    fork
      begin
        #(word_start);
        rst_word_n = 1'b0;
        #(word_length);
        rst_word_n = 1'b1;
        @(negedge word_rst);
        #0.001;
        word_release_edge = word_edge;
      end
      begin
        #(core_start);
        rst_core_n = 1'b0;
        #(cycles * CORE_PERIOD);
        rst_core_n = 1'b1;
        @(negedge core_rst);
        #0.001;
        core_release_edge = word_edge;
      end
    join

    repeat (50) @(posedge clk_core);
    if (stretch_first < 0) begin
      fail(FIRST_WORD, "no word was read after the resets");
    end else begin
      first_edge = sample_edge[stretch_first] -
                   ((core_release_edge > word_release_edge) ? core_release_edge : word_release_edge);
      overlap_kept_min = (first_edge < overlap_kept_min) ? first_edge : overlap_kept_min;
      overlap_kept_max = (first_edge > overlap_kept_max) ? first_edge : overlap_kept_max;
    end
    drain();
  endtask

  // Core pin rising OVERLAP_RISE ns after the word pin
  task automatic overlap_case(int phase, int word_index, int length_index, int rise_index);
    real word_start;
    real core_start;

    power_up(phase, 5 + (17 * phase + 5 * rise_index + length_index + word_index) % 31,
             $sformatf("case 4, word reset of %0.0f ns, core reset of %0d cycles rising %0.1f ns after it, phase %0d",
                       OVERLAP_WORD_LENGTH[word_index], OVERLAP_CORE_LENGTH[length_index], OVERLAP_RISE[rise_index],
                       phase));
    word_start = 20.0;
    core_start = word_start + OVERLAP_WORD_LENGTH[word_index] + OVERLAP_RISE[rise_index] -
                 OVERLAP_CORE_LENGTH[length_index] * CORE_PERIOD;
    overlap_measure(word_start, OVERLAP_WORD_LENGTH[word_index], core_start, OVERLAP_CORE_LENGTH[length_index]);
  endtask

  // Long core reset with a word reset starting LONG_START ns after it
  task automatic long_overlap_case(int phase, int word_index, int length_index, int start_index);
    power_up(phase, 5 + (19 * phase + 3 * start_index + length_index + word_index) % 31,
             $sformatf("case 4, core reset of %0d cycles, word reset of %0.0f ns from %0.1f ns after it falls, phase %0d",
                       LONG_LENGTH[length_index], OVERLAP_WORD_LENGTH[word_index], LONG_START[start_index], phase));
    overlap_measure(LONG_START[start_index], OVERLAP_WORD_LENGTH[word_index], 0.0, LONG_LENGTH[length_index]);
  endtask

  // Trials and phases that failed, by case
  string failed;
  int    failed_count;
  int    trial_count;
  int    last_failed_phase;
  int    kind_count [KINDS];

  task automatic note_trial(int phase);
    trial_count++;
    if (trial_errors != 0) begin
      failed_count++;
      if (phase != last_failed_phase) begin
        failed = {failed, $sformatf(" %0d", phase)};
      end
      last_failed_phase = phase;
      foreach (trial_kinds[kind]) begin
        kind_count[kind] += int'(trial_kinds[kind]);
      end
    end
  endtask

  task automatic report(string name);
    string kinds;

    if (failed_count == 0) begin
      $display("fifo_reset_tb: %s: pass in all %0d trials", name, trial_count);
    end else begin
      kinds = "";
      foreach (kind_count[kind]) begin
        if (kind_count[kind] != 0) begin
          if (kinds != "") begin
            kinds = {kinds, ", "};
          end
          kinds = {kinds, $sformatf("%s in %0d", KIND_NAME[kind], kind_count[kind])};
        end
      end
      $display("fifo_reset_tb: %s: failed in %0d of %0d trials, at phases%s (%s)", name, failed_count,
               trial_count, failed, kinds);
    end
    failed = "";
    failed_count = 0;
    trial_count = 0;
    last_failed_phase = -1;
    foreach (kind_count[kind]) begin
      kind_count[kind] = 0;
    end
  endtask

  string figure;

  initial begin
    grade = (CORE_PERIOD < 1.1) ? "1010.88 MHz" : "855.36 MHz";
    $display("fifo_reset_tb: clk_core %0.5f ns (%s), clk_word %0.3f ns, %0d phases", CORE_PERIOD, grade,
             WORD_PERIOD, PHASES);
    failed = "";
    failed_count = 0;
    trial_count = 0;
    last_failed_phase = -1;
    foreach (kind_count[kind]) begin
      kind_count[kind] = 0;
    end

    for (int length = 0; length < CORE_LENGTHS; length++) begin
      first_kept_min[length] = 1000;
      first_kept_max[length] = -1;
      released_kept_min[length] = 1000;
      released_kept_max[length] = -1;
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int release_index = 0; release_index < RELEASES; release_index++) begin
          core_reset_case(phase, length, release_index);
          note_trial(phase);
        end
      end
      report($sformatf("case 1, core reset of %0d cycles", CORE_LENGTH[length]));
    end

    for (int length = 0; length < BOTH_LENGTHS; length++) begin
      for (int lead = 0; lead < LEADS; lead++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          both_resets_case(phase, length, lead, (phase + lead) % 4);
          note_trial(phase);
        end
        report($sformatf("case 2, core reset of %0d cycles from %0.2f ns before the word reset ends",
                         BOTH_LENGTH[length], CORE_LEAD[lead]));
      end
    end

    for (int length = 0; length < 2; length++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        word_reset_case(phase, length);
        note_trial(phase);
      end
      report($sformatf("word reset of %0.1f ns", WORD_LENGTH[length]));
    end

    for (int with_word = 0; with_word < 2; with_word++) begin
      close_kept_min[with_word] = 1000;
      close_kept_max[with_word] = -1;
      for (int length = 0; length < FIRST_LENGTHS; length++) begin
        for (int gap = 0; gap < CLOSE_GAPS; gap++) begin
          for (int phase = 0; phase < PHASES; phase++) begin
            close_resets_case(phase, length, gap, with_word[0]);
            note_trial(phase);
          end
        end
        report($sformatf("case 3, core resets of %0d and 3 cycles%s", FIRST_LENGTH[length],
                         with_word ? ", a word reset between them" : ""));
      end
    end

    for (int word = 0; word < 2; word++) begin
      for (int length = 0; length < OVERLAP_CORE_LENGTHS; length++) begin
        for (int rise = 0; rise < OVERLAP_RISES; rise++) begin
          for (int phase = 0; phase < PHASES; phase += 2) begin
            overlap_case(phase, word, length, rise);
            note_trial(phase);
          end
        end
      end
      for (int length = 0; length < LONG_LENGTHS; length++) begin
        for (int start = 0; start < LONG_STARTS; start++) begin
          for (int phase = 0; phase < PHASES; phase += 2) begin
            long_overlap_case(phase, word, length, start);
            note_trial(phase);
          end
        end
      end
      report($sformatf("case 4, word reset of %0.0f ns with core resets", OVERLAP_WORD_LENGTH[word]));
    end
    clocks_on = 1'b0;

    // First kept word after a core reset alone, edge 1 being the first
    // clk_word edge after rst_core_n rises
    figure = "";
    for (int length = 0; length < CORE_LENGTHS; length++) begin
      if (figure != "") begin
        figure = {figure, ", "};
      end
      figure = {figure, $sformatf("%0d cycles edge %0d to %0d", CORE_LENGTH[length], first_kept_min[length],
                                  first_kept_max[length])};
    end
    $display("FIGURE %s: first word kept after a core reset is sampled at clk_word edge (1 = first after rst_core_n rises), earliest to latest over %0d phases and %0d release points: %s",
             grade, PHASES, RELEASES, figure);
    figure = "";
    for (int length = 0; length < CORE_LENGTHS; length++) begin
      if (figure != "") begin
        figure = {figure, ", "};
      end
      figure = {figure, $sformatf("%0d cycles edge %0d to %0d", CORE_LENGTH[length], released_kept_min[length],
                                  released_kept_max[length])};
    end
    $display("FIGURE %s: first word kept after a core reset is sampled at clk_word edge (1 = first after the core's reset synchronizer releases), earliest to latest over %0d phases and %0d release points: %s",
             grade, PHASES, RELEASES, figure);

    $display("FIGURE %s: first word kept after two close core resets, the second of 3 cycles, is sampled at clk_word edge %0d to %0d after the second release",
             grade, close_kept_min[0], close_kept_max[0]);
    $display("FIGURE %s: with a word reset between the two, at clk_word edge %0d to %0d after the later release",
             grade, close_kept_min[1], close_kept_max[1]);
    $display("FIGURE %s: first word kept after a core reset and a word reset that overlap or come close is sampled at clk_word edge %0d to %0d after the later release",
             grade, overlap_kept_min, overlap_kept_max);
    $display("fifo_reset_tb: case 2 without a gap: first word kept sampled %0.3f to %0.3f ns after both resets ended",
             first_after_both_min, first_after_both_max);
    $display("fifo_reset_tb: %0d words sampled, %0d read, %0d errors", sampled, reads, errors);
    if (errors == 0) begin
      $display("fifo_reset_tb: PASS");
    end else begin
      $display("fifo_reset_tb: FAIL");
      $fatal(1, "fifo_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "fifo_reset_tb: time-out");
  end

endmodule
