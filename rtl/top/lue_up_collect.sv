// Entry registers of one lane's up bus, placed beside the lane.
module lue_up_collect (
    input  logic         clk,
    input  logic         rst,
    input  logic         up_valid,
    input  logic [2:0]   up_op,
    input  logic [15:0]  up_info,
    input  logic [255:0] up_data,
    input  logic         up_busy,
    output logic         valid,
    output logic [2:0]   op,
    output logic [15:0]  info,
    output logic [255:0] data,
    output logic         busy
);

    // busy stays high through the core reset, when the lane clears anyway
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            op <= '0;
            busy <= 1'b1;
        end else begin
            valid <= up_valid;
            op <= up_valid ? up_op : 3'd0;
            busy <= up_busy;
        end
    end

    always_ff @(posedge clk) begin
        info <= up_info;
        data <= up_data;
    end

endmodule
