// ==========================================================================
// cgra_sram_port.v : SRAM input register driving the macro pins
// ==========================================================================

module cgra_sram_port (
    input  wire        clk,
    input  wire        sram_rst_n,
    input  wire        test_mode,
    input  wire        access,
    input  wire        write,
    input  wire [8:0]  word,
    input  wire [31:0] data,
    input  wire [3:0]  mask,
    output reg         sram_csb,
    output reg         sram_web,
    output reg  [3:0]  sram_wmask,
    output reg  [8:0]  sram_addr,
    output reg  [31:0] sram_din
);

    wire gated_clk;

    // chip select and write enable
    always @(posedge clk) begin
        if (!sram_rst_n) begin
            sram_csb <= 1'b1;
            sram_web <= 1'b1;
        end else begin
            sram_csb <= ~access;
            sram_web <= ~(access & write);
        end
    end

    // address, data and mask
    cgra_clock_gate u_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        sram_addr  <= word;
        sram_din   <= data;
        sram_wmask <= mask;
    end

endmodule
