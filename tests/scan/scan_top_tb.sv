// ==========================================================================
// scan_top_tb.sv : scan shift bench of the top netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_top_tb;

    wire       clk;
    wire       ring_clk;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    // Chains 0 to 4 and 6 shift on clk, chains 5 and 7 on ring_clk. Chains
    // 0 to 5 pass all four clusters, and chains 6 and 7 hold the top's own
    // flops.
    scan_shifter #(
        .CHAINS      (8),
        .RING_CHAINS (8'b10100000)
    ) u_shifter (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift mode with both resets released and the functional ports idle
    inola_cgra dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .ring_clk         (ring_clk),
        .ring_rst_n       (1'b1),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .stream_in_valid  (1'b0),
        .stream_in_ready  (),
        .stream_in_data   (16'd0),
        .stream_out_valid (),
        .stream_out_ready (1'b0),
        .stream_out_data  (),
        .dma_req_valid    (1'b0),
        .dma_req_ready    (),
        .dma_req_write    (1'b0),
        .dma_req_addr     (13'd0),
        .dma_req_wdata    (32'd0),
        .dma_rsp_valid    (),
        .dma_rsp_ready    (1'b0),
        .dma_rsp_rdata    (),
        .ring_in_data     (8'd0),
        .ring_in_frame    (1'b0),
        .ring_in_valid    (1'b0),
        .ring_out_data    (),
        .ring_out_frame   (),
        .ring_out_valid   ()
    );

endmodule
