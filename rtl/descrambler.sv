// Frame-synchronous descrambler for x^58 + x^39 + 1, 32 sequence bits a word.
// The state holds the next 58 sequence bits, the earliest in bit 57, so a
// preset loads the frame's value as it stands. Each valid word takes the top
// 32 bits and advances the state by 32 steps.
module descrambler (
  input  logic        clk,
  input  logic        rst,

  input  logic        align_valid,
  input  logic [31:0] align_data,
  input  logic [7:0]  align_mark,
  input  logic        align_first,
  input  logic        align_last,
  input  logic        align_short,
  input  logic        align_sof,
  input  logic        align_abort,
  input  logic [57:0] align_preset,

  output logic        dsc_valid,
  output logic [31:0] dsc_data,
  output logic [7:0]  dsc_mark,
  output logic        dsc_first,
  output logic        dsc_last,
  output logic        dsc_short,
  output logic        dsc_sof,
  output logic        dsc_abort
);

  logic [57:0] state;
  logic [57:0] start;
  logic        sequence_bit [90];
  logic [31:0] mask;
  logic [57:0] state_next;

  assign start = (align_first && align_sof) ? align_preset : state;

  // Sequence bits 0 to 89 from this word's start
  always_comb begin
    for (int n = 0; n < 90; n++) begin
      if (n < 58) begin
        sequence_bit[n] = start[57-n];
      end else begin
        sequence_bit[n] = sequence_bit[n-58] ^ sequence_bit[n-19];
      end
    end
    for (int k = 0; k < 32; k++) begin
      mask[31-k] = sequence_bit[k];
    end
    for (int i = 0; i < 58; i++) begin
      state_next[57-i] = sequence_bit[32+i];
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dsc_valid <= 1'b0;
      dsc_first <= 1'b0;
      dsc_last  <= 1'b0;
      dsc_short <= 1'b0;
      dsc_sof   <= 1'b0;
      dsc_abort <= 1'b0;
    end else begin
      dsc_valid <= align_valid;
      dsc_first <= align_valid && align_first;
      dsc_last  <= align_valid && align_last;
      dsc_short <= align_valid && align_short;
      dsc_sof   <= align_valid && align_sof;
      dsc_abort <= align_valid && align_abort;
    end
    dsc_data <= align_data ^ mask;
    dsc_mark <= align_mark;
  end

endmodule
