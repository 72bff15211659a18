// Unit bench of lue_lane: batch inversion through the down and up buses, against the field model.
module tb_lue_lane;

    import lue_pkg::*;

    `include "lue_field_model.svh"

    localparam int F = FRAME;
    localparam int PERIOD = SLOT_PERIOD;
    localparam int LANE = 5;
    localparam int RETURN_DELAY = 104;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic         rst;
    logic         scan_en;
    logic         test_mode;
    logic [5:0]   scan_in;
    logic [5:0]   scan_out;
    logic         dn_valid;
    logic [2:0]   dn_op;
    logic [7:0]   dn_sel;
    logic [15:0]  dn_info;
    logic [255:0] dn_data;
    logic         up_valid;
    logic [2:0]   up_op;
    logic [15:0]  up_info;
    logic [255:0] up_data;
    logic         up_busy;

    lue_lane u_lane (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .dn_lane_id(3'(LANE)),
        .dn_valid  (dn_valid),
        .dn_op     (dn_op),
        .dn_sel    (dn_sel),
        .dn_info   (dn_info),
        .dn_data   (dn_data),
        .up_valid  (up_valid),
        .up_op     (up_op),
        .up_info   (up_info),
        .up_data   (up_data),
        .up_busy   (up_busy)
    );

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string message);
        errors++;
        if (errors < 20) $error("cycle %0d: %s", cycle, message);
    endtask

    // batches the bench has sent
    typedef struct {
        int          number;
        bit          query;
        bit          dropped;
        longint      values [64];
        bit          counted [64];
        ext_value_t  alpha;
        int          start_cycle;
        int          next_value;
        int          last_inverse_cycle;
    } batch_t;

    batch_t batches [$];
    ext_value_t query_expected;
    int totals_seen = 0;
    int inverses_seen = 0;
    int query_sums_seen = 0;
    int forward_latency = -1;
    int rounds_seen = 0;
    int round_a_cycle = 0;
    int finals_seen = 0;
    ext_value_t round_expected [3];
    ext_value_t final_expected [2];
    event round_done;
    int backward_latency = -1;

    // down bus: a TOTAL_INV due in a cycle goes before any beat
    typedef struct {
        int           due;
        int           deadline;
        logic [2:0]   op;
        logic [15:0]  info;
        logic [255:0] data;
    } transfer_t;

    transfer_t beats_pending [$];
    transfer_t returns_pending [$];
    int return_arrivals [$];

    always @(negedge clk) begin
        dn_valid <= 1'b0;
        dn_op <= DN_NOP;
        dn_sel <= '0;
        dn_info <= '0;
        dn_data <= '0;
        if (returns_pending.size() > 0 && returns_pending[0].due <= cycle) begin
            dn_valid <= 1'b1;
            dn_op <= returns_pending[0].op;
            dn_sel <= 8'(1 << LANE);
            dn_data <= returns_pending[0].data;
            if (returns_pending[0].due != cycle) fail("TOTAL_INV late in the bench");
            return_arrivals.push_back(cycle);
            void'(returns_pending.pop_front());
        end else if (beats_pending.size() > 0 && beats_pending[0].due <= cycle) begin
            dn_valid <= 1'b1;
            dn_op <= beats_pending[0].op;
            dn_sel <= (beats_pending[0].op == DN_ALPHA) ? 8'h00 : 8'(1 << LANE);
            dn_info <= beats_pending[0].info;
            dn_data <= beats_pending[0].data;
            if (cycle > beats_pending[0].deadline) fail("beat past its deadline in the bench");
            void'(beats_pending.pop_front());
        end
    end

    // up bus checks
    function automatic int find_batch(int number);
        for (int n = batches.size() - 1; n >= 0; n--) begin
            if (batches[n].number % 64 == number && !batches[n].dropped) return n;
        end
        return -1;
    endfunction

    function automatic ext_value_t difference(ext_value_t alpha, longint v);
        ext_value_t d;
        d = alpha;
        d[0] = f_sub(alpha[0], v);
        return d;
    endfunction

    // the inverse of zero is zero
    function automatic ext_value_t expected_inverse(int n, int value);
        return e_inv(difference(batches[n].alpha, batches[n].values[value]));
    endfunction

    // The total is the product of the differences with a zero one taken as 1.
    function automatic ext_value_t chain_difference(ext_value_t alpha, longint v);
        ext_value_t d;
        d = difference(alpha, v);
        if (e_pack(d) == '0) d[0] = 1;
        return d;
    endfunction

    always @(negedge clk) begin
        if (rst === 1'b0) begin
            if ($isunknown({up_valid, up_op, up_info, up_busy})) fail("up-bus control unknown after reset");
            if ($isunknown(up_data)) fail("up_data unknown after reset");
        end
        if (rst === 1'b0 && up_valid === 1'b1) begin
            case (up_op)
                UP_TOTAL: begin
                    int n;
                    ext_value_t total;
                    transfer_t back;
                    n = find_batch(int'(up_info[5:0]));
                    totals_seen++;
                    if (n < 0) begin
                        fail($sformatf("TOTAL of unknown batch %0d", up_info[5:0]));
                    end else begin
                        total = '{1, 0, 0, 0};
                        for (int i = 0; i < 64; i++) total = e_mul(total, chain_difference(batches[n].alpha, batches[n].values[i]));
                        if (up_data[127:0] !== e_pack(total)) begin
                            fail($sformatf("TOTAL of batch %0d: got %h, expected %h", batches[n].number, up_data[127:0], e_pack(total)));
                        end
                        if (forward_latency < 0) forward_latency = cycle - batches[n].start_cycle;
                        if (cycle - batches[n].start_cycle != forward_latency) fail("TOTAL latency changed");
                        // a TOTAL on up_* in cycle c reaches the top's register at c + 1
                        back.due = cycle + RETURN_DELAY;
                        back.op = DN_TOTAL_INV;
                        back.data = {128'd0, e_pack(e_inv(e_unpack(up_data[127:0])))};
                        returns_pending.push_back(back);
                    end
                end
                UP_INVERSE: begin
                    int n;
                    int value;
                    ext_value_t expected;
                    inverses_seen++;
                    n = find_batch(int'(up_info[11:6]));
                    value = int'(up_info[5:0]);
                    if (n < 0) begin
                        fail($sformatf("INVERSE of unknown batch %0d", up_info[11:6]));
                    end else begin
                        if (value != batches[n].next_value) fail($sformatf("batch %0d: value %0d, expected %0d", batches[n].number, value, batches[n].next_value));
                        if (value == 63) begin
                            int arrival;
                            arrival = return_arrivals.pop_front();
                            if (backward_latency < 0) backward_latency = cycle - arrival;
                            if (cycle - arrival > backward_latency + F || cycle - arrival < backward_latency - F) fail("INVERSE latency out of range");
                        end else if (cycle - batches[n].last_inverse_cycle != F) begin
                            fail("inverses not one frame apart");
                        end
                        batches[n].last_inverse_cycle = cycle;
                        batches[n].next_value = value - 1;
                        expected = expected_inverse(n, value);
                        if (up_data[127:0] !== e_pack(expected)) begin
                            fail($sformatf("batch %0d value %0d: got %h, expected %h", batches[n].number, value, up_data[127:0], e_pack(expected)));
                        end
                        if (up_data[255:128] !== '0) fail("INVERSE upper half not zero");
                        if (up_info[12] !== batches[n].query) fail("INVERSE kind");
                        if (up_info[13] !== (batches[n].query && batches[n].counted[value])) fail("INVERSE counted bit");
                        if (batches[n].query && batches[n].counted[value]) query_expected = e_add(query_expected, expected);
                    end
                end
                UP_QUERY_SUM: begin
                    query_sums_seen++;
                    if (up_data[127:0] !== e_pack(query_expected)) fail($sformatf("QUERY_SUM: got %h, expected %h", up_data[127:0], e_pack(query_expected)));
                end
                UP_ROUND_A: begin
                    rounds_seen++;
                    round_a_cycle = cycle;
                    if (up_data !== {e_pack(round_expected[1]), e_pack(round_expected[0])}) begin
                        fail($sformatf("ROUND_A of round %0d: got %h, expected %h %h", rounds_seen, up_data, e_pack(round_expected[1]), e_pack(round_expected[0])));
                    end
                end
                UP_ROUND_B: begin
                    if (up_data !== {128'd0, e_pack(round_expected[2])}) fail($sformatf("ROUND_B of round %0d", rounds_seen));
                    if (cycle != round_a_cycle + 1) fail("ROUND_B not in the cycle after ROUND_A");
                    -> round_done;
                end
                UP_FINAL: begin
                    finals_seen++;
                    if (up_data !== {e_pack(final_expected[1]), e_pack(final_expected[0])}) fail("FINAL");
                    -> round_done;
                end
                default: fail($sformatf("unexpected up op %0d", up_op));
            endcase
        end
    end

    // stimulus
    int next_number = LANE;

    task automatic send_alpha(ext_value_t alpha, bit query, int due);
        transfer_t t;
        t.due = due;
        t.deadline = due + PERIOD;
        t.op = DN_ALPHA;
        t.info = {15'd0, query};
        t.data = {128'd0, e_pack(alpha)};
        beats_pending.push_back(t);
    endtask

    // one batch in slot cycle t0; beat j goes out between its earliest cycle and t0 + 8F j
    task automatic send_batch(ext_value_t alpha, bit query, int t0, int style, int abort_beat, longint fixed_value);
        batch_t b;
        transfer_t t;
        int due;
        b.number = next_number;
        next_number += 8;
        b.query = query;
        b.alpha = alpha;
        b.dropped = (abort_beat >= 0);
        b.next_value = 63;
        b.start_cycle = t0 + 2;
        b.last_inverse_cycle = 0;
        for (int i = 0; i < 64; i++) begin
            b.values[i] = (fixed_value >= 0 && (i == 37 || i == 0)) ? fixed_value : longint'($urandom_range(0, 32'h7fff_fffe));
            b.counted[i] = 1'($urandom_range(0, 1));
        end
        if (style == 3) begin
            b.values[0] = 0;
            b.values[63] = P - 1;
        end
        for (int j = 0; j < 8; j++) begin
            if (abort_beat >= 0 && j >= abort_beat) break;
            case (style)
                0: due = t0 + 8 * F * j;
                1: due = t0 + j;
                default: due = (j == 0) ? t0 : t0 + 8 * F * j - $urandom_range(0, 8 * F - 2);
            endcase
            t.due = due;
            t.deadline = t0 + 8 * F * j;
            t.op = DN_BEAT;
            t.info = {4'd0, 3'((b.number / 8) % 8), 6'(b.number % 64), 3'(j)};
            for (int s = 0; s < 8; s++) begin
                t.data[32 * s +: 32] = {b.counted[8 * j + s], b.values[8 * j + s][30:0]};
            end
            beats_pending.push_back(t);
        end
        if (abort_beat >= 0) begin
            t.due = t0 + 8 * F * abort_beat + 1;
            t.deadline = t.due + 8 * F;
            t.op = DN_ABORT;
            t.info = '0;
            t.data = '0;
            beats_pending.push_back(t);
        end
        batches.push_back(b);
    endtask

    function automatic ext_value_t random_alpha();
        ext_value_t a;
        for (int n = 0; n < 4; n++) a[n] = longint'($urandom_range(0, 32'h7fff_fffe));
        return a;
    endfunction

    task automatic wait_cycle(int target);
        while (cycle < target) @(posedge clk);
    endtask

    initial begin
        ext_value_t alpha;
        ext_value_t base_alpha;
        int slot;

        rst = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        query_expected = e_zero();
        repeat (20) @(posedge clk);
        rst = 1'b0;
        repeat (4) @(posedge clk);
        while (up_busy !== 1'b0) @(posedge clk);
        if (cycle > 320) fail("lane still busy 300 cycles after reset");

        // table batches back to back, then queries right behind them
        slot = cycle + 20;
        alpha = random_alpha();
        send_alpha(alpha, 1'b0, slot - 10);
        send_batch(alpha, 1'b0, slot, 0, -1, -1);
        send_batch(alpha, 1'b0, slot + PERIOD, 1, -1, -1);
        send_batch(alpha, 1'b0, slot + 2 * PERIOD, 2, -1, -1);
        alpha = random_alpha();
        send_alpha(alpha, 1'b1, slot + 2 * PERIOD + 8 * F * 7 + 5);
        send_batch(alpha, 1'b1, slot + 3 * PERIOD, 2, -1, -1);
        send_batch(alpha, 1'b1, slot + 4 * PERIOD, 0, 3, -1);
        send_batch(alpha, 1'b1, slot + 5 * PERIOD, 3, -1, -1);
        send_batch(alpha, 1'b1, slot + 6 * PERIOD, 1, -1, -1);
        wait_cycle(slot + 8 * PERIOD + 300);

        // alpha in the base field with one value equal to it, after a pause of one period
        query_expected = e_zero();
        slot = slot + 9 * PERIOD;
        base_alpha = '{longint'($urandom_range(1, 32'h7fff_fffe)), 0, 0, 0};
        send_alpha(base_alpha, 1'b1, slot - 30);
        send_batch(base_alpha, 1'b1, slot, 2, -1, base_alpha[0]);
        send_batch(base_alpha, 1'b1, slot + PERIOD, 2, -1, -1);
        wait_cycle(slot + 3 * PERIOD + 300);

        // table again
        slot = slot + 4 * PERIOD;
        alpha = random_alpha();
        send_alpha(alpha, 1'b0, slot - 3);
        send_batch(alpha, 1'b0, slot, 2, -1, -1);
        send_batch(alpha, 1'b0, slot + PERIOD, 0, -1, -1);
        wait_cycle(slot + 3 * PERIOD + 300);

        // Counts, a table of 2^9 rows (one batch a lane) and a sumcheck over
        // the lane's 64 local rows, checked round by round.
        begin
            ext_value_t multiplicity [64];
            ext_value_t inverse [64];
            ext_value_t challenge;
            ext_value_t m0, m1, t0, t1;
            ext_value_t g [3];
            int size;
            int table_batch;
            transfer_t t;

            for (int r = 0; r < 64; r++) multiplicity[r] = e_zero();
            for (int n = 0; n < 300; n++) begin
                int row;
                row = (n < 64) ? n : $urandom_range(0, 63);
                if (n % 7 == 3) row = 17;
                multiplicity[row][0] = multiplicity[row][0] + 1;
                t.due = cycle + 5 + n;
                t.deadline = t.due + 8;
                t.op = DN_COUNT;
                t.info = '0;
                t.data = $urandom();
                t.data[32 * LANE +: 32] = {$urandom_range(0, 1) == 1 ? 23'h7fffff : 23'd0, 9'(row)};
                beats_pending.push_back(t);
            end
            wait_cycle(cycle + 320);

            slot = slot + 6 * PERIOD;
            alpha = random_alpha();
            next_number = LANE;
            send_alpha(alpha, 1'b0, slot - 3);
            table_batch = batches.size();
            send_batch(alpha, 1'b0, slot, 2, -1, -1);
            while (batches[table_batch].next_value != -1) @(posedge clk);
            repeat (10) @(posedge clk);
            for (int r = 0; r < 64; r++) inverse[r] = expected_inverse(table_batch, r);

            t.due = cycle + 2;
            t.deadline = t.due + 8;
            t.op = DN_SUMCHECK;
            t.info = 16'd9;
            t.data = '0;
            beats_pending.push_back(t);
            size = 64;
            while (size > 1) begin
                for (int n = 0; n < 3; n++) round_expected[n] = e_zero();
                for (int a = 0; a < size / 2; a++) begin
                    m0 = multiplicity[2 * a];
                    m1 = multiplicity[2 * a + 1];
                    t0 = inverse[2 * a];
                    t1 = inverse[2 * a + 1];
                    round_expected[0] = e_add(round_expected[0], e_mul(m0, t0));
                    round_expected[1] = e_add(round_expected[1], e_mul(m1, t1));
                    g[0] = e_add(m1, m1);
                    g[1] = e_add(t1, t1);
                    for (int n = 0; n < 4; n++) begin
                        g[0][n] = f_sub(g[0][n], m0[n]);
                        g[1][n] = f_sub(g[1][n], t0[n]);
                    end
                    round_expected[2] = e_add(round_expected[2], e_mul(g[0], g[1]));
                end
                @(round_done);
                if (u_lane.up_busy !== 1'b0 && u_lane.up_busy !== 1'b1) fail("up_busy unknown in the sumcheck");
                challenge = random_alpha();
                for (int a = 0; a < size / 2; a++) begin
                    ext_value_t dm, dt;
                    for (int n = 0; n < 4; n++) begin
                        dm[n] = f_sub(multiplicity[2 * a + 1][n], multiplicity[2 * a][n]);
                        dt[n] = f_sub(inverse[2 * a + 1][n], inverse[2 * a][n]);
                    end
                    multiplicity[a] = e_add(multiplicity[2 * a], e_mul(challenge, dm));
                    inverse[a] = e_add(inverse[2 * a], e_mul(challenge, dt));
                end
                size = size / 2;
                final_expected[0] = multiplicity[0];
                final_expected[1] = inverse[0];
                repeat (3) @(posedge clk);
                t.due = cycle + 1;
                t.deadline = t.due + 8;
                t.op = DN_CHALLENGE;
                t.info = '0;
                t.data = {128'd0, e_pack(challenge)};
                beats_pending.push_back(t);
            end
            @(round_done);
            if (rounds_seen != 6 || finals_seen != 1) fail($sformatf("%0d rounds and %0d finals, expected 6 and 1", rounds_seen, finals_seen));
            repeat (20) @(posedge clk);
            if (up_busy !== 1'b0) fail("up_busy still high after FINAL");
        end

        // every batch that was not dropped is complete
        foreach (batches[n]) begin
            if (!batches[n].dropped && batches[n].next_value != -1) begin
                fail($sformatf("batch %0d stopped at value %0d", batches[n].number, batches[n].next_value));
            end
        end
        begin
            int query_batches;
            query_batches = 0;
            foreach (batches[n]) begin
                if (batches[n].query && !batches[n].dropped) query_batches++;
            end
            if (query_sums_seen != query_batches) fail($sformatf("%0d QUERY_SUM transfers for %0d query batches", query_sums_seen, query_batches));
        end

        $display("lane latency: beat 0 in the input register to TOTAL on up_*: %0d cycles", forward_latency);
        $display("lane latency: TOTAL_INV on the lane pins to first INVERSE on up_*: %0d cycles (wait for the frame boundary included)", backward_latency);
        $display("totals %0d, inverses %0d, query sums %0d, rounds %0d, errors %0d", totals_seen, inverses_seen, query_sums_seen, rounds_seen, errors);
        if (errors == 0) $display("tb_lue_lane PASSED");
        else $display("tb_lue_lane FAILED");
        $finish;
    end

endmodule
