// Clock gate around the kit's integrated clock gating cell.
module lue_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic rst,
    output logic gated_clk
);

    // The clock stays on during reset so that gated registers see the
    // synchronous reset.
    ICGx1_ASAP7_75t_L u_icg (
        .CLK (clk),
        .ENA (enable | rst),
        .SE  (scan_en),
        .GCLK(gated_clk)
    );

endmodule
