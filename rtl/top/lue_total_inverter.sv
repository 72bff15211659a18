// Inverts each batch total in GF(p^4) with a fixed latency. We reduce the
// extension inverse to one base inverse through the two norms, raise n to
// p - 2 with a squaring chain on one multiplier and an accumulating chain on
// the other, and lift the result back. Two totals are in flight at once: each
// owns a context, and the contexts take the two multipliers on alternate
// cycles, context k in the cycles where phase equals k.
module lue_total_inverter
    import lue_pkg::*;
(
    input  logic       clk,
    input  logic       rst,
    input  logic       in_valid,
    input  logic [2:0] in_lane,
    input  ext_t       in_total,
    output logic       out_valid,
    output logic [2:0] out_lane,
    output ext_t       out_inverse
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

    localparam int INVERTER_LATENCY = 86;

    // Schedule, in slots of one context (two cycles each). The norm products
    // issue in slots 0 to 3, the exponent chains in slots 5 to 35, and the
    // conjugate and lift products in slots 35 to 40. A product issued in
    // slot s is read back in slot s + 1, so slot 41 only takes the last lift
    // result.
    localparam logic [5:0] SLOT_NORM_B = 6'd0;
    localparam logic [5:0] SLOT_NORM_A = 6'd1;
    localparam logic [5:0] SLOT_NORM_SUM = 6'd3;
    localparam logic [5:0] SLOT_SQUARE_FIRST = 6'd5;
    localparam logic [5:0] SLOT_ACC_FIRST = 6'd7;
    localparam logic [5:0] SLOT_SQUARE_LAST = 6'd34;
    localparam logic [5:0] SLOT_ACC_LAST = 6'd35;
    localparam logic [5:0] SLOT_CONJUGATE = 6'd36;
    localparam logic [5:0] SLOT_LIFT_A0 = 6'd37;
    localparam logic [5:0] SLOT_LIFT_A1 = 6'd38;
    localparam logic [5:0] SLOT_LIFT_B0 = 6'd39;
    localparam logic [5:0] SLOT_LIFT_B1 = 6'd40;
    localparam logic [5:0] SLOT_LAST = 6'd41;

    logic phase;
    logic next_context;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            next_context <= 1'b0;
        end else begin
            phase <= ~phase;
            next_context <= next_context ^ in_valid;
        end
    end

    // context state
    logic       busy [2];
    logic       first_prep [2];
    logic [5:0] slot [2];
    logic       late [2];
    logic [2:0] lane [2];
    base_t      x_a0 [2];
    base_t      x_a1 [2];
    base_t      x_b0 [2];
    base_t      x_b1 [2];
    base_t      norm0 [2];
    base_t      norm1 [2];
    base_t      temp_u [2];
    base_t      temp_v [2];

    // Operand preparation, one cycle ahead of the context that owns the
    // next cycle.
    logic       prep_context;
    logic [5:0] prep_slot;
    logic       prep_active;
    base_t      pair_first [2];
    base_t      pair_second [2];
    base_t      pair_sum [2];
    base_t      pair_diff [2];
    base_t      neg_b0;
    base_t      neg_b1;
    base_t      next_m0a;
    base_t      next_m0b;
    base_t      next_m1a;
    base_t      next_m1b;

    assign prep_context = ~phase;
    assign prep_slot = slot[prep_context];
    assign prep_active = busy[prep_context] && (prep_slot <= SLOT_LAST);

    // Each context has its own pre-adders, so that the context select comes
    // after the adders and not ahead of them, and a flag register in place of
    // the slot decode selects the pair.
    for (genvar k = 0; k < 2; k++) begin : g_pre_add
        assign pair_first[k] = first_prep[k] ? x_b0[k] : x_a0[k];
        assign pair_second[k] = first_prep[k] ? x_b1[k] : x_a1[k];
        assign pair_sum[k] = base_add(pair_first[k], pair_second[k]);
        assign pair_diff[k] = base_sub(pair_first[k], pair_second[k]);
    end

    assign neg_b0 = base_neg(x_b0[prep_context]);
    assign neg_b1 = base_neg(x_b1[prep_context]);

    always_comb begin
        next_m0a = norm0[prep_context];
        next_m0b = temp_u[prep_context];
        next_m1a = norm1[prep_context];
        next_m1b = temp_v[prep_context];
        case (prep_slot)
            SLOT_NORM_B, SLOT_NORM_A: begin
                next_m0a = pair_sum[prep_context];
                next_m0b = pair_diff[prep_context];
                next_m1a = pair_first[prep_context];
                next_m1b = pair_second[prep_context];
            end
            SLOT_NORM_SUM: begin
                next_m0b = norm0[prep_context];
                next_m1b = norm1[prep_context];
            end
            SLOT_SQUARE_FIRST: begin
                next_m0a = temp_u[prep_context];
            end
            SLOT_ACC_FIRST: begin
                next_m1a = temp_u[prep_context];
            end
            SLOT_CONJUGATE: begin
                next_m0b = temp_v[prep_context];
                next_m1b = norm1[prep_context];
            end
            SLOT_LIFT_A0: begin
                next_m0a = x_a0[prep_context];
                next_m1b = x_a1[prep_context];
            end
            SLOT_LIFT_A1: begin
                next_m0a = x_a1[prep_context];
                next_m1a = x_a0[prep_context];
            end
            SLOT_LIFT_B0: begin
                next_m0a = neg_b0;
                next_m1a = neg_b1;
            end
            SLOT_LIFT_B1: begin
                next_m0a = neg_b1;
                next_m1a = neg_b0;
            end
            default: begin
            end
        endcase
    end

    base_t op_m0a;
    base_t op_m0b;
    base_t op_m1a;
    base_t op_m1b;

    always_ff @(posedge clk) begin
        op_m0a <= next_m0a;
        op_m0b <= next_m0b;
        op_m1a <= next_m1a;
        op_m1b <= next_m1b;
    end

    // Feedback selects and post-add steps, decoded one cycle ahead. The
    // squaring chain takes its own result back, and the accumulating chain
    // multiplies its result by the latest square. Every multiplier input
    // has one feedback source, so that its mux stays a 2:1 ahead of the
    // first stage. For that, c0 = N0 n^-1 is formed as (N0 s30) acc29 on
    // the squaring multiplier, beside acc30 = n^-1 and then N1 n^-1 on the
    // other. Each select has one register for every eight operand bits, so
    // that none drives all 31 muxes through a buffer.
    localparam int SELECT_COPIES = 4;

    logic [SELECT_COPIES-1:0] feed_m0a;
    logic [SELECT_COPIES-1:0] feed_m0b;
    logic [SELECT_COPIES-1:0] feed_m1a;
    logic [SELECT_COPIES-1:0] feed_m1b;
    logic post_norm_rs;
    logic post_norm_pq;
    logic post_base_norm;
    logic post_acc;
    logic post_lift;
    logic post_word0;
    logic post_word1;
    logic post_word2;
    logic finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            feed_m0a <= '0;
            feed_m0b <= '0;
            feed_m1a <= '0;
            feed_m1b <= '0;
            post_norm_rs <= 1'b0;
            post_norm_pq <= 1'b0;
            post_base_norm <= 1'b0;
            post_acc <= 1'b0;
            post_lift <= 1'b0;
            post_word0 <= 1'b0;
            post_word1 <= 1'b0;
            post_word2 <= 1'b0;
            finish <= 1'b0;
        end else begin
            feed_m0a <= {SELECT_COPIES{prep_active
                                       && (((prep_slot > SLOT_SQUARE_FIRST) && (prep_slot <= SLOT_SQUARE_LAST))
                                           || (prep_slot == SLOT_CONJUGATE))}};
            feed_m0b <= {SELECT_COPIES{prep_active
                                       && (((prep_slot > SLOT_SQUARE_FIRST) && (prep_slot <= SLOT_ACC_LAST))
                                           || (prep_slot == SLOT_LIFT_A0))}};
            feed_m1a <= {SELECT_COPIES{prep_active && (prep_slot > SLOT_ACC_FIRST) && (prep_slot <= SLOT_LIFT_A0)}};
            feed_m1b <= {SELECT_COPIES{prep_active && (prep_slot >= SLOT_ACC_FIRST) && (prep_slot <= SLOT_ACC_LAST)}};
            post_norm_rs <= prep_active && (prep_slot == SLOT_NORM_A);
            post_norm_pq <= prep_active && (prep_slot == SLOT_NORM_A + 6'd1);
            post_base_norm <= prep_active && (prep_slot == SLOT_NORM_SUM + 6'd1);
            post_acc <= prep_active && (prep_slot == SLOT_ACC_LAST);
            post_lift <= prep_active && (prep_slot == SLOT_LIFT_A0);
            post_word0 <= prep_active && (prep_slot == SLOT_LIFT_A1);
            post_word1 <= prep_active && (prep_slot == SLOT_LIFT_B0);
            post_word2 <= prep_active && (prep_slot == SLOT_LIFT_B1);
            finish <= prep_active && (prep_slot == SLOT_LAST);
        end
    end

    // multipliers
    base_t mul0_a;
    base_t mul0_b;
    base_t mul1_a;
    base_t mul1_b;
    base_t y0;
    base_t y1;

    for (genvar n = 0; n < 31; n++) begin : g_feed
        assign mul0_a[n] = feed_m0a[n / 8] ? y0[n] : op_m0a[n];
        assign mul0_b[n] = feed_m0b[n / 8] ? y0[n] : op_m0b[n];
        assign mul1_a[n] = feed_m1a[n / 8] ? y1[n] : op_m1a[n];
        assign mul1_b[n] = feed_m1b[n / 8] ? y0[n] : op_m1b[n];
    end

    lue_m31_mul #(.STAGES(2)) u_mul0 (
        .clk (clk),
        .a   (mul0_a),
        .b   (mul0_b),
        .y   (y0)
    );

    lue_m31_mul #(.STAGES(2)) u_mul1 (
        .clk (clk),
        .a   (mul1_a),
        .b   (mul1_b),
        .y   (y1)
    );

    // Post-adds of the context that owns this cycle. The norm is
    // N0 = P + 2 (S - R) and N1 = 2 Q - (R + 4 S), where R = b0^2 - b1^2 and
    // S = b0 b1 come back in slot 1, P = a0^2 - a1^2 and Q = a0 a1 in slot 2.
    // R + 4 S and S - R wait in shared registers, since the other context
    // is never in slot 1 at the same time.
    base_t sum_b;
    base_t diff_a;
    base_t diff_b;
    base_t post_sum;
    base_t post_diff;
    base_t norm_r4s;
    base_t norm_s_r;

    always_comb begin
        sum_b = y1;
        diff_a = y0;
        diff_b = y1;
        if (post_norm_rs) begin
            sum_b = base_double(base_double(y1));
            diff_a = y1;
            diff_b = y0;
        end else if (post_norm_pq) begin
            sum_b = base_double(norm_s_r);
            diff_a = base_double(y1);
            diff_b = norm_r4s;
        end
    end

    assign post_sum = base_add(y0, sum_b);
    assign post_diff = base_sub(diff_a, diff_b);

    always_ff @(posedge clk) begin
        if (post_norm_rs) begin
            norm_r4s <= post_sum;
            norm_s_r <= post_diff;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_context
        logic capture;
        logic exec;

        assign capture = in_valid && (next_context == 1'(k));
        assign exec = (phase == 1'(k));

        always_ff @(posedge clk) begin
            if (rst) begin
                busy[k] <= 1'b0;
            end else if (capture) begin
                busy[k] <= 1'b1;
            end else if (exec && finish) begin
                busy[k] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (capture) begin
                slot[k] <= '0;
                first_prep[k] <= 1'b1;
            end else if (prep_active && (prep_context == 1'(k))) begin
                slot[k] <= slot[k] + 6'd1;
                first_prep[k] <= 1'b0;
            end
        end

        // input capture
        always_ff @(posedge clk) begin
            if (capture) begin
                late[k] <= (phase != 1'(k));
                lane[k] <= in_lane;
                x_a0[k] <= in_total[30:0];
                x_a1[k] <= in_total[62:32];
                x_b0[k] <= in_total[94:64];
                x_b1[k] <= in_total[126:96];
            end
        end

        // norm, base norm and lift factors
        always_ff @(posedge clk) begin
            if (exec && post_norm_pq) begin
                norm0[k] <= post_sum;
                norm1[k] <= post_diff;
            end
            if (exec && post_base_norm) begin
                temp_u[k] <= post_sum;
            end
            if (exec && post_acc) begin
                temp_v[k] <= y1;
            end
            if (exec && post_lift) begin
                temp_u[k] <= y0;
                temp_v[k] <= y1;
            end
        end
    end

    // Result words. The lift products of the b half use -b0 and -b1, so
    // every word is one sum or difference of the two products.
    always_ff @(posedge clk) begin
        if (post_word0) begin
            out_inverse[31:0] <= {1'b0, post_sum};
        end
        if (post_word1) begin
            out_inverse[63:32] <= {1'b0, post_diff};
        end
        if (post_word2) begin
            out_inverse[95:64] <= {1'b0, post_sum};
        end
        if (finish) begin
            out_inverse[127:96] <= {1'b0, post_diff};
        end
    end

    // Fixed latency. A context that started one cycle late finishes one
    // cycle late, so the early one waits a cycle before out_valid.
    logic finish_late;
    logic finish_early;

    assign finish_late = late[phase];

    always_ff @(posedge clk) begin
        if (rst) begin
            finish_early <= 1'b0;
            out_valid <= 1'b0;
            out_lane <= '0;
        end else begin
            finish_early <= finish && !finish_late;
            out_valid <= (finish && finish_late) || finish_early;
            if (finish) begin
                out_lane <= lane[phase];
            end
        end
    end

    // A total needs a free context, so totals must be at least 43 cycles
    // apart.
    always_ff @(posedge clk) begin
        if (!rst && checks_armed && in_valid) begin
            assert (!busy[next_context]);
        end
    end

endmodule
