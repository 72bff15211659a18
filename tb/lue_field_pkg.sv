// Reference arithmetic over GF(p), GF(p^2) and GF(p^4), p = 2^31 - 1
package lue_field_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] MODULUS = 32'h7fff_ffff;

  // Base field, canonical values in 32-bit words
  typedef bit [31:0] base_t;

  // GF(p^2) = GF(p)[i] / (i^2 + 1), real part in the low word
  typedef bit [63:0] quad_t;

  // GF(p^4) = GF(p^2)[u] / (u^2 - 2 - i), laid out as on the ports
  typedef bit [127:0] ext_t;

  function automatic base_t base_reduce(bit [63:0] x);
    bit [63:0] folded;
    folded = (x & 64'h7fff_ffff) + (x >> 31);
    folded = (folded & 64'h7fff_ffff) + (folded >> 31);
    if (folded >= MODULUS) folded = folded - MODULUS;
    return folded[31:0];
  endfunction

  function automatic base_t base_add(base_t a, base_t b);
    return base_reduce({32'd0, a} + {32'd0, b});
  endfunction

  function automatic base_t base_sub(base_t a, base_t b);
    return base_reduce({32'd0, a} + {32'd0, MODULUS} - {32'd0, b});
  endfunction

  function automatic base_t base_mul(base_t a, base_t b);
    return base_reduce({32'd0, a} * {32'd0, b});
  endfunction

  function automatic base_t base_pow(base_t a, bit [31:0] exponent);
    base_t result;
    base_t square;
    result = 1;
    square = a;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (exponent[bit_index]) result = base_mul(result, square);
      square = base_mul(square, square);
    end
    return result;
  endfunction

  // Zero maps to zero, as in the block
  function automatic base_t base_inv(base_t a);
    return base_pow(a, MODULUS - 2);
  endfunction

  function automatic quad_t quad(base_t re, base_t im);
    return {im, re};
  endfunction

  function automatic quad_t quad_add(quad_t a, quad_t b);
    return quad(base_add(a[31:0], b[31:0]), base_add(a[63:32], b[63:32]));
  endfunction

  function automatic quad_t quad_sub(quad_t a, quad_t b);
    return quad(base_sub(a[31:0], b[31:0]), base_sub(a[63:32], b[63:32]));
  endfunction

  function automatic quad_t quad_mul(quad_t a, quad_t b);
    base_t re;
    base_t im;
    re = base_sub(base_mul(a[31:0], b[31:0]), base_mul(a[63:32], b[63:32]));
    im = base_add(base_mul(a[31:0], b[63:32]), base_mul(a[63:32], b[31:0]));
    return quad(re, im);
  endfunction

  // Multiply by u^2 = 2 + i
  function automatic quad_t quad_mul_nonresidue(quad_t a);
    base_t re;
    base_t im;
    re = base_sub(base_add(a[31:0], a[31:0]), a[63:32]);
    im = base_add(a[31:0], base_add(a[63:32], a[63:32]));
    return quad(re, im);
  endfunction

  function automatic ext_t ext(quad_t low, quad_t high);
    return {high, low};
  endfunction

  function automatic ext_t ext_from_base(base_t a);
    return {96'd0, a};
  endfunction

  function automatic ext_t ext_add(ext_t a, ext_t b);
    return ext(quad_add(a[63:0], b[63:0]), quad_add(a[127:64], b[127:64]));
  endfunction

  function automatic ext_t ext_sub(ext_t a, ext_t b);
    return ext(quad_sub(a[63:0], b[63:0]), quad_sub(a[127:64], b[127:64]));
  endfunction

  function automatic ext_t ext_mul(ext_t a, ext_t b);
    quad_t ac;
    quad_t bd;
    quad_t mixed_term;
    ac = quad_mul(a[63:0], b[63:0]);
    bd = quad_mul(a[127:64], b[127:64]);
    mixed_term = quad_add(quad_mul(a[63:0], b[127:64]), quad_mul(a[127:64], b[63:0]));
    return ext(quad_add(ac, quad_mul_nonresidue(bd)), mixed_term);
  endfunction

  function automatic ext_t ext_double(ext_t a);
    return ext_add(a, a);
  endfunction

  // Norm down to GF(p), then one base inverse; zero maps to zero
  function automatic ext_t ext_inv(ext_t x);
    quad_t low;
    quad_t high;
    quad_t norm;
    base_t norm_base;
    base_t norm_inv;
    quad_t norm_conj;
    low = x[63:0];
    high = x[127:64];
    norm = quad_sub(quad_mul(low, low), quad_mul_nonresidue(quad_mul(high, high)));
    norm_base = base_add(base_mul(norm[31:0], norm[31:0]), base_mul(norm[63:32], norm[63:32]));
    norm_inv = base_inv(norm_base);
    norm_conj = quad(base_mul(norm[31:0], norm_inv), base_sub(0, base_mul(norm[63:32], norm_inv)));
    return ext(quad_mul(low, norm_conj), quad_sub(quad(0, 0), quad_mul(high, norm_conj)));
  endfunction

  function automatic bit ext_canonical(ext_t a);
    for (int word = 0; word < 4; word++)
      if (a[32*word +: 32] >= MODULUS) return 0;
    return 1;
  endfunction

endpackage
