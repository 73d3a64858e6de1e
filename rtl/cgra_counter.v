// ==========================================================================
// cgra_counter.v : 16-bit counter with registered nibble carries
// ==========================================================================

module cgra_counter #(
    parameter DOWN = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [15:0] load_value,
    input  wire        step,
    output reg  [15:0] value
);

    // Nibble k moves when every nibble below it is at its wrap value, all
    // ones counting up and zero counting down. Those conditions are kept
    // as flags one edge ahead, so a step passes through one 4-bit
    // incrementer and never through a 16-bit carry chain.
    localparam [11:0] WRAP      = (DOWN != 0) ? 12'h000 : 12'hFFF;
    localparam [11:0] BEFORE    = (DOWN != 0) ? 12'h001 : 12'hFFE;
    localparam [3:0]  INCREMENT = (DOWN != 0) ? 4'hF : 4'h1;

    integer group;

    reg [3:1] at_wrap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value   <= 16'd0;
            at_wrap <= {3{DOWN != 0}};
        end else if (load) begin
            value      <= load_value;
            at_wrap[1] <= load_value[3:0] == WRAP[3:0];
            at_wrap[2] <= load_value[7:0] == WRAP[7:0];
            at_wrap[3] <= load_value[11:0] == WRAP[11:0];
        end else if (step) begin
            value[3:0] <= value[3:0] + INCREMENT;
            for (group = 1; group < 4; group = group + 1) begin
                if (at_wrap[group]) begin
                    value[4*group +: 4] <= value[4*group +: 4] + INCREMENT;
                end
            end
            at_wrap[1] <= value[3:0] == BEFORE[3:0];
            at_wrap[2] <= value[7:0] == BEFORE[7:0];
            at_wrap[3] <= value[11:0] == BEFORE[11:0];
        end
    end

endmodule
