// GF(2^8) arithmetic over p(x) = x^8 + x^4 + x^3 + x^2 + 1 with alpha = 0x02
package gf_pkg;

  localparam logic [8:0] GF_POLY = 9'h11d;

  typedef logic [7:0] gf_table_t [256];

  // Multiply by alpha
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // The first operand only passes the AND and XOR tree, because the scaled
  // copies of the second one are formed in parallel. Put the late operand first.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    logic [7:0] b4;
    logic [7:0] b5;
    logic [7:0] b6;
    logic [7:0] b7;
    b1 = gf_mul_alpha(b);
    b2 = gf_mul_alpha(b1);
    b3 = gf_mul_alpha(b2);
    b4 = gf_mul_alpha(b3);
    b5 = gf_mul_alpha(b4);
    b6 = gf_mul_alpha(b5);
    b7 = gf_mul_alpha(b6);
    return ({8{a[0]}} & b) ^ ({8{a[1]}} & b1) ^ ({8{a[2]}} & b2) ^ ({8{a[3]}} & b3)
         ^ ({8{a[4]}} & b4) ^ ({8{a[5]}} & b5) ^ ({8{a[6]}} & b6) ^ ({8{a[7]}} & b7);
  endfunction

  // Constant multiplier; with c constant synthesis reduces it to XORs
  function automatic logic [7:0] gf_mul_const(input logic [7:0] a, input logic [7:0] c);
    return gf_mul(a, c);
  endfunction

  function automatic logic [7:0] gf_pow_alpha(input int exponent);
    logic [7:0] power;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    power = 8'h01;
    for (int step = 0; step < reduced; step++) begin
      power = gf_mul_alpha(power);
    end
    return power;
  endfunction

  // Inverse table
  function automatic gf_table_t gf_inv_table();
    gf_table_t table_value;
    logic [7:0] power;
    logic [7:0] inverse;
    logic [7:0] alpha_inverse;
    alpha_inverse = gf_pow_alpha(254);
    table_value[0] = 8'h00;
    power = 8'h01;
    inverse = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[power] = inverse;
      power = gf_mul_alpha(power);
      inverse = gf_mul(alpha_inverse, inverse);
    end
    return table_value;
  endfunction

  localparam gf_table_t GF_INV = gf_inv_table();

  // Zero maps to zero
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return GF_INV[a];
  endfunction

endpackage
