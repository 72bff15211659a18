// Reference field arithmetic and a seeded generator for the top's arithmetic benches.
package top_arith_ref_pkg;

    localparam longint unsigned P = 64'h7fff_ffff;

    typedef logic [127:0] ext_t;

    function automatic longint unsigned coeff(ext_t x, int n);
        return 64'(x[32 * n +: 31]);
    endfunction

    function automatic ext_t pack(longint unsigned a0, longint unsigned a1, longint unsigned b0,
                                  longint unsigned b1);
        return {1'b0, 31'(b1), 1'b0, 31'(b0), 1'b0, 31'(a1), 1'b0, 31'(a0)};
    endfunction

    function automatic longint unsigned mod_add(longint unsigned a, longint unsigned b);
        return (a + b) % P;
    endfunction

    function automatic longint unsigned mod_sub(longint unsigned a, longint unsigned b);
        return (a + P - b) % P;
    endfunction

    function automatic longint unsigned mod_mul(longint unsigned a, longint unsigned b);
        return (a * b) % P;
    endfunction

    function automatic ext_t ext_add(ext_t x, ext_t y);
        return pack(mod_add(coeff(x, 0), coeff(y, 0)), mod_add(coeff(x, 1), coeff(y, 1)),
                    mod_add(coeff(x, 2), coeff(y, 2)), mod_add(coeff(x, 3), coeff(y, 3)));
    endfunction

    function automatic ext_t ext_sub(ext_t x, ext_t y);
        return pack(mod_sub(coeff(x, 0), coeff(y, 0)), mod_sub(coeff(x, 1), coeff(y, 1)),
                    mod_sub(coeff(x, 2), coeff(y, 2)), mod_sub(coeff(x, 3), coeff(y, 3)));
    endfunction

    // GF(p^2) = GF(p)[i] / (i^2 + 1), then GF(p^4) = GF(p^2)[u] / (u^2 - 2 - i)
    function automatic ext_t ext_mul(ext_t x, ext_t y);
        longint unsigned a0, a1, b0, b1, c0, c1, d0, d1;
        longint unsigned ac0, ac1, bd0, bd1, ad0, ad1, bc0, bc1;
        a0 = coeff(x, 0);
        a1 = coeff(x, 1);
        b0 = coeff(x, 2);
        b1 = coeff(x, 3);
        c0 = coeff(y, 0);
        c1 = coeff(y, 1);
        d0 = coeff(y, 2);
        d1 = coeff(y, 3);
        ac0 = mod_sub(mod_mul(a0, c0), mod_mul(a1, c1));
        ac1 = mod_add(mod_mul(a0, c1), mod_mul(a1, c0));
        bd0 = mod_sub(mod_mul(b0, d0), mod_mul(b1, d1));
        bd1 = mod_add(mod_mul(b0, d1), mod_mul(b1, d0));
        ad0 = mod_sub(mod_mul(a0, d0), mod_mul(a1, d1));
        ad1 = mod_add(mod_mul(a0, d1), mod_mul(a1, d0));
        bc0 = mod_sub(mod_mul(b0, c0), mod_mul(b1, c1));
        bc1 = mod_add(mod_mul(b0, c1), mod_mul(b1, c0));
        // (2 + i) BD
        return pack(mod_add(ac0, mod_sub(mod_add(bd0, bd0), bd1)),
                    mod_add(ac1, mod_add(bd0, mod_add(bd1, bd1))),
                    mod_add(ad0, bc0),
                    mod_add(ad1, bc1));
    endfunction

    function automatic ext_t ext_double(ext_t x);
        return ext_add(x, x);
    endfunction

    function automatic bit ext_canonical(ext_t x);
        for (int n = 0; n < 4; n++) begin
            if (x[32 * n + 31] !== 1'b0 || coeff(x, n) >= P) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // xorshift64, the same sequence in every simulator
    class generator;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 0) begin
                state = 1;
            end
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function longint unsigned below(longint unsigned bound);
            return next() % bound;
        endfunction

        function longint unsigned base();
            return below(P);
        endfunction

        function ext_t ext();
            return pack(base(), base(), base(), base());
        endfunction
    endclass

endpackage
