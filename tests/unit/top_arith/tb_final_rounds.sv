// Unit bench of the last three sumcheck rounds.
`timescale 1ns / 100ps

module tb_final_rounds;
    import top_arith_ref_pkg::*;

    logic clk;
    logic rst;
    logic load;
    ext_t lane_m [8];
    ext_t lane_t [8];
    logic round_valid;
    ext_t round_g0;
    ext_t round_g1;
    ext_t round_g2;
    logic challenge_valid;
    ext_t challenge;
    logic final_valid;
    ext_t final_m;
    ext_t final_t;
    logic busy;

    lue_final_rounds dut (
        .clk             (clk),
        .rst             (rst),
        .load            (load),
        .lane_m          (lane_m),
        .lane_t          (lane_t),
        .round_valid     (round_valid),
        .round_g0        (round_g0),
        .round_g1        (round_g1),
        .round_g2        (round_g2),
        .challenge_valid (challenge_valid),
        .challenge       (challenge),
        .final_valid     (final_valid),
        .final_m         (final_m),
        .final_t         (final_t),
        .busy            (busy)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    generator        random;
    longint unsigned seed;
    longint unsigned cycle;
    int              errors;
    int              rounds_checked;
    int              finals_checked;
    int              ignored_challenges;
    bit              watching;
    logic            round_valid_last;
    logic            final_valid_last;

    task automatic fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endtask

    // control outputs are known and pulse for one cycle
    always @(posedge clk) begin
        cycle++;
        if (watching && !rst) begin
            if ($isunknown({round_valid, final_valid, busy})) begin
                fail("control output unknown after reset");
            end
            if (round_valid && round_valid_last) begin
                fail("round_valid longer than one cycle");
            end
            if (final_valid && final_valid_last) begin
                fail("final_valid longer than one cycle");
            end
            if ((round_valid || final_valid) && busy) begin
                fail("busy with a result");
            end
        end
        round_valid_last <= round_valid;
        final_valid_last <= final_valid;
    end

    // reference
    ext_t model_m [8];
    ext_t model_t [8];
    ext_t model_g0;
    ext_t model_g1;
    ext_t model_g2;

    function automatic void model_round(int pairs);
        model_g0 = '0;
        model_g1 = '0;
        model_g2 = '0;
        for (int j = 0; j < pairs; j++) begin
            model_g0 = ext_add(model_g0, ext_mul(model_m[2 * j], model_t[2 * j]));
            model_g1 = ext_add(model_g1, ext_mul(model_m[2 * j + 1], model_t[2 * j + 1]));
            model_g2 = ext_add(model_g2, ext_mul(ext_sub(ext_double(model_m[2 * j + 1]), model_m[2 * j]),
                                                 ext_sub(ext_double(model_t[2 * j + 1]), model_t[2 * j])));
        end
    endfunction

    function automatic void model_fold(int pairs, ext_t r);
        for (int j = 0; j < pairs; j++) begin
            model_m[j] = ext_add(model_m[2 * j], ext_mul(r, ext_sub(model_m[2 * j + 1], model_m[2 * j])));
            model_t[j] = ext_add(model_t[2 * j], ext_mul(r, ext_sub(model_t[2 * j + 1], model_t[2 * j])));
        end
    endfunction

    // Inputs change one time step after the edge, outputs are read there too.
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic randomize_lanes();
        for (int e = 0; e < 8; e++) begin
            lane_m[e] = random.ext();
            lane_t[e] = random.ext();
        end
    endtask

    task automatic start(ext_t m [8], ext_t t [8]);
        load = 1'b1;
        for (int e = 0; e < 8; e++) begin
            lane_m[e] = m[e];
            lane_t[e] = t[e];
            model_m[e] = m[e];
            model_t[e] = t[e];
        end
        step();
        load = 1'b0;
        randomize_lanes();
    endtask

    // Waits for a result, with a stray challenge now and then while busy.
    task automatic wait_for(bit final_round);
        int cycles;
        cycles = 0;
        while (!(final_round ? final_valid : round_valid)) begin
            if (round_valid || final_valid) begin
                fail("unexpected result");
            end
            challenge_valid = busy && (random.below(16) == 0);
            challenge = random.ext();
            ignored_challenges += challenge_valid;
            step();
            challenge_valid = 1'b0;
            cycles++;
            if (cycles > 2000) begin
                fail("no result");
                break;
            end
        end
    endtask

    task automatic run_rounds(int delay_choice);
        ext_t r;
        for (int round = 0; round < 3; round++) begin
            int delay;
            model_round(4 >> round);
            wait_for(1'b0);
            if (round_g0 !== model_g0 || round_g1 !== model_g1 || round_g2 !== model_g2) begin
                fail($sformatf("round %0d: g %032h %032h %032h, expected %032h %032h %032h", round, round_g0,
                               round_g1, round_g2, model_g0, model_g1, model_g2));
            end
            rounds_checked++;
            delay = (delay_choice >= 0) ? delay_choice : int'(random.below(4) == 0 ? 0 : random.below(40));
            repeat (delay) begin
                step();
                if (busy || round_valid) begin
                    fail("not waiting for the challenge");
                end
            end
            if (round_g0 !== model_g0 || round_g1 !== model_g1 || round_g2 !== model_g2) begin
                fail($sformatf("round %0d: g not held", round));
            end
            r = random.ext();
            challenge_valid = 1'b1;
            challenge = r;
            step();
            challenge_valid = 1'b0;
            challenge = random.ext();
            if (!busy) begin
                fail("challenge not taken");
            end
            model_fold(4 >> round, r);
        end
        wait_for(1'b1);
        if (final_m !== model_m[0] || final_t !== model_t[0]) begin
            fail($sformatf("final m %032h t %032h, expected %032h %032h", final_m, final_t, model_m[0],
                           model_t[0]));
        end
        finals_checked++;
    endtask

    ext_t m_set [8];
    ext_t t_set [8];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random = new(seed);
        $display("seed %0d", seed);
        cycle = 0;
        errors = 0;
        rounds_checked = 0;
        finals_checked = 0;
        ignored_challenges = 0;
        watching = 1'b0;
        rst = 1'b1;
        load = 1'b0;
        challenge_valid = 1'b0;
        challenge = '0;
        randomize_lanes();
        repeat (4) step();
        rst = 1'b0;
        watching = 1'b1;
        repeat (3) step();
        if (busy || round_valid || final_valid) begin
            fail("active after reset");
        end

        // a challenge while idle is ignored
        challenge_valid = 1'b1;
        step();
        challenge_valid = 1'b0;
        repeat (3) step();
        if (busy || round_valid || final_valid) begin
            fail("idle challenge taken");
        end

        // multiplicities as base values, zeros, p - 1
        for (int e = 0; e < 8; e++) begin
            m_set[e] = pack(random.below(4096), 0, 0, 0);
            t_set[e] = random.ext();
        end
        start(m_set, t_set);
        run_rounds(0);
        for (int e = 0; e < 8; e++) begin
            m_set[e] = '0;
            t_set[e] = '0;
        end
        start(m_set, t_set);
        run_rounds(1);
        for (int e = 0; e < 8; e++) begin
            m_set[e] = pack(P - 1, P - 1, P - 1, P - 1);
            t_set[e] = pack(P - 1, P - 1, P - 1, P - 1);
        end
        start(m_set, t_set);
        run_rounds(2);

        // random pairs and challenges
        for (int n = 0; n < 40; n++) begin
            for (int e = 0; e < 8; e++) begin
                m_set[e] = random.ext();
                t_set[e] = random.ext();
            end
            start(m_set, t_set);
            run_rounds(-1);
            repeat (int'(random.below(5))) step();
        end

        // a load restarts the rounds
        for (int e = 0; e < 8; e++) begin
            m_set[e] = random.ext();
            t_set[e] = random.ext();
        end
        start(m_set, t_set);
        repeat (60) step();
        for (int e = 0; e < 8; e++) begin
            m_set[e] = random.ext();
            t_set[e] = random.ext();
        end
        start(m_set, t_set);
        run_rounds(-1);

        // nothing more after the final result
        challenge_valid = 1'b1;
        step();
        challenge_valid = 1'b0;
        repeat (200) begin
            step();
            if (busy || round_valid || final_valid) begin
                fail("active after the final result");
            end
        end

        if (rounds_checked != 3 * 44 || finals_checked != 44 || ignored_challenges == 0) begin
            fail($sformatf("%0d rounds, %0d finals, %0d stray challenges", rounds_checked, finals_checked,
                           ignored_challenges));
        end
        if (errors != 0) begin
            $fatal(1, "FAILED: %0d errors", errors);
        end
        $display("tb_final_rounds PASSED: %0d rounds and %0d final pairs checked, %0d stray challenges ignored", rounds_checked,
                 finals_checked, ignored_challenges);
        $finish;
    end

endmodule
