// ==========================================================================
// cgra_stream_in.v : input stream pin buffer and row select
// ==========================================================================

module cgra_stream_in (
    input  wire        clk,
    input  wire        rst_n,

    // pins
    input  wire        pin_valid,
    output wire        pin_ready,
    input  wire [15:0] pin_data,

    // row of the next configuration, with its release
    input  wire        row_load,
    input  wire        row_next,

    // side A links of the first cluster
    output wire        row0_valid,
    output wire [15:0] row0_data,
    input  wire        row0_ready,
    output wire        row1_valid,
    output wire [15:0] row1_data,
    input  wire        row1_ready,

    output wire [15:0] accepted
);

    reg         load_pending;
    reg         row_pending;
    reg         row;
    reg         transfer;

    wire        buffer_valid;
    wire        buffer_ready;
    wire [15:0] buffer_data;

    // pin buffer
    cgra_stream_buffer #(
        .WIDTH (16)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (pin_valid),
        .in_ready  (pin_ready),
        .in_data   (pin_data),
        .out_valid (buffer_valid),
        .out_ready (buffer_ready),
        .out_data  (buffer_data)
    );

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
    assign row0_valid   = buffer_valid & ~row;
    assign row1_valid   = buffer_valid & row;
    assign row0_data    = buffer_data;
    assign row1_data    = buffer_data;
    assign buffer_ready = row ? row1_ready : row0_ready;

    // Samples accepted at the pins, registered first and counted one
    // edge later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transfer <= 1'b0;
        end else begin
            transfer <= pin_valid & pin_ready;
        end
    end

    cgra_counter u_accepted (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (16'd0),
        .step       (transfer),
        .value      (accepted)
    );

endmodule
