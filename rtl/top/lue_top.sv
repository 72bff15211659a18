// Top of the LogUp engine. The ingress deals commands and data beats to the
// eight lanes over one broadcast down bus. The lanes' up buses feed two chains
// that run east along the spine, one carrying inverse beats to the egress and
// one carrying batch totals to the inverter, round and query sums and FINAL
// pairs. A register ring on its own clock reads status and errors through two
// handshakes.
module lue_top
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         clk_ring,
    input  logic         rst_n,
    input  logic         rst_ring_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [55:0]  scan_in,
    output logic [55:0]  scan_out,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_cmd,
    input  logic [255:0] in_data,

    output logic         out_valid,
    output logic [3:0]   out_kind,
    output logic [31:0]  out_tag,
    output logic [255:0] out_data,
    input  logic         chal_valid,
    input  logic [127:0] chal_data,

    input  logic         ring_in_valid,
    input  logic         ring_in_write,
    input  logic         ring_in_done,
    input  logic [3:0]   ring_in_hop,
    input  logic [7:0]   ring_in_addr,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_write,
    output logic         ring_out_done,
    output logic [3:0]   ring_out_hop,
    output logic [7:0]   ring_out_addr,
    output logic [31:0]  ring_out_data
);

    // Cycle of a TOTAL_INV at the lane's port after its batch's first beat.
    // The inverse is ready from T0 + 541, and the lane starts its backward
    // pass on the same frame boundary for arrivals from T0 + 545 to T0 + 551,
    // so the last of them keeps 9 cycles of slack. The bus cycle before it
    // lies 45 to 48 cycles past a slot phase, where no beat is at its deadline.
    localparam int TOTAL_INV_OFFSET = 551;

    logic rst;
    logic lane_rst_q;
    logic lane_rst;
    logic ring_rst;

    // down bus, one registered copy per lane column
    logic         dn_valid [4];
    logic [2:0]   dn_op [4];
    logic [7:0]   dn_sel [4];
    logic [15:0]  dn_info [4];
    logic [255:0] dn_data [4];

    // lane up buses
    logic         up_valid [8];
    logic [2:0]   up_op [8];
    logic [15:0]  up_info [8];
    logic [255:0] up_data [8];
    logic         up_busy [8];

    // up buses on entry to the top
    logic         lane_valid [8];
    logic [2:0]   lane_op [8];
    logic [15:0]  lane_info [8];
    logic [255:0] lane_data [8];
    logic         lane_busy [8];
    logic         lanes_busy;
    logic [7:0]   batch_done;

    // ingress
    logic         beat_valid;
    logic         beat_critical;
    logic [2:0]   beat_lane;
    logic [15:0]  beat_info;
    logic [255:0] beat_data;
    logic         count_valid;
    logic [7:0]   count_sel;
    logic [255:0] count_data;
    logic         ingress_message_valid;
    logic [2:0]   ingress_message_op;
    logic [7:0]   ingress_message_sel;
    logic [15:0]  ingress_message_info;
    logic [127:0] ingress_message_data;
    logic [8:0]   slot_count;
    logic [4:0]   ingress_errors;
    logic         busy;
    logic [2:0]   operation;
    logic         clearing;
    logic [31:0]  queries;
    logic [31:0]  batches;

    // messages on the down bus
    logic         message_valid;
    logic [2:0]   message_op;
    logic [7:0]   message_sel;
    logic [15:0]  message_info;
    logic [127:0] message_data;
    logic         message_taken;

    // totals
    logic         inverter_valid;
    logic [2:0]   inverter_lane;
    ext_t         inverter_total;
    logic         inverse_valid;
    logic [2:0]   inverse_lane;
    ext_t         inverse;
    logic         total_valid;
    logic [2:0]   total_lane;
    ext_t         total_data;

    // query sum
    logic         query_clear;
    logic         query_clear_q;
    logic         query_start;
    logic         query_valid;
    ext_t         query_sum;

    // sumcheck
    logic         sum_start;
    logic [3:0]   sum_k;
    logic         sum_start_q;
    logic [3:0]   sum_k_q;
    logic         sum_done;
    logic         sum_message_valid;
    logic [2:0]   sum_message_op;
    logic [15:0]  sum_message_info;
    logic [127:0] sum_message_data;
    logic         parts_clear;
    logic         parts_clear_q;
    logic         parts_low_valid;
    logic         parts_valid;
    ext_t         parts_g0;
    ext_t         parts_g1;
    ext_t         parts_g2;
    logic         finals_ready;
    ext_t         finals_m [8];
    ext_t         finals_t [8];
    logic         top_load;
    logic         top_round_valid;
    ext_t         top_round_g0;
    ext_t         top_round_g1;
    ext_t         top_round_g2;
    logic         top_challenge_valid;
    logic         top_final_valid;
    ext_t         top_final_m;
    ext_t         top_final_t;
    logic         top_busy;
    logic         wait_start;
    logic         waiting;
    logic         challenge_taken;
    ext_t         challenge;
    ext_t         challenge_edge;
    logic         challenge_error;

    // egress beats other than inverses
    logic         ingress_side_valid;
    logic [3:0]   ingress_side_kind;
    logic [31:0]  ingress_side_tag;
    logic [255:0] ingress_side_data;
    logic         sum_side_valid;
    logic [3:0]   sum_side_kind;
    logic [31:0]  sum_side_tag;
    logic [255:0] sum_side_data;

    // register ring
    logic [5:0]   ring_status;
    logic [4:0]   ring_errors;
    logic [31:0]  ring_queries;
    logic [31:0]  ring_batches;
    logic         clear_valid;
    logic [4:0]   clear_mask;

    // core reset
    lue_reset_sync u_core_reset (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .rst      (rst)
    );

    // lane reset register
    always_ff @(posedge clk) begin
        lane_rst_q <= rst;
    end

    lue_test_mux u_lane_rst_bypass (
        .test_mode (test_mode),
        .functional(lane_rst_q),
        .test      (rst),
        .y         (lane_rst)
    );

    // lanes
    lue_lane u_lane_0 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[5:0]),
        .scan_out  (scan_out[5:0]),
        .dn_lane_id(3'd0),
        .dn_valid  (dn_valid[0]),
        .dn_op     (dn_op[0]),
        .dn_sel    (dn_sel[0]),
        .dn_info   (dn_info[0]),
        .dn_data   (dn_data[0]),
        .up_valid  (up_valid[0]),
        .up_op     (up_op[0]),
        .up_info   (up_info[0]),
        .up_data   (up_data[0]),
        .up_busy   (up_busy[0])
    );

    lue_lane u_lane_1 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:6]),
        .scan_out  (scan_out[11:6]),
        .dn_lane_id(3'd1),
        .dn_valid  (dn_valid[0]),
        .dn_op     (dn_op[0]),
        .dn_sel    (dn_sel[0]),
        .dn_info   (dn_info[0]),
        .dn_data   (dn_data[0]),
        .up_valid  (up_valid[1]),
        .up_op     (up_op[1]),
        .up_info   (up_info[1]),
        .up_data   (up_data[1]),
        .up_busy   (up_busy[1])
    );

    lue_lane u_lane_2 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[17:12]),
        .scan_out  (scan_out[17:12]),
        .dn_lane_id(3'd2),
        .dn_valid  (dn_valid[1]),
        .dn_op     (dn_op[1]),
        .dn_sel    (dn_sel[1]),
        .dn_info   (dn_info[1]),
        .dn_data   (dn_data[1]),
        .up_valid  (up_valid[2]),
        .up_op     (up_op[2]),
        .up_info   (up_info[2]),
        .up_data   (up_data[2]),
        .up_busy   (up_busy[2])
    );

    lue_lane u_lane_3 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:18]),
        .scan_out  (scan_out[23:18]),
        .dn_lane_id(3'd3),
        .dn_valid  (dn_valid[1]),
        .dn_op     (dn_op[1]),
        .dn_sel    (dn_sel[1]),
        .dn_info   (dn_info[1]),
        .dn_data   (dn_data[1]),
        .up_valid  (up_valid[3]),
        .up_op     (up_op[3]),
        .up_info   (up_info[3]),
        .up_data   (up_data[3]),
        .up_busy   (up_busy[3])
    );

    lue_lane u_lane_4 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[29:24]),
        .scan_out  (scan_out[29:24]),
        .dn_lane_id(3'd4),
        .dn_valid  (dn_valid[2]),
        .dn_op     (dn_op[2]),
        .dn_sel    (dn_sel[2]),
        .dn_info   (dn_info[2]),
        .dn_data   (dn_data[2]),
        .up_valid  (up_valid[4]),
        .up_op     (up_op[4]),
        .up_info   (up_info[4]),
        .up_data   (up_data[4]),
        .up_busy   (up_busy[4])
    );

    lue_lane u_lane_5 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[35:30]),
        .scan_out  (scan_out[35:30]),
        .dn_lane_id(3'd5),
        .dn_valid  (dn_valid[2]),
        .dn_op     (dn_op[2]),
        .dn_sel    (dn_sel[2]),
        .dn_info   (dn_info[2]),
        .dn_data   (dn_data[2]),
        .up_valid  (up_valid[5]),
        .up_op     (up_op[5]),
        .up_info   (up_info[5]),
        .up_data   (up_data[5]),
        .up_busy   (up_busy[5])
    );

    lue_lane u_lane_6 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[41:36]),
        .scan_out  (scan_out[41:36]),
        .dn_lane_id(3'd6),
        .dn_valid  (dn_valid[3]),
        .dn_op     (dn_op[3]),
        .dn_sel    (dn_sel[3]),
        .dn_info   (dn_info[3]),
        .dn_data   (dn_data[3]),
        .up_valid  (up_valid[6]),
        .up_op     (up_op[6]),
        .up_info   (up_info[6]),
        .up_data   (up_data[6]),
        .up_busy   (up_busy[6])
    );

    lue_lane u_lane_7 (
        .clk       (clk),
        .rst       (lane_rst),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[47:42]),
        .scan_out  (scan_out[47:42]),
        .dn_lane_id(3'd7),
        .dn_valid  (dn_valid[3]),
        .dn_op     (dn_op[3]),
        .dn_sel    (dn_sel[3]),
        .dn_info   (dn_info[3]),
        .dn_data   (dn_data[3]),
        .up_valid  (up_valid[7]),
        .up_op     (up_op[7]),
        .up_info   (up_info[7]),
        .up_data   (up_data[7]),
        .up_busy   (up_busy[7])
    );

    // the top's own chains are stitched by the flow
    assign scan_out[55:48] = '0;

    // up buses
    for (genvar lane = 0; lane < 8; lane++) begin : g_collect
        lue_up_collect u_collect (
            .clk     (clk),
            .rst     (rst),
            .up_valid(up_valid[lane]),
            .up_op   (up_op[lane]),
            .up_info (up_info[lane]),
            .up_data (up_data[lane]),
            .up_busy (up_busy[lane]),
            .valid   (lane_valid[lane]),
            .op      (lane_op[lane]),
            .info    (lane_info[lane]),
            .data    (lane_data[lane]),
            .busy    (lane_busy[lane])
        );

        // a table batch ends with its inverse of value 0, a query batch with
        // the lane's query sum one frame later
        assign batch_done[lane] = ((lane_op[lane] == UP_INVERSE) & (lane_info[lane][5:0] == 6'd0) & ~lane_info[lane][12])
                                | (lane_op[lane] == UP_QUERY_SUM);
    end

    always_comb begin
        lanes_busy = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
            lanes_busy = lanes_busy | lane_busy[lane];
        end
    end

    // ingress and operations
    lue_ingress u_ingress (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_cmd       (in_cmd),
        .in_data      (in_data),
        .lanes_busy   (lanes_busy),
        .beat_valid   (beat_valid),
        .beat_critical(beat_critical),
        .beat_lane    (beat_lane),
        .beat_info    (beat_info),
        .beat_data    (beat_data),
        .count_valid  (count_valid),
        .count_sel    (count_sel),
        .count_data   (count_data),
        .message_valid(ingress_message_valid),
        .message_op   (ingress_message_op),
        .message_sel  (ingress_message_sel),
        .message_info (ingress_message_info),
        .message_data (ingress_message_data),
        .message_taken(message_taken & ingress_message_valid),
        .batch_done   (batch_done),
        .query_clear  (query_clear),
        .query_start  (query_start),
        .query_valid  (query_valid),
        .query_sum    (query_sum),
        .side_valid   (ingress_side_valid),
        .side_kind    (ingress_side_kind),
        .side_tag     (ingress_side_tag),
        .side_data    (ingress_side_data),
        .sum_start    (sum_start),
        .sum_k        (sum_k),
        .sum_done     (sum_done),
        .slot_count   (slot_count),
        .error_set    (ingress_errors),
        .busy         (busy),
        .operation    (operation),
        .clearing     (clearing),
        .queries      (queries),
        .batches      (batches)
    );

    // the operations never have messages pending at once
    assign message_valid = ingress_message_valid | sum_message_valid;
    assign message_op = ingress_message_valid ? ingress_message_op : sum_message_op;
    assign message_sel = ingress_message_valid ? ingress_message_sel : 8'hff;
    assign message_info = ingress_message_valid ? ingress_message_info : sum_message_info;
    assign message_data = ingress_message_valid ? ingress_message_data : sum_message_data;

    // down bus
    lue_down_bus u_down_bus (
        .clk          (clk),
        .rst          (rst),
        .total_valid  (total_valid),
        .total_lane   (total_lane),
        .total_data   (total_data),
        .beat_valid   (beat_valid),
        .beat_critical(beat_critical),
        .beat_lane    (beat_lane),
        .beat_info    (beat_info),
        .beat_data    (beat_data),
        .count_valid  (count_valid),
        .count_sel    (count_sel),
        .count_data   (count_data),
        .message_valid(message_valid),
        .message_op   (message_op),
        .message_sel  (message_sel),
        .message_info (message_info),
        .message_data (message_data),
        .message_taken(message_taken),
        .dn_valid     (dn_valid),
        .dn_op        (dn_op),
        .dn_sel       (dn_sel),
        .dn_info      (dn_info),
        .dn_data      (dn_data)
    );

    // inverses of the batch totals
    lue_total_path #(.OFFSET(TOTAL_INV_OFFSET)) u_total_path (
        .clk           (clk),
        .rst           (rst),
        .inverse_valid (inverse_valid),
        .inverse_lane  (inverse_lane),
        .inverse       (inverse),
        .slot_count    (slot_count),
        .total_valid   (total_valid),
        .total_lane    (total_lane),
        .total_data    (total_data)
    );

    lue_total_inverter u_total_inverter (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (inverter_valid),
        .in_lane    (inverter_lane),
        .in_total   (inverter_total),
        .out_valid  (inverse_valid),
        .out_lane   (inverse_lane),
        .out_inverse(inverse)
    );

    // sumcheck, started a cycle after the decode so that in_valid stays off
    // the sequencer, which sits near the east end of the up chain
    always_ff @(posedge clk) begin
        if (rst) begin
            sum_start_q <= 1'b0;
        end else begin
            sum_start_q <= sum_start;
        end
    end

    always_ff @(posedge clk) begin
        sum_k_q <= sum_k;
    end

    lue_sumcheck_ctl u_sumcheck_ctl (
        .clk                (clk),
        .rst                (rst),
        .start              (sum_start_q),
        .k                  (sum_k_q),
        .done               (sum_done),
        .message_valid      (sum_message_valid),
        .message_op         (sum_message_op),
        .message_info       (sum_message_info),
        .message_data       (sum_message_data),
        .message_taken      (message_taken & ~ingress_message_valid),
        .parts_clear        (parts_clear),
        .parts_low_valid    (parts_low_valid),
        .parts_valid        (parts_valid),
        .parts_g0           (parts_g0),
        .parts_g1           (parts_g1),
        .parts_g2           (parts_g2),
        .finals_ready       (finals_ready),
        .top_load           (top_load),
        .top_round_valid    (top_round_valid),
        .top_round_g0       (top_round_g0),
        .top_round_g1       (top_round_g1),
        .top_round_g2       (top_round_g2),
        .top_challenge_valid(top_challenge_valid),
        .top_final_valid    (top_final_valid),
        .top_final_m        (top_final_m),
        .top_final_t        (top_final_t),
        .wait_start         (wait_start),
        .challenge_taken    (challenge_taken),
        .challenge          (challenge),
        .side_valid         (sum_side_valid),
        .side_kind          (sum_side_kind),
        .side_tag           (sum_side_tag),
        .side_data          (sum_side_data)
    );

    // The clears come from the ingress decode, which in_valid reaches late, so
    // the sums take them a cycle later, long before any part arrives.
    always_ff @(posedge clk) begin
        if (rst) begin
            query_clear_q <= 1'b0;
            parts_clear_q <= 1'b0;
        end else begin
            query_clear_q <= query_clear;
            parts_clear_q <= parts_clear;
        end
    end

    lue_round_sum u_round_sum (
        .clk          (clk),
        .rst          (rst),
        .lane_valid   (lane_valid),
        .lane_op      (lane_op),
        .lane_data    (lane_data),
        .clear        (parts_clear_q),
        .sum_low_valid(parts_low_valid),
        .sum_valid    (parts_valid),
        .sum_g0       (parts_g0),
        .sum_g1       (parts_g1),
        .sum_g2       (parts_g2),
        .final_ready  (finals_ready),
        .final_m      (finals_m),
        .final_t      (finals_t),
        .query_clear  (query_clear_q),
        .query_start  (query_start),
        .query_valid  (query_valid),
        .query_sum    (query_sum),
        .total_valid  (inverter_valid),
        .total_lane   (inverter_lane),
        .total        (inverter_total)
    );

    lue_final_rounds u_final_rounds (
        .clk            (clk),
        .rst            (rst),
        .load           (top_load),
        .lane_m         (finals_m),
        .lane_t         (finals_t),
        .round_valid    (top_round_valid),
        .round_g0       (top_round_g0),
        .round_g1       (top_round_g1),
        .round_g2       (top_round_g2),
        .challenge_valid(top_challenge_valid),
        .challenge      (challenge_edge),
        .final_valid    (top_final_valid),
        .final_m        (top_final_m),
        .final_t        (top_final_t),
        .busy           (top_busy)
    );

    lue_challenge u_challenge (
        .clk       (clk),
        .rst       (rst),
        .chal_valid(chal_valid),
        .chal_data (chal_data),
        .wait_start(wait_start),
        .waiting   (waiting),
        .taken     (challenge_taken),
        .challenge (challenge),
        .edge_copy (challenge_edge),
        .error     (challenge_error)
    );

    // egress
    lue_egress u_egress (
        .clk       (clk),
        .rst       (rst),
        .lane_valid(lane_valid),
        .lane_op   (lane_op),
        .lane_info (lane_info),
        .lane_data (lane_data),
        .side_valid(ingress_side_valid | sum_side_valid),
        .side_kind (ingress_side_valid ? ingress_side_kind : sum_side_kind),
        .side_tag  (ingress_side_valid ? ingress_side_tag : sum_side_tag),
        .side_data (ingress_side_valid ? ingress_side_data : sum_side_data),
        .out_valid (out_valid),
        .out_kind  (out_kind),
        .out_tag   (out_tag),
        .out_data  (out_data)
    );

    // register ring
    lue_ring_crossing u_ring_crossing (
        .clk         (clk),
        .rst         (rst),
        .status      ({waiting, clearing, operation, busy}),
        .error_set   (ingress_errors | (5'(challenge_error) << ERR_CHALLENGE)),
        .queries     (queries),
        .batches     (batches),
        .errors      (),
        .clk_ring    (clk_ring),
        .rst_ring    (ring_rst),
        .clear_valid (clear_valid),
        .clear_mask  (clear_mask),
        .ring_status (ring_status),
        .ring_errors (ring_errors),
        .ring_queries(ring_queries),
        .ring_batches(ring_batches)
    );

    lue_ring_node u_ring_node (
        .clk_ring      (clk_ring),
        .rst_ring_n    (rst_ring_n),
        .test_mode     (test_mode),
        .rst_ring      (ring_rst),
        .ring_in_valid (ring_in_valid),
        .ring_in_write (ring_in_write),
        .ring_in_done  (ring_in_done),
        .ring_in_hop   (ring_in_hop),
        .ring_in_addr  (ring_in_addr),
        .ring_in_data  (ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_write(ring_out_write),
        .ring_out_done (ring_out_done),
        .ring_out_hop  (ring_out_hop),
        .ring_out_addr (ring_out_addr),
        .ring_out_data (ring_out_data),
        .status        (ring_status),
        .errors        (ring_errors),
        .queries       (ring_queries),
        .batches       (ring_batches),
        .clear_valid   (clear_valid),
        .clear_mask    (clear_mask)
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

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ~(ingress_message_valid & sum_message_valid));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ~(ingress_side_valid & sum_side_valid));

    // The challenge's second register is written at least a cycle before the
    // down bus takes it as message data. The constraints give its path to the
    // down bus registers two cycles on this, because it crosses the spine twice.
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        (message_taken & ~ingress_message_valid) |-> $stable(challenge));

endmodule
