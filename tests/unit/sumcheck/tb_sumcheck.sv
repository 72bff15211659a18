// Unit bench of lue_sumcheck against a column model in the bench.
module tb_sumcheck;

    import lue_pkg::*;

    localparam int M = LANE_MULTIPLIERS;
    localparam logic [30:0] P = 31'h7fff_ffff;
    localparam int TIMEOUT = 20000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic                  rst;
    logic                  start;
    logic [3:0]            table_log2;
    logic                  challenge_valid;
    ext_t                  challenge;
    logic                  table_inverse_valid;
    logic [8:0]            table_inverse_row;
    ext_t                  table_inverse_value;
    logic [1:0]            copy_read;
    logic [6:0]            copy_address;
    logic [1:0]            copy_data_valid;
    logic [1:0][63:0]      copy_data;
    logic                  active;
    logic [M-1:0][30:0]    unit_a;
    logic [M-1:0][30:0]    unit_b;
    logic [M-1:0][30:0]    pool_a;
    logic [M-1:0][30:0]    pool_b;
    logic [M-1:0][30:0]    pool_y;
    logic                  round_valid;
    ext_t                  round_g0;
    ext_t                  round_g1;
    ext_t                  round_g2;
    logic                  final_valid;
    ext_t                  final_m;
    ext_t                  final_t;
    logic                  busy;
    logic                  clearing;

    lue_sumcheck u_dut (
        .clk                (clk),
        .rst                (rst),
        .start              (start),
        .table_log2         (table_log2),
        .challenge_valid    (challenge_valid),
        .challenge          (challenge),
        .table_inverse_valid(table_inverse_valid),
        .table_inverse_row  (table_inverse_row),
        .table_inverse_value(table_inverse_value),
        .copy_read          (copy_read),
        .copy_address       (copy_address),
        .copy_data_valid    (copy_data_valid),
        .copy_data          (copy_data),
        .active             (active),
        .mul_a              (unit_a),
        .mul_b              (unit_b),
        .mul_y              (pool_y),
        .round_valid        (round_valid),
        .round_g0           (round_g0),
        .round_g1           (round_g1),
        .round_g2           (round_g2),
        .final_valid        (final_valid),
        .final_m            (final_m),
        .final_t            (final_t),
        .busy               (busy),
        .clearing           (clearing)
    );

    // multiplier pool
    // While the unit is not active the pool multiplies noise, as it would for
    // the batch inverter.
    logic [M-1:0][30:0] noise_a;
    logic [M-1:0][30:0] noise_b;

    always @(posedge clk) begin
        for (int j = 0; j < M; j++) begin
            noise_a[j] <= 31'($urandom());
            noise_b[j] <= 31'($urandom());
        end
    end

    assign pool_a = active ? unit_a : noise_a;
    assign pool_b = active ? unit_b : noise_b;

    for (genvar j = 0; j < M; j++) begin : g_pool
        lue_m31_mul #(
            .STAGES(MUL_STAGES)
        ) u_mul (
            .clk(clk),
            .a  (pool_a[j]),
            .b  (pool_b[j]),
            .y  (pool_y[j])
        );
    end

    // counter banks
    // Each returns the word in the cycle after its copy read and zeroes it.
    logic [63:0] bank [2][128];
    int          bank_reads [2][128];

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            copy_data_valid[b] <= copy_read[b];
            if (copy_read[b] === 1'b1) begin
                copy_data[b] <= bank[b][copy_address];
                bank[b][copy_address] <= 64'd0;
                bank_reads[b][copy_address] <= bank_reads[b][copy_address] + 1;
            end else begin
                copy_data[b] <= 'x;
            end
        end
    end

    // reference arithmetic, schoolbook over GF(p), GF(p^2) and GF(p^4)
    typedef logic [30:0] word_t;

    function automatic word_t add_p(word_t a, word_t b);
        logic [31:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        if (sum >= {1'b0, P}) sum = sum - {1'b0, P};
        return sum[30:0];
    endfunction

    function automatic word_t sub_p(word_t a, word_t b);
        return add_p(a, (b == 0) ? 31'd0 : P - b);
    endfunction

    function automatic word_t mul_p(word_t a, word_t b);
        logic [63:0] product;
        product = {33'd0, a} * {33'd0, b};
        return 31'(product % {33'd0, P});
    endfunction

    function automatic ext_t pack(word_t a0, word_t a1, word_t b0, word_t b1);
        return {1'b0, b1, 1'b0, b0, 1'b0, a1, 1'b0, a0};
    endfunction

    function automatic word_t coeff(ext_t x, int n);
        return x[32 * n +: 31];
    endfunction

    function automatic ext_t add_e(ext_t x, ext_t y);
        return pack(add_p(coeff(x, 0), coeff(y, 0)), add_p(coeff(x, 1), coeff(y, 1)),
                    add_p(coeff(x, 2), coeff(y, 2)), add_p(coeff(x, 3), coeff(y, 3)));
    endfunction

    function automatic ext_t sub_e(ext_t x, ext_t y);
        return pack(sub_p(coeff(x, 0), coeff(y, 0)), sub_p(coeff(x, 1), coeff(y, 1)),
                    sub_p(coeff(x, 2), coeff(y, 2)), sub_p(coeff(x, 3), coeff(y, 3)));
    endfunction

    function automatic ext_t scale_e(ext_t x, word_t s);
        return pack(mul_p(coeff(x, 0), s), mul_p(coeff(x, 1), s), mul_p(coeff(x, 2), s), mul_p(coeff(x, 3), s));
    endfunction

    // (x0 + x1 i)(y0 + y1 i) with i^2 = -1
    function automatic logic [61:0] mul_q(word_t x0, word_t x1, word_t y0, word_t y1);
        word_t re;
        word_t im;
        re = sub_p(mul_p(x0, y0), mul_p(x1, y1));
        im = add_p(mul_p(x0, y1), mul_p(x1, y0));
        return {im, re};
    endfunction

    // (A + B u)(C + D u) = AC + (2 + i) BD + (AD + BC) u
    function automatic ext_t mul_e(ext_t x, ext_t y);
        logic [61:0] ac;
        logic [61:0] bd;
        logic [61:0] ad;
        logic [61:0] bc;
        word_t nr0;
        word_t nr1;
        ac = mul_q(coeff(x, 0), coeff(x, 1), coeff(y, 0), coeff(y, 1));
        bd = mul_q(coeff(x, 2), coeff(x, 3), coeff(y, 2), coeff(y, 3));
        ad = mul_q(coeff(x, 0), coeff(x, 1), coeff(y, 2), coeff(y, 3));
        bc = mul_q(coeff(x, 2), coeff(x, 3), coeff(y, 0), coeff(y, 1));
        nr0 = sub_p(add_p(bd[30:0], bd[30:0]), bd[61:31]);
        nr1 = add_p(bd[30:0], add_p(bd[61:31], bd[61:31]));
        return pack(add_p(ac[30:0], nr0), add_p(ac[61:31], nr1), add_p(ad[30:0], bc[30:0]), add_p(ad[61:31], bc[61:31]));
    endfunction

    function automatic ext_t random_ext();
        return pack(31'($urandom() % P), 31'($urandom() % P), 31'($urandom() % P), 31'($urandom() % P));
    endfunction

    function automatic ext_t constant_e(word_t value);
        return pack(value, 31'd0, 31'd0, 31'd0);
    endfunction

    // g(r) from g(0), g(1), g(2), by Lagrange's form with 1/2 = 2^30
    function automatic ext_t interpolate(ext_t g0, ext_t g1, ext_t g2, ext_t r);
        ext_t one;
        ext_t two;
        ext_t r_less_one;
        ext_t r_less_two;
        ext_t term0;
        ext_t term1;
        ext_t term2;
        one = constant_e(31'd1);
        two = constant_e(31'd2);
        r_less_one = sub_e(r, one);
        r_less_two = sub_e(r, two);
        term0 = scale_e(mul_e(g0, mul_e(r_less_one, r_less_two)), 31'h4000_0000);
        term1 = mul_e(g1, mul_e(r, r_less_two));
        term2 = scale_e(mul_e(g2, mul_e(r, r_less_one)), 31'h4000_0000);
        return add_e(sub_e(term0, term1), term2);
    endfunction

    // columns as the bench expects them, by local row; the folds work in place,
    // so the inverse column of one sumcheck is the folded one of the last
    ext_t model_m [512];
    ext_t model_t [512];
    ext_t inverse_table [512];
    int   errors = 0;
    int   rounds_checked = 0;
    int   finals_checked = 0;
    int   now = 0;
    int   start_time;
    int   challenge_time;
    int   round_cycles [$];

    function automatic string cycle_list(int values [$]);
        string text;
        text = "";
        foreach (values[n]) begin
            text = {text, $sformatf(" %0d", values[n])};
        end
        return text;
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors < 10) begin
            $error("%s", message);
        end
    endtask

    // control outputs, between edges
    always @(negedge clk) begin
        if (rst === 1'b0) begin
            if ($isunknown({copy_read, active, round_valid, final_valid, busy, clearing})) begin
                fail("control output unknown after reset");
            end
            if (round_valid === 1'b1 && final_valid === 1'b1) begin
                fail("round and final in the same cycle");
            end
        end
    end

    always @(posedge clk) begin
        now <= now + 1;
    end

    task automatic cycle();
        @(posedge clk);
        #1;
    endtask

    // cycles until round_valid (which 0) or final_valid (which 1)
    task automatic wait_for(input int which, output int cycles);
        cycles = 0;
        while ((which == 0 ? round_valid : final_valid) !== 1'b1) begin
            cycle();
            cycles++;
            if (cycles > TIMEOUT) begin
                fail($sformatf("timeout waiting for %s", which == 0 ? "round_valid" : "final_valid"));
                $finish;
            end
        end
    endtask

    task automatic reset_unit();
        int cycles;
        rst = 1'b1;
        start = 1'b0;
        challenge_valid = 1'b0;
        table_inverse_valid = 1'b0;
        repeat (4) cycle();
        rst = 1'b0;
        cycles = 0;
        while (clearing === 1'b1) begin
            if (busy !== 1'b1) begin
                fail("not busy while clearing");
            end
            cycle();
            cycles++;
        end
        if (cycles != 256) begin
            fail($sformatf("clear took %0d cycles", cycles));
        end
        if (busy !== 1'b0) begin
            fail("busy after the clear");
        end
        for (int r = 0; r < 512; r++) begin
            inverse_table[r] = '0;
        end
    endtask

    task automatic load_counts(input int mode);
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 128; w++) begin
                word_t low;
                word_t high;
                case (mode)
                    0: begin
                        low = 31'($urandom() % P);
                        high = 31'($urandom() % P);
                    end
                    1: begin
                        low = 31'($urandom() % 16);
                        high = 31'($urandom() % 16);
                    end
                    default: begin
                        low = P - 31'd1 - 31'($urandom() % 4);
                        high = 31'($urandom() % 3);
                    end
                endcase
                bank[b][w] = {1'b0, high, 1'b0, low};
                bank_reads[b][w] = 0;
            end
        end
    endtask

    task automatic load_inverses(input int rows);
        for (int r = 0; r < rows; r++) begin
            inverse_table[r] = random_ext();
            table_inverse_valid = 1'b1;
            table_inverse_row = 9'(r);
            table_inverse_value = inverse_table[r];
            cycle();
            table_inverse_valid = 1'b0;
            table_inverse_value = 'x;
            repeat (6) cycle();
        end
    endtask

    task automatic pulse_challenge(input ext_t r);
        challenge_valid = 1'b1;
        challenge = r;
        cycle();
        challenge_valid = 1'b0;
        challenge = 'x;
    endtask

    // A sumcheck of the lane's 2^(k-3) local rows, left after round stop_after
    // without its challenge if that comes before the last round.
    task automatic run_sumcheck(input int k, input int stop_after = 0);
        int   size;
        int   cycles;
        ext_t claim;
        ext_t r;

        for (int row = 0; row < 512; row++) begin
            model_m[row] = constant_e(bank[row % 2][row / 4][32 * ((row / 2) % 2) +: 31]);
            model_t[row] = inverse_table[row];
        end
        size = 1 << (k - 3);
        claim = '0;
        for (int row = 0; row < size; row++) begin
            claim = add_e(claim, mul_e(model_m[row], model_t[row]));
        end

        table_log2 = 4'(k);
        start = 1'b1;
        start_time = now;
        cycle();
        start = 1'b0;
        if (busy !== 1'b1) begin
            fail("not busy after start");
        end

        // a challenge during the pass is ignored
        repeat (300) cycle();
        pulse_challenge(random_ext());

        for (int round = 1; round <= k - 3; round++) begin
            ext_t g0;
            ext_t g1;
            ext_t g2;
            wait_for(0, cycles);
            round_cycles.push_back(now - ((round == 1) ? start_time : challenge_time));

            // expected part of the round
            g0 = '0;
            g1 = '0;
            g2 = '0;
            for (int a = 0; a < size / 2; a++) begin
                ext_t m0;
                ext_t m1;
                ext_t t0;
                ext_t t1;
                m0 = model_m[2 * a];
                m1 = model_m[2 * a + 1];
                t0 = model_t[2 * a];
                t1 = model_t[2 * a + 1];
                g0 = add_e(g0, mul_e(m0, t0));
                g1 = add_e(g1, mul_e(m1, t1));
                g2 = add_e(g2, mul_e(sub_e(add_e(m1, m1), m0), sub_e(add_e(t1, t1), t0)));
            end
            if (round_g0 !== g0 || round_g1 !== g1 || round_g2 !== g2) begin
                fail($sformatf("k %0d round %0d: got %h %h %h, expected %h %h %h",
                               k, round, round_g0, round_g1, round_g2, g0, g1, g2));
            end
            if (add_e(round_g0, round_g1) !== claim) begin
                fail($sformatf("k %0d round %0d: g(0) + g(1) is not the claim", k, round));
            end
            rounds_checked++;

            // held for the next cycle, then idle
            g0 = round_g0;
            g1 = round_g1;
            g2 = round_g2;
            cycle();
            if (round_g0 !== g0 || round_g1 !== g1 || round_g2 !== g2) begin
                fail("round sums not held");
            end
            if (round_valid !== 1'b0 || busy !== 1'b0) begin
                fail("round_valid or busy still high");
            end
            if (round == stop_after) begin
                inverse_table = model_t;
                return;
            end

            // challenge after a pause, then the fold
            repeat ($urandom() % 20) cycle();
            r = random_ext();
            claim = interpolate(round_g0, round_g1, round_g2, r);
            challenge_time = now;
            pulse_challenge(r);
            if (busy !== 1'b1) begin
                fail("not busy after the challenge");
            end
            for (int a = 0; a < size / 2; a++) begin
                model_m[a] = add_e(model_m[2 * a], mul_e(r, sub_e(model_m[2 * a + 1], model_m[2 * a])));
                model_t[a] = add_e(model_t[2 * a], mul_e(r, sub_e(model_t[2 * a + 1], model_t[2 * a])));
            end
            size = size / 2;
        end
        inverse_table = model_t;

        wait_for(1, cycles);
        round_cycles.push_back(now - challenge_time);
        if (final_m !== model_m[0] || final_t !== model_t[0]) begin
            fail($sformatf("k %0d final: got %h %h, expected %h %h", k, final_m, final_t, model_m[0], model_t[0]));
        end
        if (mul_e(final_m, final_t) !== claim) begin
            fail($sformatf("k %0d final: m t is not the last claim", k));
        end
        finals_checked++;
        cycle();
        if (busy !== 1'b0 || final_valid !== 1'b0) begin
            fail("busy or final_valid after the final");
        end

        // a challenge after the last round is ignored
        repeat (5) cycle();
        pulse_challenge(random_ext());
        repeat (40) begin
            if (busy !== 1'b0 || round_valid !== 1'b0 || final_valid !== 1'b0 || active !== 1'b0) begin
                fail("activity after a late challenge");
            end
            cycle();
        end

        // every counter copied once and cleared
        for (int b = 0; b < 2; b++) begin
            for (int w = 0; w < 128; w++) begin
                if (bank_reads[b][w] != 1 || bank[b][w] !== 64'd0) begin
                    fail($sformatf("bank %0d word %0d: %0d reads, %h left", b, w, bank_reads[b][w], bank[b][w]));
                end
            end
        end
    endtask

    initial begin
        challenge = 'x;
        table_log2 = '0;
        table_inverse_row = '0;
        table_inverse_value = 'x;
        reset_unit();

        // k = 9 with random counts and inverses
        load_counts(0);
        load_inverses(512);
        run_sumcheck(9);

        // k = 12 with small counts, inverses of the k = 9 run kept for rows 64 up
        load_counts(1);
        load_inverses(64);
        for (int r = 64; r < 512; r++) begin
            if ($urandom() % 2 == 0) begin
                inverse_table[r] = random_ext();
                table_inverse_valid = 1'b1;
                table_inverse_row = 9'(r);
                table_inverse_value = inverse_table[r];
                cycle();
                table_inverse_valid = 1'b0;
                repeat (6) cycle();
            end
        end
        round_cycles.delete();
        run_sumcheck(12);
        $display("tb_sumcheck k 12: cycles from start to round 1, then from each challenge to the next round or final:%s",
                 cycle_list(round_cycles));

        // a new start while a challenge is awaited works on the folded columns
        load_counts(0);
        run_sumcheck(10, 2);
        load_counts(0);
        run_sumcheck(10);

        // reset in the middle of a pass, then the whole inverse column cleared
        load_counts(0);
        table_log2 = 4'd12;
        start = 1'b1;
        cycle();
        start = 1'b0;
        repeat (1500) cycle();
        reset_unit();
        load_counts(2);
        run_sumcheck(12);
        load_counts(2);
        load_inverses(128);
        run_sumcheck(11);

        if (errors != 0) begin
            $error("tb_sumcheck FAILED: %0d errors", errors);
        end else begin
            $display("tb_sumcheck PASSED: %0d rounds and %0d finals checked", rounds_checked, finals_checked);
        end
        $finish;
    end

endmodule
