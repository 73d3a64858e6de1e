// ==========================================================================
// cgra_scan_stage.v : scan chain stage flop on the core clock
// ==========================================================================

module cgra_scan_stage (
    input  wire clk,
    input  wire d,
    output wire q
);

    // A kit flop by name rather than an inferred register, so that scan
    // insertion finds it by its instance name and never swaps it into a
    // chain of the top's own flops.
    sky130_fd_sc_hd__dfxtp_1 u_flop (
        .CLK (clk),
        .D   (d),
        .Q   (q)
    );

endmodule
