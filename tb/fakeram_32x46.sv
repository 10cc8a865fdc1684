// Simulation model of the kit's fakeram_32x46 macro
// A write stores wd_in and the read port returns the word as it was before
// the edge. With ce_in low the output keeps its last value.
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  assert property (@(posedge clk) ce_in |-> !$isunknown({we_in, addr_in}));

endmodule
