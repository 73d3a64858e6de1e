// ==========================================================================
// reset_top_tb.sv : unknown control outputs of the top after reset
// ==========================================================================

`timescale 1ns / 1ps

module reset_top_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real RING_PERIOD = 37.037;
    localparam int  RESET_CYCLES = 10;
    localparam int  CHECK_FROM   = 6;
    localparam int  RUN_CYCLES   = 24;
    localparam int  CONTROLS     = 14;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    // Data inputs stay unknown, so that any control path that reads them
    // shows up as an unknown output.
    logic [7:0]  scan_in = 'x;
    logic [15:0] stream_in_data = 'x;
    logic        dma_req_write = 1'bx;
    logic [12:0] dma_req_addr = 'x;
    logic [31:0] dma_req_wdata = 'x;
    logic [7:0]  ring_in_data = 'x;

    wire        stream_in_ready;
    wire        stream_out_valid;
    wire [15:0] stream_out_data;
    wire        dma_req_ready;
    wire        dma_rsp_valid;
    wire [31:0] dma_rsp_rdata;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire        ring_out_valid;
    wire [7:0]  scan_out;

    inola_cgra dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .stream_in_valid  (1'b0),
        .stream_in_ready  (stream_in_ready),
        .stream_in_data   (stream_in_data),
        .stream_out_valid (stream_out_valid),
        .stream_out_ready (1'b1),
        .stream_out_data  (stream_out_data),
        .dma_req_valid    (1'b0),
        .dma_req_ready    (dma_req_ready),
        .dma_req_write    (dma_req_write),
        .dma_req_addr     (dma_req_addr),
        .dma_req_wdata    (dma_req_wdata),
        .dma_rsp_valid    (dma_rsp_valid),
        .dma_rsp_ready    (1'b1),
        .dma_rsp_rdata    (dma_rsp_rdata),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (1'b0),
        .ring_in_valid    (1'b0),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .ring_out_valid   (ring_out_valid)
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
        stream_in_ready, stream_out_valid, dma_req_ready, dma_rsp_valid,
        ring_out_valid, ring_out_frame, scan_out
    };

    string names [CONTROLS] = '{
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
        "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
        "ring_out_frame", "ring_out_valid", "dma_rsp_valid", "dma_req_ready",
        "stream_out_valid", "stream_in_ready"
    };

    // Ports held low while the logic behind them is in reset
    wire [CONTROLS-1:0] low_in_reset = {6'b111110, 8'b0};

    bit checking = 1'b0;
    bit released = 1'b0;
    int samples = 0;
    int unknown [CONTROLS];
    bit high_in_reset [CONTROLS];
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
                end else if (!released && low_in_reset[bit_index] && controls[bit_index] !== 1'b0
                             && !high_in_reset[bit_index]) begin
                    $error("RESET %s is high in reset at %0.1f ns", names[bit_index], $realtime);
                    high_in_reset[bit_index] = 1'b1;
                    errors++;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Both resets are held from the start, checked once they have acted,
    // and released on the falling edge of their own clocks.
    initial begin
        #1;
        $display("RESET at the start %0d of %0d control outputs are unknown",
                 $countbits(controls, 1'bx, 1'bz), CONTROLS);
        repeat (CHECK_FROM) @(posedge ring_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        released = 1'b1;
        repeat (RUN_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        #1;
        for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
            $display("RESET checked %-20s unknown in %0d of %0d samples, last %b", names[bit_index],
                     unknown[bit_index], samples, controls[bit_index]);
        end
        if (errors == 0) $display("RESET PASS");
        else $display("RESET FAIL: %0d outputs unknown", errors);
        $finish;
    end

endmodule
