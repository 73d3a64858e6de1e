// ==========================================================================
// cgra_bank.v : data bank arbiter and SRAM pipeline
// ==========================================================================

module cgra_bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         sram_rst_n,
    input  wire         test_mode,

    // port heads, port 4 is the DMA
    input  wire [4:0]   port_valid,
    input  wire [14:0]  port_bank,
    input  wire [44:0]  port_word,
    input  wire [4:0]   port_half,
    input  wire [4:0]   port_write,
    input  wire [14:0]  port_tag,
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
    output reg  [2:0]   out_tag,
    output reg          out_write,
    output reg          out_half,
    output reg  [31:0]  out_data
);

    localparam [3:0] PORTS = 4'd5;

    integer step;
    integer port;

    reg  [4:0]  request;
    reg  [2:0]  last_served;
    reg  [3:0]  position;
    reg  [2:0]  candidate;
    reg  [2:0]  granted_port;
    reg         granted;
    reg  [8:0]  select_word;
    reg         select_half;
    reg         select_write;
    reg  [2:0]  select_tag;
    reg  [31:0] select_data;
    reg  [3:0]  select_mask;

    reg         issue_valid;
    reg  [2:0]  issue_port;
    reg  [2:0]  issue_tag;
    reg         issue_write;
    reg         issue_half;
    reg         access_valid;
    reg  [2:0]  access_port;
    reg  [2:0]  access_tag;
    reg         access_write;
    reg         access_half;
    reg  [15:0] access_store;

    // requests for this bank
    always @(*) begin
        for (port = 0; port < PORTS; port = port + 1) begin
            request[port] = port_valid[port] & (port_bank[3*port +: 3] == BANK[2:0]);
        end
    end

    // round robin from the port after the last one served
    always @(*) begin
        grant        = 5'd0;
        granted      = 1'b0;
        granted_port = 3'd0;
        candidate    = 3'd0;
        for (step = 1; step <= PORTS; step = step + 1) begin
            position = {1'b0, last_served} + step[3:0];
            if (position >= PORTS) begin
                position = position - PORTS;
            end
            candidate = position[2:0];
            if (!granted && request[candidate]) begin
                granted      = 1'b1;
                granted_port = candidate;
            end
        end
        if (granted) begin
            grant[granted_port] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_served <= 3'd4;
        end else if (granted) begin
            last_served <= granted_port;
        end
    end

    // granted head
    always @(*) begin
        select_word  = port_word[9*granted_port +: 9];
        select_half  = port_half[granted_port];
        select_write = port_write[granted_port];
        select_tag   = port_tag[3*granted_port +: 3];
        select_data  = port_data[32*granted_port +: 32];
        select_mask  = port_mask[4*granted_port +: 4];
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

    // SRAM access cycle
    always @(posedge clk) begin
        if (issue_valid) begin
            access_port  <= issue_port;
            access_tag   <= issue_tag;
            access_write <= issue_write;
            access_half  <= issue_half;
            access_store <= sram_din[15:0];
        end
    end

    // The read data appear after the falling edge, so this register closes
    // a half-cycle path from the macro. A store returns the stored half-word,
    // which a cluster port sends on both halves of the SRAM data.
    always @(posedge clk) begin
        if (access_valid) begin
            out_port  <= access_port;
            out_tag   <= access_tag;
            out_write <= access_write;
            out_half  <= access_half;
            if (access_write) begin
                out_data <= {access_store, access_store};
            end else begin
                out_data <= sram_dout;
            end
        end
    end

endmodule
