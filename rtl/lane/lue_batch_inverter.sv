// Batch inverter of a lane: 1 / (alpha - v) for the 64 values of each batch.
// The forward pass chains the prefix products of alpha - v over 64 frames and
// stores each product with its difference in the batch's prefix memory. When
// the total's inverse comes back, the backward pass walks the memory from the
// last value down, forming each inverse from the running inverse and the
// stored prefix, and the two passes of different batches share every frame.
module lue_batch_inverter
    import lue_pkg::*;
    import lue_schedule_pkg::*;
#(
    localparam int M = LANE_MULTIPLIERS,
    localparam int CYCLE_BITS = $clog2(FRAME)
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    // down bus, from the input register
    input  logic                alpha_valid,
    input  logic                alpha_query,
    input  logic                beat_valid,
    input  logic [2:0]          beat_index,
    input  logic [5:0]          beat_batch,
    input  logic [2:0]          beat_block,
    input  logic                abort,
    input  logic                total_inverse_valid,
    input  logic [255:0]        data,

    // multiplier pool
    output logic [M-1:0][30:0]  mul_a,
    output logic [M-1:0][30:0]  mul_b,
    input  logic [M-1:0][30:0]  mul_y,

    // results
    output logic                total_valid,
    output ext_t                total_value,
    output logic [5:0]          total_batch,
    output logic                inverse_valid,
    output ext_t                inverse_value,
    output logic [13:0]         inverse_info,
    output logic                table_inverse_valid,
    output logic [8:0]          table_inverse_row,
    output ext_t                table_inverse_value,
    output logic                query_sum_valid,
    output ext_t                query_sum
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

    localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(FRAME - 1);
    localparam logic [CYCLE_BITS-1:0] WRITE_CYCLE = CYCLE_BITS'(1);
    localparam logic [CYCLE_BITS-1:0] BACKWARD_FIRST = CYCLE_BITS'(BACKWARD_OFFSET);
    localparam logic [CYCLE_BITS-1:0] BACKWARD_READ = CYCLE_BITS'((BACKWARD_OFFSET + 1) % FRAME);
    localparam logic [CYCLE_BITS-1:0] BACKWARD_DATA = CYCLE_BITS'((BACKWARD_OFFSET + 2) % FRAME);
    localparam logic [CYCLE_BITS-1:0] BACKWARD_LAST = CYCLE_BITS'((BACKWARD_OFFSET + FRAME - 1) % FRAME);
    localparam logic [CYCLE_BITS-1:0] INVERSE_DONE = CYCLE_BITS'(INVERSE_DONE_CYCLE);
    localparam logic [CYCLE_BITS-1:0] INVERSE_OUT = CYCLE_BITS'(INVERSE_READY_CYCLE);
    localparam logic [CYCLE_BITS-1:0] INVERSE_UP = CYCLE_BITS'(INVERSE_UP_CYCLE);
    localparam int UP_META = INVERSE_EARLY ? INVERSE_DONE_FRAMES : INVERSE_READY_FRAMES;
    localparam int META_DEPTH = INVERSE_READY_FRAMES + 1;

    localparam logic [3:0][30:0] ONE = {31'd0, 31'd0, 31'd0, 31'd1};

    // batch start and frame counter
    logic                  start;
    logic [CYCLE_BITS-1:0] frame_cycle;
    logic [CYCLE_BITS-1:0] frame_cycle_next;
    logic                  frame_last;

    assign start = beat_valid && (beat_index == 3'd0);
    assign frame_last = (frame_cycle == LAST_CYCLE);

    // Beat 0 aligns the frames. Batches of a lane arrive a whole number of
    // periods apart, so a pass of the previous batch keeps its phase.
    assign frame_cycle_next = (start || frame_last) ? '0 : frame_cycle + 1'b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_cycle <= '0;
        end else begin
            frame_cycle <= frame_cycle_next;
        end
    end

    // alpha of the operation
    logic lane_alpha_clk;
    ext_t lane_alpha;
    logic lane_query;

    lue_clock_gate u_lane_alpha_gate (
        .clk      (clk),
        .enable   (alpha_valid),
        .scan_en  (scan_en),
        .rst      (rst),
        .gated_clk(lane_alpha_clk)
    );

    always_ff @(posedge lane_alpha_clk) begin
        lane_alpha <= data[127:0];
        lane_query <= alpha_query;
    end

    // alpha of the batch in the forward pass, with its constant pair sums
    logic  batch_alpha_clk;
    base_t alpha0, alpha1, alpha2, alpha3;
    base_t alpha13, alpha23;
    logic  alpha_base;

    lue_clock_gate u_batch_alpha_gate (
        .clk      (clk),
        .enable   (start),
        .scan_en  (scan_en),
        .rst      (rst),
        .gated_clk(batch_alpha_clk)
    );

    always_ff @(posedge batch_alpha_clk) begin
        alpha0 <= ext_coeff(lane_alpha, 2'd0);
        alpha1 <= ext_coeff(lane_alpha, 2'd1);
        alpha2 <= ext_coeff(lane_alpha, 2'd2);
        alpha3 <= ext_coeff(lane_alpha, 2'd3);
        alpha13 <= base_add(ext_coeff(lane_alpha, 2'd1), ext_coeff(lane_alpha, 2'd3));
        alpha23 <= base_add(ext_coeff(lane_alpha, 2'd2), ext_coeff(lane_alpha, 2'd3));
        alpha_base <= (lane_alpha[127:32] == '0);
    end

    // batch descriptors: forward pass, waiting for the total's inverse, backward pass
    logic        forward_active;
    logic [5:0]  forward_frame;
    logic [5:0]  forward_batch;
    logic [2:0]  forward_block;
    logic        forward_query;
    logic        forward_macro;
    logic        forward_reverse;

    logic        wait_valid;
    logic [5:0]  wait_batch;
    logic [2:0]  wait_block;
    logic        wait_query;
    logic        wait_macro;
    logic        wait_reverse;

    logic        backward_active;
    logic [5:0]  backward_frame;
    logic [5:0]  backward_batch;
    logic [2:0]  backward_block;
    logic        backward_query;
    logic        backward_macro;
    logic        backward_reverse;

    logic        next_macro;
    logic [1:0]  macro_reverse;
    logic        forward_done;
    logic        backward_continue;
    logic        backward_start;
    logic        backward_first;
    logic        total_pending;

    assign forward_done = forward_active && frame_last && (forward_frame == 6'd63) && !abort;
    assign backward_continue = backward_active && (backward_frame != 6'd63);

    // forward pass control
    always_ff @(posedge clk) begin
        if (rst) begin
            forward_active <= 1'b0;
            forward_frame <= '0;
            next_macro <= 1'b0;
            macro_reverse <= '0;
            total_pending <= 1'b0;
        end else begin
            total_pending <= forward_done;
            if (start) begin
                forward_active <= 1'b1;
                forward_frame <= '0;
                next_macro <= !next_macro;
                macro_reverse[next_macro] <= !macro_reverse[next_macro];
            end else if (abort || forward_done) begin
                forward_active <= 1'b0;
            end else if (forward_active && frame_last) begin
                forward_frame <= forward_frame + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            forward_batch <= beat_batch;
            forward_block <= beat_block;
            forward_query <= lane_query;
            forward_macro <= next_macro;
            forward_reverse <= macro_reverse[next_macro];
        end
    end

    // waiting batch
    always_ff @(posedge clk) begin
        if (rst) begin
            wait_valid <= 1'b0;
        end else if (forward_done) begin
            wait_valid <= 1'b1;
        end else if (backward_start) begin
            wait_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (forward_done) begin
            wait_batch <= forward_batch;
            wait_block <= forward_block;
            wait_query <= forward_query;
            wait_macro <= forward_macro;
            wait_reverse <= forward_reverse;
        end
    end

    // input buffer and value fetch
    logic        fetch;
    logic [5:0]  fetch_index;
    logic [5:0]  read_index;
    logic [31:0] fetched;
    base_t       value;
    logic        value_counted;

    // The index wraps to 0 after value 63, and an ABORT or a reset clears it,
    // so a new batch starts at value 0 without a select in the fetch path.
    assign fetch = start || (forward_active && frame_last && (forward_frame != 6'd63));
    assign read_index = fetch_index;

    lue_input_buffer u_buffer (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .write_enable(beat_valid),
        .write_row   (beat_index),
        .write_data  (data),
        .read_index  (read_index),
        .read_value  (fetched)
    );

    always_ff @(posedge clk) begin
        if (rst || (abort && !start)) begin
            fetch_index <= '0;
        end else if (fetch) begin
            fetch_index <= fetch_index + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch) begin
            value <= fetched[30:0];
            value_counted <= fetched[31];
        end
    end

    // forward known operand: d = alpha - v and its pair sums
    // A zero difference enters the chain as 1, so that the other inverses of
    // the batch survive, and its stored flag zeroes its own inverse.
    logic  difference_zero;
    logic  difference_zero_held;
    base_t difference;
    base_t difference_held;
    base_t pair_alpha2_held;
    logic [8:0][30:0] forward_known;

    assign difference_zero = alpha_base && (value == alpha0);
    assign difference = difference_zero ? 31'd1 : base_sub(alpha0, value);

    always_ff @(posedge clk) begin
        difference_held <= difference;
        difference_zero_held <= difference_zero;
        pair_alpha2_held <= base_add(difference_held, alpha2);
    end

    assign forward_known[0] = difference;
    assign forward_known[1] = alpha1;
    assign forward_known[2] = base_add(difference_held, alpha1);
    assign forward_known[3] = alpha2;
    assign forward_known[4] = alpha3;
    assign forward_known[5] = alpha23;
    assign forward_known[6] = base_add(difference_held, alpha2);
    assign forward_known[7] = alpha13;
    assign forward_known[8] = base_add(pair_alpha2_held, alpha13);

    // chains and post-adds
    logic [8:0][30:0] forward_products;
    logic [8:0][30:0] backward_products;
    logic [8:0][30:0] inverse_products;
    logic [3:0][30:0] forward_result;
    logic [3:0][30:0] backward_result;
    logic [3:0][30:0] inverse_result;

    // One tree serves all three where their levels take turns, as at four
    // multipliers. Each product then comes from the source whose level reads
    // it in this cycle.
    if (POST_ADD_SHARED) begin : g_shared_post_add
        logic [8:0][30:0] products;
        logic [3:0][30:0] result;

        for (genvar product = 0; product < 9; product++) begin : g_product
            localparam int LEVEL = product_level(product);
            localparam logic [CYCLE_BITS-1:0] FORWARD_USE = CYCLE_BITS'(level_frame_cycle(SOURCE_FORWARD, LEVEL));
            localparam logic [CYCLE_BITS-1:0] BACKWARD_USE = CYCLE_BITS'(level_frame_cycle(SOURCE_BACKWARD, LEVEL));

            logic use_forward;
            logic use_backward;

            always_ff @(posedge clk) begin
                use_forward <= (frame_cycle_next == FORWARD_USE);
                use_backward <= (frame_cycle_next == BACKWARD_USE);
            end

            always_comb begin
                if (use_forward) begin
                    products[product] = forward_products[product];
                end else if (use_backward) begin
                    products[product] = backward_products[product];
                end else begin
                    products[product] = inverse_products[product];
                end
            end
        end

        lue_ext_post_add u_post_add (
            .clk     (clk),
            .products(products),
            .result  (result)
        );

        assign forward_result = result;
        assign backward_result = result;
        assign inverse_result = result;
    end else begin : g_post_adds
        localparam bit FORWARD_FIRST = level_cycle(SOURCE_FORWARD, 1) > level_cycle(SOURCE_FORWARD, 0);
        localparam bit FORWARD_SECOND = level_cycle(SOURCE_FORWARD, 2) > level_cycle(SOURCE_FORWARD, 1);
        localparam bit FORWARD_THIRD = level_cycle(SOURCE_FORWARD, 3) > level_cycle(SOURCE_FORWARD, 2);
        localparam bit BACKWARD_FIRST_LEVEL = level_cycle(SOURCE_BACKWARD, 1) > level_cycle(SOURCE_BACKWARD, 0);
        localparam bit BACKWARD_SECOND_LEVEL = level_cycle(SOURCE_BACKWARD, 2) > level_cycle(SOURCE_BACKWARD, 1);
        localparam bit BACKWARD_THIRD_LEVEL = level_cycle(SOURCE_BACKWARD, 3) > level_cycle(SOURCE_BACKWARD, 2);

        lue_ext_post_add #(
            .REGISTER_FIRST (FORWARD_FIRST),
            .REGISTER_SECOND(FORWARD_SECOND),
            .REGISTER_THIRD (FORWARD_THIRD)
        ) u_forward_post_add (
            .clk     (clk),
            .products(forward_products),
            .result  (forward_result)
        );

        lue_ext_post_add #(
            .REGISTER_FIRST (BACKWARD_FIRST_LEVEL),
            .REGISTER_SECOND(BACKWARD_SECOND_LEVEL),
            .REGISTER_THIRD (BACKWARD_THIRD_LEVEL)
        ) u_backward_post_add (
            .clk     (clk),
            .products(backward_products),
            .result  (backward_result)
        );

        lue_ext_post_add u_inverse_post_add (
            .clk     (clk),
            .products(inverse_products),
            .result  (inverse_result)
        );
    end

    // forward chain: P(-1) = 1 in the batch's first frame
    logic             forward_first;
    logic [3:0][30:0] forward_plain_next;
    logic [3:0][30:0] forward_plain;
    logic [3:0][30:0] forward_pair;
    logic [1:0][30:0] forward_pair_held;
    base_t            forward_full;

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_first <= 1'b0;
        end else begin
            forward_first <= start;
        end
    end

    assign forward_plain_next = forward_first ? ONE : forward_result;

    always_ff @(posedge clk) begin
        if (frame_cycle == '0) begin
            forward_plain <= forward_plain_next;
        end
        forward_pair_held <= forward_pair[1:0];
    end

    assign forward_pair[0] = base_add(forward_plain[0], forward_plain[1]);
    assign forward_pair[1] = base_add(forward_plain[2], forward_plain[3]);
    assign forward_pair[2] = base_add(forward_plain[0], forward_plain[2]);
    assign forward_pair[3] = base_add(forward_plain[1], forward_plain[3]);
    assign forward_full = base_add(forward_pair_held[0], forward_pair_held[1]);

    // prefix memories
    logic [5:0]   write_address;
    ext_t         write_prefix;
    ext_t         write_difference;
    logic         write_enable;
    logic         read_enable;
    logic         read_macro;
    logic [5:0]   read_address;
    logic [255:0] read_data;

    assign write_enable = forward_active && (frame_cycle == WRITE_CYCLE);
    assign write_address = forward_reverse ? ~forward_frame : forward_frame;
    assign write_prefix = ext_pack(forward_plain[0], forward_plain[1], forward_plain[2], forward_plain[3]);
    // Bit 31 of the difference's first coefficient holds the zero flag and
    // bit 31 of its second the slot's counted bit.
    assign write_difference = ext_pack(difference_held, alpha1, alpha2, alpha3)
                              | {64'd0, value_counted, 31'd0, difference_zero_held, 31'd0};

    // The backward pass reads the next frame's word. Where its batch ends
    // it reads word 63 of the waiting batch, in case that one starts next.
    logic [5:0] next_value;

    assign next_value = ~(backward_frame + 1'b1);
    assign read_enable = (frame_cycle == BACKWARD_READ);
    assign read_macro = backward_continue ? backward_macro : wait_macro;
    assign read_address = backward_continue ? (backward_reverse ? ~next_value : next_value) : (wait_reverse ? 6'd0 : 6'd63);

    lue_prefix_store u_prefix (
        .clk          (clk),
        .write_enable (write_enable),
        .write_macro  (forward_macro),
        .write_address(write_address),
        .write_data   ({write_prefix, write_difference}),
        .read_enable  (read_enable),
        .read_macro   (read_macro),
        .read_address (read_address),
        .read_data    (read_data)
    );

    // backward known operands: the stored difference and prefix with their pair sums
    logic [255:0]     word;
    logic [3:0][30:0] current_difference;
    logic [3:0][30:0] current_prefix;
    logic [3:0][30:0] current_difference_pair;
    logic [3:0][30:0] current_prefix_pair;
    base_t            current_difference_full;
    base_t            current_prefix_full;

    always_ff @(posedge clk) begin
        if (frame_cycle == BACKWARD_DATA) begin
            word <= read_data;
        end
    end

    // coefficient n of the difference (0 to 3) or the prefix (4 to 7)
    function automatic base_t stored(logic [255:0] stored_word, int n);
        return stored_word[32 * n +: 31];
    endfunction

    always_ff @(posedge clk) begin
        if (frame_cycle == BACKWARD_LAST) begin
            for (int n = 0; n < 4; n++) begin
                current_difference[n] <= stored(word, n);
                current_prefix[n] <= stored(word, 4 + n);
            end
            current_difference_pair[0] <= base_add(stored(word, 0), stored(word, 1));
            current_difference_pair[1] <= base_add(stored(word, 2), stored(word, 3));
            current_difference_pair[2] <= base_add(stored(word, 0), stored(word, 2));
            current_difference_pair[3] <= base_add(stored(word, 1), stored(word, 3));
            current_prefix_pair[0] <= base_add(stored(word, 4), stored(word, 5));
            current_prefix_pair[1] <= base_add(stored(word, 6), stored(word, 7));
            current_prefix_pair[2] <= base_add(stored(word, 4), stored(word, 6));
            current_prefix_pair[3] <= base_add(stored(word, 5), stored(word, 7));
        end
    end

    // full sums, needed a cycle after the pairs
    assign current_difference_full = base_add(current_difference_pair[2], current_difference_pair[3]);
    assign current_prefix_full = base_add(current_prefix_pair[2], current_prefix_pair[3]);

    logic [8:0][30:0] backward_known;
    logic [8:0][30:0] inverse_known;

    assign backward_known[0] = current_difference[0];
    assign backward_known[1] = current_difference[1];
    assign backward_known[2] = current_difference_pair[0];
    assign backward_known[3] = current_difference[2];
    assign backward_known[4] = current_difference[3];
    assign backward_known[5] = current_difference_pair[1];
    assign backward_known[6] = current_difference_pair[2];
    assign backward_known[7] = current_difference_pair[3];
    assign backward_known[8] = current_difference_full;

    assign inverse_known[0] = current_prefix[0];
    assign inverse_known[1] = current_prefix[1];
    assign inverse_known[2] = current_prefix_pair[0];
    assign inverse_known[3] = current_prefix[2];
    assign inverse_known[4] = current_prefix[3];
    assign inverse_known[5] = current_prefix_pair[1];
    assign inverse_known[6] = current_prefix_pair[2];
    assign inverse_known[7] = current_prefix_pair[3];
    assign inverse_known[8] = current_prefix_full;

    // total's inverse, kept until the backward pass takes it
    logic             pending_valid;
    logic [3:0][30:0] pending_inverse;

    assign backward_start = (frame_cycle == BACKWARD_LAST) && !backward_continue && wait_valid
                            && (pending_valid || total_inverse_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
        end else if (backward_start) begin
            pending_valid <= 1'b0;
        end else if (total_inverse_valid && wait_valid) begin
            pending_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (total_inverse_valid) begin
            for (int n = 0; n < 4; n++) begin
                pending_inverse[n] <= data[32 * n +: 31];
            end
        end
    end

    // backward pass control
    always_ff @(posedge clk) begin
        if (rst) begin
            backward_active <= 1'b0;
            backward_frame <= '0;
            backward_first <= 1'b0;
        end else begin
            if (frame_cycle == BACKWARD_FIRST) begin
                backward_first <= 1'b0;
            end
            if (frame_cycle == BACKWARD_LAST) begin
                if (backward_continue) begin
                    backward_frame <= backward_frame + 1'b1;
                end else if (backward_start) begin
                    backward_active <= 1'b1;
                    backward_frame <= '0;
                    backward_first <= 1'b1;
                end else begin
                    backward_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (backward_start) begin
            backward_batch <= wait_batch;
            backward_block <= wait_block;
            backward_query <= wait_query;
            backward_macro <= wait_macro;
            backward_reverse <= wait_reverse;
        end
    end

    // backward chain: R = 1 / P(63) in the pass's first frame
    logic [3:0][30:0] backward_plain_next;
    logic [3:0][30:0] backward_plain;
    logic [3:0][30:0] backward_pair;
    logic [1:0][30:0] backward_pair_held;
    base_t            backward_full;

    assign backward_plain_next = backward_first ? pending_inverse : backward_result;

    always_ff @(posedge clk) begin
        if (frame_cycle == BACKWARD_FIRST) begin
            backward_plain <= backward_plain_next;
        end
        backward_pair_held <= backward_pair[1:0];
    end

    assign backward_pair[0] = base_add(backward_plain[0], backward_plain[1]);
    assign backward_pair[1] = base_add(backward_plain[2], backward_plain[3]);
    assign backward_pair[2] = base_add(backward_plain[0], backward_plain[2]);
    assign backward_pair[3] = base_add(backward_plain[1], backward_plain[3]);
    assign backward_full = base_add(backward_pair_held[0], backward_pair_held[1]);

    // multiplier schedule
    lue_frame_scheduler u_scheduler (
        .clk                (clk),
        .frame_cycle        (frame_cycle),
        .frame_cycle_next   (frame_cycle_next),
        .forward_plain_next (forward_plain_next),
        .forward_plain      (forward_plain),
        .forward_pair       (forward_pair),
        .forward_full       (forward_full),
        .backward_plain_next(backward_plain_next),
        .backward_plain     (backward_plain),
        .backward_pair      (backward_pair),
        .backward_full      (backward_full),
        .forward_known      (forward_known),
        .backward_known     (backward_known),
        .inverse_known      (inverse_known),
        .mul_a              (mul_a),
        .mul_b              (mul_b),
        .mul_y              (mul_y),
        .forward_products   (forward_products),
        .backward_products  (backward_products),
        .inverse_products   (inverse_products)
    );

    // What each backward frame emits travels with it until its inverse is out.
    logic [META_DEPTH-1:0]       meta_valid;
    logic [META_DEPTH-1:0][5:0]  meta_value;
    logic [META_DEPTH-1:0][5:0]  meta_batch;
    logic [META_DEPTH-1:0][2:0]  meta_block;
    logic [META_DEPTH-1:0]       meta_query;
    logic [META_DEPTH-1:0]       meta_counted;
    logic [META_DEPTH-1:0]       meta_zero;
    logic [5:0]                  entering_value;

    assign entering_value = backward_continue ? next_value : 6'd63;

    always_ff @(posedge clk) begin
        if (rst) begin
            meta_valid <= '0;
        end else if (frame_cycle == BACKWARD_LAST) begin
            meta_valid <= {meta_valid[META_DEPTH-2:0], backward_continue || backward_start};
        end
    end

    always_ff @(posedge clk) begin
        if (frame_cycle == BACKWARD_LAST) begin
            meta_value <= {meta_value[META_DEPTH-2:0], entering_value};
            meta_batch <= {meta_batch[META_DEPTH-2:0], backward_continue ? backward_batch : wait_batch};
            meta_block <= {meta_block[META_DEPTH-2:0], backward_continue ? backward_block : wait_block};
            meta_query <= {meta_query[META_DEPTH-2:0], backward_continue ? backward_query : wait_query};
            meta_counted <= {meta_counted[META_DEPTH-2:0], word[63]};
            meta_zero <= {meta_zero[META_DEPTH-2:0], word[31]};
        end
    end

    // inverse out
    logic [3:0][30:0] inverse_held;
    logic             emit;
    logic [5:0]       emit_value;
    logic             emit_query;
    logic             emit_counted;

    always_ff @(posedge clk) begin
        if (frame_cycle == INVERSE_DONE) begin
            inverse_held <= meta_zero[INVERSE_DONE_FRAMES] ? '0 : inverse_result;
        end
    end

    assign emit = (frame_cycle == INVERSE_OUT) && meta_valid[META_DEPTH-1];
    assign emit_value = meta_value[META_DEPTH-1];
    assign emit_query = meta_query[META_DEPTH-1];
    assign emit_counted = meta_counted[META_DEPTH-1];

    assign table_inverse_valid = emit && !emit_query;
    assign table_inverse_row = {meta_block[META_DEPTH-1], emit_value};
    assign table_inverse_value = ext_pack(inverse_held[0], inverse_held[1], inverse_held[2], inverse_held[3]);

    // up bus, a cycle earlier from the last level where the schedule allows
    logic [3:0][30:0] inverse_up;

    assign inverse_up = INVERSE_EARLY ? inverse_result : inverse_held;
    assign inverse_valid = (frame_cycle == INVERSE_UP) && meta_valid[UP_META];
    assign inverse_value = meta_zero[UP_META] ? '0 : ext_pack(inverse_up[0], inverse_up[1], inverse_up[2], inverse_up[3]);
    assign inverse_info = {meta_counted[UP_META] && meta_query[UP_META], meta_query[UP_META], meta_batch[UP_META], meta_value[UP_META]};

    // query sum, cleared by each ALPHA and sent a frame after a query batch's last inverse
    logic [4:0] query_sum_countdown;

    always_ff @(posedge clk) begin
        if (rst || alpha_valid) begin
            query_sum <= '0;
        end else if (emit && emit_query && emit_counted) begin
            query_sum <= ext_add(query_sum, table_inverse_value);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            query_sum_countdown <= '0;
        end else if (emit && emit_query && (emit_value == 6'd0)) begin
            query_sum_countdown <= 5'(QUERY_SUM_DELAY);
        end else if (query_sum_countdown != '0) begin
            query_sum_countdown <= query_sum_countdown - 1'b1;
        end
    end

    assign query_sum_valid = (query_sum_countdown == 5'd1);

    // batch total, a cycle after the forward pass's last frame
    assign total_valid = total_pending;
    assign total_value = ext_pack(forward_result[0], forward_result[1], forward_result[2], forward_result[3]);
    assign total_batch = wait_batch;

    // A new total needs the waiting slot free, and a new batch must keep the frame phase.
    always_ff @(posedge clk) begin
        if (!rst && checks_armed) begin
            assert (!(forward_done && wait_valid && !backward_start));
            assert (!(start && backward_active && !frame_last));
        end
    end

endmodule
