// Down-bus input register of a lane and the decode of its transfers.
module lue_lane_input
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [2:0]   dn_lane_id,
    input  logic         dn_valid,
    input  logic [2:0]   dn_op,
    input  logic [7:0]   dn_sel,
    input  logic [15:0]  dn_info,
    input  logic [255:0] dn_data,

    output logic         count_valid,
    output logic [8:0]   count_row,
    output logic         alpha_valid,
    output logic         alpha_query,
    output logic         beat_valid,
    output logic [2:0]   beat_index,
    output logic [5:0]   beat_batch,
    output logic [2:0]   beat_block,
    output logic         abort,
    output logic         total_inverse_valid,
    output logic         sumcheck_start,
    output logic [3:0]   sumcheck_log2,
    output logic         challenge_valid,
    output logic [255:0] data
);

    logic       valid;
    logic [2:0] lane;
    logic [2:0] op;
    logic [7:0] select;
    logic [15:0] info;

    // input register, whose payload loads only with a transfer
    logic payload_clk;

    lue_clock_gate u_payload_gate (
        .clk      (clk),
        .enable   (dn_valid),
        .scan_en  (scan_en),
        .rst      (rst),
        .gated_clk(payload_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
        end else begin
            valid <= dn_valid;
        end
        lane <= dn_lane_id;
    end

    always_ff @(posedge payload_clk) begin
        op <= dn_op;
        select <= dn_sel;
        info <= dn_info;
        data <= dn_data;
    end

    // decode
    logic mine;

    assign mine = valid && select[lane];

    assign count_valid = mine && (op == DN_COUNT);
    assign count_row = data[32 * lane +: 9];
    assign alpha_valid = valid && (op == DN_ALPHA);
    assign alpha_query = info[0];
    assign beat_valid = mine && (op == DN_BEAT);
    assign beat_index = info[2:0];
    assign beat_batch = info[8:3];
    assign beat_block = info[11:9];
    assign abort = mine && (op == DN_ABORT);
    assign total_inverse_valid = mine && (op == DN_TOTAL_INV);
    assign sumcheck_start = mine && (op == DN_SUMCHECK);
    assign sumcheck_log2 = info[3:0];
    assign challenge_valid = mine && (op == DN_CHALLENGE);

endmodule
