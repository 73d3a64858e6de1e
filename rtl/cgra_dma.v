// ==========================================================================
// cgra_dma.v : host DMA port to the banks and context SRAMs
// ==========================================================================

module cgra_dma (
    input  wire         clk,
    input  wire         rst_n,

    // host port
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [12:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [31:0]  rsp_rdata,

    // head toward the banks, crossbar port 4
    output wire         bank_valid,
    output wire [2:0]   bank_index,
    output wire [8:0]   bank_word,
    output wire         bank_write,
    output wire [31:0]  bank_data,
    input  wire         bank_granted,

    // bank output registers
    input  wire [7:0]   bank_out_valid,
    input  wire [23:0]  bank_out_port,
    input  wire [7:0]   bank_out_write,
    input  wire [255:0] bank_out_data,

    // context SRAMs through the manager's port
    output wire         context_valid,
    output wire         context_write,
    output wire         context_select,
    output wire [8:0]   context_word,
    output wire [31:0]  context_data,
    input  wire         context_rsp_valid,
    input  wire [31:0]  context_rsp_data
);

    localparam [2:0] PORT_DMA = 3'd4;

    integer bank;

    reg  [2:0]  reads;
    reg  [2:0]  next_reads;
    reg  [2:0]  empty_delay;
    reg         bank_hit;
    reg  [31:0] bank_hit_data;
    reg         selected;

    wire        head_valid;
    wire        head_ready;
    wire        head_write;
    wire [12:0] head_addr;
    wire [31:0] head_wdata;
    wire        head_bank;
    wire        head_context;
    wire        head_empty;
    wire        accept_read;
    wire        deliver;
    wire        push;
    wire [31:0] push_data;

    // request buffer at the pins
    cgra_stream_buffer #(
        .WIDTH (46)
    ) u_request (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (req_valid),
        .in_ready  (req_ready),
        .in_data   ({req_write, req_addr, req_wdata}),
        .in_allow  (next_reads != 3'd4),
        .out_valid (head_valid),
        .out_ready (head_ready),
        .out_data  ({head_write, head_addr, head_wdata})
    );

    // address map
    assign head_bank    = ~head_addr[12];
    assign head_context = head_addr[12:10] == 3'b100;
    assign head_empty   = head_addr[12] & (head_addr[11:10] != 2'b00);

    // Only a bank can refuse the head. Context SRAMs give the DMA priority,
    // and the empty range needs no resource.
    assign head_ready = head_bank ? bank_granted : 1'b1;

    assign bank_valid = head_valid & head_bank;
    assign bank_index = head_addr[11:9];
    assign bank_word  = head_addr[8:0];
    assign bank_write = head_write;
    assign bank_data  = head_wdata;

    assign context_valid  = head_valid & head_context;
    assign context_write  = head_write;
    assign context_select = head_addr[9];
    assign context_word   = head_addr[8:0];
    assign context_data   = head_wdata;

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

    // response queue
    cgra_port_queue #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_response (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (push),
        .push_data  (push_data),
        .pop        (deliver),
        .head_valid (rsp_valid),
        .head_data  (rsp_rdata)
    );

    assign deliver = rsp_valid & rsp_ready;

    // The response queue holds every read that is accepted and not yet
    // delivered, so the port stops taking reads at four.
    assign accept_read = req_valid & req_ready & ~req_write;

    always @(*) begin
        next_reads = reads;
        if (accept_read && !deliver) begin
            next_reads = reads + 3'd1;
        end else if (deliver && !accept_read) begin
            next_reads = reads - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads <= 3'd0;
        end else begin
            reads <= next_reads;
        end
    end

endmodule
