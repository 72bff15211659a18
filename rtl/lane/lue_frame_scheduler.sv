// Operand registers of the multiplier pool and the routing of its results.
// In every forward frame cycle each multiplier takes the operands that the
// issue table in lue_schedule_pkg names for the next cycle, and each product
// reaches its post-add tree either straight from the multiplier or from a
// register that holds it until its level reads it.
module lue_frame_scheduler
    import lue_pkg::*;
    import lue_schedule_pkg::*;
#(
    localparam int M = LANE_MULTIPLIERS,
    localparam int CYCLE_BITS = $clog2(FRAME)
) (
    input  logic                   clk,
    input  logic [CYCLE_BITS-1:0]  frame_cycle,
    input  logic [CYCLE_BITS-1:0]  frame_cycle_next,

    // chained operands: next plain values, plain registers, pair sums, full sum
    input  logic [3:0][30:0]       forward_plain_next,
    input  logic [3:0][30:0]       forward_plain,
    input  logic [3:0][30:0]       forward_pair,
    input  logic [30:0]            forward_full,
    input  logic [3:0][30:0]       backward_plain_next,
    input  logic [3:0][30:0]       backward_plain,
    input  logic [3:0][30:0]       backward_pair,
    input  logic [30:0]            backward_full,

    // known operands, in product order
    input  logic [8:0][30:0]       forward_known,
    input  logic [8:0][30:0]       backward_known,
    input  logic [8:0][30:0]       inverse_known,

    // pool
    output logic [M-1:0][30:0]     mul_a,
    output logic [M-1:0][30:0]     mul_b,
    input  logic [M-1:0][30:0]     mul_y,

    // products at their post-add levels
    output logic [8:0][30:0]       forward_products,
    output logic [8:0][30:0]       backward_products,
    output logic [8:0][30:0]       inverse_products
);

    // operand registers
    for (genvar multiplier = 0; multiplier < M; multiplier++) begin : g_operand
        logic [FRAME-1:0][30:0] chained;
        logic [FRAME-1:0][30:0] known;

        for (genvar cycle = 0; cycle < FRAME; cycle++) begin : g_cycle
            localparam slot_t SLOT = schedule_slot(cycle, multiplier);
            localparam logic [1:0] SOURCE = SLOT[5:4];
            localparam int PRODUCT = int'(SLOT[3:0]);
            localparam int LEVEL = product_level(PRODUCT);
            localparam int LANE = product_lane(PRODUCT);
            localparam bit FIRST = (SOURCE != SOURCE_NONE) && (issue_relative(SOURCE, PRODUCT) == 1);

            if (SOURCE == SOURCE_FORWARD) begin : g_forward
                if (LEVEL == 0) begin : g_plain
                    assign chained[cycle] = FIRST ? forward_plain_next[LANE] : forward_plain[LANE];
                end else if (LEVEL == 1) begin : g_pair
                    assign chained[cycle] = forward_pair[LANE];
                end else begin : g_full
                    assign chained[cycle] = forward_full;
                end
                assign known[cycle] = forward_known[PRODUCT];
            end else if (SOURCE == SOURCE_BACKWARD) begin : g_backward
                if (LEVEL == 0) begin : g_plain
                    assign chained[cycle] = FIRST ? backward_plain_next[LANE] : backward_plain[LANE];
                end else if (LEVEL == 1) begin : g_pair
                    assign chained[cycle] = backward_pair[LANE];
                end else begin : g_full
                    assign chained[cycle] = backward_full;
                end
                assign known[cycle] = backward_known[PRODUCT];
            end else if (SOURCE == SOURCE_INVERSE) begin : g_inverse
                if (LEVEL == 0) begin : g_plain
                    assign chained[cycle] = backward_plain[LANE];
                end else if (LEVEL == 1) begin : g_pair
                    assign chained[cycle] = backward_pair[LANE];
                end else begin : g_full
                    assign chained[cycle] = backward_full;
                end
                assign known[cycle] = inverse_known[PRODUCT];
            end else begin : g_idle
                assign chained[cycle] = '0;
                assign known[cycle] = '0;
            end
        end

        // The operand selects are registered, one set a multiplier, because
        // each drives both operand buses of its multiplier.
        logic [FRAME-1:0] issue_next;

        always_ff @(posedge clk) begin
            for (int cycle = 0; cycle < FRAME; cycle++) begin
                issue_next[cycle] <= (frame_cycle_next == CYCLE_BITS'((cycle + FRAME - 1) % FRAME));
            end
        end

        logic [30:0] chained_next;
        logic [30:0] known_next;

        always_comb begin
            chained_next = '0;
            known_next = '0;
            for (int cycle = 0; cycle < FRAME; cycle++) begin
                if (issue_next[cycle]) begin
                    chained_next = chained_next | chained[cycle];
                    known_next = known_next | known[cycle];
                end
            end
        end

        always_ff @(posedge clk) begin
            mul_a[multiplier] <= chained_next;
            mul_b[multiplier] <= known_next;
        end
    end

    // products into the post-add trees
    for (genvar source = 1; source < 4; source++) begin : g_source
        logic [8:0][30:0] products;

        for (genvar product = 0; product < 9; product++) begin : g_product
            localparam int MULTIPLIER = issue_multiplier(2'(source), product);
            localparam int HOLD = hold_cycle(2'(source), product);

            logic [30:0] value;

            if (product_direct(2'(source), product)) begin : g_direct
                assign value = mul_y[MULTIPLIER];
            end else begin : g_hold
                always_ff @(posedge clk) begin
                    if (frame_cycle == CYCLE_BITS'(HOLD)) begin
                        value <= mul_y[MULTIPLIER];
                    end
                end
            end

            assign products[product] = value;
        end
    end

    assign forward_products = g_source[1].products;
    assign backward_products = g_source[2].products;
    assign inverse_products = g_source[3].products;

    // table checks
    localparam bit SCHEDULE_VALID = schedule_valid();

    always_ff @(posedge clk) begin
        assert (SCHEDULE_VALID);
    end

endmodule
