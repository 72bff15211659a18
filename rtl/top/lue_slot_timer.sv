// Slot counter and beat deadlines of the batch inversion. The counter starts
// at 0 in the cycle in which in_ready first rises and runs through one slot
// period, lane L's slot being the count 8F L + floor(L / 2). Inside a batch a
// down-counter holds the cycles left to the next beat's deadline T0 + 8F j.
module lue_slot_timer
    import lue_pkg::*;
(
    input  logic       clk,
    input  logic       rst,
    input  logic       ready,
    input  logic [2:0] lane,
    input  logic [2:0] next_lane,
    output logic [8:0] slot_count,
    output logic       slot_open_next,
    output logic       next_slot_open_next,
    input  logic       batch_start,
    input  logic       beat_taken,
    input  logic       batch_checked,
    output logic       at_deadline,
    output logic       underrun
);

    localparam int unsigned PERIOD = SLOT_PERIOD;
    localparam int unsigned SPACING = SLOT_SPACING;

    logic       running;
    logic [8:0] count_next;
    logic [8:0] remaining;

    function automatic logic [8:0] slot_of(logic [2:0] which);
        return 9'(SPACING * int'(which) + int'(which) / 2);
    endfunction

    // slot counter
    assign count_next = (running | ready) ? ((slot_count == 9'(PERIOD - 1)) ? 9'd0 : slot_count + 9'd1) : 9'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            slot_count <= '0;
        end else begin
            running <= running | ready;
            slot_count <= count_next;
        end
    end

    assign slot_open_next = count_next == slot_of(lane);
    assign next_slot_open_next = count_next == slot_of(next_lane);

    // deadline of the next beat
    always_ff @(posedge clk) begin
        if (rst) begin
            remaining <= '0;
        end else if (batch_start) begin
            remaining <= 9'(SPACING - 1);
        end else if (beat_taken) begin
            remaining <= remaining + 9'(SPACING - 1);
        end else if (remaining != '0) begin
            remaining <= remaining - 9'd1;
        end
    end

    assign at_deadline = remaining == '0;
    assign underrun = batch_checked & at_deadline & ~beat_taken;

endmodule
