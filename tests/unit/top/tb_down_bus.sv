// Unit bench of the down bus: TOTAL_INV at its fixed cycle, batch beats
// straight or one cycle late through the skid, COUNT deals, messages that
// wait for a free cycle, and four identical column copies.
module tb_down_bus;

    import lue_pkg::*;

    localparam int CYCLES = 6000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic         rst;
    logic         total_valid;
    logic [2:0]   total_lane;
    ext_t         total_data;
    logic         beat_valid;
    logic         beat_critical;
    logic [2:0]   beat_lane;
    logic [15:0]  beat_info;
    logic [255:0] beat_data;
    logic         count_valid;
    logic [7:0]   count_sel;
    logic [255:0] count_data;
    logic         message_valid;
    logic [2:0]   message_op;
    logic [7:0]   message_sel;
    logic [15:0]  message_info;
    logic [127:0] message_data;
    logic         message_taken;
    logic         dn_valid [4];
    logic [2:0]   dn_op [4];
    logic [7:0]   dn_sel [4];
    logic [15:0]  dn_info [4];
    logic [255:0] dn_data [4];

    lue_down_bus u_bus (
        .clk          (clk),
        .rst          (rst),
        .total_valid  (total_valid),
        .total_lane   (total_lane),
        .total_data   (total_data),
        .beat_valid   (beat_valid),
        .beat_critical(beat_critical),
        .beat_lane    (beat_lane),
        .beat_info    (beat_info),
        .beat_data    (beat_data),
        .count_valid  (count_valid),
        .count_sel    (count_sel),
        .count_data   (count_data),
        .message_valid(message_valid),
        .message_op   (message_op),
        .message_sel  (message_sel),
        .message_info (message_info),
        .message_data (message_data),
        .message_taken(message_taken),
        .dn_valid     (dn_valid),
        .dn_op        (dn_op),
        .dn_sel       (dn_sel),
        .dn_info      (dn_info),
        .dn_data      (dn_data)
    );

    // schedule of the requests, one entry a cycle
    bit   s_beat [CYCLES];
    bit   s_critical [CYCLES];
    bit   s_delayed [CYCLES];
    bit   s_total [CYCLES];
    bit   s_count [CYCLES];
    bit   s_message [CYCLES];

    int   failures = 0;
    int   cycle = 0;
    int   beats_seen = 0;
    int   beats_late = 0;
    int   totals_seen = 0;
    int   deals_seen = 0;
    int   messages_seen = 0;
    bit   wrong_input;

    typedef struct {
        int           cycle;
        bit           delayed;
        bit [2:0]     lane;
        bit [15:0]    info;
        bit [255:0]   data;
    } beat_t;

    beat_t       beats [$];
    int          total_due [$];
    bit [2:0]    total_lanes [$];
    ext_t        totals [$];
    int          deal_due [$];
    bit [7:0]    deal_sels [$];
    bit [255:0]  deal_datas [$];
    bit [2:0]    message_ops [$];
    bit [127:0]  message_datas [$];
    int          message_queue = 0;

    task automatic fail(string message);
        failures++;
        if (failures < 10) $error("cycle %0d: %s", cycle, message);
    endtask

    // Beats come in runs of up to eight with gaps. A TOTAL_INV is placed at
    // least a slot spacing after the last one, on a beat or in a gap; the
    // run it meets is late by one cycle and holds no beat at its deadline.
    task automatic make_schedule();
        int last_total;
        int n;
        last_total = -SLOT_SPACING;
        n = 20;
        while (n < CYCLES / 2) begin
            int run;
            run = $urandom_range(1, 8);
            for (int i = 0; i < run && n < CYCLES / 2; i++) begin
                s_beat[n] = 1'b1;
                s_critical[n] = $urandom_range(0, 3) == 0;
                n++;
            end
            n += $urandom_range(1, 12);
        end
        for (int c = 21; c < CYCLES / 2; c++) begin
            if (c - last_total >= SLOT_SPACING && $urandom_range(0, 9) == 0) begin
                s_total[c] = 1'b1;
                last_total = c;
                for (int r = c; r < CYCLES && s_beat[r]; r++) begin
                    s_delayed[r] = 1'b1;
                    s_critical[r] = 1'b0;
                end
            end
        end
        if (wrong_input) begin
            for (int c = 21; c < CYCLES / 2; c++) begin
                if (s_total[c] && s_beat[c]) begin
                    s_critical[c] = 1'b1;
                    break;
                end
            end
        end
        // COUNT deals and messages in the second half, with the messages between
        n = CYCLES / 2 + 20;
        while (n < CYCLES - 100) begin
            int run;
            run = $urandom_range(1, 30);
            for (int i = 0; i < run; i++) s_count[n + i] = 1'b1;
            n += run;
            if ($urandom_range(0, 1) == 0) s_message[n] = 1'b1;
            n += $urandom_range(0, 5);
        end
        for (int c = 25; c < CYCLES / 2; c += $urandom_range(30, 90)) s_message[c] = 1'b1;
    endtask

    // requests, driven between edges
    always @(negedge clk) begin
        if (!rst && cycle < CYCLES) begin
            beat_valid <= s_beat[cycle];
            beat_critical <= s_critical[cycle];
            beat_lane <= 3'($urandom());
            beat_info <= 16'(cycle);
            beat_data <= {8{$urandom()}};
            total_valid <= s_total[cycle];
            total_lane <= 3'($urandom());
            total_data <= {4{$urandom()}};
            count_valid <= s_count[cycle];
            count_sel <= 8'($urandom()) | 8'd1;
            count_data <= {8{$urandom()}};
            if (s_message[cycle]) message_queue++;
        end
    end

    // the pending message, held until the edge that takes it
    bit taken_at_edge = 1'b0;
    always @(negedge clk) begin
        if (rst) begin
            message_valid = 1'b0;
        end else begin
            if (taken_at_edge) message_valid = 1'b0;
            if (!message_valid && message_queue > 0) begin
                message_valid = 1'b1;
                message_op = $urandom_range(0, 1) ? DN_ALPHA : DN_CHALLENGE;
                message_sel = 8'hff;
                message_info = 16'($urandom());
                message_data = {4{$urandom()}};
                message_queue--;
            end
        end
    end

    // expectations and checks, at the edge that ends each cycle
    always @(posedge clk) begin
        if (!rst) begin
            // what the cycle asks for
            if (beat_valid) begin
                beat_t b;
                b.cycle = cycle;
                b.delayed = s_delayed[cycle];
                b.lane = beat_lane;
                b.info = beat_info;
                b.data = beat_data;
                beats.push_back(b);
            end
            if (total_valid) begin
                total_due.push_back(cycle + 1);
                total_lanes.push_back(total_lane);
                totals.push_back(total_data);
            end
            if (count_valid) begin
                deal_due.push_back(cycle + 2);
                deal_sels.push_back(count_sel);
                deal_datas.push_back(count_data);
            end
            taken_at_edge = message_valid && message_taken;
            if (taken_at_edge) begin
                message_ops.push_back(message_op);
                message_datas.push_back(message_data);
            end

            // what the lanes see in this cycle
            for (int column = 1; column < 4; column++) begin
                if (dn_valid[column] !== dn_valid[0] || dn_op[column] !== dn_op[0] || dn_sel[column] !== dn_sel[0]
                    || dn_info[column] !== dn_info[0] || dn_data[column] !== dn_data[0]) begin
                    fail($sformatf("column %0d differs from column 0", column));
                end
            end
            if ($isunknown(dn_valid[0])) fail("dn_valid unknown");
            if (dn_valid[0] === 1'b1) begin
                case (dn_op[0])
                    DN_TOTAL_INV: begin
                        totals_seen++;
                        if (total_due.size() == 0 || total_due[0] != cycle) begin
                            fail("TOTAL_INV not in the cycle after its request");
                        end else begin
                            void'(total_due.pop_front());
                            if (dn_sel[0] !== (8'd1 << total_lanes.pop_front()) || dn_data[0][127:0] !== totals.pop_front()) begin
                                fail("TOTAL_INV fields");
                            end
                        end
                    end
                    DN_BEAT: begin
                        beat_t b;
                        beats_seen++;
                        if (beats.size() == 0) begin
                            fail("a beat that was not asked for");
                        end else begin
                            int delay;
                            b = beats.pop_front();
                            delay = cycle - b.cycle;
                            if (delay == 2) beats_late++;
                            if (delay != 1 && !(delay == 2 && b.delayed)) begin
                                fail($sformatf("beat of cycle %0d out %0d cycles later", b.cycle, delay));
                            end
                            if (dn_sel[0] !== (8'd1 << b.lane) || dn_info[0] !== b.info || dn_data[0] !== b.data) begin
                                fail($sformatf("beat of cycle %0d fields", b.cycle));
                            end
                        end
                    end
                    DN_COUNT: begin
                        deals_seen++;
                        if (deal_due.size() == 0 || deal_due[0] != cycle) begin
                            fail("COUNT deal not two cycles after the crossbar");
                        end else begin
                            void'(deal_due.pop_front());
                            if (dn_sel[0] !== deal_sels.pop_front() || dn_data[0] !== deal_datas.pop_front()) begin
                                fail("COUNT deal fields");
                            end
                        end
                    end
                    default: begin
                        messages_seen++;
                        if (message_ops.size() == 0) begin
                            fail($sformatf("op %0d that was not asked for", dn_op[0]));
                        end else if (dn_op[0] !== message_ops.pop_front() || dn_data[0][127:0] !== message_datas.pop_front()) begin
                            fail("message fields");
                        end
                    end
                endcase
            end
        end
        cycle <= rst ? 0 : cycle + 1;
    end

    initial begin
        wrong_input = $test$plusargs("wrong_input");
        make_schedule();
        rst = 1'b1;
        beat_valid = 1'b0;
        total_valid = 1'b0;
        count_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (CYCLES + 20) @(negedge clk);
        if (beats.size() != 0 || total_due.size() != 0 || deal_due.size() != 0 || message_queue != 0 || message_valid) begin
            fail($sformatf("left over: %0d beats, %0d totals, %0d deals, %0d messages",
                           beats.size(), total_due.size(), deal_due.size(), message_queue + message_valid));
        end
        if (beats_late == 0) fail("no beat went through the skid");
        if (failures == 0) begin
            $display("tb_down_bus PASSED (%0d beats, %0d through the skid, %0d TOTAL_INV, %0d deals, %0d messages)",
                     beats_seen, beats_late, totals_seen, deals_seen, messages_seen);
        end else begin
            $display("tb_down_bus FAILED (%0d errors)", failures);
        end
        $finish;
    end

endmodule
