// Lane partition of the LogUp engine: counters, batch inverter and sumcheck of one lane.
module lue_lane
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out,
    input  logic [2:0]   dn_lane_id,
    input  logic         dn_valid,
    input  logic [2:0]   dn_op,
    input  logic [7:0]   dn_sel,
    input  logic [15:0]  dn_info,
    input  logic [255:0] dn_data,
    output logic         up_valid,
    output logic [2:0]   up_op,
    output logic [15:0]  up_info,
    output logic [255:0] up_data,
    output logic         up_busy
);

    localparam int M = LANE_MULTIPLIERS;

    // lane reset, registered once outside test mode
    logic rst_held;
    logic lane_rst;

    always_ff @(posedge clk) begin
        rst_held <= rst;
    end

    assign lane_rst = test_mode ? rst : rst_held;

    // The flow swaps in scan flip-flops and chains them after the floorplan.
    assign scan_out = '0;

    // down bus
    logic         count_valid;
    logic [8:0]   count_row;
    logic         alpha_valid;
    logic         alpha_query;
    logic         beat_valid;
    logic [2:0]   beat_index;
    logic [5:0]   beat_batch;
    logic [2:0]   beat_block;
    logic         abort;
    logic         total_inverse_valid;
    logic         sumcheck_start;
    logic [3:0]   sumcheck_log2;
    logic         challenge_valid;
    logic [255:0] data;

    lue_lane_input u_input (
        .clk                (clk),
        .rst                (lane_rst),
        .scan_en            (scan_en),
        .dn_lane_id         (dn_lane_id),
        .dn_valid           (dn_valid),
        .dn_op              (dn_op),
        .dn_sel             (dn_sel),
        .dn_info            (dn_info),
        .dn_data            (dn_data),
        .count_valid        (count_valid),
        .count_row          (count_row),
        .alpha_valid        (alpha_valid),
        .alpha_query        (alpha_query),
        .beat_valid         (beat_valid),
        .beat_index         (beat_index),
        .beat_batch         (beat_batch),
        .beat_block         (beat_block),
        .abort              (abort),
        .total_inverse_valid(total_inverse_valid),
        .sumcheck_start     (sumcheck_start),
        .sumcheck_log2      (sumcheck_log2),
        .challenge_valid    (challenge_valid),
        .data               (data)
    );

    // counter banks, bank = local row bit 0
    logic [1:0]  copy_read;
    logic [6:0]  copy_address;
    logic [1:0]  copy_data_valid;
    logic [1:0][63:0] copy_data;
    logic [1:0]  bank_clearing;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        lue_counter_bank u_bank (
            .clk              (clk),
            .rst              (lane_rst),
            .increment_valid  (count_valid && (count_row[0] == 1'(bank))),
            .increment_counter(count_row[8:1]),
            .copy_read        (copy_read[bank]),
            .copy_address     (copy_address),
            .copy_data_valid  (copy_data_valid[bank]),
            .copy_data        (copy_data[bank]),
            .clearing         (bank_clearing[bank])
        );
    end

    // batch inverter
    logic [M-1:0][30:0] inverter_a;
    logic [M-1:0][30:0] inverter_b;
    logic [M-1:0][30:0] mul_y;
    logic               total_valid;
    ext_t               total_value;
    logic [5:0]         total_batch;
    logic               inverse_valid;
    ext_t               inverse_value;
    logic [13:0]        inverse_info;
    logic               table_inverse_valid;
    logic [8:0]         table_inverse_row;
    ext_t               table_inverse_value;
    logic               query_sum_valid;
    ext_t               query_sum;

    lue_batch_inverter u_inverter (
        .clk                (clk),
        .rst                (lane_rst),
        .scan_en            (scan_en),
        .alpha_valid        (alpha_valid),
        .alpha_query        (alpha_query),
        .beat_valid         (beat_valid),
        .beat_index         (beat_index),
        .beat_batch         (beat_batch),
        .beat_block         (beat_block),
        .abort              (abort),
        .total_inverse_valid(total_inverse_valid),
        .data               (data),
        .mul_a              (inverter_a),
        .mul_b              (inverter_b),
        .mul_y              (mul_y),
        .total_valid        (total_valid),
        .total_value        (total_value),
        .total_batch        (total_batch),
        .inverse_valid      (inverse_valid),
        .inverse_value      (inverse_value),
        .inverse_info       (inverse_info),
        .table_inverse_valid(table_inverse_valid),
        .table_inverse_row  (table_inverse_row),
        .table_inverse_value(table_inverse_value),
        .query_sum_valid    (query_sum_valid),
        .query_sum          (query_sum)
    );

    // sumcheck unit
    logic               sumcheck_active;
    logic [M-1:0][30:0] sumcheck_a;
    logic [M-1:0][30:0] sumcheck_b;
    logic               round_valid;
    ext_t               round_g0;
    ext_t               round_g1;
    ext_t               round_g2;
    logic               final_valid;
    ext_t               final_m;
    ext_t               final_t;
    logic               sumcheck_busy;
    logic               sumcheck_clearing;

    lue_sumcheck u_sumcheck (
        .clk                (clk),
        .rst                (lane_rst),
        .start              (sumcheck_start),
        .table_log2         (sumcheck_log2),
        .challenge_valid    (challenge_valid),
        .challenge          (data[127:0]),
        .table_inverse_valid(table_inverse_valid),
        .table_inverse_row  (table_inverse_row),
        .table_inverse_value(table_inverse_value),
        .copy_read          (copy_read),
        .copy_address       (copy_address),
        .copy_data_valid    (copy_data_valid),
        .copy_data          (copy_data),
        .active             (sumcheck_active),
        .mul_a              (sumcheck_a),
        .mul_b              (sumcheck_b),
        .mul_y              (mul_y),
        .round_valid        (round_valid),
        .round_g0           (round_g0),
        .round_g1           (round_g1),
        .round_g2           (round_g2),
        .final_valid        (final_valid),
        .final_m            (final_m),
        .final_t            (final_t),
        .busy               (sumcheck_busy),
        .clearing           (sumcheck_clearing)
    );

    // multiplier pool
    lue_multiplier_pool u_pool (
        .clk            (clk),
        .sumcheck_active(sumcheck_active),
        .inverter_a     (inverter_a),
        .inverter_b     (inverter_b),
        .sumcheck_a     (sumcheck_a),
        .sumcheck_b     (sumcheck_b),
        .y              (mul_y)
    );

    // up bus
    lue_up_bus u_up_bus (
        .clk            (clk),
        .rst            (lane_rst),
        .total_valid    (total_valid),
        .total_value    (total_value),
        .total_batch    (total_batch),
        .inverse_valid  (inverse_valid),
        .inverse_value  (inverse_value),
        .inverse_info   (inverse_info),
        .query_sum_valid(query_sum_valid),
        .query_sum      (query_sum),
        .round_valid    (round_valid),
        .round_g0       (round_g0),
        .round_g1       (round_g1),
        .round_g2       (round_g2),
        .final_valid    (final_valid),
        .final_m        (final_m),
        .final_t        (final_t),
        .busy           (|bank_clearing || sumcheck_busy),
        .up_valid       (up_valid),
        .up_op          (up_op),
        .up_info        (up_info),
        .up_data        (up_data),
        .up_busy        (up_busy)
    );

endmodule
