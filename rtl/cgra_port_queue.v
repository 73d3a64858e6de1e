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
    input  wire             scan_en,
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

    wire [DEPTH*WIDTH-1:0] entries;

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
    assign head_data[WIDTH-1:WIDTH-LEAD] = lead_skip ? entries[2*WIDTH-1:2*WIDTH-LEAD] : entries[WIDTH-1:WIDTH-LEAD];
    assign head_data[WIDTH-LEAD-1:0]     = data_skip ? entries[2*WIDTH-LEAD-1:WIDTH] : entries[WIDTH-LEAD-1:0];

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

    // Entries, each on its own clock gate (test enable scan_en), open while
    // the entry is the first free one or shifts. Both are decoded from the
    // occupancy and taken flags. push arrives too late to gate, so the first
    // free entry still takes the bus in every cycle. The first free entry
    // never shifts, so the pushed word, which arrives late from the pins or
    // the lanes, is the last select in front of the flops.
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            wire            entry_clk;
            reg [WIDTH-1:0] word;

            cgra_clock_gate u_gate (
                .clk         (clk),
                .enable      (first_free[e] | shift_in[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            if (e == DEPTH - 1) begin : last
                always @(posedge entry_clk) begin
                    word <= push_data;
                end
            end else begin : inner
                always @(posedge entry_clk) begin
                    word <= first_free[e] ? push_data : entries[(e+1)*WIDTH +: WIDTH];
                end
            end

            assign entries[e*WIDTH +: WIDTH] = word;
        end
    endgenerate

endmodule
