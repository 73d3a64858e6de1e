// ==========================================================================
// cgra_link_segment.v : two-entry registered link output segment
// ==========================================================================

module cgra_link_segment #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             can_accept,
    output wire             room_if_push,
    output wire             room_if_idle,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire pop = head_valid & out_ready;

    wire skid_valid_next = ~pop & (skid_valid | (head_valid & push));

    // occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= skid_valid | push | (head_valid & ~pop);
            skid_valid <= skid_valid_next;
        end
    end

    // head entry
    always @(posedge clk) begin
        if ((pop | ~head_valid) & (skid_valid | push)) begin
            head_data <= skid_valid ? skid_data : push_data;
        end
    end

    // skid entry
    always @(posedge clk) begin
        if (~pop & head_valid & push) begin
            skid_data <= push_data;
        end
    end

    // accept only while the skid entry is free, so ready is a register
    assign can_accept = ~skid_valid;

    // room in the next cycle with and without a push in this one
    assign room_if_push = pop | ~head_valid;
    assign room_if_idle = pop | ~skid_valid;
    assign out_valid  = head_valid;
    assign out_data   = head_data;

endmodule
