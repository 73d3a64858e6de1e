// ==========================================================================
// cgra_context_port.v : context SRAM port shared by DMA and manager
// ==========================================================================

module cgra_context_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // DMA access, never refused
    input  wire        dma_valid,
    input  wire        dma_write,
    input  wire [8:0]  dma_word,
    input  wire [31:0] dma_data,

    // manager read
    input  wire        manager_valid,
    input  wire [8:0]  manager_word,
    input  wire [5:0]  manager_tag,
    output wire        manager_taken,

    // SRAM pins
    output wire        sram_csb,
    output wire        sram_web,
    output wire [3:0]  sram_wmask,
    output wire [8:0]  sram_addr,
    output wire [31:0] sram_din,
    input  wire [31:0] sram_dout,

    // read data register
    output reg         out_valid,
    output reg         out_dma,
    output reg  [5:0]  out_tag,
    output reg  [31:0] out_data
);

    reg        issue_valid;
    reg        issue_dma;
    reg [5:0]  issue_tag;
    reg        access_valid;
    reg        access_dma;
    reg [5:0]  access_tag;

    wire       access;
    wire       read;
    wire       output_clk;

    // the DMA goes first
    assign manager_taken = manager_valid & ~dma_valid;
    assign access        = dma_valid | manager_valid;
    assign read          = manager_taken | (dma_valid & ~dma_write);

    // input register
    cgra_sram_port u_input (
        .clk        (clk),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .access     (access),
        .write      (dma_valid & dma_write),
        .word       (dma_valid ? dma_word : manager_word),
        .data       (dma_data),
        .mask       (4'b1111),
        .sram_csb   (sram_csb),
        .sram_web   (sram_web),
        .sram_wmask (sram_wmask),
        .sram_addr  (sram_addr),
        .sram_din   (sram_din)
    );

    // read fields beside the input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            access_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            issue_valid  <= read;
            access_valid <= issue_valid;
            out_valid    <= access_valid;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            issue_dma <= dma_valid;
            issue_tag <= manager_tag;
        end
        if (issue_valid) begin
            access_dma <= issue_dma;
            access_tag <= issue_tag;
        end
    end

    // Read data register, loaded only at the end of a read. Its gate (test
    // enable scan_en) opens on the access_valid flop, and the register is
    // read only with out_valid. The data appear after the falling edge, a
    // half-cycle path with no hold select in it.
    cgra_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        out_dma  <= access_dma;
        out_tag  <= access_tag;
        out_data <= sram_dout;
    end

endmodule
