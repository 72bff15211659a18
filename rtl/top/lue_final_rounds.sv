// Last three sumcheck rounds, over lane bits 0, 1 and 2. Every extension
// product runs schoolbook as 16 base products on one multiplier, and each
// product is added, doubled or negated as needed, straight into the
// coefficient it belongs to. The folds work in place, pair j into element j,
// and add m0 or t0 through the multiplier as four products by one. Operands
// are read into staging registers a cycle before their differences are formed.
module lue_final_rounds
    import lue_pkg::*;
(
    input  logic clk,
    input  logic rst,
    input  logic load,
    input  ext_t lane_m [8],
    input  ext_t lane_t [8],
    output logic round_valid,
    output ext_t round_g0,
    output ext_t round_g1,
    output ext_t round_g2,
    input  logic challenge_valid,
    input  ext_t challenge,
    output logic final_valid,
    output ext_t final_m,
    output ext_t final_t,
    output logic busy
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_ISSUE,
        STATE_DRAIN,
        STATE_WAIT
    } state_t;

    // Issue order. A round runs group g0, g1, g2, each over the pairs, 16
    // terms a pair. A fold runs the pairs, each m then t, as 16 products by
    // r and four by one.
    localparam logic [4:0] TERM_LAST_ROUND = 5'd15;
    localparam logic [4:0] TERM_LAST_FOLD = 5'd19;

    state_t     state;
    logic       folding;
    logic [1:0] round;
    logic [4:0] term;
    logic [1:0] pair;
    logic [1:0] group;
    logic [1:0] pair_last;
    logic [4:0] term_last;
    logic       group_end;
    logic       phase_end;

    // operand stores
    base_t m_word [8][4];
    base_t t_word [8][4];
    base_t r_word [4];
    base_t g_word [3][4];
    base_t acc [4];

    assign pair_last = 2'd3 >> round;
    assign term_last = folding ? TERM_LAST_FOLD : TERM_LAST_ROUND;
    assign group_end = folding ? (term == TERM_LAST_FOLD) : ((term == TERM_LAST_ROUND) && (pair == pair_last));
    assign phase_end = folding ? (group_end && (group == 2'd1) && (pair == pair_last)) : (group_end && (group == 2'd2));

    // pipeline tags
    typedef struct packed {
        logic       valid;
        logic       folding;
        logic       init;
        logic [1:0] x;
        logic [1:0] y;
        logic [1:0] pair;
        logic [1:0] group;
        logic       last;
    } tag_t;

    tag_t issue_tag;
    tag_t read_tag;
    tag_t stage_tag;
    tag_t operand_tag;
    tag_t mul_tag [3];
    tag_t acc_tag;
    logic pipe_empty;

    assign issue_tag.valid = (state == STATE_ISSUE);
    assign issue_tag.folding = folding;
    assign issue_tag.init = term[4];
    assign issue_tag.x = term[3:2];
    assign issue_tag.y = term[1:0];
    assign issue_tag.pair = pair;
    assign issue_tag.group = group;
    assign issue_tag.last = group_end;

    assign acc_tag = mul_tag[2];
    assign pipe_empty = !read_tag.valid && !stage_tag.valid && !operand_tag.valid && !mul_tag[0].valid
                        && !mul_tag[1].valid && !mul_tag[2].valid;

    // sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            round_valid <= 1'b0;
            final_valid <= 1'b0;
        end else begin
            round_valid <= 1'b0;
            final_valid <= 1'b0;
            if (load) begin
                state <= STATE_ISSUE;
                busy <= 1'b1;
            end else begin
                case (state)
                    STATE_ISSUE: begin
                        if (phase_end) begin
                            state <= STATE_DRAIN;
                        end
                    end
                    STATE_DRAIN: begin
                        if (pipe_empty) begin
                            if (!folding) begin
                                state <= STATE_WAIT;
                                busy <= 1'b0;
                                round_valid <= 1'b1;
                            end else if (round == 2'd2) begin
                                state <= STATE_IDLE;
                                busy <= 1'b0;
                                final_valid <= 1'b1;
                            end else begin
                                state <= STATE_ISSUE;
                            end
                        end
                    end
                    STATE_WAIT: begin
                        if (challenge_valid) begin
                            state <= STATE_ISSUE;
                            busy <= 1'b1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || load) begin
            folding <= 1'b0;
            round <= '0;
            term <= '0;
            pair <= '0;
            group <= '0;
        end else if (state == STATE_ISSUE) begin
            term <= term + 5'd1;
            if (term == term_last) begin
                term <= '0;
                if (folding) begin
                    group <= group + 2'd1;
                    if (group == 2'd1) begin
                        group <= '0;
                        pair <= pair + 2'd1;
                    end
                end else begin
                    pair <= pair + 2'd1;
                    if (pair == pair_last) begin
                        pair <= '0;
                        group <= group + 2'd1;
                    end
                end
            end
            if (phase_end) begin
                term <= '0;
                pair <= '0;
                group <= '0;
            end
        end else if ((state == STATE_DRAIN) && pipe_empty) begin
            if (folding) begin
                round <= round + 2'd1;
            end
            folding <= !folding;
        end
    end

    // challenge register
    always_ff @(posedge clk) begin
        if ((state == STATE_WAIT) && challenge_valid && !load) begin
            for (int c = 0; c < 4; c++) begin
                r_word[c] <= challenge[32 * c +: 31];
            end
        end
    end

    // Read addresses, one register set for each port (m even, m odd, t even,
    // t odd), so that the sequencer state does not fan out to every stored
    // word. A round reads m at the term's x and t at its y, a fold reads the
    // folded column at y.
    logic [1:0] read_pair [4];
    logic [1:0] read_coeff [4];
    logic       read_b_from_m;

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            read_pair[port] <= pair;
            read_coeff[port] <= (port < 2 && !folding) ? term[3:2] : term[1:0];
        end
        read_b_from_m <= folding && (group == 2'd0);
    end

    // read ports
    base_t m_even;
    base_t m_odd;
    base_t t_even;
    base_t t_odd;

    assign m_even = m_word[{read_pair[0], 1'b0}][read_coeff[0]];
    assign m_odd = m_word[{read_pair[1], 1'b1}][read_coeff[1]];
    assign t_even = t_word[{read_pair[2], 1'b0}][read_coeff[2]];
    assign t_odd = t_word[{read_pair[3], 1'b1}][read_coeff[3]];

    // Staging registers. The a side takes m, or r in a fold, and the b side
    // takes m in a fold's group 0 and t otherwise. Each side also stages the
    // operand it takes when no difference is needed, and the b side stages
    // its minuend, doubled for a round, so that the operand cycle holds only
    // the subtraction and a 2:1 select.
    base_t b_even_read;
    base_t b_odd_read;
    base_t a_even;
    base_t a_odd;
    base_t a_direct;
    base_t b_even;
    base_t b_minuend;
    base_t b_direct;
    logic  select_a_difference;
    logic  select_b_difference;

    assign b_even_read = read_b_from_m ? m_even : t_even;
    assign b_odd_read = read_b_from_m ? m_odd : t_odd;

    always_ff @(posedge clk) begin
        a_even <= m_even;
        a_odd <= m_odd;
        if (read_tag.folding) begin
            a_direct <= read_tag.init ? 31'd1 : r_word[read_tag.x];
            b_minuend <= b_odd_read;
        end else begin
            a_direct <= (read_tag.group == 2'd1) ? m_odd : m_even;
            b_minuend <= base_double(b_odd_read);
        end
        b_even <= b_even_read;
        b_direct <= (!read_tag.folding && (read_tag.group == 2'd1)) ? b_odd_read : b_even_read;
        select_a_difference <= !read_tag.folding && read_tag.group[1];
        select_b_difference <= read_tag.folding ? !read_tag.init : read_tag.group[1];
    end

    // Operands, registered ahead of the multiplier. Group g2 takes
    // 2 x1 - x0 on both sides, a fold takes r times x1 - x0 and then one
    // times x0.
    base_t a_difference;
    base_t b_difference;
    base_t next_a;
    base_t next_b;
    base_t operand_a;
    base_t operand_b;

    assign a_difference = base_sub(base_double(a_odd), a_even);
    assign b_difference = base_sub(b_minuend, b_even);
    assign next_a = select_a_difference ? a_difference : a_direct;
    assign next_b = select_b_difference ? b_difference : b_direct;

    always_ff @(posedge clk) begin
        operand_a <= next_a;
        operand_b <= next_b;
    end

    always_ff @(posedge clk) begin
        if (rst || load) begin
            read_tag <= '0;
            stage_tag <= '0;
            operand_tag <= '0;
            mul_tag[0] <= '0;
            mul_tag[1] <= '0;
            mul_tag[2] <= '0;
        end else begin
            read_tag <= issue_tag;
            stage_tag <= read_tag;
            operand_tag <= stage_tag;
            mul_tag[0] <= operand_tag;
            mul_tag[1] <= mul_tag[0];
            mul_tag[2] <= mul_tag[1];
        end
    end

    base_t product;

    lue_m31_mul #(.STAGES(3)) u_mul (
        .clk (clk),
        .a   (operand_a),
        .b   (operand_b),
        .y   (product)
    );

    // Accumulate stage. With u^2 = 2 + i the basis products are
    // i i = -1, u u = 2 + i, u iu = 2i - 1 and iu iu = -2 - i, so a term
    // goes to the even coefficients (1 and u) through one adder and to the
    // odd ones (i and iu) through the other, and four terms reach both.
    logic even_enable;
    logic even_high;
    logic even_double;
    logic even_negate;
    logic odd_enable;
    logic odd_high;
    logic odd_double;
    logic odd_negate;

    always_comb begin
        even_enable = 1'b0;
        even_high = 1'b0;
        even_double = 1'b0;
        even_negate = 1'b0;
        odd_enable = 1'b0;
        odd_high = 1'b0;
        odd_double = 1'b0;
        odd_negate = 1'b0;
        if (acc_tag.init) begin
            even_enable = !acc_tag.y[0];
            odd_enable = acc_tag.y[0];
            even_high = acc_tag.y[1];
            odd_high = acc_tag.y[1];
        end else begin
            case ({acc_tag.x, acc_tag.y})
                4'd0: begin
                    even_enable = 1'b1;
                end
                4'd1, 4'd4: begin
                    odd_enable = 1'b1;
                end
                4'd2, 4'd8: begin
                    even_enable = 1'b1;
                    even_high = 1'b1;
                end
                4'd3, 4'd6, 4'd9, 4'd12: begin
                    odd_enable = 1'b1;
                    odd_high = 1'b1;
                end
                4'd5: begin
                    even_enable = 1'b1;
                    even_negate = 1'b1;
                end
                4'd7, 4'd13: begin
                    even_enable = 1'b1;
                    even_high = 1'b1;
                    even_negate = 1'b1;
                end
                4'd10: begin
                    even_enable = 1'b1;
                    even_double = 1'b1;
                    odd_enable = 1'b1;
                end
                4'd11, 4'd14: begin
                    even_enable = 1'b1;
                    even_negate = 1'b1;
                    odd_enable = 1'b1;
                    odd_double = 1'b1;
                end
                default: begin
                    even_enable = 1'b1;
                    even_double = 1'b1;
                    even_negate = 1'b1;
                    odd_enable = 1'b1;
                    odd_negate = 1'b1;
                end
            endcase
        end
    end

    // The subtrahend goes in as its complement, p - b, which is p itself
    // for b = 0. The carry select below still returns a canonical sum.
    function automatic base_t add_or_subtract(base_t a, base_t b, logic subtract);
        base_t       addend;
        logic [31:0] sum;
        logic [31:0] sum_plus_one;
        addend = subtract ? ~b : b;
        sum = {1'b0, a} + {1'b0, addend};
        sum_plus_one = {1'b0, a} + {1'b0, addend} + 32'd1;
        return sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0];
    endfunction

    base_t even_sum;
    base_t odd_sum;
    base_t acc_next [4];

    assign even_sum = add_or_subtract(even_high ? acc[2] : acc[0], even_double ? base_double(product) : product,
                                      even_negate);
    assign odd_sum = add_or_subtract(odd_high ? acc[3] : acc[1], odd_double ? base_double(product) : product,
                                     odd_negate);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            acc_next[c] = acc[c];
        end
        if (acc_tag.valid && even_enable) begin
            acc_next[{even_high, 1'b0}] = even_sum;
        end
        if (acc_tag.valid && odd_enable) begin
            acc_next[{odd_high, 1'b1}] = odd_sum;
        end
    end

    // accumulator, cleared after each group
    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            if (load || (acc_tag.valid && acc_tag.last)) begin
                acc[c] <= '0;
            end else begin
                acc[c] <= acc_next[c];
            end
        end
    end

    logic commit;

    assign commit = acc_tag.valid && acc_tag.last;

    // round sums
    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            if (commit && !acc_tag.folding && (acc_tag.group == 2'(g))) begin
                for (int c = 0; c < 4; c++) begin
                    g_word[g][c] <= acc_next[c];
                end
            end
        end
    end

    // lane pairs, loaded and then folded in place
    always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
            for (int c = 0; c < 4; c++) begin
                if (load) begin
                    m_word[e][c] <= lane_m[e][32 * c +: 31];
                    t_word[e][c] <= lane_t[e][32 * c +: 31];
                end else if (commit && acc_tag.folding && ({1'b0, acc_tag.pair} == 3'(e))) begin
                    if (acc_tag.group == 2'd0) begin
                        m_word[e][c] <= acc_next[c];
                    end else begin
                        t_word[e][c] <= acc_next[c];
                    end
                end
            end
        end
    end

    // outputs
    assign round_g0 = ext_pack(g_word[0][0], g_word[0][1], g_word[0][2], g_word[0][3]);
    assign round_g1 = ext_pack(g_word[1][0], g_word[1][1], g_word[1][2], g_word[1][3]);
    assign round_g2 = ext_pack(g_word[2][0], g_word[2][1], g_word[2][2], g_word[2][3]);
    assign final_m = ext_pack(m_word[0][0], m_word[0][1], m_word[0][2], m_word[0][3]);
    assign final_t = ext_pack(t_word[0][0], t_word[0][1], t_word[0][2], t_word[0][3]);

endmodule
