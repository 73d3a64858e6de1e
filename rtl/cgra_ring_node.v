// ==========================================================================
// cgra_ring_node.v : register ring node with core handshake
// ==========================================================================

module cgra_ring_node #(
    parameter SNAP_WORDS = 4
) (
    input  wire                     ring_clk,
    input  wire                     ring_rst_n,
    input  wire                     core_rst_ring_n,
    input  wire [2:0]               node_id,
    input  wire [7:0]               in_data,
    input  wire                     in_frame,
    input  wire                     in_valid,
    output wire [7:0]               out_data,
    output wire                     out_frame,
    output wire                     out_valid,
    input  wire                     clk,
    input  wire                     core_rst_n,
    input  wire                     ring_rst_core_n,
    input  wire                     scan_en,
    output wire                     core_write,
    output wire [3:0]               core_addr,
    output wire [15:0]              core_data,
    input  wire [16*SNAP_WORDS-1:0] snap_values
);

    localparam [7:0] ADDRESS_ID       = 8'h00;
    localparam [7:0] ADDRESS_STATUS   = 8'h01;
    localparam [7:0] ADDRESS_SNAP     = 8'h02;
    localparam [3:0] PAGE_SNAPSHOT    = 4'h1;
    localparam [3:0] PAGE_CORE        = 4'h2;

    integer word;

    reg                      in_packet;
    reg  [1:0]               position;
    reg                      packet_selected;
    reg                      packet_write;
    reg                      packet_refused;
    reg  [7:0]               packet_address;
    reg  [7:0]               read_low;
    reg                      request;
    reg                      refused;
    reg  [7:0]               out_data_reg;
    reg                      out_frame_reg;
    reg                      out_valid_reg;
    reg  [15:0]              held_data;
    reg  [3:0]               held_address;
    reg                      held_snap;
    reg  [15:0]              read_word;
    reg  [7:0]               next_out_data;

    wire                     acknowledge;
    wire                     acknowledge_sync;
    wire [16*SNAP_WORDS-1:0] snapshot;
    wire                     first_byte;
    wire                     next_byte;
    wire                     address_byte;
    wire                     high_byte;
    wire                     low_byte;
    wire                     node_match;
    wire                     core_in_reset;
    wire                     busy;
    wire                     refuse_now;
    wire                     read_selected;
    wire                     write_accepted;
    wire                     handshake_write;
    wire                     start;
    wire                     late_refusal;
    wire                     abandon;
    wire                     clear_refused;
    wire [15:0]              status;

    // byte position in the packet
    assign first_byte   = in_valid & in_frame;
    assign next_byte    = in_valid & ~in_frame & in_packet;
    assign address_byte = next_byte & (position == 2'd1);
    assign high_byte    = next_byte & (position == 2'd2);
    assign low_byte     = next_byte & (position == 2'd3);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_packet <= 1'b0;
            position  <= 2'd0;
        end else if (first_byte) begin
            in_packet <= 1'b1;
            position  <= 2'd1;
        end else if (next_byte) begin
            in_packet <= (position != 2'd3);
            position  <= position + 2'd1;
        end
    end

    // node state
    assign core_in_reset = ~core_rst_ring_n;
    assign busy          = request | acknowledge_sync;
    assign status        = {13'd0, busy, refused, core_in_reset};

    // The refused bit travels in byte 0, which leaves the node before the
    // address arrives, so every write is refused while busy or in core reset.
    assign node_match = (in_data[6:4] == node_id) & ~in_data[3];
    assign refuse_now = in_data[7] & (busy | core_in_reset);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            packet_selected <= 1'b0;
            packet_write    <= 1'b0;
            packet_refused  <= 1'b0;
        end else if (first_byte) begin
            packet_selected <= node_match;
            packet_write    <= in_data[7];
            packet_refused  <= node_match & refuse_now;
        end
    end

    always @(posedge ring_clk) begin
        if (address_byte && packet_selected) begin
            packet_address <= in_data;
        end
    end

    // read data
    always @(*) begin
        read_word = 16'd0;
        if (packet_address == ADDRESS_ID) begin
            read_word = {8'h0C, 5'd0, node_id};
        end
        if (packet_address == ADDRESS_STATUS) begin
            read_word = status;
        end
        for (word = 0; word < SNAP_WORDS; word = word + 1) begin
            if (packet_address[7:4] == PAGE_SNAPSHOT && packet_address[3:0] == word[3:0]) begin
                read_word = snapshot[16*word +: 16];
            end
        end
    end

    assign read_selected = packet_selected & ~packet_write;

    always @(posedge ring_clk) begin
        if (high_byte && read_selected) begin
            read_low <= read_word[7:0];
        end
    end

    // outgoing byte
    always @(*) begin
        next_out_data = in_data;
        if (first_byte && node_match) begin
            next_out_data = {in_data[7:4], 1'b1, in_data[2] | refuse_now, in_data[1:0]};
        end
        if (high_byte && read_selected) begin
            next_out_data = read_word[15:8];
        end
        if (low_byte && read_selected) begin
            next_out_data = read_low;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_data_reg  <= 8'd0;
            out_frame_reg <= 1'b0;
            out_valid_reg <= 1'b0;
        end else begin
            out_frame_reg <= first_byte;
            out_valid_reg <= in_valid;
            if (in_valid) begin
                out_data_reg <= next_out_data;
            end
        end
    end

    // write decode
    assign write_accepted  = packet_selected & packet_write & ~packet_refused;
    assign handshake_write = low_byte & write_accepted & ((packet_address[7:4] == PAGE_CORE) | (packet_address == ADDRESS_SNAP));
    assign start           = handshake_write & ~core_in_reset;
    assign late_refusal    = handshake_write & core_in_reset;
    assign abandon         = request & ~acknowledge_sync & core_in_reset;
    assign clear_refused   = low_byte & write_accepted & (packet_address == ADDRESS_STATUS) & in_data[1];

    // Held data has no reset, so a ring reset during a handshake cannot
    // change what the core side is about to load. It is written only while
    // the request is low.
    always @(posedge ring_clk) begin
        if (high_byte && write_accepted) begin
            held_data[15:8] <= in_data;
        end
        if (low_byte && write_accepted) begin
            held_data[7:0] <= in_data;
        end
        if (start) begin
            held_address <= packet_address[3:0];
            held_snap    <= (packet_address == ADDRESS_SNAP);
        end
    end

    // request and refusal
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (acknowledge_sync || abandon) begin
            request <= 1'b0;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            refused <= 1'b0;
        end else if ((first_byte && node_match && refuse_now) || late_refusal || abandon) begin
            refused <= 1'b1;
        end else if (clear_refused) begin
            refused <= 1'b0;
        end
    end

    // acknowledge crossing
    cgra_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // core side
    cgra_ring_handshake #(
        .SNAP_WORDS (SNAP_WORDS)
    ) u_handshake (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .request         (request),
        .request_snap    (held_snap),
        .acknowledge     (acknowledge),
        .core_write      (core_write),
        .snap_values     (snap_values),
        .snapshot        (snapshot)
    );

    assign core_addr = held_address;
    assign core_data = held_data;
    assign out_data  = out_data_reg;
    assign out_frame = out_frame_reg;
    assign out_valid = out_valid_reg;

endmodule
