// ==========================================================================
// cgra_ring_stage.v : ring pin register
// ==========================================================================

module cgra_ring_stage (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire [7:0] in_data,
    input  wire       in_frame,
    input  wire       in_valid,
    output reg  [7:0] out_data,
    output reg        out_frame,
    output reg        out_valid
);

    // control
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_frame <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_frame <= in_frame;
            out_valid <= in_valid;
        end
    end

    // byte
    always @(posedge ring_clk) begin
        out_data <= in_data;
    end

endmodule
