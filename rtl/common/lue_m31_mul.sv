// Mersenne-31 multiplier, y = a b mod (2^31 - 1), STAGES cycles after a and b.
// Because 2^31 = 1 mod p, b 2^i is b rotated left by i, so the product is a
// sum of rotated copies of b, which a carry-save tree with end-around carries
// reduces to two rows for a last add. At three stages each bit of a selects
// one of 31 copies, and at two stages a is recoded into 16 radix-4 digits,
// which takes two levels off the tree.
module lue_m31_mul #(
    parameter int STAGES = 3
) (
    input  logic        clk,
    input  logic [30:0] a,
    input  logic [30:0] b,
    output logic [30:0] y
);

    // The cuts after levels 4 and 8 of 31 rows, or after level 3 of 16 rows,
    // balance the stages against the final add.
    localparam bit BOOTH = (STAGES == 2);
    localparam int ROWS = BOOTH ? 16 : 31;
    localparam int LEVELS = BOOTH ? 6 : 8;
    localparam int FIRST_CUT = (STAGES >= 3) ? 4 : 3;
    localparam int SECOND_CUT = (STAGES >= 3) ? LEVELS : 0;

    // rows left after each level of 3:2 compression
    function automatic int row_count(int level);
        int count;
        count = ROWS;
        for (int n = 0; n < level; n++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [30:0] partial [31];

    // partial products
    if (BOOTH) begin : g_booth
        // Digit j is -2 a[2j+1] + a[2j] + a[2j-1]. A negative multiple is
        // taken as the complement, since p - x = ~x for a 31-bit x, so no
        // correction rows are needed.
        logic [32:0] source;

        assign source = {1'b0, a, 1'b0};

        for (genvar j = 0; j < 16; j++) begin : g_digit
            logic        high;
            logic        middle;
            logic        low;
            logic        one;
            logic        two;
            logic [30:0] single;
            logic [30:0] double;

            assign high = source[2 * j + 2];
            assign middle = source[2 * j + 1];
            assign low = source[2 * j];
            assign one = middle ^ low;
            assign two = high ? (!middle && !low) : (middle && low);
            assign single = (b << (2 * j)) | (b >> (31 - 2 * j));
            assign double = (b << (2 * j + 1)) | (b >> (30 - 2 * j));
            assign partial[j] = (({31{one}} & single) | ({31{two}} & double)) ^ {31{high}};
        end

        for (genvar j = 16; j < 31; j++) begin : g_unused
            assign partial[j] = '0;
        end
    end else begin : g_select
        for (genvar i = 0; i < 31; i++) begin : g_partial
            assign partial[i] = {31{a[i]}} & ((b << i) | (b >> (31 - i)));
        end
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

    logic [30:0] row_x;
    logic [30:0] row_z;

    assign row_x = g_level[LEVELS - 1].next_rows[0];
    assign row_z = g_level[LEVELS - 1].next_rows[1];

    // final add and reduction, a prefix adder at two stages
    if (STAGES == 2) begin : g_prefix_add
        // The carry into bit i is the generate of the 31 bits below it, taken
        // round the word. Rows that sum to p or to 2p give all ones, which
        // must read as zero.
        logic [30:0] generate_bits [6];
        logic [30:0] propagate_bits [5];
        logic [30:0] carry;
        logic        zero;

        assign generate_bits[0] = row_x & row_z;
        assign propagate_bits[0] = row_x ^ row_z;

        for (genvar level = 0; level < 5; level++) begin : g_span
            for (genvar i = 0; i < 31; i++) begin : g_bit
                localparam int FROM = (i + 31 - (1 << level)) % 31;
                assign generate_bits[level + 1][i] = generate_bits[level][i]
                                                     | (propagate_bits[level][i] & generate_bits[level][FROM]);
                if (level < 4) begin : g_propagate
                    assign propagate_bits[level + 1][i] = propagate_bits[level][i] & propagate_bits[level][FROM];
                end
            end
        end

        assign carry = {generate_bits[5][29:0], generate_bits[5][30]};
        assign zero = (&propagate_bits[0]) | (&generate_bits[0]);

        always_ff @(posedge clk) begin
            y <= (propagate_bits[0] ^ carry) & {31{!zero}};
        end
    end else begin : g_select_add
        // With s = x + z, s + 1 carries past bit 30 exactly when s >= p. Rows
        // x = z = p give s = 2p, which must read as zero. Canonical operands
        // never reach that case, but an operand equal to p can.
        logic [30:0] total;
        logic [31:0] total_plus_one;
        logic        both_full;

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
    end

endmodule
