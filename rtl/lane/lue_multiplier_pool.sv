// Base multiplier pool of a lane, shared by the batch inverter and the sumcheck unit.
module lue_multiplier_pool
    import lue_pkg::*;
#(
    localparam int M = LANE_MULTIPLIERS
) (
    input  logic                clk,
    input  logic                sumcheck_active,
    input  logic [M-1:0][30:0]  inverter_a,
    input  logic [M-1:0][30:0]  inverter_b,
    input  logic [M-1:0][30:0]  sumcheck_a,
    input  logic [M-1:0][30:0]  sumcheck_b,
    output logic [M-1:0][30:0]  y
);

    for (genvar n = 0; n < M; n++) begin : g_multiplier
        lue_m31_mul #(
            .STAGES(MUL_STAGES)
        ) u_mul (
            .clk(clk),
            .a  (sumcheck_active ? sumcheck_a[n] : inverter_a[n]),
            .b  (sumcheck_active ? sumcheck_b[n] : inverter_b[n]),
            .y  (y[n])
        );
    end

endmodule
