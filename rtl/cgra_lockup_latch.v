// ==========================================================================
// cgra_lockup_latch.v : scan lockup latch, open while the clock is low
// ==========================================================================

module cgra_lockup_latch (
    input  wire clk,
    input  wire d,
    output wire q
);

    sky130_fd_sc_hd__dlxtn_1 u_latch (
        .D      (d),
        .GATE_N (clk),
        .Q      (q)
    );

endmodule
