// Frame schedule of the lane's multiplier pool and the timing derived from it.
package lue_schedule_pkg;

    import lue_pkg::*;

    // A slot names the product that issues on one multiplier in one cycle of
    // the forward frame: its source in bits 5:4 and its product number in 3:0.
    // Products 0, 1, 3 and 4 take the plain coefficients of the chained
    // operand, 2, 5, 6 and 7 its pair sums, and 8 the sum of all four.
    typedef logic [5:0] slot_t;

    localparam logic [1:0] SOURCE_NONE = 2'd0;
    localparam logic [1:0] SOURCE_FORWARD = 2'd1;
    localparam logic [1:0] SOURCE_BACKWARD = 2'd2;
    localparam logic [1:0] SOURCE_INVERSE = 2'd3;

    localparam slot_t NO = {SOURCE_NONE, 4'd0};
    localparam slot_t F0 = {SOURCE_FORWARD, 4'd0};
    localparam slot_t F1 = {SOURCE_FORWARD, 4'd1};
    localparam slot_t F2 = {SOURCE_FORWARD, 4'd2};
    localparam slot_t F3 = {SOURCE_FORWARD, 4'd3};
    localparam slot_t F4 = {SOURCE_FORWARD, 4'd4};
    localparam slot_t F5 = {SOURCE_FORWARD, 4'd5};
    localparam slot_t F6 = {SOURCE_FORWARD, 4'd6};
    localparam slot_t F7 = {SOURCE_FORWARD, 4'd7};
    localparam slot_t F8 = {SOURCE_FORWARD, 4'd8};
    localparam slot_t B0 = {SOURCE_BACKWARD, 4'd0};
    localparam slot_t B1 = {SOURCE_BACKWARD, 4'd1};
    localparam slot_t B2 = {SOURCE_BACKWARD, 4'd2};
    localparam slot_t B3 = {SOURCE_BACKWARD, 4'd3};
    localparam slot_t B4 = {SOURCE_BACKWARD, 4'd4};
    localparam slot_t B5 = {SOURCE_BACKWARD, 4'd5};
    localparam slot_t B6 = {SOURCE_BACKWARD, 4'd6};
    localparam slot_t B7 = {SOURCE_BACKWARD, 4'd7};
    localparam slot_t B8 = {SOURCE_BACKWARD, 4'd8};
    localparam slot_t I0 = {SOURCE_INVERSE, 4'd0};
    localparam slot_t I1 = {SOURCE_INVERSE, 4'd1};
    localparam slot_t I2 = {SOURCE_INVERSE, 4'd2};
    localparam slot_t I3 = {SOURCE_INVERSE, 4'd3};
    localparam slot_t I4 = {SOURCE_INVERSE, 4'd4};
    localparam slot_t I5 = {SOURCE_INVERSE, 4'd5};
    localparam slot_t I6 = {SOURCE_INVERSE, 4'd6};
    localparam slot_t I7 = {SOURCE_INVERSE, 4'd7};
    localparam slot_t I8 = {SOURCE_INVERSE, 4'd8};

    typedef slot_t schedule_row_t [6];

    // issue table, one row a forward frame cycle, one column a multiplier
    function automatic schedule_row_t schedule_row(int cycle);
        schedule_row_t row;
        row = '{NO, NO, NO, NO, NO, NO};
        case (LANE_MULTIPLIERS)
            2: begin
                case (cycle)
                    0: row = '{I4, I2, NO, NO, NO, NO};
                    1: row = '{F0, F1, NO, NO, NO, NO};
                    2: row = '{F3, F4, NO, NO, NO, NO};
                    3: row = '{F2, F5, NO, NO, NO, NO};
                    4: row = '{F6, F7, NO, NO, NO, NO};
                    5: row = '{F8, I5, NO, NO, NO, NO};
                    6: row = '{I6, I7, NO, NO, NO, NO};
                    7: row = '{I8, NO, NO, NO, NO, NO};
                    8: row = '{B0, B1, NO, NO, NO, NO};
                    9: row = '{B3, B4, NO, NO, NO, NO};
                    10: row = '{B2, B5, NO, NO, NO, NO};
                    11: row = '{B6, B7, NO, NO, NO, NO};
                    12: row = '{B8, I0, NO, NO, NO, NO};
                    13: row = '{I1, I3, NO, NO, NO, NO};
                    default: row = '{NO, NO, NO, NO, NO, NO};
                endcase
            end
            3: begin
                case (cycle)
                    0: row = '{I6, I7, I8, NO, NO, NO};
                    1: row = '{F0, F1, F3, NO, NO, NO};
                    2: row = '{F4, F2, F5, NO, NO, NO};
                    3: row = '{F6, F7, F8, NO, NO, NO};
                    4: row = '{B0, B1, B3, NO, NO, NO};
                    5: row = '{B4, B2, B5, NO, NO, NO};
                    6: row = '{B6, B7, B8, NO, NO, NO};
                    7: row = '{I0, I1, I3, NO, NO, NO};
                    8: row = '{I4, I2, I5, NO, NO, NO};
                    default: row = '{NO, NO, NO, NO, NO, NO};
                endcase
            end
            4: begin
                case (cycle)
                    0: row = '{I0, I1, I3, I4, NO, NO};
                    1: row = '{F0, F1, F3, F4, NO, NO};
                    2: row = '{F2, F5, F6, F7, NO, NO};
                    3: row = '{F8, I7, I8, NO, NO, NO};
                    4: row = '{B0, B1, B3, B4, NO, NO};
                    5: row = '{B2, B5, B6, B7, NO, NO};
                    6: row = '{B8, I2, I5, I6, NO, NO};
                    default: row = '{NO, NO, NO, NO, NO, NO};
                endcase
            end
            5: begin
                case (cycle)
                    0: row = '{I2, I5, I6, I7, I8, NO};
                    1: row = '{F0, F1, F3, F4, NO, NO};
                    2: row = '{F2, F5, F6, F7, NO, NO};
                    3: row = '{F8, B0, B1, B3, B4, NO};
                    4: row = '{B2, B5, B6, B7, NO, NO};
                    5: row = '{B8, I0, I1, I3, I4, NO};
                    default: row = '{NO, NO, NO, NO, NO, NO};
                endcase
            end
            default: begin
                case (cycle)
                    0: row = '{B8, I0, I1, I3, I4, I6};
                    1: row = '{F0, F1, F3, F4, I7, I8};
                    2: row = '{F2, F5, F6, F7, NO, NO};
                    3: row = '{F8, B0, B1, B3, B4, NO};
                    4: row = '{B2, B5, B6, B7, I2, I5};
                    default: row = '{NO, NO, NO, NO, NO, NO};
                endcase
            end
        endcase
        return row;
    endfunction

    function automatic slot_t schedule_slot(int cycle, int multiplier);
        schedule_row_t row;
        row = schedule_row(cycle);
        return row[multiplier];
    endfunction

    // operand classes of a product number
    function automatic int product_level(int product);
        if (product == 8) return 2;
        if (product == 2 || product == 5 || product == 6 || product == 7) return 1;
        return 0;
    endfunction

    // coefficient of a plain product, or pair sum of a level-one product
    function automatic int product_lane(int product);
        case (product)
            0: return 0;
            1: return 1;
            3: return 2;
            4: return 3;
            2: return 0;
            5: return 1;
            6: return 2;
            7: return 3;
            default: return 0;
        endcase
    endfunction

    // where a product issues
    function automatic int issue_cycle(logic [1:0] source, int product);
        for (int cycle = 0; cycle < FRAME; cycle++) begin
            for (int multiplier = 0; multiplier < LANE_MULTIPLIERS; multiplier++) begin
                if (schedule_slot(cycle, multiplier) == {source, 4'(product)}) return cycle;
            end
        end
        return -1;
    endfunction

    function automatic int issue_multiplier(logic [1:0] source, int product);
        for (int cycle = 0; cycle < FRAME; cycle++) begin
            for (int multiplier = 0; multiplier < LANE_MULTIPLIERS; multiplier++) begin
                if (schedule_slot(cycle, multiplier) == {source, 4'(product)}) return multiplier;
            end
        end
        return -1;
    endfunction

    // The backward frame starts where the backward chain's plain products
    // issue, less one cycle, so that both chains have the same shape.
    localparam int BACKWARD_OFFSET = (issue_cycle(SOURCE_BACKWARD, 0) + FRAME - 1) % FRAME;

    function automatic int source_offset(logic [1:0] source);
        return (source == SOURCE_FORWARD) ? 0 : BACKWARD_OFFSET;
    endfunction

    // Cycle of the issue within the source's own frame, 1 to FRAME. A chain
    // result is complete at the end of its frame's cycle 0, so cycle 0
    // belongs to the previous frame as cycle FRAME.
    function automatic int issue_relative(logic [1:0] source, int product);
        int cycle;
        cycle = (issue_cycle(source, product) - source_offset(source) + FRAME) % FRAME;
        return (cycle == 0) ? FRAME : cycle;
    endfunction

    function automatic int arrival_relative(logic [1:0] source, int product);
        return issue_relative(source, product) + MUL_STAGES;
    endfunction

    function automatic int latest_arrival(logic [1:0] source, int level);
        int latest;
        latest = 0;
        for (int product = 0; product < 9; product++) begin
            if (product_level(product) == level && arrival_relative(source, product) > latest) begin
                latest = arrival_relative(source, product);
            end
        end
        return latest;
    endfunction

    // Cycles of the four post-add levels. A chain ends at FRAME, where the
    // last level feeds the next frame's first products, and a level merges
    // into the next where its products arrive too late for its own cycle.
    // The inverse has no deadline and starts its levels once the products
    // are in.
    function automatic int level_cycle(logic [1:0] source, int level);
        int cycles [4];
        if (source == SOURCE_INVERSE) begin
            cycles[0] = latest_arrival(source, 0);
            if (latest_arrival(source, 1) - 1 > cycles[0]) cycles[0] = latest_arrival(source, 1) - 1;
            if (latest_arrival(source, 2) - 2 > cycles[0]) cycles[0] = latest_arrival(source, 2) - 2;
            cycles[1] = cycles[0] + 1;
            cycles[2] = cycles[0] + 2;
            cycles[3] = cycles[0] + 3;
        end else begin
            cycles[3] = FRAME;
            cycles[2] = (latest_arrival(source, 2) <= FRAME - 1) ? FRAME - 1 : FRAME;
            cycles[1] = (latest_arrival(source, 1) <= cycles[2] - 1) ? cycles[2] - 1 : cycles[2];
            cycles[0] = (latest_arrival(source, 0) <= cycles[1] - 1) ? cycles[1] - 1 : cycles[1];
        end
        return cycles[level];
    endfunction

    // cycle in which a product's post-add level reads it
    function automatic int product_use(logic [1:0] source, int product);
        case (product_level(product))
            0: return level_cycle(source, 0);
            1: return level_cycle(source, 1);
            default: return level_cycle(source, 2);
        endcase
    endfunction

    // A product that arrives before its level is kept in a register, which
    // loads in this forward frame cycle.
    function automatic int hold_cycle(logic [1:0] source, int product);
        return (arrival_relative(source, product) + source_offset(source)) % FRAME;
    endfunction

    function automatic bit product_direct(logic [1:0] source, int product);
        return arrival_relative(source, product) == product_use(source, product);
    endfunction

    // forward frame cycle in which a source's post-add level runs
    function automatic int level_frame_cycle(logic [1:0] source, int level);
        return (level_cycle(source, level) + source_offset(source)) % FRAME;
    endfunction

    // The three post-adds can share one tree where every level is
    // registered and each level meets the sources in different cycles.
    function automatic bit post_add_shared();
        bit shared;
        shared = 1'b1;
        for (int level = 0; level < 4; level++) begin
            for (int source = 1; source < 4; source++) begin
                if (level < 3 && level_cycle(2'(source), level + 1) != level_cycle(2'(source), level) + 1) shared = 1'b0;
            end
            if (level_frame_cycle(SOURCE_FORWARD, level) == level_frame_cycle(SOURCE_BACKWARD, level)) shared = 1'b0;
            if (level_frame_cycle(SOURCE_FORWARD, level) == level_frame_cycle(SOURCE_INVERSE, level)) shared = 1'b0;
            if (level_frame_cycle(SOURCE_BACKWARD, level) == level_frame_cycle(SOURCE_INVERSE, level)) shared = 1'b0;
        end
        return shared;
    endfunction

    localparam bit POST_ADD_SHARED = post_add_shared();

    // The inverse is complete in its last level and registered after it, for
    // the table and the query sum. The up bus takes it straight from the last
    // level unless a batch total leaves in that cycle.
    localparam int TOTAL_CYCLE = 0;
    localparam int INVERSE_READY = level_cycle(SOURCE_INVERSE, 3) + 1;
    localparam int INVERSE_READY_CYCLE = (INVERSE_READY + BACKWARD_OFFSET) % FRAME;
    localparam int INVERSE_READY_FRAMES = INVERSE_READY / FRAME;
    localparam int INVERSE_DONE_CYCLE = (INVERSE_READY - 1 + BACKWARD_OFFSET) % FRAME;
    localparam int INVERSE_DONE_FRAMES = (INVERSE_READY - 1) / FRAME;
    localparam bit INVERSE_EARLY = (INVERSE_DONE_CYCLE != TOTAL_CYCLE);
    localparam int INVERSE_UP_CYCLE = INVERSE_EARLY ? INVERSE_DONE_CYCLE : INVERSE_READY_CYCLE;

    // The query sum leaves about a frame after the batch's last inverse, in
    // the latest cycle that misses the next batch's first inverse and any
    // batch total.
    function automatic int query_sum_delay();
        for (int delay = FRAME - 1; delay > 0; delay--) begin
            if ((INVERSE_READY_CYCLE + delay) % FRAME != INVERSE_UP_CYCLE
                && (INVERSE_READY_CYCLE + delay) % FRAME != TOTAL_CYCLE) return delay;
        end
        return 1;
    endfunction

    localparam int QUERY_SUM_DELAY = query_sum_delay();

    // checks of the table, evaluated by the scheduler's assertion
    function automatic bit schedule_valid();
        bit valid;
        int count;
        valid = 1'b1;
        for (int source = 1; source < 4; source++) begin
            for (int product = 0; product < 9; product++) begin
                count = 0;
                for (int cycle = 0; cycle < FRAME; cycle++) begin
                    for (int multiplier = 0; multiplier < LANE_MULTIPLIERS; multiplier++) begin
                        if (schedule_slot(cycle, multiplier) == {2'(source), 4'(product)}) count++;
                    end
                end
                if (count != 1) valid = 1'b0;
                if (arrival_relative(2'(source), product) > product_use(2'(source), product)) valid = 1'b0;
                // Operand windows: pair sums come a cycle after the plain
                // values and the full sum two. The inverse reads the backward
                // chain's registers, so none of its products issue in cycle 1.
                if (issue_relative(2'(source), product) < 1 + product_level(product)) valid = 1'b0;
                if (2'(source) == SOURCE_INVERSE && issue_relative(2'(source), product) < 2) valid = 1'b0;
            end
        end
        // The up bus keeps totals and inverses apart, an inverse leaves after
        // its frame, and the backward read needs five cycles to its operands.
        if (INVERSE_UP_CYCLE == TOTAL_CYCLE) valid = 1'b0;
        if (INVERSE_READY < FRAME) valid = 1'b0;
        if (FRAME < 5) valid = 1'b0;
        return valid;
    endfunction

endpackage
