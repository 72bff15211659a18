// Up chain along the spine for everything but the inverses. Each lane column
// keeps its two lanes' ROUND_A and ROUND_B parts, or FINAL pair, in registers
// of its own and first adds the odd lane's part into the even lane's. Once
// every column has done so, column 0 sends its {g1, g0} and then its g2 east,
// and each column adds its own to what comes from the west, so only one
// 256-bit bus crosses each column boundary. Batch totals and lanes 0 to 3's
// FINAL pairs travel on the same chain when no sum is under way. During an
// INVERT_QUERIES the ROUND_B registers hold each lane's latest query sum
// instead, and the same adders sum them when the operation ends.
module lue_round_sum
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         lane_valid [8],
    input  logic [2:0]   lane_op [8],
    input  logic [255:0] lane_data [8],
    input  logic         clear,

    // round sums, {g1, g0} a cycle ahead of g2
    output logic         sum_low_valid,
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
    output ext_t         query_sum,

    output logic         total_valid,
    output logic [2:0]   total_lane,
    output ext_t         total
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

    typedef enum logic [1:0] {
        CHAIN_LOW,
        CHAIN_HIGH,
        CHAIN_FINAL,
        CHAIN_TOTAL
    } chain_kind_t;

    logic [255:0] part_a [8];
    ext_t         part_b [8];
    logic [7:0]   have_b;
    logic [7:0]   have_final;
    logic [3:0]   pair_valid;

    // chain registers, one set a column
    logic         chain_valid [4];
    chain_kind_t  chain_kind [4];
    logic         chain_query [4];
    logic [2:0]   chain_lane [4];
    logic [255:0] chain_data [4];

    // start of a sum
    logic         go;
    logic         go_high;
    logic         running;

    // FINAL pairs of lanes 0 to 3 at the east end
    logic [255:0] final_pair [4];
    logic [3:0]   final_got;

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
            if (rst | clear) begin
                have_b[lane] <= 1'b0;
                have_final[lane] <= 1'b0;
            end else begin
                if (round_b) begin
                    have_b[lane] <= 1'b1;
                end else if (pair_valid[lane / 2]) begin
                    have_b[lane] <= 1'b0;
                end
                if (final_part) begin
                    have_final[lane] <= 1'b1;
                end
            end
        end

        // the odd lane's registers only ever hold what arrived
        if (lane % 2 == 1) begin : g_odd
            always_ff @(posedge clk) begin
                if (round_a | final_part) begin
                    part_a[lane] <= lane_data[lane];
                end
            end

            // a lane without a query batch adds zero
            always_ff @(posedge clk) begin
                if (query_clear) begin
                    part_b[lane] <= '0;
                end else if (round_b | query) begin
                    part_b[lane] <= lane_data[lane][127:0];
                end
            end
        end
    end

    // columns
    for (genvar column = 0; column < 4; column++) begin : g_column
        localparam int EVEN = 2 * column;
        localparam int ODD = 2 * column + 1;

        logic         round_a;
        logic         round_b;
        logic         final_part;
        logic         query;
        logic         query_pending;
        logic         pair_query;
        logic         pair;

        logic         west_valid;
        chain_kind_t  west_kind;
        logic         west_query;
        logic [2:0]   west_lane;
        logic [255:0] west_data;
        logic         add_low;
        logic         add_high;
        logic         forward;
        logic         even_total;
        logic         odd_total;
        logic         even_final;
        logic         odd_final;
        logic [255:0] sum_low;
        ext_t         sum_high;

        assign round_a = lane_valid[EVEN] & (lane_op[EVEN] == UP_ROUND_A);
        assign round_b = lane_valid[EVEN] & (lane_op[EVEN] == UP_ROUND_B);
        assign final_part = lane_valid[EVEN] & (lane_op[EVEN] == UP_FINAL);
        assign query = lane_valid[EVEN] & (lane_op[EVEN] == UP_QUERY_SUM);

        // the even lane's registers take the pair's sum
        assign pair = ~pair_valid[column] & ((have_b[EVEN] & have_b[ODD]) | query_pending);

        always_ff @(posedge clk) begin
            if (pair) begin
                part_a[EVEN] <= {ext_add(part_a[EVEN][255:128], part_a[ODD][255:128]),
                                 ext_add(part_a[EVEN][127:0], part_a[ODD][127:0])};
            end else if (round_a | final_part) begin
                part_a[EVEN] <= lane_data[EVEN];
            end
        end

        always_ff @(posedge clk) begin
            if (query_clear) begin
                part_b[EVEN] <= '0;
            end else if (pair) begin
                part_b[EVEN] <= ext_add(part_b[EVEN], part_b[ODD]);
            end else if (round_b | query) begin
                part_b[EVEN] <= lane_data[EVEN][127:0];
            end
        end

        if (column == 0) begin : g_first
            assign west_valid = 1'b0;
            assign west_kind = CHAIN_LOW;
            assign west_query = 1'b0;
            assign west_lane = '0;
            assign west_data = '0;
            assign add_low = go;
            assign add_high = go_high;
        end else begin : g_next
            assign west_valid = chain_valid[column - 1];
            assign west_kind = chain_kind[column - 1];
            assign west_query = chain_query[column - 1];
            assign west_lane = chain_lane[column - 1];
            assign west_data = chain_data[column - 1];
            assign add_low = west_valid & (west_kind == CHAIN_LOW);
            assign add_high = west_valid & (west_kind == CHAIN_HIGH);
        end

        always_ff @(posedge clk) begin
            if (rst | clear) begin
                query_pending <= 1'b0;
                pair_valid[column] <= 1'b0;
                pair_query <= 1'b0;
            end else begin
                if (pair) begin
                    query_pending <= 1'b0;
                end else if (query_start) begin
                    query_pending <= 1'b1;
                end
                if (pair) begin
                    pair_valid[column] <= 1'b1;
                    pair_query <= query_pending;
                end else if (add_high) begin
                    pair_valid[column] <= 1'b0;
                end
            end
        end

        // own part plus the sum from the west
        assign sum_low = {ext_add(west_data[255:128], part_a[EVEN][255:128]),
                          ext_add(west_data[127:0], part_a[EVEN][127:0])};
        assign sum_high = ext_add(west_data[127:0], part_b[EVEN]);

        // totals and FINAL pairs from the west go on first, then the column's
        // own; only lanes 0 to 3 send their FINAL pairs east
        assign forward = west_valid & ((west_kind == CHAIN_FINAL) | (west_kind == CHAIN_TOTAL));
        assign even_total = lane_valid[EVEN] & (lane_op[EVEN] == UP_TOTAL);
        assign odd_total = lane_valid[ODD] & (lane_op[ODD] == UP_TOTAL);

        if (column < 2) begin : g_inject
            logic even_sent;
            logic odd_sent;

            assign even_final = have_final[EVEN] & ~even_sent & ~forward;
            assign odd_final = have_final[ODD] & ~odd_sent & ~forward & ~even_final;

            always_ff @(posedge clk) begin
                if (rst | clear) begin
                    even_sent <= 1'b0;
                    odd_sent <= 1'b0;
                end else begin
                    even_sent <= even_sent | even_final;
                    odd_sent <= odd_sent | odd_final;
                end
            end
        end else begin : g_in_place
            assign even_final = 1'b0;
            assign odd_final = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                chain_valid[column] <= 1'b0;
                chain_kind[column] <= CHAIN_LOW;
                chain_query[column] <= 1'b0;
            end else begin
                chain_valid[column] <= add_low | add_high | forward | even_total | odd_total | even_final | odd_final;
                if (add_low) begin
                    chain_kind[column] <= CHAIN_LOW;
                end else if (add_high) begin
                    chain_kind[column] <= CHAIN_HIGH;
                end else if (forward) begin
                    chain_kind[column] <= west_kind;
                end else if (even_total | odd_total) begin
                    chain_kind[column] <= CHAIN_TOTAL;
                end else begin
                    chain_kind[column] <= CHAIN_FINAL;
                end
                chain_query[column] <= (column == 0) ? pair_query : west_query;
            end
        end

        always_ff @(posedge clk) begin
            if (add_low) begin
                chain_data[column] <= sum_low;
            end else if (add_high) begin
                chain_data[column] <= {128'd0, sum_high};
            end else if (forward) begin
                chain_data[column] <= west_data;
                chain_lane[column] <= west_lane;
            end else if (even_total) begin
                chain_data[column] <= {128'd0, lane_data[EVEN][127:0]};
                chain_lane[column] <= 3'(EVEN);
            end else if (odd_total) begin
                chain_data[column] <= {128'd0, lane_data[ODD][127:0]};
                chain_lane[column] <= 3'(ODD);
            end else if (even_final) begin
                chain_data[column] <= part_a[EVEN];
                chain_lane[column] <= 3'(EVEN);
            end else if (odd_final) begin
                chain_data[column] <= part_a[ODD];
                chain_lane[column] <= 3'(ODD);
            end
        end

        // a sum, a total and a FINAL pair never meet on the chain
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
            $onehot0({add_low | add_high, forward, even_total, odd_total, even_final | odd_final}));
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
            (add_low | add_high) |-> (pair_valid[column] & ~(|have_final[ODD:EVEN])));
    end

    // Column 0 starts only when every column has its pair, so that no sum
    // from the west ever waits for a column.
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            go <= 1'b0;
            go_high <= 1'b0;
            running <= 1'b0;
        end else begin
            go <= (&pair_valid) & ~running & ~go;
            go_high <= go;
            if (go) begin
                running <= 1'b1;
            end else if (chain_valid[3] & (chain_kind[3] == CHAIN_HIGH)) begin
                running <= 1'b0;
            end
        end
    end

    // FINAL pairs at the east end, lanes 4 to 7 read in place
    always_ff @(posedge clk) begin
        if (rst | clear) begin
            final_got <= '0;
        end else if (chain_valid[3] & (chain_kind[3] == CHAIN_FINAL)) begin
            final_got[chain_lane[3][1:0]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (chain_valid[3] & (chain_kind[3] == CHAIN_FINAL)) begin
            final_pair[chain_lane[3][1:0]] <= chain_data[3];
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_final
        if (lane < 4) begin : g_chained
            assign final_m[lane] = final_pair[lane][127:0];
            assign final_t[lane] = final_pair[lane][255:128];
        end else begin : g_in_place
            assign final_m[lane] = part_a[lane][127:0];
            assign final_t[lane] = part_a[lane][255:128];
        end
    end

    assign final_ready = (&final_got) & (&have_final[7:4]);

    // sums and totals at the east end
    assign sum_low_valid = chain_valid[3] & (chain_kind[3] == CHAIN_LOW) & ~chain_query[3];
    assign sum_valid = chain_valid[3] & (chain_kind[3] == CHAIN_HIGH) & ~chain_query[3];
    assign sum_g0 = chain_data[3][127:0];
    assign sum_g1 = chain_data[3][255:128];
    assign sum_g2 = chain_data[3][127:0];
    assign query_valid = chain_valid[3] & (chain_kind[3] == CHAIN_HIGH) & chain_query[3];
    assign query_sum = chain_data[3][127:0];

    assign total_valid = chain_valid[3] & (chain_kind[3] == CHAIN_TOTAL);
    assign total_lane = chain_lane[3];
    assign total = chain_data[3][127:0];

endmodule
