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
    input  wire             in_allow,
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

    assign push = in_valid & in_ready;
    assign pop  = out_valid & out_ready;

    // occupancy
    always @(*) begin
        next_out_valid    = out_valid;
        next_second_valid = second_valid;
        if (pop) begin
            next_out_valid    = second_valid | push;
            next_second_valid = second_valid & push;
        end else if (push) begin
            next_out_valid    = 1'b1;
            next_second_valid = out_valid;
        end
    end

    // in_ready is a flop of its own, so the pin sees no logic behind it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            second_valid <= 1'b0;
            in_ready     <= 1'b0;
        end else begin
            out_valid    <= next_out_valid;
            second_valid <= next_second_valid;
            in_ready     <= ~next_second_valid & in_allow;
        end
    end

    // entries
    always @(posedge clk) begin
        if (pop) begin
            if (second_valid) begin
                out_data <= second_data;
            end else if (push) begin
                out_data <= in_data;
            end
        end else if (push && !out_valid) begin
            out_data <= in_data;
        end
    end

    always @(posedge clk) begin
        if (push && (second_valid || (out_valid && !pop))) begin
            second_data <= in_data;
        end
    end

endmodule
