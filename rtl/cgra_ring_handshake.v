// ==========================================================================
// cgra_ring_handshake.v : core side of a ring node handshake
// ==========================================================================

module cgra_ring_handshake #(
    parameter SNAP_WORDS = 4
) (
    input  wire                     clk,
    input  wire                     core_rst_n,
    input  wire                     ring_rst_core_n,
    input  wire                     scan_en,
    input  wire                     request,
    input  wire                     request_snap,
    output wire                     acknowledge,
    output wire                     core_write,
    input  wire [16*SNAP_WORDS-1:0] snap_values,
    output wire [16*SNAP_WORDS-1:0] snapshot
);

    wire                     handshake_rst_n;
    wire                     request_sync;
    wire                     accept;
    reg  [1:0]               sync_filled;
    reg                      seen_low;
    reg                      acknowledge_reg;
    reg                      write_pulse;
    reg  [16*SNAP_WORDS-1:0] snapshot_reg;

    // either reset clears the handshake
    assign handshake_rst_n = core_rst_n & ring_rst_core_n;

    // request crossing
    cgra_sync u_request_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // The synchronizer reads 0 for two edges after a reset whatever the
    // request is, so a low request counts only once both stages hold a sample.
    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            sync_filled <= 2'b00;
        end else begin
            sync_filled <= {sync_filled[0], 1'b1};
        end
    end

    // request seen low since reset
    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            seen_low <= 1'b0;
        end else if (sync_filled[1] && !request_sync) begin
            seen_low <= 1'b1;
        end
    end

    assign accept = seen_low & request_sync & ~acknowledge_reg;

    // acknowledge and write pulse
    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            acknowledge_reg <= 1'b0;
            write_pulse     <= 1'b0;
        end else begin
            acknowledge_reg <= accept | (acknowledge_reg & request_sync);
            write_pulse     <= accept & ~request_snap;
        end
    end

    // Snapshot capture. The snapshot loads only at an accepted request,
    // so it is clocked through a gate opened by accept, which is formed
    // from registers of this domain. The held snap flag comes from the ring
    // domain, and it stays a select behind the gate, where the crossing
    // takes it only with the synchronized request. The gate, like every
    // register gate added for power, takes scan_en as test enable.
    wire snapshot_clk;

    cgra_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (request_snap) begin
            snapshot_reg <= snap_values;
        end
    end

    assign acknowledge = acknowledge_reg;
    assign core_write  = write_pulse;
    assign snapshot    = snapshot_reg;

endmodule
