// Challenge port, registered at the east edge.
module lue_challenge
    import lue_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         chal_valid,
    input  logic [127:0] chal_data,
    input  logic         wait_start,
    output logic         waiting,
    output logic         taken,
    output ext_t         challenge,
    output logic         error
);

    // A challenge is taken in the cycle it arrives, so waiting falls straight
    // from the pin and a second pulse in the next cycle counts as an error.
    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
            taken <= 1'b0;
            error <= 1'b0;
        end else begin
            waiting <= wait_start | (waiting & ~chal_valid);
            taken <= chal_valid & waiting;
            error <= chal_valid & ~waiting;
        end
    end

    // follows the pin while waiting, so that the enable is a register
    always_ff @(posedge clk) begin
        if (waiting) begin
            challenge <= chal_data;
        end
    end

endmodule
