// Unit bench of lue_batch_inverter with its multiplier pool, driven as the lane's input register would drive it.
module tb_lue_batch_inverter;

    import lue_pkg::*;

    `include "lue_field_model.svh"

    localparam int M = LANE_MULTIPLIERS;
    localparam int F = FRAME;
    localparam int PERIOD = SLOT_PERIOD;
    localparam int RETURN_DELAY = 101;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic               rst;
    logic               alpha_valid;
    logic               alpha_query;
    logic               beat_valid;
    logic [2:0]         beat_index;
    logic [5:0]         beat_batch;
    logic [2:0]         beat_block;
    logic               abort;
    logic               total_inverse_valid;
    logic [255:0]       data;
    logic [M-1:0][30:0] mul_a;
    logic [M-1:0][30:0] mul_b;
    logic [M-1:0][30:0] mul_y;
    logic               total_valid;
    ext_t               total_value;
    logic [5:0]         total_batch;
    logic               inverse_valid;
    ext_t               inverse_value;
    logic [13:0]        inverse_info;
    logic               table_inverse_valid;
    logic [8:0]         table_inverse_row;
    ext_t               table_inverse_value;
    logic               query_sum_valid;
    ext_t               query_sum;

    lue_batch_inverter u_inverter (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (1'b0),
        .alpha_valid        (alpha_valid),
        .alpha_query        (alpha_query),
        .beat_valid         (beat_valid),
        .beat_index         (beat_index),
        .beat_batch         (beat_batch),
        .beat_block         (beat_block),
        .abort              (abort),
        .total_inverse_valid(total_inverse_valid),
        .data               (data),
        .mul_a              (mul_a),
        .mul_b              (mul_b),
        .mul_y              (mul_y),
        .total_valid        (total_valid),
        .total_value        (total_value),
        .total_batch        (total_batch),
        .inverse_valid      (inverse_valid),
        .inverse_value      (inverse_value),
        .inverse_info       (inverse_info),
        .table_inverse_valid(table_inverse_valid),
        .table_inverse_row  (table_inverse_row),
        .table_inverse_value(table_inverse_value),
        .query_sum_valid    (query_sum_valid),
        .query_sum          (query_sum)
    );

    lue_multiplier_pool u_pool (
        .clk            (clk),
        .sumcheck_active(1'b0),
        .inverter_a     (mul_a),
        .inverter_b     (mul_b),
        .sumcheck_a     ('0),
        .sumcheck_b     ('0),
        .y              (mul_y)
    );

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string message);
        errors++;
        if (errors < 20) $error("cycle %0d: %s", cycle, message);
    endtask

    // batches sent, with their expected inverses
    typedef struct {
        int          number;
        bit          query;
        bit          dropped;
        longint      values [64];
        bit          counted [64];
        ext_value_t  inverses [64];
        ext_value_t  total;
        int          next_value;
    } batch_t;

    batch_t batches [$];
    ext_value_t query_expected;
    int inverses_checked = 0;
    int table_writes = 0;
    int query_sums_seen = 0;
    logic [8:0] table_rows_expected [$];
    logic [127:0] table_values_expected [$];
    int returns_due [$];
    ext_value_t returns_value [$];

    function automatic int find_batch(int number);
        for (int n = batches.size() - 1; n >= 0; n--) begin
            if (batches[n].number % 64 == number && !batches[n].dropped) return n;
        end
        return -1;
    endfunction

    // one transfer a cycle, between edges; a TOTAL_INV due now goes first
    typedef struct {
        int           due;
        int           kind;
        logic [15:0]  info;
        logic [255:0] payload;
    } transfer_t;

    localparam int KIND_ALPHA = 0;
    localparam int KIND_BEAT = 1;
    localparam int KIND_ABORT = 2;

    transfer_t pending [$];

    always @(negedge clk) begin
        alpha_valid <= 1'b0;
        beat_valid <= 1'b0;
        abort <= 1'b0;
        total_inverse_valid <= 1'b0;
        if (returns_due.size() > 0 && returns_due[0] == cycle) begin
            total_inverse_valid <= 1'b1;
            data <= {128'd0, e_pack(returns_value[0])};
            void'(returns_due.pop_front());
            void'(returns_value.pop_front());
        end else if (pending.size() > 0 && pending[0].due <= cycle) begin
            case (pending[0].kind)
                KIND_ALPHA: alpha_valid <= 1'b1;
                KIND_BEAT: beat_valid <= 1'b1;
                default: abort <= 1'b1;
            endcase
            alpha_query <= pending[0].info[0];
            beat_index <= pending[0].info[2:0];
            beat_batch <= pending[0].info[8:3];
            beat_block <= pending[0].info[11:9];
            data <= pending[0].payload;
            void'(pending.pop_front());
        end
    end

    // results
    always @(negedge clk) begin
        if (rst === 1'b0) begin
            if ($isunknown({total_valid, inverse_valid, table_inverse_valid, query_sum_valid})) fail("result valid unknown");
            if (total_valid === 1'b1) begin
                int n;
                n = find_batch(int'(total_batch));
                if (n < 0) begin
                    fail("total of an unknown batch");
                end else begin
                    if (total_value !== e_pack(batches[n].total)) fail($sformatf("total of batch %0d", batches[n].number));
                    returns_due.push_back(cycle + RETURN_DELAY);
                    returns_value.push_back(e_inv(batches[n].total));
                end
            end
            if (inverse_valid === 1'b1) begin
                int n;
                int value;
                n = find_batch(int'(inverse_info[11:6]));
                value = int'(inverse_info[5:0]);
                inverses_checked++;
                if (n < 0) begin
                    fail("inverse of an unknown batch");
                end else begin
                    if (value != batches[n].next_value) fail("inverse out of order");
                    batches[n].next_value = value - 1;
                    if (inverse_value !== e_pack(batches[n].inverses[value])) begin
                        fail($sformatf("batch %0d value %0d: got %h, expected %h", batches[n].number, value, inverse_value, e_pack(batches[n].inverses[value])));
                    end
                    if (inverse_info[12] !== batches[n].query) fail("inverse kind");
                    if (inverse_info[13] !== (batches[n].query && batches[n].counted[value])) fail("counted bit");
                    if (!batches[n].query) begin
                        table_rows_expected.push_back(9'(64 * ((batches[n].number / 8) % 8) + value));
                        table_values_expected.push_back(e_pack(batches[n].inverses[value]));
                    end
                    if (batches[n].query && batches[n].counted[value]) query_expected = e_add(query_expected, batches[n].inverses[value]);
                end
            end
            // the table write follows its inverse within a cycle
            if (table_inverse_valid === 1'b1) begin
                table_writes++;
                if (table_rows_expected.size() == 0) begin
                    fail("table write without an inverse");
                end else begin
                    if (table_inverse_row !== table_rows_expected.pop_front()) fail("table row");
                    if (table_inverse_value !== table_values_expected.pop_front()) fail("table value");
                end
            end
            if (table_rows_expected.size() > 1) fail("table write missing");
            if (query_sum_valid === 1'b1) begin
                query_sums_seen++;
                if (query_sum !== e_pack(query_expected)) fail("query sum");
            end
        end
    end

    // stimulus
    int next_number = 2;

    task automatic send_alpha(ext_value_t alpha, bit query, int due);
        transfer_t t;
        t.due = due;
        t.kind = KIND_ALPHA;
        t.info = {15'd0, query};
        t.payload = {128'd0, e_pack(alpha)};
        pending.push_back(t);
    endtask

    task automatic send_batch(ext_value_t alpha, bit query, int t0, bit late, int abort_beat, bit hit_alpha);
        batch_t b;
        transfer_t t;
        ext_value_t d;
        b.number = next_number;
        next_number += 8;
        b.query = query;
        b.dropped = (abort_beat >= 0);
        b.next_value = 63;
        b.total = '{1, 0, 0, 0};
        for (int i = 0; i < 64; i++) begin
            b.values[i] = longint'($urandom_range(0, 32'h7fff_fffe));
            b.counted[i] = 1'($urandom_range(0, 1));
        end
        if (hit_alpha) begin
            b.values[0] = alpha[0];
            b.values[$urandom_range(1, 62)] = alpha[0];
            b.values[63] = alpha[0];
        end
        // a zero difference has inverse zero and counts as 1 in the total
        for (int i = 0; i < 64; i++) begin
            d = alpha;
            d[0] = f_sub(alpha[0], b.values[i]);
            b.inverses[i] = e_inv(d);
            if (e_pack(d) == '0) d[0] = 1;
            b.total = e_mul(b.total, d);
        end
        for (int j = 0; j < 8; j++) begin
            if (abort_beat >= 0 && j >= abort_beat) break;
            t.due = (j == 0 || !late) ? t0 + j : t0 + 8 * F * j;
            t.kind = KIND_BEAT;
            t.info = {4'd0, 3'((b.number / 8) % 8), 6'(b.number % 64), 3'(j)};
            for (int s = 0; s < 8; s++) t.payload[32 * s +: 32] = {b.counted[8 * j + s], b.values[8 * j + s][30:0]};
            pending.push_back(t);
        end
        if (abort_beat >= 0) begin
            t.due = t0 + 8 * F * abort_beat + 2;
            t.kind = KIND_ABORT;
            t.info = '0;
            t.payload = '0;
            pending.push_back(t);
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
        ext_value_t table_alpha;
        ext_value_t query_alpha;
        ext_value_t base_alpha;
        int slot;

        rst = 1'b1;
        alpha_valid = 1'b0;
        beat_valid = 1'b0;
        abort = 1'b0;
        total_inverse_valid = 1'b0;
        query_expected = e_zero();
        repeat (8) @(posedge clk);
        rst = 1'b0;

        // A table batch, then query batches with an ABORT, every slot, with
        // the next operation's ALPHA sent as soon as the last beat 0 is in.
        slot = 40;
        table_alpha = random_alpha();
        query_alpha = random_alpha();
        send_alpha(table_alpha, 1'b0, slot - 5);
        send_batch(table_alpha, 1'b0, slot, 1'b1, -1, 1'b0);
        send_batch(table_alpha, 1'b0, slot + PERIOD, 1'b0, -1, 1'b0);
        send_alpha(query_alpha, 1'b1, slot + PERIOD + 8 * F * 7 + 3);
        send_batch(query_alpha, 1'b1, slot + 2 * PERIOD, 1'b0, -1, 1'b0);
        send_batch(query_alpha, 1'b1, slot + 3 * PERIOD, 1'b1, 5, 1'b0);
        send_batch(query_alpha, 1'b1, slot + 4 * PERIOD, 1'b1, -1, 1'b0);
        wait_cycle(slot + 6 * PERIOD + 200);

        // base-field alpha hit by one value, between two ordinary table batches
        slot = slot + 7 * PERIOD;
        base_alpha = '{longint'($urandom_range(1, 32'h7fff_fffe)), 0, 0, 0};
        send_alpha(base_alpha, 1'b0, slot - 5);
        send_batch(base_alpha, 1'b0, slot, 1'b0, -1, 1'b0);
        send_batch(base_alpha, 1'b0, slot + PERIOD, 1'b1, -1, 1'b1);
        send_batch(base_alpha, 1'b0, slot + 2 * PERIOD, 1'b0, -1, 1'b0);
        wait_cycle(slot + 4 * PERIOD + 200);

        foreach (batches[n]) begin
            if (!batches[n].dropped && batches[n].next_value != -1) fail($sformatf("batch %0d incomplete", batches[n].number));
        end
        if (inverses_checked != 64 * 7) fail($sformatf("%0d inverses, expected %0d", inverses_checked, 64 * 7));
        if (table_writes != 64 * 5) fail("table writes");
        if (query_sums_seen != 2) fail("query sums");
        $display("M %0d: inverses %0d, table writes %0d, query sums %0d, errors %0d", M, inverses_checked, table_writes, query_sums_seen, errors);
        if (errors == 0) $display("tb_lue_batch_inverter PASSED");
        else $display("tb_lue_batch_inverter FAILED");
        $finish;
    end

endmodule
