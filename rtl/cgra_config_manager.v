// ==========================================================================
// cgra_config_manager.v : configuration loading, release and events
// ==========================================================================

module cgra_config_manager (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // core writes from the manager's ring node, START uses five bits
    input  wire        core_write,
    input  wire [3:0]  core_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] core_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // DMA access to the context SRAMs, one valid for each SRAM
    input  wire [1:0]  dma_valid,
    input  wire        dma_write,
    input  wire [8:0]  dma_word,
    input  wire [31:0] dma_data,
    output wire        dma_rsp_valid,
    output wire [31:0] dma_rsp_data,

    // context SRAM 0
    output wire        ctx0_csb,
    output wire        ctx0_web,
    output wire [3:0]  ctx0_wmask,
    output wire [8:0]  ctx0_addr,
    output wire [31:0] ctx0_din,
    input  wire [31:0] ctx0_dout,

    // context SRAM 1
    output wire        ctx1_csb,
    output wire        ctx1_web,
    output wire [3:0]  ctx1_wmask,
    output wire [8:0]  ctx1_addr,
    output wire [31:0] ctx1_din,
    input  wire [31:0] ctx1_dout,

    // configuration bus register
    output reg         cfg_valid,
    output reg  [1:0]  cfg_cluster,
    output reg  [1:0]  cfg_pe,
    output reg         cfg_kind,
    output reg  [2:0]  cfg_slot,
    output reg  [31:0] cfg_data,
    output reg         cfg_release,
    output reg         stream_in_row,
    output reg         stream_out_row,

    // cluster events from the band-end stations
    input  wire [3:0]  event_valid,
    input  wire [3:0]  event_parity,

    // counters
    output wire [15:0] cycle,
    output wire [63:0] snap_values
);

    localparam [2:0] STATE_IDLE          = 3'd0;
    localparam [2:0] STATE_SETTINGS      = 3'd1;
    localparam [2:0] STATE_SETTINGS_WAIT = 3'd2;
    localparam [2:0] STATE_ROOM          = 3'd3;
    localparam [2:0] STATE_WORDS         = 3'd4;
    localparam [2:0] STATE_DRAIN         = 3'd5;

    localparam [3:0] ADDRESS_START = 4'h0;
    localparam [3:0] LAST_INDEX    = 4'd15;
    localparam [5:0] TAG_SETTINGS  = 6'b100000;

    // loading
    reg  [2:0]  state;
    reg  [4:0]  config_number;
    reg         ended;
    reg  [3:0]  word_index;
    reg         finished;
    reg  [2:0]  issued_state;
    reg  [3:0]  issued_index;

    // settings of the configuration being loaded
    reg         settings_kind;
    reg         settings_last;
    reg  [4:0]  settings_next;
    reg         settings_in_row;
    reg         settings_out_row;
    reg  [1:0]  settings_event_cluster;
    reg  [15:0] settings_event_count;

    // slots
    reg  [2:0]  load_slot;
    reg  [2:0]  release_slot;
    reg  [2:0]  loaded_count;
    reg         active_any;
    reg         own_pending;

    wire         slot_load;
    wire [15:0]  slot_event_clusters;
    wire [127:0] slot_event_counts;
    wire [7:0]   slot_in_rows;
    wire [7:0]   slot_out_rows;

    // release and events
    reg  [1:0]  active_cluster;
    reg         reached;
    reg         parity;
    reg  [15:0] release_stamp;

    wire        start;
    wire        manager_valid;
    wire [4:0]  word_next;
    wire [8:0]  manager_word;
    wire [5:0]  manager_tag;
    wire        taken0;
    wire        taken1;
    wire        taken;
    wire        out0_valid;
    wire        out0_dma;
    wire [5:0]  out0_tag;
    wire [31:0] out0_data;
    wire        out1_valid;
    wire        out1_dma;
    wire [5:0]  out1_tag;
    wire [31:0] out1_data;
    wire        return0;
    wire        return1;
    wire        return_valid;
    wire [5:0]  return_tag;
    wire [31:0] return_data;
    wire        settings_return;
    wire        word_return;
    wire        complete;
    wire        own_loading;
    wire        room;
    wire        release_now;
    wire        event_counts;
    wire [15:0] release_count;
    wire [15:0] events_left;
    wire [15:0] events_counted;
    wire [15:0] releases;
    wire [15:0] manager_state;
    wire        settings_load;
    wire        settings_clk;
    wire        word_clk;
    wire        stamp_clk;

    // START
    assign start = core_write & (core_addr == ADDRESS_START) & (state == STATE_IDLE);

    // Manager read request. PE word i lies at SRAM word i + 1 and goes to
    // PE i mod 4 of cluster i div 4, so the index is the cluster and PE
    // numbers side by side, and the tag carries it back.
    assign word_next     = {1'b0, word_index} + 5'd1;
    assign manager_valid = (state == STATE_SETTINGS) | (state == STATE_WORDS);
    assign manager_word  = {config_number[3:0], (state == STATE_SETTINGS) ? 5'd0 : word_next};
    assign manager_tag   = (state == STATE_SETTINGS) ? TAG_SETTINGS : {1'b0, word_index == LAST_INDEX, word_index};
    assign taken         = taken0 | taken1;

    // context SRAM ports
    cgra_context_port u_context0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .sram_rst_n    (sram_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .dma_valid     (dma_valid[0]),
        .dma_write     (dma_write),
        .dma_word      (dma_word),
        .dma_data      (dma_data),
        .manager_valid (manager_valid & ~config_number[4]),
        .manager_word  (manager_word),
        .manager_tag   (manager_tag),
        .manager_taken (taken0),
        .sram_csb      (ctx0_csb),
        .sram_web      (ctx0_web),
        .sram_wmask    (ctx0_wmask),
        .sram_addr     (ctx0_addr),
        .sram_din      (ctx0_din),
        .sram_dout     (ctx0_dout),
        .out_valid     (out0_valid),
        .out_dma       (out0_dma),
        .out_tag       (out0_tag),
        .out_data      (out0_data)
    );

    cgra_context_port u_context1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .sram_rst_n    (sram_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .dma_valid     (dma_valid[1]),
        .dma_write     (dma_write),
        .dma_word      (dma_word),
        .dma_data      (dma_data),
        .manager_valid (manager_valid & config_number[4]),
        .manager_word  (manager_word),
        .manager_tag   (manager_tag),
        .manager_taken (taken1),
        .sram_csb      (ctx1_csb),
        .sram_web      (ctx1_web),
        .sram_wmask    (ctx1_wmask),
        .sram_addr     (ctx1_addr),
        .sram_din      (ctx1_din),
        .sram_dout     (ctx1_dout),
        .out_valid     (out1_valid),
        .out_dma       (out1_dma),
        .out_tag       (out1_tag),
        .out_data      (out1_data)
    );

    // read data for the DMA
    assign dma_rsp_valid = (out0_valid & out0_dma) | (out1_valid & out1_dma);
    assign dma_rsp_data  = ({32{out0_valid & out0_dma}} & out0_data) | ({32{out1_valid & out1_dma}} & out1_data);

    // read data for the manager
    assign return0         = out0_valid & ~out0_dma;
    assign return1         = out1_valid & ~out1_dma;
    assign return_valid    = return0 | return1;
    assign return_tag      = ({6{return0}} & out0_tag) | ({6{return1}} & out1_tag);
    assign return_data     = ({32{return0}} & out0_data) | ({32{return1}} & out1_data);
    // the tag marks the settings word and the last PE word
    assign settings_return = return_valid & return_tag[5];
    assign word_return     = return_valid & ~return_tag[5];
    assign complete        = word_return & return_tag[4];

    // Own-register values must reach every shadow register before a release
    // copies them, so no release leaves while they are being loaded. Values
    // still pending with no loaded slot waiting can only be copied after the
    // next configuration of contexts is loaded, so a later configuration of
    // own-register values may write over them.
    assign own_loading = settings_kind & ((state == STATE_WORDS) | (state == STATE_DRAIN));
    assign room        = settings_kind ? (~own_pending | (loaded_count == 3'd0)) : (loaded_count != 3'd7);

    // release decision
    assign release_now = (loaded_count != 3'd0) & (~active_any | reached) & ~own_loading;

    // events of the named cluster with the parity of the issued releases
    assign event_counts = active_any & ~reached & event_valid[active_cluster] & (event_parity[active_cluster] == parity);

    // Loading state after a read that the SRAM port takes. It is formed from
    // registers alone, because the port's grant arrives late behind the
    // DMA's request and is the outermost select of the sequence below.
    always @(*) begin
        issued_state = STATE_SETTINGS_WAIT;
        issued_index = word_index;
        if (state == STATE_WORDS) begin
            issued_state = (word_index == LAST_INDEX) ? STATE_DRAIN : STATE_WORDS;
            issued_index = word_next[3:0];
        end
    end

    // loading sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            config_number <= 5'd0;
            ended         <= 1'b0;
            word_index    <= 4'd0;
        end else if (taken) begin
            state      <= issued_state;
            word_index <= issued_index;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state         <= STATE_SETTINGS;
                        config_number <= core_data[4:0];
                        ended         <= 1'b0;
                    end
                end
                STATE_SETTINGS_WAIT: begin
                    if (settings_return) begin
                        state      <= STATE_ROOM;
                        word_index <= 4'd0;
                    end
                end
                STATE_ROOM: begin
                    if (room) begin
                        state <= STATE_WORDS;
                    end
                end
                STATE_DRAIN: begin
                    if (finished) begin
                        config_number <= settings_next;
                        if (settings_last) begin
                            state <= STATE_IDLE;
                            ended <= 1'b1;
                        end else begin
                            state <= STATE_SETTINGS;
                        end
                    end
                end
                STATE_SETTINGS, STATE_WORDS: begin
                    // waiting for the SRAM port
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Settings word, clocked only when it is returned (test enable
    // scan_en). The enable is formed from the state and the SRAM ports'
    // output flops.
    assign settings_load = settings_return & (state == STATE_SETTINGS_WAIT);

    // Like every gate of registers with a reset, it also opens while rst_n
    // is low, so that a simulation that starts in reset, which gives the
    // asynchronous reset no edge, resets them at a clock edge.
    cgra_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_kind          <= 1'b0;
            settings_last          <= 1'b0;
            settings_next          <= 5'd0;
            settings_in_row        <= 1'b0;
            settings_out_row       <= 1'b0;
            settings_event_cluster <= 2'd0;
            settings_event_count   <= 16'd0;
        end else begin
            settings_kind          <= return_data[0];
            settings_last          <= return_data[1];
            settings_next          <= return_data[6:2];
            settings_in_row        <= return_data[7];
            settings_out_row       <= return_data[8];
            settings_event_cluster <= return_data[10:9];
            settings_event_count   <= return_data[31:16];
        end
    end

    // configuration bus register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid      <= 1'b0;
            cfg_release    <= 1'b0;
            stream_in_row  <= 1'b0;
            stream_out_row <= 1'b0;
        end else begin
            cfg_valid   <= word_return;
            cfg_release <= release_now;
            if (release_now) begin
                stream_in_row  <= slot_in_rows[release_slot];
                stream_out_row <= slot_out_rows[release_slot];
            end
        end
    end

    // Configuration word, clocked only when a PE word is returned (test
    // enable scan_en), which the SRAM ports' output flops tell.
    cgra_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_return),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        cfg_cluster <= return_tag[3:2];
        cfg_pe      <= return_tag[1:0];
        cfg_kind    <= settings_kind;
        cfg_slot    <= load_slot;
        cfg_data    <= return_data;
    end

    // Slot table. Each slot is clocked only when it is loaded (test enable
    // scan_en), with an enable decoded from registers.
    assign slot_load = finished & ~settings_kind;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : slot
            localparam [2:0] INDEX = k;

            wire        slot_clk;
            reg  [1:0]  event_cluster;
            reg  [15:0] event_count;
            reg         in_row;
            reg         out_row;

            cgra_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_load & (load_slot == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                event_cluster <= settings_event_cluster;
                event_count   <= settings_event_count;
                in_row        <= settings_in_row;
                out_row       <= settings_out_row;
            end

            assign slot_event_clusters[2*k +: 2] = event_cluster;
            assign slot_event_counts[16*k +: 16] = event_count;
            assign slot_in_rows[k]               = in_row;
            assign slot_out_rows[k]              = out_row;
        end
    endgenerate

    // The last word's return is registered first, so the slot table and the
    // counts act one edge after it, away from the context SRAM outputs.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 1'b0;
        end else begin
            finished <= complete;
        end
    end

    // slot bookkeeping
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_slot    <= 3'd0;
            release_slot <= 3'd0;
            loaded_count <= 3'd0;
            active_any   <= 1'b0;
            own_pending  <= 1'b0;
        end else begin
            if (slot_load) begin
                load_slot <= load_slot + 3'd1;
            end
            if (release_now) begin
                release_slot <= release_slot + 3'd1;
                active_any   <= 1'b1;
            end
            if (slot_load && !release_now) begin
                loaded_count <= loaded_count + 3'd1;
            end else if (release_now && !slot_load) begin
                loaded_count <= loaded_count - 3'd1;
            end
            if (finished && settings_kind) begin
                own_pending <= 1'b1;
            end else if (release_now) begin
                own_pending <= 1'b0;
            end
        end
    end

    // Active configuration and its events. The count runs down to a
    // registered flag, so no wide compare sits in front of the release.
    assign release_count = slot_event_counts[16*release_slot +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_cluster <= 2'd0;
            reached        <= 1'b0;
            parity         <= 1'b0;
        end else begin
            if (release_now) begin
                active_cluster <= slot_event_clusters[2*release_slot +: 2];
                reached        <= release_count == 16'd0;
                parity         <= ~parity;
            end else if (event_counts) begin
                reached <= events_left == 16'd1;
            end
        end
    end

    cgra_counter #(
        .DOWN (1)
    ) u_events_left (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (release_now),
        .load_value (release_count),
        .step       (event_counts),
        .value      (events_left)
    );

    // Events counted for the snapshot, kept beside the down count so that
    // no subtraction sits in front of the snapshot register
    cgra_counter u_events_counted (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (release_now),
        .load_value (16'd0),
        .step       (event_counts),
        .value      (events_counted)
    );

    // cycle counter
    cgra_counter u_cycle (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (16'd0),
        .step       (1'b1),
        .value      (cycle)
    );

    // Releases are counted from the release register, one edge after the
    // decision, and the stamp takes the cycle at the decision.
    cgra_counter u_releases (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (1'b0),
        .load_value (16'd0),
        .step       (cfg_release),
        .value      (releases)
    );

    // release stamp, clocked only at a release (test enable scan_en)
    cgra_clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (release_now | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
    );

    always @(posedge stamp_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_stamp <= 16'd0;
        end else begin
            release_stamp <= cycle;
        end
    end

    // snapshot words
    assign manager_state = {5'd0, config_number, own_pending, loaded_count, ended, state != STATE_IDLE};
    assign snap_values   = {events_counted, release_stamp, releases, manager_state};

endmodule
