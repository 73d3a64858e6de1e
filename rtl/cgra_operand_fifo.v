// ==========================================================================
// cgra_operand_fifo.v : first-in first-out buffer with registered head
// ==========================================================================

module cgra_operand_fifo #(
    parameter DEPTH = 2,
    parameter WIDTH = 16,
    parameter GATED = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             push,
    input  wire             push_early,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,

    output wire [WIDTH-1:0] head,
    output wire             not_empty,
    output wire             can_accept,
    output wire             room_if_push,
    output wire             room_if_idle
);

    localparam COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam [COUNT_WIDTH-1:0] FULL = DEPTH;

    reg  [COUNT_WIDTH-1:0] fill;
    reg                    has_data;
    reg                    has_room;
    wire [WIDTH*DEPTH-1:0] entries;

    // entry i+1 moves to entry i on a pop; the last entry keeps its value
    wire [WIDTH*DEPTH-1:0] following = {entries[WIDTH*DEPTH-1 -: WIDTH], entries[WIDTH*DEPTH-1:WIDTH]};

    // fill level, with the empty and full flags kept as registers
    wire [COUNT_WIDTH-1:0] fill_next = (push & ~pop) ? fill + 1'b1 :
                                       (pop & ~push) ? fill - 1'b1 :
                                       fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill     <= {COUNT_WIDTH{1'b0}};
            has_data <= 1'b0;
            has_room <= 1'b1;
        end else begin
            fill     <= fill_next;
            has_data <= (fill_next != {COUNT_WIDTH{1'b0}});
            has_room <= (fill_next != FULL);
        end
    end

    // entries, head always at entry 0
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            localparam [COUNT_WIDTH-1:0] HERE = i;
            localparam [COUNT_WIDTH-1:0] AFTER = i + 1;

            reg [WIDTH-1:0] word;
            wire            entry_clk;

            // With GATED, each entry is clocked through a gate of its own.
            // An entry loads only while it holds a word (a pop moves the
            // next one in) or while it is the first free one and a push may
            // come, so the gate opens on the fill level, a register, and on
            // push_early, which is 1 in every cycle in which push may be.
            // pop arrives too late for a gate's enable, so the hold select
            // below stays, and the words above the fill level no longer
            // follow the pops. scan_en opens the gate for shift (a gate held
            // open by test_mode would cost nothing here, as the hold select
            // stays, but every register gate added for power takes scan_en).
            if (GATED) begin : gated
                wire entry_enable = (fill > HERE) | ((fill == HERE) & push_early);

                cgra_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (entry_enable),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );
            end else begin : free
                assign entry_clk = clk;
            end

            // pop arrives late from the firing decision, so it selects last
            always @(posedge entry_clk) begin
                if (pop) begin
                    word <= (push & (fill == AFTER)) ? push_data : following[i*WIDTH +: WIDTH];
                end else if (push & (fill == HERE)) begin
                    word <= push_data;
                end
            end

            assign entries[i*WIDTH +: WIDTH] = word;
        end
    endgenerate

    assign head       = entries[WIDTH-1:0];
    assign not_empty  = has_data;
    assign can_accept = has_room;

    // room in the next cycle with and without a push in this one, so that a
    // late push only selects between them
    wire [COUNT_WIDTH-1:0] fill_after_pop = fill - {{(COUNT_WIDTH-1){1'b0}}, pop};

    assign room_if_idle = (fill_after_pop != FULL);
    assign room_if_push = (fill_after_pop != FULL) & (fill_after_pop != FULL - 1'b1);

endmodule
