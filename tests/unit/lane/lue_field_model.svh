// Reference arithmetic of the lane benches: GF(p), GF(p^2) with i^2 = -1 and GF(p^4) with u^2 = 2 + i.

localparam longint P = 64'h7fff_ffff;

typedef longint ext_value_t [4];

function automatic longint f_add(longint a, longint b);
    return (a + b) % P;
endfunction

function automatic longint f_sub(longint a, longint b);
    return (a - b + P) % P;
endfunction

function automatic longint f_mul(longint a, longint b);
    return (a * b) % P;
endfunction

function automatic longint f_pow(longint a, longint e);
    longint result;
    longint base;
    result = 1;
    base = a % P;
    while (e > 0) begin
        if (e[0]) result = f_mul(result, base);
        base = f_mul(base, base);
        e = e >> 1;
    end
    return result;
endfunction

function automatic longint f_inv(longint a);
    return f_pow(a, P - 2);
endfunction

function automatic ext_value_t e_mul(ext_value_t x, ext_value_t y);
    ext_value_t r;
    longint ac0, ac1, bd0, bd1, ad0, ad1, bc0, bc1;
    // AC, BD, AD, BC in GF(p^2)
    ac0 = f_sub(f_mul(x[0], y[0]), f_mul(x[1], y[1]));
    ac1 = f_add(f_mul(x[0], y[1]), f_mul(x[1], y[0]));
    bd0 = f_sub(f_mul(x[2], y[2]), f_mul(x[3], y[3]));
    bd1 = f_add(f_mul(x[2], y[3]), f_mul(x[3], y[2]));
    ad0 = f_sub(f_mul(x[0], y[2]), f_mul(x[1], y[3]));
    ad1 = f_add(f_mul(x[0], y[3]), f_mul(x[1], y[2]));
    bc0 = f_sub(f_mul(x[2], y[0]), f_mul(x[3], y[1]));
    bc1 = f_add(f_mul(x[2], y[1]), f_mul(x[3], y[0]));
    // AC + (2 + i) BD, AD + BC
    r[0] = f_add(ac0, f_sub(f_add(bd0, bd0), bd1));
    r[1] = f_add(ac1, f_add(bd0, f_add(bd1, bd1)));
    r[2] = f_add(ad0, bc0);
    r[3] = f_add(ad1, bc1);
    return r;
endfunction

// (A + B u)^-1 = (A - B u) conj(N) / |N|^2 with N = A^2 - (2 + i) B^2
function automatic ext_value_t e_inv(ext_value_t x);
    ext_value_t r;
    longint a2_0, a2_1, b2_0, b2_1, n0, n1, norm, scale, m0, m1;
    a2_0 = f_sub(f_mul(x[0], x[0]), f_mul(x[1], x[1]));
    a2_1 = f_mul(2, f_mul(x[0], x[1]));
    b2_0 = f_sub(f_mul(x[2], x[2]), f_mul(x[3], x[3]));
    b2_1 = f_mul(2, f_mul(x[2], x[3]));
    n0 = f_sub(a2_0, f_sub(f_add(b2_0, b2_0), b2_1));
    n1 = f_sub(a2_1, f_add(b2_0, f_add(b2_1, b2_1)));
    norm = f_add(f_mul(n0, n0), f_mul(n1, n1));
    scale = f_inv(norm);
    m0 = f_mul(n0, scale);
    m1 = f_sub(0, f_mul(n1, scale));
    r[0] = f_sub(f_mul(x[0], m0), f_mul(x[1], m1));
    r[1] = f_add(f_mul(x[0], m1), f_mul(x[1], m0));
    r[2] = f_sub(0, f_sub(f_mul(x[2], m0), f_mul(x[3], m1)));
    r[3] = f_sub(0, f_add(f_mul(x[2], m1), f_mul(x[3], m0)));
    return r;
endfunction

function automatic ext_value_t e_add(ext_value_t x, ext_value_t y);
    ext_value_t r;
    for (int n = 0; n < 4; n++) r[n] = f_add(x[n], y[n]);
    return r;
endfunction

function automatic logic [127:0] e_pack(ext_value_t x);
    return {1'b0, x[3][30:0], 1'b0, x[2][30:0], 1'b0, x[1][30:0], 1'b0, x[0][30:0]};
endfunction

function automatic ext_value_t e_unpack(logic [127:0] w);
    ext_value_t r;
    for (int n = 0; n < 4; n++) r[n] = longint'(w[32 * n +: 31]);
    return r;
endfunction

function automatic ext_value_t e_zero();
    ext_value_t r;
    for (int n = 0; n < 4; n++) r[n] = 0;
    return r;
endfunction
