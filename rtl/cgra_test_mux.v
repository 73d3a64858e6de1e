// ==========================================================================
// cgra_test_mux.v : test-mode bypass mux cell for a reset
// ==========================================================================

module cgra_test_mux (
    input  wire test_mode,
    input  wire functional,
    input  wire bypass,
    output wire out
);

    // A kit cell, so that synthesis builds no consensus term from the bypass
    // and case analysis of test_mode cuts it in functional mode.
    sky130_fd_sc_hd__mux2_1 u_cell (
        .A0 (functional),
        .A1 (bypass),
        .S  (test_mode),
        .X  (out)
    );

endmodule
