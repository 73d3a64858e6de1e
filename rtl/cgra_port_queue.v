// ==========================================================================
// cgra_port_queue.v : four-entry queue with a registered taken flag
// ==========================================================================

module cgra_port_queue #(
    parameter WIDTH = 33,
    parameter DEPTH = 4,
    parameter LEAD  = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             take,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output reg              taken,
    output wire             spare_next
);

    integer i;

    reg [DEPTH-1:0] occupied;
    reg [DEPTH-1:0] remaining;
    reg [DEPTH-1:0] shift_in;
    reg [DEPTH-1:0] first_free;
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    // Copies of the taken flag, each loaded from the same take. A take only
    // sets them, and the taken entry leaves at the following edge while the
    // next entry stands as the head, so the grant loop from the banks ends
    // at these flops. lead_skip selects the head's valid and its LEAD top
    // bits (the request targets) with a small load, data_skip the other
    // head bits, and leaving moves the entries.
    reg             leaving;
    reg             lead_skip;
    reg             data_skip;

    assign head_valid = lead_skip ? occupied[1] : occupied[0];
    assign head_data[WIDTH-1:WIDTH-LEAD] = lead_skip ? entry[1][WIDTH-1:WIDTH-LEAD] : entry[0][WIDTH-1:WIDTH-LEAD];
    assign head_data[WIDTH-LEAD-1:0]     = data_skip ? entry[1][WIDTH-LEAD-1:0] : entry[0][WIDTH-LEAD-1:0];

    // Entries stay packed toward entry 0, so the occupancy is a thermometer
    // code. The first free entry takes the bus in every cycle and counts
    // as occupied only on a push, so push reaches the occupancy alone. Each
    // entry's selects are formed from the registers directly rather than
    // from its neighbour's, since each of them drives a whole entry.
    always @(*) begin
        remaining = leaving ? (occupied >> 1) : occupied;
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (i == DEPTH - 1) begin
                shift_in[i]   = 1'b0;
                first_free[i] = leaving ? occupied[i] : (~occupied[i] & occupied[i-1]);
            end else if (i == 0) begin
                shift_in[i]   = leaving & occupied[i+1];
                first_free[i] = leaving ? ~occupied[i+1] : ~occupied[i];
            end else begin
                shift_in[i]   = leaving & occupied[i+1];
                first_free[i] = leaving ? (~occupied[i+1] & occupied[i]) : (~occupied[i] & occupied[i-1]);
            end
        end
    end

    // one free entry after this edge, not counting the one that leaves
    assign spare_next = push ? ~remaining[DEPTH-2] : ~remaining[DEPTH-1];

    // occupancy and taken flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied  <= {DEPTH{1'b0}};
            taken     <= 1'b0;
            leaving   <= 1'b0;
            lead_skip <= 1'b0;
            data_skip <= 1'b0;
        end else begin
            occupied  <= push ? (remaining | first_free) : remaining;
            taken     <= take;
            leaving   <= take;
            lead_skip <= take;
            data_skip <= take;
        end
    end

    // Entries. The first free entry is never one that shifts, so the
    // pushed word, which arrives late from the pins or the lanes, is the
    // last select in front of the flops.
    always @(posedge clk) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            if (first_free[i]) begin
                entry[i] <= push_data;
            end else if (shift_in[i]) begin
                entry[i] <= entry[i+1];
            end
        end
        if (first_free[DEPTH-1]) begin
            entry[DEPTH-1] <= push_data;
        end
    end

endmodule
