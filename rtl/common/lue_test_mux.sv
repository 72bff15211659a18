// Test-mode select, kept as a module of its own in synthesis so that the
// functional input alone reaches the output while test_mode is low.
module lue_test_mux (
    input  logic test_mode,
    input  logic functional,
    input  logic test,
    output logic y
);

    assign y = test_mode ? test : functional;

endmodule
