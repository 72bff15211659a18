// Shared sizes, field arithmetic and codes of the LogUp engine.
package lue_pkg;

    // sizing
    parameter int LANE_MULTIPLIERS = 4;
    parameter int FRAME = (27 + LANE_MULTIPLIERS - 1) / LANE_MULTIPLIERS;
    parameter int MUL_STAGES = (LANE_MULTIPLIERS >= 5) ? 2 : 3;
    parameter int SLOT_SPACING = 8 * FRAME;
    parameter int SLOT_PERIOD = 64 * FRAME;

    localparam logic [30:0] MODULUS = 31'h7fff_ffff;

    typedef logic [30:0] base_t;
    typedef logic [127:0] ext_t;

    // command opcodes
    localparam logic [7:0] CMD_COUNT = 8'h01;
    localparam logic [7:0] CMD_INVERT_TABLE = 8'h02;
    localparam logic [7:0] CMD_INVERT_QUERIES = 8'h03;
    localparam logic [7:0] CMD_SUMCHECK = 8'h04;

    // down bus
    localparam logic [2:0] DN_NOP = 3'd0;
    localparam logic [2:0] DN_COUNT = 3'd1;
    localparam logic [2:0] DN_ALPHA = 3'd2;
    localparam logic [2:0] DN_BEAT = 3'd3;
    localparam logic [2:0] DN_ABORT = 3'd4;
    localparam logic [2:0] DN_TOTAL_INV = 3'd5;
    localparam logic [2:0] DN_SUMCHECK = 3'd6;
    localparam logic [2:0] DN_CHALLENGE = 3'd7;

    // up bus
    localparam logic [2:0] UP_NOP = 3'd0;
    localparam logic [2:0] UP_TOTAL = 3'd1;
    localparam logic [2:0] UP_INVERSE = 3'd2;
    localparam logic [2:0] UP_ROUND_A = 3'd3;
    localparam logic [2:0] UP_ROUND_B = 3'd4;
    localparam logic [2:0] UP_FINAL = 3'd5;
    localparam logic [2:0] UP_QUERY_SUM = 3'd6;

    // egress kinds
    localparam logic [3:0] KIND_TABLE_INV = 4'd1;
    localparam logic [3:0] KIND_QUERY_INV = 4'd2;
    localparam logic [3:0] KIND_QUERY_SUM = 4'd3;
    localparam logic [3:0] KIND_ROUND_A = 4'd4;
    localparam logic [3:0] KIND_ROUND_B = 4'd5;
    localparam logic [3:0] KIND_FINAL = 4'd6;

    // error flag bits
    localparam int ERR_INDEX_RANGE = 0;
    localparam int ERR_UNDERRUN = 1;
    localparam int ERR_CHALLENGE = 2;
    localparam int ERR_BAD_BEAT = 3;
    localparam int ERR_BAD_CMD = 4;

    // base field
    // Both sums are formed side by side and a + b + 1 carries out exactly
    // when a + b >= p, so the select needs no compare.
    function automatic base_t base_add(base_t a, base_t b);
        base_t sum;
        logic [31:0] sum_plus_one;
        sum = a + b;
        sum_plus_one = {1'b0, a} + {1'b0, b} + 32'd1;
        return sum_plus_one[31] ? sum_plus_one[30:0] : sum;
    endfunction

    // On a borrow we add p, which modulo 2^31 is a - b - 1.
    function automatic base_t base_sub(base_t a, base_t b);
        logic [31:0] difference;
        base_t wrapped;
        difference = {1'b0, a} - {1'b0, b};
        wrapped = a + ~b;
        return difference[31] ? wrapped : difference[30:0];
    endfunction

    function automatic base_t base_neg(base_t a);
        return (a == '0) ? '0 : ~a;
    endfunction

    // 2^31 = 1 mod p, so doubling is a rotation
    function automatic base_t base_double(base_t a);
        return {a[29:0], a[30]};
    endfunction

    // extension packing
    function automatic ext_t ext_pack(base_t a0, base_t a1, base_t b0, base_t b1);
        return {1'b0, b1, 1'b0, b0, 1'b0, a1, 1'b0, a0};
    endfunction

    // coefficient n: 0 a0, 1 a1, 2 b0, 3 b1
    function automatic base_t ext_coeff(ext_t x, logic [1:0] n);
        return x[32 * n +: 31];
    endfunction

    function automatic ext_t ext_from_base(base_t a);
        return ext_pack(a, '0, '0, '0);
    endfunction

    // extension arithmetic, coefficient by coefficient
    function automatic ext_t ext_add(ext_t x, ext_t y);
        ext_t result;
        for (int n = 0; n < 4; n++) begin
            result[32 * n +: 32] = {1'b0, base_add(x[32 * n +: 31], y[32 * n +: 31])};
        end
        return result;
    endfunction

    function automatic ext_t ext_sub(ext_t x, ext_t y);
        ext_t result;
        for (int n = 0; n < 4; n++) begin
            result[32 * n +: 32] = {1'b0, base_sub(x[32 * n +: 31], y[32 * n +: 31])};
        end
        return result;
    endfunction

    function automatic ext_t ext_neg(ext_t x);
        ext_t result;
        for (int n = 0; n < 4; n++) begin
            result[32 * n +: 32] = {1'b0, base_neg(x[32 * n +: 31])};
        end
        return result;
    endfunction

    function automatic ext_t ext_double(ext_t x);
        ext_t result;
        for (int n = 0; n < 4; n++) begin
            result[32 * n +: 32] = {1'b0, base_double(x[32 * n +: 31])};
        end
        return result;
    endfunction

endpackage
