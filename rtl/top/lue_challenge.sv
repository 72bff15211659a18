// Challenge port, registered at the east edge and once more on its way west.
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
    output ext_t         edge_copy,
    output logic         error
);

    logic taken_edge;
    ext_t captured;

    // A challenge is taken in the cycle it arrives, so waiting falls straight
    // from the pin and a second pulse in the next cycle counts as an error.
    always_ff @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
            taken_edge <= 1'b0;
            error <= 1'b0;
        end else begin
            waiting <= wait_start | (waiting & ~chal_valid);
            taken_edge <= chal_valid & waiting;
            error <= chal_valid & ~waiting;
        end
    end

    // follows the pin while waiting, so that the enable is a register
    always_ff @(posedge clk) begin
        if (waiting) begin
            captured <= chal_data;
        end
    end

    // The edge register and the down bus are about 420 um apart, so the
    // challenge takes a second stage there and is broadcast a cycle later.
    // The last rounds read the edge register, which holds the same value from
    // then on, so that they do not pull the second stage east.
    always_ff @(posedge clk) begin
        if (rst) begin
            taken <= 1'b0;
        end else begin
            taken <= taken_edge;
        end
    end

    always_ff @(posedge clk) begin
        if (taken_edge) begin
            challenge <= captured;
        end
    end

    assign edge_copy = captured;

endmodule
