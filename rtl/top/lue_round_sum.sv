// Sums over the eight lanes. Each lane's ROUND_A and ROUND_B parts, or its
// FINAL pair, are kept in registers of their own, and once all eight lanes
// have sent theirs the parts are added one lane a cycle. During an
// INVERT_QUERIES the ROUND_B registers hold each lane's latest query sum
// instead, and the same adder sums them when the operation ends. The lanes'
// FINAL pairs are read from these registers by the last rounds.
module lue_round_sum
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         lane_valid [8],
    input  logic [2:0]   lane_op [8],
    input  logic [255:0] lane_data [8],
    input  logic         clear,
    output logic         sum_valid,
    output ext_t         sum_g0,
    output ext_t         sum_g1,
    output ext_t         sum_g2,
    output logic         final_ready,
    output ext_t         final_m [8],
    output ext_t         final_t [8],
    input  logic         query_clear,
    input  logic         query_start,
    output logic         query_valid,
    output ext_t         query_sum
);

    logic [255:0] part_a [8];
    ext_t         part_b [8];
    logic [7:0]   have_b;
    logic [7:0]   have_final;
    logic [7:0]   have_query;

    logic         adding;
    logic         query_mode;
    logic [2:0]   index;
    logic         operand_valid;
    logic         operand_first;
    logic         operand_last;
    logic         operand_query;
    logic [255:0] operand_a;
    ext_t         operand_b;

    // parts, one lane each
    for (genvar lane = 0; lane < 8; lane++) begin : g_part
        logic round_a;
        logic round_b;
        logic final_pair;
        logic query;

        assign round_a = lane_valid[lane] & (lane_op[lane] == UP_ROUND_A);
        assign round_b = lane_valid[lane] & (lane_op[lane] == UP_ROUND_B);
        assign final_pair = lane_valid[lane] & (lane_op[lane] == UP_FINAL);
        assign query = lane_valid[lane] & (lane_op[lane] == UP_QUERY_SUM);

        always_ff @(posedge clk) begin
            if (round_a | final_pair) begin
                part_a[lane] <= lane_data[lane];
            end
            if (round_b | query) begin
                part_b[lane] <= lane_data[lane][127:0];
            end
        end

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                have_b[lane] <= 1'b0;
                have_final[lane] <= 1'b0;
            end else begin
                if (round_b) begin
                    have_b[lane] <= 1'b1;
                end else if (adding) begin
                    have_b[lane] <= 1'b0;
                end
                if (final_pair) begin
                    have_final[lane] <= 1'b1;
                end
            end
        end

        // a lane without a query batch adds zero
        always_ff @(posedge clk) begin
            if (rst | query_clear) begin
                have_query[lane] <= 1'b0;
            end else if (query) begin
                have_query[lane] <= 1'b1;
            end
        end

        assign final_m[lane] = part_a[lane][127:0];
        assign final_t[lane] = part_a[lane][255:128];
    end

    assign final_ready = &have_final;

    // one lane a cycle
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            adding <= 1'b0;
            query_mode <= 1'b0;
            index <= '0;
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            operand_query <= 1'b0;
        end else begin
            if (~adding & (query_start | (&have_b))) begin
                adding <= 1'b1;
                query_mode <= query_start;
                index <= '0;
            end else if (adding) begin
                index <= index + 3'd1;
                if (index == 3'd7) begin
                    adding <= 1'b0;
                end
            end
            operand_valid <= adding;
            operand_first <= adding & (index == 3'd0);
            operand_last <= adding & (index == 3'd7);
            operand_query <= query_mode;
        end
    end

    always_ff @(posedge clk) begin
        operand_a <= part_a[index];
        operand_b <= (query_mode & ~have_query[index]) ? '0 : part_b[index];
    end

    always_ff @(posedge clk) begin
        if (rst | clear) begin
            sum_valid <= 1'b0;
            query_valid <= 1'b0;
            sum_g0 <= '0;
            sum_g1 <= '0;
            sum_g2 <= '0;
        end else begin
            sum_valid <= operand_last & ~operand_query;
            query_valid <= operand_last & operand_query;
            if (operand_valid) begin
                sum_g0 <= operand_first ? operand_a[127:0] : ext_add(sum_g0, operand_a[127:0]);
                sum_g1 <= operand_first ? operand_a[255:128] : ext_add(sum_g1, operand_a[255:128]);
                sum_g2 <= operand_first ? operand_b : ext_add(sum_g2, operand_b);
            end
        end
    end

    assign query_sum = sum_g2;

endmodule
