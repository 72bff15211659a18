// Sumcheck unit of a lane. It keeps the multiplicity and inverse columns in
// four single-port macros (even and odd local rows), copies the counters into
// the multiplicity column, and then alternates a round pass, which sums g(0),
// g(1) and g(2) over the pairs, with a fold pass, which folds every pair in
// place at the challenge. All five extension products of a pair go through one
// pipelined multiplier on the lane's pool, and a fold re-reads the even words
// just before its product completes, so no pair data waits in registers.
module lue_sumcheck (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        start,
    input  logic [3:0]                                  table_log2,
    input  logic                                        challenge_valid,
    input  lue_pkg::ext_t                               challenge,
    input  logic                                        table_inverse_valid,
    input  logic [8:0]                                  table_inverse_row,
    input  lue_pkg::ext_t                               table_inverse_value,
    output logic [1:0]                                  copy_read,
    output logic [6:0]                                  copy_address,
    input  logic [1:0]                                  copy_data_valid,
    input  logic [1:0][63:0]                            copy_data,
    output logic                                        active,
    output logic [lue_pkg::LANE_MULTIPLIERS-1:0][30:0]  mul_a,
    output logic [lue_pkg::LANE_MULTIPLIERS-1:0][30:0]  mul_b,
    input  logic [lue_pkg::LANE_MULTIPLIERS-1:0][30:0]  mul_y,
    output logic                                        round_valid,
    output lue_pkg::ext_t                               round_g0,
    output lue_pkg::ext_t                               round_g1,
    output lue_pkg::ext_t                               round_g2,
    output logic                                        final_valid,
    output lue_pkg::ext_t                               final_m,
    output lue_pkg::ext_t                               final_t,
    output logic                                        busy,
    output logic                                        clearing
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

    import lue_pkg::*;

    localparam int ISSUE = (9 + LANE_MULTIPLIERS - 1) / LANE_MULTIPLIERS;
    localparam int ROUND_PERIOD = 3 * ISSUE;
    localparam int FOLD_PERIOD = (2 * ISSUE > ISSUE + 3) ? 2 * ISSUE : ISSUE + 3;
    localparam int PHASE_BITS = $clog2(ROUND_PERIOD);
    localparam logic [8:0] COPY_LAST = 9'd257;

    // pair phases
    typedef logic [PHASE_BITS-1:0] phase_t;
    localparam phase_t ODD_READ = phase_t'(ISSUE);
    localparam phase_t ROUND_SECOND = phase_t'(ISSUE + 1);
    localparam phase_t ROUND_THIRD = phase_t'(2 * ISSUE + 1);
    localparam phase_t ROUND_LAST = phase_t'(ROUND_PERIOD - 1);
    localparam phase_t FOLD_SECOND = phase_t'(ISSUE + 2);
    localparam phase_t FOLD_LAST = phase_t'(FOLD_PERIOD - 1);

    // macros, index {inverse, odd}
    localparam int MULT_EVEN = 0;
    localparam int MULT_ODD = 1;
    localparam int INV_EVEN = 2;
    localparam int INV_ODD = 3;

    // The states that hold the pool are 1xxx, so active is a register bit.
    typedef enum logic [3:0] {
        IDLE = 4'b0000,
        WAIT = 4'b0001,
        CLEAR = 4'b0010,
        COPY = 4'b0011,
        FOLD_END = 4'b0100,
        FINAL_READ = 4'b0101,
        FINAL_LOAD = 4'b0110,
        FINAL_REPORT = 4'b0111,
        ROUND = 4'b1000,
        ROUND_DRAIN = 4'b1001,
        ROUND_REPORT = 4'b1010,
        FOLD = 4'b1011,
        FOLD_DRAIN = 4'b1100
    } state_t;

    state_t                state;
    logic [8:0]            count;
    phase_t                phase;
    logic [7:0]            last_pair;
    logic [7:0]            writeback_pair;

    logic [3:0]            column_enable;
    logic [3:0]            column_write;
    logic [3:0][7:0]       column_address;
    ext_t                  column_write_data [4];
    ext_t                  column_read_data [4];

    logic                  round_mode;
    logic                  fold_mode;
    logic                  pair_is_last;
    logic                  port_busy;
    logic                  round_begin;

    logic                  product_start;
    logic [1:0]            product_tag;
    ext_t                  product_x;
    ext_t                  product_y;
    logic                  early_valid;
    logic [1:0]            early_tag;
    logic                  result_valid;
    logic [1:0]            result_tag;
    ext_t                  result;

    assign round_mode = (state == ROUND) || (state == ROUND_DRAIN);
    assign fold_mode = (state == FOLD) || (state == FOLD_DRAIN);
    assign pair_is_last = (count[7:0] == last_pair);

    // A fold's re-read or write-back owns the ports in its cycle, and the
    // next pair's read waits for a free one.
    logic write_valid;

    assign port_busy = write_valid | (early_valid & fold_mode);

    // controller
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= CLEAR;
            count <= '0;
            phase <= '0;
            last_pair <= '0;
        end else begin
            case (state)
                CLEAR: begin
                    count <= count + 9'd1;
                    if (count[7:0] == 8'd255) begin
                        state <= IDLE;
                    end
                end
                IDLE, WAIT: begin
                    if (start) begin
                        state <= COPY;
                        count <= '0;
                        last_pair <= 8'hff >> (4'd12 - table_log2);
                    end else if (state == WAIT && challenge_valid) begin
                        state <= FOLD;
                        count <= '0;
                        phase <= '0;
                    end
                end
                COPY: begin
                    count <= count + 9'd1;
                    if (count == COPY_LAST) begin
                        state <= ROUND;
                        count <= '0;
                        phase <= '0;
                    end
                end
                ROUND: begin
                    phase <= phase + 1'b1;
                    if (phase == ROUND_THIRD && pair_is_last) begin
                        state <= ROUND_DRAIN;
                    end else if (phase == ROUND_LAST) begin
                        phase <= '0;
                        count <= count + 9'd1;
                    end
                end
                ROUND_DRAIN: begin
                    if (result_valid && result_tag[1]) begin
                        state <= ROUND_REPORT;
                    end
                end
                ROUND_REPORT: begin
                    state <= WAIT;
                end
                FOLD: begin
                    if (phase != 0 || !port_busy) begin
                        phase <= phase + 1'b1;
                    end
                    if (phase == FOLD_SECOND && pair_is_last) begin
                        state <= FOLD_DRAIN;
                    end else if (phase == FOLD_LAST) begin
                        phase <= '0;
                        count <= count + 9'd1;
                    end
                end
                FOLD_DRAIN: begin
                    if (result_valid && result_tag[1]) begin
                        state <= FOLD_END;
                    end
                end
                FOLD_END: begin
                    count <= '0;
                    phase <= '0;
                    if (last_pair == '0) begin
                        state <= FINAL_READ;
                    end else begin
                        state <= ROUND;
                        last_pair <= last_pair >> 1;
                    end
                end
                FINAL_READ: begin
                    state <= FINAL_LOAD;
                end
                FINAL_LOAD: begin
                    state <= FINAL_REPORT;
                end
                FINAL_REPORT: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign round_begin = ((state == COPY) && (count == COPY_LAST))
                       || ((state == FOLD_END) && (last_pair != '0));

    assign busy = (state != IDLE) && (state != WAIT);
    assign clearing = (state == CLEAR);
    assign active = state[3];
    assign round_valid = (state == ROUND_REPORT);
    assign final_valid = (state == FINAL_REPORT);

    // counter copy
    // Word w of both banks is read at step 2w and written as two rows at
    // steps 2w + 2 (half 0) and 2w + 3 (half 1). The write strobe, address and
    // data come straight from registers, because they fan out to both macros.
    logic             copy_write;
    logic [7:0]       copy_write_address;
    base_t [1:0]      copy_low;
    base_t [1:0]      copy_high;

    assign copy_read = {2{(state == COPY) && !count[8] && !count[0]}};
    assign copy_address = count[7:1];

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_write <= 1'b0;
        end else begin
            copy_write <= (state == COPY) && (count != 9'd0) && (count != COPY_LAST);
        end
    end

    always_ff @(posedge clk) begin
        copy_write_address <= count[7:0] - 8'd1;
    end

    // half 1 moves down after half 0 is written
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (copy_data_valid[b]) begin
                copy_low[b] <= copy_data[b][30:0];
                copy_high[b] <= copy_data[b][62:32];
            end else begin
                copy_low[b] <= copy_high[b];
            end
        end
    end

    // product schedule
    // Round pair: read all four, then (m0, t0), re-read the odd words, then
    // (m1, t1), then (2 m1 - m0, 2 t1 - t0). Fold pair: read all four, form
    // the differences, then (m1 - m0, r) and (t1 - t0, r). The read data is
    // always taken in the cycle after its read.
    logic round_first;
    logic round_second;
    logic round_third;
    logic fold_first;
    logic fold_second;
    ext_t difference_m;
    ext_t difference_t;
    ext_t challenge_value;

    assign round_first = (state == ROUND) && (phase == 1);
    assign round_second = (state == ROUND) && (phase == ROUND_SECOND);
    assign round_third = (state == ROUND) && (phase == ROUND_THIRD);
    assign fold_first = (state == FOLD) && (phase == 2);
    assign fold_second = (state == FOLD) && (phase == FOLD_SECOND);

    assign product_start = round_first | round_second | round_third | fold_first | fold_second;
    assign product_tag = {(round_third | fold_second) & pair_is_last, fold_second};

    always_comb begin
        if (round_first) begin
            product_x = column_read_data[MULT_EVEN];
            product_y = column_read_data[INV_EVEN];
        end else if (round_second) begin
            product_x = column_read_data[MULT_ODD];
            product_y = column_read_data[INV_ODD];
        end else if (round_third) begin
            product_x = difference_m;
            product_y = difference_t;
        end else if (fold_second) begin
            product_x = difference_t;
            product_y = challenge_value;
        end else begin
            product_x = difference_m;
            product_y = challenge_value;
        end
    end

    always_ff @(posedge clk) begin
        if (state == ROUND && phase == 1) begin
            difference_m <= ext_sub(ext_double(column_read_data[MULT_ODD]), column_read_data[MULT_EVEN]);
            difference_t <= ext_sub(ext_double(column_read_data[INV_ODD]), column_read_data[INV_EVEN]);
        end else if (state == FOLD && phase == 1) begin
            difference_m <= ext_sub(column_read_data[MULT_ODD], column_read_data[MULT_EVEN]);
            difference_t <= ext_sub(column_read_data[INV_ODD], column_read_data[INV_EVEN]);
        end
    end

    always_ff @(posedge clk) begin
        if ((state == WAIT) && challenge_valid) begin
            challenge_value <= challenge;
        end
    end

    lue_sumcheck_mul #(
        .TAG_BITS(2)
    ) u_mul (
        .clk         (clk),
        .rst         (rst),
        .start       (product_start),
        .start_tag   (product_tag),
        .x           (product_x),
        .y           (product_y),
        .mul_a       (mul_a),
        .mul_b       (mul_b),
        .mul_y       (mul_y),
        .early_valid (early_valid),
        .early_tag   (early_tag),
        .result_valid(result_valid),
        .result_tag  (result_tag),
        .result      (result)
    );

    // one adder for the round sums and the folds
    ext_t sum_0;
    ext_t sum_1;
    ext_t sum_2;
    ext_t addend;
    ext_t result_sum;

    always_comb begin
        if (round_mode) begin
            addend = sum_0;
        end else if (result_tag[0]) begin
            addend = column_read_data[INV_EVEN];
        end else begin
            addend = column_read_data[MULT_EVEN];
        end
    end

    assign result_sum = ext_add(addend, result);

    // round sums
    // The three sums rotate with every product, so the adder always takes
    // sum_0 and after each pair they are back in order g(0), g(1), g(2).

    always_ff @(posedge clk) begin
        if (round_begin) begin
            sum_0 <= '0;
            sum_1 <= '0;
            sum_2 <= '0;
        end else if (round_mode && result_valid) begin
            sum_0 <= sum_1;
            sum_1 <= sum_2;
            sum_2 <= result_sum;
        end else if (state == FINAL_LOAD) begin
            sum_0 <= column_read_data[MULT_EVEN];
            sum_1 <= column_read_data[INV_EVEN];
        end
    end

    assign round_g0 = sum_0;
    assign round_g1 = sum_1;
    assign round_g2 = sum_2;
    assign final_m = sum_0;
    assign final_t = sum_1;

    // fold write-back
    // Results come out in pair order, m before t. Pair a goes to row a div 2
    // of the macro that a's bit 0 selects, which the pass has already read.
    ext_t       write_data;
    logic       write_inverse;
    logic       write_odd;
    logic [7:0] write_address;


    always_ff @(posedge clk) begin
        if (rst) begin
            writeback_pair <= '0;
        end else if (state == WAIT) begin
            writeback_pair <= '0;
        end else if (fold_mode && result_valid && result_tag[0]) begin
            writeback_pair <= writeback_pair + 8'd1;
        end
    end

    // The write data register is reset to zero and not loaded while the unit
    // clears, so the clear writes it.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_inverse <= 1'b0;
            write_odd <= 1'b0;
            write_address <= '0;
            write_data <= '0;
        end else if (fold_mode && result_valid) begin
            write_valid <= 1'b1;
            write_inverse <= result_tag[0];
            write_odd <= writeback_pair[0];
            write_address <= {1'b0, writeback_pair[7:1]};
            write_data <= result_sum;
        end else if (!busy && table_inverse_valid) begin
            write_valid <= 1'b1;
            write_inverse <= 1'b1;
            write_odd <= table_inverse_row[0];
            write_address <= table_inverse_row[8:1];
            write_data <= table_inverse_value;
        end else begin
            write_valid <= 1'b0;
        end
    end

    // port requests
    logic [3:0] read_request;
    logic [3:0] write_request;
    logic [7:0] read_address;
    logic       reread;

    assign reread = early_valid & fold_mode;
    assign read_address = reread ? writeback_pair : count[7:0];

    always_comb begin
        read_request = '0;
        if (((state == ROUND) || (state == FOLD && !port_busy)) && phase == 0) begin
            read_request = 4'b1111;
        end
        if ((state == ROUND) && phase == ODD_READ) begin
            read_request = 4'b1010;
        end
        if (reread) begin
            read_request[early_tag[0] ? INV_EVEN : MULT_EVEN] = 1'b1;
        end
        if (state == FINAL_READ) begin
            read_request = 4'b0101;
        end
    end

    always_comb begin
        write_request = '0;
        if (clearing) begin
            write_request = 4'b1111;
        end
        if (copy_write) begin
            write_request[MULT_EVEN] = 1'b1;
            write_request[MULT_ODD] = 1'b1;
        end
        if (write_valid) begin
            write_request[{write_inverse, write_odd}] = 1'b1;
        end
    end

    // A macro never gets a read and a write in one cycle.
    assert property (@(posedge clk) disable iff (rst || !checks_armed) (read_request & write_request) == '0);

    // macro ports
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_enable[c] = read_request[c] | write_request[c];
            column_write[c] = write_request[c];
            if (clearing) begin
                column_address[c] = count[7:0];
            end else if (copy_write && c < 2) begin
                column_address[c] = copy_write_address;
            end else if (write_request[c]) begin
                column_address[c] = write_address;
            end else begin
                column_address[c] = read_address;
            end
            if (copy_write && c < 2) begin
                column_write_data[c] = ext_from_base(copy_low[c]);
            end else begin
                column_write_data[c] = write_data;
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_column
        lue_column_ram u_ram (
            .clk         (clk),
            .enable      (column_enable[c]),
            .write_enable(column_write[c]),
            .address     (column_address[c]),
            .write_data  (column_write_data[c]),
            .read_data   (column_read_data[c])
        );
    end

endmodule
