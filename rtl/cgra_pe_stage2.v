// ==========================================================================
// cgra_pe_stage2.v : result shift, multiply-add and accumulate
// ==========================================================================

module cgra_pe_stage2 (
    input  wire [1:0]  kind,
    input  wire [31:0] value,
    input  wire [15:0] addend,
    input  wire [3:0]  shift,
    input  wire [39:0] accumulator,
    output wire [15:0] result,
    output wire [39:0] accumulator_next
);

    localparam [1:0] KIND_ALU  = 2'd0;
    localparam [1:0] KIND_MADD = 2'd2;
    localparam [1:0] KIND_MAC  = 2'd3;

    // 40-bit accumulate of the signed product
    assign accumulator_next = accumulator + {{8{value[31]}}, value};

    // Bits s+15 to s of the new accumulator are taken as the same bits of
    // both terms plus the carry into bit s, so the shift runs beside the
    // carry logic and only a 16-bit add follows it. s is at most 15, so
    // bit 30 is the highest bit read.
    wire [15:0] value_part    = value[{1'b0, shift} +: 16];
    wire [15:0] previous_part = accumulator[{2'b00, shift} +: 16];

    wire [15:0] low_sum   = accumulator[15:0] + value[15:0];
    wire [15:0] carries   = accumulator[15:0] ^ value[15:0] ^ low_sum;
    wire        carry_in  = (kind == KIND_MAC) & carries[shift];

    // B for MADD, the old accumulator for MAC, zero for MUL
    wire [15:0] other = (kind == KIND_MADD) ? addend :
                        (kind == KIND_MAC)  ? previous_part :
                        16'd0;

    wire [15:0] sum = other + value_part + {15'd0, carry_in};

    assign result = (kind == KIND_ALU) ? value[15:0] : sum;

endmodule
