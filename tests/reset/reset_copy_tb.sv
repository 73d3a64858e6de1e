// ==========================================================================
// reset_copy_tb.sv : cross-domain reset copies under ring traffic
// ==========================================================================

`timescale 1ns / 1ps

module reset_copy_tb;

    localparam logic [7:0] STATUS        = 8'h01;
    localparam logic [7:0] SNAP          = 8'h02;
    localparam logic [7:0] CORE_REGISTER = 8'h20;
    localparam logic [7:0] MGR_STATE     = 8'h10;
    localparam logic [7:0] CLUSTER_STATE = 8'h12;

    // Configuration c has no PE work and names 8 + c as next, which
    // MGR_STATE shows once a START of c has been carried.
    localparam int PROGRAMS = 4;
    localparam int NEXT_BASE = 8;

    // Pin pulses by the rising edges of their own clock that they span,
    // taken in turn; the first spans none and must do nothing.
    localparam int PULSE_KINDS = 8;
    localparam int CORE_EDGES [PULSE_KINDS] = '{0, 1, 1, 2, 3, 6, 20, 64};
    localparam int RING_EDGES [PULSE_KINDS] = '{0, 1, 1, 2, 3, 6, 12, 1};

    // ======================================================================
    // Clocks
    // ======================================================================

    // Edges are scheduled at whole picoseconds, so that a rising edge of
    // ring_clk can fall exactly on one of clk.
    localparam real CLK_PERIOD  = 9.259;
    localparam real CLK_HIGH    = 4.630;
    localparam real RING_PERIOD = 37.037;
    localparam real RING_HIGH   = 18.519;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    real  clk_next_rise = 4.629;
    real  ring_next_rise = 5.100;
    real  ring_shift = 0.0;
    bit   ring_aligned = 1'b0;

    initial begin
        int edges;
        edges = 0;
        forever begin
            #(clk_next_rise - $realtime) clk = 1'b1;
            edges++;
            clk_next_rise = 4.629 + CLK_PERIOD * edges;
            #(CLK_HIGH) clk = 1'b0;
        end
    end

    // first rising edge of clk at or after a time
    function automatic real clk_rise_from(input real time_ns);
        int edges;
        edges = int'($ceil((time_ns - 4.629) / CLK_PERIOD - 1.0e-6));
        return 4.629 + CLK_PERIOD * edges;
    endfunction

    // A shift lengthens one cycle of ring_clk, which moves it against clk.
    // While aligned, each rising edge comes with the nearest one of clk.
    initial begin
        forever begin
            #(ring_next_rise - $realtime) ring_clk = 1'b1;
            ring_next_rise = $realtime + RING_PERIOD + ring_shift;
            ring_shift = 0.0;
            if (ring_aligned) ring_next_rise = clk_rise_from(ring_next_rise - CLK_PERIOD / 2.0);
            #(RING_HIGH) ring_clk = 1'b0;
        end
    end

    // ======================================================================
    // Design
    // ======================================================================

    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    logic        stream_in_valid = 1'b0;
    wire         stream_in_ready;
    wire         stream_out_valid;
    wire  [15:0] stream_out_data;
    logic        dma_req_valid = 1'b0;
    wire         dma_req_ready;
    logic [12:0] dma_req_addr = 13'h0000;
    logic [31:0] dma_req_wdata = 32'h0;
    wire         dma_rsp_valid;
    wire  [31:0] dma_rsp_rdata;
    logic [7:0]  ring_in_data = 8'h00;
    logic        ring_in_frame = 1'b0;
    logic        ring_in_valid = 1'b0;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    wire         ring_out_valid;
    wire  [7:0]  scan_out;

    inola_cgra dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'h00),
        .scan_out         (scan_out),
        .stream_in_valid  (stream_in_valid),
        .stream_in_ready  (stream_in_ready),
        .stream_in_data   (16'h0000),
        .stream_out_valid (stream_out_valid),
        .stream_out_ready (1'b1),
        .stream_out_data  (stream_out_data),
        .dma_req_valid    (dma_req_valid),
        .dma_req_ready    (dma_req_ready),
        .dma_req_write    (1'b1),
        .dma_req_addr     (dma_req_addr),
        .dma_req_wdata    (dma_req_wdata),
        .dma_rsp_valid    (dma_rsp_valid),
        .dma_rsp_ready    (1'b1),
        .dma_rsp_rdata    (dma_rsp_rdata),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (ring_in_frame),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .ring_out_valid   (ring_out_valid)
    );

    // ======================================================================
    // Reset copies
    // ======================================================================

    // Latencies of the reference model, given by the script
    int pin_edges = 0;
    int assert_edges = 0;
    int release_edges = 0;
    int slip_edges = -1;
    bit armed = 1'b0;

    // Readers in the order of the monitors: the cluster ports, then the
    // top's three nodes
    wire [6:0] core_copies = {dut.u_node_system.core_rst_ring_n, dut.u_node_memory.core_rst_ring_n,
                              dut.u_node_manager.core_rst_ring_n, dut.u_cluster3.core_rst_ring_n,
                              dut.u_cluster2.core_rst_ring_n, dut.u_cluster1.core_rst_ring_n,
                              dut.u_cluster0.core_rst_ring_n};
    wire [6:0] ring_copies = {dut.u_node_system.ring_rst_core_n, dut.u_node_memory.ring_rst_core_n,
                              dut.u_node_manager.ring_rst_core_n, dut.u_cluster3.ring_rst_core_n,
                              dut.u_cluster2.ring_rst_core_n, dut.u_cluster1.ring_rst_core_n,
                              dut.u_cluster0.ring_rst_core_n};
    wire [3:0] core_sources = {dut.u_cluster3.rst_n, dut.u_cluster2.rst_n, dut.u_cluster1.rst_n,
                               dut.u_cluster0.rst_n};
    wire [3:0] ring_sources = {dut.u_cluster3.ring_rst_n, dut.u_cluster2.ring_rst_n,
                               dut.u_cluster1.ring_rst_n, dut.u_cluster0.ring_rst_n};
    wire       core_effective;
    wire       ring_effective;

    reset_copy_monitor #(
        .RESET ("core reset")
    ) u_core_monitor (
        .own_clk       (clk),
        .read_clk      (ring_clk),
        .pin           (rst_n),
        .armed         (armed),
        .pin_edges     (pin_edges),
        .assert_edges  (assert_edges),
        .release_edges (release_edges),
        .slip_edges    (slip_edges),
        .sources       (core_sources),
        .copies        (core_copies),
        .effective     (core_effective)
    );

    reset_copy_monitor #(
        .RESET ("ring reset")
    ) u_ring_monitor (
        .own_clk       (ring_clk),
        .read_clk      (clk),
        .pin           (ring_rst_n),
        .armed         (armed),
        .pin_edges     (pin_edges),
        .assert_edges  (assert_edges),
        .release_edges (release_edges),
        .slip_edges    (slip_edges),
        .sources       (ring_sources),
        .copies        (ring_copies),
        .effective     (ring_effective)
    );

    // resets that took effect, as the pins give them
    int core_resets = 0;
    int ring_resets = 0;

    always @(negedge core_effective) core_resets++;
    always @(negedge ring_effective) ring_resets++;

    // ======================================================================
    // Verdict
    // ======================================================================

    int errors = 0;
    int watchdog_cycles = 400000;
    int cycle = 0;
    bit finished = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, what);
    endtask

    // ring writes by outcome, SNAP among them
    int carried = 0;
    int refused_at_once = 0;
    int abandoned = 0;
    int lost = 0;
    int whole_checks = 0;

    task automatic finish_bench();
        int total;
        if (finished) return;
        finished = 1'b1;
        total = errors + u_core_monitor.errors + u_ring_monitor.errors;
        $display("RESET COPIES core reset: %0d resets, %0d copy changes checked, %0d one edge later, %0d between edges, %0d at other edges",
                 u_core_monitor.falls, u_core_monitor.checked, u_core_monitor.slips,
                 u_core_monitor.between_edges, u_core_monitor.wrong_edges);
        $display("RESET COPIES ring reset: %0d resets, %0d copy changes checked, %0d one edge later, %0d between edges, %0d at other edges",
                 u_ring_monitor.falls, u_ring_monitor.checked, u_ring_monitor.slips,
                 u_ring_monitor.between_edges, u_ring_monitor.wrong_edges);
        $display("RING WRITES %0d carried (%0d checked whole), %0d refused at once, %0d abandoned in a core reset, %0d lost in a ring reset",
                 carried, whole_checks, refused_at_once, abandoned, lost);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", total);
        end
        $finish;
    endtask

    always @(posedge clk) begin
        if (cycle > watchdog_cycles && !finished) begin
            fail($sformatf("watchdog time-out after %0d cycles", cycle));
            finish_bench();
        end
    end

    // ======================================================================
    // DMA writes
    // ======================================================================

    // ready before the rising edge takes the write
    task automatic dma_write(input logic [12:0] address, input logic [31:0] data);
        @(negedge clk);
        dma_req_valid = 1'b1;
        dma_req_addr = address;
        dma_req_wdata = data;
        while (dma_req_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        dma_req_valid = 1'b0;
    endtask

    // ======================================================================
    // Ring master
    // ======================================================================

    logic [31:0] ring_received[$];
    logic [31:0] ring_partial;
    int          ring_bytes = 0;
    event        write_sent;

    always @(negedge ring_clk) begin
        if (!ring_effective) begin
            ring_bytes = 0;
        end else if (ring_out_valid === 1'b1) begin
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

    // The ring takes no bytes while in reset, and a packet that a ring
    // reset cuts never comes back.
    task automatic ring_exchange(input logic [31:0] packet, output logic [31:0] back, output bit gone);
        int waited;
        int resets;
        do begin
            while (!ring_effective) @(negedge ring_clk);
            repeat (2) @(negedge ring_clk);
        end while (!ring_effective);
        ring_received.delete();
        resets = ring_resets;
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
        if (packet[31] && packet[23:16] == CORE_REGISTER) -> write_sent;
        waited = 0;
        while (ring_received.size() == 0 && waited < 48) begin
            @(negedge ring_clk);
            waited++;
        end
        gone = ring_received.size() == 0;
        back = gone ? 32'h0 : ring_received.pop_front();
        if (gone && ring_resets == resets)
            fail($sformatf("ring packet %h did not come back, with no ring reset", packet));
        if (!gone && (back[31:28] !== packet[31:28] || back[27] !== 1'b1 || back[25:16] !== packet[25:16]
                      || (packet[31] && back[15:0] !== packet[15:0])))
            fail($sformatf("ring packet %h came back as %h", packet, back));
    endtask

    // STATUS of a node; gone when a ring reset took the packet
    task automatic read_status(input int node, output logic [15:0] status, output bit gone);
        logic [31:0] back;
        ring_exchange(ring_packet(1'b0, node, STATUS, 16'h0), back, gone);
        status = back[15:0];
    endtask

    // ======================================================================
    // Write rule
    // ======================================================================

    // A write addressed to a node comes back refused, with STATUS.refused
    // then set, or is carried whole to the core. One that the node had
    // accepted is abandoned, with STATUS.refused set, only if a core reset
    // took effect in the meantime, and a ring reset may drop it.
    typedef enum int {CARRIED, REFUSED, ABANDONED, LOST} outcome_t;

    task automatic checked_write(input int node, input int address, input logic [15:0] data,
                                 output outcome_t outcome);
        logic [31:0] back;
        logic [15:0] status;
        bit gone;
        int core_before;
        int ring_before;
        int tries;
        core_before = core_resets;
        ring_before = ring_resets;
        ring_exchange(ring_packet(1'b1, node, address, data), back, gone);
        if (gone) begin
            outcome = LOST;
            lost++;
            return;
        end

        // refused in byte 0
        if (back[26] === 1'b1) begin
            outcome = REFUSED;
            refused_at_once++;
            read_status(node, status, gone);
            if (!gone && ring_resets == ring_before && status[1] !== 1'b1)
                fail($sformatf("write %h to node %0d register %h came back refused with STATUS %h",
                               data, node, 8'(address), status));
            clear_refused(node);
            return;
        end

        // accepted: the handshake ends
        tries = 0;
        do begin
            read_status(node, status, gone);
            tries++;
        end while (!gone && status[2] === 1'b1 && tries < 40);
        if (gone || ring_resets != ring_before) begin
            outcome = LOST;
            lost++;
            return;
        end
        if (status[2] !== 1'b0)
            fail($sformatf("STATUS.busy of node %0d stays set after write %h", node, data));
        if (status[1] === 1'b1) begin
            outcome = ABANDONED;
            abandoned++;
            if (core_resets == core_before)
                fail($sformatf("write %h to node %0d register %h was accepted, then refused with no core reset",
                               data, node, 8'(address)));
            clear_refused(node);
            return;
        end
        outcome = CARRIED;
        carried++;
    endtask

    // write 1 to STATUS.refused until it reads clear
    task automatic clear_refused(input int node);
        logic [15:0] status;
        bit gone;
        for (int tries = 0; tries < 40; tries++) begin
            read_status(node, status, gone);
            if (!gone && status[1] === 1'b0) return;
            write_status_clear(node);
        end
        fail($sformatf("STATUS.refused of node %0d could not be cleared", node));
    endtask

    // the clearing write, whose outcome the next read of STATUS shows
    task automatic write_status_clear(input int node);
        logic [31:0] back;
        bit gone;
        ring_exchange(ring_packet(1'b1, node, STATUS, 16'h0002), back, gone);
    endtask

    // SNAP, then a snapshot register; gone when a reset spoilt it
    task automatic snapshot_read(input int node, input logic [7:0] address, output logic [15:0] value,
                                 output bit gone);
        logic [31:0] back;
        outcome_t outcome;
        for (int tries = 0; tries < 10; tries++) begin
            checked_write(node, SNAP, 16'h0001, outcome);
            if (outcome == CARRIED) begin
                ring_exchange(ring_packet(1'b0, node, address, 16'h0), back, gone);
                value = back[15:0];
                return;
            end
        end
        gone = 1'b1;
        value = 16'h0;
        fail($sformatf("no snapshot of node %0d could be taken", node));
    endtask

    // A carried write must show whole in the core: PE_ENABLE in
    // CLUSTER_STATE, or the configuration that START named as the
    // manager's next one. A core reset since may have cleared it.
    task automatic check_whole(input int node, input logic [15:0] data, input int core_before,
                               input int ring_before);
        logic [15:0] value;
        bit gone;
        int tries;
        if (node < 4) begin
            snapshot_read(node, CLUSTER_STATE, value, gone);
            if (gone || ring_resets != ring_before) return;
            whole_checks++;
            if (value[11:8] !== data[3:0] && !(core_resets != core_before && value[11:8] === 4'hF))
                fail($sformatf("PE_ENABLE of node %0d reads %h after write %h was carried",
                               node, value[11:8], data));
        end else begin
            tries = 0;
            do begin
                snapshot_read(node, MGR_STATE, value, gone);
                tries++;
            end while (!gone && value[1:0] !== 2'b10 && tries < 5);
            if (gone || ring_resets != ring_before) return;
            whole_checks++;
            if (core_resets == core_before
                && (value[1:0] !== 2'b10 || value[10:6] !== NEXT_BASE + data[4:0]))
                fail($sformatf("MGR_STATE reads %h after START %h was carried", value, data));
        end
    endtask

    // Writes of PE_ENABLE and START at random, with every rule checked
    bit stop_traffic = 1'b0;
    bit traffic_done = 1'b0;
    logic [15:0] last_enable [4];

    task automatic traffic();
        int node;
        logic [15:0] data;
        outcome_t outcome;
        int core_before;
        int ring_before;
        while (!stop_traffic) begin
            node = $urandom_range(0, 4);
            data = node < 4 ? 16'($urandom) : 16'($urandom_range(0, PROGRAMS - 1));
            if (node < 4) last_enable[node] = data;
            core_before = core_resets;
            ring_before = ring_resets;
            checked_write(node, CORE_REGISTER, data, outcome);
            if (outcome == CARRIED) check_whole(node, data, core_before, ring_before);
        end
        traffic_done = 1'b1;
    endtask

    // A core register never takes a value that no write carried: each
    // change of PE_ENABLE is the last value written to its node, or all
    // ones in a core reset.
    wire [15:0] enables = {dut.u_cluster3.u_control.pe_enable, dut.u_cluster2.u_control.pe_enable,
                           dut.u_cluster1.u_control.pe_enable, dut.u_cluster0.u_control.pe_enable};

    for (genvar node = 0; node < 4; node++) begin : watch
        always @(enables[4*node +: 4]) begin
            if (armed && enables[4*node +: 4] !== last_enable[node][3:0]
                && !(enables[4*node +: 4] === 4'hF && !core_effective))
                fail($sformatf("PE_ENABLE of node %0d became %h, which no write carried", node,
                               enables[4*node +: 4]));
        end
    end

    // ======================================================================
    // Resets
    // ======================================================================

    // A pulse of one pin, falling before the next rising edge of its own
    // clock and rising after the last edge that it spans
    task automatic pin_pulse(input bit core, input int edges, input real lead, input real lag);
        real next_rise;
        #(0.01);
        next_rise = core ? clk_next_rise : ring_next_rise;
        while (next_rise - lead < $realtime + 0.01) begin
            if (core) @(posedge clk); else @(posedge ring_clk);
            #(0.01);
            next_rise = core ? clk_next_rise : ring_next_rise;
        end
        if (edges == 0) begin
            #(next_rise + lag - $realtime);
            if (core) rst_n = 1'b0; else ring_rst_n = 1'b0;
            #(0.3);
        end else begin
            #(next_rise - lead - $realtime);
            if (core) rst_n = 1'b0; else ring_rst_n = 1'b0;
            if (core) repeat (edges) @(posedge clk); else repeat (edges) @(posedge ring_clk);
            #(lag);
        end
        if (core) rst_n = 1'b1; else ring_rst_n = 1'b1;
    endtask

    // Each trial asserts one reset alone, the core and the ring in turn,
    // with a pulse of the next kind and ring_clk moved against clk. Half
    // the trials start it in a ring write's handshake, and every fifth
    // runs with the rising edges of ring_clk on those of clk.
    int trials = 40;

    task automatic trial(input int index);
        bit core;
        int edges;
        real period;
        real lead;
        real lag;
        int settle;
        core = index % 2 == 0;
        edges = core ? CORE_EDGES[(index / 2) % PULSE_KINDS] : RING_EDGES[(index / 2) % PULSE_KINDS];
        period = core ? CLK_PERIOD : RING_PERIOD;
        ring_shift = 0.001 * real'($urandom_range(1, 9258));
        ring_aligned = index % 5 == 4;
        repeat (3) @(posedge ring_clk);
        if (index % 4 < 2) begin
            @(write_sent);
            #(0.001 * real'($urandom_range(0, 8 * 37037)));
        end else begin
            repeat ($urandom_range(20, 300)) @(posedge clk);
        end
        lead = index % 3 == 0 ? 0.05 : 0.001 * real'($urandom_range(50, int'(1000.0 * period) - 50));
        lag = index % 3 == 1 ? 0.05 : 0.001 * real'($urandom_range(50, int'(1000.0 * period / 2.0)));
        pin_pulse(core, edges, lead, lag);

        // the copies come back well after the reset ends
        settle = pin_edges + release_edges + 8;
        repeat (settle) @(posedge ring_clk);
        ring_aligned = 1'b0;
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    initial begin
        int seed;
        if (!$value$plusargs("pin_edges=%d", pin_edges)
            || !$value$plusargs("assert_edges=%d", assert_edges)
            || !$value$plusargs("release_edges=%d", release_edges)
            || !$value$plusargs("slip_edges=%d", slip_edges)
            || pin_edges < 1 || pin_edges > 16 || assert_edges < 1 || release_edges <= assert_edges
            || slip_edges < 0) begin
            fail("the reference model's reset latencies were not given (+pin_edges, +assert_edges, +release_edges, +slip_edges)");
            finish_bench();
            wait (1'b0);
        end
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        void'($value$plusargs("trials=%d", trials));
        $display("reset copies: %0d trials; the pin acts at edge %0d, a copy is asserted at edge %0d and released at edge %0d, %0d later in the setup window",
                 trials, pin_edges, assert_edges, release_edges, slip_edges);
        foreach (last_enable[i]) last_enable[i] = 16'h000F;

        // both pins low from time zero, the checks armed once every copy
        // must be asserted
        repeat (4 * (pin_edges + release_edges)) @(posedge ring_clk);
        armed = 1'b1;
        repeat (2) @(posedge ring_clk);
        fork
            begin
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        repeat (pin_edges + release_edges + 4) @(posedge ring_clk);

        for (int c = 0; c < PROGRAMS; c++) begin
            dma_write(13'h1000 + 13'(32 * c), 32'((NEXT_BASE + c) << 2 | 2));
            for (int word = 1; word <= 16; word++) dma_write(13'h1000 + 13'(32 * c + word), 32'h0);
        end

        fork
            traffic();
        join_none
        for (int index = 0; index < trials; index++) trial(index);
        stop_traffic = 1'b1;
        wait (traffic_done);

        if (u_core_monitor.falls == 0 || u_ring_monitor.falls == 0)
            fail("a reset never took effect");
        if (u_core_monitor.checked == 0 || u_ring_monitor.checked == 0)
            fail("no change of a copy was checked");
        if (carried == 0 || refused_at_once + abandoned == 0)
            fail("the ring writes were never both carried and refused");
        finish_bench();
    end

endmodule
