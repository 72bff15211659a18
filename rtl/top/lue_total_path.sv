// Inverses of the batch totals back to the down bus. The totals reach the
// inverter on the up chain, and an inverse is held until its lane's fixed
// slot phase and then goes out as TOTAL_INV.
module lue_total_path
    import lue_pkg::*;
#(
    parameter int OFFSET = 551
) (
    input  logic         clk,
    input  logic         rst,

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

    logic       hold_valid;
    logic [8:0] hold_phase;
    logic       issue;
    logic [5:0] hold_age;

    // bus cycle of lane L's TOTAL_INV, one before it is at the lane's port
    function automatic logic [8:0] phase_of(logic [2:0] lane);
        return 9'((SPACING * int'(lane) + int'(lane) / 2 + OFFSET - 1) % PERIOD);
    endfunction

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

    // The checks below are judged only once the reset has been seen, because
    // a random start state holds any value until the reset has acted. The
    // flag feeds nothing but the assertions.
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            checks_armed <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) inverse_valid |-> ~hold_valid);
    // an inverse that missed its phase would wait a whole period
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) hold_age < 6'(SPACING - 1));

endmodule
