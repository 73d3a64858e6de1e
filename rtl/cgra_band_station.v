// ==========================================================================
// cgra_band_station.v : band-end configuration and event registers
// ==========================================================================

module cgra_band_station (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // configuration bus from the manager
    input  wire        in_cfg_valid,
    input  wire [1:0]  in_cfg_cluster,
    input  wire [1:0]  in_cfg_pe,
    input  wire        in_cfg_kind,
    input  wire [2:0]  in_cfg_slot,
    input  wire [31:0] in_cfg_data,
    input  wire        in_cfg_release,
    input  wire        in_stream_row,

    // configuration bus toward the clusters
    output reg         out_cfg_valid,
    output reg  [1:0]  out_cfg_cluster,
    output reg  [1:0]  out_cfg_pe,
    output reg         out_cfg_kind,
    output reg  [2:0]  out_cfg_slot,
    output reg  [31:0] out_cfg_data,
    output reg         out_cfg_release,
    output reg         out_stream_row,

    // cluster events, lower cluster number first
    input  wire [1:0]  in_event_valid,
    input  wire [1:0]  in_event_parity,
    output reg  [1:0]  out_event_valid,
    output reg  [1:0]  out_event_parity
);

    wire word_clk;

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_cfg_valid    <= 1'b0;
            out_cfg_release  <= 1'b0;
            out_stream_row   <= 1'b0;
            out_event_valid  <= 2'd0;
            out_event_parity <= 2'd0;
        end else begin
            out_cfg_valid    <= in_cfg_valid;
            out_cfg_release  <= in_cfg_release;
            out_stream_row   <= in_stream_row;
            out_event_valid  <= in_event_valid;
            out_event_parity <= in_event_parity;
        end
    end

    // Configuration word, clocked only with a valid word (test enable
    // scan_en). in_cfg_valid comes from the manager's flop through
    // repeaters alone, so it settles ahead of the gate's edge.
    cgra_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (in_cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        out_cfg_cluster <= in_cfg_cluster;
        out_cfg_pe      <= in_cfg_pe;
        out_cfg_kind    <= in_cfg_kind;
        out_cfg_slot    <= in_cfg_slot;
        out_cfg_data    <= in_cfg_data;
    end

endmodule
