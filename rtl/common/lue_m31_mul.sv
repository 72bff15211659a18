// Mersenne-31 multiplier, y = a b mod (2^31 - 1), STAGES cycles after a and b.
// Because 2^31 = 1 mod p, b 2^i is b rotated left by i, so the product is the
// sum of 31 rotated copies of b, each selected by one bit of a. A carry-save
// tree with end-around carries sums them in eight levels to two 31-bit rows,
// and the last stage adds the rows and takes p off by a carry-select.
module lue_m31_mul #(
    parameter int STAGES = 3
) (
    input  logic        clk,
    input  logic [30:0] a,
    input  logic [30:0] b,
    output logic [30:0] y
);

    // The cuts after levels 5 and 8, or after level 6 alone, balance the
    // stages against the final add.
    localparam int LEVELS = 8;
    localparam int FIRST_CUT = (STAGES >= 3) ? 5 : 6;
    localparam int SECOND_CUT = (STAGES >= 3) ? LEVELS : 0;

    // rows left after each level of 3:2 compression
    function automatic int row_count(int level);
        int count;
        count = 31;
        for (int n = 0; n < level; n++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [30:0] partial [31];

    // partial products
    for (genvar i = 0; i < 31; i++) begin : g_partial
        assign partial[i] = {31{a[i]}} & ((b << i) | (b >> (31 - i)));
    end

    // carry-save levels, carries rotated into bit 0
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = row_count(level);
        localparam int TRIPLES = COUNT / 3;

        logic [30:0] rows [31];
        logic [30:0] compressed [31];
        logic [30:0] next_rows [31];

        if (level == 0) begin : g_first
            assign rows = partial;
        end else begin : g_later
            assign rows = g_level[level - 1].next_rows;
        end

        for (genvar n = 0; n < TRIPLES; n++) begin : g_triple
            logic [30:0] x;
            logic [30:0] z;
            logic [30:0] w;
            logic [30:0] majority;
            assign x = rows[3 * n];
            assign z = rows[3 * n + 1];
            assign w = rows[3 * n + 2];
            assign majority = (x & z) | (x & w) | (z & w);
            assign compressed[2 * n] = x ^ z ^ w;
            assign compressed[2 * n + 1] = {majority[29:0], majority[30]};
        end

        for (genvar n = 3 * TRIPLES; n < COUNT; n++) begin : g_pass
            assign compressed[n - TRIPLES] = rows[n];
        end

        for (genvar n = row_count(level + 1); n < 31; n++) begin : g_unused
            assign compressed[n] = '0;
        end

        // pipeline cuts, live rows only
        for (genvar n = 0; n < 31; n++) begin : g_row
            if ((level + 1 == FIRST_CUT || level + 1 == SECOND_CUT) && n < row_count(level + 1)) begin : g_register
                always_ff @(posedge clk) begin
                    next_rows[n] <= compressed[n];
                end
            end else begin : g_direct
                assign next_rows[n] = compressed[n];
            end
        end
    end

    // final add and reduction
    // With s = x + z, s + 1 carries past bit 30 exactly when s >= p. Rows
    // x = z = p give s = 2p, which must read as zero. Canonical operands never
    // reach that case, but an operand equal to p can.
    logic [30:0] row_x;
    logic [30:0] row_z;
    logic [30:0] total;
    logic [31:0] total_plus_one;
    logic        both_full;

    assign row_x = g_level[LEVELS - 1].next_rows[0];
    assign row_z = g_level[LEVELS - 1].next_rows[1];
    assign total = row_x + row_z;
    assign total_plus_one = {1'b0, row_x} + {1'b0, row_z} + 32'd1;
    assign both_full = &{row_x, row_z};

    always_ff @(posedge clk) begin
        if (both_full) begin
            y <= '0;
        end else if (total_plus_one[31]) begin
            y <= total_plus_one[30:0];
        end else begin
            y <= total;
        end
    end

endmodule
