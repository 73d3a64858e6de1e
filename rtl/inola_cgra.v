// ==========================================================================
// inola_cgra.v : Inola-CGRA top level
// ==========================================================================

module inola_cgra (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // Chains 6 and 7 are stitched after placement, so scan_in[7:6] is
    // unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out,

    // stream ports
    input  wire        stream_in_valid,
    output wire        stream_in_ready,
    input  wire [15:0] stream_in_data,
    output wire        stream_out_valid,
    input  wire        stream_out_ready,
    output wire [15:0] stream_out_data,

    // DMA port
    input  wire        dma_req_valid,
    output wire        dma_req_ready,
    input  wire        dma_req_write,
    input  wire [12:0] dma_req_addr,
    input  wire [31:0] dma_req_wdata,
    output wire        dma_rsp_valid,
    input  wire        dma_rsp_ready,
    output wire [31:0] dma_rsp_rdata,

    // ring
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,
    output wire        ring_out_valid
);

    // ======================================================================
    // Resets
    // ======================================================================

    wire core_rst_n;
    wire sram_rst_n;
    wire ring_reset_n;
    wire core_rst_ring_n;
    wire ring_rst_core_n;

    cgra_reset_control u_reset (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .test_mode       (test_mode),
        .core_rst_n      (core_rst_n),
        .sram_rst_n      (sram_rst_n),
        .ring_reset_n    (ring_reset_n),
        .core_rst_ring_n (core_rst_ring_n),
        .ring_rst_core_n (ring_rst_core_n)
    );

    // ======================================================================
    // Cluster outputs, named after the driving cluster and port
    // ======================================================================

    // u_cluster0
    wire        c0_b0_in_ready;
    wire        c0_b0_out_valid;
    wire [15:0] c0_b0_out_data;
    wire        c0_b0_ev_in_ready;
    wire        c0_b0_ev_out_valid;
    wire        c0_b0_ev_out_data;
    wire        c0_b1_in_ready;
    wire        c0_b1_out_valid;
    wire [15:0] c0_b1_out_data;
    wire        c0_b1_ev_in_ready;
    wire        c0_b1_ev_out_valid;
    wire        c0_b1_ev_out_data;
    wire        c0_bank_req_valid;
    wire        c0_bank_req_write;
    wire [1:0]  c0_bank_req_tag;
    wire [12:0] c0_bank_req_addr;
    wire [15:0] c0_bank_req_data;
    wire        c0_event_valid;
    wire        c0_event_parity;
    wire [7:0]  c0_ring_out_data;
    wire        c0_ring_out_frame;
    wire        c0_ring_out_valid;
    wire [5:0]  c0_scan_out;
    wire [7:0]  c0_lane_ring_out_data;
    wire        c0_lane_ring_out_frame;
    wire        c0_lane_ring_out_valid;
    wire [5:0]  c0_lane_scan_out;

    // u_cluster1
    wire        c1_a0_in_ready;
    wire        c1_a0_out_valid;
    wire [15:0] c1_a0_out_data;
    wire        c1_a0_ev_in_ready;
    wire        c1_a0_ev_out_valid;
    wire        c1_a0_ev_out_data;
    wire        c1_a1_in_ready;
    wire        c1_a1_out_valid;
    wire [15:0] c1_a1_out_data;
    wire        c1_a1_ev_in_ready;
    wire        c1_a1_ev_out_valid;
    wire        c1_a1_ev_out_data;
    wire        c1_b0_in_ready;
    wire        c1_b0_out_valid;
    wire [15:0] c1_b0_out_data;
    wire        c1_b0_ev_in_ready;
    wire        c1_b0_ev_out_valid;
    wire        c1_b0_ev_out_data;
    wire        c1_b1_in_ready;
    wire        c1_b1_out_valid;
    wire [15:0] c1_b1_out_data;
    wire        c1_b1_ev_in_ready;
    wire        c1_b1_ev_out_valid;
    wire        c1_b1_ev_out_data;
    wire        c1_bank_req_valid;
    wire        c1_bank_req_write;
    wire [1:0]  c1_bank_req_tag;
    wire [12:0] c1_bank_req_addr;
    wire [15:0] c1_bank_req_data;
    wire        c1_event_valid;
    wire        c1_event_parity;
    wire [7:0]  c1_ring_out_data;
    wire        c1_ring_out_frame;
    wire        c1_ring_out_valid;
    wire [5:0]  c1_scan_out;
    wire        c1_lane_req_out_valid;
    wire        c1_lane_req_out_write;
    wire [1:0]  c1_lane_req_out_tag;
    wire [12:0] c1_lane_req_out_addr;
    wire [15:0] c1_lane_req_out_data;
    wire        c1_lane_credit_out;
    wire        c1_lane_rsp_out_valid;
    wire        c1_lane_rsp_out_write;
    wire [1:0]  c1_lane_rsp_out_tag;
    wire [15:0] c1_lane_rsp_out_data;
    wire        c1_lane_cfg_out_valid;
    wire [1:0]  c1_lane_cfg_out_cluster;
    wire [1:0]  c1_lane_cfg_out_pe;
    wire        c1_lane_cfg_out_kind;
    wire [2:0]  c1_lane_cfg_out_slot;
    wire [31:0] c1_lane_cfg_out_data;
    wire        c1_lane_cfg_out_release;
    wire        c1_lane_event_out_valid;
    wire        c1_lane_event_out_parity;
    wire [7:0]  c1_lane_ring_out_data;
    wire        c1_lane_ring_out_frame;
    wire        c1_lane_ring_out_valid;
    wire [5:0]  c1_lane_scan_out;

    // u_cluster2
    wire        c2_a0_in_ready;
    wire        c2_a0_out_valid;
    wire [15:0] c2_a0_out_data;
    wire        c2_a0_ev_in_ready;
    wire        c2_a0_ev_out_valid;
    wire        c2_a0_ev_out_data;
    wire        c2_a1_in_ready;
    wire        c2_a1_out_valid;
    wire [15:0] c2_a1_out_data;
    wire        c2_a1_ev_in_ready;
    wire        c2_a1_ev_out_valid;
    wire        c2_a1_ev_out_data;
    wire        c2_b0_in_ready;
    wire        c2_b0_out_valid;
    wire [15:0] c2_b0_out_data;
    wire        c2_b0_ev_in_ready;
    wire        c2_b0_ev_out_valid;
    wire        c2_b0_ev_out_data;
    wire        c2_b1_in_ready;
    wire        c2_b1_out_valid;
    wire [15:0] c2_b1_out_data;
    wire        c2_b1_ev_in_ready;
    wire        c2_b1_ev_out_valid;
    wire        c2_b1_ev_out_data;
    wire        c2_bank_req_valid;
    wire        c2_bank_req_write;
    wire [1:0]  c2_bank_req_tag;
    wire [12:0] c2_bank_req_addr;
    wire [15:0] c2_bank_req_data;
    wire        c2_event_valid;
    wire        c2_event_parity;
    wire [7:0]  c2_ring_out_data;
    wire        c2_ring_out_frame;
    wire        c2_ring_out_valid;
    wire [5:0]  c2_scan_out;
    wire        c2_lane_req_out_valid;
    wire        c2_lane_req_out_write;
    wire [1:0]  c2_lane_req_out_tag;
    wire [12:0] c2_lane_req_out_addr;
    wire [15:0] c2_lane_req_out_data;
    wire        c2_lane_credit_out;
    wire        c2_lane_rsp_out_valid;
    wire        c2_lane_rsp_out_write;
    wire [1:0]  c2_lane_rsp_out_tag;
    wire [15:0] c2_lane_rsp_out_data;
    wire        c2_lane_cfg_out_valid;
    wire [1:0]  c2_lane_cfg_out_cluster;
    wire [1:0]  c2_lane_cfg_out_pe;
    wire        c2_lane_cfg_out_kind;
    wire [2:0]  c2_lane_cfg_out_slot;
    wire [31:0] c2_lane_cfg_out_data;
    wire        c2_lane_cfg_out_release;
    wire        c2_lane_event_out_valid;
    wire        c2_lane_event_out_parity;
    wire [7:0]  c2_lane_ring_out_data;
    wire        c2_lane_ring_out_frame;
    wire        c2_lane_ring_out_valid;
    wire [5:0]  c2_lane_scan_out;

    // u_cluster3
    wire        c3_a0_out_valid;
    wire [15:0] c3_a0_out_data;
    wire        c3_a1_out_valid;
    wire [15:0] c3_a1_out_data;
    wire        c3_b0_in_ready;
    wire        c3_b0_out_valid;
    wire [15:0] c3_b0_out_data;
    wire        c3_b0_ev_in_ready;
    wire        c3_b0_ev_out_valid;
    wire        c3_b0_ev_out_data;
    wire        c3_b1_in_ready;
    wire        c3_b1_out_valid;
    wire [15:0] c3_b1_out_data;
    wire        c3_b1_ev_in_ready;
    wire        c3_b1_ev_out_valid;
    wire        c3_b1_ev_out_data;
    wire        c3_bank_req_valid;
    wire        c3_bank_req_write;
    wire [1:0]  c3_bank_req_tag;
    wire [12:0] c3_bank_req_addr;
    wire [15:0] c3_bank_req_data;
    wire        c3_event_valid;
    wire        c3_event_parity;
    wire [7:0]  c3_ring_out_data;
    wire        c3_ring_out_frame;
    wire        c3_ring_out_valid;
    wire [5:0]  c3_scan_out;
    wire [7:0]  c3_lane_ring_out_data;
    wire        c3_lane_ring_out_frame;
    wire        c3_lane_ring_out_valid;
    wire [5:0]  c3_lane_scan_out;

    // ======================================================================
    // Top signals
    // ======================================================================

    // stream rows
    wire        stream_in_row0_valid;
    wire [15:0] stream_in_row0_data;
    wire        stream_in_row1_valid;
    wire [15:0] stream_in_row1_data;
    wire        stream_in_row0_ready;
    wire        stream_in_row1_ready;
    wire        stream_out_row0_ready;
    wire        stream_out_row1_ready;
    wire [15:0] stream_in_count;
    wire [15:0] stream_out_count;

    // crossbar, cluster side
    wire [3:0]   xbar_credit;
    wire [3:0]   xbar_rsp_valid;
    wire [3:0]   xbar_rsp_write;
    wire [7:0]   xbar_rsp_tag;
    wire [63:0]  xbar_rsp_data;

    // crossbar, bank side
    wire [31:0]  head_request;
    wire [35:0]  head_word;
    wire [3:0]   head_half;
    wire [3:0]   head_write;
    wire [7:0]   head_tag;
    wire [127:0] head_data;
    wire [15:0]  head_mask;
    wire [15:0]  bank_waits;

    // port heads of all five ports at every bank
    wire [44:0]  port_word;
    wire [4:0]   port_half;
    wire [4:0]   port_write;
    wire [9:0]   port_tag;
    wire [159:0] port_data;
    wire [19:0]  port_mask;

    // banks
    wire [39:0]  bank_grant;
    wire [7:0]   bank_csb;
    wire [7:0]   bank_web;
    wire [31:0]  bank_wmask;
    wire [71:0]  bank_addr;
    wire [255:0] bank_din;
    wire [255:0] bank_dout;
    wire [7:0]   bank_out_valid;
    wire [23:0]  bank_out_port;
    wire [15:0]  bank_out_tag;
    wire [7:0]   bank_out_write;
    wire [7:0]   bank_out_half;
    wire [255:0] bank_out_data;

    // DMA
    wire         dma_bank_valid;
    wire         dma_head_taken;
    wire [7:0]   dma_bank_request;
    wire [8:0]   dma_bank_word;
    wire         dma_bank_write;
    wire [31:0]  dma_bank_data;
    wire         dma_bank_granted;
    wire [1:0]   dma_context_valid;
    wire         dma_context_write;
    wire [8:0]   dma_context_word;
    wire [31:0]  dma_context_data;
    wire         dma_context_rsp_valid;
    wire [31:0]  dma_context_rsp_data;

    // context SRAMs
    wire         ctx0_csb;
    wire         ctx0_web;
    wire [3:0]   ctx0_wmask;
    wire [8:0]   ctx0_addr;
    wire [31:0]  ctx0_din;
    wire [31:0]  ctx0_dout;
    wire         ctx1_csb;
    wire         ctx1_web;
    wire [3:0]   ctx1_wmask;
    wire [8:0]   ctx1_addr;
    wire [31:0]  ctx1_din;
    wire [31:0]  ctx1_dout;

    // manager
    wire         manager_cfg_valid;
    wire [1:0]   manager_cfg_cluster;
    wire [1:0]   manager_cfg_pe;
    wire         manager_cfg_kind;
    wire [2:0]   manager_cfg_slot;
    wire [31:0]  manager_cfg_data;
    wire         manager_cfg_release;
    wire         manager_in_row;
    wire         manager_out_row;
    wire [15:0]  cycle;
    wire [63:0]  manager_snap;
    wire         manager_core_write;
    wire [3:0]   manager_core_addr;
    wire [15:0]  manager_core_data;

    // band-end stations
    wire         west_cfg_valid;
    wire [1:0]   west_cfg_cluster;
    wire [1:0]   west_cfg_pe;
    wire         west_cfg_kind;
    wire [2:0]   west_cfg_slot;
    wire [31:0]  west_cfg_data;
    wire         west_cfg_release;
    wire         west_stream_row;
    wire [1:0]   west_event_valid;
    wire [1:0]   west_event_parity;
    wire         east_cfg_valid;
    wire [1:0]   east_cfg_cluster;
    wire [1:0]   east_cfg_pe;
    wire         east_cfg_kind;
    wire [2:0]   east_cfg_slot;
    wire [31:0]  east_cfg_data;
    wire         east_cfg_release;
    wire         east_stream_row;
    wire [1:0]   east_event_valid;
    wire [1:0]   east_event_parity;

    // ring
    wire [7:0]   ring_pin_data;
    wire         ring_pin_frame;
    wire         ring_pin_valid;
    wire [7:0]   node4_out_data;
    wire         node4_out_frame;
    wire         node4_out_valid;
    wire [7:0]   node5_out_data;
    wire         node5_out_frame;
    wire         node5_out_valid;
    wire [7:0]   node6_out_data;
    wire         node6_out_frame;
    wire         node6_out_valid;

    // scan chains between the clusters
    wire [5:0]   scan_band;
    wire [5:0]   scan_reentry;

    // ======================================================================
    // Clusters, west to east
    // ======================================================================

    // End clusters leave their far outputs open.
    /* verilator lint_off PINCONNECTEMPTY */

    cgra_cluster u_cluster0 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (core_rst_n),
        .ring_rst_n            (ring_reset_n),
        .core_rst_ring_n       (core_rst_ring_n),
        .ring_rst_core_n       (ring_rst_core_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .cluster_id            (2'd0),

        .a0_in_valid           (stream_in_row0_valid),
        .a0_in_data            (stream_in_row0_data),
        .a0_in_ready           (stream_in_row0_ready),
        .a0_out_valid          (),
        .a0_out_data           (),
        .a0_out_ready          (1'b0),
        .a0_ev_in_valid        (1'b0),
        .a0_ev_in_data         (1'b0),
        .a0_ev_in_ready        (),
        .a0_ev_out_valid       (),
        .a0_ev_out_data        (),
        .a0_ev_out_ready       (1'b0),

        .a1_in_valid           (stream_in_row1_valid),
        .a1_in_data            (stream_in_row1_data),
        .a1_in_ready           (stream_in_row1_ready),
        .a1_out_valid          (),
        .a1_out_data           (),
        .a1_out_ready          (1'b0),
        .a1_ev_in_valid        (1'b0),
        .a1_ev_in_data         (1'b0),
        .a1_ev_in_ready        (),
        .a1_ev_out_valid       (),
        .a1_ev_out_data        (),
        .a1_ev_out_ready       (1'b0),

        .b0_in_valid           (c1_a0_out_valid),
        .b0_in_data            (c1_a0_out_data),
        .b0_in_ready           (c0_b0_in_ready),
        .b0_out_valid          (c0_b0_out_valid),
        .b0_out_data           (c0_b0_out_data),
        .b0_out_ready          (c1_a0_in_ready),
        .b0_ev_in_valid        (c1_a0_ev_out_valid),
        .b0_ev_in_data         (c1_a0_ev_out_data),
        .b0_ev_in_ready        (c0_b0_ev_in_ready),
        .b0_ev_out_valid       (c0_b0_ev_out_valid),
        .b0_ev_out_data        (c0_b0_ev_out_data),
        .b0_ev_out_ready       (c1_a0_ev_in_ready),

        .b1_in_valid           (c1_a1_out_valid),
        .b1_in_data            (c1_a1_out_data),
        .b1_in_ready           (c0_b1_in_ready),
        .b1_out_valid          (c0_b1_out_valid),
        .b1_out_data           (c0_b1_out_data),
        .b1_out_ready          (c1_a1_in_ready),
        .b1_ev_in_valid        (c1_a1_ev_out_valid),
        .b1_ev_in_data         (c1_a1_ev_out_data),
        .b1_ev_in_ready        (c0_b1_ev_in_ready),
        .b1_ev_out_valid       (c0_b1_ev_out_valid),
        .b1_ev_out_data        (c0_b1_ev_out_data),
        .b1_ev_out_ready       (c1_a1_ev_in_ready),

        .bank_req_valid        (c0_bank_req_valid),
        .bank_req_write        (c0_bank_req_write),
        .bank_req_tag          (c0_bank_req_tag),
        .bank_req_addr         (c0_bank_req_addr),
        .bank_req_data         (c0_bank_req_data),
        .bank_req_credit       (c1_lane_credit_out),
        .bank_rsp_valid        (c1_lane_rsp_out_valid),
        .bank_rsp_write        (c1_lane_rsp_out_write),
        .bank_rsp_tag          (c1_lane_rsp_out_tag),
        .bank_rsp_data         (c1_lane_rsp_out_data),

        .cfg_valid             (c1_lane_cfg_out_valid),
        .cfg_cluster           (c1_lane_cfg_out_cluster),
        .cfg_pe                (c1_lane_cfg_out_pe),
        .cfg_kind              (c1_lane_cfg_out_kind),
        .cfg_slot              (c1_lane_cfg_out_slot),
        .cfg_data              (c1_lane_cfg_out_data),
        .cfg_release           (c1_lane_cfg_out_release),

        .event_valid           (c0_event_valid),
        .event_parity          (c0_event_parity),

        .ring_node_in_data     (ring_pin_data),
        .ring_node_in_frame    (ring_pin_frame),
        .ring_node_in_valid    (ring_pin_valid),
        .ring_node_out_data    (c0_ring_out_data),
        .ring_node_out_frame   (c0_ring_out_frame),
        .ring_node_out_valid   (c0_ring_out_valid),

        .scan_in               (scan_in[5:0]),
        .scan_out              (c0_scan_out),

        .lane_req_in_valid     (1'b0),
        .lane_req_in_write     (1'b0),
        .lane_req_in_tag       (2'd0),
        .lane_req_in_addr      (13'd0),
        .lane_req_in_data      (16'd0),
        .lane_req_out_valid    (),
        .lane_req_out_write    (),
        .lane_req_out_tag      (),
        .lane_req_out_addr     (),
        .lane_req_out_data     (),
        .lane_credit_in        (1'b0),
        .lane_credit_out       (),
        .lane_rsp_in_valid     (1'b0),
        .lane_rsp_in_write     (1'b0),
        .lane_rsp_in_tag       (2'd0),
        .lane_rsp_in_data      (16'd0),
        .lane_rsp_out_valid    (),
        .lane_rsp_out_write    (),
        .lane_rsp_out_tag      (),
        .lane_rsp_out_data     (),
        .lane_cfg_in_valid     (1'b0),
        .lane_cfg_in_cluster   (2'd0),
        .lane_cfg_in_pe        (2'd0),
        .lane_cfg_in_kind      (1'b0),
        .lane_cfg_in_slot      (3'd0),
        .lane_cfg_in_data      (32'd0),
        .lane_cfg_in_release   (1'b0),
        .lane_cfg_out_valid    (),
        .lane_cfg_out_cluster  (),
        .lane_cfg_out_pe       (),
        .lane_cfg_out_kind     (),
        .lane_cfg_out_slot     (),
        .lane_cfg_out_data     (),
        .lane_cfg_out_release  (),
        .lane_event_in_valid   (1'b0),
        .lane_event_in_parity  (1'b0),
        .lane_event_out_valid  (),
        .lane_event_out_parity (),
        .lane_ring_in_data     (c1_lane_ring_out_data),
        .lane_ring_in_frame    (c1_lane_ring_out_frame),
        .lane_ring_in_valid    (c1_lane_ring_out_valid),
        .lane_ring_out_data    (c0_lane_ring_out_data),
        .lane_ring_out_frame   (c0_lane_ring_out_frame),
        .lane_ring_out_valid   (c0_lane_ring_out_valid),
        .lane_scan_in          (c1_lane_scan_out),
        .lane_scan_out         (c0_lane_scan_out)
    );

    cgra_cluster u_cluster1 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (core_rst_n),
        .ring_rst_n            (ring_reset_n),
        .core_rst_ring_n       (core_rst_ring_n),
        .ring_rst_core_n       (ring_rst_core_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .cluster_id            (2'd1),

        .a0_in_valid           (c0_b0_out_valid),
        .a0_in_data            (c0_b0_out_data),
        .a0_in_ready           (c1_a0_in_ready),
        .a0_out_valid          (c1_a0_out_valid),
        .a0_out_data           (c1_a0_out_data),
        .a0_out_ready          (c0_b0_in_ready),
        .a0_ev_in_valid        (c0_b0_ev_out_valid),
        .a0_ev_in_data         (c0_b0_ev_out_data),
        .a0_ev_in_ready        (c1_a0_ev_in_ready),
        .a0_ev_out_valid       (c1_a0_ev_out_valid),
        .a0_ev_out_data        (c1_a0_ev_out_data),
        .a0_ev_out_ready       (c0_b0_ev_in_ready),

        .a1_in_valid           (c0_b1_out_valid),
        .a1_in_data            (c0_b1_out_data),
        .a1_in_ready           (c1_a1_in_ready),
        .a1_out_valid          (c1_a1_out_valid),
        .a1_out_data           (c1_a1_out_data),
        .a1_out_ready          (c0_b1_in_ready),
        .a1_ev_in_valid        (c0_b1_ev_out_valid),
        .a1_ev_in_data         (c0_b1_ev_out_data),
        .a1_ev_in_ready        (c1_a1_ev_in_ready),
        .a1_ev_out_valid       (c1_a1_ev_out_valid),
        .a1_ev_out_data        (c1_a1_ev_out_data),
        .a1_ev_out_ready       (c0_b1_ev_in_ready),

        .b0_in_valid           (c2_b0_out_valid),
        .b0_in_data            (c2_b0_out_data),
        .b0_in_ready           (c1_b0_in_ready),
        .b0_out_valid          (c1_b0_out_valid),
        .b0_out_data           (c1_b0_out_data),
        .b0_out_ready          (c2_b0_in_ready),
        .b0_ev_in_valid        (c2_b0_ev_out_valid),
        .b0_ev_in_data         (c2_b0_ev_out_data),
        .b0_ev_in_ready        (c1_b0_ev_in_ready),
        .b0_ev_out_valid       (c1_b0_ev_out_valid),
        .b0_ev_out_data        (c1_b0_ev_out_data),
        .b0_ev_out_ready       (c2_b0_ev_in_ready),

        .b1_in_valid           (c2_b1_out_valid),
        .b1_in_data            (c2_b1_out_data),
        .b1_in_ready           (c1_b1_in_ready),
        .b1_out_valid          (c1_b1_out_valid),
        .b1_out_data           (c1_b1_out_data),
        .b1_out_ready          (c2_b1_in_ready),
        .b1_ev_in_valid        (c2_b1_ev_out_valid),
        .b1_ev_in_data         (c2_b1_ev_out_data),
        .b1_ev_in_ready        (c1_b1_ev_in_ready),
        .b1_ev_out_valid       (c1_b1_ev_out_valid),
        .b1_ev_out_data        (c1_b1_ev_out_data),
        .b1_ev_out_ready       (c2_b1_ev_in_ready),

        .bank_req_valid        (c1_bank_req_valid),
        .bank_req_write        (c1_bank_req_write),
        .bank_req_tag          (c1_bank_req_tag),
        .bank_req_addr         (c1_bank_req_addr),
        .bank_req_data         (c1_bank_req_data),
        .bank_req_credit       (xbar_credit[1]),
        .bank_rsp_valid        (xbar_rsp_valid[1]),
        .bank_rsp_write        (xbar_rsp_write[1]),
        .bank_rsp_tag          (xbar_rsp_tag[3:2]),
        .bank_rsp_data         (xbar_rsp_data[31:16]),

        .cfg_valid             (west_cfg_valid),
        .cfg_cluster           (west_cfg_cluster),
        .cfg_pe                (west_cfg_pe),
        .cfg_kind              (west_cfg_kind),
        .cfg_slot              (west_cfg_slot),
        .cfg_data              (west_cfg_data),
        .cfg_release           (west_cfg_release),

        .event_valid           (c1_event_valid),
        .event_parity          (c1_event_parity),

        .ring_node_in_data     (c0_ring_out_data),
        .ring_node_in_frame    (c0_ring_out_frame),
        .ring_node_in_valid    (c0_ring_out_valid),
        .ring_node_out_data    (c1_ring_out_data),
        .ring_node_out_frame   (c1_ring_out_frame),
        .ring_node_out_valid   (c1_ring_out_valid),

        .scan_in               (c0_scan_out),
        .scan_out              (c1_scan_out),

        .lane_req_in_valid     (c0_bank_req_valid),
        .lane_req_in_write     (c0_bank_req_write),
        .lane_req_in_tag       (c0_bank_req_tag),
        .lane_req_in_addr      (c0_bank_req_addr),
        .lane_req_in_data      (c0_bank_req_data),
        .lane_req_out_valid    (c1_lane_req_out_valid),
        .lane_req_out_write    (c1_lane_req_out_write),
        .lane_req_out_tag      (c1_lane_req_out_tag),
        .lane_req_out_addr     (c1_lane_req_out_addr),
        .lane_req_out_data     (c1_lane_req_out_data),
        .lane_credit_in        (xbar_credit[0]),
        .lane_credit_out       (c1_lane_credit_out),
        .lane_rsp_in_valid     (xbar_rsp_valid[0]),
        .lane_rsp_in_write     (xbar_rsp_write[0]),
        .lane_rsp_in_tag       (xbar_rsp_tag[1:0]),
        .lane_rsp_in_data      (xbar_rsp_data[15:0]),
        .lane_rsp_out_valid    (c1_lane_rsp_out_valid),
        .lane_rsp_out_write    (c1_lane_rsp_out_write),
        .lane_rsp_out_tag      (c1_lane_rsp_out_tag),
        .lane_rsp_out_data     (c1_lane_rsp_out_data),
        .lane_cfg_in_valid     (west_cfg_valid),
        .lane_cfg_in_cluster   (west_cfg_cluster),
        .lane_cfg_in_pe        (west_cfg_pe),
        .lane_cfg_in_kind      (west_cfg_kind),
        .lane_cfg_in_slot      (west_cfg_slot),
        .lane_cfg_in_data      (west_cfg_data),
        .lane_cfg_in_release   (west_cfg_release),
        .lane_cfg_out_valid    (c1_lane_cfg_out_valid),
        .lane_cfg_out_cluster  (c1_lane_cfg_out_cluster),
        .lane_cfg_out_pe       (c1_lane_cfg_out_pe),
        .lane_cfg_out_kind     (c1_lane_cfg_out_kind),
        .lane_cfg_out_slot     (c1_lane_cfg_out_slot),
        .lane_cfg_out_data     (c1_lane_cfg_out_data),
        .lane_cfg_out_release  (c1_lane_cfg_out_release),
        .lane_event_in_valid   (c0_event_valid),
        .lane_event_in_parity  (c0_event_parity),
        .lane_event_out_valid  (c1_lane_event_out_valid),
        .lane_event_out_parity (c1_lane_event_out_parity),
        .lane_ring_in_data     (c2_ring_out_data),
        .lane_ring_in_frame    (c2_ring_out_frame),
        .lane_ring_in_valid    (c2_ring_out_valid),
        .lane_ring_out_data    (c1_lane_ring_out_data),
        .lane_ring_out_frame   (c1_lane_ring_out_frame),
        .lane_ring_out_valid   (c1_lane_ring_out_valid),
        .lane_scan_in          (c2_scan_out),
        .lane_scan_out         (c1_lane_scan_out)
    );

    cgra_cluster u_cluster2 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (core_rst_n),
        .ring_rst_n            (ring_reset_n),
        .core_rst_ring_n       (core_rst_ring_n),
        .ring_rst_core_n       (ring_rst_core_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .cluster_id            (2'd2),

        .a0_in_valid           (c3_b0_out_valid),
        .a0_in_data            (c3_b0_out_data),
        .a0_in_ready           (c2_a0_in_ready),
        .a0_out_valid          (c2_a0_out_valid),
        .a0_out_data           (c2_a0_out_data),
        .a0_out_ready          (c3_b0_in_ready),
        .a0_ev_in_valid        (c3_b0_ev_out_valid),
        .a0_ev_in_data         (c3_b0_ev_out_data),
        .a0_ev_in_ready        (c2_a0_ev_in_ready),
        .a0_ev_out_valid       (c2_a0_ev_out_valid),
        .a0_ev_out_data        (c2_a0_ev_out_data),
        .a0_ev_out_ready       (c3_b0_ev_in_ready),

        .a1_in_valid           (c3_b1_out_valid),
        .a1_in_data            (c3_b1_out_data),
        .a1_in_ready           (c2_a1_in_ready),
        .a1_out_valid          (c2_a1_out_valid),
        .a1_out_data           (c2_a1_out_data),
        .a1_out_ready          (c3_b1_in_ready),
        .a1_ev_in_valid        (c3_b1_ev_out_valid),
        .a1_ev_in_data         (c3_b1_ev_out_data),
        .a1_ev_in_ready        (c2_a1_ev_in_ready),
        .a1_ev_out_valid       (c2_a1_ev_out_valid),
        .a1_ev_out_data        (c2_a1_ev_out_data),
        .a1_ev_out_ready       (c3_b1_ev_in_ready),

        .b0_in_valid           (c1_b0_out_valid),
        .b0_in_data            (c1_b0_out_data),
        .b0_in_ready           (c2_b0_in_ready),
        .b0_out_valid          (c2_b0_out_valid),
        .b0_out_data           (c2_b0_out_data),
        .b0_out_ready          (c1_b0_in_ready),
        .b0_ev_in_valid        (c1_b0_ev_out_valid),
        .b0_ev_in_data         (c1_b0_ev_out_data),
        .b0_ev_in_ready        (c2_b0_ev_in_ready),
        .b0_ev_out_valid       (c2_b0_ev_out_valid),
        .b0_ev_out_data        (c2_b0_ev_out_data),
        .b0_ev_out_ready       (c1_b0_ev_in_ready),

        .b1_in_valid           (c1_b1_out_valid),
        .b1_in_data            (c1_b1_out_data),
        .b1_in_ready           (c2_b1_in_ready),
        .b1_out_valid          (c2_b1_out_valid),
        .b1_out_data           (c2_b1_out_data),
        .b1_out_ready          (c1_b1_in_ready),
        .b1_ev_in_valid        (c1_b1_ev_out_valid),
        .b1_ev_in_data         (c1_b1_ev_out_data),
        .b1_ev_in_ready        (c2_b1_ev_in_ready),
        .b1_ev_out_valid       (c2_b1_ev_out_valid),
        .b1_ev_out_data        (c2_b1_ev_out_data),
        .b1_ev_out_ready       (c1_b1_ev_in_ready),

        .bank_req_valid        (c2_bank_req_valid),
        .bank_req_write        (c2_bank_req_write),
        .bank_req_tag          (c2_bank_req_tag),
        .bank_req_addr         (c2_bank_req_addr),
        .bank_req_data         (c2_bank_req_data),
        .bank_req_credit       (xbar_credit[2]),
        .bank_rsp_valid        (xbar_rsp_valid[2]),
        .bank_rsp_write        (xbar_rsp_write[2]),
        .bank_rsp_tag          (xbar_rsp_tag[5:4]),
        .bank_rsp_data         (xbar_rsp_data[47:32]),

        .cfg_valid             (east_cfg_valid),
        .cfg_cluster           (east_cfg_cluster),
        .cfg_pe                (east_cfg_pe),
        .cfg_kind              (east_cfg_kind),
        .cfg_slot              (east_cfg_slot),
        .cfg_data              (east_cfg_data),
        .cfg_release           (east_cfg_release),

        .event_valid           (c2_event_valid),
        .event_parity          (c2_event_parity),

        .ring_node_in_data     (c3_ring_out_data),
        .ring_node_in_frame    (c3_ring_out_frame),
        .ring_node_in_valid    (c3_ring_out_valid),
        .ring_node_out_data    (c2_ring_out_data),
        .ring_node_out_frame   (c2_ring_out_frame),
        .ring_node_out_valid   (c2_ring_out_valid),

        .scan_in               (c3_scan_out),
        .scan_out              (c2_scan_out),

        .lane_req_in_valid     (c3_bank_req_valid),
        .lane_req_in_write     (c3_bank_req_write),
        .lane_req_in_tag       (c3_bank_req_tag),
        .lane_req_in_addr      (c3_bank_req_addr),
        .lane_req_in_data      (c3_bank_req_data),
        .lane_req_out_valid    (c2_lane_req_out_valid),
        .lane_req_out_write    (c2_lane_req_out_write),
        .lane_req_out_tag      (c2_lane_req_out_tag),
        .lane_req_out_addr     (c2_lane_req_out_addr),
        .lane_req_out_data     (c2_lane_req_out_data),
        .lane_credit_in        (xbar_credit[3]),
        .lane_credit_out       (c2_lane_credit_out),
        .lane_rsp_in_valid     (xbar_rsp_valid[3]),
        .lane_rsp_in_write     (xbar_rsp_write[3]),
        .lane_rsp_in_tag       (xbar_rsp_tag[7:6]),
        .lane_rsp_in_data      (xbar_rsp_data[63:48]),
        .lane_rsp_out_valid    (c2_lane_rsp_out_valid),
        .lane_rsp_out_write    (c2_lane_rsp_out_write),
        .lane_rsp_out_tag      (c2_lane_rsp_out_tag),
        .lane_rsp_out_data     (c2_lane_rsp_out_data),
        .lane_cfg_in_valid     (east_cfg_valid),
        .lane_cfg_in_cluster   (east_cfg_cluster),
        .lane_cfg_in_pe        (east_cfg_pe),
        .lane_cfg_in_kind      (east_cfg_kind),
        .lane_cfg_in_slot      (east_cfg_slot),
        .lane_cfg_in_data      (east_cfg_data),
        .lane_cfg_in_release   (east_cfg_release),
        .lane_cfg_out_valid    (c2_lane_cfg_out_valid),
        .lane_cfg_out_cluster  (c2_lane_cfg_out_cluster),
        .lane_cfg_out_pe       (c2_lane_cfg_out_pe),
        .lane_cfg_out_kind     (c2_lane_cfg_out_kind),
        .lane_cfg_out_slot     (c2_lane_cfg_out_slot),
        .lane_cfg_out_data     (c2_lane_cfg_out_data),
        .lane_cfg_out_release  (c2_lane_cfg_out_release),
        .lane_event_in_valid   (c3_event_valid),
        .lane_event_in_parity  (c3_event_parity),
        .lane_event_out_valid  (c2_lane_event_out_valid),
        .lane_event_out_parity (c2_lane_event_out_parity),
        .lane_ring_in_data     (node6_out_data),
        .lane_ring_in_frame    (node6_out_frame),
        .lane_ring_in_valid    (node6_out_valid),
        .lane_ring_out_data    (c2_lane_ring_out_data),
        .lane_ring_out_frame   (c2_lane_ring_out_frame),
        .lane_ring_out_valid   (c2_lane_ring_out_valid),
        .lane_scan_in          (scan_band),
        .lane_scan_out         (c2_lane_scan_out)
    );

    cgra_cluster u_cluster3 (
        .clk                   (clk),
        .ring_clk              (ring_clk),
        .rst_n                 (core_rst_n),
        .ring_rst_n            (ring_reset_n),
        .core_rst_ring_n       (core_rst_ring_n),
        .ring_rst_core_n       (ring_rst_core_n),
        .scan_en               (scan_en),
        .test_mode             (test_mode),
        .cluster_id            (2'd3),

        .a0_in_valid           (1'b0),
        .a0_in_data            (16'd0),
        .a0_in_ready           (),
        .a0_out_valid          (c3_a0_out_valid),
        .a0_out_data           (c3_a0_out_data),
        .a0_out_ready          (stream_out_row0_ready),
        .a0_ev_in_valid        (1'b0),
        .a0_ev_in_data         (1'b0),
        .a0_ev_in_ready        (),
        .a0_ev_out_valid       (),
        .a0_ev_out_data        (),
        .a0_ev_out_ready       (1'b0),

        .a1_in_valid           (1'b0),
        .a1_in_data            (16'd0),
        .a1_in_ready           (),
        .a1_out_valid          (c3_a1_out_valid),
        .a1_out_data           (c3_a1_out_data),
        .a1_out_ready          (stream_out_row1_ready),
        .a1_ev_in_valid        (1'b0),
        .a1_ev_in_data         (1'b0),
        .a1_ev_in_ready        (),
        .a1_ev_out_valid       (),
        .a1_ev_out_data        (),
        .a1_ev_out_ready       (1'b0),

        .b0_in_valid           (c2_a0_out_valid),
        .b0_in_data            (c2_a0_out_data),
        .b0_in_ready           (c3_b0_in_ready),
        .b0_out_valid          (c3_b0_out_valid),
        .b0_out_data           (c3_b0_out_data),
        .b0_out_ready          (c2_a0_in_ready),
        .b0_ev_in_valid        (c2_a0_ev_out_valid),
        .b0_ev_in_data         (c2_a0_ev_out_data),
        .b0_ev_in_ready        (c3_b0_ev_in_ready),
        .b0_ev_out_valid       (c3_b0_ev_out_valid),
        .b0_ev_out_data        (c3_b0_ev_out_data),
        .b0_ev_out_ready       (c2_a0_ev_in_ready),

        .b1_in_valid           (c2_a1_out_valid),
        .b1_in_data            (c2_a1_out_data),
        .b1_in_ready           (c3_b1_in_ready),
        .b1_out_valid          (c3_b1_out_valid),
        .b1_out_data           (c3_b1_out_data),
        .b1_out_ready          (c2_a1_in_ready),
        .b1_ev_in_valid        (c2_a1_ev_out_valid),
        .b1_ev_in_data         (c2_a1_ev_out_data),
        .b1_ev_in_ready        (c3_b1_ev_in_ready),
        .b1_ev_out_valid       (c3_b1_ev_out_valid),
        .b1_ev_out_data        (c3_b1_ev_out_data),
        .b1_ev_out_ready       (c2_a1_ev_in_ready),

        .bank_req_valid        (c3_bank_req_valid),
        .bank_req_write        (c3_bank_req_write),
        .bank_req_tag          (c3_bank_req_tag),
        .bank_req_addr         (c3_bank_req_addr),
        .bank_req_data         (c3_bank_req_data),
        .bank_req_credit       (c2_lane_credit_out),
        .bank_rsp_valid        (c2_lane_rsp_out_valid),
        .bank_rsp_write        (c2_lane_rsp_out_write),
        .bank_rsp_tag          (c2_lane_rsp_out_tag),
        .bank_rsp_data         (c2_lane_rsp_out_data),

        .cfg_valid             (c2_lane_cfg_out_valid),
        .cfg_cluster           (c2_lane_cfg_out_cluster),
        .cfg_pe                (c2_lane_cfg_out_pe),
        .cfg_kind              (c2_lane_cfg_out_kind),
        .cfg_slot              (c2_lane_cfg_out_slot),
        .cfg_data              (c2_lane_cfg_out_data),
        .cfg_release           (c2_lane_cfg_out_release),

        .event_valid           (c3_event_valid),
        .event_parity          (c3_event_parity),

        .ring_node_in_data     (c3_lane_ring_out_data),
        .ring_node_in_frame    (c3_lane_ring_out_frame),
        .ring_node_in_valid    (c3_lane_ring_out_valid),
        .ring_node_out_data    (c3_ring_out_data),
        .ring_node_out_frame   (c3_ring_out_frame),
        .ring_node_out_valid   (c3_ring_out_valid),

        .scan_in               (scan_reentry),
        .scan_out              (c3_scan_out),

        .lane_req_in_valid     (1'b0),
        .lane_req_in_write     (1'b0),
        .lane_req_in_tag       (2'd0),
        .lane_req_in_addr      (13'd0),
        .lane_req_in_data      (16'd0),
        .lane_req_out_valid    (),
        .lane_req_out_write    (),
        .lane_req_out_tag      (),
        .lane_req_out_addr     (),
        .lane_req_out_data     (),
        .lane_credit_in        (1'b0),
        .lane_credit_out       (),
        .lane_rsp_in_valid     (1'b0),
        .lane_rsp_in_write     (1'b0),
        .lane_rsp_in_tag       (2'd0),
        .lane_rsp_in_data      (16'd0),
        .lane_rsp_out_valid    (),
        .lane_rsp_out_write    (),
        .lane_rsp_out_tag      (),
        .lane_rsp_out_data     (),
        .lane_cfg_in_valid     (1'b0),
        .lane_cfg_in_cluster   (2'd0),
        .lane_cfg_in_pe        (2'd0),
        .lane_cfg_in_kind      (1'b0),
        .lane_cfg_in_slot      (3'd0),
        .lane_cfg_in_data      (32'd0),
        .lane_cfg_in_release   (1'b0),
        .lane_cfg_out_valid    (),
        .lane_cfg_out_cluster  (),
        .lane_cfg_out_pe       (),
        .lane_cfg_out_kind     (),
        .lane_cfg_out_slot     (),
        .lane_cfg_out_data     (),
        .lane_cfg_out_release  (),
        .lane_event_in_valid   (1'b0),
        .lane_event_in_parity  (1'b0),
        .lane_event_out_valid  (),
        .lane_event_out_parity (),
        .lane_ring_in_data     (c2_lane_ring_out_data),
        .lane_ring_in_frame    (c2_lane_ring_out_frame),
        .lane_ring_in_valid    (c2_lane_ring_out_valid),
        .lane_ring_out_data    (c3_lane_ring_out_data),
        .lane_ring_out_frame   (c3_lane_ring_out_frame),
        .lane_ring_out_valid   (c3_lane_ring_out_valid),
        .lane_scan_in          (c2_lane_scan_out),
        .lane_scan_out         (c3_lane_scan_out)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // ======================================================================
    // Stream ports
    // ======================================================================

    cgra_stream_in u_stream_in (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .pin_valid  (stream_in_valid),
        .pin_ready  (stream_in_ready),
        .pin_data   (stream_in_data),
        .row_load   (west_cfg_release),
        .row_next   (west_stream_row),
        .row0_valid (stream_in_row0_valid),
        .row0_data  (stream_in_row0_data),
        .row0_ready (stream_in_row0_ready),
        .row1_valid (stream_in_row1_valid),
        .row1_data  (stream_in_row1_data),
        .row1_ready (stream_in_row1_ready),
        .accepted   (stream_in_count)
    );

    cgra_stream_out u_stream_out (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .row0_valid (c3_a0_out_valid),
        .row0_data  (c3_a0_out_data),
        .row0_ready (stream_out_row0_ready),
        .row1_valid (c3_a1_out_valid),
        .row1_data  (c3_a1_out_data),
        .row1_ready (stream_out_row1_ready),
        .row_load   (east_cfg_release),
        .row_next   (east_stream_row),
        .pin_valid  (stream_out_valid),
        .pin_ready  (stream_out_ready),
        .pin_data   (stream_out_data),
        .delivered  (stream_out_count)
    );

    // ======================================================================
    // Crossbar and banks
    // ======================================================================

    cgra_crossbar u_crossbar (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .req_valid   ({c2_lane_req_out_valid, c2_bank_req_valid, c1_bank_req_valid, c1_lane_req_out_valid}),
        .req_write   ({c2_lane_req_out_write, c2_bank_req_write, c1_bank_req_write, c1_lane_req_out_write}),
        .req_tag     ({c2_lane_req_out_tag, c2_bank_req_tag, c1_bank_req_tag, c1_lane_req_out_tag}),
        .req_addr    ({c2_lane_req_out_addr, c2_bank_req_addr, c1_bank_req_addr, c1_lane_req_out_addr}),
        .req_data    ({c2_lane_req_out_data, c2_bank_req_data, c1_bank_req_data, c1_lane_req_out_data}),
        .req_credit  (xbar_credit),
        .rsp_valid   (xbar_rsp_valid),
        .rsp_write   (xbar_rsp_write),
        .rsp_tag     (xbar_rsp_tag),
        .rsp_data    (xbar_rsp_data),
        .head_request (head_request),
        .head_word   (head_word),
        .head_half   (head_half),
        .head_write  (head_write),
        .head_tag    (head_tag),
        .head_data   (head_data),
        .head_mask   (head_mask),
        .bank_grant  (bank_grant),
        .bank_valid  (bank_out_valid),
        .bank_port   (bank_out_port),
        .bank_tag    (bank_out_tag),
        .bank_write  (bank_out_write),
        .bank_half   (bank_out_half),
        .bank_data   (bank_out_data),
        .dma_request (dma_bank_valid),
        .dma_taken   (dma_head_taken),
        .dma_granted (dma_bank_granted),
        .bank_waits  (bank_waits)
    );

    // the DMA is port 4
    assign port_word  = {dma_bank_word, head_word};
    assign port_half  = {1'b0, head_half};
    assign port_write = {dma_bank_write, head_write};
    assign port_tag   = {2'd0, head_tag};
    assign port_data  = {dma_bank_data, head_data};
    assign port_mask  = {4'b1111, head_mask};

    cgra_bank u_bank0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[0], head_request[24], head_request[16], head_request[8], head_request[0]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[4:0]),
        .sram_csb   (bank_csb[0]),
        .sram_web   (bank_web[0]),
        .sram_wmask (bank_wmask[3:0]),
        .sram_addr  (bank_addr[8:0]),
        .sram_din   (bank_din[31:0]),
        .sram_dout  (bank_dout[31:0]),
        .out_valid  (bank_out_valid[0]),
        .out_port   (bank_out_port[2:0]),
        .out_tag    (bank_out_tag[1:0]),
        .out_write  (bank_out_write[0]),
        .out_half   (bank_out_half[0]),
        .out_data   (bank_out_data[31:0])
    );

    cgra_bank u_bank1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[1], head_request[25], head_request[17], head_request[9], head_request[1]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[9:5]),
        .sram_csb   (bank_csb[1]),
        .sram_web   (bank_web[1]),
        .sram_wmask (bank_wmask[7:4]),
        .sram_addr  (bank_addr[17:9]),
        .sram_din   (bank_din[63:32]),
        .sram_dout  (bank_dout[63:32]),
        .out_valid  (bank_out_valid[1]),
        .out_port   (bank_out_port[5:3]),
        .out_tag    (bank_out_tag[3:2]),
        .out_write  (bank_out_write[1]),
        .out_half   (bank_out_half[1]),
        .out_data   (bank_out_data[63:32])
    );

    cgra_bank u_bank2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[2], head_request[26], head_request[18], head_request[10], head_request[2]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[14:10]),
        .sram_csb   (bank_csb[2]),
        .sram_web   (bank_web[2]),
        .sram_wmask (bank_wmask[11:8]),
        .sram_addr  (bank_addr[26:18]),
        .sram_din   (bank_din[95:64]),
        .sram_dout  (bank_dout[95:64]),
        .out_valid  (bank_out_valid[2]),
        .out_port   (bank_out_port[8:6]),
        .out_tag    (bank_out_tag[5:4]),
        .out_write  (bank_out_write[2]),
        .out_half   (bank_out_half[2]),
        .out_data   (bank_out_data[95:64])
    );

    cgra_bank u_bank3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[3], head_request[27], head_request[19], head_request[11], head_request[3]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[19:15]),
        .sram_csb   (bank_csb[3]),
        .sram_web   (bank_web[3]),
        .sram_wmask (bank_wmask[15:12]),
        .sram_addr  (bank_addr[35:27]),
        .sram_din   (bank_din[127:96]),
        .sram_dout  (bank_dout[127:96]),
        .out_valid  (bank_out_valid[3]),
        .out_port   (bank_out_port[11:9]),
        .out_tag    (bank_out_tag[7:6]),
        .out_write  (bank_out_write[3]),
        .out_half   (bank_out_half[3]),
        .out_data   (bank_out_data[127:96])
    );

    cgra_bank u_bank4 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[4], head_request[28], head_request[20], head_request[12], head_request[4]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[24:20]),
        .sram_csb   (bank_csb[4]),
        .sram_web   (bank_web[4]),
        .sram_wmask (bank_wmask[19:16]),
        .sram_addr  (bank_addr[44:36]),
        .sram_din   (bank_din[159:128]),
        .sram_dout  (bank_dout[159:128]),
        .out_valid  (bank_out_valid[4]),
        .out_port   (bank_out_port[14:12]),
        .out_tag    (bank_out_tag[9:8]),
        .out_write  (bank_out_write[4]),
        .out_half   (bank_out_half[4]),
        .out_data   (bank_out_data[159:128])
    );

    cgra_bank u_bank5 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[5], head_request[29], head_request[21], head_request[13], head_request[5]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[29:25]),
        .sram_csb   (bank_csb[5]),
        .sram_web   (bank_web[5]),
        .sram_wmask (bank_wmask[23:20]),
        .sram_addr  (bank_addr[53:45]),
        .sram_din   (bank_din[191:160]),
        .sram_dout  (bank_dout[191:160]),
        .out_valid  (bank_out_valid[5]),
        .out_port   (bank_out_port[17:15]),
        .out_tag    (bank_out_tag[11:10]),
        .out_write  (bank_out_write[5]),
        .out_half   (bank_out_half[5]),
        .out_data   (bank_out_data[191:160])
    );

    cgra_bank u_bank6 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[6], head_request[30], head_request[22], head_request[14], head_request[6]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[34:30]),
        .sram_csb   (bank_csb[6]),
        .sram_web   (bank_web[6]),
        .sram_wmask (bank_wmask[27:24]),
        .sram_addr  (bank_addr[62:54]),
        .sram_din   (bank_din[223:192]),
        .sram_dout  (bank_dout[223:192]),
        .out_valid  (bank_out_valid[6]),
        .out_port   (bank_out_port[20:18]),
        .out_tag    (bank_out_tag[13:12]),
        .out_write  (bank_out_write[6]),
        .out_half   (bank_out_half[6]),
        .out_data   (bank_out_data[223:192])
    );

    cgra_bank u_bank7 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .sram_rst_n (sram_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .port_request ({dma_bank_request[7], head_request[31], head_request[23], head_request[15], head_request[7]}),
        .port_word  (port_word),
        .port_half  (port_half),
        .port_write (port_write),
        .port_tag   (port_tag),
        .port_data  (port_data),
        .port_mask  (port_mask),
        .grant      (bank_grant[39:35]),
        .sram_csb   (bank_csb[7]),
        .sram_web   (bank_web[7]),
        .sram_wmask (bank_wmask[31:28]),
        .sram_addr  (bank_addr[71:63]),
        .sram_din   (bank_din[255:224]),
        .sram_dout  (bank_dout[255:224]),
        .out_valid  (bank_out_valid[7]),
        .out_port   (bank_out_port[23:21]),
        .out_tag    (bank_out_tag[15:14]),
        .out_write  (bank_out_write[7]),
        .out_half   (bank_out_half[7]),
        .out_data   (bank_out_data[255:224])
    );

    // ======================================================================
    // SRAMs
    // ======================================================================

    cgra_sram u_sram_bank0 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[0]),
        .web       (bank_web[0]),
        .wmask     (bank_wmask[3:0]),
        .addr      (bank_addr[8:0]),
        .din       (bank_din[31:0]),
        .dout      (bank_dout[31:0])
    );

    cgra_sram u_sram_bank1 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[1]),
        .web       (bank_web[1]),
        .wmask     (bank_wmask[7:4]),
        .addr      (bank_addr[17:9]),
        .din       (bank_din[63:32]),
        .dout      (bank_dout[63:32])
    );

    cgra_sram u_sram_bank2 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[2]),
        .web       (bank_web[2]),
        .wmask     (bank_wmask[11:8]),
        .addr      (bank_addr[26:18]),
        .din       (bank_din[95:64]),
        .dout      (bank_dout[95:64])
    );

    cgra_sram u_sram_bank3 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[3]),
        .web       (bank_web[3]),
        .wmask     (bank_wmask[15:12]),
        .addr      (bank_addr[35:27]),
        .din       (bank_din[127:96]),
        .dout      (bank_dout[127:96])
    );

    cgra_sram u_sram_bank4 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[4]),
        .web       (bank_web[4]),
        .wmask     (bank_wmask[19:16]),
        .addr      (bank_addr[44:36]),
        .din       (bank_din[159:128]),
        .dout      (bank_dout[159:128])
    );

    cgra_sram u_sram_bank5 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[5]),
        .web       (bank_web[5]),
        .wmask     (bank_wmask[23:20]),
        .addr      (bank_addr[53:45]),
        .din       (bank_din[191:160]),
        .dout      (bank_dout[191:160])
    );

    cgra_sram u_sram_bank6 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[6]),
        .web       (bank_web[6]),
        .wmask     (bank_wmask[27:24]),
        .addr      (bank_addr[62:54]),
        .din       (bank_din[223:192]),
        .dout      (bank_dout[223:192])
    );

    cgra_sram u_sram_bank7 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (bank_csb[7]),
        .web       (bank_web[7]),
        .wmask     (bank_wmask[31:28]),
        .addr      (bank_addr[71:63]),
        .din       (bank_din[255:224]),
        .dout      (bank_dout[255:224])
    );

    cgra_sram u_sram_context0 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (ctx0_csb),
        .web       (ctx0_web),
        .wmask     (ctx0_wmask),
        .addr      (ctx0_addr),
        .din       (ctx0_din),
        .dout      (ctx0_dout)
    );

    cgra_sram u_sram_context1 (
        .clk       (clk),
        .test_mode (test_mode),
        .csb       (ctx1_csb),
        .web       (ctx1_web),
        .wmask     (ctx1_wmask),
        .addr      (ctx1_addr),
        .din       (ctx1_din),
        .dout      (ctx1_dout)
    );

    // ======================================================================
    // DMA
    // ======================================================================

    cgra_dma u_dma (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .req_valid         (dma_req_valid),
        .req_ready         (dma_req_ready),
        .req_write         (dma_req_write),
        .req_addr          (dma_req_addr),
        .req_wdata         (dma_req_wdata),
        .rsp_valid         (dma_rsp_valid),
        .rsp_ready         (dma_rsp_ready),
        .rsp_rdata         (dma_rsp_rdata),
        .bank_valid        (dma_bank_valid),
        .head_taken        (dma_head_taken),
        .bank_request      (dma_bank_request),
        .bank_word         (dma_bank_word),
        .bank_write        (dma_bank_write),
        .bank_data         (dma_bank_data),
        .bank_granted      (dma_bank_granted),
        .bank_out_valid    (bank_out_valid),
        .bank_out_port     (bank_out_port),
        .bank_out_write    (bank_out_write),
        .bank_out_data     (bank_out_data),
        .context_valid     (dma_context_valid),
        .context_write     (dma_context_write),
        .context_word      (dma_context_word),
        .context_data      (dma_context_data),
        .context_rsp_valid (dma_context_rsp_valid),
        .context_rsp_data  (dma_context_rsp_data)
    );

    // ======================================================================
    // Configuration manager and band-end stations
    // ======================================================================

    cgra_config_manager u_manager (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .sram_rst_n     (sram_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .core_write     (manager_core_write),
        .core_addr      (manager_core_addr),
        .core_data      (manager_core_data),
        .dma_valid      (dma_context_valid),
        .dma_write      (dma_context_write),
        .dma_word       (dma_context_word),
        .dma_data       (dma_context_data),
        .dma_rsp_valid  (dma_context_rsp_valid),
        .dma_rsp_data   (dma_context_rsp_data),
        .ctx0_csb       (ctx0_csb),
        .ctx0_web       (ctx0_web),
        .ctx0_wmask     (ctx0_wmask),
        .ctx0_addr      (ctx0_addr),
        .ctx0_din       (ctx0_din),
        .ctx0_dout      (ctx0_dout),
        .ctx1_csb       (ctx1_csb),
        .ctx1_web       (ctx1_web),
        .ctx1_wmask     (ctx1_wmask),
        .ctx1_addr      (ctx1_addr),
        .ctx1_din       (ctx1_din),
        .ctx1_dout      (ctx1_dout),
        .cfg_valid      (manager_cfg_valid),
        .cfg_cluster    (manager_cfg_cluster),
        .cfg_pe         (manager_cfg_pe),
        .cfg_kind       (manager_cfg_kind),
        .cfg_slot       (manager_cfg_slot),
        .cfg_data       (manager_cfg_data),
        .cfg_release    (manager_cfg_release),
        .stream_in_row  (manager_in_row),
        .stream_out_row (manager_out_row),
        .event_valid    ({east_event_valid, west_event_valid}),
        .event_parity   ({east_event_parity, west_event_parity}),
        .cycle          (cycle),
        .snap_values    (manager_snap)
    );

    cgra_band_station u_station_west (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .in_cfg_valid     (manager_cfg_valid),
        .in_cfg_cluster   (manager_cfg_cluster),
        .in_cfg_pe        (manager_cfg_pe),
        .in_cfg_kind      (manager_cfg_kind),
        .in_cfg_slot      (manager_cfg_slot),
        .in_cfg_data      (manager_cfg_data),
        .in_cfg_release   (manager_cfg_release),
        .in_stream_row    (manager_in_row),
        .out_cfg_valid    (west_cfg_valid),
        .out_cfg_cluster  (west_cfg_cluster),
        .out_cfg_pe       (west_cfg_pe),
        .out_cfg_kind     (west_cfg_kind),
        .out_cfg_slot     (west_cfg_slot),
        .out_cfg_data     (west_cfg_data),
        .out_cfg_release  (west_cfg_release),
        .out_stream_row   (west_stream_row),
        .in_event_valid   ({c1_event_valid, c1_lane_event_out_valid}),
        .in_event_parity  ({c1_event_parity, c1_lane_event_out_parity}),
        .out_event_valid  (west_event_valid),
        .out_event_parity (west_event_parity)
    );

    cgra_band_station u_station_east (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .in_cfg_valid     (manager_cfg_valid),
        .in_cfg_cluster   (manager_cfg_cluster),
        .in_cfg_pe        (manager_cfg_pe),
        .in_cfg_kind      (manager_cfg_kind),
        .in_cfg_slot      (manager_cfg_slot),
        .in_cfg_data      (manager_cfg_data),
        .in_cfg_release   (manager_cfg_release),
        .in_stream_row    (manager_out_row),
        .out_cfg_valid    (east_cfg_valid),
        .out_cfg_cluster  (east_cfg_cluster),
        .out_cfg_pe       (east_cfg_pe),
        .out_cfg_kind     (east_cfg_kind),
        .out_cfg_slot     (east_cfg_slot),
        .out_cfg_data     (east_cfg_data),
        .out_cfg_release  (east_cfg_release),
        .out_stream_row   (east_stream_row),
        .in_event_valid   ({c2_lane_event_out_valid, c2_event_valid}),
        .in_event_parity  ({c2_lane_event_out_parity, c2_event_parity}),
        .out_event_valid  (east_event_valid),
        .out_event_parity (east_event_parity)
    );

    // ======================================================================
    // Ring
    // ======================================================================

    cgra_ring_stage u_ring_in (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_data    (ring_in_data),
        .in_frame   (ring_in_frame),
        .in_valid   (ring_in_valid),
        .out_data   (ring_pin_data),
        .out_frame  (ring_pin_frame),
        .out_valid  (ring_pin_valid)
    );

    // Nodes 5 and 6 have no core registers to write.
    /* verilator lint_off PINCONNECTEMPTY */

    cgra_ring_node #(
        .SNAP_WORDS (4)
    ) u_node_manager (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .core_rst_ring_n (core_rst_ring_n),
        .node_id         (3'd4),
        .in_data         (c1_ring_out_data),
        .in_frame        (c1_ring_out_frame),
        .in_valid        (c1_ring_out_valid),
        .out_data        (node4_out_data),
        .out_frame       (node4_out_frame),
        .out_valid       (node4_out_valid),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .core_write      (manager_core_write),
        .core_addr       (manager_core_addr),
        .core_data       (manager_core_data),
        .snap_values     (manager_snap)
    );

    cgra_ring_node #(
        .SNAP_WORDS (3)
    ) u_node_memory (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .core_rst_ring_n (core_rst_ring_n),
        .node_id         (3'd5),
        .in_data         (node4_out_data),
        .in_frame        (node4_out_frame),
        .in_valid        (node4_out_valid),
        .out_data        (node5_out_data),
        .out_frame       (node5_out_frame),
        .out_valid       (node5_out_valid),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .core_write      (),
        .core_addr       (),
        .core_data       (),
        .snap_values     ({bank_waits, stream_out_count, stream_in_count})
    );

    cgra_ring_node #(
        .SNAP_WORDS (1)
    ) u_node_system (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .core_rst_ring_n (core_rst_ring_n),
        .node_id         (3'd6),
        .in_data         (node5_out_data),
        .in_frame        (node5_out_frame),
        .in_valid        (node5_out_valid),
        .out_data        (node6_out_data),
        .out_frame       (node6_out_frame),
        .out_valid       (node6_out_valid),
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .core_write      (),
        .core_addr       (),
        .core_data       (),
        .snap_values     (cycle)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    cgra_ring_stage u_ring_out (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
        .in_data    (c0_lane_ring_out_data),
        .in_frame   (c0_lane_ring_out_frame),
        .in_valid   (c0_lane_ring_out_valid),
        .out_data   (ring_out_data),
        .out_frame  (ring_out_frame),
        .out_valid  (ring_out_valid)
    );

    // ======================================================================
    // Scan
    // ======================================================================

    // cluster chains 0 to 5, out through the clusters and back in the lanes

    // A core chain meets about 5.5 ns of band and lanes between u_cluster1
    // and u_cluster3, more than the clusters' scan port budgets leave the
    // top. A stage flop at the west end of the band starts a new cycle, and
    // a lockup latch in the east margin gives the re-entry into u_cluster3
    // half a cycle of hold margin.
    genvar chain;

    generate
        for (chain = 0; chain < 5; chain = chain + 1) begin : scan_cross
            cgra_scan_stage u_stage (
                .clk (clk),
                .d   (c1_scan_out[chain]),
                .q   (scan_band[chain])
            );

            cgra_lockup_latch u_lockup (
                .clk (clk),
                .d   (c3_lane_scan_out[chain]),
                .q   (scan_reentry[chain])
            );
        end
    endgenerate

    // The ring clock's chain has the crossing's time in its port budgets.
    assign scan_band[5]    = c1_scan_out[5];
    assign scan_reentry[5] = c3_lane_scan_out[5];

    // Chains 6 and 7 are stitched after placement, which drives their outputs.
    assign scan_out = {2'b00, c0_lane_scan_out};

endmodule
