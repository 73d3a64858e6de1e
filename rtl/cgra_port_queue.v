// ==========================================================================
// cgra_port_queue.v : four-entry queue with a registered head
// ==========================================================================

module cgra_port_queue #(
    parameter WIDTH = 34,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    integer i;

    reg [DEPTH-1:0] occupied;
    reg [DEPTH-1:0] remaining;
    reg [DEPTH-1:0] shift_in;
    reg [DEPTH-1:0] load_push;
    reg [WIDTH-1:0] entry [0:DEPTH-1];

    // Entry 0 is the head. Entries stay packed toward it, so the
    // occupancy is a thermometer code and the first free entry takes
    // the pushed word.
    always @(*) begin
        remaining = pop ? (occupied >> 1) : occupied;
        shift_in  = pop ? (occupied >> 1) : {DEPTH{1'b0}};
        load_push = push ? (~remaining & {remaining[DEPTH-2:0], 1'b1}) : {DEPTH{1'b0}};
    end

    // occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            occupied <= remaining | load_push;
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

    assign head_valid = occupied[0];
    assign head_data  = entry[0];

endmodule
