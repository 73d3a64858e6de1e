// ==========================================================================
// scan_cluster_tb.sv : scan shift bench of the cluster netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_cluster_tb;

    wire       clk;
    wire       ring_clk;
    wire [5:0] scan_in;
    wire [5:0] scan_out;

    // Chains 0 to 4 shift on clk and chain 5 on ring_clk.
    scan_shifter #(
        .CHAINS      (6),
        .RING_CHAINS (6'b100000)
    ) u_shifter (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode with every reset released; the functional inputs are
    // left open, since every flop takes its scan input.
    cgra_cluster dut (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (1'b1),
        .ring_rst_n      (1'b1),
        .core_rst_ring_n (1'b1),
        .ring_rst_core_n (1'b1),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .cluster_id      (2'd0),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .lane_scan_in    (6'd0),
        .lane_scan_out   ()
    );

endmodule
