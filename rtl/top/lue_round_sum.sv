// Sums over the eight lanes, accumulated along the spine. Each lane column
// keeps its two lanes' ROUND_A and ROUND_B parts, or FINAL pair, in registers
// of its own, adds them to the running sum from the column to its west, one
// lane a cycle, and passes the sum east, so only one set of sums crosses each
// column boundary. During an INVERT_QUERIES the ROUND_B registers hold each
// lane's latest query sum instead, and the same adders sum them when the
// operation ends. The FINAL pairs travel east on the same chain, one lane a
// cycle, into a register file beside the last rounds.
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
    logic [7:0]   sent;
    logic [7:0]   take;
    logic [7:0]   inject;

    // chain registers, one set a column
    logic         chain_valid [4];
    logic         chain_query [4];
    logic         chain_final [4];
    logic [2:0]   chain_lane [4];
    logic [383:0] chain_data [4];

    // east end
    logic [255:0] final_pair [8];
    logic [7:0]   final_got;

    // parts, one lane each
    for (genvar lane = 0; lane < 8; lane++) begin : g_part
        logic round_a;
        logic round_b;
        logic final_part;
        logic query;

        assign round_a = lane_valid[lane] & (lane_op[lane] == UP_ROUND_A);
        assign round_b = lane_valid[lane] & (lane_op[lane] == UP_ROUND_B);
        assign final_part = lane_valid[lane] & (lane_op[lane] == UP_FINAL);
        assign query = lane_valid[lane] & (lane_op[lane] == UP_QUERY_SUM);

        always_ff @(posedge clk) begin
            if (round_a | final_part) begin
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
                sent[lane] <= 1'b0;
            end else begin
                if (round_b) begin
                    have_b[lane] <= 1'b1;
                end else if (take[lane]) begin
                    have_b[lane] <= 1'b0;
                end
                if (final_part) begin
                    have_final[lane] <= 1'b1;
                end
                if (inject[lane]) begin
                    sent[lane] <= 1'b1;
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
    end

    // columns
    for (genvar column = 0; column < 4; column++) begin : g_column
        localparam int EVEN = 2 * column;
        localparam int ODD = 2 * column + 1;

        logic         west_sum;
        logic         west_final;
        logic [2:0]   west_lane;
        logic [383:0] west_data;

        logic         west_ready;
        logic         query_pending;
        logic         second;
        logic         query_mode;
        logic         own_ready;
        logic         start;

        logic [383:0] operand_a;
        logic [383:0] operand_b;
        logic [383:0] total;
        logic         lane_masked;

        if (column == 0) begin : g_first
            assign west_sum = 1'b0;
            assign west_final = 1'b0;
            assign west_lane = '0;
            assign west_data = '0;
        end else begin : g_next
            assign west_sum = chain_valid[column - 1] & ~chain_final[column - 1];
            assign west_final = chain_valid[column - 1] & chain_final[column - 1];
            assign west_lane = chain_lane[column - 1];
            assign west_data = chain_data[column - 1];
        end

        // start once the parts are in and the sum from the west has come
        assign own_ready = (have_b[EVEN] & have_b[ODD]) | query_pending;
        assign start = ~second & own_ready & ((column == 0) | west_ready | west_sum);

        assign take[EVEN] = start;
        assign take[ODD] = start;

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                west_ready <= 1'b0;
                query_pending <= 1'b0;
                second <= 1'b0;
                query_mode <= 1'b0;
            end else begin
                if (start) begin
                    west_ready <= 1'b0;
                end else if (west_sum) begin
                    west_ready <= 1'b1;
                end
                if (start) begin
                    query_pending <= 1'b0;
                end else if (query_start) begin
                    query_pending <= 1'b1;
                end
                second <= start;
                if (start) begin
                    query_mode <= query_pending;
                end
            end
        end

        // west sum plus the even lane, then the odd lane
        assign lane_masked = second ? (query_mode & ~have_query[ODD]) : (query_pending & ~have_query[EVEN]);
        assign operand_a = second ? chain_data[column] : west_data;
        assign operand_b = lane_masked ? '0 : (second ? {part_b[ODD], part_a[ODD]} : {part_b[EVEN], part_a[EVEN]});
        assign total = {ext_add(operand_a[383:256], operand_b[383:256]),
                        ext_add(operand_a[255:128], operand_b[255:128]),
                        ext_add(operand_a[127:0], operand_b[127:0])};

        // FINAL pairs from the west go on first, then the column's own
        assign inject[EVEN] = have_final[EVEN] & ~sent[EVEN] & ~west_final;
        assign inject[ODD] = have_final[ODD] & ~sent[ODD] & ~west_final & ~inject[EVEN];

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                chain_valid[column] <= 1'b0;
                chain_query[column] <= 1'b0;
                chain_final[column] <= 1'b0;
            end else begin
                chain_valid[column] <= second | west_final | inject[EVEN] | inject[ODD];
                chain_query[column] <= second & query_mode;
                chain_final[column] <= ~second & (west_final | inject[EVEN] | inject[ODD]);
            end
        end

        always_ff @(posedge clk) begin
            if (start | second) begin
                chain_data[column] <= total;
            end else if (west_final) begin
                chain_data[column] <= west_data;
                chain_lane[column] <= west_lane;
            end else if (inject[EVEN]) begin
                chain_data[column] <= {128'd0, part_a[EVEN]};
                chain_lane[column] <= 3'(EVEN);
            end else if (inject[ODD]) begin
                chain_data[column] <= {128'd0, part_a[ODD]};
                chain_lane[column] <= 3'(ODD);
            end
        end

        // sums and FINAL pairs never share the chain
        assert property (@(posedge clk) disable iff (rst !== 1'b0)
            (start | second) |-> ~(west_final | (|have_final[ODD:EVEN])));
        assert property (@(posedge clk) disable iff (rst !== 1'b0) west_sum |-> ~west_ready);
    end

    // FINAL pairs at the east end
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            final_got <= '0;
        end else if (chain_valid[3] & chain_final[3]) begin
            final_got[chain_lane[3]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (chain_valid[3] & chain_final[3]) begin
            final_pair[chain_lane[3]] <= chain_data[3][255:0];
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_final
        assign final_m[lane] = final_pair[lane][127:0];
        assign final_t[lane] = final_pair[lane][255:128];
    end

    assign final_ready = &final_got;

    // sums at the east end
    assign sum_valid = chain_valid[3] & ~chain_final[3] & ~chain_query[3];
    assign query_valid = chain_valid[3] & chain_query[3];
    assign sum_g0 = chain_data[3][127:0];
    assign sum_g1 = chain_data[3][255:128];
    assign sum_g2 = chain_data[3][383:256];
    assign query_sum = chain_data[3][383:256];

endmodule
