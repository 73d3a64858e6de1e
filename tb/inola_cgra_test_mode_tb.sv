// ==========================================================================
// inola_cgra_test_mode_tb.sv : FIR taps across a test_mode pulse
// ==========================================================================

// A test_mode pulse comes between the own-register words and the release
// that copies them into C, with scan_en low, and every FIR output is then
// checked against the direct convolution. A register gate that the pulse
// holds open, with no hold multiplexer behind it, would give every tap of a
// cluster the last word on its configuration bus.
//
// test_mode also takes both resets past their synchronizers and holds the
// context slot gates open, so a slot may take any word while it is high.
// Each pulse therefore comes with both resets high for many cycles, and
// either while no slot is active, before any context of the run is
// written, or while the FIR runs with no release to follow, since the
// running context is held in a register of its own. Contexts are written
// and released only while test_mode is low.

`timescale 1ns / 1ps

module inola_cgra_test_mode_tb;

    localparam logic [31:0] MAGIC = 32'h7E57_01DE;
    localparam int FILE_WORDS = 1024;
    localparam int MAX_SAMPLES = 256;

    localparam int MANAGER_NODE = 4;
    localparam int MEMORY_NODE = 5;
    localparam logic [7:0] STATUS = 8'h01;
    localparam logic [7:0] SNAP = 8'h02;
    localparam logic [7:0] START = 8'h20;
    localparam logic [7:0] MGR_STATE = 8'h10;
    localparam logic [7:0] MGR_RELEASES = 8'h11;
    localparam logic [7:0] CLUSTER_STATE = 8'h12;
    localparam logic [7:0] STREAM_IN_COUNT = 8'h10;
    localparam logic [7:0] STREAM_OUT_COUNT = 8'h11;
    localparam logic [7:0] BANK_WAITS = 8'h12;

    // MGR_STATE: program ended with own values pending, then ended alone
    localparam logic [15:0] STATE_MASK = 16'h003F;
    localparam logic [15:0] OWN_PENDING = 16'h0022;
    localparam logic [15:0] ENDED = 16'h0002;

    // CLUSTER_STATE after one release: parity 1, slot 0 active, four PEs on
    localparam logic [15:0] CLUSTER_MASK = 16'h0F1F;
    localparam logic [15:0] CLUSTER_AFTER = 16'h0F11;

    // ======================================================================
    // Clocks and ports
    // ======================================================================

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

    // ring_clk at an unrelated phase
    initial begin
        real half;
        half = ring_period_ns / 2.0;
        #(5.1);
        forever begin
            #(half) ring_clk = 1'b1;
            #(ring_period_ns - half) ring_clk = 1'b0;
        end
    end

    // ======================================================================
    // Verdict and watchdog
    // ======================================================================

    string variant;
    int    pulse_cycles = 1;
    int    errors = 0;
    int    cycle = 0;
    int    watchdog_cycles = 60000;
    bit    finished = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic finish_bench();
        if (finished) return;
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in pulse=%s", errors, variant);
            $error("pulse=%s failed", variant);
        end
        $finish;
    endtask

    task automatic fail(input string what);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, what);
        if (errors >= 20) finish_bench();
    endtask

    always @(posedge clk) begin
        if (cycle > watchdog_cycles && !finished) begin
            errors++;
            $display("ERROR: watchdog after %0d cycles", cycle);
            finish_bench();
        end
    end

    // ======================================================================
    // Vectors
    // ======================================================================

    logic [31:0] file_words [0:FILE_WORDS-1];
    int          own_config;
    int          fir_config;
    int          image_words;
    int          sample_count;
    logic [12:0] image_address [$];
    logic [31:0] image_data [$];
    logic [15:0] samples [$];
    logic [15:0] convolution [$];

    task automatic read_vectors();
        int index;
        for (int i = 0; i < FILE_WORDS; i++) file_words[i] = 32'hxxxx_xxxx;
        $readmemh("tests/test_mode/fir16.hex", file_words);
        if (file_words[0] !== MAGIC) begin
            $display("ERROR: tests/test_mode/fir16.hex is missing or has no header");
            errors++;
            finish_bench();
        end
        own_config = int'(file_words[1]);
        fir_config = int'(file_words[2]);
        image_words = int'(file_words[3]);
        sample_count = int'(file_words[4]);
        if (sample_count > MAX_SAMPLES || 5 + 2 * image_words + 2 * sample_count > FILE_WORDS) begin
            fail("tests/test_mode/fir16.hex is larger than the bench reads");
            finish_bench();
        end
        index = 5;
        for (int i = 0; i < image_words; i++) begin
            image_address.push_back(file_words[index][12:0]);
            image_data.push_back(file_words[index + 1]);
            index += 2;
        end
        for (int i = 0; i < sample_count; i++) samples.push_back(file_words[index + i][15:0]);
        index += sample_count;
        for (int i = 0; i < sample_count; i++) convolution.push_back(file_words[index + i][15:0]);
    endtask

    // ======================================================================
    // Stream ports
    // ======================================================================

    logic [15:0] in_queue [$];
    int          in_taken = 0;

    // ready comes from a register, so its value at the falling edge holds
    // through the next rising edge
    always @(negedge clk) begin
        if (in_queue.size() > 0) begin
            stream_in_valid = 1'b1;
            stream_in_data = in_queue[0];
            if (stream_in_ready === 1'b1) begin
                void'(in_queue.pop_front());
                in_taken++;
            end
        end else begin
            stream_in_valid = 1'b0;
            stream_in_data = 16'hxxxx;
        end
    end

    logic [15:0] out_expected [$];
    int          out_count = 0;

    always @(negedge clk) begin
        stream_out_ready = 1'b1;
        if (rst_n === 1'b1 && stream_out_valid === 1'b1) begin
            if (out_expected.size() == 0)
                fail($sformatf("stream output %h with none expected", stream_out_data));
            else if (stream_out_data !== out_expected[0])
                fail($sformatf("FIR output %0d is %h, the convolution gives %h",
                               out_count, stream_out_data, out_expected[0]));
            if (out_expected.size() > 0) void'(out_expected.pop_front());
            out_count++;
        end
    end

    task automatic stream(input int count);
        for (int i = 0; i < count; i++) begin
            in_queue.push_back(samples[i]);
            out_expected.push_back(convolution[i]);
        end
    endtask

    task automatic stream_wait(input int count, input int timeout);
        int waited;
        waited = 0;
        while (out_count < count && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (out_count != count)
            fail($sformatf("%0d FIR outputs of %0d arrived", out_count, count));
        if (in_queue.size() > 0)
            fail($sformatf("%0d samples were not taken", in_queue.size()));
        // nothing more may follow
        repeat (60) @(negedge clk);
        if (out_count != count)
            fail($sformatf("%0d FIR outputs for %0d samples", out_count, count));
        in_queue.delete();
        out_expected.delete();
    endtask

    // ======================================================================
    // DMA port
    // ======================================================================

    typedef struct {
        bit          write;
        logic [12:0] address;
        logic [31:0] data;
    } dma_request_t;

    dma_request_t dma_queue [$];
    dma_request_t dma_reads [$];
    int           dma_accepted_reads = 0;
    bit           dma_hold = 1'b0;

    always @(negedge clk) begin
        if (dma_queue.size() > 0) begin
            dma_req_valid = 1'b1;
            dma_req_write = dma_queue[0].write;
            dma_req_addr = dma_queue[0].address;
            dma_req_wdata = dma_queue[0].write ? dma_queue[0].data : 32'hxxxx_xxxx;
            if (dma_req_ready === 1'b1) begin
                if (!dma_queue[0].write) begin
                    dma_reads.push_back(dma_queue[0]);
                    dma_accepted_reads++;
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

    always @(negedge clk) begin
        dma_rsp_ready = !dma_hold;
        if (rst_n === 1'b1 && dma_rsp_valid === 1'b1 && dma_rsp_ready === 1'b1) begin
            if (dma_reads.size() == 0) begin
                fail($sformatf("DMA response %h with no read outstanding", dma_rsp_rdata));
            end else begin
                if (dma_rsp_rdata !== dma_reads[0].data)
                    fail($sformatf("DMA read of %h gave %h, expected %h", dma_reads[0].address,
                                   dma_rsp_rdata, dma_reads[0].data));
                void'(dma_reads.pop_front());
            end
        end
    end

    task automatic dma_write(input logic [12:0] address, input logic [31:0] data);
        dma_queue.push_back('{1'b1, address, data});
    endtask

    task automatic dma_read(input logic [12:0] address, input logic [31:0] data);
        dma_queue.push_back('{1'b0, address, data});
    endtask

    task automatic dma_wait(input int timeout);
        int waited;
        waited = 0;
        while ((dma_queue.size() > 0 || dma_reads.size() > 0) && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (dma_queue.size() > 0 || dma_reads.size() > 0)
            fail($sformatf("DMA left %0d requests and %0d reads unanswered",
                           dma_queue.size(), dma_reads.size()));
        dma_queue.delete();
        dma_reads.delete();
    endtask

    // ======================================================================
    // Ring
    // ======================================================================

    logic [31:0] ring_back [$];
    logic [31:0] ring_partial;
    int          ring_bytes = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1) begin
            if (ring_out_frame === 1'b1) ring_bytes = 0;
            ring_partial[31 - 8 * ring_bytes -: 8] = ring_out_data;
            ring_bytes++;
            if (ring_bytes == 4) begin
                ring_back.push_back(ring_partial);
                ring_bytes = 0;
            end
        end
    end

    function automatic logic [31:0] ring_packet(input bit write, input int node,
                                                input logic [7:0] address, input logic [15:0] data);
        return {write, node[2:0], 4'b0000, address, data};
    endfunction

    int ring_departure = 0;

    task automatic ring_send(input logic [31:0] packet);
        for (int i = 0; i < 4; i++) begin
            @(negedge ring_clk);
            if (i == 0) ring_departure = cycle;
            ring_in_valid = 1'b1;
            ring_in_frame = i == 0;
            ring_in_data = packet[31 - 8 * i -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
    endtask

    // the packet back, acknowledged and not refused
    task automatic ring_collect(input logic [31:0] packet, output logic [31:0] back);
        int waited;
        waited = 0;
        while (ring_back.size() == 0 && waited < 64) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_back.size() == 0) begin
            fail($sformatf("ring packet %h did not come back", packet));
            back = 32'h0;
            return;
        end
        back = ring_back.pop_front();
        if (back[31:28] !== packet[31:28] || back[23:16] !== packet[23:16] || back[27:26] !== 2'b10)
            fail($sformatf("ring packet %h came back as %h", packet, back));
    endtask

    task automatic ring_write(input int node, input logic [7:0] address, input logic [15:0] data);
        logic [31:0] back;
        ring_send(ring_packet(1'b1, node, address, data));
        ring_collect(ring_packet(1'b1, node, address, data), back);
    endtask

    task automatic ring_read(input int node, input logic [7:0] address, output logic [15:0] data);
        logic [31:0] back;
        ring_send(ring_packet(1'b0, node, address, 16'h0));
        ring_collect(ring_packet(1'b0, node, address, 16'h0), back);
        data = back[15:0];
    endtask

    // snapshot registers are read after a snapshot has settled
    task automatic snapshot_read(input int node, input logic [7:0] address, output logic [15:0] data);
        logic [15:0] status;
        int tries;
        ring_write(node, SNAP, 16'h0001);
        tries = 0;
        do begin
            ring_read(node, STATUS, status);
            tries++;
        end while (status[2] !== 1'b0 && tries < 10);
        if (status[2] !== 1'b0) fail($sformatf("STATUS.busy of node %0d stays set", node));
        ring_read(node, address, data);
    endtask

    task automatic expect_register(input int node, input logic [7:0] address, input logic [15:0] value,
                                   input logic [15:0] mask, input int tries, input string what);
        logic [15:0] data;
        int attempt;
        attempt = 0;
        do begin
            snapshot_read(node, address, data);
            attempt++;
        end while ((data & mask) !== (value & mask) && attempt < tries);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: node %0d register %h reads %h, expected %h under mask %h",
                           what, node, address, data, value, mask));
    endtask

    // ======================================================================
    // Steps
    // ======================================================================

    // test_mode high across the given number of rising edges of clk
    task automatic test_mode_pulse(input int edges);
        @(negedge clk);
        test_mode = 1'b1;
        repeat (edges) @(negedge clk);
        test_mode = 1'b0;
    endtask

    task automatic core_reset();
        logic [15:0] status;
        int tries;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        tries = 0;
        do begin
            ring_read(MANAGER_NODE, STATUS, status);
            tries++;
        end while (status[0] !== 1'b0 && tries < 10);
        if (status[0] !== 1'b0) fail("the manager node still sees the core in reset");
    endtask

    task automatic load_image();
        for (int i = 0; i < image_words; i++) dma_write(image_address[i], image_data[i]);
        dma_wait(4 * image_words + 200);
    endtask

    task automatic check_image();
        for (int i = 0; i < image_words; i++) dma_read(image_address[i], image_data[i]);
        dma_wait(4 * image_words + 200);
    endtask

    task automatic check_counters(input int count);
        expect_register(MANAGER_NODE, MGR_STATE, ENDED, STATE_MASK, 1, "manager after the release");
        expect_register(MANAGER_NODE, MGR_RELEASES, 16'd1, 16'hFFFF, 1, "releases");
        expect_register(MEMORY_NODE, STREAM_IN_COUNT, count[15:0], 16'hFFFF, 1, "samples taken");
        expect_register(MEMORY_NODE, STREAM_OUT_COUNT, count[15:0], 16'hFFFF, 1, "outputs sent");
        expect_register(MEMORY_NODE, BANK_WAITS, 16'd0, 16'hFFFF, 1, "bank waits");
        for (int node = 0; node < 4; node++)
            expect_register(node, CLUSTER_STATE, CLUSTER_AFTER, CLUSTER_MASK, 1, "cluster state");
    endtask

    // The pulse comes once the own-register words have all been written.
    // Four DMA reads wait with dma_rsp_ready low and the first samples wait
    // at stream_in, so that their held words cross the pulse too.
    task automatic run_after();
        int held;
        load_image();
        ring_write(MANAGER_NODE, START, 16'(own_config));
        expect_register(MANAGER_NODE, MGR_STATE, OWN_PENDING, STATE_MASK, 4, "own values loaded");

        dma_hold = 1'b1;
        for (int i = 1; i <= 4; i++) dma_read(image_address[image_words - i], image_data[image_words - i]);
        stream(sample_count);
        held = 0;
        while ((dma_accepted_reads < 4 || dma_rsp_valid !== 1'b1 || stream_in_ready !== 1'b0)
               && held < 200) begin
            @(negedge clk);
            held++;
        end
        if (held == 200) fail("DMA responses and samples do not wait before the pulse");
        repeat (8) @(negedge clk);
        if (out_count != 0) fail("a stream output arrived before any release");

        $display("test_mode high for %0d cycles at cycle %0d, %0d samples held at stream_in",
                 pulse_cycles, cycle, in_taken);
        test_mode_pulse(pulse_cycles);
        repeat (8) @(negedge clk);
        dma_hold = 1'b0;
        dma_wait(200);

        ring_write(MANAGER_NODE, START, 16'(fir_config));
        stream_wait(sample_count, 20 * sample_count + 2000);
        $display("%0d FIR outputs checked against the convolution", out_count);
        check_counters(sample_count);
        check_image();
    endtask

    // Pulses while the FIR streams, with samples and partial sums in every
    // buffer and segment. The running context sits in a register of its
    // own, and no release follows, so the slots that a pulse may rewrite
    // are never read again.
    task automatic run_running();
        int marks [5] = '{20, 37, 61, 90, 113};
        load_image();
        ring_write(MANAGER_NODE, START, 16'(own_config));
        expect_register(MANAGER_NODE, MGR_STATE, OWN_PENDING, STATE_MASK, 4, "own values loaded");
        ring_write(MANAGER_NODE, START, 16'(fir_config));
        stream(sample_count);
        $display("test_mode high for %0d cycles after samples 20, 37, 61, 90 and 113", pulse_cycles);
        foreach (marks[i]) begin
            int waited;
            waited = 0;
            while (in_taken < marks[i] && waited < 2000) begin
                @(negedge clk);
                waited++;
            end
            if (in_taken < marks[i]) begin
                fail($sformatf("the FIR stopped after %0d samples", in_taken));
                break;
            end
            test_mode_pulse(pulse_cycles);
        end
        stream_wait(sample_count, 20 * sample_count + 2000);
        $display("%0d FIR outputs checked against the convolution", out_count);
        check_counters(sample_count);
        check_image();
    endtask

    // One trial for each delay from the START write of the own-register
    // words to the pulse, which moves the pulse from before the first word
    // on the configuration bus to after the last. A core reset before each
    // trial leaves no slot active again.
    task automatic run_sweep();
        int first_delay;
        int last_delay;
        int step;
        int count;
        int trials;
        if (!$value$plusargs("first=%d", first_delay)) first_delay = 24;
        if (!$value$plusargs("last=%d", last_delay)) last_delay = 90;
        if (!$value$plusargs("step=%d", step)) step = 2;
        count = sample_count < 32 ? sample_count : 32;
        load_image();
        trials = 0;
        for (int delay = first_delay; delay <= last_delay; delay += step) begin
            logic [31:0] back;
            int errors_before;
            errors_before = errors;
            core_reset();
            out_count = 0;
            in_taken = 0;
            fork
                begin
                    ring_send(ring_packet(1'b1, MANAGER_NODE, START, 16'(own_config)));
                    ring_collect(ring_packet(1'b1, MANAGER_NODE, START, 16'(own_config)), back);
                end
                begin
                    @(negedge ring_clk);
                    @(negedge clk);
                    while (cycle < ring_departure + delay) @(negedge clk);
                    test_mode_pulse(pulse_cycles);
                end
            join
            expect_register(MANAGER_NODE, MGR_STATE, OWN_PENDING, STATE_MASK, 4, "own values loaded");
            stream(count);
            ring_write(MANAGER_NODE, START, 16'(fir_config));
            stream_wait(count, 20 * count + 2000);
            $display("pulse %0d cycles after the START write: %0d outputs, %0d errors",
                     delay, out_count, errors - errors_before);
            trials++;
        end
        $display("%0d trials with the pulse %0d to %0d cycles after the START write, %0d outputs each",
                 trials, first_delay, last_delay, count);
        check_counters(count);
        check_image();
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    initial begin
        if (!$value$plusargs("pulse=%s", variant)) variant = "after";
        if (!$value$plusargs("cycles=%d", pulse_cycles)) pulse_cycles = 1;
        read_vectors();
        $display("pulse=%s, test_mode high for %0d cycles, clk period %0.3f ns",
                 variant, pulse_cycles, period_ns);

        // both resets held over several edges of each clock
        repeat (6) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);

        case (variant)
            "after": run_after();
            "sweep": run_sweep();
            "running": run_running();
            default: fail($sformatf("no variant pulse=%s", variant));
        endcase

        if (ring_back.size() > 0) fail("ring packets left over");
        $display("%0d cycles", cycle);
        finish_bench();
    end

endmodule
