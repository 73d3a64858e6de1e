// ==========================================================================
// inola_cgra_manager_tb.sv : manager bench of own-register configurations
// ==========================================================================

`timescale 1ns / 1ps

module inola_cgra_manager_tb;

    // ----------------------------------------------------------------------
    // Case file commands
    // ----------------------------------------------------------------------

    localparam logic [7:0] OP_END           = 8'h00;
    localparam logic [7:0] OP_HEADER        = 8'h01;
    localparam logic [7:0] OP_DMA_WRITE     = 8'h02;
    localparam logic [7:0] OP_DMA_SYNC      = 8'h04;
    localparam logic [7:0] OP_STREAM_IN     = 8'h05;
    localparam logic [7:0] OP_STREAM_EXPECT = 8'h06;
    localparam logic [7:0] OP_STREAM_SYNC   = 8'h07;
    localparam logic [7:0] OP_WAIT          = 8'h08;
    localparam logic [7:0] OP_RING_WRITE    = 8'h09;
    localparam logic [7:0] OP_RING_POLL     = 8'h19;

    localparam int PROGRAM_WORDS = 2048;
    localparam logic [31:0] MAGIC = 32'h1A0C_0A43;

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
    logic        stream_out_ready = 1'b1;
    wire  [15:0] stream_out_data;

    logic        dma_req_valid = 1'b0;
    wire         dma_req_ready;
    logic        dma_req_write = 1'b0;
    logic [12:0] dma_req_addr = 13'h0000;
    logic [31:0] dma_req_wdata = 32'h0;
    wire         dma_rsp_valid;
    logic        dma_rsp_ready = 1'b1;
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

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------

    string test_name;
    string case_file;
    logic [127:0] program_words [0:PROGRAM_WORDS-1];
    int errors = 0;
    int cycle = 0;
    int watchdog_cycles = 200000;
    int out_matched = 0;
    int polls = 0;
    bit finished = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string what);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, what);
        if (errors >= 20) finish_bench();
    endtask

    task automatic finish_bench();
        if (finished) return;
        finished = 1'b1;
        if (errors == 0) begin
            $display("MANAGER PASS %s: %0d outputs and %0d registers checked in %0d cycles",
                     test_name, out_matched, polls, cycle);
            $display("BENCH PASS");
        end else begin
            $display("MANAGER FAIL %s: %0d errors, %0d outputs and %0d registers checked in %0d cycles",
                     test_name, errors, out_matched, polls, cycle);
            $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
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
    // Stream in
    // ----------------------------------------------------------------------

    logic [15:0] in_values[$];
    int          in_gaps[$];
    int          in_idle = 0;

    always @(negedge clk) begin
        if (in_values.size() > 0 && in_idle >= in_gaps[0]) begin
            stream_in_valid = 1'b1;
            stream_in_data = in_values[0];
            if (stream_in_ready === 1'b1) begin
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
    // Stream out against the model
    // ----------------------------------------------------------------------

    // set from the third edge after rst_n rises
    bit          core_out = 1'b0;
    logic [15:0] expect_values[$];
    logic [15:0] got_values[$];

    always @(negedge clk) begin
        if (core_out && stream_out_valid === 1'b1 && stream_out_ready)
            got_values.push_back(stream_out_data);
        while (got_values.size() > 0 && expect_values.size() > 0) begin
            logic [15:0] got;
            got = got_values.pop_front();
            if (got !== expect_values[0])
                fail($sformatf("stream_out result %0d is %h, the model gives %h", out_matched, got,
                               expect_values[0]));
            out_matched++;
            void'(expect_values.pop_front());
        end
    end

    // ----------------------------------------------------------------------
    // DMA writes
    // ----------------------------------------------------------------------

    logic [12:0] dma_addresses[$];
    logic [31:0] dma_data[$];

    always @(negedge clk) begin
        if (dma_addresses.size() > 0) begin
            dma_req_valid = 1'b1;
            dma_req_write = 1'b1;
            dma_req_addr = dma_addresses[0];
            dma_req_wdata = dma_data[0];
            if (dma_req_ready === 1'b1) begin
                void'(dma_addresses.pop_front());
                void'(dma_data.pop_front());
            end
        end else begin
            dma_req_valid = 1'b0;
            dma_req_write = 1'b0;
            dma_req_addr = 13'hxxxx;
            dma_req_wdata = 32'hxxxx_xxxx;
        end
        if (core_out && dma_rsp_valid === 1'b1)
            fail($sformatf("DMA response %h with no read issued", dma_rsp_rdata));
    end

    // ----------------------------------------------------------------------
    // Ring master
    // ----------------------------------------------------------------------

    logic [31:0] ring_received[$];
    logic [31:0] ring_partial;
    int          ring_bytes = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n && ring_out_valid === 1'b1) begin
            if (ring_out_frame === 1'b1) begin
                ring_partial = {ring_out_data, 24'h0};
                ring_bytes = 1;
            end else if (ring_bytes > 0) begin
                ring_partial[31 - 8 * ring_bytes -: 8] = ring_out_data;
                ring_bytes++;
            end
            if (ring_bytes == 4) begin
                ring_received.push_back(ring_partial);
                ring_bytes = 0;
            end
        end
    end

    function automatic logic [31:0] ring_packet(input bit write, input int node, input int address,
                                                input logic [15:0] data);
        return {write, node[2:0], 4'b0000, address[7:0], data};
    endfunction

    // one packet out and back, which must come back acknowledged
    task automatic ring_transfer(input logic [31:0] packet, output logic [31:0] back);
        int waited;
        for (int i = 0; i < 4; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_frame = i == 0;
            ring_in_data = packet[31 - 8 * i -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        waited = 0;
        while (ring_received.size() == 0 && waited < 64) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_received.size() == 0) begin
            fail($sformatf("ring packet %h did not come back", packet));
            back = 32'h0;
            return;
        end
        back = ring_received.pop_front();
        if (back[27] !== 1'b1)
            fail($sformatf("ring packet %h came back as %h, not acknowledged", packet, back));
    endtask

    task automatic ring_write(input int node, input int address, input logic [15:0] data,
                              input bit refused);
        logic [31:0] back;
        ring_transfer(ring_packet(1'b1, node, address, data), back);
        if (back[26] !== refused)
            fail($sformatf("ring write %h to node %0d came back with refused bit %b, the model gives %b",
                           data, node, back[26], refused));
    endtask

    task automatic ring_read(input int node, input int address, output logic [15:0] data);
        logic [31:0] back;
        ring_transfer(ring_packet(1'b0, node, address, 16'h0), back);
        data = back[15:0];
    endtask

    // SNAP, then wait until STATUS.busy clears
    task automatic ring_snapshot(input int node);
        logic [15:0] status;
        int tries;
        ring_write(node, 8'h02, 16'h0001, 1'b0);
        tries = 0;
        do begin
            ring_read(node, 8'h01, status);
            tries++;
        end while (status[2] === 1'b1 && tries < 20);
        if (status[2] !== 1'b0) fail($sformatf("STATUS.busy of node %0d stays set", node));
    endtask

    // ----------------------------------------------------------------------
    // Synchronisation with the case
    // ----------------------------------------------------------------------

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
            fail($sformatf("%0d results did not arrive (next expected %h)",
                           expect_values.size(), expect_values[0]));
        in_values.delete();
        in_gaps.delete();
        expect_values.delete();
    endtask

    task automatic dma_sync(input int timeout);
        int waited;
        waited = 0;
        while (dma_addresses.size() > 0 && waited < timeout) begin
            @(negedge clk);
            waited++;
        end
        if (dma_addresses.size() > 0)
            fail($sformatf("DMA did not take %0d writes", dma_addresses.size()));
        dma_addresses.delete();
        dma_data.delete();
    endtask

    // ----------------------------------------------------------------------
    // Command interpreter
    // ----------------------------------------------------------------------

    task automatic execute(input logic [127:0] word, output bit done);
        logic [7:0]  op;
        logic [23:0] a;
        logic [31:0] b, c, d;
        logic [15:0] value;
        int tries;
        {op, a, b, c, d} = word;
        done = 1'b0;
        case (op)
            OP_END: done = 1'b1;
            OP_DMA_WRITE: begin
                dma_addresses.push_back(a[12:0]);
                dma_data.push_back(b);
            end
            OP_DMA_SYNC: dma_sync(int'(a));
            OP_STREAM_IN: begin
                in_values.push_back(b[15:0]);
                in_gaps.push_back(int'(a));
            end
            OP_STREAM_EXPECT: expect_values.push_back(b[15:0]);
            OP_STREAM_SYNC: stream_sync(int'(a));
            OP_WAIT: repeat (int'(a)) @(negedge clk);
            OP_RING_WRITE: ring_write(int'(a), int'(b), c[15:0], d[1]);
            OP_RING_POLL: begin
                // registers from 0x10 up are read from a snapshot
                tries = 0;
                do begin
                    if (!d[16]) ring_snapshot(int'(a));
                    ring_read(int'(a), int'(b), value);
                    tries++;
                end while ((value & c[31:16]) !== (c[15:0] & c[31:16]) && tries < int'(d[15:0]));
                if ((value & c[31:16]) !== (c[15:0] & c[31:16]))
                    fail($sformatf("node %0d register %h is %h, the model gives %h under mask %h",
                                   a, b[7:0], value, c[15:0], c[31:16]));
                polls++;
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
        if (!$value$plusargs("test=%s", test_name)) test_name = "own_twice";
        case_file = {"tests/manager/", test_name, ".hex"};
        $readmemh(case_file, program_words);
        if (program_words[0][127:120] !== OP_HEADER || program_words[0][95:64] !== MAGIC) begin
            $display("ERROR: %s is missing or has no header", case_file);
            errors++;
            finish_bench();
            wait (1'b0);
        end
        watchdog_cycles = int'(program_words[0][119:96]);
        $display("test %s from %s, clk period %0.3f ns", test_name, case_file, period_ns);

        // both resets from time zero, released while the clocks run
        repeat (12) @(negedge clk);
        fork
            begin
                @(negedge clk);
                rst_n = 1'b1;
                repeat (3) @(posedge clk);
                core_out = 1'b1;
            end
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                repeat (3) @(posedge ring_clk);
            end
        join

        index = 1;
        done = 1'b0;
        while (!done && index < PROGRAM_WORDS) begin
            execute(program_words[index], done);
            index++;
        end
        if (!done) fail("the case file has no end");

        // late or extra results
        repeat (200) @(negedge clk);
        if (got_values.size() > 0)
            fail($sformatf("%0d results arrived that no sample explains (first %h)",
                           got_values.size(), got_values[0]));
        if (out_matched == 0)
            fail("no result was checked");
        if (polls == 0)
            fail("no register was checked");
        finish_bench();
    end

endmodule
