// ==========================================================================
// cgra_port_queue.v : four-entry queue with a registered taken flag
// ==========================================================================

module cgra_port_queue #(
    parameter WIDTH    = 33,
    parameter DEPTH    = 4,
    parameter DEFERRED = 1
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
    reg [DEPTH-1:0] load_push;
    reg [DEPTH-1:0] next_occupied;
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    wire            leaving;
    wire            skip_first;

    // With DEFERRED set, a take only sets the taken flag and the taken entry
    // leaves at the following edge. Meanwhile the next entry stands as the
    // head, so the grant loop from the banks ends at one flop and the queue
    // still gives one head per cycle. Without it, the head is entry 0 alone
    // and a take removes it at once.
    assign leaving    = (DEFERRED != 0) ? taken : take;
    assign skip_first = (DEFERRED != 0) & taken;
    assign head_valid = skip_first ? occupied[1] : occupied[0];
    assign head_data  = skip_first ? entry[1] : entry[0];

    // Entries stay packed toward entry 0, so the occupancy is a thermometer
    // code and the first free entry takes the pushed word.
    always @(*) begin
        remaining     = leaving ? (occupied >> 1) : occupied;
        shift_in      = leaving ? (occupied >> 1) : {DEPTH{1'b0}};
        load_push     = push ? (~remaining & {remaining[DEPTH-2:0], 1'b1}) : {DEPTH{1'b0}};
        next_occupied = remaining | load_push;
    end

    // one free entry after this edge, not counting the one that leaves
    assign spare_next = ~next_occupied[DEPTH-1];

    // occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= {DEPTH{1'b0}};
            taken    <= 1'b0;
        end else begin
            occupied <= next_occupied;
            taken    <= take;
        end
    end

    // entries
    always @(posedge clk) begin
        for (i = 0; i < DEPTH - 1; i = i + 1) begin
            if (shift_in[i]) begin
                entry[i] <= entry[i+1];
            end else if (load_push[i]) begin
                entry[i] <= push_data;
            end
        end
        if (load_push[DEPTH-1]) begin
            entry[DEPTH-1] <= push_data;
        end
    end

endmodule
