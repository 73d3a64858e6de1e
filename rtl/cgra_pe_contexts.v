// ==========================================================================
// cgra_pe_contexts.v : eight clock-gated configuration context slots
// ==========================================================================

module cgra_pe_contexts (
    input  wire        clk,
    input  wire        test_mode,

    input  wire        write,
    input  wire [2:0]  write_slot,
    input  wire [31:0] write_data,

    input  wire [2:0]  read_slot,
    output wire [31:0] read_data
);

    wire [255:0] words;

    // slots, each clocked only when written
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : slot
            localparam [2:0] INDEX = i;

            wire        slot_clk;
            reg  [31:0] word;

            cgra_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_slot == INDEX)),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            // the gate is the only write enable, so under test_mode every slot loads each cycle
            always @(posedge slot_clk) begin
                word <= write_data;
            end

            assign words[i*32 +: 32] = word;
        end
    endgenerate

    assign read_data = words[read_slot*32 +: 32];

endmodule
