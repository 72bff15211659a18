// Reset synchronizer with a test bypass.
module lue_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic rst_n_sync;

    lue_sync #(.WIDTH(1)) u_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (rst_n_sync)
    );

    // scan capture drives the reset straight from the pin
    assign rst = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
