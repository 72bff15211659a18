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

    localparam int INVERTER_LATENCY = 86;

    // Schedule, in slots of one context (two cycles each). The norm products
    // issue in slots 0 to 3, the exponent chains in slots 5 to 35 and the
    // lift in slots 36 to 40. A product issued in slot s is read back in
    // slot s + 1, so slot 41 only takes the last lift result.
    localparam int SLOT_NORM_B = 0;
    localparam int SLOT_NORM_A = 1;
    localparam int SLOT_NORM_SUM = 3;
    localparam int SLOT_SQUARE_FIRST = 5;
    localparam int SLOT_ACC_FIRST = 7;
    localparam int SLOT_SQUARE_LAST = 34;
    localparam int SLOT_ACC_LAST = 35;
    localparam int SLOT_CONJUGATE = 36;
    localparam int SLOT_LIFT_A0 = 37;
    localparam int SLOT_LIFT_A1 = 38;
    localparam int SLOT_LIFT_B0 = 39;
    localparam int SLOT_LIFT_B1 = 40;
    localparam int SLOT_LAST = 41;

    logic phase;
    logic next_context;

    // context state
    logic       busy [2];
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

    // issue stage
    logic       issue_valid;
    logic [5:0] issue_slot;
    base_t      op_m0a;
    base_t      op_m0b;
    base_t      op_m1a;
    base_t      op_m1b;
    logic       feed_m0a;
    logic       feed_m0b_y0;
    logic       feed_m0b_y1;
    logic       feed_m1a;
    logic       feed_m1b_y0;
    logic       feed_m1b_y1;

    // multipliers
    base_t mul0_a;
    base_t mul0_b;
    base_t mul1_a;
    base_t mul1_b;
    base_t y0;
    base_t y1;

    logic finish;
    logic finish_early;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            next_context <= 1'b0;
        end else begin
            phase <= ~phase;
            next_context <= next_context ^ in_valid;
        end
    end

    // Operand preparation, one cycle ahead of the context that owns the
    // next cycle.
    logic       prep_context;
    logic [5:0] prep_slot;
    logic       prep_active;
    base_t      pair_first;
    base_t      pair_second;
    base_t      pair_sum;
    base_t      pair_diff;
    base_t      neg_b0;
    base_t      neg_b1;
    base_t      next_m0a;
    base_t      next_m0b;
    base_t      next_m1a;
    base_t      next_m1b;

    assign prep_context = ~phase;
    assign prep_slot = slot[prep_context];
    assign prep_active = busy[prep_context] && (prep_slot <= 6'(SLOT_LAST));

    assign pair_first = (prep_slot == 6'(SLOT_NORM_B)) ? x_b0[prep_context] : x_a0[prep_context];
    assign pair_second = (prep_slot == 6'(SLOT_NORM_B)) ? x_b1[prep_context] : x_a1[prep_context];
    assign pair_sum = base_add(pair_first, pair_second);
    assign pair_diff = base_sub(pair_first, pair_second);
    assign neg_b0 = base_neg(x_b0[prep_context]);
    assign neg_b1 = base_neg(x_b1[prep_context]);

    always_comb begin
        next_m0a = norm0[prep_context];
        next_m0b = temp_u[prep_context];
        next_m1a = norm1[prep_context];
        next_m1b = temp_v[prep_context];
        case (prep_slot)
            6'(SLOT_NORM_B), 6'(SLOT_NORM_A): begin
                next_m0a = pair_sum;
                next_m0b = pair_diff;
                next_m1a = pair_first;
                next_m1b = pair_second;
            end
            6'(SLOT_NORM_SUM): begin
                next_m0b = norm0[prep_context];
                next_m1b = norm1[prep_context];
            end
            6'(SLOT_SQUARE_FIRST): begin
                next_m0a = temp_u[prep_context];
            end
            6'(SLOT_ACC_FIRST): begin
                next_m1a = temp_u[prep_context];
            end
            6'(SLOT_LIFT_A0): begin
                next_m0a = x_a0[prep_context];
                next_m1a = x_a1[prep_context];
            end
            6'(SLOT_LIFT_A1): begin
                next_m0a = x_a1[prep_context];
                next_m1a = x_a0[prep_context];
            end
            6'(SLOT_LIFT_B0): begin
                next_m0a = neg_b0;
                next_m1a = neg_b1;
            end
            6'(SLOT_LIFT_B1): begin
                next_m0a = neg_b1;
                next_m1a = neg_b0;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        op_m0a <= next_m0a;
        op_m0b <= next_m0b;
        op_m1a <= next_m1a;
        op_m1b <= next_m1b;
        issue_slot <= prep_slot;
    end

    // Feedback selects. The squaring chain takes its own result back, and
    // the accumulating chain multiplies its result by the latest square.
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            feed_m0a <= 1'b0;
            feed_m0b_y0 <= 1'b0;
            feed_m0b_y1 <= 1'b0;
            feed_m1a <= 1'b0;
            feed_m1b_y0 <= 1'b0;
            feed_m1b_y1 <= 1'b0;
        end else begin
            issue_valid <= prep_active;
            feed_m0a <= prep_active && (prep_slot > 6'(SLOT_SQUARE_FIRST)) && (prep_slot <= 6'(SLOT_SQUARE_LAST));
            feed_m0b_y0 <= prep_active && (((prep_slot > 6'(SLOT_SQUARE_FIRST)) && (prep_slot <= 6'(SLOT_SQUARE_LAST)))
                                           || (prep_slot == 6'(SLOT_LIFT_A0)));
            feed_m0b_y1 <= prep_active && (prep_slot == 6'(SLOT_CONJUGATE));
            feed_m1a <= prep_active && (prep_slot > 6'(SLOT_ACC_FIRST)) && (prep_slot <= 6'(SLOT_ACC_LAST));
            feed_m1b_y0 <= prep_active && (prep_slot >= 6'(SLOT_ACC_FIRST)) && (prep_slot <= 6'(SLOT_ACC_LAST));
            feed_m1b_y1 <= prep_active && ((prep_slot == 6'(SLOT_CONJUGATE)) || (prep_slot == 6'(SLOT_LIFT_A0)));
        end
    end

    assign mul0_a = feed_m0a ? y0 : op_m0a;
    assign mul0_b = feed_m0b_y0 ? y0 : (feed_m0b_y1 ? y1 : op_m0b);
    assign mul1_a = feed_m1a ? y1 : op_m1a;
    assign mul1_b = feed_m1b_y0 ? y0 : (feed_m1b_y1 ? y1 : op_m1b);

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
    // N0 = P + 2 (S - R) and N1 = 2 Q - (R + 4 S), where P = a0^2 - a1^2,
    // Q = a0 a1, R = b0^2 - b1^2 and S = b0 b1 come back in slots 1 and 2.
    logic  exec_context;
    base_t sum_a;
    base_t sum_b;
    base_t diff_a;
    base_t diff_b;
    base_t post_sum;
    base_t post_diff;

    assign exec_context = phase;

    always_comb begin
        sum_a = y0;
        sum_b = y1;
        diff_a = y0;
        diff_b = y1;
        case (issue_slot)
            6'(SLOT_NORM_A): begin
                sum_b = base_double(base_double(y1));
                diff_a = y1;
                diff_b = y0;
            end
            6'(SLOT_NORM_A + 1): begin
                sum_b = base_double(temp_v[exec_context]);
                diff_a = base_double(y1);
                diff_b = temp_u[exec_context];
            end
            default: begin
            end
        endcase
    end

    assign post_sum = base_add(sum_a, sum_b);
    assign post_diff = base_sub(diff_a, diff_b);

    for (genvar k = 0; k < 2; k++) begin : g_context
        logic capture;
        logic exec;

        assign capture = in_valid && (next_context == 1'(k));
        assign exec = issue_valid && (exec_context == 1'(k));

        always_ff @(posedge clk) begin
            if (rst) begin
                busy[k] <= 1'b0;
            end else if (capture) begin
                busy[k] <= 1'b1;
            end else if (exec && (issue_slot == 6'(SLOT_LAST))) begin
                busy[k] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (capture) begin
                slot[k] <= '0;
            end else if (prep_active && (prep_context == 1'(k))) begin
                slot[k] <= slot[k] + 6'd1;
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
            if (exec) begin
                case (issue_slot)
                    6'(SLOT_NORM_A): begin
                        temp_u[k] <= post_sum;
                        temp_v[k] <= post_diff;
                    end
                    6'(SLOT_NORM_A + 1): begin
                        norm0[k] <= post_sum;
                        norm1[k] <= post_diff;
                    end
                    6'(SLOT_NORM_SUM + 1): begin
                        temp_u[k] <= post_sum;
                    end
                    6'(SLOT_LIFT_A0): begin
                        temp_u[k] <= y0;
                        temp_v[k] <= y1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Result words. The lift products of the b half use -b0 and -b1, so
    // every word is one sum or difference of the two products.
    always_ff @(posedge clk) begin
        if (issue_valid) begin
            case (issue_slot)
                6'(SLOT_LIFT_A1): begin
                    out_inverse[31:0] <= {1'b0, post_sum};
                end
                6'(SLOT_LIFT_B0): begin
                    out_inverse[63:32] <= {1'b0, post_diff};
                end
                6'(SLOT_LIFT_B1): begin
                    out_inverse[95:64] <= {1'b0, post_sum};
                end
                6'(SLOT_LAST): begin
                    out_inverse[127:96] <= {1'b0, post_diff};
                end
                default: begin
                end
            endcase
        end
    end

    // Fixed latency. A context that started one cycle late finishes one
    // cycle late, so the early one waits a cycle before out_valid.
    assign finish = issue_valid && (issue_slot == 6'(SLOT_LAST));

    always_ff @(posedge clk) begin
        if (rst) begin
            finish_early <= 1'b0;
            out_valid <= 1'b0;
            out_lane <= '0;
        end else begin
            finish_early <= finish && !late[exec_context];
            out_valid <= (finish && late[exec_context]) || finish_early;
            if (finish) begin
                out_lane <= lane[exec_context];
            end
        end
    end

    // A total needs a free context, so totals must be at least 43 cycles
    // apart.
    always_ff @(posedge clk) begin
        if (!rst && in_valid) begin
            assert (!busy[next_context]);
        end
    end

endmodule
