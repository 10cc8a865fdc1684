// Syndrome unit. The 32 syndromes are accumulated by Horner's rule over four
// bytes a clock while the words pass on to the delay line. Bytes whose mark is
// below the erasure threshold are candidates, and the first 16 of a codeword
// become erasures whose locators are appended to a list. The results are handed
// to the solver 62 clocks after the first word for both codeword lengths.
module syndrome (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   thr_erase,
  input  logic         dsc_valid,
  input  logic [31:0]  dsc_data,
  input  logic [7:0]   dsc_mark,
  input  logic         dsc_first,
  input  logic         dsc_last,
  input  logic         dsc_short,
  input  logic         dsc_sof,
  input  logic         dsc_abort,
  output logic         era_valid,
  output logic         era_first,
  output logic [31:0]  era_data,
  output logic [3:0]   era_flags,
  output logic         era_drop,
  output logic         syn_done,
  output logic [255:0] syn_value,
  output logic [127:0] syn_era_x,
  output logic [4:0]   syn_era_count,
  output logic         syn_era_over,
  output logic         syn_short,
  output logic         syn_sof,
  output logic         syn_abort
);
  import gf_pkg::*;

  localparam int PARITY = 32;
  localparam int ERASURES = 16;
  localparam int SLOT_CYCLES = 62;

  // Codeword words and handover
  logic       start;
  logic       accept;
  logic       in_codeword;
  logic       scheduled;
  logic [5:0] schedule;
  logic       dropped;
  logic       handover;

  // The words of a codeword come on consecutive cycles, so a gap before the
  // last word means that delineation dropped it. A codeword dropped at its
  // word 61 shows the gap in the handover cycle, which it must not take.
  assign start = dsc_valid && dsc_first;
  assign accept = dsc_valid && (dsc_first || in_codeword);
  assign dropped = in_codeword && !dsc_valid;
  assign handover = scheduled && schedule == 6'(SLOT_CYCLES - 1) && !dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_codeword <= 1'b0;
      scheduled <= 1'b0;
      schedule <= '0;
      syn_done <= 1'b0;
      syn_abort <= 1'b0;
      era_valid <= 1'b0;
      era_first <= 1'b0;
      era_drop <= 1'b0;
    end else begin
      era_valid <= accept;
      era_first <= start;
      era_drop <= dropped;
      syn_done <= handover;

      if (start) begin
        in_codeword <= !dsc_last;
      end else if (accept && dsc_last) begin
        in_codeword <= 1'b0;
      end else if (handover || dropped) begin
        in_codeword <= 1'b0;
      end

      if (start) begin
        scheduled <= 1'b1;
        schedule <= 6'd1;
      end else if (scheduled) begin
        schedule <= schedule + 6'd1;
        if (handover || dropped) begin
          scheduled <= 1'b0;
        end
      end

      // An abort anywhere in the codeword holds until the next one starts
      if (start) begin
        syn_abort <= dsc_abort;
      end else if (scheduled && dsc_abort) begin
        syn_abort <= 1'b1;
      end
    end
  end

  // Accumulator clock, on for the words of a codeword
  logic word_clk;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Horner step over four bytes
  logic [7:0] syndrome_value [PARITY];

  for (genvar j = 0; j < PARITY; j++) begin : g_syndrome
    localparam logic [7:0] STEP1 = gf_pow_alpha(j);
    localparam logic [7:0] STEP2 = gf_pow_alpha(2 * j);
    localparam logic [7:0] STEP3 = gf_pow_alpha(3 * j);
    localparam logic [7:0] STEP4 = gf_pow_alpha(4 * j);
    logic [7:0] carried;
    logic [7:0] next_value;

    assign carried = dsc_first ? 8'h00 : gf_mul_const(syndrome_value[j], STEP4);
    assign next_value = carried
                      ^ gf_mul_const(dsc_data[31:24], STEP3)
                      ^ gf_mul_const(dsc_data[23:16], STEP2)
                      ^ gf_mul_const(dsc_data[15:8], STEP1)
                      ^ dsc_data[7:0];

    always_ff @(posedge word_clk) begin
      syndrome_value[j] <= next_value;
    end

    assign syn_value[8 * j +: 8] = syndrome_value[j];
  end

  // Byte locators, X = alpha^(n-1-i)
  localparam logic [7:0] FIRST_LOCATOR_LONG = gf_pow_alpha(247);
  localparam logic [7:0] FIRST_LOCATOR_SHORT = gf_pow_alpha(159);
  localparam logic [7:0] WORD_STEP = gf_pow_alpha(251);

  logic [7:0] next_locator;
  logic [7:0] word_locator;
  logic [7:0] byte_locator [4];

  assign word_locator = !dsc_first ? next_locator
                      : (dsc_short ? FIRST_LOCATOR_SHORT : FIRST_LOCATOR_LONG);

  for (genvar b = 0; b < 4; b++) begin : g_locator
    localparam logic [7:0] BYTE_STEP = gf_pow_alpha(255 - b);
    assign byte_locator[b] = gf_mul_const(word_locator, BYTE_STEP);
  end

  // Erasure candidates in arrival order
  logic [1:0]  threshold;
  logic [16:0] free_slot;
  logic [4:0]  era_count;
  logic        era_over;
  logic [7:0]  era_x [ERASURES];

  logic [3:0]  candidate;
  logic [3:0]  used;
  logic [3:0]  overflow;
  logic [16:0] slot [5];
  logic [2:0]  candidate_count;
  logic [5:0]  count_sum;

  assign slot[0] = free_slot;

  // Both thresholds are compared first, so dsc_first only picks the result.
  // Slot 16 means the list is full and stays set.
  for (genvar b = 0; b < 4; b++) begin : g_candidate
    logic below_new;
    logic below_held;

    assign below_new = dsc_mark[2 * b +: 2] < thr_erase;
    assign below_held = dsc_mark[2 * b +: 2] < threshold;
    assign candidate[b] = dsc_first ? below_new : below_held;
    assign used[b] = candidate[b] && !slot[b][16];
    assign overflow[b] = candidate[b] && slot[b][16];
    assign slot[b + 1] = candidate[b] ? {slot[b][16] | slot[b][15], slot[b][14:0], 1'b0} : slot[b];
  end

  // The list restarts when a codeword ends, which keeps dsc_first out of the slot chain
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slot <= 17'd1;
    end else if (accept && !dsc_last) begin
      free_slot <= slot[4];
    end else if (accept || handover || dropped) begin
      free_slot <= 17'd1;
    end
  end

  assign candidate_count = 3'(candidate[0]) + 3'(candidate[1]) + 3'(candidate[2]) + 3'(candidate[3]);
  assign count_sum = (dsc_first ? 6'd0 : 6'(era_count)) + 6'(candidate_count);

  // At most one byte of a word lands in each list entry
  for (genvar p = 0; p < ERASURES; p++) begin : g_entry
    logic [3:0] write;
    logic [7:0] value;

    always_comb begin
      value = 8'h00;
      for (int b = 0; b < 4; b++) begin
        write[b] = used[b] && slot[b][p];
        value = value | (write[b] ? byte_locator[b] : 8'h00);
      end
    end

    always_ff @(posedge word_clk) begin
      if (write != 4'd0) begin
        era_x[p] <= value;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    next_locator <= gf_mul_const(word_locator, WORD_STEP);
    if (dsc_first) begin
      threshold <= thr_erase;
      syn_short <= dsc_short;
      syn_sof <= dsc_sof;
    end
    era_count <= (count_sum > 6'd16) ? 5'd16 : count_sum[4:0];
    era_over <= (!dsc_first && era_over) || overflow != 4'd0;
    era_data <= dsc_data;
    for (int b = 0; b < 4; b++) begin
      era_flags[3 - b] <= used[b];
    end
  end

  for (genvar p = 0; p < ERASURES; p++) begin : g_list
    assign syn_era_x[8 * p +: 8] = era_x[p];
  end

  assign syn_era_count = era_count;
  assign syn_era_over = era_over;

endmodule
