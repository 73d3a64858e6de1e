// ==========================================================================
// cgra_stream_out.v : output stream row select and pin buffer
// ==========================================================================

module cgra_stream_out (
    input  wire        clk,
    input  wire        rst_n,

    // side A links of the last cluster
    input  wire        row0_valid,
    input  wire [15:0] row0_data,
    output wire        row0_ready,
    input  wire        row1_valid,
    input  wire [15:0] row1_data,
    output wire        row1_ready,

    // row of the next configuration, with its release
    input  wire        row_load,
    input  wire        row_next,

    // pins
    output wire        pin_valid,
    input  wire        pin_ready,
    output wire [15:0] pin_data,

    output wire [15:0] delivered
);

    reg         load_pending;
    reg         row_pending;
    reg         row;
    reg         transfer;

    wire        buffer_valid;
    wire        buffer_ready;
    wire [15:0] buffer_data;

    // The row changes at the edge at which the PEs take the release,
    // one edge after the cluster input registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            row_pending  <= 1'b0;
            row          <= 1'b0;
        end else begin
            load_pending <= row_load;
            row_pending  <= row_next;
            if (load_pending) begin
                row <= row_pending;
            end
        end
    end

    // row select
    assign buffer_valid = row ? row1_valid : row0_valid;
    assign buffer_data  = row ? row1_data : row0_data;
    assign row0_ready   = buffer_ready & ~row;
    assign row1_ready   = buffer_ready & row;

    // pin buffer
    cgra_stream_buffer #(
        .WIDTH (16)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (buffer_valid),
        .in_ready  (buffer_ready),
        .in_data   (buffer_data),
        .out_valid (pin_valid),
        .out_ready (pin_ready),
        .out_data  (pin_data)
    );

    // Samples delivered at the pins, registered first and counted one
    // edge later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer <= 1'b0;
        end else begin
            transfer <= pin_valid & pin_ready;
        end
    end

    cgra_counter u_delivered (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (16'd0),
        .step       (transfer),
        .value      (delivered)
    );

endmodule
