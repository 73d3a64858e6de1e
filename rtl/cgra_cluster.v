// ==========================================================================
// cgra_cluster.v : cluster of PEs with bank port and ring node
// ==========================================================================

module cgra_cluster #(
    parameter PES_PER_CLUSTER = 4
) (
    input  wire                                clk,
    input  wire                                ring_clk,
    input  wire                                rst_n,
    input  wire                                ring_rst_n,
    input  wire                                core_rst_ring_n,
    input  wire                                ring_rst_core_n,
    // Scan is stitched after placement, so scan_in is unread here; scan_en
    // opens the register gates for shift.
    input  wire                                scan_en,
    input  wire                                test_mode,
    input  wire [1:0]                          cluster_id,

    // side A, row 0
    input  wire                                a0_in_valid,
    input  wire [15:0]                         a0_in_data,
    output wire                                a0_in_ready,
    output wire                                a0_out_valid,
    output wire [15:0]                         a0_out_data,
    input  wire                                a0_out_ready,
    input  wire                                a0_ev_in_valid,
    input  wire                                a0_ev_in_data,
    output wire                                a0_ev_in_ready,
    output wire                                a0_ev_out_valid,
    output wire                                a0_ev_out_data,
    input  wire                                a0_ev_out_ready,

    // side A, row 1
    input  wire                                a1_in_valid,
    input  wire [15:0]                         a1_in_data,
    output wire                                a1_in_ready,
    output wire                                a1_out_valid,
    output wire [15:0]                         a1_out_data,
    input  wire                                a1_out_ready,
    input  wire                                a1_ev_in_valid,
    input  wire                                a1_ev_in_data,
    output wire                                a1_ev_in_ready,
    output wire                                a1_ev_out_valid,
    output wire                                a1_ev_out_data,
    input  wire                                a1_ev_out_ready,

    // side B, row 0
    input  wire                                b0_in_valid,
    input  wire [15:0]                         b0_in_data,
    output wire                                b0_in_ready,
    output wire                                b0_out_valid,
    output wire [15:0]                         b0_out_data,
    input  wire                                b0_out_ready,
    input  wire                                b0_ev_in_valid,
    input  wire                                b0_ev_in_data,
    output wire                                b0_ev_in_ready,
    output wire                                b0_ev_out_valid,
    output wire                                b0_ev_out_data,
    input  wire                                b0_ev_out_ready,

    // side B, row 1
    input  wire                                b1_in_valid,
    input  wire [15:0]                         b1_in_data,
    output wire                                b1_in_ready,
    output wire                                b1_out_valid,
    output wire [15:0]                         b1_out_data,
    input  wire                                b1_out_ready,
    input  wire                                b1_ev_in_valid,
    input  wire                                b1_ev_in_data,
    output wire                                b1_ev_in_ready,
    output wire                                b1_ev_out_valid,
    output wire                                b1_ev_out_data,
    input  wire                                b1_ev_out_ready,

    // bank port
    output wire                                bank_req_valid,
    output wire                                bank_req_write,
    output wire [$clog2(PES_PER_CLUSTER)-1:0]  bank_req_tag,
    output wire [12:0]                         bank_req_addr,
    output wire [15:0]                         bank_req_data,
    input  wire                                bank_req_credit,
    input  wire                                bank_rsp_valid,
    // A store's response carries its value, and the PE needs no flag.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                                bank_rsp_write,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [$clog2(PES_PER_CLUSTER)-1:0]  bank_rsp_tag,
    input  wire [15:0]                         bank_rsp_data,

    // configuration bus
    input  wire                                cfg_valid,
    input  wire [1:0]                          cfg_cluster,
    input  wire [$clog2(PES_PER_CLUSTER)-1:0]  cfg_pe,
    input  wire                                cfg_kind,
    input  wire [2:0]                          cfg_slot,
    input  wire [31:0]                         cfg_data,
    input  wire                                cfg_release,

    // cluster event
    output wire                                event_valid,
    output wire                                event_parity,

    // ring
    input  wire [7:0]                          ring_node_in_data,
    input  wire                                ring_node_in_frame,
    input  wire                                ring_node_in_valid,
    output wire [7:0]                          ring_node_out_data,
    output wire                                ring_node_out_frame,
    output wire                                ring_node_out_valid,

    // scan
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]                          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [5:0]                          scan_out,

    // bank request lane
    input  wire                                lane_req_in_valid,
    input  wire                                lane_req_in_write,
    input  wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_req_in_tag,
    input  wire [12:0]                         lane_req_in_addr,
    input  wire [15:0]                         lane_req_in_data,
    output wire                                lane_req_out_valid,
    output wire                                lane_req_out_write,
    output wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_req_out_tag,
    output wire [12:0]                         lane_req_out_addr,
    output wire [15:0]                         lane_req_out_data,

    // credit lane
    input  wire                                lane_credit_in,
    output wire                                lane_credit_out,

    // bank response lane
    input  wire                                lane_rsp_in_valid,
    input  wire                                lane_rsp_in_write,
    input  wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_rsp_in_tag,
    input  wire [15:0]                         lane_rsp_in_data,
    output wire                                lane_rsp_out_valid,
    output wire                                lane_rsp_out_write,
    output wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_rsp_out_tag,
    output wire [15:0]                         lane_rsp_out_data,

    // configuration lane
    input  wire                                lane_cfg_in_valid,
    input  wire [1:0]                          lane_cfg_in_cluster,
    input  wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_cfg_in_pe,
    input  wire                                lane_cfg_in_kind,
    input  wire [2:0]                          lane_cfg_in_slot,
    input  wire [31:0]                         lane_cfg_in_data,
    input  wire                                lane_cfg_in_release,
    output wire                                lane_cfg_out_valid,
    output wire [1:0]                          lane_cfg_out_cluster,
    output wire [$clog2(PES_PER_CLUSTER)-1:0]  lane_cfg_out_pe,
    output wire                                lane_cfg_out_kind,
    output wire [2:0]                          lane_cfg_out_slot,
    output wire [31:0]                         lane_cfg_out_data,
    output wire                                lane_cfg_out_release,

    // event lane
    input  wire                                lane_event_in_valid,
    input  wire                                lane_event_in_parity,
    output wire                                lane_event_out_valid,
    output wire                                lane_event_out_parity,

    // ring return lane
    input  wire [7:0]                          lane_ring_in_data,
    input  wire                                lane_ring_in_frame,
    input  wire                                lane_ring_in_valid,
    output wire [7:0]                          lane_ring_out_data,
    output wire                                lane_ring_out_frame,
    output wire                                lane_ring_out_valid,

    // scan return lane
    input  wire [5:0]                          lane_scan_in,
    output wire [5:0]                          lane_scan_out
);

    localparam PES     = PES_PER_CLUSTER;
    localparam COLUMNS = (PES + 1) / 2;

    genvar i;

    // side ports by row
    wire [1:0]  side_a_in_valid;
    wire [31:0] side_a_in_data;
    wire [1:0]  side_a_in_ready;
    wire [1:0]  side_a_out_valid;
    wire [31:0] side_a_out_data;
    wire [1:0]  side_a_out_ready;
    wire [1:0]  side_a_ev_in_valid;
    wire [1:0]  side_a_ev_in_data;
    wire [1:0]  side_a_ev_in_ready;
    wire [1:0]  side_a_ev_out_valid;
    wire [1:0]  side_a_ev_out_data;
    wire [1:0]  side_a_ev_out_ready;
    wire [1:0]  side_b_in_valid;
    wire [31:0] side_b_in_data;
    wire [1:0]  side_b_in_ready;
    wire [1:0]  side_b_out_valid;
    wire [31:0] side_b_out_data;
    wire [1:0]  side_b_out_ready;
    wire [1:0]  side_b_ev_in_valid;
    wire [1:0]  side_b_ev_in_data;
    wire [1:0]  side_b_ev_in_ready;
    wire [1:0]  side_b_ev_out_valid;
    wire [1:0]  side_b_ev_out_data;
    wire [1:0]  side_b_ev_out_ready;

    // PE links by direction
    // North links of row 0 and south links of row 1 face no neighbor, so
    // their outgoing signals are left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PES-1:0]     pe_n_in_valid;
    wire [16*PES-1:0]  pe_n_in_data;
    wire [PES-1:0]     pe_n_in_ready;
    wire [PES-1:0]     pe_n_out_valid;
    wire [16*PES-1:0]  pe_n_out_data;
    wire [PES-1:0]     pe_n_out_ready;
    wire [PES-1:0]     pe_n_ev_in_valid;
    wire [PES-1:0]     pe_n_ev_in_data;
    wire [PES-1:0]     pe_n_ev_in_ready;
    wire [PES-1:0]     pe_n_ev_out_valid;
    wire [PES-1:0]     pe_n_ev_out_data;
    wire [PES-1:0]     pe_n_ev_out_ready;

    wire [PES-1:0]     pe_s_in_valid;
    wire [16*PES-1:0]  pe_s_in_data;
    wire [PES-1:0]     pe_s_in_ready;
    wire [PES-1:0]     pe_s_out_valid;
    wire [16*PES-1:0]  pe_s_out_data;
    wire [PES-1:0]     pe_s_out_ready;
    wire [PES-1:0]     pe_s_ev_in_valid;
    wire [PES-1:0]     pe_s_ev_in_data;
    wire [PES-1:0]     pe_s_ev_in_ready;
    wire [PES-1:0]     pe_s_ev_out_valid;
    wire [PES-1:0]     pe_s_ev_out_data;
    wire [PES-1:0]     pe_s_ev_out_ready;

    wire [PES-1:0]     pe_a_in_valid;
    wire [16*PES-1:0]  pe_a_in_data;
    wire [PES-1:0]     pe_a_in_ready;
    wire [PES-1:0]     pe_a_out_valid;
    wire [16*PES-1:0]  pe_a_out_data;
    wire [PES-1:0]     pe_a_out_ready;
    wire [PES-1:0]     pe_a_ev_in_valid;
    wire [PES-1:0]     pe_a_ev_in_data;
    wire [PES-1:0]     pe_a_ev_in_ready;
    wire [PES-1:0]     pe_a_ev_out_valid;
    wire [PES-1:0]     pe_a_ev_out_data;
    wire [PES-1:0]     pe_a_ev_out_ready;

    wire [PES-1:0]     pe_b_in_valid;
    wire [16*PES-1:0]  pe_b_in_data;
    wire [PES-1:0]     pe_b_in_ready;
    wire [PES-1:0]     pe_b_out_valid;
    wire [16*PES-1:0]  pe_b_out_data;
    wire [PES-1:0]     pe_b_out_ready;
    wire [PES-1:0]     pe_b_ev_in_valid;
    wire [PES-1:0]     pe_b_ev_in_data;
    wire [PES-1:0]     pe_b_ev_in_ready;
    wire [PES-1:0]     pe_b_ev_out_valid;
    wire [PES-1:0]     pe_b_ev_out_data;
    wire [PES-1:0]     pe_b_ev_out_ready;

    /* verilator lint_on UNUSEDSIGNAL */

    // PE controls
    wire [PES-1:0]    pe_enable;
    wire [PES-1:0]    pe_cfg_write;
    wire              pe_cfg_kind;
    wire [2:0]        pe_cfg_slot;
    wire [31:0]       pe_cfg_data;
    wire              pe_cfg_release;
    wire [PES-1:0]    pe_req_valid;
    wire [PES-1:0]    pe_req_write;
    wire [13*PES-1:0] pe_req_addr;
    wire [16*PES-1:0] pe_req_data;
    wire [PES-1:0]    pe_req_taken;
    wire [PES-1:0]    pe_rsp_valid;
    wire [15:0]       pe_rsp_data;
    wire [PES-1:0]    pe_raise;
    wire [PES-1:0]    pe_active;
    wire [3*PES-1:0]  pe_active_slot;

    // ring node core side
    wire              core_write;
    wire [3:0]        core_addr;
    wire [15:0]       core_data;
    wire [47:0]       snap_values;

    // side A ports
    assign side_a_in_valid     = {a1_in_valid, a0_in_valid};
    assign side_a_in_data      = {a1_in_data, a0_in_data};
    assign side_a_out_ready    = {a1_out_ready, a0_out_ready};
    assign side_a_ev_in_valid  = {a1_ev_in_valid, a0_ev_in_valid};
    assign side_a_ev_in_data   = {a1_ev_in_data, a0_ev_in_data};
    assign side_a_ev_out_ready = {a1_ev_out_ready, a0_ev_out_ready};
    assign a0_in_ready         = side_a_in_ready[0];
    assign a1_in_ready         = side_a_in_ready[1];
    assign a0_out_valid        = side_a_out_valid[0];
    assign a1_out_valid        = side_a_out_valid[1];
    assign a0_out_data         = side_a_out_data[15:0];
    assign a1_out_data         = side_a_out_data[31:16];
    assign a0_ev_in_ready      = side_a_ev_in_ready[0];
    assign a1_ev_in_ready      = side_a_ev_in_ready[1];
    assign a0_ev_out_valid     = side_a_ev_out_valid[0];
    assign a1_ev_out_valid     = side_a_ev_out_valid[1];
    assign a0_ev_out_data      = side_a_ev_out_data[0];
    assign a1_ev_out_data      = side_a_ev_out_data[1];

    // side B ports
    assign side_b_in_valid     = {b1_in_valid, b0_in_valid};
    assign side_b_in_data      = {b1_in_data, b0_in_data};
    assign side_b_out_ready    = {b1_out_ready, b0_out_ready};
    assign side_b_ev_in_valid  = {b1_ev_in_valid, b0_ev_in_valid};
    assign side_b_ev_in_data   = {b1_ev_in_data, b0_ev_in_data};
    assign side_b_ev_out_ready = {b1_ev_out_ready, b0_ev_out_ready};
    assign b0_in_ready         = side_b_in_ready[0];
    assign b1_in_ready         = side_b_in_ready[1];
    assign b0_out_valid        = side_b_out_valid[0];
    assign b1_out_valid        = side_b_out_valid[1];
    assign b0_out_data         = side_b_out_data[15:0];
    assign b1_out_data         = side_b_out_data[31:16];
    assign b0_ev_in_ready      = side_b_ev_in_ready[0];
    assign b1_ev_in_ready      = side_b_ev_in_ready[1];
    assign b0_ev_out_valid     = side_b_ev_out_valid[0];
    assign b1_ev_out_valid     = side_b_ev_out_valid[1];
    assign b0_ev_out_data      = side_b_ev_out_data[0];
    assign b1_ev_out_data      = side_b_ev_out_data[1];

    // PE array and mesh
    // PE i sits in row i / COLUMNS and column i % COLUMNS, column 0 at side A.
    // With an odd count, row 1 is one PE short and its last PE owns side B.
    generate
        for (i = 0; i < PES; i = i + 1) begin : pe
            localparam ROW         = i / COLUMNS;
            localparam COLUMN      = i % COLUMNS;
            localparam LAST_COLUMN = (ROW == 0) ? COLUMNS - 1 : PES - COLUMNS - 1;

            // north link
            if (ROW == 0) begin : north_edge
                assign pe_n_in_valid[i]         = 1'b0;
                assign pe_n_in_data[16*i +: 16] = 16'd0;
                assign pe_n_out_ready[i]        = 1'b0;
                assign pe_n_ev_in_valid[i]      = 1'b0;
                assign pe_n_ev_in_data[i]       = 1'b0;
                assign pe_n_ev_out_ready[i]     = 1'b0;
            end else begin : north_neighbor
                assign pe_n_in_valid[i]         = pe_s_out_valid[i-COLUMNS];
                assign pe_n_in_data[16*i +: 16] = pe_s_out_data[16*(i-COLUMNS) +: 16];
                assign pe_n_out_ready[i]        = pe_s_in_ready[i-COLUMNS];
                assign pe_n_ev_in_valid[i]      = pe_s_ev_out_valid[i-COLUMNS];
                assign pe_n_ev_in_data[i]       = pe_s_ev_out_data[i-COLUMNS];
                assign pe_n_ev_out_ready[i]     = pe_s_ev_in_ready[i-COLUMNS];
            end

            // south link
            if (ROW == 1 || i + COLUMNS >= PES) begin : south_edge
                assign pe_s_in_valid[i]         = 1'b0;
                assign pe_s_in_data[16*i +: 16] = 16'd0;
                assign pe_s_out_ready[i]        = 1'b0;
                assign pe_s_ev_in_valid[i]      = 1'b0;
                assign pe_s_ev_in_data[i]       = 1'b0;
                assign pe_s_ev_out_ready[i]     = 1'b0;
            end else begin : south_neighbor
                assign pe_s_in_valid[i]         = pe_n_out_valid[i+COLUMNS];
                assign pe_s_in_data[16*i +: 16] = pe_n_out_data[16*(i+COLUMNS) +: 16];
                assign pe_s_out_ready[i]        = pe_n_in_ready[i+COLUMNS];
                assign pe_s_ev_in_valid[i]      = pe_n_ev_out_valid[i+COLUMNS];
                assign pe_s_ev_in_data[i]       = pe_n_ev_out_data[i+COLUMNS];
                assign pe_s_ev_out_ready[i]     = pe_n_ev_in_ready[i+COLUMNS];
            end

            // A-ward link
            if (COLUMN == 0) begin : a_side
                assign pe_a_in_valid[i]                 = side_a_in_valid[ROW];
                assign pe_a_in_data[16*i +: 16]         = side_a_in_data[16*ROW +: 16];
                assign pe_a_out_ready[i]                = side_a_out_ready[ROW];
                assign pe_a_ev_in_valid[i]              = side_a_ev_in_valid[ROW];
                assign pe_a_ev_in_data[i]               = side_a_ev_in_data[ROW];
                assign pe_a_ev_out_ready[i]             = side_a_ev_out_ready[ROW];
                assign side_a_in_ready[ROW]             = pe_a_in_ready[i];
                assign side_a_out_valid[ROW]            = pe_a_out_valid[i];
                assign side_a_out_data[16*ROW +: 16]    = pe_a_out_data[16*i +: 16];
                assign side_a_ev_in_ready[ROW]          = pe_a_ev_in_ready[i];
                assign side_a_ev_out_valid[ROW]         = pe_a_ev_out_valid[i];
                assign side_a_ev_out_data[ROW]          = pe_a_ev_out_data[i];
            end else begin : a_neighbor
                assign pe_a_in_valid[i]         = pe_b_out_valid[i-1];
                assign pe_a_in_data[16*i +: 16] = pe_b_out_data[16*(i-1) +: 16];
                assign pe_a_out_ready[i]        = pe_b_in_ready[i-1];
                assign pe_a_ev_in_valid[i]      = pe_b_ev_out_valid[i-1];
                assign pe_a_ev_in_data[i]       = pe_b_ev_out_data[i-1];
                assign pe_a_ev_out_ready[i]     = pe_b_ev_in_ready[i-1];
            end

            // B-ward link
            if (COLUMN == LAST_COLUMN) begin : b_side
                assign pe_b_in_valid[i]                 = side_b_in_valid[ROW];
                assign pe_b_in_data[16*i +: 16]         = side_b_in_data[16*ROW +: 16];
                assign pe_b_out_ready[i]                = side_b_out_ready[ROW];
                assign pe_b_ev_in_valid[i]              = side_b_ev_in_valid[ROW];
                assign pe_b_ev_in_data[i]               = side_b_ev_in_data[ROW];
                assign pe_b_ev_out_ready[i]             = side_b_ev_out_ready[ROW];
                assign side_b_in_ready[ROW]             = pe_b_in_ready[i];
                assign side_b_out_valid[ROW]            = pe_b_out_valid[i];
                assign side_b_out_data[16*ROW +: 16]    = pe_b_out_data[16*i +: 16];
                assign side_b_ev_in_ready[ROW]          = pe_b_ev_in_ready[i];
                assign side_b_ev_out_valid[ROW]         = pe_b_ev_out_valid[i];
                assign side_b_ev_out_data[ROW]          = pe_b_ev_out_data[i];
            end else begin : b_neighbor
                assign pe_b_in_valid[i]         = pe_a_out_valid[i+1];
                assign pe_b_in_data[16*i +: 16] = pe_a_out_data[16*(i+1) +: 16];
                assign pe_b_out_ready[i]        = pe_a_in_ready[i+1];
                assign pe_b_ev_in_valid[i]      = pe_a_ev_out_valid[i+1];
                assign pe_b_ev_in_data[i]       = pe_a_ev_out_data[i+1];
                assign pe_b_ev_out_ready[i]     = pe_a_ev_in_ready[i+1];
            end

            cgra_pe u_pe (
                .clk             (clk),
                .rst_n           (rst_n),
                .test_mode       (test_mode),
                .scan_en         (scan_en),
                .enable          (pe_enable[i]),
                .n_in_valid      (pe_n_in_valid[i]),
                .n_in_data       (pe_n_in_data[16*i +: 16]),
                .n_in_ready      (pe_n_in_ready[i]),
                .n_out_valid     (pe_n_out_valid[i]),
                .n_out_data      (pe_n_out_data[16*i +: 16]),
                .n_out_ready     (pe_n_out_ready[i]),
                .s_in_valid      (pe_s_in_valid[i]),
                .s_in_data       (pe_s_in_data[16*i +: 16]),
                .s_in_ready      (pe_s_in_ready[i]),
                .s_out_valid     (pe_s_out_valid[i]),
                .s_out_data      (pe_s_out_data[16*i +: 16]),
                .s_out_ready     (pe_s_out_ready[i]),
                .a_in_valid      (pe_a_in_valid[i]),
                .a_in_data       (pe_a_in_data[16*i +: 16]),
                .a_in_ready      (pe_a_in_ready[i]),
                .a_out_valid     (pe_a_out_valid[i]),
                .a_out_data      (pe_a_out_data[16*i +: 16]),
                .a_out_ready     (pe_a_out_ready[i]),
                .b_in_valid      (pe_b_in_valid[i]),
                .b_in_data       (pe_b_in_data[16*i +: 16]),
                .b_in_ready      (pe_b_in_ready[i]),
                .b_out_valid     (pe_b_out_valid[i]),
                .b_out_data      (pe_b_out_data[16*i +: 16]),
                .b_out_ready     (pe_b_out_ready[i]),
                .n_ev_in_valid   (pe_n_ev_in_valid[i]),
                .n_ev_in_data    (pe_n_ev_in_data[i]),
                .n_ev_in_ready   (pe_n_ev_in_ready[i]),
                .n_ev_out_valid  (pe_n_ev_out_valid[i]),
                .n_ev_out_data   (pe_n_ev_out_data[i]),
                .n_ev_out_ready  (pe_n_ev_out_ready[i]),
                .s_ev_in_valid   (pe_s_ev_in_valid[i]),
                .s_ev_in_data    (pe_s_ev_in_data[i]),
                .s_ev_in_ready   (pe_s_ev_in_ready[i]),
                .s_ev_out_valid  (pe_s_ev_out_valid[i]),
                .s_ev_out_data   (pe_s_ev_out_data[i]),
                .s_ev_out_ready  (pe_s_ev_out_ready[i]),
                .a_ev_in_valid   (pe_a_ev_in_valid[i]),
                .a_ev_in_data    (pe_a_ev_in_data[i]),
                .a_ev_in_ready   (pe_a_ev_in_ready[i]),
                .a_ev_out_valid  (pe_a_ev_out_valid[i]),
                .a_ev_out_data   (pe_a_ev_out_data[i]),
                .a_ev_out_ready  (pe_a_ev_out_ready[i]),
                .b_ev_in_valid   (pe_b_ev_in_valid[i]),
                .b_ev_in_data    (pe_b_ev_in_data[i]),
                .b_ev_in_ready   (pe_b_ev_in_ready[i]),
                .b_ev_out_valid  (pe_b_ev_out_valid[i]),
                .b_ev_out_data   (pe_b_ev_out_data[i]),
                .b_ev_out_ready  (pe_b_ev_out_ready[i]),
                .cfg_write       (pe_cfg_write[i]),
                .cfg_kind        (pe_cfg_kind),
                .cfg_slot        (pe_cfg_slot),
                .cfg_data        (pe_cfg_data),
                .cfg_release     (pe_cfg_release),
                .req_valid       (pe_req_valid[i]),
                .req_write       (pe_req_write[i]),
                .req_addr        (pe_req_addr[13*i +: 13]),
                .req_data        (pe_req_data[16*i +: 16]),
                .req_taken       (pe_req_taken[i]),
                .rsp_valid       (pe_rsp_valid[i]),
                .rsp_data        (pe_rsp_data),
                .raise           (pe_raise[i]),
                .active          (pe_active[i]),
                .active_slot     (pe_active_slot[3*i +: 3])
            );
        end
    endgenerate

    // bank port
    cgra_port_arbiter #(
        .PORTS (PES)
    ) u_port_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .req_valid       (pe_req_valid),
        .req_write       (pe_req_write),
        .req_addr        (pe_req_addr),
        .req_data        (pe_req_data),
        .req_taken       (pe_req_taken),
        .bank_req_valid  (bank_req_valid),
        .bank_req_write  (bank_req_write),
        .bank_req_tag    (bank_req_tag),
        .bank_req_addr   (bank_req_addr),
        .bank_req_data   (bank_req_data),
        .bank_req_credit (bank_req_credit),
        .bank_rsp_valid  (bank_rsp_valid),
        .bank_rsp_tag    (bank_rsp_tag),
        .bank_rsp_data   (bank_rsp_data),
        .rsp_valid       (pe_rsp_valid),
        .rsp_data        (pe_rsp_data)
    );

    // configuration, events and counters
    cgra_cluster_control #(
        .PES (PES)
    ) u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cluster_id     (cluster_id),
        .cfg_valid      (cfg_valid),
        .cfg_cluster    (cfg_cluster),
        .cfg_pe         (cfg_pe),
        .cfg_kind       (cfg_kind),
        .cfg_slot       (cfg_slot),
        .cfg_data       (cfg_data),
        .cfg_release    (cfg_release),
        .pe_cfg_write   (pe_cfg_write),
        .pe_cfg_kind    (pe_cfg_kind),
        .pe_cfg_slot    (pe_cfg_slot),
        .pe_cfg_data    (pe_cfg_data),
        .pe_cfg_release (pe_cfg_release),
        .pe_raise       (pe_raise),
        .pe_active      (pe_active),
        .pe_active_slot (pe_active_slot),
        .event_valid    (event_valid),
        .event_parity   (event_parity),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_data      (core_data),
        .pe_enable      (pe_enable),
        .snap_values    (snap_values)
    );

    // ring node
    cgra_ring_node #(
        .SNAP_WORDS (3)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_rst_ring_n (core_rst_ring_n),
        .node_id         ({1'b0, cluster_id}),
        .in_data         (ring_node_in_data),
        .in_frame        (ring_node_in_frame),
        .in_valid        (ring_node_in_valid),
        .out_data        (ring_node_out_data),
        .out_frame       (ring_node_out_frame),
        .out_valid       (ring_node_out_valid),
        .clk             (clk),
        .core_rst_n      (rst_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .core_write      (core_write),
        .core_addr       (core_addr),
        .core_data       (core_data),
        .snap_values     (snap_values)
    );

    // lanes
    assign lane_req_out_valid    = lane_req_in_valid;
    assign lane_req_out_write    = lane_req_in_write;
    assign lane_req_out_tag      = lane_req_in_tag;
    assign lane_req_out_addr     = lane_req_in_addr;
    assign lane_req_out_data     = lane_req_in_data;
    assign lane_credit_out       = lane_credit_in;
    assign lane_rsp_out_valid    = lane_rsp_in_valid;
    assign lane_rsp_out_write    = lane_rsp_in_write;
    assign lane_rsp_out_tag      = lane_rsp_in_tag;
    assign lane_rsp_out_data     = lane_rsp_in_data;
    assign lane_cfg_out_valid    = lane_cfg_in_valid;
    assign lane_cfg_out_cluster  = lane_cfg_in_cluster;
    assign lane_cfg_out_pe       = lane_cfg_in_pe;
    assign lane_cfg_out_kind     = lane_cfg_in_kind;
    assign lane_cfg_out_slot     = lane_cfg_in_slot;
    assign lane_cfg_out_data     = lane_cfg_in_data;
    assign lane_cfg_out_release  = lane_cfg_in_release;
    assign lane_event_out_valid  = lane_event_in_valid;
    assign lane_event_out_parity = lane_event_in_parity;
    assign lane_ring_out_data    = lane_ring_in_data;
    assign lane_ring_out_frame   = lane_ring_in_frame;
    assign lane_ring_out_valid   = lane_ring_in_valid;
    assign lane_scan_out         = lane_scan_in;

    // Chains 0 to 4 on clk and 5 on ring_clk are stitched after placement.
    assign scan_out = 6'd0;

endmodule
