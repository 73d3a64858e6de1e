// ==========================================================================
// inola_cgra_tb.sv : self-checking top-level testbench of the array
// ==========================================================================

`timescale 1ns / 1ps

module inola_cgra_tb;

    // ----------------------------------------------------------------------
    // Case file commands
    // ----------------------------------------------------------------------

    localparam logic [7:0] OP_END           = 8'h00;
    localparam logic [7:0] OP_HEADER        = 8'h01;
    localparam logic [7:0] OP_DMA_WRITE     = 8'h02;
    localparam logic [7:0] OP_DMA_READ      = 8'h03;
    localparam logic [7:0] OP_DMA_SYNC      = 8'h04;
    localparam logic [7:0] OP_STREAM_IN     = 8'h05;
    localparam logic [7:0] OP_STREAM_EXPECT = 8'h06;
    localparam logic [7:0] OP_STREAM_SYNC   = 8'h07;
    localparam logic [7:0] OP_WAIT          = 8'h08;
    localparam logic [7:0] OP_RING_WRITE    = 8'h09;
    localparam logic [7:0] OP_RING_READ     = 8'h0A;
    localparam logic [7:0] OP_RING_SAVE     = 8'h0B;
    localparam logic [7:0] OP_RING_EITHER   = 8'h0C;
    localparam logic [7:0] OP_OUT_READY     = 8'h0D;
    localparam logic [7:0] OP_RSP_READY     = 8'h0E;
    localparam logic [7:0] OP_CORE_RESET    = 8'h0F;
    localparam logic [7:0] OP_RING_RESET    = 8'h10;
    localparam logic [7:0] OP_STREAM_DROP   = 8'h11;
    localparam logic [7:0] OP_LATENCY       = 8'h12;
    localparam logic [7:0] OP_CHECK_DIFF    = 8'h13;
    localparam logic [7:0] OP_CHECK_SPREAD  = 8'h14;
    localparam logic [7:0] OP_THROUGHPUT    = 8'h15;
    localparam logic [7:0] OP_MARK          = 8'h16;
    localparam logic [7:0] OP_HOPS          = 8'h17;
    localparam logic [7:0] OP_HOPS_FIGURE   = 8'h18;
    localparam logic [7:0] OP_RING_POLL     = 8'h19;
    localparam logic [7:0] OP_CHECK_MIN     = 8'h1A;
    localparam logic [7:0] OP_CYCLES        = 8'h1B;
    localparam logic [7:0] OP_RING_COLLECT  = 8'h1C;
    localparam logic [7:0] OP_OUT_COUNT     = 8'h1D;
    localparam logic [7:0] OP_TEST_MODE     = 8'h1E;
    localparam logic [7:0] OP_TEST_PULSE    = 8'h1F;
    localparam logic [7:0] OP_CHECK_ACCEPT  = 8'h20;

    localparam int PROGRAM_WORDS = 16384;
    localparam logic [31:0] MAGIC = 32'h1A0C_CA5E;

    // ----------------------------------------------------------------------
    // Clocks and ports
    // ----------------------------------------------------------------------

    real period_ns = 9.259;
    real ring_period_ns = 37.037;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h00;
    wire  [7:0] scan_out;

    logic        stream_in_valid = 1'b0;
    wire         stream_in_ready;
    logic [15:0] stream_in_data = 16'h0000;
    wire         stream_out_valid;
    logic        stream_out_ready = 1'b0;
    wire  [15:0] stream_out_data;

    logic        dma_req_valid = 1'b0;
    wire         dma_req_ready;
    logic        dma_req_write = 1'b0;
    logic [12:0] dma_req_addr = 13'h0000;
    logic [31:0] dma_req_wdata = 32'h0;
    wire         dma_rsp_valid;
    logic        dma_rsp_ready = 1'b0;
    wire  [31:0] dma_rsp_rdata;

    logic [7:0]  ring_in_data = 8'h00;
    logic        ring_in_frame = 1'b0;
    logic        ring_in_valid = 1'b0;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    wire         ring_out_valid;

    inola_cgra dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .stream_in_valid  (stream_in_valid),
        .stream_in_ready  (stream_in_ready),
        .stream_in_data   (stream_in_data),
        .stream_out_valid (stream_out_valid),
        .stream_out_ready (stream_out_ready),
        .stream_out_data  (stream_out_data),
        .dma_req_valid    (dma_req_valid),
        .dma_req_ready    (dma_req_ready),
        .dma_req_write    (dma_req_write),
        .dma_req_addr     (dma_req_addr),
        .dma_req_wdata    (dma_req_wdata),
        .dma_rsp_valid    (dma_rsp_valid),
        .dma_rsp_ready    (dma_rsp_ready),
        .dma_rsp_rdata    (dma_rsp_rdata),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (ring_in_frame),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .ring_out_valid   (ring_out_valid)
    );

    // clk from +period_ns, ring_clk at its own period and an unrelated phase
    initial begin
        real half;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 9.259;
        half = period_ns / 2.0;
        forever begin
            #(half) clk = 1'b1;
            #(period_ns - half) clk = 1'b0;
        end
    end

    initial begin
        real half;
        half = ring_period_ns / 2.0;
        #(3.3);
        forever begin
            #(half) ring_clk = 1'b1;
            #(ring_period_ns - half) ring_clk = 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Bookkeeping
    // ----------------------------------------------------------------------

    string test_name;
    logic [127:0] program_words [0:PROGRAM_WORDS-1];
    int errors = 0;
    int cycle = 0;
    int ring_cycle = 0;
    int watchdog_cycles = 200000;
    bit finished = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    task automatic fail(input string what);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, what);
        if (errors >= 20) finish_bench();
    endtask

    task automatic finish_bench();
        if (finished) return;
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
            $error("test %s failed", test_name);
        end
        $finish;
    endtask

    always @(posedge clk) begin
        if (cycle > watchdog_cycles && !finished) begin
            errors++;
            $display("ERROR: watchdog time-out after %0d cycles", cycle);
            finish_bench();
        end
    end

    // ----------------------------------------------------------------------
    // Reset windows
    // ----------------------------------------------------------------------

    // core_held is set from the third edge after rst_n falls to the third
    // edge after it rises, the span in which no core port may transfer
    bit core_held = 1'b1;
    bit ring_held = 1'b1;
    int core_reset_fall = -1000000;
    int core_reset_end = -1000000;

    task automatic core_reset_assert();
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_fall = cycle;
        repeat (3) @(posedge clk);
        core_held = 1'b1;
    endtask

    task automatic core_reset_release();
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        core_held = 1'b0;
        core_reset_end = cycle;
    endtask

    // rst_n low for one clock cycle: the core reset lasts one cycle, while its
    // copy in the ring domain lasts until two ring_clk edges after it ends;
    // no port transfers in this test around it, so core_held stays clear
    task automatic core_reset_pulse();
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_fall = cycle;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        core_reset_end = cycle;
    endtask

    task automatic ring_reset_assert();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        ring_held = 1'b1;
        ring_abort();
    endtask

    task automatic ring_reset_release();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ring_held = 1'b0;
        ring_abort();
    endtask

    // Under test_mode both resets reach the logic straight from their pins,
    // so the ports are held from the first edge after rst_n falls and free
    // again as soon as it rises.
    int core_release_cycle = -1000000;

    task automatic test_core_reset_assert();
        @(negedge clk);
        if (dma_req_ready !== 1'b1)
            fail("dma_req_ready is not high before the core reset under test_mode");
        rst_n = 1'b0;
        core_reset_fall = cycle;
        @(posedge clk);
        core_held = 1'b1;
    endtask

    task automatic test_core_reset_release();
        @(negedge clk);
        rst_n = 1'b1;
        core_held = 1'b0;
        core_reset_end = cycle;
        core_release_cycle = cycle;
    endtask

    // A pulse inside one low phase of clk, which without test_mode has no
    // effect. It falls a given number of cycles after the sample taken
    // since the last mark entered the array. test_mode then stays high
    // until the ring's copy of the core reset has passed its synchronizer.
    task automatic test_reset_pulse(input int delay);
        int waited;
        waited = 0;
        while (in_times.size() <= mark_in && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        if (in_times.size() <= mark_in) begin
            fail("the sample before the reset pulse was not taken");
            return;
        end
        while (cycle < in_times[mark_in] + 1 + delay) @(negedge clk);
        test_mode = 1'b1;
        #(period_ns / 8.0);
        rst_n = 1'b0;
        core_reset_fall = cycle;
        #(period_ns / 8.0);
        rst_n = 1'b1;
        core_reset_end = cycle;
        repeat (20) @(negedge clk);
        test_mode = 1'b0;
    endtask

    always @(negedge clk) begin
        if (core_held && cycle > 8) begin
            if (stream_in_ready !== 1'b0) fail("stream_in_ready is not low while the core is in reset");
            if (stream_out_valid !== 1'b0) fail("stream_out_valid is not low while the core is in reset");
            if (dma_req_ready !== 1'b0) fail("dma_req_ready is not low while the core is in reset");
            if (dma_rsp_valid !== 1'b0) fail("dma_rsp_valid is not low while the core is in reset");
        end
    end

    always @(negedge ring_clk) begin
        if (ring_held && ring_cycle > 4 && ring_out_valid !== 1'b0)
            fail("ring_out_valid is not low while the ring is in reset");
    end

    // ----------------------------------------------------------------------
    // Stream in driver
    // ----------------------------------------------------------------------

    logic [15:0] in_values[$];
    int          in_gaps[$];
    int          in_times[$];
    int          in_idle = 0;

    always @(negedge clk) begin
        if (in_values.size() > 0 && in_idle >= in_gaps[0]) begin
            stream_in_valid = 1'b1;
            stream_in_data = in_values[0];
            if (stream_in_ready === 1'b1) begin
                in_times.push_back(cycle);
                void'(in_values.pop_front());
                void'(in_gaps.pop_front());
                in_idle = 0;
            end
        end else begin
            stream_in_valid = 1'b0;
            stream_in_data = 16'hxxxx;
            in_idle++;
        end
    end

    // ----------------------------------------------------------------------
    // Stream out monitor
    // ----------------------------------------------------------------------

    logic [31:0] out_ready_mask = 32'h1;
    int          out_ready_length = 1;
    int          out_ready_phase = 0;
    logic [15:0] expect_values[$];
    logic [15:0] expect_others[$];
    int          expect_modes[$];
    logic [15:0] got_values[$];
    int          out_times[$];
    int          out_matched = 0;

    always @(negedge clk) begin
        stream_out_ready = out_ready_mask[out_ready_phase % out_ready_length];
        out_ready_phase++;
        if (!core_held && stream_out_valid === 1'b1 && stream_out_ready) begin
            got_values.push_back(stream_out_data);
            out_times.push_back(cycle);
        end
        while (got_values.size() > 0 && expect_values.size() > 0) begin
            logic [15:0] got;
            got = got_values.pop_front();
            if (got === expect_values[0] || (expect_modes[0] == 1 && got === expect_others[0])) begin
                out_matched++;
            end else begin
                fail($sformatf("stream_out sample %0d is %h, expected %h%s", out_matched, got,
                               expect_values[0],
                               expect_modes[0] == 1 ? $sformatf(" or %h", expect_others[0]) : ""));
                out_matched++;
            end
            void'(expect_values.pop_front());
            void'(expect_others.pop_front());
            void'(expect_modes.pop_front());
        end
    end

    // ----------------------------------------------------------------------
    // DMA driver and response monitor
    // ----------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [12:0] address;
        logic [31:0] data;
        logic [31:0] other;
        int          mode;
        int          index;
    } dma_item_t;

    dma_item_t   dma_queue[$];
    dma_item_t   dma_reads[$];
    int          dma_write_time [0:8191];
    logic [31:0] rsp_ready_mask = 32'h1;
    int          rsp_ready_length = 1;
    int          rsp_ready_phase = 0;
    int          dma_checked = 0;

    // a write accepted this many cycles before rst_n fell may still be in
    // the pipeline to the SRAM, so either value is accepted for it
    localparam int DMA_PIPELINE_MARGIN = 16;

    int          reads_accepted = 0;
    int          reads_answered = 0;

    initial begin
        for (int i = 0; i < 8192; i++) dma_write_time[i] = -1;
    end

    // sampled after the negedge updates of both counters
    always @(posedge clk) begin
        if (reads_accepted - reads_answered > 4)
            fail($sformatf("%0d DMA reads outstanding, more than four", reads_accepted - reads_answered));
    end

    always @(negedge clk) begin
        if (dma_queue.size() > 0) begin
            dma_req_valid = 1'b1;
            dma_req_write = dma_queue[0].write;
            dma_req_addr = dma_queue[0].address;
            dma_req_wdata = dma_queue[0].write ? dma_queue[0].data : 32'hxxxx_xxxx;
            if (dma_req_ready === 1'b1) begin
                if (dma_queue[0].write)
                    dma_write_time[dma_queue[0].index] = cycle;
                else begin
                    dma_reads.push_back(dma_queue[0]);
                    reads_accepted++;
                end
                void'(dma_queue.pop_front());
            end
        end else begin
            dma_req_valid = 1'b0;
            dma_req_write = 1'b0;
            dma_req_addr = 13'hxxxx;
            dma_req_wdata = 32'hxxxx_xxxx;
        end
    end

    // writes accepted after rst_n fell that the reset lost
    int lost_after_fall = 0;

    function automatic bit dma_window_new(input int index);
        int accepted;
        accepted = dma_write_time[index];
        if (accepted < 0) return 1'b0;
        return accepted < core_reset_fall - DMA_PIPELINE_MARGIN || accepted > core_reset_end;
    endfunction

    always @(negedge clk) begin
        dma_rsp_ready = rsp_ready_mask[rsp_ready_phase % rsp_ready_length];
        rsp_ready_phase++;
        if (!core_held && dma_rsp_valid === 1'b1 && dma_rsp_ready) begin
            if (dma_reads.size() == 0) begin
                fail($sformatf("DMA response %h with no read outstanding", dma_rsp_rdata));
            end else begin
                dma_item_t item;
                bit ok;
                item = dma_reads.pop_front();
                reads_answered++;
                case (item.mode)
                    0: ok = dma_rsp_rdata === item.data;
                    1: ok = dma_rsp_rdata === item.data || dma_rsp_rdata === item.other;
                    2: ok = 1'b1;
                    default: ok = dma_window_new(item.index) ? dma_rsp_rdata === item.data
                                  : (dma_rsp_rdata === item.data || dma_rsp_rdata === item.other);
                endcase
                if (!ok)
                    fail($sformatf("DMA read of %h gave %h, expected %h%s", item.address,
                                   dma_rsp_rdata, item.data,
                                   item.mode == 0 ? "" : $sformatf(" (or %h)", item.other)));
                if (item.mode == 3 && dma_rsp_rdata !== item.data
                    && dma_write_time[item.index] >= core_reset_fall) begin
                    lost_after_fall++;
                    if (lost_after_fall > 2)
                        fail($sformatf("%0d DMA writes accepted after rst_n fell were lost, more than two",
                                       lost_after_fall));
                end
                dma_checked++;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Ring master
    // ----------------------------------------------------------------------

    logic [31:0] ring_received[$];
    int          ring_arrivals[$];
    int          ring_departures[$];
    logic [31:0] ring_partial;
    int          ring_bytes = 0;
    int          ring_frame_cycle = 0;

    // one register at each pin and in each of the seven nodes
    localparam int RING_LATENCY = 9;

    always @(negedge ring_clk) begin
        if (!ring_held && ring_out_valid === 1'b1) begin
            if (ring_out_frame === 1'b1) begin
                if (ring_bytes != 0) fail("ring packet cut short by a new frame");
                ring_partial = {ring_out_data, 24'h0};
                ring_bytes = 1;
                ring_frame_cycle = ring_cycle;
            end else if (ring_bytes == 0) begin
                fail($sformatf("ring byte %h outside a packet", ring_out_data));
            end else begin
                ring_partial[31 - 8 * ring_bytes -: 8] = ring_out_data;
                ring_bytes++;
            end
            if (ring_bytes == 4) begin
                ring_received.push_back(ring_partial);
                ring_arrivals.push_back(ring_frame_cycle);
                ring_bytes = 0;
            end
        end else if (!ring_held && ring_bytes != 0) begin
            fail("ring packet with a gap");
            ring_bytes = 0;
        end
    end

    task automatic ring_abort();
        ring_bytes = 0;
        ring_received.delete();
        ring_arrivals.delete();
        ring_departures.delete();
    endtask

    // immediate drives the first byte in the current ring_clk cycle
    task automatic ring_send(input logic [31:0] packet, input bit immediate = 1'b0);
        for (int i = 0; i < 4; i++) begin
            if (i > 0 || !immediate) @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_frame = i == 0;
            ring_in_data = packet[31 - 8 * i -: 8];
            if (i == 0) ring_departures.push_back(ring_cycle);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
    endtask

    task automatic ring_transfer(input logic [31:0] packet, input bit acknowledged,
                                 output logic [31:0] back, output bit ok);
        ring_send(packet);
        ring_collect(packet, acknowledged, back, ok);
    endtask

    // the next packet to come back, which must be the one sent as packet
    task automatic ring_collect(input logic [31:0] packet, input bit acknowledged,
                                output logic [31:0] back, output bit ok);
        int waited;
        int arrived;
        waited = 0;
        while (ring_received.size() == 0 && waited < 64) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_received.size() == 0) begin
            fail($sformatf("ring packet %h did not come back", packet));
            back = 32'h0;
            ok = 1'b0;
            return;
        end
        back = ring_received.pop_front();
        ok = 1'b1;
        arrived = ring_arrivals.pop_front();
        if (ring_departures.size() > 0) begin
            int sent;
            sent = ring_departures.pop_front();
            if (arrived - sent != RING_LATENCY)
                fail($sformatf("ring packet %h took %0d ring_clk cycles from ring_in to ring_out, not %0d",
                               packet, arrived - sent, RING_LATENCY));
        end
        // a write comes back with its data as sent
        if (back[31] !== packet[31] || back[30:28] !== packet[30:28] || back[23:16] !== packet[23:16]
            || (packet[31] && back[15:0] !== packet[15:0])) begin
            fail($sformatf("ring packet %h came back as %h", packet, back));
            ok = 1'b0;
        end
        if (back[27] !== acknowledged) begin
            fail($sformatf("ring packet %h came back as %h, acknowledge expected %b",
                           packet, back, acknowledged));
            ok = 1'b0;
        end
    endtask

    function automatic logic [31:0] ring_packet(input bit write, input int node, input int address,
                                                input logic [15:0] data);
        return {write, node[2:0], 4'b0000, address[7:0], data};
    endfunction

    task automatic ring_write(input int node, input int address, input logic [15:0] data,
                              input int flags);
        logic [31:0] back;
        bit ok;
        if (flags[4]) begin
            ring_send(ring_packet(1'b1, node, address, data));
            return;
        end
        ring_transfer(ring_packet(1'b1, node, address, data), !flags[2], back, ok);
        if (ok && back[26] !== flags[1])
            fail($sformatf("ring write to node %0d register %h: refused bit %b, expected %b",
                           node, address, back[26], flags[1]));
    endtask

    task automatic ring_read(input int node, input int address, output logic [15:0] data,
                             input bit acknowledged = 1'b1);
        logic [31:0] back;
        bit ok;
        ring_transfer(ring_packet(1'b0, node, address, 16'h0), acknowledged, back, ok);
        data = back[15:0];
        if (ok && back[26] !== 1'b0)
            fail($sformatf("ring read of node %0d register %h refused", node, address));
    endtask

    // write SNAP, then wait until STATUS.busy clears
    task automatic ring_snapshot(input int node);
        logic [15:0] status;
        int tries;
        ring_write(node, 8'h02, 16'h0001, 1);
        tries = 0;
        do begin
            ring_read(node, 8'h01, status);
            tries++;
        end while (status[2] === 1'b1 && tries < 20);
        if (status[2] !== 1'b0) fail($sformatf("STATUS.busy of node %0d stays set", node));
    endtask

    // Under test_mode the ring reset cuts a read of the system node's ID as
    // its first byte leaves ring_out, and ring_out_valid must be low from
    // the next edge. A read sent in the cycle of the release must come back.
    localparam int SYSTEM_NODE = 6;

    task automatic test_ring_reset_assert();
        int waited;
        ring_send(ring_packet(1'b0, SYSTEM_NODE, 8'h00, 16'h0));
        waited = 0;
        while (ring_out_valid !== 1'b1 && waited < 2 * RING_LATENCY) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_out_valid !== 1'b1) fail("the ring packet before the ring reset did not come out");
        ring_rst_n = 1'b0;
        @(posedge ring_clk);
        ring_held = 1'b1;
        ring_abort();
    endtask

    task automatic test_ring_reset_release();
        logic [31:0] packet;
        logic [31:0] back;
        bit ok;
        packet = ring_packet(1'b0, SYSTEM_NODE, 8'h00, 16'h0);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_held = 1'b0;
        ring_abort();
        ring_send(packet, 1'b1);
        ring_collect(packet, 1'b1, back, ok);
        if (ok && back[15:0] !== 16'h0C00 + SYSTEM_NODE)
            fail($sformatf("ID of node %0d read as %h right after the ring reset", SYSTEM_NODE, back[15:0]));
    endtask

    // ----------------------------------------------------------------------
    // Measurements
    // ----------------------------------------------------------------------

    int  slots [0:63];
    int  mark_in = 0;
    int  mark_out = 0;
    real worst_hop = 0.0;
    int  hop_routes = 0;

    function automatic string figure_name(input int id);
        case (id)
            1: return "macs_per_cycle";
            2: return "macs_per_pe_cycle";
            3: return "bank_read_latency_cycles";
            4: return "release_latency_cycles";
            5: return "release_skew_cycles";
            6: return "neighbor_latency_cycles";
            7: return "cycles";
            default: return "";
        endcase
    endfunction

    task automatic check_value(input int figure, input int value, input logic [31:0] expected,
                               input string what);
        if (figure != 0)
            $display("FIGURE %s %0d", figure_name(figure), value);
        if (expected !== 32'hFFFF_FFFF && value != int'(expected))
            fail($sformatf("%s is %0d, expected %0d", what, value, int'(expected)));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic stream_sync(input int timeout);
        int waited;
        waited = 0;
        while ((expect_values.size() > 0 || in_values.size() > 0) && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (in_values.size() > 0)
            fail($sformatf("%0d stream samples were not taken", in_values.size()));
        if (expect_values.size() > 0)
            fail($sformatf("%0d stream outputs did not arrive (next expected %h)",
                           expect_values.size(), expect_values[0]));
        expect_values.delete();
        expect_others.delete();
        expect_modes.delete();
    endtask

    task automatic dma_sync(input int timeout);
        int waited;
        waited = 0;
        while ((dma_queue.size() > 0 || dma_reads.size() > 0) && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (dma_queue.size() > 0 || dma_reads.size() > 0)
            fail($sformatf("DMA did not finish: %0d requests waiting, %0d reads unanswered",
                           dma_queue.size(), dma_reads.size()));
        reads_answered += dma_reads.size();
        dma_queue.delete();
        dma_reads.delete();
    endtask

    // ----------------------------------------------------------------------
    // Command interpreter
    // ----------------------------------------------------------------------

    task automatic execute(input logic [127:0] word, output bit done);
        logic [7:0]  op;
        logic [23:0] a;
        logic [31:0] b, c, d;
        logic [15:0] value;
        {op, a, b, c, d} = word;
        done = 1'b0;
        case (op)
            OP_END: done = 1'b1;
            OP_DMA_WRITE: dma_queue.push_back('{1'b1, a[12:0], b, 32'h0, 0, int'(c)});
            OP_DMA_READ: dma_queue.push_back('{1'b0, a[12:0], b, c, int'(d[7:0]), int'(d[31:8])});
            OP_DMA_SYNC: dma_sync(int'(a));
            OP_STREAM_IN: begin
                in_values.push_back(b[15:0]);
                in_gaps.push_back(int'(a));
            end
            OP_STREAM_EXPECT: begin
                expect_values.push_back(b[15:0]);
                expect_others.push_back(c[15:0]);
                expect_modes.push_back(int'(d));
            end
            OP_STREAM_SYNC: stream_sync(int'(a));
            OP_WAIT: wait_cycles(int'(a));
            OP_RING_WRITE: ring_write(int'(a), int'(b), c[15:0], int'(d));
            OP_RING_READ: begin
                ring_read(int'(a), int'(b), value, !d[16]);
                if ((value & d[15:0]) !== (c[15:0] & d[15:0]))
                    fail($sformatf("ring read of node %0d register %h gave %h, expected %h under mask %h",
                                   a, b[7:0], value, c[15:0], d[15:0]));
            end
            OP_RING_SAVE: begin
                if (c[8]) ring_snapshot(int'(a));
                ring_read(int'(a), int'(b), value);
                slots[c[5:0]] = int'(value);
            end
            OP_RING_EITHER: begin
                ring_read(int'(a), int'(b), value);
                if ((value & c[31:16]) !== (c[15:0] & c[31:16]) && (value & c[31:16]) !== (d[15:0] & c[31:16]))
                    fail($sformatf("ring read of node %0d register %h gave %h, expected %h or %h under mask %h",
                                   a, b[7:0], value, c[15:0], d[15:0], c[31:16]));
            end
            OP_OUT_READY: begin
                out_ready_length = a == 0 ? 1 : int'(a);
                out_ready_mask = b;
                out_ready_phase = 0;
            end
            OP_RSP_READY: begin
                rsp_ready_length = a == 0 ? 1 : int'(a);
                rsp_ready_mask = b;
                rsp_ready_phase = 0;
            end
            OP_CORE_RESET: begin
                if (test_mode) begin
                    if (a[0]) test_core_reset_assert(); else test_core_reset_release();
                end else begin
                    if (a[1]) core_reset_pulse(); else if (a[0]) core_reset_assert(); else core_reset_release();
                end
            end
            OP_RING_RESET: begin
                if (test_mode) begin
                    if (a[0]) test_ring_reset_assert(); else test_ring_reset_release();
                end else begin
                    if (a[0]) ring_reset_assert(); else ring_reset_release();
                end
            end
            OP_STREAM_DROP: begin
                if (got_values.size() > 0)
                    fail($sformatf("%0d stream outputs arrived that no sample explains", got_values.size()));
                in_values.delete();
                in_gaps.delete();
                expect_values.delete();
                expect_others.delete();
                expect_modes.delete();
                got_values.delete();
            end
            OP_MARK: begin
                mark_in = in_times.size();
                mark_out = out_times.size();
            end
            OP_LATENCY: begin
                int first_in, first_out;
                first_in = mark_in + int'(b);
                first_out = mark_out + int'(c);
                if (first_in >= in_times.size() || first_out >= out_times.size())
                    fail($sformatf("latency of sample %0d cannot be measured", b));
                else
                    slots[a[5:0]] = out_times[first_out] - in_times[first_in];
            end
            OP_CHECK_DIFF: check_value(int'(a), slots[b[5:0]] - slots[c[5:0]], d,
                                       $sformatf("difference of slots %0d and %0d", b, c));
            OP_CHECK_SPREAD: begin
                int low, high;
                low = slots[b[5:0]];
                high = slots[b[5:0]];
                for (int i = 1; i < int'(c); i++) begin
                    if (slots[b[5:0] + i] < low) low = slots[b[5:0] + i];
                    if (slots[b[5:0] + i] > high) high = slots[b[5:0] + i];
                end
                check_value(int'(a), high - low, d, $sformatf("spread of slots %0d to %0d", b, b + c - 1));
            end
            OP_CHECK_MIN: begin
                int value;
                value = slots[b[5:0]] - (c[8] ? slots[c[5:0]] : 0);
                if (value < int'(d))
                    fail($sformatf("slot %0d%s is %0d, expected at least %0d", b,
                                   c[8] ? $sformatf(" less slot %0d", c[5:0]) : "", value, d));
            end
            OP_THROUGHPUT: begin
                int first, last, span;
                real rate, macs;
                first = mark_out + int'(a[11:0]);
                last = mark_out + int'(b);
                if (last >= out_times.size() || first >= last) begin
                    fail("throughput window lies outside the outputs received");
                end else begin
                    span = out_times[last] - out_times[first];
                    rate = real'(last - first) / real'(span);
                    macs = rate * real'(c);
                    $display("FIGURE macs_per_cycle %0.3f", macs);
                    $display("FIGURE macs_per_pe_cycle %0.3f", macs / real'(d[15:0]));
                    if (rate * 1000.0 < real'(d[31:16]) - 0.5)
                        fail($sformatf("%0d outputs in %0d cycles, %0.3f samples per cycle, below %0.3f",
                                       last - first, span, rate, real'(d[31:16]) / 1000.0));
                end
            end
            OP_HOPS: begin
                int difference;
                real hop;
                difference = slots[a[5:0]] - slots[b[5:0]];
                hop = real'(difference - int'(d)) / real'(c);
                if (hop > worst_hop) worst_hop = hop;
                hop_routes++;
                $display("route in slot %0d: %0d cycles over the straight route, %0d hops, %0.2f cycles a hop",
                         a, difference, c, hop);
                if (difference != int'(c) + int'(d))
                    fail($sformatf("route in slot %0d is %0d cycles over the straight one, expected %0d",
                                   a, difference, c + d));
            end
            OP_HOPS_FIGURE: begin
                if (hop_routes == 0) fail("no route was measured");
                $display("FIGURE neighbor_latency_cycles %0.2f", worst_hop);
            end
            OP_RING_POLL: begin
                int tries;
                tries = 0;
                // ring registers are read as they are; others need a snapshot first
                do begin
                    if (!d[16]) ring_snapshot(int'(a));
                    ring_read(int'(a), int'(b), value);
                    tries++;
                end while ((value & c[31:16]) !== (c[15:0] & c[31:16]) && tries < int'(d[15:0]));
                if ((value & c[31:16]) !== (c[15:0] & c[31:16]))
                    fail($sformatf("node %0d register %h stays at %h, waiting for %h under mask %h",
                                   a, b[7:0], value, c[15:0], c[31:16]));
            end
            OP_CYCLES: $display("FIGURE cycles %0d", cycle);
            OP_RING_COLLECT: begin
                logic [31:0] back;
                bit ok;
                ring_collect(ring_packet(1'b1, int'(a), int'(b), c[15:0]), 1'b1, back, ok);
                if (ok && back[26] !== d[1])
                    fail($sformatf("ring write to node %0d register %h: refused bit %b, expected %b",
                                   a, b[7:0], back[26], d[1]));
            end
            OP_OUT_COUNT: begin
                if (out_times.size() - mark_out != int'(a))
                    fail($sformatf("%0d stream outputs since the mark, expected %0d",
                                   out_times.size() - mark_out, a));
            end
            OP_TEST_MODE: begin
                @(negedge clk);
                test_mode = a[0];
            end
            OP_TEST_PULSE: test_reset_pulse(int'(a));
            OP_CHECK_ACCEPT: begin
                int taken;
                taken = dma_write_time[a[12:0]];
                if (taken < 0 || taken - core_release_cycle > int'(b))
                    fail($sformatf("DMA write %0d was taken %0d cycles after rst_n rose, more than %0d",
                                   a, taken - core_release_cycle, b));
            end
            default: begin
                fail($sformatf("unknown command %h", op));
                done = 1'b1;
            end
        endcase
    endtask

    initial begin
        bit done;
        int index;
        for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = {8'hFF, 120'h0};
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $readmemh({"tests/cases/", test_name, ".hex"}, program_words);
        if (program_words[0][127:120] !== OP_HEADER || program_words[0][95:64] !== MAGIC) begin
            $display("ERROR: tests/cases/%s.hex is missing or has no header", test_name);
            errors++;
            finish_bench();
        end
        watchdog_cycles = int'(program_words[0][119:96]);
        $display("test %s, clk period %0.3f ns", test_name, period_ns);

        // both resets from time zero, released while the clocks run
        repeat (12) @(negedge clk);
        fork
            core_reset_release();
            ring_reset_release();
        join

        index = 1;
        done = 1'b0;
        while (!done && index < PROGRAM_WORDS) begin
            execute(program_words[index], done);
            index++;
        end

        // late or extra outputs
        wait_cycles(200);
        if (got_values.size() > 0)
            fail($sformatf("%0d stream outputs arrived that no sample explains (first %h)",
                           got_values.size(), got_values[0]));
        if (expect_values.size() > 0)
            fail($sformatf("%0d stream outputs did not arrive", expect_values.size()));
        if (dma_reads.size() > 0 || dma_queue.size() > 0)
            fail("DMA requests left over at the end");
        if (ring_received.size() > 0)
            fail("ring packets left over at the end");
        $display("%0d stream outputs and %0d DMA reads checked in %0d cycles",
                 out_matched, dma_checked, cycle);
        finish_bench();
    end

endmodule
