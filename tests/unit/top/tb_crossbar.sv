// Unit bench of the COUNT path of the ingress: the crossbar's deals, the
// exact in_ready pattern of colliding and evenly spread beats, and the core
// reset alone.
module tb_crossbar;

    import lue_pkg::*;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic         rst_n;
    logic         rst;
    logic         in_valid;
    logic         in_ready;
    logic         in_cmd;
    logic [255:0] in_data;
    logic         lanes_busy;
    logic         count_valid;
    logic [7:0]   count_sel;
    logic [255:0] count_data;
    logic [4:0]   error_set;
    logic         busy;
    logic [2:0]   operation;
    logic         clearing;
    logic [31:0]  queries;
    logic [31:0]  batches;
    logic [8:0]   slot_count;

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
        .beat_valid   (),
        .beat_critical(),
        .beat_lane    (),
        .beat_info    (),
        .beat_data    (),
        .count_valid  (count_valid),
        .count_sel    (count_sel),
        .count_data   (count_data),
        .message_valid(),
        .message_op   (),
        .message_sel  (),
        .message_info (),
        .message_data (),
        .message_taken(1'b0),
        .batch_done   (8'd0),
        .query_clear  (),
        .query_start  (),
        .query_valid  (1'b0),
        .query_sum    ('0),
        .side_valid   (),
        .side_kind    (),
        .side_tag     (),
        .side_data    (),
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

    int failures = 0;
    int cycle = 0;
    bit wrong_input;

    // expected deals, per lane in slot order
    int expected_row [8][$];
    int expected_beat [8][$];
    int beat_taken_at [int];
    int beat_span [int];
    int beats_sent = 0;
    int deals = 0;
    int expected_queries = 0;
    int range_beats = 0;
    int range_flags = 0;
    int bad_beats = 0;

    task automatic fail(string message);
        failures++;
        if (failures < 10) $error("cycle %0d: %s", cycle, message);
    endtask

    always @(posedge clk) cycle++;

    // deals and flags, between edges
    always @(negedge clk) begin
        if (rst === 1'b0) begin
            if ($isunknown({in_ready, count_valid, busy})) begin
                fail("control output unknown after reset");
            end
            if (count_valid === 1'b1) begin
                for (int lane = 0; lane < 8; lane++) begin
                    if (count_sel[lane]) begin
                        int row;
                        int beat;
                        row = int'(count_data[32 * lane +: 9]);
                        if (expected_row[lane].size() == 0) begin
                            fail($sformatf("lane %0d dealt row %0d that no beat holds", lane, row));
                        end else begin
                            beat = expected_beat[lane].pop_front();
                            if (row != expected_row[lane].pop_front()) begin
                                fail($sformatf("lane %0d dealt row %0d out of order", lane, row));
                            end
                            if (cycle <= beat_taken_at[beat] || cycle > beat_taken_at[beat] + beat_span[beat]) begin
                                fail($sformatf("beat %0d dealt in cycle %0d, taken in %0d with %0d cycles",
                                               beat, cycle, beat_taken_at[beat], beat_span[beat]));
                            end
                            deals++;
                        end
                    end
                end
            end
            if (error_set[ERR_INDEX_RANGE] === 1'b1) range_flags++;
            if (error_set[ERR_BAD_BEAT] === 1'b1) bad_beats++;
        end
    end

    // beat contents
    function automatic logic [255:0] beat_of(int rows [8], bit valid [8]);
        logic [255:0] data;
        data = '0;
        for (int s = 0; s < 8; s++) begin
            data[32 * s +: 32] = {valid[s], 19'(32'h5a5a5 + s), 12'(rows[s])};
        end
        return data;
    endfunction

    // Drive a beat until it is taken; returns the cycle it was taken in.
    task automatic offer(logic cmd, logic [255:0] data, output int taken);
        @(negedge clk);
        in_valid = 1'b1;
        in_cmd = cmd;
        in_data = data;
        while (in_ready !== 1'b1) begin
            @(negedge clk);
        end
        taken = cycle;
    endtask

    task automatic pause(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            in_valid = 1'b0;
            in_cmd = 1'b0;
            in_data = '0;
        end
    endtask

    // One COUNT data beat, with the model of its deals and of in_ready.
    task automatic count_beat(int rows [8], bit valid [8], int k, bit back_to_back);
        logic [255:0] data;
        int lane_count [8];
        int span;
        int taken;
        int beat;
        bit has_range;
        data = beat_of(rows, valid);
        has_range = 1'b0;
        span = 1;
        lane_count = '{default: 0};
        beat = beats_sent;
        for (int s = 0; s < 8; s++) begin
            if (valid[s]) begin
                if ((rows[s] >> k) != 0) begin
                    has_range = 1'b1;
                end else begin
                    lane_count[rows[s] % 8]++;
                    if (lane_count[rows[s] % 8] > span) span = lane_count[rows[s] % 8];
                    expected_row[rows[s] % 8].push_back(rows[s] >> 3);
                    expected_beat[rows[s] % 8].push_back(beat);
                    expected_queries++;
                end
            end
        end
        range_beats += has_range;
        if (wrong_input && beat == 5) begin
            data[11:0] = data[11:0] ^ 12'h008;
        end
        beat_span[beat] = span;
        beat_taken_at[beat] = -1;
        beats_sent++;
        offer(1'b0, data, taken);
        beat_taken_at[beat] = taken;
        if (back_to_back && beat > 0 && beat_taken_at.exists(beat - 1)) begin
            if (taken != beat_taken_at[beat - 1] + beat_span[beat - 1]) begin
                fail($sformatf("beat %0d taken in cycle %0d, expected %0d", beat, taken,
                               beat_taken_at[beat - 1] + beat_span[beat - 1]));
            end
        end
    endtask

    task automatic command(logic [255:0] data);
        int taken;
        offer(1'b1, data, taken);
    endtask

    initial begin
        int rows [8];
        bit valid [8];
        int start;
        int k;
        int spread_beats;
        int ready_rise;
        int timeout;

        wrong_input = $test$plusargs("wrong_input");
        rst_n = 1'b0;
        lanes_busy = 1'b1;
        in_valid = 1'b0;
        in_cmd = 1'b0;
        in_data = '0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;

        // in_ready waits for the lanes, and the slot counter starts with it
        repeat (40) begin
            @(negedge clk);
            if (in_ready !== 1'b0) fail("in_ready high while the lanes clear");
            if (clearing !== 1'b1) fail("STATUS clearing low while the lanes clear");
        end
        lanes_busy = 1'b0;
        timeout = 0;
        while (in_ready !== 1'b1 && timeout < 10) begin
            @(negedge clk);
            timeout++;
        end
        if (in_ready !== 1'b1) fail("in_ready did not rise after clearing");
        if (slot_count !== 9'd0) fail($sformatf("slot counter %0d when in_ready rose", slot_count));
        @(negedge clk);
        if (slot_count !== 9'd1) fail("slot counter did not run");

        // COUNT, k = 10
        k = 10;
        command(256'(CMD_COUNT) | (256'(k) << 8) | (256'(199) << 32));

        // evenly spread beats, one lane each, back to back
        start = -1;
        for (int beat = 0; beat < 64; beat++) begin
            int order [8];
            for (int s = 0; s < 8; s++) order[s] = s;
            order.shuffle();
            for (int s = 0; s < 8; s++) begin
                rows[s] = 8 * $urandom_range(0, 127) + order[s];
                valid[s] = 1'b1;
            end
            count_beat(rows, valid, k, beat > 0);
            if (beat == 0) start = beat_taken_at[0];
        end
        spread_beats = beat_taken_at[63] - start + 1;
        if (spread_beats != 64) begin
            fail($sformatf("64 evenly spread beats took %0d cycles", spread_beats));
        end

        // colliding, sparse and out-of-range beats, back to back
        for (int beat = 0; beat < 100; beat++) begin
            int lanes_used;
            lanes_used = $urandom_range(1, 8);
            for (int s = 0; s < 8; s++) begin
                rows[s] = 8 * $urandom_range(0, 127) + $urandom_range(0, lanes_used - 1);
                valid[s] = $urandom_range(0, 9) != 0;
                if ($urandom_range(0, 19) == 0) rows[s] = rows[s] | 12'h800;
            end
            count_beat(rows, valid, k, 1'b1);
        end

        // a command beat inside the operation is dropped
        command(256'(CMD_SUMCHECK) | (256'(9) << 8));

        // the rest with pauses, every slot on one lane
        for (int beat = 0; beat < 35; beat++) begin
            for (int s = 0; s < 8; s++) begin
                rows[s] = 8 * $urandom_range(0, 127) + 3;
                valid[s] = 1'b1;
            end
            pause($urandom_range(0, 3));
            count_beat(rows, valid, k, 1'b0);
        end
        pause(1);

        // in_ready stays low until the last deal, then the block is idle
        timeout = 0;
        while (busy !== 1'b0 && timeout < 20) begin
            @(negedge clk);
            if (in_ready === 1'b1 && busy === 1'b1) fail("in_ready high after the last beat");
            timeout++;
        end
        repeat (2) @(negedge clk);
        if (in_ready !== 1'b1) fail("in_ready low after the operation");
        for (int lane = 0; lane < 8; lane++) begin
            if (expected_row[lane].size() != 0) fail($sformatf("lane %0d lacks %0d deals", lane, expected_row[lane].size()));
        end
        if (queries !== 32'(expected_queries)) fail($sformatf("QUERIES %0d, expected %0d", queries, expected_queries));
        if (range_flags != range_beats) fail($sformatf("INDEX_RANGE %0d times, expected %0d", range_flags, range_beats));

        // a data beat while idle is dropped
        pause(1);
        begin
            int taken;
            offer(1'b0, '1, taken);
        end
        pause(3);
        if (bad_beats != 2) fail($sformatf("BAD_BEAT %0d times, expected 2", bad_beats));

        // core reset alone, in the middle of a COUNT
        command(256'(CMD_COUNT) | (256'(12) << 8) | (256'(50) << 32));
        for (int beat = 0; beat < 5; beat++) begin
            for (int s = 0; s < 8; s++) begin
                rows[s] = $urandom_range(0, 4095);
                valid[s] = 1'b1;
            end
            count_beat(rows, valid, 12, 1'b0);
        end
        // beats offered on into the reset carry no valid slot
        @(negedge clk);
        in_valid = 1'b1;
        in_data = '0;
        rst_n = 1'b0;
        lanes_busy = 1'b1;
        for (int n = 1; n <= 20; n++) begin
            @(negedge clk);
            if (n >= 4 && in_ready !== 1'b0) fail($sformatf("in_ready high %0d cycles into the reset", n));
            if (n >= 4 && count_valid !== 1'b0) fail("deals go on in reset");
        end
        in_valid = 1'b0;
        rst_n = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
            expected_row[lane].delete();
            expected_beat[lane].delete();
        end
        repeat (30) begin
            @(negedge clk);
            if (in_ready !== 1'b0) fail("in_ready high before the lanes are idle");
        end
        lanes_busy = 1'b0;
        repeat (4) @(negedge clk);
        if (in_ready !== 1'b1) fail("in_ready low after the reset");
        if (queries !== 32'd0) fail("QUERIES not cleared by the reset");

        if (failures == 0) begin
            $display("tb_crossbar PASSED (%0d beats, %0d deals)", beats_sent, deals);
        end else begin
            $display("tb_crossbar FAILED (%0d errors)", failures);
        end
        $finish;
    end

endmodule
