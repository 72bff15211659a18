// Post-adds of one extension product from its nine base products.
// The first level reads the plain products 0, 1, 3 and 4, the second a cycle
// later the pair products 2, 5, 6 and 7, and the third the full product 8,
// each level one modular add deep. A level whose parameter is zero is merged
// into the next one, and the last level is left combinational so that a chain
// result can go straight back to the multipliers.
module lue_ext_post_add
    import lue_pkg::*;
#(
    parameter bit REGISTER_FIRST = 1'b1,
    parameter bit REGISTER_SECOND = 1'b1,
    parameter bit REGISTER_THIRD = 1'b1
) (
    input  logic            clk,
    input  logic [8:0][30:0] products,
    output logic [3:0][30:0] result
);

    // level 1: AC0, m0 + m1, BD0, m3 + m4
    base_t ac0_next, m01_next, bd0_next, m34_next;
    base_t ac0, m01, bd0, m34;

    assign ac0_next = base_sub(products[0], products[1]);
    assign m01_next = base_add(products[0], products[1]);
    assign bd0_next = base_sub(products[3], products[4]);
    assign m34_next = base_add(products[3], products[4]);

    if (REGISTER_FIRST) begin : g_first
        always_ff @(posedge clk) begin
            ac0 <= ac0_next;
            m01 <= m01_next;
            bd0 <= bd0_next;
            m34 <= m34_next;
        end
    end else begin : g_first_merged
        assign ac0 = ac0_next;
        assign m01 = m01_next;
        assign bd0 = bd0_next;
        assign m34 = m34_next;
    end

    // level 2: AC1, BD1, S0, m6 + m7, AC0 + 2 BD0, AC0 + BD0
    base_t ac1_next, bd1_next, s0_next, m67_next, twice_next, sum_next;
    base_t ac1, bd1_first, s0, m67, twice, sum, bd0_second;

    assign ac1_next = base_sub(products[2], m01);
    assign bd1_next = base_sub(products[5], m34);
    assign s0_next = base_sub(products[6], products[7]);
    assign m67_next = base_add(products[6], products[7]);
    assign twice_next = base_add(ac0, base_double(bd0));
    assign sum_next = base_add(ac0, bd0);

    if (REGISTER_SECOND) begin : g_second
        always_ff @(posedge clk) begin
            ac1 <= ac1_next;
            bd1_first <= bd1_next;
            s0 <= s0_next;
            m67 <= m67_next;
            twice <= twice_next;
            sum <= sum_next;
            bd0_second <= bd0;
        end
    end else begin : g_second_merged
        assign ac1 = ac1_next;
        assign bd1_first = bd1_next;
        assign s0 = s0_next;
        assign m67 = m67_next;
        assign twice = twice_next;
        assign sum = sum_next;
        assign bd0_second = bd0;
    end

    // level 3: r0, r2 and the partial sums of r1 and r3
    base_t r0_next, r2_next, r1_part_next, s1_next, r3_part_next;
    base_t r0, r2, r1_part, s1, r3_part, bd1_third;

    assign r0_next = base_sub(twice, bd1_first);
    assign r2_next = base_sub(s0, sum);
    assign r1_part_next = base_add(ac1, bd0_second);
    assign s1_next = base_sub(products[8], m67);
    assign r3_part_next = base_add(ac1, bd1_first);

    if (REGISTER_THIRD) begin : g_third
        always_ff @(posedge clk) begin
            r0 <= r0_next;
            r2 <= r2_next;
            r1_part <= r1_part_next;
            s1 <= s1_next;
            r3_part <= r3_part_next;
            bd1_third <= bd1_first;
        end
    end else begin : g_third_merged
        assign r0 = r0_next;
        assign r2 = r2_next;
        assign r1_part = r1_part_next;
        assign s1 = s1_next;
        assign r3_part = r3_part_next;
        assign bd1_third = bd1_first;
    end

    // level 4
    assign result[0] = r0;
    assign result[1] = base_add(r1_part, base_double(bd1_third));
    assign result[2] = r2;
    assign result[3] = base_sub(s1, r3_part);

endmodule
