// ==========================================================================
// cgra_link_segment.v : two-entry registered link output segment
// ==========================================================================

module cgra_link_segment #(
    parameter WIDTH = 16,
    parameter GATED = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             push,
    input  wire             push_early,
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

    // With GATED, each data entry is clocked through a gate of its own. The
    // head loads only from the skid entry or a push, and the skid entry
    // only from a push behind a valid head. push_early, formed from
    // registers, is 1 in every cycle in which push may be; push and pop
    // come too late for a gate's enable, so the hold selects stay. scan_en
    // opens the gates for shift, as every register gate added for power.
    wire head_clk;
    wire skid_clk;

    generate
        if (GATED) begin : gated
            cgra_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (skid_valid | push_early),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            cgra_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (head_valid & push_early),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );
        end else begin : free
            assign head_clk = clk;
            assign skid_clk = clk;
        end
    endgenerate

    // head entry
    always @(posedge head_clk) begin
        if ((pop | ~head_valid) & (skid_valid | push)) begin
            head_data <= skid_valid ? skid_data : push_data;
        end
    end

    // skid entry
    always @(posedge skid_clk) begin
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
