// ==========================================================================
// cgra_port_arbiter.v : cluster bank port with round-robin arbiter
// ==========================================================================

module cgra_port_arbiter #(
    parameter PORTS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire [PORTS-1:0]         req_valid,
    input  wire [PORTS-1:0]         req_write,
    input  wire [13*PORTS-1:0]      req_addr,
    input  wire [16*PORTS-1:0]      req_data,
    output wire [PORTS-1:0]         req_taken,
    output wire                     bank_req_valid,
    output wire                     bank_req_write,
    output wire [$clog2(PORTS)-1:0] bank_req_tag,
    output wire [12:0]              bank_req_addr,
    output wire [15:0]              bank_req_data,
    input  wire                     bank_req_credit,
    input  wire                     bank_rsp_valid,
    input  wire [$clog2(PORTS)-1:0] bank_rsp_tag,
    input  wire [15:0]              bank_rsp_data,
    output wire [PORTS-1:0]         rsp_valid,
    output wire [15:0]              rsp_data
);

    localparam [2:0]   CREDITS   = 3'd4;
    localparam integer LAST_PORT = PORTS - 1;
    localparam integer TAG_BITS  = $clog2(PORTS);

    integer port;

    reg  [2:0]           credits;
    reg  [TAG_BITS-1:0]  last;
    reg                  above_found;
    reg  [TAG_BITS-1:0]  above_index;
    reg                  any_found;
    reg  [TAG_BITS-1:0]  any_index;
    reg  [12:0]          taken_addr;
    reg  [15:0]          taken_data;
    reg                  port_valid;
    reg                  port_write;
    reg  [TAG_BITS-1:0]  port_tag;
    reg  [12:0]          port_addr;
    reg  [15:0]          port_data;
    reg                  response_valid;
    reg  [TAG_BITS-1:0]  response_tag;
    reg  [15:0]          response_data;
    reg  [PORTS-1:0]     taken;
    reg  [PORTS-1:0]     response_select;

    wire                 take;
    wire [TAG_BITS-1:0]  chosen;

    // round robin from the port after the last one taken
    always @(*) begin
        above_found = 1'b0;
        above_index = {TAG_BITS{1'b0}};
        any_found   = 1'b0;
        any_index   = {TAG_BITS{1'b0}};
        for (port = PORTS - 1; port >= 0; port = port - 1) begin
            if (req_valid[port]) begin
                any_found = 1'b1;
                any_index = port[TAG_BITS-1:0];
                if (port[TAG_BITS-1:0] > last) begin
                    above_found = 1'b1;
                    above_index = port[TAG_BITS-1:0];
                end
            end
        end
    end

    assign chosen = above_found ? above_index : any_index;
    assign take   = any_found & (credits != 3'd0);

    // selected request
    always @(*) begin
        taken      = {PORTS{1'b0}};
        taken_addr = 13'd0;
        taken_data = 16'd0;
        for (port = 0; port < PORTS; port = port + 1) begin
            if (take && chosen == port[TAG_BITS-1:0]) begin
                taken[port] = 1'b1;
                taken_addr  = req_addr[13*port +: 13];
                taken_data  = req_data[16*port +: 16];
            end
        end
    end

    assign req_taken = taken;

    // credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else if (take && !bank_req_credit) begin
            credits <= credits - 3'd1;
        end else if (!take && bank_req_credit) begin
            credits <= credits + 3'd1;
        end
    end

    // port register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last       <= LAST_PORT[TAG_BITS-1:0];
            port_valid <= 1'b0;
            port_write <= 1'b0;
            port_tag   <= {TAG_BITS{1'b0}};
        end else begin
            port_valid <= take;
            if (take) begin
                last       <= chosen;
                port_write <= |(req_write & taken);
                port_tag   <= chosen;
            end
        end
    end

    // The address and data load only with a request taken; take follows
    // the PEs' request registers and the credit count. The gate, like every
    // register gate added for power, takes scan_en as test enable.
    wire port_clk;

    cgra_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_addr <= taken_addr;
        port_data <= taken_data;
    end

    // response register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= bank_rsp_valid;
        end
    end

    // the response loads only with a response on the bus, a register of
    // the top's response station
    wire response_clk;

    cgra_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (bank_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_tag  <= bank_rsp_tag;
        response_data <= bank_rsp_data;
    end

    // response to the tagged PE
    always @(*) begin
        response_select = {PORTS{1'b0}};
        for (port = 0; port < PORTS; port = port + 1) begin
            if (response_valid && response_tag == port[TAG_BITS-1:0]) begin
                response_select[port] = 1'b1;
            end
        end
    end

    assign rsp_valid      = response_select;
    assign rsp_data       = response_data;
    assign bank_req_valid = port_valid;
    assign bank_req_write = port_write;
    assign bank_req_tag   = port_tag;
    assign bank_req_addr  = port_addr;
    assign bank_req_data  = port_data;

endmodule
