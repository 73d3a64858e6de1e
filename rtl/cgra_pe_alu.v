// ==========================================================================
// cgra_pe_alu.v : 16-bit logic, shift and compare unit
// ==========================================================================

module cgra_pe_alu (
    input  wire [4:0]  op,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [15:0] result
);

    localparam [4:0] OP_PASS = 5'd1;
    localparam [4:0] OP_ADD  = 5'd2;
    localparam [4:0] OP_SUB  = 5'd3;
    localparam [4:0] OP_AND  = 5'd4;
    localparam [4:0] OP_OR   = 5'd5;
    localparam [4:0] OP_XOR  = 5'd6;
    localparam [4:0] OP_NOT  = 5'd7;
    localparam [4:0] OP_SHL  = 5'd8;
    localparam [4:0] OP_SHR  = 5'd9;
    localparam [4:0] OP_SRA  = 5'd10;
    localparam [4:0] OP_EQ   = 5'd11;
    localparam [4:0] OP_NE   = 5'd12;
    localparam [4:0] OP_LT   = 5'd13;
    localparam [4:0] OP_LE   = 5'd14;
    localparam [4:0] OP_GT   = 5'd15;
    localparam [4:0] OP_GE   = 5'd16;

    wire [3:0]  amount     = b[3:0];
    wire        equal      = (a == b);
    wire        less       = ($signed(a) < $signed(b));
    wire [15:0] difference = a - b;

    // operations outside this unit get A, which is never used
    always @(*) begin
        case (op)
            OP_PASS: result = a;
            OP_ADD:  result = a + b;
            OP_SUB:  result = difference;
            OP_AND:  result = a & b;
            OP_OR:   result = a | b;
            OP_XOR:  result = a ^ b;
            OP_NOT:  result = ~a;
            OP_SHL:  result = a << amount;
            OP_SHR:  result = a >> amount;
            OP_SRA:  result = $signed(a) >>> amount;
            OP_EQ:   result = {15'd0, equal};
            OP_NE:   result = {15'd0, ~equal};
            OP_LT:   result = {15'd0, less};
            OP_LE:   result = {15'd0, less | equal};
            OP_GT:   result = {15'd0, ~(less | equal)};
            OP_GE:   result = {15'd0, ~less};
            default: result = a;
        endcase
    end

endmodule
