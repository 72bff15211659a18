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

    // Scan capture drives the reset straight from the pin. The select is a
    // module of its own in synthesis, so that the pin reaches no register
    // while test_mode is low.
    lue_test_mux u_bypass (
        .test_mode (test_mode),
        .functional(~rst_n_sync),
        .test      (~rst_n),
        .y         (rst)
    );

endmodule
