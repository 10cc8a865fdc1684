// Key-equation solver. A reformulated inversionless Berlekamp-Massey array of
// 57 elements is loaded from the syndrome unit while syn_done is high and then
// runs 32 iterations, one a clock. The first f iterations multiply in the
// erasure locators, the rest are ordinary riBM steps, and the errata locator and
// evaluator are read from the array once kes_done is high.
module kes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         syn_done,
  input  logic [255:0] syn_value,
  input  logic [127:0] syn_era_x,
  input  logic [4:0]   syn_era_count,
  input  logic         syn_era_over,
  input  logic         syn_short,
  input  logic         syn_sof,
  input  logic         syn_abort,
  output logic         kes_done,
  output logic [199:0] kes_lambda,
  output logic [191:0] kes_omega,
  output logic [5:0]   kes_degree,
  output logic         kes_fail,
  output logic [4:0]   kes_era_count,
  output logic         kes_era_over,
  output logic         kes_short,
  output logic         kes_sof
);
  import gf_pkg::*;

  localparam int ELEMENTS = 57;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = 1 + (ELEMENTS - 1) / GROUP_SIZE;
  localparam int ITERATIONS = 32;
  localparam int ERASURES = 16;

  // Iteration count
  logic       running;
  logic [4:0] iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      iteration <= '0;
      kes_done <= 1'b0;
    end else begin
      kes_done <= running && iteration == 5'(ITERATIONS - 1);
      if (syn_done) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 5'd1;
        if (iteration == 5'(ITERATIONS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Array clock, on for the load and the iterations
  logic array_clk;

  clock_gate u_array_gate (
    .clk        (clk),
    .enable     (syn_done || running),
    .test_enable(scan_en),
    .gated_clk  (array_clk)
  );

  // Per-group copies of the broadcast values. Element 0 has a group of its
  // own, so the register that closes the discrepancy loop drives one element.
  logic [7:0] broadcast [GROUPS];
  logic [7:0] gamma [GROUPS];
  logic       allowed [GROUPS];
  logic       erasure_copy [GROUPS];
  logic       update [GROUPS];

  // Each group's theta registers load only at the load, an erasure step or an
  // update, so they have a clock gate of their own behind the array's.
  logic theta_clk [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign update[g] = allowed[g] && broadcast[g] != 8'h00;

    clock_gate u_theta_gate (
      .clk         (array_clk),
      .enable      (syn_done || erasure_copy[g] || update[g]),
      .test_enable (scan_en),
      .gated_clk   (theta_clk[g])
    );
  end

  // Element array
  logic [7:0] delta [ELEMENTS + 1];
  logic [7:0] delta0_new;

  assign delta[ELEMENTS] = 8'h00;

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam int G = (i == 0) ? 0 : 1 + (i - 1) / GROUP_SIZE;
    logic [7:0] load_value;
    logic [7:0] delta_new;

    if (i < 32) begin : g_syndrome
      assign load_value = syn_value[8 * i +: 8];
    end else if (i == ELEMENTS - 1) begin : g_seed
      assign load_value = 8'h01;
    end else begin : g_zero
      assign load_value = 8'h00;
    end

    kes_pe u_pe (
      .clk        (array_clk),
      .theta_clk  (theta_clk[G]),
      .load       (syn_done),
      .load_value (load_value),
      .delta_above(delta[i + 1]),
      .broadcast  (broadcast[G]),
      .gamma      (gamma[G]),
      .update     (update[G]),
      .erasure    (erasure_copy[G]),
      .delta      (delta[i]),
      .delta_new  (delta_new)
    );

    if (i == 0) begin : g_discrepancy
      assign delta0_new = delta_new;
    end
  end

  // Step control
  logic [7:0] era_x [ERASURES];
  logic [4:0] era_left;
  logic       erasure;
  logic [6:0] k;
  logic [5:0] degree;
  logic       abort;
  logic       fail;

  logic       update_now;
  logic       erasure_next;
  logic [6:0] k_next;
  logic       k_next_negative;

  assign update_now = update[0];
  assign erasure_next = erasure && era_left != 5'd1;
  assign k_next = erasure ? k : (update_now ? ~k : k + 7'd1);

  // k < -1 before an ordinary step that does not update means k + 1 < 0
  assign k_next_negative = erasure ? k[6] : (update_now || (k[6] && k != 7'h7f));

  always_ff @(posedge array_clk) begin
    if (syn_done) begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast[g] <= (syn_era_count != 5'd0) ? syn_era_x[7:0] : syn_value[7:0];
        gamma[g] <= 8'h01;
        erasure_copy[g] <= syn_era_count != 5'd0;
        allowed[g] <= syn_era_count == 5'd0;
      end
      for (int m = 0; m < ERASURES; m++) begin
        era_x[m] <= syn_era_x[8 * m +: 8];
      end
      era_left <= syn_era_count;
      erasure <= syn_era_count != 5'd0;
      k <= '0;
      degree <= '0;
      abort <= syn_abort;
      fail <= syn_abort;
      kes_era_count <= syn_era_count;
      kes_era_over <= syn_era_over;
      kes_short <= syn_short;
      kes_sof <= syn_sof;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        broadcast[g] <= erasure_next ? era_x[1] : delta0_new;
        if (update[g]) begin
          gamma[g] <= broadcast[g];
        end
        erasure_copy[g] <= erasure_next;
        allowed[g] <= !erasure_next && !k_next_negative;
      end
      if (erasure) begin
        for (int m = 0; m < ERASURES - 1; m++) begin
          era_x[m] <= era_x[m + 1];
        end
        era_x[ERASURES - 1] <= 8'h00;
        era_left <= era_left - 5'd1;
        degree <= degree + 6'd1;
      end else if (update_now) begin
        degree <= degree + k[5:0] + 6'd1;
      end
      erasure <= erasure_next;
      k <= k_next;
      fail <= abort || k_next_negative;
    end
  end

  // Results
  for (genvar j = 0; j < 25; j++) begin : g_lambda
    assign kes_lambda[8 * j +: 8] = delta[24 + j];
  end

  for (genvar j = 0; j < 24; j++) begin : g_omega
    assign kes_omega[8 * j +: 8] = delta[j];
  end

  assign kes_degree = degree;
  assign kes_fail = fail;

endmodule
