// Output stage: picks the delay-line macro that was read, applies the error
// values and registers the payload word with its marks. Parity words never
// reach it because the Chien unit raises cf_valid for data words only. The
// macro output, the 8-to-1 mux, the XOR and the output register share one
// cycle, so nothing else is put on that path.
module out_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         cf_valid,
  input  logic [31:0]  cf_error,
  input  logic         cf_first,
  input  logic         cf_last,
  input  logic         cf_sof,
  input  logic         cf_status_valid,
  input  logic [11:0]  cf_status,
  input  logic [287:0] dl_rd_data,
  input  logic [2:0]   dl_rd_sel,
  output logic         fs_valid,
  output logic [31:0]  fs_data,
  output logic [3:0]   fs_fixed,
  output logic [3:0]   fs_erased,
  output logic         fs_first,
  output logic         fs_last,
  output logic         fs_sof,
  output logic         fs_status_valid,
  output logic [11:0]  fs_status,
  output logic         cw_status_valid,
  output logic [11:0]  cw_status,
  output logic [2:0]   cw_fixed_count
);

  // Read mux
  logic [35:0] read_word;

  assign read_word = dl_rd_data[36 * dl_rd_sel +: 36];

  // Changed bytes
  logic [3:0] fixed;
  logic [2:0] fixed_count;

  for (genvar b = 0; b < 4; b++) begin : g_fixed
    assign fixed[3 - b] = |cf_error[31 - 8 * b -: 8];
  end

  assign fixed_count = 3'(fixed[0]) + 3'(fixed[1]) + 3'(fixed[2]) + 3'(fixed[3]);

  // Payload word
  always_ff @(posedge clk) begin
    if (rst || !cf_valid) begin
      fs_valid <= 1'b0;
      fs_data <= '0;
      fs_fixed <= '0;
      fs_erased <= '0;
      fs_first <= 1'b0;
      fs_last <= 1'b0;
      fs_sof <= 1'b0;
      cw_fixed_count <= '0;
    end else begin
      fs_valid <= 1'b1;
      fs_data <= read_word[31:0] ^ cf_error;
      fs_fixed <= fixed;
      fs_erased <= {read_word[32], read_word[33], read_word[34], read_word[35]};
      fs_first <= cf_first;
      fs_last <= cf_last;
      fs_sof <= cf_sof;
      cw_fixed_count <= fixed_count;
    end
  end

  // Codeword status
  always_ff @(posedge clk) begin
    if (rst || !cf_status_valid) begin
      fs_status_valid <= 1'b0;
      fs_status <= '0;
    end else begin
      fs_status_valid <= 1'b1;
      fs_status <= cf_status;
    end
  end

  assign cw_status_valid = fs_status_valid;
  assign cw_status = fs_status;

endmodule
