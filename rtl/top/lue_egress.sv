// Egress chain along the spine. Each lane column pairs the INVERSE transfers
// of its two lanes into one beat, and the beats travel east through one
// register a column to the output register, which is the chain's last stage.
// Pair n is produced a cycle after pair n - 1, so column 0 feeds column 1's
// stage directly and the eastern pairs wait in delay registers at their entry,
// which keeps every pair at four cycles from the lane's up bus to the output.
// Query sum, round and final beats enter through a register of their own at
// the east end.
module lue_egress
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    input  logic         lane_valid [8],
    input  logic [2:0]   lane_op [8],
    input  logic [15:0]  lane_info [8],
    input  logic [255:0] lane_data [8],

    input  logic         side_valid,
    input  logic [3:0]   side_kind,
    input  logic [31:0]  side_tag,
    input  logic [255:0] side_data,

    output logic         out_valid,
    output logic [3:0]   out_kind,
    output logic [31:0]  out_tag,
    output logic [255:0] out_data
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

    typedef struct packed {
        logic         valid;
        logic         query;
        logic [25:0]  tag;
        logic [255:0] data;
    } beat_t;

    localparam beat_t IDLE = '0;

    beat_t pair [4];
    beat_t stage_1;
    beat_t delay_2;
    beat_t stage_2;
    beat_t delay_3 [2];

    logic         last_valid;
    logic         last_query;
    logic [25:0]  last_tag;
    logic [255:0] last_data;

    logic         side_q_valid;
    logic [3:0]   side_q_kind;
    logic [31:0]  side_q_tag;
    logic [255:0] side_q_data;

    // a beat that is not valid reads as zero where chains merge
    function automatic beat_t gated(beat_t beat);
        return beat.valid ? beat : IDLE;
    endfunction

    // pair beats at each column's entry
    for (genvar column = 0; column < 4; column++) begin : g_pair
        logic even_inverse;
        logic odd_inverse;

        assign even_inverse = lane_valid[2 * column] & (lane_op[2 * column] == UP_INVERSE);
        assign odd_inverse = lane_valid[2 * column + 1] & (lane_op[2 * column + 1] == UP_INVERSE);

        assign pair[column].valid = even_inverse | odd_inverse;
        assign pair[column].query = (even_inverse & lane_info[2 * column][12]) | (odd_inverse & lane_info[2 * column + 1][12]);
        assign pair[column].tag = {odd_inverse, odd_inverse ? lane_info[2 * column + 1][11:0] : 12'd0,
                                   even_inverse, even_inverse ? lane_info[2 * column][11:0] : 12'd0};
        assign pair[column].data[127:0] = even_inverse ? lane_data[2 * column][127:0] : 128'd0;
        assign pair[column].data[255:128] = odd_inverse ? lane_data[2 * column + 1][127:0] : 128'd0;
    end

    // column 1 takes pairs 0 and 1
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_1 <= IDLE;
        end else begin
            stage_1 <= gated(pair[0]) | gated(pair[1]);
        end
    end

    // column 2
    always_ff @(posedge clk) begin
        if (rst) begin
            delay_2 <= IDLE;
            stage_2 <= IDLE;
        end else begin
            delay_2 <= gated(pair[2]);
            stage_2 <= gated(stage_1) | gated(delay_2);
        end
    end

    // column 3
    always_ff @(posedge clk) begin
        if (rst) begin
            delay_3[0] <= IDLE;
            delay_3[1] <= IDLE;
        end else begin
            delay_3[0] <= gated(pair[3]);
            delay_3[1] <= gated(delay_3[0]);
        end
    end

    // side beats, as late as the pairs' last stage
    always_ff @(posedge clk) begin
        if (rst) begin
            side_q_valid <= 1'b0;
            side_q_kind <= '0;
            side_q_tag <= '0;
            side_q_data <= '0;
        end else begin
            side_q_valid <= side_valid;
            side_q_kind <= side_valid ? side_kind : 4'd0;
            side_q_tag <= side_valid ? side_tag : 32'd0;
            side_q_data <= side_valid ? side_data : 256'd0;
        end
    end

    // output register, zero between beats
    always_comb begin
        beat_t inverse;

        inverse = gated(stage_2) | gated(delay_3[1]);
        last_valid = inverse.valid;
        last_query = inverse.query;
        last_tag = inverse.tag;
        last_data = inverse.data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_kind <= '0;
            out_tag <= '0;
            out_data <= '0;
        end else begin
            out_valid <= last_valid | side_q_valid;
            out_kind <= side_q_kind | (last_valid ? (last_query ? KIND_QUERY_INV : KIND_TABLE_INV) : 4'd0);
            out_tag <= side_q_tag | {6'd0, last_tag};
            out_data <= side_q_data | last_data;
        end
    end

    // at most one beat at each merge
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ~(pair[0].valid & pair[1].valid));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ~(stage_1.valid & delay_2.valid));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        $onehot0({side_q_valid, stage_2.valid, delay_3[1].valid}));

endmodule
