// Ingress register, command decode and operation sequencer. Every beat is
// taken into one register; COUNT beats are dealt from it by the crossbar and
// batch beats go on the down bus in the next cycle. in_ready is a register,
// predicted one cycle ahead from the state, the slot counter and, for a COUNT
// beat being taken, the lanes it names.
module lue_ingress
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    // ingress port
    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_cmd,
    input  logic [255:0] in_data,

    // lanes still clearing after reset
    input  logic         lanes_busy,

    // down bus requests
    output logic         beat_valid,
    output logic         beat_critical,
    output logic [2:0]   beat_lane,
    output logic [15:0]  beat_info,
    output logic [255:0] beat_data,
    output logic         count_valid,
    output logic [7:0]   count_sel,
    output logic [255:0] count_data,
    output logic         message_valid,
    output logic [2:0]   message_op,
    output logic [7:0]   message_sel,
    output logic [15:0]  message_info,
    output logic [127:0] message_data,
    input  logic         message_taken,

    // batch ends seen on the up buses
    input  logic [7:0]   batch_done,

    // query sum
    output logic         query_clear,
    output logic         query_start,
    input  logic         query_valid,
    input  ext_t         query_sum,

    // egress beat of the query sum
    output logic         side_valid,
    output logic [3:0]   side_kind,
    output logic [31:0]  side_tag,
    output logic [255:0] side_data,

    // sumcheck
    output logic         sum_start,
    output logic [3:0]   sum_k,
    input  logic         sum_done,

    // slot counter
    output logic [8:0]   slot_count,

    // status
    output logic [4:0]   error_set,
    output logic         busy,
    output logic [2:0]   operation,
    output logic         clearing,
    output logic [31:0]  queries,
    output logic [31:0]  batches
);

    // Assertions are judged only once the reset has been seen, because a
    // random start state holds any value until the reset has acted. The flag
    // feeds nothing but the assertions.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    typedef enum logic [3:0] {
        ST_CLEAR,
        ST_IDLE,
        ST_DECODE,
        ST_COUNT,
        ST_ALPHA,
        ST_INVERT,
        ST_DRAIN,
        ST_QUERY_SUM,
        ST_SUMCHECK,
        ST_FINISH
    } state_t;

    localparam int FINISH_CYCLES = 4;

    state_t       state;
    state_t       state_next;
    logic         ready_q;
    logic         ready_next;
    logic         take;
    logic         take_data;

    // ingress register
    logic [255:0] data_q;

    // operation
    logic [2:0]   op_code;
    logic [3:0]   k_q;
    logic         queries_op;
    logic [31:0]  beats_left;
    logic [15:0]  batch_total;
    logic [15:0]  batch_index;
    logic [15:0]  batch_kept;
    logic         in_batch;
    logic [2:0]   beat_index;
    logic         dropped;
    logic [7:0]   outstanding;
    logic [2:0]   finish_count;
    logic         query_wait;

    // command fields
    logic [7:0]   cmd_opcode;
    logic [3:0]   cmd_k;
    logic         cmd_k_ok;
    logic [31:0]  cmd_beats;
    logic [15:0]  cmd_batches;

    // crossbar
    logic         load_spread;
    logic         holding;
    logic         release_now;
    logic         release_next;
    logic         fresh;
    logic [3:0]   fresh_count;
    logic         range_error;

    // slot timer
    logic         slot_open_next;
    logic         next_slot_open_next;
    logic         at_deadline;
    logic         underrun;
    logic         batch_start;
    logic         batch_beat;
    logic         batch_end;
    logic         last_batch;
    logic         batch_kept_now;
    logic         batch_kept_q;

    // messages
    logic         alpha_pending;
    logic         abort_pending;
    logic [2:0]   abort_lane;

    logic         bad_beat_q;
    logic         bad_cmd;

    // the port has a register of its own, placed at the west edge
    always_ff @(posedge clk) begin
        if (rst) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ready_next;
        end
    end

    assign take = in_valid & ready_q;
    assign take_data = take & ~in_cmd;

    // batch beats
    assign batch_start = (state == ST_INVERT) & ~in_batch & take_data;
    assign batch_beat = (state == ST_INVERT) & in_batch & take_data;
    assign batch_end = batch_beat & (beat_index == 3'd7);
    assign last_batch = (batch_index + 16'd1) == batch_total;
    assign batch_kept_now = batch_end & ~dropped;

    // command fields
    assign cmd_opcode = data_q[7:0];
    assign cmd_k = data_q[11:8];
    assign cmd_k_ok = (cmd_k >= 4'd9) & (cmd_k <= 4'd12);
    assign cmd_beats = data_q[63:32];
    assign cmd_batches = data_q[47:32];

    lue_crossbar u_crossbar (
        .clk         (clk),
        .rst         (rst),
        .k           (k_q),
        .load        (take_data & (state == ST_COUNT)),
        .load_ready  (ready_q & (state == ST_COUNT)),
        .in_data     (in_data),
        .load_spread (load_spread),
        .holding     (holding),
        .release_now (release_now),
        .release_next(release_next),
        .pick_sel    (count_sel),
        .pick_data   (count_data),
        .fresh       (fresh),
        .fresh_count (fresh_count),
        .range_error (range_error)
    );

    assign count_valid = holding;

    lue_slot_timer u_slot_timer (
        .clk                (clk),
        .rst                (rst),
        .ready              (ready_q),
        .lane               (batch_index[2:0]),
        .next_lane          (batch_index[2:0] + 3'd1),
        .slot_count         (slot_count),
        .slot_open_next     (slot_open_next),
        .next_slot_open_next(next_slot_open_next),
        .batch_start        (batch_start),
        .beat_taken         (batch_beat),
        .batch_checked      ((state == ST_INVERT) & in_batch & ~dropped),
        .at_deadline        (at_deadline),
        .underrun           (underrun)
    );

    // next state and in_ready
    always_comb begin
        state_next = state;
        ready_next = 1'b0;
        bad_cmd = 1'b0;
        case (state)
            ST_CLEAR: begin
                if (~lanes_busy) begin
                    state_next = ST_IDLE;
                    ready_next = 1'b1;
                end
            end
            ST_IDLE: begin
                ready_next = 1'b1;
                if (take & in_cmd) begin
                    state_next = ST_DECODE;
                    ready_next = 1'b0;
                end
            end
            ST_DECODE: begin
                state_next = ST_IDLE;
                ready_next = 1'b1;
                case (cmd_opcode)
                    CMD_COUNT: begin
                        if (~cmd_k_ok) begin
                            bad_cmd = 1'b1;
                        end else if (cmd_beats != '0) begin
                            state_next = ST_COUNT;
                        end
                    end
                    CMD_INVERT_TABLE: begin
                        if (~cmd_k_ok) begin
                            bad_cmd = 1'b1;
                        end else begin
                            state_next = ST_ALPHA;
                            ready_next = 1'b0;
                        end
                    end
                    CMD_INVERT_QUERIES: begin
                        if (cmd_batches != '0) begin
                            state_next = ST_ALPHA;
                            ready_next = 1'b0;
                        end
                    end
                    CMD_SUMCHECK: begin
                        if (~cmd_k_ok) begin
                            bad_cmd = 1'b1;
                        end else begin
                            state_next = ST_SUMCHECK;
                            ready_next = 1'b0;
                        end
                    end
                    default: begin
                        bad_cmd = 1'b1;
                    end
                endcase
            end
            ST_COUNT: begin
                if (take_data) begin
                    ready_next = (beats_left != 32'd1) & load_spread;
                end else if (holding & ~release_now) begin
                    ready_next = release_next & (beats_left != '0);
                end else if (beats_left != '0) begin
                    ready_next = 1'b1;
                end else begin
                    state_next = ST_IDLE;
                    ready_next = 1'b1;
                end
            end
            ST_ALPHA: begin
                if (message_taken) begin
                    state_next = ST_INVERT;
                    ready_next = slot_open_next;
                end
            end
            ST_INVERT: begin
                if (batch_end) begin
                    if (last_batch) begin
                        state_next = ST_DRAIN;
                    end else begin
                        ready_next = next_slot_open_next;
                    end
                end else if (in_batch | take_data) begin
                    ready_next = 1'b1;
                end else begin
                    ready_next = slot_open_next;
                end
            end
            ST_DRAIN: begin
                if ((outstanding == '0) & ~batch_kept_q) begin
                    state_next = queries_op ? ST_QUERY_SUM : ST_FINISH;
                end
            end
            ST_QUERY_SUM: begin
                if (query_valid) begin
                    state_next = ST_FINISH;
                end
            end
            ST_SUMCHECK: begin
                if (sum_done) begin
                    state_next = ST_FINISH;
                end
            end
            ST_FINISH: begin
                if (finish_count == 3'(FINISH_CYCLES - 1)) begin
                    state_next = ST_IDLE;
                    ready_next = 1'b1;
                end
            end
            default: begin
                state_next = ST_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= ST_CLEAR;
            ready_q <= 1'b0;
        end else begin
            state <= state_next;
            ready_q <= ready_next;
        end
    end

    // Loaded whenever in_ready is high, so that its enable does not wait for
    // in_valid. The value of a cycle without a take is never used.
    always_ff @(posedge clk) begin
        if (ready_q) begin
            data_q <= in_data;
        end
    end

    // operation registers
    always_ff @(posedge clk) begin
        if (rst) begin
            op_code <= '0;
            k_q <= '0;
            queries_op <= 1'b0;
            beats_left <= '0;
            batch_total <= '0;
            batch_index <= '0;
            batch_kept <= '0;
            in_batch <= 1'b0;
            beat_index <= '0;
            dropped <= 1'b0;
            finish_count <= '0;
        end else begin
            if (state == ST_DECODE) begin
                op_code <= cmd_opcode[2:0];
                k_q <= cmd_k;
                queries_op <= cmd_opcode == CMD_INVERT_QUERIES;
                beats_left <= cmd_beats;
                batch_total <= (cmd_opcode == CMD_INVERT_TABLE) ? (16'd1 << (cmd_k - 4'd6)) : cmd_batches;
                batch_index <= '0;
                batch_kept <= '0;
                in_batch <= 1'b0;
                beat_index <= '0;
                dropped <= 1'b0;
            end
            if (state_next == ST_IDLE) begin
                op_code <= '0;
            end

            // COUNT beats
            if ((state == ST_COUNT) & take_data) begin
                beats_left <= beats_left - 32'd1;
            end

            // batches
            if (batch_start) begin
                in_batch <= 1'b1;
                beat_index <= 3'd1;
                dropped <= 1'b0;
            end
            if (batch_beat) begin
                beat_index <= beat_index + 3'd1;
            end
            if (underrun) begin
                dropped <= 1'b1;
            end
            if (batch_end) begin
                in_batch <= 1'b0;
                batch_index <= batch_index + 16'd1;

            end

            if (batch_kept_q) begin
                batch_kept <= batch_kept + 16'd1;
            end

            if (state == ST_FINISH) begin
                finish_count <= finish_count + 3'd1;
            end else begin
                finish_count <= '0;
            end
        end
    end

    function automatic logic [3:0] count_ones(logic [7:0] bits);
        logic [3:0] count;
        count = '0;
        for (int n = 0; n < 8; n++) begin
            count = count + 4'(bits[n]);
        end
        return count;
    endfunction

    // batches in flight between their last beat and their last inverse
    always_ff @(posedge clk) begin
        if (rst) begin
            batch_kept_q <= 1'b0;
        end else begin
            batch_kept_q <= batch_kept_now;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + 8'(batch_kept_q) - 8'(count_ones(batch_done));
        end
    end

    // batch beats to the down bus
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_critical <= 1'b0;
            beat_lane <= '0;
            beat_info <= '0;
        end else begin
            beat_valid <= (batch_start | batch_beat) & ~(in_batch & dropped);
            beat_critical <= batch_start | at_deadline;
            beat_lane <= batch_index[2:0];
            beat_info <= {4'd0, batch_index[5:3], batch_index[5:0], in_batch ? beat_index : 3'd0};
        end
    end

    assign beat_data = data_q;

    // ALPHA and ABORT
    always_ff @(posedge clk) begin
        if (rst) begin
            alpha_pending <= 1'b0;
            abort_pending <= 1'b0;
            abort_lane <= '0;
        end else begin
            if ((state == ST_DECODE) & (state_next == ST_ALPHA)) begin
                alpha_pending <= 1'b1;
            end else if (message_taken) begin
                alpha_pending <= 1'b0;
            end
            if (underrun) begin
                abort_pending <= 1'b1;
                abort_lane <= batch_index[2:0];
            end else if (message_taken & ~alpha_pending) begin
                abort_pending <= 1'b0;
            end
        end
    end

    assign message_valid = alpha_pending | abort_pending;
    assign message_op = alpha_pending ? DN_ALPHA : DN_ABORT;
    assign message_sel = alpha_pending ? 8'hff : (8'd1 << abort_lane);
    assign message_info = {15'd0, alpha_pending & queries_op};
    assign message_data = data_q[255:128];

    // query sum
    assign query_clear = (state == ST_DECODE) & (state_next == ST_ALPHA);

    always_ff @(posedge clk) begin
        if (rst) begin
            query_wait <= 1'b0;
        end else begin
            query_wait <= (state == ST_QUERY_SUM) & ~query_valid;
        end
    end

    assign query_start = (state == ST_QUERY_SUM) & ~query_wait;
    assign side_valid = (state == ST_QUERY_SUM) & query_valid;
    assign side_kind = KIND_QUERY_SUM;
    assign side_tag = {16'd0, batch_kept};
    assign side_data = {128'd0, query_sum};

    // sumcheck
    assign sum_start = (state == ST_DECODE) & (state_next == ST_SUMCHECK);
    assign sum_k = cmd_k;

    // counters
    always_ff @(posedge clk) begin
        if (rst) begin
            queries <= '0;
            batches <= '0;
        end else begin
            if (fresh) begin
                queries <= queries + 32'(fresh_count);
            end
            if (batch_kept_q) begin
                batches <= batches + 32'd1;
            end
        end
    end

    // errors
    always_ff @(posedge clk) begin
        if (rst) begin
            bad_beat_q <= 1'b0;
        end else begin
            bad_beat_q <= take & (in_cmd ? ((state == ST_COUNT) | (state == ST_INVERT)) : (state == ST_IDLE));
        end
    end

    always_comb begin
        error_set = '0;
        error_set[ERR_INDEX_RANGE] = range_error;
        error_set[ERR_UNDERRUN] = underrun;
        error_set[ERR_BAD_BEAT] = bad_beat_q;
        error_set[ERR_BAD_CMD] = bad_cmd & (state == ST_DECODE);
    end

    // status
    // a command being decoded shows as idle until its operation starts
    assign busy = (state != ST_IDLE) & (state != ST_DECODE);
    assign operation = op_code;
    assign clearing = state == ST_CLEAR;

    // a held COUNT beat is released exactly when in_ready said so
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (ready_q & holding) |-> release_now);
    // a beat is never dropped into an underrun of the batch it belongs to
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) underrun |-> ~take_data);

endmodule
