// Mersenne-31 multiplier, y = a b mod (2^31 - 1), STAGES cycles after a and b.
// The operands are split at bit 16 into four partial products. Since
// 2^31 = 1 mod p, each partial product moves to its weight by a rotation, and
// a carry-save tree with end-around carries sums them into two 31-bit rows.
// The last stage adds the rows and subtracts p or 2p by a carry-select.
module lue_m31_mul #(
    parameter int STAGES = 3
) (
    input  logic        clk,
    input  logic [30:0] a,
    input  logic [30:0] b,
    output logic [30:0] y
);

    // partial products
    logic [31:0] product_low;
    logic [30:0] product_cross_ab;
    logic [30:0] product_cross_ba;
    logic [29:0] product_high;

    always_ff @(posedge clk) begin
        product_low <= a[15:0] * b[15:0];
        product_cross_ab <= a[30:16] * b[15:0];
        product_cross_ba <= a[15:0] * b[30:16];
        product_high <= a[30:16] * b[30:16];
    end

    // rotate to weight
    logic [30:0] term_high;
    logic [30:0] term_cross_ab;
    logic [30:0] term_cross_ba;
    logic [30:0] term_low;
    logic        carry_low;

    assign term_high = {product_high, 1'b0};
    assign term_cross_ab = {product_cross_ab[14:0], product_cross_ab[30:15]};
    assign term_cross_ba = {product_cross_ba[14:0], product_cross_ba[30:15]};
    assign term_low = product_low[30:0];
    assign carry_low = product_low[31];

    // carry-save tree, end-around carries
    logic [30:0] sum_first;
    logic [30:0] carry_first;
    logic [30:0] sum_second;
    logic [30:0] carry_second;

    assign sum_first = term_high ^ term_cross_ab ^ term_cross_ba;
    assign carry_first = (term_high & term_cross_ab) | (term_high & term_cross_ba) | (term_cross_ab & term_cross_ba);
    assign sum_second = sum_first ^ {carry_first[29:0], carry_first[30]} ^ term_low;
    assign carry_second = (sum_first & {carry_first[29:0], carry_first[30]}) | (sum_first & term_low) | ({carry_first[29:0], carry_first[30]} & term_low);

    // rows into the final add
    logic [30:0] row_sum;
    logic [30:0] row_carry;
    logic        row_carry_in;

    if (STAGES >= 3) begin : g_row_register
        always_ff @(posedge clk) begin
            row_sum <= sum_second;
            row_carry <= {carry_second[29:0], carry_second[30]};
            row_carry_in <= carry_low;
        end
    end else begin : g_row_direct
        assign row_sum = sum_second;
        assign row_carry = {carry_second[29:0], carry_second[30]};
        assign row_carry_in = carry_low;
    end

    // final add and reduction
    // The row sum s lies in 0 to 2p + 1. s + 1 carries past bit 31 when
    // s >= p and s + 2 past bit 32 when s >= 2p, so three adders side by side
    // replace the compares.
    logic [32:0] total;
    logic [32:0] total_plus_one;
    logic [32:0] total_plus_two;

    assign total = {2'b00, row_sum} + {2'b00, row_carry} + {32'd0, row_carry_in};
    assign total_plus_one = {2'b00, row_sum} + {2'b00, row_carry} + {32'd0, row_carry_in} + 33'd1;
    assign total_plus_two = {2'b00, row_sum} + {2'b00, row_carry} + {32'd0, row_carry_in} + 33'd2;

    always_ff @(posedge clk) begin
        if (total_plus_two[32]) begin
            y <= total_plus_two[30:0];
        end else if (total_plus_one[31]) begin
            y <= total_plus_one[30:0];
        end else begin
            y <= total[30:0];
        end
    end

endmodule
