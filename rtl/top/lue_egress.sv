// Egress pipeline. Each lane column pairs the INVERSE transfers of its two
// lanes into one beat, and the four pair registers, which never hold a beat in
// the same cycle, merge into one register before the output register at the
// east edge. Query sum, round and final beats enter at the merge.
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

    logic         pair_valid [4];
    logic         pair_query [4];
    logic [25:0]  pair_tag [4];
    logic [255:0] pair_data [4];

    logic         merge_valid;
    logic [3:0]   merge_kind;
    logic [31:0]  merge_tag;
    logic [255:0] merge_data;

    logic         merge_valid_next;
    logic [3:0]   merge_kind_next;
    logic [31:0]  merge_tag_next;
    logic [255:0] merge_data_next;

    // pair registers
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic even_inverse;
        logic odd_inverse;

        assign even_inverse = lane_valid[2 * pair] & (lane_op[2 * pair] == UP_INVERSE);
        assign odd_inverse = lane_valid[2 * pair + 1] & (lane_op[2 * pair + 1] == UP_INVERSE);

        always_ff @(posedge clk) begin
            if (rst) begin
                pair_valid[pair] <= 1'b0;
            end else begin
                pair_valid[pair] <= even_inverse | odd_inverse;
            end
        end

        always_ff @(posedge clk) begin
            pair_query[pair] <= (even_inverse & lane_info[2 * pair][12]) | (odd_inverse & lane_info[2 * pair + 1][12]);
            pair_tag[pair] <= {odd_inverse, odd_inverse ? lane_info[2 * pair + 1][11:0] : 12'd0,
                               even_inverse, even_inverse ? lane_info[2 * pair][11:0] : 12'd0};
            pair_data[pair][127:0] <= even_inverse ? lane_data[2 * pair][127:0] : 128'd0;
            pair_data[pair][255:128] <= odd_inverse ? lane_data[2 * pair + 1][127:0] : 128'd0;
        end
    end

    // merge of the four columns and the side beats
    always_comb begin
        merge_valid_next = side_valid;
        merge_kind_next = side_valid ? side_kind : 4'd0;
        merge_tag_next = side_valid ? side_tag : 32'd0;
        merge_data_next = side_valid ? side_data : 256'd0;
        for (int pair = 0; pair < 4; pair++) begin
            if (pair_valid[pair]) begin
                merge_valid_next = 1'b1;
                merge_kind_next = merge_kind_next | (pair_query[pair] ? KIND_QUERY_INV : KIND_TABLE_INV);
                merge_tag_next = merge_tag_next | {6'd0, pair_tag[pair]};
                merge_data_next = merge_data_next | pair_data[pair];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= merge_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        merge_kind <= merge_kind_next;
        merge_tag <= merge_tag_next;
        merge_data <= merge_data_next;
    end

    // output register, zero between beats
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_kind <= '0;
            out_tag <= '0;
            out_data <= '0;
        end else begin
            out_valid <= merge_valid;
            out_kind <= merge_valid ? merge_kind : 4'd0;
            out_tag <= merge_valid ? merge_tag : 32'd0;
            out_data <= merge_valid ? merge_data : 256'd0;
        end
    end

    // at most one source of the merge in a cycle
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $onehot0({side_valid, pair_valid[3], pair_valid[2], pair_valid[1], pair_valid[0]}));

endmodule
