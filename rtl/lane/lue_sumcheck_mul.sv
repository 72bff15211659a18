// Extension-field multiplier of the sumcheck unit, on the lane's pool of base
// multipliers. A product takes its operands in one cycle, the next one can
// start ceil(9 / M) cycles later, and the result leaves with its tag
// ceil(9 / M) + MUL_STAGES + 6 cycles after the start (12 at M = 4). The
// Karatsuba pre-adds fill a slot register that hands M base products a cycle
// to the pool, and the nine products come back into capture registers and go
// through four stages of post-adds.
module lue_sumcheck_mul
    import lue_pkg::*;
#(
    parameter int TAG_BITS = 2
) (
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                start,
    input  logic [TAG_BITS-1:0]                 start_tag,
    input  ext_t                                x,
    input  ext_t                                y,
    output logic [LANE_MULTIPLIERS-1:0][30:0]   mul_a,
    output logic [LANE_MULTIPLIERS-1:0][30:0]   mul_b,
    input  logic [LANE_MULTIPLIERS-1:0][30:0]   mul_y,
    output logic                                early_valid,
    output logic [TAG_BITS-1:0]                 early_tag,
    output logic                                result_valid,
    output logic [TAG_BITS-1:0]                 result_tag,
    output ext_t                                result
);

    localparam int M = LANE_MULTIPLIERS;
    localparam int ISSUE = (9 + M - 1) / M;
    localparam int CAPTURE = 1 + MUL_STAGES;
    localparam int DEPTH = ISSUE + MUL_STAGES + 6;

    // progress of each product
    // Entry n is high in the (n + 1)th cycle after start: entry 0 loads the
    // slots, entries 1 to ISSUE issue, and the last one holds the result.
    logic [TAG_BITS:0] chain [DEPTH];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int n = 0; n < DEPTH; n++) begin
                chain[n] <= '0;
            end
        end else begin
            chain[0] <= {start, start_tag};
            for (int n = 1; n < DEPTH; n++) begin
                chain[n] <= chain[n - 1];
            end
        end
    end

    // early_valid leads result_valid by one cycle
    assign early_valid = chain[DEPTH - 2][TAG_BITS];
    assign early_tag = chain[DEPTH - 2][TAG_BITS-1:0];
    assign result_valid = chain[DEPTH - 1][TAG_BITS];
    assign result_tag = chain[DEPTH - 1][TAG_BITS-1:0];

    // operand registers, x = A + B u and y = C + D u
    base_t [3:0] x_word;
    base_t [3:0] y_word;

    always_ff @(posedge clk) begin
        if (start) begin
            for (int n = 0; n < 4; n++) begin
                x_word[n] <= x[32 * n +: 31];
                y_word[n] <= y[32 * n +: 31];
            end
        end
    end

    // pre-adds
    // Products 0 to 2 form AC, 3 to 5 BD and 6 to 8 (A + B)(C + D).
    base_t operand_a [8];
    base_t operand_b [8];

    always_comb begin
        operand_a[0] = x_word[0];
        operand_a[1] = x_word[1];
        operand_a[2] = base_add(x_word[0], x_word[1]);
        operand_a[3] = x_word[2];
        operand_a[4] = x_word[3];
        operand_a[5] = base_add(x_word[2], x_word[3]);
        operand_a[6] = base_add(x_word[0], x_word[2]);
        operand_a[7] = base_add(x_word[1], x_word[3]);
        operand_b[0] = y_word[0];
        operand_b[1] = y_word[1];
        operand_b[2] = base_add(y_word[0], y_word[1]);
        operand_b[3] = y_word[2];
        operand_b[4] = y_word[3];
        operand_b[5] = base_add(y_word[2], y_word[3]);
        operand_b[6] = base_add(y_word[0], y_word[2]);
        operand_b[7] = base_add(y_word[1], y_word[3]);
    end

    // issue slots
    // Slot s feeds multiplier s while s < M and moves down by M every cycle.
    // Product 8 has no slot of its own: its operands (A + B) summed and
    // (C + D) summed are formed from slots 6 and 7 on the first move, while
    // those still hold their loaded values, which keeps the second pre-add out
    // of the load cycle.
    base_t slot_a [8];
    base_t slot_b [8];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (chain[0][TAG_BITS]) begin
                slot_a[s] <= operand_a[s];
                slot_b[s] <= operand_b[s];
            end else if (s + M < 8) begin
                slot_a[s] <= slot_a[s + M];
                slot_b[s] <= slot_b[s + M];
            end else if (s + M == 8) begin
                slot_a[s] <= base_add(slot_a[6], slot_a[7]);
                slot_b[s] <= base_add(slot_b[6], slot_b[7]);
            end else begin
                slot_a[s] <= '0;
                slot_b[s] <= '0;
            end
        end
    end

    always_comb begin
        for (int j = 0; j < M; j++) begin
            mul_a[j] = slot_a[j];
            mul_b[j] = slot_b[j];
        end
    end

    // capture of the nine base products
    base_t captured [9];

    always_ff @(posedge clk) begin
        for (int n = 0; n < 9; n++) begin
            if (chain[CAPTURE + n / M][TAG_BITS]) begin
                captured[n] <= mul_y[n % M];
            end
        end
    end

    // post-add 1, per GF(p^2) product from x0 y0, x1 y1 and (x0 + x1)(y0 + y1)
    base_t real_part [3];
    base_t cross_less_low [3];
    base_t high_product [3];

    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            real_part[g] <= base_sub(captured[3 * g], captured[3 * g + 1]);
            cross_less_low[g] <= base_sub(captured[3 * g + 2], captured[3 * g]);
            high_product[g] <= captured[3 * g + 1];
        end
    end

    // post-add 2, AC, BD and (A + B)(C + D)
    base_t [1:0] quad_product [3];

    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            quad_product[g][0] <= real_part[g];
            quad_product[g][1] <= base_sub(cross_less_low[g], high_product[g]);
        end
    end

    // post-add 3
    // AC + (2 + i) BD is (ac0 + 2 bd0 - bd1) + (ac1 + bd0 + 2 bd1) i, and the
    // u part is (A + B)(C + D) - AC - BD.
    base_t [1:0] partial_a;
    base_t [1:0] partial_b;
    base_t [1:0] bd_product;

    always_ff @(posedge clk) begin
        partial_a[0] <= base_sub(quad_product[0][0], quad_product[1][1]);
        partial_a[1] <= base_add(quad_product[0][1], quad_product[1][0]);
        partial_b[0] <= base_sub(quad_product[2][0], quad_product[0][0]);
        partial_b[1] <= base_sub(quad_product[2][1], quad_product[0][1]);
        bd_product <= quad_product[1];
    end

    // post-add 4
    always_ff @(posedge clk) begin
        result <= ext_pack(base_add(partial_a[0], base_double(bd_product[0])),
                           base_add(partial_a[1], base_double(bd_product[1])),
                           base_sub(partial_b[0], bd_product[0]),
                           base_sub(partial_b[1], bd_product[1]));
    end

endmodule
