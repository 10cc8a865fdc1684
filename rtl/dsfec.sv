// Downstream FEC block: input FIFO, delineation, descrambler, RS(248,216) decoder
module dsfec #(
  parameter int PSYNC_LANES = 32
) (
  input  logic        clk_word,
  input  logic        rst_word_n,
  input  logic        dsp_valid,
  input  logic [31:0] dsp_data,
  input  logic [7:0]  dsp_mark,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        fs_valid,
  output logic [31:0] fs_data,
  output logic [3:0]  fs_fixed,
  output logic [3:0]  fs_erased,
  output logic        fs_first,
  output logic        fs_last,
  output logic        fs_sof,
  output logic        fs_status_valid,
  output logic [11:0] fs_status,
  output logic        fs_sync,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Speed grade. At 1010.88 MHz the core runs 1.3 cycles a word instead of
  // 1.1, so a burst waits for more words and the sync rules take a
  // codeword's status 4 cycles later.
`ifdef DSFEC_GRADE_1010
  localparam int START_LEVEL  = 18;
  localparam int STATUS_DELAY = 4;
`else
  localparam int START_LEVEL  = 9;
  localparam int STATUS_DELAY = 0;
`endif

  // Resets and in-reset flags
  logic word_rst;
  logic core_rst;
  logic ring_rst;
  logic core_rst_w;
  logic word_rst_c;
  logic ring_rst_c;
  logic core_rst_r;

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

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n_pin (rst_ring_n),
    .rst       (ring_rst)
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

  // Input FIFO
  logic        fifo_pop;
  logic [5:0]  fifo_level;
  logic [31:0] fifo_data;
  logic [7:0]  fifo_mark;

  in_fifo u_in_fifo (
    .clk_word   (clk_word),
    .scan_en    (scan_en),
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

  // Frame delineation
  logic [1:0]  thr_erase;
  logic [3:0]  thr_enter;
  logic [3:0]  thr_miss;
  logic [5:0]  thr_uncorr;
  logic        cw_status_valid;
  logic [11:0] cw_status;
  logic [2:0]  cw_fixed_count;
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

  frame_sync #(
    .PSYNC_LANES  (PSYNC_LANES),
    .START_LEVEL  (START_LEVEL),
    .STATUS_DELAY (STATUS_DELAY)
  ) u_frame_sync (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .word_rst_c      (word_rst_c),
    .fifo_level      (fifo_level),
    .fifo_data       (fifo_data),
    .fifo_mark       (fifo_mark),
    .fifo_pop        (fifo_pop),
    .thr_enter       (thr_enter),
    .thr_miss        (thr_miss),
    .thr_uncorr      (thr_uncorr),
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

  assign fs_sync = in_sync;

  // Descrambler
  logic        dsc_valid;
  logic [31:0] dsc_data;
  logic [7:0]  dsc_mark;
  logic        dsc_first;
  logic        dsc_last;
  logic        dsc_short;
  logic        dsc_sof;
  logic        dsc_abort;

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

  // Syndromes and erasures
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

  syndrome u_syndrome (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .thr_erase     (thr_erase),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data),
    .dsc_mark      (dsc_mark),
    .dsc_first     (dsc_first),
    .dsc_last      (dsc_last),
    .dsc_short     (dsc_short),
    .dsc_sof       (dsc_sof),
    .dsc_abort     (dsc_abort),
    .era_valid     (era_valid),
    .era_first     (era_first),
    .era_data      (era_data),
    .era_flags     (era_flags),
    .era_drop      (era_drop),
    .syn_done      (syn_done),
    .syn_value     (syn_value),
    .syn_era_x     (syn_era_x),
    .syn_era_count (syn_era_count),
    .syn_era_over  (syn_era_over),
    .syn_short     (syn_short),
    .syn_sof       (syn_sof),
    .syn_abort     (syn_abort)
  );

  // Key-equation solver
  logic         kes_done;
  logic [199:0] kes_lambda;
  logic [191:0] kes_omega;
  logic [5:0]   kes_degree;
  logic         kes_fail;
  logic [4:0]   kes_era_count;
  logic         kes_era_over;
  logic         kes_short;
  logic         kes_sof;

  kes u_kes (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .syn_done      (syn_done),
    .syn_value     (syn_value),
    .syn_era_x     (syn_era_x),
    .syn_era_count (syn_era_count),
    .syn_era_over  (syn_era_over),
    .syn_short     (syn_short),
    .syn_sof       (syn_sof),
    .syn_abort     (syn_abort),
    .kes_done      (kes_done),
    .kes_lambda    (kes_lambda),
    .kes_omega     (kes_omega),
    .kes_degree    (kes_degree),
    .kes_fail      (kes_fail),
    .kes_era_count (kes_era_count),
    .kes_era_over  (kes_era_over),
    .kes_short     (kes_short),
    .kes_sof       (kes_sof)
  );

  // Chien search and Forney
  logic        cf_valid;
  logic [31:0] cf_error;
  logic        cf_first;
  logic        cf_last;
  logic        cf_sof;
  logic        cf_status_valid;
  logic [11:0] cf_status;

  chien_forney u_chien_forney (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .kes_done        (kes_done),
    .kes_lambda      (kes_lambda),
    .kes_omega       (kes_omega),
    .kes_degree      (kes_degree),
    .kes_fail        (kes_fail),
    .kes_era_count   (kes_era_count),
    .kes_era_over    (kes_era_over),
    .kes_short       (kes_short),
    .kes_sof         (kes_sof),
    .cf_valid        (cf_valid),
    .cf_error        (cf_error),
    .cf_first        (cf_first),
    .cf_last         (cf_last),
    .cf_sof          (cf_sof),
    .cf_status_valid (cf_status_valid),
    .cf_status       (cf_status)
  );

  // Delay line
  logic [287:0] dl_rd_data;
  logic [2:0]   dl_rd_sel;

  delay_line u_delay_line (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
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

  // Output stage
  out_stage u_out_stage (
    .clk             (clk_core),
    .rst             (core_rst),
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

  // Register ring
  reg_ring u_reg_ring (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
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

endmodule
