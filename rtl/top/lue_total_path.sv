// Batch totals to the inverter and their inverses back to the down bus. The
// totals travel east through one register a lane column to the inverter. The
// lanes' slots are a spacing apart, so a column's own total never meets one
// from the west, and column 0's total comes three cycles later than column
// 3's, well inside the slack before TOTAL_INV. An inverse is held until its
// lane's fixed slot phase and then goes out as TOTAL_INV.
module lue_total_path
    import lue_pkg::*;
#(
    parameter int OFFSET = 551
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         lane_valid [8],
    input  logic [2:0]   lane_op [8],
    input  logic [255:0] lane_data [8],

    output logic         inverter_valid,
    output logic [2:0]   inverter_lane,
    output ext_t         inverter_total,
    input  logic         inverse_valid,
    input  logic [2:0]   inverse_lane,
    input  ext_t         inverse,

    input  logic [8:0]   slot_count,
    output logic         total_valid,
    output logic [2:0]   total_lane,
    output ext_t         total_data
);

    localparam int unsigned PERIOD = SLOT_PERIOD;
    localparam int unsigned SPACING = SLOT_SPACING;

    logic [7:0] total_seen;
    logic       chain_valid [4];
    logic [2:0] chain_lane [4];
    ext_t       chain_total [4];
    logic       hold_valid;
    logic [8:0] hold_phase;
    logic       issue;
    logic [5:0] hold_age;

    // bus cycle of lane L's TOTAL_INV, one before it is at the lane's port
    function automatic logic [8:0] phase_of(logic [2:0] lane);
        return 9'((SPACING * int'(lane) + int'(lane) / 2 + OFFSET - 1) % PERIOD);
    endfunction

    // totals chain, the last stage feeds the inverter
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            total_seen[lane] = lane_valid[lane] & (lane_op[lane] == UP_TOTAL);
        end
    end

    for (genvar column = 0; column < 4; column++) begin : g_chain
        logic west_valid;
        logic [2:0] west_lane;
        ext_t west_total;
        logic odd;

        if (column == 0) begin : g_first
            assign west_valid = 1'b0;
            assign west_lane = '0;
            assign west_total = '0;
        end else begin : g_next
            assign west_valid = chain_valid[column - 1];
            assign west_lane = chain_lane[column - 1];
            assign west_total = chain_total[column - 1];
        end

        assign odd = total_seen[2 * column + 1];

        always_ff @(posedge clk) begin
            if (rst) begin
                chain_valid[column] <= 1'b0;
            end else begin
                chain_valid[column] <= west_valid | total_seen[2 * column] | odd;
            end
        end

        always_ff @(posedge clk) begin
            if (west_valid) begin
                chain_lane[column] <= west_lane;
                chain_total[column] <= west_total;
            end else begin
                chain_lane[column] <= 3'(2 * column) + 3'(odd);
                chain_total[column] <= odd ? lane_data[2 * column + 1][127:0] : lane_data[2 * column][127:0];
            end
        end

        assert property (@(posedge clk) disable iff (rst !== 1'b0)
            $onehot0({west_valid, total_seen[2 * column], odd}));
    end

    assign inverter_valid = chain_valid[3];
    assign inverter_lane = chain_lane[3];
    assign inverter_total = chain_total[3];

    // inverses wait for their phase
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            issue <= 1'b0;
        end else begin
            if (inverse_valid) begin
                hold_valid <= 1'b1;
            end else if (issue) begin
                hold_valid <= 1'b0;
            end
            issue <= (hold_valid & ~issue) & (slot_count == ((hold_phase == '0) ? 9'(PERIOD - 1) : hold_phase - 9'd1));
        end
    end

    always_ff @(posedge clk) begin
        if (inverse_valid) begin
            total_lane <= inverse_lane;
            total_data <= inverse;
            hold_phase <= phase_of(inverse_lane);
        end
    end

    assign total_valid = issue;

    always_ff @(posedge clk) begin
        if (rst | ~hold_valid) begin
            hold_age <= '0;
        end else begin
            hold_age <= hold_age + 6'd1;
        end
    end

    // totals of different lanes never arrive together
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(total_seen));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) inverse_valid |-> ~hold_valid);
    // an inverse that missed its phase would wait a whole period
    assert property (@(posedge clk) disable iff (rst !== 1'b0) hold_age < 6'(SPACING - 1));

endmodule
