// ==========================================================================
// cgra_bank.v : data bank arbiter and SRAM pipeline
// ==========================================================================

module cgra_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sram_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // port heads, port 4 is the DMA
    input  wire [4:0]   port_request,
    input  wire [44:0]  port_word,
    input  wire [4:0]   port_half,
    input  wire [4:0]   port_write,
    input  wire [9:0]   port_tag,
    input  wire [159:0] port_data,
    input  wire [19:0]  port_mask,
    output reg  [4:0]   grant,

    // SRAM pins
    output wire         sram_csb,
    output wire         sram_web,
    output wire [3:0]   sram_wmask,
    output wire [8:0]   sram_addr,
    output wire [31:0]  sram_din,
    input  wire [31:0]  sram_dout,

    // bank output register
    output reg          out_valid,
    output reg  [2:0]   out_port,
    output reg  [1:0]   out_tag,
    output reg          out_write,
    output reg          out_half,
    output reg  [31:0]  out_data
);

    localparam PORTS = 5;

    integer port;
    integer other;

    reg  [4:0]  after_last;
    reg  [4:0]  next_after_last;
    reg  [4:0]  ahead [0:4];
    reg         granted;
    reg  [2:0]  granted_port;
    reg  [8:0]  select_word;
    reg         select_half;
    reg         select_write;
    reg  [1:0]  select_tag;
    reg  [31:0] select_data;
    reg  [3:0]  select_mask;

    reg         issue_valid;
    reg  [2:0]  issue_port;
    reg  [1:0]  issue_tag;
    reg         issue_write;
    reg         issue_half;
    reg         access_valid;
    reg  [2:0]  access_port;
    reg  [1:0]  access_tag;
    reg         access_write;
    reg         access_half;
    reg  [15:0] access_store;

    wire        access_clk;
    wire        output_clk;

    // Round robin from the port after the last one served. Ports above the
    // last one go first, then the others, each group from the lowest port.
    // The ports ahead of each port follow from the register alone, so a
    // request from the long wires passes one AND-OR to become a grant.
    always @(*) begin
        for (port = 0; port < PORTS; port = port + 1) begin
            for (other = 0; other < PORTS; other = other + 1) begin
                if (other < port) begin
                    ahead[port][other] = after_last[other] | ~after_last[port];
                end else if (other > port) begin
                    ahead[port][other] = after_last[other] & ~after_last[port];
                end else begin
                    ahead[port][other] = 1'b0;
                end
            end
        end
    end

    always @(*) begin
        for (port = 0; port < PORTS; port = port + 1) begin
            grant[port] = port_request[port] & ~|(port_request & ahead[port]);
        end
        granted = port_request != 5'd0;
    end

    always @(*) begin
        granted_port = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};
    end

    // The register holds the ports after the last one served, so that
    // the grant needs no decode of it. Port 0 goes first after reset.
    always @(*) begin
        next_after_last[0] = 1'b0;
        for (port = 1; port < PORTS; port = port + 1) begin
            next_after_last[port] = next_after_last[port-1] | grant[port-1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_last <= 5'd0;
        end else if (granted) begin
            after_last <= next_after_last;
        end
    end

    // granted head
    always @(*) begin
        select_word  = 9'd0;
        select_half  = 1'b0;
        select_write = 1'b0;
        select_tag   = 2'd0;
        select_data  = 32'd0;
        select_mask  = 4'd0;
        for (port = 0; port < PORTS; port = port + 1) begin
            select_word  = select_word | ({9{grant[port]}} & port_word[9*port +: 9]);
            select_half  = select_half | (grant[port] & port_half[port]);
            select_write = select_write | (grant[port] & port_write[port]);
            select_tag   = select_tag | ({2{grant[port]}} & port_tag[2*port +: 2]);
            select_data  = select_data | ({32{grant[port]}} & port_data[32*port +: 32]);
            select_mask  = select_mask | ({4{grant[port]}} & port_mask[4*port +: 4]);
        end
    end

    // bank input register
    cgra_sram_port u_input (
        .clk        (clk),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .access     (granted),
        .write      (select_write),
        .word       (select_word),
        .data       (select_data),
        .mask       (select_mask),
        .sram_csb   (sram_csb),
        .sram_web   (sram_web),
        .sram_wmask (sram_wmask),
        .sram_addr  (sram_addr),
        .sram_din   (sram_din)
    );

    // request fields beside the input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            access_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            issue_valid  <= granted;
            access_valid <= issue_valid;
            out_valid    <= access_valid;
        end
    end

    always @(posedge clk) begin
        if (granted) begin
            issue_port  <= granted_port;
            issue_tag   <= select_tag;
            issue_write <= select_write;
            issue_half  <= select_half;
        end
    end

    // SRAM access cycle, loaded only behind an issued request. Its gate
    // (test enable scan_en) opens on the issue_valid flop.
    cgra_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_port  <= issue_port;
        access_tag   <= issue_tag;
        access_write <= issue_write;
        access_half  <= issue_half;
        access_store <= sram_din[15:0];
    end

    // Bank output register, loaded only at the end of an access. Its gate
    // (test enable scan_en) opens on the access_valid flop, and the register
    // is read only with out_valid. The read data appear after the falling
    // edge, so the data flops close a half-cycle path from the macro, with
    // no hold select in it. A store returns the stored half-word, which a
    // cluster port sends on both halves of the SRAM data.
    cgra_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        out_port  <= access_port;
        out_tag   <= access_tag;
        out_write <= access_write;
        out_half  <= access_half;
    end

    always @(posedge output_clk) begin
        if (access_write) begin
            out_data <= {access_store, access_store};
        end else begin
            out_data <= sram_dout;
        end
    end

endmodule
