// ==========================================================================
// cgra_dma.v : host DMA port to the banks and context SRAMs
// ==========================================================================

module cgra_dma (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // host port
    input  wire         req_valid,
    output reg          req_ready,
    input  wire         req_write,
    input  wire [12:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output reg          rsp_valid,
    input  wire         rsp_ready,
    output reg  [31:0]  rsp_rdata,

    // head toward the banks, crossbar port 4
    output wire         bank_valid,
    output wire         head_taken,
    output wire [7:0]   bank_request,
    output wire [8:0]   bank_word,
    output wire         bank_write,
    output wire [31:0]  bank_data,
    input  wire         bank_granted,

    // bank output registers
    input  wire [7:0]   bank_out_valid,
    input  wire [23:0]  bank_out_port,
    input  wire [7:0]   bank_out_write,
    input  wire [255:0] bank_out_data,

    // context SRAMs through the manager's port, one valid for each SRAM
    output wire [1:0]   context_valid,
    output wire         context_write,
    output wire [8:0]   context_word,
    output wire [31:0]  context_data,
    input  wire         context_rsp_valid,
    input  wire [31:0]  context_rsp_data
);

    localparam [2:0] PORT_DMA = 3'd4;

    integer bank;

    reg  [7:0]  bank_target;
    reg  [1:0]  context_target;
    reg  [3:0]  reads;
    reg  [3:0]  reads_kept;
    reg  [3:0]  reads_added;
    reg  [2:0]  empty_delay;
    reg         bank_hit;
    reg  [31:0] bank_hit_data;
    reg         selected;
    reg         reads_before;
    reg  [1:0]  response_write;
    reg  [1:0]  response_read;
    reg  [2:0]  response_count;
    reg         response_waiting;
    reg  [2:0]  count_held;
    reg  [2:0]  count_loaded;

    wire        head_valid;
    wire        head_take;
    wire        spare_next;
    wire        head_empty;
    wire [1:0]  head_context;
    wire [7:0]  head_bank;
    wire        head_write;
    wire [8:0]  head_word;
    wire [31:0] head_wdata;
    wire        empty_target;
    wire        accept_read;
    wire        deliver;
    wire        reload;
    wire        push;
    wire [31:0] push_data;
    wire        rdata_clk;

    wire [127:0] responses;

    // Address map, decoded before the queue into one-hot targets so that
    // the banks and the context port see flops.
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_target[bank] = ~req_addr[12] & (req_addr[11:9] == bank[2:0]);
        end
        context_target[0] = req_addr[12:9] == 4'b1000;
        context_target[1] = req_addr[12:9] == 4'b1001;
    end

    assign empty_target = req_addr[12] & (req_addr[11:10] != 2'b00);

    // request queue at the pins, with the eleven targets as its lead bits
    cgra_port_queue #(
        .WIDTH (53),
        .DEPTH (4),
        .LEAD  (11)
    ) u_request (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (req_valid & req_ready),
        .push_data  ({empty_target, context_target, bank_target, req_write, req_addr[8:0], req_wdata}),
        .take       (head_take),
        .head_valid (head_valid),
        .head_data  ({head_empty, head_context, head_bank, head_write, head_word, head_wdata}),
        .taken      (head_taken),
        .spare_next (spare_next)
    );

    // The ready pin is a flop. It counts the entry that leaves at the next
    // edge as occupied, so it never waits on this cycle's bank grant.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_ready <= 1'b0;
        end else if (accept_read) begin
            req_ready <= spare_next & ~reads_added[3];
        end else begin
            req_ready <= spare_next & ~reads_kept[3];
        end
    end

    // Only a bank can refuse the head. Context SRAMs give the DMA priority,
    // and the empty range needs no resource.
    assign bank_valid   = head_valid & (head_bank != 8'd0);
    assign bank_request = {8{head_valid}} & head_bank;
    assign head_take    = bank_valid ? bank_granted : head_valid;

    assign bank_word  = head_word;
    assign bank_write = head_write;
    assign bank_data  = head_wdata;

    assign context_valid = {2{head_valid}} & head_context;
    assign context_write = head_write;
    assign context_word  = head_word;
    assign context_data  = head_wdata;

    // A read of the empty range returns 0 with the latency of a bank read,
    // so responses stay in request order.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            empty_delay <= 3'd0;
        end else begin
            empty_delay <= {empty_delay[1:0], head_valid & head_empty & ~head_write};
        end
    end

    // bank read data for this port
    always @(*) begin
        bank_hit      = 1'b0;
        bank_hit_data = 32'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            selected      = bank_out_valid[bank] & ~bank_out_write[bank] & (bank_out_port[3*bank +: 3] == PORT_DMA);
            bank_hit      = bank_hit | selected;
            bank_hit_data = bank_hit_data | ({32{selected}} & bank_out_data[32*bank +: 32]);
        end
    end

    assign push      = bank_hit | context_rsp_valid | empty_delay[2];
    assign push_data = bank_hit_data | ({32{context_rsp_valid}} & context_rsp_data);

    // Responses. The pins are driven by the head register, and a four-entry
    // buffer behind it takes every response, so that the buffer's writes
    // never wait on the ready pin. A response that finds the buffer empty
    // and the head free passes into the head at once and leaves the buffer
    // at the same edge. The ready pin only chooses whether the head reloads,
    // between values formed from registers.
    assign deliver = rsp_valid & rsp_ready;
    assign reload  = ~rsp_valid | rsp_ready;

    always @(*) begin
        response_waiting = (response_count != 3'd0) | push;
        count_held       = push ? response_count + 3'd1 : response_count;
        count_loaded     = response_waiting ? count_held - 3'd1 : count_held;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_write <= 2'd0;
            response_read  <= 2'd0;
            response_count <= 3'd0;
            rsp_valid      <= 1'b0;
        end else begin
            if (push) begin
                response_write <= response_write + 2'd1;
            end
            if (reload) begin
                response_count <= count_loaded;
                rsp_valid      <= response_waiting;
                if (response_waiting) begin
                    response_read <= response_read + 2'd1;
                end
            end else begin
                response_count <= count_held;
            end
        end
    end

    // At most four reads are open and the head holds one of them whenever
    // the buffer holds any, so the entry at the write pointer is always free
    // and takes the data in every cycle. Only the pointer waits on push.
    // Each entry has its own gate (test enable scan_en), open while the
    // pointer is at it and a read is open. push comes over the band from
    // the bank outputs, too late to gate, but it never comes without an
    // open read, and reads is a flop.
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : response
            localparam [1:0] INDEX = e;

            wire        entry_clk;
            reg  [31:0] word;

            cgra_clock_gate u_gate (
                .clk         (clk),
                .enable      (reads[0] & (response_write == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= push_data;
            end

            assign responses[32*e +: 32] = word;
        end
    endgenerate

    // The head reloads on the ready pin, too late to gate, so its gate
    // (test enable scan_en) opens on a superset from flops and the hold on
    // the ready pin stays. With no read open in this cycle or the one
    // before, the last load wrote 0 and nothing is pushed, so the head
    // keeps 0 as before. reads_before is set in reset, so that the head is
    // cleared then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_before <= 1'b1;
        end else begin
            reads_before <= reads[0];
        end
    end

    cgra_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (reads[0] | reads_before),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (reload) begin
            rsp_rdata <= (response_count != 3'd0) ? responses[32*response_read +: 32] : push_data;
        end
    end

    // The head and the buffer hold every read that is accepted and not yet
    // delivered, so the port stops taking reads at four. The count is a
    // thermometer code (bit k set while more than k reads are open), formed
    // both ways ahead of the request pins, which only choose.
    assign accept_read = req_valid & req_ready & ~req_write;

    always @(*) begin
        reads_kept  = deliver ? {1'b0, reads[3:1]} : reads;
        reads_added = deliver ? reads : {reads[2:0], 1'b1};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads <= 4'd0;
        end else if (accept_read) begin
            reads <= reads_added;
        end else begin
            reads <= reads_kept;
        end
    end

endmodule
