// Line format, code and scrambler arithmetic for the dsfec testbench
`timescale 1ns/1fs

package line_pkg;

  localparam logic [63:0] PSYNC = 64'hC5E5_1840_FD59_BB49;
  localparam int FRAME_WORDS = 97200;
  localparam int FRAME_BYTES = 388800;
  localparam longint FRAME_BITS = 64'd3110400;
  localparam int PSBD_BYTES = 24;
  localparam int CODEWORDS = 1568;
  localparam int SHORT_CODEWORD = 1567;
  localparam int FULL_LENGTH = 248;
  localparam int SHORT_LENGTH = 160;
  localparam int PARITY_BYTES = 32;
  localparam int MAX_ERASURES = 16;
  localparam logic [12:0] SFC_POLY = 13'h1539;

  byte unsigned gf_exp [512];
  int gf_log [256];
  byte unsigned generator [33];
  logic [255:0] generator_product [256];

  // GF(2^8) tables and the generator polynomial
  function automatic void gf_init();
    int value;
    value = 1;
    for (int i = 0; i < 512; i++) begin
      gf_exp[i] = 8'(value);
      value = value << 1;
      if (value >= 256) value = value ^ 'h11D;
    end
    gf_log[0] = 0;
    for (int i = 0; i < 255; i++) gf_log[gf_exp[i]] = i;

    for (int i = 0; i < 33; i++) generator[i] = 0;
    generator[0] = 1;
    for (int j = 0; j < PARITY_BYTES; j++) begin
      for (int i = j + 1; i > 0; i--) generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[j]);
      generator[0] = gf_mul(generator[0], gf_exp[j]);
    end
    for (int factor = 0; factor < 256; factor++) begin
      generator_product[factor] = '0;
      for (int j = 0; j < PARITY_BYTES; j++) generator_product[factor][8 * j +: 8] = gf_mul(8'(factor), generator[j]);
    end
  endfunction

  function automatic byte unsigned gf_mul(input byte unsigned a, input byte unsigned b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // the inverse of 0 is taken as 0
  function automatic byte unsigned gf_inv(input byte unsigned a);
    if (a == 0) return 0;
    return gf_exp[255 - gf_log[a]];
  endfunction

  function automatic byte unsigned gf_pow(input int exponent);
    return gf_exp[exponent % 255];
  endfunction

  // The encoder and decoder are class methods so that the simulator keeps
  // one copy of each instead of inlining them at every call. Their loop
  // bounds are variables so that the loops are not unrolled either.
  class rs_code;
    static int elements = 57;
    static int parity = PARITY_BYTES;

    // systematic encoder, data in bytes 0 to n-33, parity written to n-32 to n-1
    static function void encode(inout byte unsigned cw [FULL_LENGTH], input int n);
      logic [255:0] remainder;
      byte unsigned feedback;
      remainder = '0;
      for (int i = 0; i < n - parity; i++) begin
        feedback = cw[i] ^ remainder[255:248];
        remainder = (remainder << 8) ^ generator_product[feedback];
      end
      for (int j = 0; j < parity; j++) cw[n - parity + j] = remainder[255 - 8 * j -: 8];
    endfunction

    static function void syndromes(input byte unsigned r [FULL_LENGTH], input int n, output int s [PARITY_BYTES]);
      for (int j = 0; j < parity; j++) begin
        int value;
        value = 0;
        for (int i = 0; i < n; i++) begin
          if (value != 0) value = int'(gf_exp[gf_log[value] + j]);
          value = value ^ int'(r[i]);
        end
        s[j] = value;
      end
    endfunction

    // Errors-and-erasures decoding in the order of the specification's
    // Decoding section: riBM with 57 elements, then Chien and Forney over the
    // codeword's own positions. Bytes at the roots found are corrected even
    // when the root count differs from the degree, as the outcome table asks.
    //
    // The erasure iterations leave k unchanged and the degree is taken as
    // (32 + f - k) / 2. With k decremented in those iterations, as the text
    // gives it, the ordinary iterations cannot raise the degree past 16, so
    // every pattern with e + f > 16 (f = 16 and e = 8 among them) would fail.
    static function void decode(input byte unsigned r [FULL_LENGTH], input int n,
                                input int erasure_pos [MAX_ERASURES], input int f,
                                output byte unsigned corrected [FULL_LENGTH],
                                output bit solver_flag, output int degree, output int roots);
      int s [PARITY_BYTES];
      int delta [58];
      int theta [57];
      int next_delta [57];
      int coefficient_log [49];
      int gamma;
      int delta0;
      int locator_x;
      int k;

      syndromes(r, n, s);
      for (int i = 0; i <= elements; i++) delta[i] = 0;
      for (int i = 0; i < elements; i++) theta[i] = 0;
      for (int i = 0; i < parity; i++) begin
        delta[i] = s[i];
        theta[i] = s[i];
      end
      delta[56] = 1;
      theta[56] = 1;
      gamma = 1;
      k = 0;

      for (int iteration = 0; iteration < parity; iteration++) begin
        if (iteration < f) begin
          locator_x = int'(gf_pow(n - 1 - erasure_pos[iteration]));
          for (int i = 0; i < elements; i++) next_delta[i] = delta[i + 1] ^ int'(gf_mul(8'(locator_x), 8'(delta[i])));
          for (int i = 0; i < elements; i++) begin
            delta[i] = next_delta[i];
            theta[i] = next_delta[i];
          end
        end else begin
          delta0 = delta[0];
          for (int i = 0; i < elements; i++) begin
            next_delta[i] = int'(gf_mul(8'(gamma), 8'(delta[i + 1]))) ^ int'(gf_mul(8'(delta0), 8'(theta[i])));
          end
          if (delta0 != 0 && k >= 0) begin
            for (int i = 0; i < elements; i++) theta[i] = delta[i + 1];
            gamma = delta0;
            k = -k - 1;
          end else begin
            k = k + 1;
          end
          for (int i = 0; i < elements; i++) delta[i] = next_delta[i];
        end
      end

      degree = (32 + f - k) / 2;
      solver_flag = (2 * degree - f > 32);
      roots = 0;
      for (int i = 0; i < FULL_LENGTH; i++) corrected[i] = r[i];
      if (solver_flag) return;

      // coefficients 0 to 23 are Omega, 24 to 48 are Lambda; -1 marks a zero
      for (int j = 0; j < elements - 8; j++) coefficient_log[j] = (delta[j] == 0) ? -1 : gf_log[delta[j]];

      for (int i = 0; i < n; i++) begin
        int exponent;
        int power;
        int lambda_value;
        int omega_value;
        int odd_value;
        exponent = (256 - n + i) % 255;
        lambda_value = 0;
        odd_value = 0;
        power = 0;
        for (int j = 0; j <= 24; j++) begin
          if (coefficient_log[24 + j] >= 0) begin
            int term;
            term = int'(gf_exp[coefficient_log[24 + j] + power]);
            lambda_value = lambda_value ^ term;
            if (j % 2 == 1) odd_value = odd_value ^ term;
          end
          power = power + exponent;
          if (power >= 255) power = power - 255;
        end
        if (lambda_value == 0) begin
          omega_value = 0;
          power = 0;
          for (int j = 0; j <= 23; j++) begin
            if (coefficient_log[j] >= 0) omega_value = omega_value ^ int'(gf_exp[coefficient_log[j] + power]);
            power = power + exponent;
            if (power >= 255) power = power - 255;
          end
          roots++;
          corrected[i] = r[i] ^ gf_mul(gf_pow(exponent * 32), gf_mul(8'(omega_value), gf_inv(8'(odd_value))));
        end
      end
    endfunction
  endclass

  // superframe counter structure: counter, BCH check bits, even parity
  function automatic logic [63:0] sfc_structure(input logic [50:0] counter);
    logic [62:0] remainder;
    remainder = {counter, 12'h000};
    for (int b = 62; b >= 12; b--) begin
      if (remainder[b]) remainder[b -: 13] = remainder[b -: 13] ^ SFC_POLY;
    end
    return {counter, remainder[11:0], ^{counter, remainder[11:0]}};
  endfunction

  function automatic bit sfc_valid(input logic [63:0] structure);
    logic [62:0] remainder;
    remainder = structure[63:1];
    for (int b = 62; b >= 12; b--) begin
      if (remainder[b]) remainder[b -: 13] = remainder[b -: 13] ^ SFC_POLY;
    end
    return (remainder[11:0] == 12'h000) && (^structure == 1'b0);
  endfunction

  // The window holds the next 58 bits of the sequence, the next one in bit 57.
  function automatic logic [57:0] scrambler_preset(input logic [50:0] counter);
    return {counter, 7'h7F};
  endfunction

  // The next eight bits of the sequence, and the window after them. Eight at
  // a time works because s(n+58) needs only bits already in the window.
  function automatic byte unsigned scrambler_head(input logic [57:0] window);
    return window[57:50];
  endfunction

  function automatic logic [57:0] scrambler_step(input logic [57:0] window);
    return {window[49:0], window[57:50] ^ window[18:11]};
  endfunction

  function automatic int popcount64(input logic [63:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 64; b++) count += int'(value[b]);
    return count;
  endfunction

  // 64 line bits that start at bit 31 - offset of the first of three words
  function automatic logic [63:0] window_field(input logic [31:0] first, input logic [31:0] second,
                                               input logic [31:0] third, input int offset);
    logic [95:0] window;
    window = {first, second, third};
    return 64'(window >> (32 - offset));
  endfunction

  function automatic longint unsigned mix64(input longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

endpackage
