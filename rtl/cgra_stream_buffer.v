// ==========================================================================
// cgra_stream_buffer.v : two-entry buffer with registered handshake
// ==========================================================================

module cgra_stream_buffer #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             second_valid;
    reg [WIDTH-1:0] second_data;
    reg             next_out_valid;
    reg             next_second_valid;

    wire push;
    wire pop;

    // in_ready is high only while the second entry is free, so a push
    // never meets a full buffer
    assign push = in_valid & in_ready;
    assign pop  = out_valid & out_ready;

    // Occupancy. Either side may be a pin, so each handshake is the last
    // select in front of the flops.
    always @(*) begin
        if (push) begin
            next_out_valid    = 1'b1;
            next_second_valid = out_valid & ~pop;
        end else begin
            next_out_valid    = second_valid | (out_valid & ~pop);
            next_second_valid = second_valid & ~pop;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            second_valid <= 1'b0;
            in_ready     <= 1'b0;
        end else begin
            out_valid    <= next_out_valid;
            second_valid <= next_second_valid;
            in_ready     <= ~next_second_valid;
        end
    end

    // Entries. The head reloads whenever it is free or leaves, and the
    // second entry takes every push. A word loaded without a push is never
    // marked valid, so neither enable waits on the other side's handshake.
    always @(posedge clk) begin
        if (!out_valid || out_ready) begin
            out_data <= second_valid ? second_data : in_data;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            second_data <= in_data;
        end
    end

endmodule
