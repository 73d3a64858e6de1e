// ==========================================================================
// cgra_crossbar.v : cluster port queues, credits and response stations
// ==========================================================================

module cgra_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // cluster ports 0 to 3
    input  wire [3:0]   req_valid,
    input  wire [3:0]   req_write,
    input  wire [7:0]   req_tag,
    input  wire [51:0]  req_addr,
    input  wire [63:0]  req_data,
    output wire [3:0]   req_credit,
    output wire [3:0]   rsp_valid,
    output wire [3:0]   rsp_write,
    output wire [7:0]   rsp_tag,
    output wire [63:0]  rsp_data,

    // queue heads toward the banks
    output wire [31:0]  head_request,
    output wire [35:0]  head_word,
    output wire [3:0]   head_half,
    output wire [3:0]   head_write,
    output wire [7:0]   head_tag,
    output wire [127:0] head_data,
    output wire [15:0]  head_mask,
    input  wire [39:0]  bank_grant,

    // bank output registers
    input  wire [7:0]   bank_valid,
    input  wire [23:0]  bank_port,
    input  wire [15:0]  bank_tag,
    input  wire [7:0]   bank_write,
    input  wire [7:0]   bank_half,
    input  wire [255:0] bank_data,

    // DMA head toward the banks
    input  wire         dma_request,
    input  wire         dma_taken,
    output reg          dma_granted,
    output wire [15:0]  bank_waits
);

    localparam ENTRY = 37;

    integer bank;
    integer port;

    reg  [3:0]  pop;
    reg  [3:0]  valid_before;
    reg         dma_before;
    reg         waited;
    reg  [31:0] target;

    wire [3:0]  head_valid;

    wire [4*ENTRY-1:0] head_entry;

    genvar p;

    // bank of each request as a one-hot target, decoded before the queue
    always @(*) begin
        for (port = 0; port < 4; port = port + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                target[8*port+bank] = req_addr[13*port+10 +: 3] == bank[2:0];
            end
        end
    end

    // grants seen by each port
    always @(*) begin
        pop         = 4'd0;
        dma_granted = 1'b0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            pop         = pop | bank_grant[5*bank +: 4];
            dma_granted = dma_granted | bank_grant[5*bank+4];
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_port

            // Request queue at the band end. The credits bound its occupancy,
            // so the spare flag is not needed here.
            /* verilator lint_off PINCONNECTEMPTY */
            cgra_port_queue #(
                .WIDTH (ENTRY),
                .DEPTH (4),
                .LEAD  (8)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (req_valid[p]),
                .push_data  ({target[8*p +: 8], req_write[p], req_tag[2*p +: 2], req_addr[13*p +: 10], req_data[16*p +: 16]}),
                .take       (pop[p]),
                .head_valid (head_valid[p]),
                .head_data  (head_entry[ENTRY*p +: ENTRY]),
                .taken      (req_credit[p]),
                .spare_next ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // head fields, a store writes one half of the word
            assign head_request[8*p +: 8] = {8{head_valid[p]}} & head_entry[ENTRY*p + 29 +: 8];
            assign head_write[p]          = head_entry[ENTRY*p + 28];
            assign head_tag[2*p +: 2]     = head_entry[ENTRY*p + 26 +: 2];
            assign head_word[9*p +: 9]    = head_entry[ENTRY*p + 17 +: 9];
            assign head_half[p]           = head_entry[ENTRY*p + 16];
            assign head_data[32*p +: 32]  = {2{head_entry[ENTRY*p +: 16]}};
            assign head_mask[4*p +: 4]    = head_half[p] ? 4'b1100 : 4'b0011;

            // response station at the band end
            cgra_response_station #(
                .PORT (p)
            ) u_station (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .granted    (req_credit[p]),
                .bank_valid (bank_valid),
                .bank_port  (bank_port),
                .bank_tag   (bank_tag),
                .bank_write (bank_write),
                .bank_half  (bank_half),
                .bank_data  (bank_data),
                .rsp_valid  (rsp_valid[p]),
                .rsp_write  (rsp_write[p]),
                .rsp_tag    (rsp_tag[2*p +: 2]),
                .rsp_data   (rsp_data[16*p +: 16])
            );

        end
    endgenerate

    // Cycles in which a bank request waited. A head that was valid and did
    // not set its taken flag waited, so the count runs two edges late and
    // keeps the grants out of its logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_before <= 4'd0;
            dma_before   <= 1'b0;
            waited       <= 1'b0;
        end else begin
            valid_before <= head_valid;
            dma_before   <= dma_request;
            waited       <= (|(valid_before & ~req_credit)) | (dma_before & ~dma_taken);
        end
    end

    cgra_counter u_bank_waits (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (16'd0),
        .step       (waited),
        .value      (bank_waits)
    );

endmodule
