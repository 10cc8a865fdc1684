// PSync comparator for one bit offset, registered match within two bit errors
module psync_lane (
  input  logic        clk,
  input  logic [63:0] window_bits,
  output logic        match
);

  localparam logic [63:0] PSYNC = 64'hC5E51840FD59BB49;

  // Each level adds the upper half of the previous one to its lower half.
  // A count is kept as thermometer flags saturated at three (one, two,
  // three or more differing bits), so every level is a single AND-OR.
  logic [63:0] diff;
  logic [31:0] one_32;
  logic [31:0] two_32;
  logic [15:0] one_16;
  logic [15:0] two_16;
  logic [15:0] three_16;
  logic [7:0]  one_8;
  logic [7:0]  two_8;
  logic [7:0]  three_8;
  logic [3:0]  one_4;
  logic [3:0]  two_4;
  logic [3:0]  three_4;
  logic [1:0]  one_2;
  logic [1:0]  two_2;
  logic [1:0]  three_2;
  logic        three_1;

  assign diff = window_bits ^ PSYNC;

  assign one_32 = diff[63:32] | diff[31:0];
  assign two_32 = diff[63:32] & diff[31:0];

  assign one_16   = one_32[31:16] | one_32[15:0];
  assign two_16   = two_32[31:16] | two_32[15:0] | (one_32[31:16] & one_32[15:0]);
  assign three_16 = (two_32[31:16] & one_32[15:0]) | (one_32[31:16] & two_32[15:0]);

  assign one_8   = one_16[15:8] | one_16[7:0];
  assign two_8   = two_16[15:8] | two_16[7:0] | (one_16[15:8] & one_16[7:0]);
  assign three_8 = three_16[15:8] | three_16[7:0] |
                   (two_16[15:8] & one_16[7:0]) | (one_16[15:8] & two_16[7:0]);

  assign one_4   = one_8[7:4] | one_8[3:0];
  assign two_4   = two_8[7:4] | two_8[3:0] | (one_8[7:4] & one_8[3:0]);
  assign three_4 = three_8[7:4] | three_8[3:0] |
                   (two_8[7:4] & one_8[3:0]) | (one_8[7:4] & two_8[3:0]);

  assign one_2   = one_4[3:2] | one_4[1:0];
  assign two_2   = two_4[3:2] | two_4[1:0] | (one_4[3:2] & one_4[1:0]);
  assign three_2 = three_4[3:2] | three_4[1:0] |
                   (two_4[3:2] & one_4[1:0]) | (one_4[3:2] & two_4[1:0]);

  assign three_1 = three_2[1] | three_2[0] | (two_2[1] & one_2[0]) | (one_2[1] & two_2[0]);

  always_ff @(posedge clk) begin
    match <= !three_1;
  end

endmodule
