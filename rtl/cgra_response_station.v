// ==========================================================================
// cgra_response_station.v : band-end response register of one port
// ==========================================================================

module cgra_response_station #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   bank_valid,
    input  wire [23:0]  bank_port,
    input  wire [23:0]  bank_tag,
    input  wire [7:0]   bank_write,
    input  wire [7:0]   bank_half,
    input  wire [255:0] bank_data,
    output reg          rsp_valid,
    output reg          rsp_write,
    output reg  [2:0]   rsp_tag,
    output reg  [15:0]  rsp_data
);

    integer bank;

    reg        hit;
    reg        hit_write;
    reg [2:0]  hit_tag;
    reg [15:0] hit_data;
    reg        selected;

    // Every bank has the same latency and a port issues one request per
    // cycle, so at most one bank holds a response for this port.
    always @(*) begin
        hit       = 1'b0;
        hit_write = 1'b0;
        hit_tag   = 3'd0;
        hit_data  = 16'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            selected  = bank_valid[bank] & (bank_port[3*bank +: 3] == PORT[2:0]);
            hit       = hit | selected;
            hit_write = hit_write | (selected & bank_write[bank]);
            hit_tag   = hit_tag | ({3{selected}} & bank_tag[3*bank +: 3]);
            if (bank_half[bank]) begin
                hit_data = hit_data | ({16{selected}} & bank_data[32*bank+16 +: 16]);
            end else begin
                hit_data = hit_data | ({16{selected}} & bank_data[32*bank +: 16]);
            end
        end
    end

    // response register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_write <= 1'b0;
            rsp_tag   <= 3'd0;
        end else begin
            rsp_valid <= hit;
            rsp_write <= hit_write;
            rsp_tag   <= hit_tag;
        end
    end

    always @(posedge clk) begin
        if (hit) begin
            rsp_data <= hit_data;
        end
    end

endmodule
