// Reset synchronizer, active-low pin to active-high synchronous reset
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
