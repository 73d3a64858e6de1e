// ==========================================================================
// cgra_pe_decode.v : context word to PE control flags
// ==========================================================================

module cgra_pe_decode (
    input  wire [4:0]  op,
    input  wire [2:0]  asel,
    input  wire [2:0]  bsel,
    input  wire [3:0]  fwdset,
    input  wire [2:0]  evsel,

    output wire        run,
    output wire        is_load_store,
    output wire        is_multiply,
    output wire        is_compare,
    output wire        uses_b,
    output wire        event_used,
    output wire        reads_own,
    output wire        b_starved,
    output wire        a_own,
    output wire        b_own,
    output wire        multiplier_own,
    output wire        multiplier_head,

    output wire [3:0]  a_feed,
    output wire [3:0]  b_feed,
    output wire [3:0]  route_feed,
    output wire [3:0]  event_feed,
    output wire [3:0]  event_route_feed
);

    localparam [4:0] OP_NOP   = 5'd0;
    localparam [4:0] OP_PASS  = 5'd1;
    localparam [4:0] OP_NOT   = 5'd7;
    localparam [4:0] OP_EQ    = 5'd11;
    localparam [4:0] OP_GE    = 5'd16;
    localparam [4:0] OP_MUL   = 5'd17;
    localparam [4:0] OP_MADD  = 5'd18;
    localparam [4:0] OP_MAC   = 5'd19;
    localparam [4:0] OP_LOAD  = 5'd20;
    localparam [4:0] OP_STORE = 5'd21;

    localparam [2:0] SEL_OWN  = 3'd4;
    localparam [2:0] SEL_ZERO = 3'd5;

    // unknown codes and selects make the context a NOP
    wire op_known      = (op != OP_NOP) & (op <= OP_STORE);
    wire selects_known = (asel <= SEL_ZERO) & (bsel <= SEL_ZERO) & (evsel <= 3'd4);

    // run: the context fires; route: it acts as NOP and forwards
    assign run  = op_known & selects_known;
    wire  route = ~run & (fwdset != 4'd0);

    assign is_load_store = (op == OP_LOAD) | (op == OP_STORE);
    assign is_multiply   = (op == OP_MUL) | (op == OP_MADD) | (op == OP_MAC);
    assign is_compare    = (op >= OP_EQ) & (op <= OP_GE);
    assign uses_b        = ~((op == OP_PASS) | (op == OP_NOT) | (op == OP_LOAD));
    assign event_used    = (evsel != 3'd0) & ~is_load_store;
    assign reads_own     = (asel == SEL_OWN) | (uses_b & (bsel == SEL_OWN)) | (op == OP_MADD);

    // link selects, bit 0 N, 1 S, 2 A-ward, 3 B-ward
    wire [3:0] a_link     = {asel == 3'd3, asel == 3'd2, asel == 3'd1, asel == 3'd0};
    wire [3:0] b_link     = {bsel == 3'd3, bsel == 3'd2, bsel == 3'd1, bsel == 3'd0};
    wire [3:0] event_link = {evsel == 3'd4, evsel == 3'd3, evsel == 3'd2, evsel == 3'd1};

    // operand selects beside the buffer heads; zero when neither is set
    assign a_own           = (asel == SEL_OWN);
    assign b_own           = (bsel == SEL_OWN);
    assign multiplier_own  = (op == OP_MADD) | b_own;
    assign multiplier_head = (op != OP_MADD) & ~bsel[2];

    // a link named by both asel and bsel feeds buffer A only
    assign b_starved = uses_b & ~bsel[2] & (bsel == asel);

    // consumer of each input link
    assign a_feed           = {4{run}} & a_link;
    assign b_feed           = {4{run & uses_b}} & b_link & ~a_link;
    assign route_feed       = {4{route}} & a_link;
    assign event_feed       = {4{run & ~is_load_store}} & event_link;
    assign event_route_feed = {4{route}} & event_link;

endmodule
