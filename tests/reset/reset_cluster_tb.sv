// ==========================================================================
// reset_cluster_tb.sv : unknown control outputs of the cluster after reset
// ==========================================================================

`timescale 1ns / 1ps

module reset_cluster_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real RING_PERIOD = 37.037;
    localparam int  RESET_CYCLES = 10;
    localparam int  CHECK_FROM   = 6;
    localparam int  RUN_CYCLES   = 24;
    localparam int  CONTROLS     = 41;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_rst_ring_n = 1'b0;
    logic ring_rst_core_n = 1'b0;

    // links
    wire a0_in_ready, a0_out_valid, a0_ev_in_ready, a0_ev_out_valid;
    wire a1_in_ready, a1_out_valid, a1_ev_in_ready, a1_ev_out_valid;
    wire b0_in_ready, b0_out_valid, b0_ev_in_ready, b0_ev_out_valid;
    wire b1_in_ready, b1_out_valid, b1_ev_in_ready, b1_ev_out_valid;

    // bank, events, ring and scan
    wire       bank_req_valid;
    wire       event_valid;
    wire       event_parity;
    wire       ring_node_out_frame;
    wire       ring_node_out_valid;
    wire [5:0] scan_out;

    // lanes
    wire       lane_req_out_valid;
    wire       lane_credit_out;
    wire       lane_rsp_out_valid;
    wire       lane_cfg_out_valid;
    wire       lane_cfg_out_release;
    wire       lane_event_out_valid;
    wire       lane_ring_out_frame;
    wire       lane_ring_out_valid;
    wire [5:0] lane_scan_out;

    // Every data input is unknown and every valid low. Lanes of scan carry
    // other clusters' chain outputs, which are known after reset.
    cgra_cluster dut (
        .clk                  (clk),
        .ring_clk             (ring_clk),
        .rst_n                (rst_n),
        .ring_rst_n           (ring_rst_n),
        .core_rst_ring_n      (core_rst_ring_n),
        .ring_rst_core_n      (ring_rst_core_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .cluster_id           (2'd1),

        .a0_in_valid          (1'b0),
        .a0_in_data           (16'bx),
        .a0_in_ready          (a0_in_ready),
        .a0_out_valid         (a0_out_valid),
        .a0_out_data          (),
        .a0_out_ready         (1'b1),
        .a0_ev_in_valid       (1'b0),
        .a0_ev_in_data        (1'bx),
        .a0_ev_in_ready       (a0_ev_in_ready),
        .a0_ev_out_valid      (a0_ev_out_valid),
        .a0_ev_out_data       (),
        .a0_ev_out_ready      (1'b1),

        .a1_in_valid          (1'b0),
        .a1_in_data           (16'bx),
        .a1_in_ready          (a1_in_ready),
        .a1_out_valid         (a1_out_valid),
        .a1_out_data          (),
        .a1_out_ready         (1'b1),
        .a1_ev_in_valid       (1'b0),
        .a1_ev_in_data        (1'bx),
        .a1_ev_in_ready       (a1_ev_in_ready),
        .a1_ev_out_valid      (a1_ev_out_valid),
        .a1_ev_out_data       (),
        .a1_ev_out_ready      (1'b1),

        .b0_in_valid          (1'b0),
        .b0_in_data           (16'bx),
        .b0_in_ready          (b0_in_ready),
        .b0_out_valid         (b0_out_valid),
        .b0_out_data          (),
        .b0_out_ready         (1'b1),
        .b0_ev_in_valid       (1'b0),
        .b0_ev_in_data        (1'bx),
        .b0_ev_in_ready       (b0_ev_in_ready),
        .b0_ev_out_valid      (b0_ev_out_valid),
        .b0_ev_out_data       (),
        .b0_ev_out_ready      (1'b1),

        .b1_in_valid          (1'b0),
        .b1_in_data           (16'bx),
        .b1_in_ready          (b1_in_ready),
        .b1_out_valid         (b1_out_valid),
        .b1_out_data          (),
        .b1_out_ready         (1'b1),
        .b1_ev_in_valid       (1'b0),
        .b1_ev_in_data        (1'bx),
        .b1_ev_in_ready       (b1_ev_in_ready),
        .b1_ev_out_valid      (b1_ev_out_valid),
        .b1_ev_out_data       (),
        .b1_ev_out_ready      (1'b1),

        .bank_req_valid       (bank_req_valid),
        .bank_req_write       (),
        .bank_req_tag         (),
        .bank_req_addr        (),
        .bank_req_data        (),
        .bank_req_credit      (1'b0),
        .bank_rsp_valid       (1'b0),
        .bank_rsp_write       (1'bx),
        .bank_rsp_tag         (2'bx),
        .bank_rsp_data        (16'bx),

        .cfg_valid            (1'b0),
        .cfg_cluster          (2'bx),
        .cfg_pe               (2'bx),
        .cfg_kind             (1'bx),
        .cfg_slot             (3'bx),
        .cfg_data             (32'bx),
        .cfg_release          (1'b0),
        .event_valid          (event_valid),
        .event_parity         (event_parity),

        .ring_node_in_data    (8'bx),
        .ring_node_in_frame   (1'b0),
        .ring_node_in_valid   (1'b0),
        .ring_node_out_data   (),
        .ring_node_out_frame  (ring_node_out_frame),
        .ring_node_out_valid  (ring_node_out_valid),
        .scan_in              (6'bx),
        .scan_out             (scan_out),

        .lane_req_in_valid    (1'b0),
        .lane_req_in_write    (1'bx),
        .lane_req_in_tag      (2'bx),
        .lane_req_in_addr     (13'bx),
        .lane_req_in_data     (16'bx),
        .lane_req_out_valid   (lane_req_out_valid),
        .lane_req_out_write   (),
        .lane_req_out_tag     (),
        .lane_req_out_addr    (),
        .lane_req_out_data    (),
        .lane_credit_in       (1'b0),
        .lane_credit_out      (lane_credit_out),
        .lane_rsp_in_valid    (1'b0),
        .lane_rsp_in_write    (1'bx),
        .lane_rsp_in_tag      (2'bx),
        .lane_rsp_in_data     (16'bx),
        .lane_rsp_out_valid   (lane_rsp_out_valid),
        .lane_rsp_out_write   (),
        .lane_rsp_out_tag     (),
        .lane_rsp_out_data    (),
        .lane_cfg_in_valid    (1'b0),
        .lane_cfg_in_cluster  (2'bx),
        .lane_cfg_in_pe       (2'bx),
        .lane_cfg_in_kind     (1'bx),
        .lane_cfg_in_slot     (3'bx),
        .lane_cfg_in_data     (32'bx),
        .lane_cfg_in_release  (1'b0),
        .lane_cfg_out_valid   (lane_cfg_out_valid),
        .lane_cfg_out_cluster (),
        .lane_cfg_out_pe      (),
        .lane_cfg_out_kind    (),
        .lane_cfg_out_slot    (),
        .lane_cfg_out_data    (),
        .lane_cfg_out_release (lane_cfg_out_release),
        .lane_event_in_valid  (1'b0),
        .lane_event_in_parity (1'b0),
        .lane_event_out_valid (lane_event_out_valid),
        .lane_event_out_parity(),
        .lane_ring_in_data    (8'bx),
        .lane_ring_in_frame   (1'b0),
        .lane_ring_in_valid   (1'b0),
        .lane_ring_out_data   (),
        .lane_ring_out_frame  (lane_ring_out_frame),
        .lane_ring_out_valid  (lane_ring_out_valid),
        .lane_scan_in         (6'd0),
        .lane_scan_out        (lane_scan_out)
    );

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------

    initial forever begin
        #(CORE_PERIOD / 2.0) clk = 1'b1;
        #(CORE_PERIOD / 2.0) clk = 1'b0;
    end

    initial begin
        #(3.3);
        forever begin
            #(RING_PERIOD / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD / 2.0) ring_clk = 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    wire [CONTROLS-1:0] controls = {
        a0_in_ready, a0_out_valid, a0_ev_in_ready, a0_ev_out_valid,
        a1_in_ready, a1_out_valid, a1_ev_in_ready, a1_ev_out_valid,
        b0_in_ready, b0_out_valid, b0_ev_in_ready, b0_ev_out_valid,
        b1_in_ready, b1_out_valid, b1_ev_in_ready, b1_ev_out_valid,
        bank_req_valid, event_valid, event_parity, ring_node_out_frame, ring_node_out_valid,
        lane_req_out_valid, lane_credit_out, lane_rsp_out_valid, lane_cfg_out_valid,
        lane_cfg_out_release, lane_event_out_valid, lane_ring_out_frame, lane_ring_out_valid,
        scan_out, lane_scan_out
    };

    // Names from bit 0 up
    string names [CONTROLS] = '{
        "lane_scan_out[0]", "lane_scan_out[1]", "lane_scan_out[2]", "lane_scan_out[3]",
        "lane_scan_out[4]", "lane_scan_out[5]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
        "scan_out[4]", "scan_out[5]",
        "lane_ring_out_valid", "lane_ring_out_frame", "lane_event_out_valid", "lane_cfg_out_release",
        "lane_cfg_out_valid", "lane_rsp_out_valid", "lane_credit_out", "lane_req_out_valid",
        "ring_node_out_valid", "ring_node_out_frame", "event_parity", "event_valid", "bank_req_valid",
        "b1_ev_out_valid", "b1_ev_in_ready", "b1_out_valid", "b1_in_ready",
        "b0_ev_out_valid", "b0_ev_in_ready", "b0_out_valid", "b0_in_ready",
        "a1_ev_out_valid", "a1_ev_in_ready", "a1_out_valid", "a1_in_ready",
        "a0_ev_out_valid", "a0_ev_in_ready", "a0_out_valid", "a0_in_ready"
    };

    bit checking = 1'b0;
    bit released = 1'b0;
    int samples = 0;
    int unknown [CONTROLS];
    int errors = 0;

    // Sampled between the edges of both clocks; each fault is told once
    always @(negedge clk) begin
        #0.5;
        if (checking) begin
            samples++;
            for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
                if ($isunknown(controls[bit_index])) begin
                    if (unknown[bit_index] == 0) begin
                        $error("RESET %s is %b at %0.1f ns, %s", names[bit_index], controls[bit_index],
                               $realtime, released ? "after release" : "in reset");
                        errors++;
                    end
                    unknown[bit_index]++;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Every reset is held from the start, checked once it has acted, and
    // released on the falling edge of its own clock.
    initial begin
        #1;
        $display("RESET at the start %0d of %0d control outputs are unknown",
                 $countbits(controls, 1'bx, 1'bz), CONTROLS);
        repeat (CHECK_FROM) @(posedge ring_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        ring_rst_core_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        core_rst_ring_n = 1'b1;
        released = 1'b1;
        repeat (RUN_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        #1;
        for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
            $display("RESET checked %-22s unknown in %0d of %0d samples, last %b", names[bit_index],
                     unknown[bit_index], samples, controls[bit_index]);
        end
        if (errors == 0) $display("RESET PASS");
        else $display("RESET FAIL: %0d outputs unknown", errors);
        $finish;
    end

endmodule
