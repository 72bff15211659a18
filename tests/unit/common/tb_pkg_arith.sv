// Unit bench of the field functions in lue_pkg.
module tb_pkg_arith;

    import lue_pkg::*;

    localparam logic [63:0] P = 64'h7fff_ffff;

    int errors = 0;
    int checked = 0;

    function automatic base_t add_reference(base_t x, base_t z);
        return 31'(({33'd0, x} + {33'd0, z}) % P);
    endfunction

    function automatic base_t sub_reference(base_t x, base_t z);
        return 31'(({33'd0, x} + P - {33'd0, z}) % P);
    endfunction

    function automatic base_t double_reference(base_t x);
        return 31'(({33'd0, x} * 2) % P);
    endfunction

    task automatic expect_base(string name, base_t got, base_t expected);
        checked++;
        if (got !== expected) begin
            errors++;
            if (errors < 10) $error("%s: got %h, expected %h", name, got, expected);
        end
    endtask

    task automatic check_base(base_t x, base_t z);
        expect_base($sformatf("base_add(%h, %h)", x, z), base_add(x, z), add_reference(x, z));
        expect_base($sformatf("base_sub(%h, %h)", x, z), base_sub(x, z), sub_reference(x, z));
        expect_base($sformatf("base_neg(%h)", x), base_neg(x), sub_reference('0, x));
        expect_base($sformatf("base_double(%h)", x), base_double(x), double_reference(x));
    endtask

    function automatic base_t random_base();
        return 31'($urandom() % 32'h7fff_ffff);
    endfunction

    function automatic ext_t random_ext();
        return ext_pack(random_base(), random_base(), random_base(), random_base());
    endfunction

    task automatic check_ext(ext_t x, ext_t z);
        ext_t sum;
        ext_t difference;
        ext_t negated;
        ext_t doubled;
        sum = ext_add(x, z);
        difference = ext_sub(x, z);
        negated = ext_neg(x);
        doubled = ext_double(x);
        for (int n = 0; n < 4; n++) begin
            base_t x_n;
            base_t z_n;
            x_n = ext_coeff(x, 2'(n));
            z_n = ext_coeff(z, 2'(n));
            expect_base($sformatf("ext_add word %0d", n), ext_coeff(sum, 2'(n)), add_reference(x_n, z_n));
            expect_base($sformatf("ext_sub word %0d", n), ext_coeff(difference, 2'(n)), sub_reference(x_n, z_n));
            expect_base($sformatf("ext_neg word %0d", n), ext_coeff(negated, 2'(n)), sub_reference('0, x_n));
            expect_base($sformatf("ext_double word %0d", n), ext_coeff(doubled, 2'(n)), double_reference(x_n));
        end
        checked++;
        if ((sum[31] | sum[63] | sum[95] | sum[127] | difference[31] | difference[63] | difference[95] | difference[127]) !== 1'b0) begin
            errors++;
            $error("extension result with a word's bit 31 set");
        end
    endtask

    base_t edges [10] = '{
        31'd0, 31'd1, 31'd2, 31'h7fff_fffe, 31'h7fff_fffd, 31'h4000_0000,
        31'h3fff_ffff, 31'h4000_0001, 31'h0000_ffff, 31'h5555_5555
    };

    initial begin
        // base functions, every pair of edge values, then random
        foreach (edges[i]) begin
            foreach (edges[j]) begin
                check_base(edges[i], edges[j]);
            end
        end
        for (int n = 0; n < 100000; n++) begin
            check_base(random_base(), random_base());
        end

        // packing
        begin
            ext_t packed_value;
            packed_value = ext_pack(31'h1234_5678, 31'h7fff_fffe, 31'd0, 31'h4000_0000);
            checked++;
            if (packed_value !== 128'h4000_0000_0000_0000_7fff_fffe_1234_5678) begin
                errors++;
                $error("ext_pack: got %h", packed_value);
            end
            checked++;
            if (ext_from_base(31'h7fff_fffe) !== 128'h7fff_fffe) begin
                errors++;
                $error("ext_from_base: got %h", ext_from_base(31'h7fff_fffe));
            end
        end

        // extension functions
        foreach (edges[i]) begin
            check_ext(ext_pack(edges[i], edges[9 - i], edges[(i + 3) % 10], edges[(i + 7) % 10]),
                      ext_pack(edges[(i + 1) % 10], edges[i], edges[9 - i], edges[(i + 5) % 10]));
        end
        for (int n = 0; n < 20000; n++) begin
            check_ext(random_ext(), random_ext());
        end

        if (errors != 0) begin
            $error("tb_pkg_arith FAILED: %0d errors in %0d checks", errors, checked);
        end else begin
            $display("tb_pkg_arith PASSED: %0d checks", checked);
        end
        $finish;
    end

endmodule
