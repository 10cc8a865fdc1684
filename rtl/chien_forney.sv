// Chien search and Forney. Four lanes evaluate the errata locator and the
// evaluator at the four positions of a word each clock, from the solver's
// outputs for word 0 and from registers stepped by alpha^(4j) after that. A
// root's error value x^32 Omega(x) / Lambda_odd(x) is formed two clocks later,
// and the roots over the codeword's own positions are counted against L.
module chien_forney (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         kes_done,
  input  logic [199:0] kes_lambda,
  input  logic [191:0] kes_omega,
  input  logic [5:0]   kes_degree,
  input  logic         kes_fail,
  input  logic [4:0]   kes_era_count,
  input  logic         kes_era_over,
  input  logic         kes_short,
  input  logic         kes_sof,
  output logic         cf_valid,
  output logic [31:0]  cf_error,
  output logic         cf_first,
  output logic         cf_last,
  output logic         cf_sof,
  output logic         cf_status_valid,
  output logic [11:0]  cf_status
);
  import gf_pkg::*;

  localparam int LANES = 4;
  localparam int LAMBDA_TERMS = 25;
  localparam int OMEGA_TERMS = 24;
  localparam int OMEGA_SHIFT = 32;

  // First positions x_0 = alpha^(256-n)
  localparam int FIRST_LONG = 256 - 248;
  localparam int FIRST_SHORT = 256 - 160;

  // Word count, one word a clock from kes_done
  logic       searching;
  logic [5:0] word;
  logic       short_held;
  logic       search_short;
  logic [5:0] word_now;
  logic       search_now;
  logic [5:0] last_word;
  logic [5:0] last_data_word;

  assign search_now = kes_done || searching;
  assign word_now = kes_done ? 6'd0 : word;
  assign search_short = kes_done ? kes_short : short_held;
  assign last_word = search_short ? 6'd39 : 6'd61;
  assign last_data_word = search_short ? 6'd31 : 6'd53;

  // Word flags along the three stages
  logic s1_valid;
  logic s1_first;
  logic s1_data;
  logic s1_data_last;
  logic s1_last;
  logic s2_valid;
  logic s2_first;
  logic s2_data;
  logic s2_data_last;
  logic s2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      word <= '0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_data <= 1'b0;
      s1_data_last <= 1'b0;
      s1_last <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_data <= 1'b0;
      s2_data_last <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      if (search_now) begin
        word <= word_now + 6'd1;
        searching <= word_now != last_word;
      end
      s1_valid <= search_now;
      s1_first <= kes_done;
      s1_data <= search_now && word_now <= last_data_word;
      s1_data_last <= search_now && word_now == last_data_word;
      s1_last <= search_now && word_now == last_word;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_data <= s1_data;
      s2_data_last <= s1_data_last;
      s2_last <= s1_last;
    end
  end

  // Lane clock, on while a word is in any stage
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (search_now || s1_valid || s2_valid),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Codeword parameters, taken at kes_done and again when word 0 leaves stage 1
  logic [5:0] s1_degree;
  logic       s1_fail;
  logic [4:0] s1_era_count;
  logic       s1_era_over;
  logic       s1_sof;
  logic [5:0] s2_degree;
  logic       s2_fail;
  logic [4:0] s2_era_count;
  logic       s2_era_over;
  logic       s2_sof;

  always_ff @(posedge lane_clk) begin
    if (kes_done) begin
      short_held <= kes_short;
      s1_degree <= kes_degree;
      s1_fail <= kes_fail;
      s1_era_count <= kes_era_count;
      s1_era_over <= kes_era_over;
      s1_sof <= kes_sof;
    end
    if (s1_first) begin
      s2_degree <= s1_degree;
      s2_fail <= s1_fail;
      s2_era_count <= s1_era_count;
      s2_era_over <= s1_era_over;
      s2_sof <= s1_sof;
    end
  end

  // Chien registers: term j of word w is Lambda_j x^j at the word's first position
  logic [7:0] lambda_term [LAMBDA_TERMS];
  logic [7:0] omega_term [OMEGA_TERMS];
  logic [7:0] lambda_in [LAMBDA_TERMS];
  logic [7:0] omega_in [OMEGA_TERMS];

  for (genvar j = 0; j < LAMBDA_TERMS; j++) begin : g_lambda
    localparam logic [7:0] START_LONG = gf_pow_alpha(j * FIRST_LONG);
    localparam logic [7:0] START_SHORT = gf_pow_alpha(j * FIRST_SHORT);
    localparam logic [7:0] STEP = gf_pow_alpha(j * LANES);
    logic [7:0] start;

    assign start = kes_short ? gf_mul_const(kes_lambda[8 * j +: 8], START_SHORT)
                             : gf_mul_const(kes_lambda[8 * j +: 8], START_LONG);
    assign lambda_in[j] = kes_done ? start : lambda_term[j];

    always_ff @(posedge lane_clk) begin
      lambda_term[j] <= gf_mul_const(lambda_in[j], STEP);
    end
  end

  for (genvar j = 0; j < OMEGA_TERMS; j++) begin : g_omega
    localparam logic [7:0] START_LONG = gf_pow_alpha((j + OMEGA_SHIFT) * FIRST_LONG);
    localparam logic [7:0] START_SHORT = gf_pow_alpha((j + OMEGA_SHIFT) * FIRST_SHORT);
    localparam logic [7:0] STEP = gf_pow_alpha((j + OMEGA_SHIFT) * LANES);
    logic [7:0] start;

    assign start = kes_short ? gf_mul_const(kes_omega[8 * j +: 8], START_SHORT)
                             : gf_mul_const(kes_omega[8 * j +: 8], START_LONG);
    assign omega_in[j] = kes_done ? start : omega_term[j];

    always_ff @(posedge lane_clk) begin
      omega_term[j] <= gf_mul_const(omega_in[j], STEP);
    end
  end

  // Stage 1: sums at the four positions
  logic [7:0] even_sum [LANES];
  logic [7:0] odd_sum [LANES];
  logic [7:0] omega_sum [LANES];
  logic [7:0] even_value [LANES];
  logic [7:0] odd_value [LANES];
  logic [7:0] omega_value [LANES];

  for (genvar b = 0; b < LANES; b++) begin : g_lane
    logic [7:0] lambda_lane [LAMBDA_TERMS];
    logic [7:0] omega_lane [OMEGA_TERMS];

    for (genvar j = 0; j < LAMBDA_TERMS; j++) begin : g_lambda_lane
      localparam logic [7:0] OFFSET = gf_pow_alpha(j * b);
      assign lambda_lane[j] = gf_mul_const(lambda_in[j], OFFSET);
    end

    for (genvar j = 0; j < OMEGA_TERMS; j++) begin : g_omega_lane
      localparam logic [7:0] OFFSET = gf_pow_alpha((j + OMEGA_SHIFT) * b);
      assign omega_lane[j] = gf_mul_const(omega_in[j], OFFSET);
    end

    always_comb begin
      even_sum[b] = 8'h00;
      odd_sum[b] = 8'h00;
      omega_sum[b] = 8'h00;
      for (int j = 0; j < LAMBDA_TERMS; j += 2) begin
        even_sum[b] = even_sum[b] ^ lambda_lane[j];
      end
      for (int j = 1; j < LAMBDA_TERMS; j += 2) begin
        odd_sum[b] = odd_sum[b] ^ lambda_lane[j];
      end
      for (int j = 0; j < OMEGA_TERMS; j++) begin
        omega_sum[b] = omega_sum[b] ^ omega_lane[j];
      end
    end

    always_ff @(posedge lane_clk) begin
      even_value[b] <= even_sum[b];
      odd_value[b] <= odd_sum[b];
      omega_value[b] <= omega_sum[b];
    end
  end

  // Stage 2: roots and the inverse of Lambda_odd
  logic [3:0] root;
  logic [7:0] odd_inverse [LANES];
  logic [7:0] omega_held [LANES];

  // A codeword flagged by the solver gets no root, so no byte changes
  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < LANES; b++) begin
      root[b] <= even_value[b] == odd_value[b] && !s1_fail;
      odd_inverse[b] <= gf_inv(odd_value[b]);
      omega_held[b] <= omega_value[b];
    end
  end

  // Stage 3: error values
  always_ff @(posedge lane_clk) begin
    for (int b = 0; b < LANES; b++) begin
      cf_error[31 - 8 * b -: 8] <= root[b] ? gf_mul(odd_inverse[b], omega_held[b]) : 8'h00;
    end
  end

  // Root count against L
  logic [8:0] remaining;
  logic [8:0] remaining_now;
  logic [2:0] root_count;
  logic       count_mismatch;
  logic       uncorrectable;
  logic [4:0] error_count;

  assign root_count = 3'(root[0]) + 3'(root[1]) + 3'(root[2]) + 3'(root[3]);
  assign remaining_now = s2_first ? 9'(s2_degree) : remaining;
  assign count_mismatch = remaining_now != 9'(root_count);
  assign uncorrectable = s2_fail || count_mismatch;
  assign error_count = s2_degree[4:0] - s2_era_count;

  always_ff @(posedge lane_clk) begin
    if (s2_valid) begin
      remaining <= remaining_now - 9'(root_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_valid <= 1'b0;
      cf_first <= 1'b0;
      cf_last <= 1'b0;
      cf_sof <= 1'b0;
      cf_status_valid <= 1'b0;
      cf_status <= '0;
    end else begin
      cf_valid <= s2_valid && s2_data;
      cf_first <= s2_valid && s2_first;
      cf_last <= s2_valid && s2_data_last;
      cf_sof <= s2_valid && s2_first && s2_sof;
      cf_status_valid <= s2_valid && s2_last;
      if (s2_valid && s2_last) begin
        cf_status <= {uncorrectable, s2_era_over, uncorrectable ? 5'd0 : error_count, s2_era_count};
      end else begin
        cf_status <= '0;
      end
    end
  end

endmodule
