// ==========================================================================
// cgra_sram.v : 512 x 32 single-port SRAM wrapper
// ==========================================================================

module cgra_sram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        csb,
    input  wire        web,
    input  wire [3:0]  wmask,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    wire sram_clk;

    // The macro takes an edge only in a cycle that it samples an access.
    // csb leaves a flop at the previous edge, so the gate's latch has it
    // by the falling edge. Between accesses dout holds its last read.
    cgra_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~csb),
        .test_enable (test_mode),
        .gated_clk   (sram_clk)
    );

    // read port 1 unused
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (sram_clk),
        .csb0   (csb),
        .web0   (web),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
