// One element of the key-equation solver array
module kes_pe (
  input  logic       clk,
  input  logic       theta_clk,
  input  logic       load,
  input  logic [7:0] load_value,
  input  logic [7:0] delta_above,
  input  logic [7:0] broadcast,
  input  logic [7:0] gamma,
  input  logic       update,
  input  logic       erasure,
  output logic [7:0] delta,
  output logic [7:0] delta_new
);
  import gf_pkg::*;

  logic [7:0] theta;

  // broadcast is the late operand and goes first
  assign delta_new = gf_mul(gamma, delta_above) ^ gf_mul(broadcast, theta);

  always_ff @(posedge clk) begin
    if (load) begin
      delta <= load_value;
    end else begin
      delta <= delta_new;
    end
  end

  // theta_clk passes an edge only where theta loads: at the load, an erasure
  // step or an update
  always_ff @(posedge theta_clk) begin
    if (load) begin
      theta <= load_value;
    end else if (erasure) begin
      theta <= delta_new;
    end else begin
      theta <= delta_above;
    end
  end

endmodule
