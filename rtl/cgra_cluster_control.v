// ==========================================================================
// cgra_cluster_control.v : cluster configuration, events and counters
// ==========================================================================

module cgra_cluster_control #(
    parameter PES = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,
    input  wire [1:0]             cluster_id,
    input  wire                   cfg_valid,
    input  wire [1:0]             cfg_cluster,
    input  wire [$clog2(PES)-1:0] cfg_pe,
    input  wire                   cfg_kind,
    input  wire [2:0]             cfg_slot,
    input  wire [31:0]            cfg_data,
    input  wire                   cfg_release,
    output wire [PES-1:0]         pe_cfg_write,
    output wire                   pe_cfg_kind,
    output wire [2:0]             pe_cfg_slot,
    output wire [31:0]            pe_cfg_data,
    output wire                   pe_cfg_release,
    input  wire [PES-1:0]         pe_raise,
    input  wire [PES-1:0]         pe_active,
    input  wire [3*PES-1:0]       pe_active_slot,
    output wire                   event_valid,
    output wire                   event_parity,
    input  wire                   core_write,
    input  wire [3:0]             core_addr,
    // PE_ENABLE is the only core register, one bit for each PE.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]            core_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [PES-1:0]         pe_enable,
    output wire [47:0]            snap_values
);

    localparam [3:0] ADDRESS_PE_ENABLE = 4'h0;
    localparam       PE_BITS           = $clog2(PES);

    integer pe;

    reg                 input_valid;
    reg                 input_release;
    reg  [1:0]          input_cluster;
    reg  [PE_BITS-1:0]  input_pe;
    reg                 input_kind;
    reg  [2:0]          input_slot;
    reg  [31:0]         input_data;
    reg                 parity;
    reg                 event_valid_reg;
    reg                 event_parity_reg;
    reg  [15:0]         cycle_count;
    reg  [15:0]         release_count;
    reg  [15:0]         release_stamp;
    reg  [PES-1:0]      enable_reg;
    reg  [PES-1:0]      write_select;
    reg  [2:0]          shown_slot;
    reg  [5:0]          shown_enable;

    wire                any_active;
    wire [15:0]         cluster_state;

    // configuration input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid   <= 1'b0;
            input_release <= 1'b0;
        end else begin
            input_valid   <= cfg_valid;
            input_release <= cfg_release;
        end
    end

    // The word's fields load only with a word on the bus. cfg_valid is a
    // register of the band station. The gate, like every register gate
    // added for power, takes scan_en as test enable.
    wire input_clk;

    cgra_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_cluster <= cfg_cluster;
        input_pe      <= cfg_pe;
        input_kind    <= cfg_kind;
        input_slot    <= cfg_slot;
        input_data    <= cfg_data;
    end

    // word decode
    always @(*) begin
        write_select = {PES{1'b0}};
        for (pe = 0; pe < PES; pe = pe + 1) begin
            if (input_valid && input_cluster == cluster_id && input_pe == pe[PE_BITS-1:0]) begin
                write_select[pe] = 1'b1;
            end
        end
    end

    assign pe_cfg_write   = write_select;
    assign pe_cfg_kind    = input_kind;
    assign pe_cfg_slot    = input_slot;
    assign pe_cfg_data    = input_data;
    assign pe_cfg_release = input_release;

    // release parity and cluster event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity           <= 1'b0;
            event_valid_reg  <= 1'b0;
            event_parity_reg <= 1'b0;
        end else begin
            parity           <= parity ^ input_release;
            event_valid_reg  <= |pe_raise;
            event_parity_reg <= parity;
        end
    end

    assign event_valid  = event_valid_reg;
    assign event_parity = event_parity_reg;

    // Cycle counter, release count and stamp. The release count and stamp
    // load only at a release, through a gate of their own, which also opens
    // while rst_n is low: a simulation in which the reset is low from the
    // first instant gives the asynchronous reset no edge, and the registers
    // then reset at a clock edge, as every register on a free clock does.
    wire release_clk;

    cgra_clock_gate u_release_gate (
        .clk         (clk),
        .enable      (cfg_release | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    always @(posedge release_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_count <= 16'd0;
            release_stamp <= 16'd0;
        end else begin
            release_count <= release_count + 16'd1;
            release_stamp <= cycle_count;
        end
    end

    // PE_ENABLE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_reg <= {PES{1'b1}};
        end else if (core_write && core_addr == ADDRESS_PE_ENABLE) begin
            enable_reg <= core_data[PES-1:0];
        end
    end

    assign pe_enable = enable_reg;

    // The PEs take every release together, so the lowest active PE
    // stands for the cluster's slot.
    always @(*) begin
        shown_slot = 3'd0;
        for (pe = PES - 1; pe >= 0; pe = pe - 1) begin
            if (pe_active[pe]) begin
                shown_slot = pe_active_slot[3*pe +: 3];
            end
        end
    end

    always @(*) begin
        shown_enable = 6'd0;
        shown_enable[PES-1:0] = enable_reg;
    end

    assign any_active    = |pe_active;
    assign cluster_state = {2'b00, shown_enable, 3'b000, any_active, shown_slot, parity};

    // snapshot words
    assign snap_values = {cluster_state, release_stamp, release_count};

endmodule
