// ==========================================================================
// cgra_response_station.v : band-end response register of one port
// ==========================================================================

module cgra_response_station #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         granted,
    input  wire [7:0]   bank_valid,
    input  wire [23:0]  bank_port,
    input  wire [15:0]  bank_tag,
    input  wire [7:0]   bank_write,
    input  wire [7:0]   bank_half,
    input  wire [255:0] bank_data,
    output reg          rsp_valid,
    output reg          rsp_write,
    output reg  [1:0]   rsp_tag,
    output reg  [15:0]  rsp_data
);

    integer bank;

    reg        hit;
    reg        hit_write;
    reg [1:0]  hit_tag;
    reg [15:0] hit_data;
    reg [7:0]  selected;
    reg [15:0] half_data [0:7];
    reg [1:0]  granted_delay;

    wire       data_clk;

    // half-word of each bank output
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            selected[bank]  = bank_valid[bank] & (bank_port[3*bank +: 3] == PORT[2:0]);
            half_data[bank] = bank_half[bank] ? bank_data[32*bank+16 +: 16] : bank_data[32*bank +: 16];
        end
    end

    // Every bank has the same latency and a port issues one request per
    // cycle, so at most one bank holds a response for this port.
    always @(*) begin
        hit       = |selected;
        hit_write = |(selected & bank_write);
        hit_tag   = 2'd0;
        hit_data  = 16'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            hit_tag  = hit_tag | ({2{selected[bank]}} & bank_tag[2*bank +: 2]);
            hit_data = hit_data | ({16{selected[bank]}} & half_data[bank]);
        end
    end

    // response register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_write <= 1'b0;
            rsp_tag   <= 2'd0;
        end else begin
            rsp_valid <= hit;
            rsp_write <= hit_write;
            rsp_tag   <= hit_tag;
        end
    end

    // The port's taken flag rises at the edge at which a bank takes its
    // request, and the response stands in the bank output register two
    // edges later, every bank alike. The flag delayed by two edges is
    // therefore hit, but from flops, where hit itself comes over the band
    // too late to open a gate.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted_delay <= 2'd0;
        end else begin
            granted_delay <= {granted_delay[0], granted};
        end
    end

    // response data, test enable scan_en
    cgra_clock_gate u_gate (
        .clk         (clk),
        .enable      (granted_delay[1]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        rsp_data <= hit_data;
    end

endmodule
