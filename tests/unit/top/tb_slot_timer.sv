// Unit bench of the batch path of the ingress: the slot counter, in_ready in
// and between batches, beat deadlines, underruns with their ABORT, the query
// sum beat and the core reset alone. in_ready is checked in every cycle
// against a model of the slots.
module tb_slot_timer;

    import lue_pkg::*;

    localparam int PERIOD = SLOT_PERIOD;
    localparam int SPACING = SLOT_SPACING;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic         rst_n;
    logic         rst;
    logic         in_valid;
    logic         in_ready;
    logic         in_cmd;
    logic [255:0] in_data;
    logic         lanes_busy;
    logic         beat_valid;
    logic         beat_critical;
    logic [2:0]   beat_lane;
    logic [15:0]  beat_info;
    logic [255:0] beat_data;
    logic         message_valid;
    logic [2:0]   message_op;
    logic [7:0]   message_sel;
    logic [15:0]  message_info;
    logic [127:0] message_data;
    logic         message_taken;
    logic [7:0]   batch_done;
    logic         query_clear;
    logic         query_start;
    logic         query_valid;
    ext_t         query_sum;
    logic         side_valid;
    logic [3:0]   side_kind;
    logic [31:0]  side_tag;
    logic [255:0] side_data;
    logic [8:0]   slot_count;
    logic [4:0]   error_set;
    logic         busy;
    logic [2:0]   operation;
    logic         clearing;
    logic [31:0]  queries;
    logic [31:0]  batches;

    lue_reset_sync u_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(1'b0),
        .rst      (rst)
    );

    lue_ingress u_ingress (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_cmd       (in_cmd),
        .in_data      (in_data),
        .lanes_busy   (lanes_busy),
        .beat_valid   (beat_valid),
        .beat_critical(beat_critical),
        .beat_lane    (beat_lane),
        .beat_info    (beat_info),
        .beat_data    (beat_data),
        .count_valid  (),
        .count_sel    (),
        .count_data   (),
        .message_valid(message_valid),
        .message_op   (message_op),
        .message_sel  (message_sel),
        .message_info (message_info),
        .message_data (message_data),
        .message_taken(message_taken),
        .batch_done   (batch_done),
        .query_clear  (query_clear),
        .query_start  (query_start),
        .query_valid  (query_valid),
        .query_sum    (query_sum),
        .side_valid   (side_valid),
        .side_kind    (side_kind),
        .side_tag     (side_tag),
        .side_data    (side_data),
        .sum_start    (),
        .sum_k        (),
        .sum_done     (1'b0),
        .slot_count   (slot_count),
        .error_set    (error_set),
        .busy         (busy),
        .operation    (operation),
        .clearing     (clearing),
        .queries      (queries),
        .batches      (batches)
    );

    typedef enum {M_OFF, M_ALPHA, M_BETWEEN, M_BATCH} model_t;

    int     failures = 0;
    int     cycle = 0;
    bit     wrong_input;
    int     rise = -1;
    model_t model = M_OFF;
    int     batch = 0;
    int     batch_total = 0;
    int     beat = 0;
    int     t0 = 0;
    bit     dropped = 1'b0;
    int     kept = 0;
    int     underruns = 0;
    int     aborts = 0;
    int     beats_forwarded = 0;
    int     query_sums = 0;
    logic [127:0] alpha;
    bit     queries_op;
    bit     ignore_beats = 1'b0;

    // expected forwarded beats and lane batch ends
    logic [255:0] forward_data [$];
    logic [15:0]  forward_info [$];
    logic [2:0]   forward_lane [$];
    logic         forward_critical [$];
    int           done_at [int];
    int           abort_lane [$];

    task automatic fail(string message);
        failures++;
        if (failures < 10) $error("cycle %0d: %s", cycle, message);
    endtask

    function automatic int slot_of(int lane);
        return SPACING * lane + lane / 2;
    endfunction

    function automatic int slot_now();
        return (rise < 0) ? 0 : (cycle - rise) % PERIOD;
    endfunction


    // the down bus takes a message a few cycles after it appears
    int message_age = 0;
    always @(negedge clk) begin
        message_taken <= 1'b0;
        if (message_valid === 1'b1) begin
            message_age++;
            if (message_age > 2) begin
                message_taken <= 1'b1;
                message_age = 0;
            end
        end else begin
            message_age = 0;
        end
    end

    // lanes end their batches and send query sums
    always @(negedge clk) begin
        batch_done <= '0;
        for (int lane = 0; lane < 8; lane++) begin
            if (done_at.exists(lane) && done_at[lane] == cycle) begin
                batch_done[lane] <= 1'b1;
                done_at.delete(lane);
            end
        end
    end

    int query_delay = -1;
    always @(negedge clk) begin
        query_valid <= 1'b0;
        if (query_start === 1'b1) query_delay = 3;
        if (query_delay == 0) begin
            query_valid <= 1'b1;
            query_sum <= 128'h0123_4567_0000_1111_2222_3333_4444_5555;
        end
        if (query_delay >= 0) query_delay--;
    end

    // checks of every cycle
    task automatic check_cycle();
        if (rst === 1'b0) begin
            if ($isunknown({in_ready, beat_valid, message_valid, side_valid, busy})) begin
                fail("control output unknown after reset");
            end
            if (rise >= 0 && slot_count !== 9'(slot_now())) begin
                fail($sformatf("slot counter %0d, expected %0d", slot_count, slot_now()));
            end
            if (model != M_OFF) begin
                logic expected_ready;
                expected_ready = (model == M_BATCH) || ((model == M_BETWEEN) && (slot_now() == slot_of(batch % 8)));
                if (in_ready !== expected_ready) begin
                    fail($sformatf("in_ready %b, expected %b (batch %0d beat %0d slot %0d)",
                                   in_ready, expected_ready, batch, beat, slot_now()));
                end
            end
            if (beat_valid === 1'b1 && !ignore_beats) begin
                beats_forwarded++;
                if (forward_data.size() == 0) begin
                    fail("beat forwarded that was not expected");
                end else begin
                    logic [255:0] data;
                    logic [15:0]  info;
                    logic [2:0]   lane;
                    logic         critical;
                    data = forward_data.pop_front();
                    info = forward_info.pop_front();
                    lane = forward_lane.pop_front();
                    critical = forward_critical.pop_front();
                    if (beat_data !== data || beat_info !== info || beat_lane !== lane) begin
                        fail($sformatf("beat lane %0d info %h, expected lane %0d info %h", beat_lane, beat_info, lane, info));
                    end
                    if (critical && beat_critical !== 1'b1) begin
                        fail("a beat at its deadline is not marked critical");
                    end
                end
            end
            if (error_set[ERR_UNDERRUN] === 1'b1) underruns++;
        end
    endtask

    // handshakes answered by the bench, checked at the edge that takes them
    always @(posedge clk) begin
        if (rst === 1'b0) begin
            if (message_valid === 1'b1 && message_taken === 1'b1) begin
                if (message_op == DN_ABORT) begin
                    aborts++;
                    if (abort_lane.size() == 0 || message_sel !== (8'd1 << abort_lane.pop_front())) begin
                        fail($sformatf("ABORT to %b", message_sel));
                    end
                end else if (message_op == DN_ALPHA) begin
                    if (message_sel !== 8'hff || message_data !== alpha || message_info[0] !== queries_op) begin
                        fail($sformatf("ALPHA sel %h info %h data %h, expected %h", message_sel, message_info, message_data, alpha));
                    end
                end else begin
                    fail($sformatf("message op %0d", message_op));
                end
            end
            if (side_valid === 1'b1) begin
                query_sums++;
                if (side_kind !== KIND_QUERY_SUM || side_tag !== 32'(kept)
                    || side_data !== {128'd0, 128'h0123_4567_0000_1111_2222_3333_4444_5555}) begin
                    fail($sformatf("QUERY_SUM beat kind %0d tag %0d, expected tag %0d", side_kind, side_tag, kept));
                end
            end
        end
    end

    // model of the batch sequence: a missed deadline first, then the take
    task automatic update_model();
        if (model == M_BATCH && !dropped && beat > 0 && beat < 8 && cycle > t0 + SPACING * beat) begin
            dropped = 1'b1;
            abort_lane.push_back(batch % 8);
        end
        if (rst === 1'b0 && in_valid === 1'b1 && in_ready === 1'b1 && in_cmd === 1'b0
            && (model == M_BETWEEN || model == M_BATCH)) begin
            if (model == M_BETWEEN) begin
                model = M_BATCH;
                beat = 0;
                t0 = cycle;
                dropped = 1'b0;
            end
            if (!dropped) begin
                forward_data.push_back(in_data);
                forward_info.push_back({4'd0, 3'(batch / 8), 6'(batch), 3'(beat)});
                forward_lane.push_back(3'(batch));
                forward_critical.push_back((beat == 0) || (cycle == t0 + SPACING * beat));
            end
            beat++;
            if (beat == 8) begin
                if (!dropped) begin
                    kept++;
                    done_at[batch % 8] = cycle + 150 + $urandom_range(0, 20);
                end
                batch++;
                model = (batch == batch_total) ? M_OFF : M_BETWEEN;
            end
        end
    endtask

    // Sampled at the edge that ends each cycle, so that the values the
    // driver sets between edges are settled.
    always @(posedge clk) begin
        check_cycle();
        update_model();
        cycle++;
    end

    // driving
    task automatic drive(logic valid, logic cmd, logic [255:0] data);
        @(negedge clk);
        in_valid = valid;
        in_cmd = cmd;
        in_data = data;
    endtask

    task automatic wait_cycle(int target_cycle);
        while (cycle < target_cycle) drive(1'b0, 1'b0, '0);
    endtask

    // one beat offered from cycle `from`, held until taken
    task automatic offer(logic cmd, logic [255:0] data, int from);
        wait_cycle(from - 1);
        drive(1'b1, cmd, data);
        while (in_ready !== 1'b1) drive(1'b1, cmd, data);
    endtask

    function automatic logic [255:0] random_beat();
        logic [255:0] data;
        for (int s = 0; s < 8; s++) data[32 * s +: 32] = $urandom();
        return data;
    endfunction

    // One batch: beat 0 at its slot, or a period later, and beats 1 to 7 at
    // planned offsets from T0. late names a beat offered one cycle past its
    // deadline, -1 for none.
    task automatic send_batch(int style, int late);
        int offsets [8];
        int slot_cycle;
        int first;
        offsets[0] = 0;
        for (int j = 1; j < 8; j++) begin
            case (style)
                0: offsets[j] = j;
                1: offsets[j] = SPACING * j;
                default: offsets[j] = offsets[j - 1] + $urandom_range(1, SPACING * j - offsets[j - 1] > 1 ? SPACING * j - offsets[j - 1] : 1);
            endcase
            if (offsets[j] > SPACING * j) offsets[j] = SPACING * j;
            if (offsets[j] <= offsets[j - 1]) offsets[j] = offsets[j - 1] + 1;
        end
        if (late > 0) begin
            offsets[late] = SPACING * late + 1;
            for (int j = late + 1; j < 8; j++) offsets[j] = offsets[j - 1] + 1;
        end
        if (wrong_input && batch == 3) begin
            offsets[7] = SPACING * 7 + 1;
        end
        first = cycle + 1;
        if (style == 3) first = cycle + PERIOD / 2;
        offer(1'b0, random_beat(), first);
        first = cycle;
        for (int j = 1; j < 8; j++) begin
            offer(1'b0, random_beat(), first + offsets[j]);
        end
        drive(1'b0, 1'b0, '0);
    endtask

    task automatic command(logic [255:0] data);
        offer(1'b1, data, cycle + 1);
        drive(1'b0, 1'b0, '0);
    endtask

    task automatic wait_idle();
        int timeout;
        timeout = 0;
        while ((busy !== 1'b0 || in_ready !== 1'b1) && timeout < 5000) begin
            drive(1'b0, 1'b0, '0);
            timeout++;
        end
        if (busy !== 1'b0) fail("operation did not complete");
    endtask

    initial begin
        int expected_underruns;
        int table_start;

        wrong_input = $test$plusargs("wrong_input");
        rst_n = 1'b0;
        lanes_busy = 1'b1;
        in_valid = 1'b0;
        in_cmd = 1'b0;
        in_data = '0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (50) @(negedge clk);
        lanes_busy = 1'b0;
        while (in_ready !== 1'b1) @(negedge clk);
        rise = cycle;
        if (slot_count !== 9'd0) fail("slot counter not 0 when in_ready rose");

        // INVERT_QUERIES, 12 batches in every style, two of them late
        alpha = {$urandom(), $urandom(), $urandom(), $urandom()} & {4{32'h7fff_ffff}};
        queries_op = 1'b1;
        batch = 0;
        kept = 0;
        batch_total = 12;
        command(256'(CMD_INVERT_QUERIES) | (256'(12) << 32) | (256'(alpha) << 128));
        model = M_ALPHA;
        // the loop ends in the first cycle after the ALPHA was taken
        while (message_taken !== 1'b1) drive(1'b0, 1'b0, '0);
        model = M_BETWEEN;
        for (int b = 0; b < 12; b++) begin
            send_batch(b % 4, (b == 5) ? 3 : (b == 9) ? 7 : -1);
        end
        expected_underruns = 2;
        wait_idle();
        if (underruns != expected_underruns) fail($sformatf("%0d underruns, expected %0d", underruns, expected_underruns));
        if (aborts != expected_underruns) fail($sformatf("%0d ABORTs, expected %0d", aborts, expected_underruns));
        if (query_sums != 1) fail($sformatf("%0d QUERY_SUM beats", query_sums));
        if (batches !== 32'(kept)) fail($sformatf("BATCHES %0d, expected %0d", batches, kept));

        // INVERT_TABLE, k = 9, every batch back to back in the first slot
        alpha = 128'h0000_0001_0000_0002_0000_0003_0000_0004;
        queries_op = 1'b0;
        batch = 0;
        kept = 0;
        batch_total = 8;
        command(256'(CMD_INVERT_TABLE) | (256'(9) << 8) | (256'(alpha) << 128));
        model = M_ALPHA;
        // the loop ends in the first cycle after the ALPHA was taken
        while (message_taken !== 1'b1) drive(1'b0, 1'b0, '0);
        model = M_BETWEEN;
        table_start = -1;
        for (int b = 0; b < 8; b++) begin
            send_batch(0, -1);
            if (b == 0) table_start = t0;
            if (t0 != table_start + SPACING * b + b / 2) fail($sformatf("table batch %0d started %0d cycles after batch 0", b, t0 - table_start));
        end
        wait_idle();
        if (query_sums != 1) fail("a QUERY_SUM beat for the table");

        // no batches, unknown opcode and k out of range
        command(256'(CMD_INVERT_QUERIES));
        wait_idle();
        command(256'(8'h09));
        wait_idle();
        command(256'(CMD_INVERT_TABLE) | (256'(13) << 8));
        wait_idle();
        repeat (3) drive(1'b0, 1'b0, '0);

        // core reset alone, inside a batch
        alpha = '0;
        queries_op = 1'b1;
        batch = 0;
        kept = 0;
        batch_total = 3;
        command(256'(CMD_INVERT_QUERIES) | (256'(3) << 32));
        model = M_ALPHA;
        // the loop ends in the first cycle after the ALPHA was taken
        while (message_taken !== 1'b1) drive(1'b0, 1'b0, '0);
        model = M_BETWEEN;
        offer(1'b0, random_beat(), cycle + 1);
        drive(1'b1, 1'b0, random_beat());
        model = M_OFF;
        ignore_beats = 1'b1;
        rst_n = 1'b0;
        lanes_busy = 1'b1;
        for (int n = 1; n <= 20; n++) begin
            drive(1'b1, 1'b0, random_beat());
            if (n >= 4 && in_ready !== 1'b0) fail($sformatf("in_ready high %0d cycles into the reset", n));
            if (n >= 4 && beat_valid !== 1'b0) fail("beats forwarded in reset");
        end
        forward_data.delete();
        forward_info.delete();
        forward_lane.delete();
        forward_critical.delete();
        ignore_beats = 1'b0;
        rst_n = 1'b1;
        rise = -1;
        repeat (10) drive(1'b1, 1'b0, random_beat());
        lanes_busy = 1'b0;
        while (in_ready !== 1'b1) drive(1'b0, 1'b0, '0);
        rise = cycle;
        if (slot_count !== 9'd0) fail("slot counter not 0 when in_ready rose again");
        if (batches !== 32'd0) fail("BATCHES not cleared by the reset");
        repeat (3) drive(1'b0, 1'b0, '0);

        if (failures == 0) begin
            $display("tb_slot_timer PASSED (%0d beats forwarded, %0d underruns)", beats_forwarded, underruns);
        end else begin
            $display("tb_slot_timer FAILED (%0d errors)", failures);
        end
        $finish;
    end

endmodule
