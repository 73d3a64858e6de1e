// ==========================================================================
// cgra_reset_control.v : reset synchronizers of the core and ring
// ==========================================================================

module cgra_reset_control (
    input  wire clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire ring_rst_n,
    input  wire test_mode,
    output wire core_rst_n,
    output wire sram_rst_n,
    output wire ring_reset_n,
    output wire core_rst_ring_n,
    output wire ring_rst_core_n
);

    wire core_second;
    wire ring_second;
    wire core_in_ring;
    wire ring_in_core;
    wire core_seen_ring;
    wire ring_seen_core;

    reg  core_third;
    reg  ring_third;

    // The pins are sampled as data, so both edges of a reset act at the
    // third clock edge and no flop or SRAM pin sees an asynchronous change.
    cgra_sync u_core_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_second)
    );

    cgra_sync u_ring_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ring_rst_n),
        .q     (ring_second)
    );

    // third stage
    always @(posedge clk) begin
        core_third <= core_second;
    end

    always @(posedge ring_clk) begin
        ring_third <= ring_second;
    end

    // SRAM chip selects leave one cycle ahead of the rest of the core
    cgra_test_mux u_sram_bypass (
        .test_mode  (test_mode),
        .functional (core_second),
        .bypass     (rst_n),
        .out        (sram_rst_n)
    );

    cgra_test_mux u_core_bypass (
        .test_mode  (test_mode),
        .functional (core_third),
        .bypass     (rst_n),
        .out        (core_rst_n)
    );

    cgra_test_mux u_ring_bypass (
        .test_mode  (test_mode),
        .functional (ring_third),
        .bypass     (ring_rst_n),
        .out        (ring_reset_n)
    );

    // copies for the other domain
    cgra_sync u_core_to_ring (
        .clk   (ring_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_in_ring)
    );

    cgra_sync u_ring_to_core (
        .clk   (clk),
        .rst_n (ring_reset_n),
        .d     (1'b1),
        .q     (ring_in_core)
    );

    // The clear of each copy above falls at an edge of the other clock, so
    // two stages without a clear sample it again for the ring nodes and the
    // handshakes. The cleared stages hold a short reset until these see it.
    cgra_sync u_core_to_ring_sample (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (core_in_ring),
        .q     (core_seen_ring)
    );

    cgra_sync u_ring_to_core_sample (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_in_core),
        .q     (ring_seen_core)
    );

    cgra_test_mux u_core_to_ring_bypass (
        .test_mode  (test_mode),
        .functional (core_seen_ring),
        .bypass     (rst_n),
        .out        (core_rst_ring_n)
    );

    cgra_test_mux u_ring_to_core_bypass (
        .test_mode  (test_mode),
        .functional (ring_seen_core),
        .bypass     (ring_rst_n),
        .out        (ring_rst_core_n)
    );

endmodule
