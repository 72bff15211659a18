// Down bus arbiter and its registers. One transfer goes out a cycle, by fixed
// priority: TOTAL_INV, batch beats, COUNT deals, then the one pending message
// (ALPHA, ABORT, SUMCHECK or CHALLENGE). Each lane column has its own copy of
// the bus registers beside it, so every lane sees a transfer in the same cycle.
module lue_down_bus
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,

    input  logic         total_valid,
    input  logic [2:0]   total_lane,
    input  ext_t         total_data,

    input  logic         beat_valid,
    input  logic         beat_critical,
    input  logic [2:0]   beat_lane,
    input  logic [15:0]  beat_info,
    input  logic [255:0] beat_data,

    input  logic         count_valid,
    input  logic [7:0]   count_sel,
    input  logic [255:0] count_data,

    input  logic         message_valid,
    input  logic [2:0]   message_op,
    input  logic [7:0]   message_sel,
    input  logic [15:0]  message_info,
    input  logic [127:0] message_data,
    output logic         message_taken,

    output logic         dn_valid [4],
    output logic [2:0]   dn_op [4],
    output logic [7:0]   dn_sel [4],
    output logic [15:0]  dn_info [4],
    output logic [255:0] dn_data [4]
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

    logic         skid_valid;
    logic         skid_critical;
    logic [2:0]   skid_lane;
    logic [15:0]  skid_info;
    logic [255:0] skid_data;

    logic         send_beat;
    logic [2:0]   send_lane;
    logic [15:0]  send_info;
    logic [255:0] send_data;

    logic         deal_valid;
    logic [7:0]   deal_sel;
    logic [255:0] deal_data;

    logic         bus_valid;
    logic [2:0]   bus_op;
    logic [7:0]   bus_sel;
    logic [15:0]  bus_info;
    logic [255:0] bus_data;

    // A TOTAL_INV moves the beat it meets into the skid, and the beats behind
    // it follow one cycle late until the ingress pauses. The top places the
    // TOTAL_INV phases so that no beat held back this way is at its deadline.
    assign send_beat = skid_valid | beat_valid;
    assign send_lane = skid_valid ? skid_lane : beat_lane;
    assign send_info = skid_valid ? skid_info : beat_info;
    assign send_data = skid_valid ? skid_data : beat_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
            skid_critical <= 1'b0;
        end else if (total_valid | skid_valid) begin
            skid_valid <= beat_valid;
            skid_critical <= beat_critical;
        end
    end

    always_ff @(posedge clk) begin
        if ((total_valid | skid_valid) & beat_valid) begin
            skid_lane <= beat_lane;
            skid_info <= beat_info;
            skid_data <= beat_data;
        end
    end

    // COUNT deals take one register more, so that only a short mux lies
    // before the wires to the far columns
    always_ff @(posedge clk) begin
        if (rst) begin
            deal_valid <= 1'b0;
        end else begin
            deal_valid <= count_valid;
        end
    end

    always_ff @(posedge clk) begin
        deal_sel <= count_sel;
        deal_data <= count_data;
    end

    // arbitration
    always_comb begin
        message_taken = 1'b0;
        bus_valid = 1'b1;
        bus_op = DN_NOP;
        bus_sel = '0;
        bus_info = '0;
        bus_data = {128'd0, message_data};
        if (total_valid) begin
            bus_op = DN_TOTAL_INV;
            bus_sel = 8'd1 << total_lane;
            bus_data = {128'd0, total_data};
        end else if (send_beat) begin
            bus_op = DN_BEAT;
            bus_sel = 8'd1 << send_lane;
            bus_info = send_info;
            bus_data = send_data;
        end else if (deal_valid) begin
            bus_op = DN_COUNT;
            bus_sel = deal_sel;
            bus_data = deal_data;
        end else if (message_valid) begin
            message_taken = 1'b1;
            bus_op = message_op;
            bus_sel = message_sel;
            bus_info = message_info;
        end else begin
            bus_valid = 1'b0;
        end
    end

    // one register copy per lane column
    for (genvar column = 0; column < 4; column++) begin : g_column
        always_ff @(posedge clk) begin
            if (rst) begin
                dn_valid[column] <= 1'b0;
                dn_op[column] <= DN_NOP;
                dn_sel[column] <= '0;
            end else begin
                dn_valid[column] <= bus_valid;
                dn_op[column] <= bus_op;
                dn_sel[column] <= bus_sel;
            end
        end

        always_ff @(posedge clk) begin
            dn_info[column] <= bus_info;
            dn_data[column] <= bus_data;
        end
    end

    // a beat at its deadline or a batch's first beat is never held back
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) total_valid |-> ~skid_valid);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (total_valid & beat_valid) |-> ~beat_critical);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) skid_valid |-> ~(skid_critical | (beat_valid & beat_critical)));
    // COUNT deals and batch beats belong to different operations
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) ~(deal_valid & (beat_valid | skid_valid | total_valid)));

endmodule
