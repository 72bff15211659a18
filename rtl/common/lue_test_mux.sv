// Test-mode select built from kit cells, which synthesis and repair leave as
// they are. Left to synthesis, the select came out as an OA222 with the
// consensus term (test | functional), so the bypassed input still reached
// the registers structurally while test_mode was low.
module lue_test_mux (
    input  logic test_mode,
    input  logic functional,
    input  logic test,
    output logic y
);

    logic test_mode_n;

    INVx1_ASAP7_75t_R u_select_n (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1(test_mode),
        .A2(test),
        .B1(test_mode_n),
        .B2(functional),
        .Y (y)
    );

endmodule
