// ==========================================================================
// cgra_pe.v : dataflow processing element
// ==========================================================================

module cgra_pe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        enable,

    input  wire        n_in_valid,
    input  wire [15:0] n_in_data,
    output wire        n_in_ready,
    output wire        n_out_valid,
    output wire [15:0] n_out_data,
    input  wire        n_out_ready,

    input  wire        s_in_valid,
    input  wire [15:0] s_in_data,
    output wire        s_in_ready,
    output wire        s_out_valid,
    output wire [15:0] s_out_data,
    input  wire        s_out_ready,

    input  wire        a_in_valid,
    input  wire [15:0] a_in_data,
    output wire        a_in_ready,
    output wire        a_out_valid,
    output wire [15:0] a_out_data,
    input  wire        a_out_ready,

    input  wire        b_in_valid,
    input  wire [15:0] b_in_data,
    output wire        b_in_ready,
    output wire        b_out_valid,
    output wire [15:0] b_out_data,
    input  wire        b_out_ready,

    input  wire        n_ev_in_valid,
    input  wire        n_ev_in_data,
    output wire        n_ev_in_ready,
    output wire        n_ev_out_valid,
    output wire        n_ev_out_data,
    input  wire        n_ev_out_ready,

    input  wire        s_ev_in_valid,
    input  wire        s_ev_in_data,
    output wire        s_ev_in_ready,
    output wire        s_ev_out_valid,
    output wire        s_ev_out_data,
    input  wire        s_ev_out_ready,

    input  wire        a_ev_in_valid,
    input  wire        a_ev_in_data,
    output wire        a_ev_in_ready,
    output wire        a_ev_out_valid,
    output wire        a_ev_out_data,
    input  wire        a_ev_out_ready,

    input  wire        b_ev_in_valid,
    input  wire        b_ev_in_data,
    output wire        b_ev_in_ready,
    output wire        b_ev_out_valid,
    output wire        b_ev_out_data,
    input  wire        b_ev_out_ready,

    input  wire        cfg_write,
    input  wire        cfg_kind,
    input  wire [2:0]  cfg_slot,
    input  wire [31:0] cfg_data,
    input  wire        cfg_release,

    output wire        req_valid,
    output wire        req_write,
    output wire [12:0] req_addr,
    output wire [15:0] req_data,
    input  wire        req_taken,

    input  wire        rsp_valid,
    input  wire [15:0] rsp_data,

    output wire        raise,
    output wire        active,
    output wire [2:0]  active_slot
);

    // ======================================================================
    // Encodings
    // ======================================================================

    localparam [4:0] OP_MUL   = 5'd17;
    localparam [4:0] OP_MADD  = 5'd18;
    localparam [4:0] OP_MAC   = 5'd19;
    localparam [4:0] OP_STORE = 5'd21;

    // link bit order in every 4-bit vector below: 0 N, 1 S, 2 A-ward, 3 B-ward

    // ======================================================================
    // Clocking
    // ======================================================================

    // Configuration writes, releases and bank responses open the gate while
    // the PE is disabled, so none of them is lost. Every other state change
    // is qualified by enable.
    wire gate_enable = enable | cfg_release | cfg_write | rsp_valid;
    wire pe_clk;

    cgra_clock_gate u_pe_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (pe_clk)
    );

    // Register groups that load in few cycles (the context, the shadow and
    // own registers, the accumulator, the bank request, the response buffer,
    // buffer A and the data segments) are clocked through gates of their
    // own, which take the ungated clock, so that no gate stands in series
    // with the PE gate. Each such enable implies the PE gate's enable (a
    // configuration write, a release, or a step qualified by enable), or
    // the group keeps its hold select, so the PE's enable is folded in. An
    // enable is formed from registers and the configuration inputs, which
    // are registers of the cluster's control. These gates take scan_en as
    // test enable: where the hold select is gone, a gate held open by
    // test_mode would load its register in every cycle.

    // ======================================================================
    // Link bundles
    // ======================================================================

    wire [3:0]  in_valid        = {b_in_valid, a_in_valid, s_in_valid, n_in_valid};
    wire [63:0] in_data         = {b_in_data, a_in_data, s_in_data, n_in_data};
    wire [3:0]  out_ready       = {b_out_ready, a_out_ready, s_out_ready, n_out_ready};
    wire [3:0]  event_in_valid  = {b_ev_in_valid, a_ev_in_valid, s_ev_in_valid, n_ev_in_valid};
    wire [3:0]  event_in_data   = {b_ev_in_data, a_ev_in_data, s_ev_in_data, n_ev_in_data};
    wire [3:0]  event_out_ready = {b_ev_out_ready, a_ev_out_ready, s_ev_out_ready, n_ev_out_ready};

    wire [3:0]  in_ready;
    wire [3:0]  event_in_ready;
    wire [3:0]  out_valid;
    wire [63:0] out_data;
    wire [3:0]  event_out_valid;
    wire [3:0]  event_out_data;

    // ======================================================================
    // Slot pointer and contexts
    // ======================================================================

    // next_slot is the slot that the next release makes active
    reg        slot_active;
    reg  [2:0] slot_pointer;
    reg  [2:0] next_slot;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active  <= 1'b0;
            slot_pointer <= 3'd0;
            next_slot    <= 3'd0;
        end else if (cfg_release) begin
            slot_active  <= 1'b1;
            slot_pointer <= next_slot;
            next_slot    <= next_slot + 3'd1;
        end
    end

    wire context_write = cfg_write & ~cfg_kind;
    wire shadow_write  = cfg_write & cfg_kind;
    wire [31:0] next_word;

    cgra_pe_contexts u_contexts (
        .clk        (clk),
        .test_mode  (test_mode),
        .write      (context_write),
        .write_slot (cfg_slot),
        .write_data (cfg_data),
        .read_slot  (next_slot),
        .read_data  (next_word)
    );

    // The active context is kept in a register of its own, loaded at the
    // release, so that no slot read lies on the firing paths. A write to the
    // slot being activated or to the active slot updates it as well.
    wire write_next   = context_write & (cfg_slot == next_slot);
    wire write_active = context_write & slot_active & (cfg_slot == slot_pointer);

    wire [31:0] incoming_word = write_next ? cfg_data : next_word;
    wire        next_preload  = incoming_word[25];
    wire        next_keep     = incoming_word[27];

    wire        context_load = cfg_release | write_active;
    wire [31:0] load_word    = cfg_release ? incoming_word : cfg_data;

    // bits 25 (preload) and 27 (keep) are read from the incoming word
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] context_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // The active context and its flags load only at context_load.
    // The gates of registers with a reset also open while rst_n is low. A
    // simulation in which the reset is low from the first instant gives the
    // asynchronous reset no edge, and such a register then resets only at a
    // clock edge, as every register on a free clock does.
    wire context_clk;

    cgra_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (context_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        context_word <= load_word;
    end

    // context fields
    wire [4:0] op           = context_word[4:0];
    wire [2:0] asel         = context_word[7:5];
    wire [2:0] bsel         = context_word[10:8];
    wire [4:0] outset       = context_word[15:11];
    wire [3:0] fwdset       = context_word[19:16];
    wire       fwdfire      = context_word[20];
    wire       evemit       = context_word[24];
    wire       raise_enable = context_word[26];
    wire [3:0] shift        = context_word[31:28];

    wire a_from_link = ~asel[2];
    wire b_from_link = ~bsel[2];

    // evsel 1 to 4 name links 0 to 3
    wire [1:0] event_index = context_word[22:21] - 2'd1;

    // ======================================================================
    // Context decode
    // ======================================================================

    // Input ready leaves the cluster on side B with little of the cycle
    // left, so the context is decoded as it is loaded and the flags are
    // registers. They reset to zero, so nothing runs before the first
    // release.
    wire [31:0] flags_next;
    reg  [31:0] flags;

    cgra_pe_decode u_decode (
        .op               (load_word[4:0]),
        .asel             (load_word[7:5]),
        .bsel             (load_word[10:8]),
        .fwdset           (load_word[19:16]),
        .evsel            (load_word[23:21]),
        .run              (flags_next[0]),
        .is_load_store    (flags_next[1]),
        .is_multiply      (flags_next[2]),
        .is_compare       (flags_next[3]),
        .uses_b           (flags_next[4]),
        .event_used       (flags_next[5]),
        .reads_own        (flags_next[6]),
        .b_starved        (flags_next[7]),
        .a_feed           (flags_next[11:8]),
        .b_feed           (flags_next[15:12]),
        .route_feed       (flags_next[19:16]),
        .event_feed       (flags_next[23:20]),
        .event_route_feed (flags_next[27:24]),
        .a_own            (flags_next[28]),
        .b_own            (flags_next[29]),
        .multiplier_own   (flags_next[30]),
        .multiplier_head  (flags_next[31])
    );

    always @(posedge context_clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 32'd0;
        end else begin
            flags <= flags_next;
        end
    end

    wire       run              = flags[0];
    wire       is_load_store    = flags[1];
    wire       is_multiply      = flags[2];
    wire       is_compare       = flags[3];
    wire       uses_b           = flags[4];
    wire       event_used       = flags[5];
    wire       reads_own        = flags[6];
    wire       b_starved        = flags[7];
    wire [3:0] a_feed           = flags[11:8];
    wire [3:0] b_feed           = flags[15:12];
    wire [3:0] route_feed       = flags[19:16];
    wire [3:0] event_feed       = flags[23:20];
    wire [3:0] event_route_feed = flags[27:24];
    wire       a_own            = flags[28];
    wire       b_own            = flags[29];
    wire       multiplier_own   = flags[30];
    wire       multiplier_head  = flags[31];

    // ======================================================================
    // Declarations used by the steps below
    // ======================================================================

    wire [3:0]  data_can_accept;
    wire [3:0]  event_can_accept;
    wire [3:0]  data_room_if_push;
    wire [3:0]  data_room_if_idle;
    wire [3:0]  event_room_if_push;
    wire [3:0]  event_room_if_idle;

    wire [15:0] a_head;
    wire        a_not_empty;
    wire [15:0] b_head;
    wire        b_not_empty;
    wire        b_can_accept;
    wire        a_room_if_push;
    wire        a_room_if_idle;
    wire        b_room_if_push;
    wire        b_room_if_idle;
    wire        event_room_if_push_buffer;
    wire        event_room_if_idle_buffer;
    wire        event_head;
    wire        event_not_empty;
    wire [15:0] response_head;
    wire        response_not_empty;
    wire [5:0]  response_route;

    reg         preload_pending;
    reg  [15:0] own_value;
    reg  [1:0]  outstanding;
    reg         request_pending;

    reg         stage_valid;
    reg  [3:0]  stage_data_dirs;
    reg         stage_write_data;
    reg  [3:0]  stage_event_dirs;
    reg         stage_write_own;
    reg         stage_accumulate;
    reg  [31:0] stage_value;
    reg  [1:0]  stage_kind;
    reg  [15:0] stage_addend;
    reg  [3:0]  stage_shift;
    reg         stage_event_value;

    wire [3:0] response_data_dirs  = response_route[3:0];
    wire       response_write_own  = response_route[4];
    wire [3:0] response_event_dirs = response_route[5] ? response_route[3:0] : 4'd0;

    // forward permission, a register (see the forward permission step)
    reg data_forward_free;

    // ======================================================================
    // Input links
    // ======================================================================

    // held readiness of each link, a register (see the input ready step)
    reg [3:0] ready_held;
    reg [3:0] event_ready_held;

    assign in_ready       = ready_held & {4{enable}};
    assign event_in_ready = event_ready_held & {4{enable}};

    wire [3:0] taken       = in_valid & in_ready;
    wire [3:0] event_taken = event_in_valid & event_in_ready;

    wire a_push           = |(taken & a_feed);
    wire b_link_push      = |(taken & b_feed);
    wire route_push       = |(taken & route_feed);
    wire event_push       = |(event_taken & event_feed);
    wire event_route_push = |(event_taken & event_route_feed);

    wire [15:0] a_link_data     = in_data[asel[1:0]*16 +: 16];
    wire [15:0] b_link_data     = in_data[bsel[1:0]*16 +: 16];
    wire        event_link_data = event_in_data[event_index];

    // ======================================================================
    // Firing
    // ======================================================================

    wire advance;

    wire a_present     = ~a_from_link | a_not_empty;
    wire b_present     = ~uses_b | ~b_from_link | b_not_empty;
    wire event_present = ~event_used | event_not_empty;

    // an event of value 0 cancels the firing's effects
    wire cancel = event_used & ~event_head;

    wire copy_on_fire = fwdfire & (fwdset != 4'd0);

    // C is read only after the result or response that writes it has landed
    reg  [3:0] bank_data_dirs;
    reg  [3:0] bank_event_dirs;
    reg        bank_writes_own;
    wire own_busy  = (stage_valid & stage_write_own) | bank_writes_own;
    wire own_ready = ~reads_own | ~own_busy;

    // requests in flight plus responses held stay below two
    wire request_taken = req_taken & req_valid;
    wire bank_ready  = (~request_pending | request_taken) & ~outstanding[1];
    wire stage_ready = ~stage_valid | advance;

    wire fire = enable
              & run
              & a_present
              & b_present
              & ~b_starved
              & event_present
              & own_ready
              & (~copy_on_fire | data_forward_free)
              & (is_load_store ? bank_ready : stage_ready);

    wire a_pop     = fire & a_from_link;
    wire b_pop     = fire & uses_b & b_from_link;
    wire event_pop = fire & event_used;

    // ======================================================================
    // Operands and stage 1
    // ======================================================================

    // selects decoded at the release leave one AND-OR before the multiplier
    wire [15:0] a_operand  = ({16{a_from_link}} & a_head) | ({16{a_own}} & own_value);
    wire [15:0] b_operand  = ({16{b_from_link}} & b_head) | ({16{b_own}} & own_value);
    wire [15:0] multiplier = ({16{multiplier_head}} & b_head) | ({16{multiplier_own}} & own_value);

    wire [31:0] product = $signed(a_operand) * $signed(multiplier);
    wire [15:0] alu_result;

    cgra_pe_alu u_alu (
        .op     (op),
        .a      (a_operand),
        .b      (b_operand),
        .result (alu_result)
    );

    wire stage_load = fire & ~is_load_store;

    // a cancelled firing that emits its event still waits for every
    // segment of outset, though it writes no data there
    wire       stage_valid_next      = stage_load | (stage_valid & ~advance);
    wire [3:0] stage_data_dirs_next  = ~stage_load ? stage_data_dirs :
                                       (cancel & ~evemit) ? 4'd0 :
                                       outset[3:0];
    wire [3:0] stage_event_dirs_next = ~stage_load ? stage_event_dirs :
                                       evemit ? outset[3:0] :
                                       4'd0;

    // stage 1 control
    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid      <= 1'b0;
            stage_data_dirs  <= 4'd0;
            stage_write_data <= 1'b0;
            stage_event_dirs <= 4'd0;
            stage_write_own  <= 1'b0;
            stage_accumulate <= 1'b0;
        end else begin
            stage_valid      <= stage_valid_next;
            stage_data_dirs  <= stage_data_dirs_next;
            stage_event_dirs <= stage_event_dirs_next;
            if (stage_load) begin
                stage_write_data <= ~cancel;
                stage_write_own  <= ~cancel & outset[4];
                stage_accumulate <= ~cancel & (op == OP_MAC);
            end
        end
    end

    // stage 1 data
    always @(posedge pe_clk) begin
        if (stage_load) begin
            stage_value       <= is_multiply ? product : {16'd0, alu_result};
            stage_kind        <= {(op == OP_MADD) | (op == OP_MAC), (op == OP_MUL) | (op == OP_MAC)};
            stage_addend      <= b_operand;
            stage_shift       <= shift;
            stage_event_value <= ~cancel & (~is_compare | alu_result[0]);
        end
    end

    // ======================================================================
    // Stage 2
    // ======================================================================

    reg  [39:0] accumulator;
    wire [39:0] accumulator_next;
    wire [15:0] stage_result;

    cgra_pe_stage2 u_stage2 (
        .kind             (stage_kind),
        .value            (stage_value),
        .addend           (stage_addend),
        .shift            (stage_shift),
        .accumulator      (accumulator),
        .result           (stage_result),
        .accumulator_next (accumulator_next)
    );

    assign advance = enable
                   & stage_valid
                   & (&(~stage_data_dirs | data_can_accept))
                   & (&(~stage_event_dirs | event_can_accept));

    // A release clears the accumulator unless the incoming context keeps
    // it. The first release after a reset always clears, since the
    // accumulator has no reset.
    wire accumulator_clear = cfg_release & ~(next_keep & slot_active);

    // The accumulator loads at a clearing release and when a MAC completes.
    // advance is formed from registers and enable, ahead of the firing
    // decision.
    wire accumulator_clk;

    cgra_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (accumulator_clear | (advance & stage_accumulate)),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    // a clearing release wins over a MAC completing at that edge
    always @(posedge accumulator_clk) begin
        if (accumulator_clear) begin
            accumulator <= 40'd0;
        end else begin
            accumulator <= accumulator_next;
        end
    end

    // ======================================================================
    // Bank request and response
    // ======================================================================

    wire response_go;

    wire request_load = fire & is_load_store;

    reg         request_write;
    reg  [12:0] request_addr;
    reg  [15:0] request_data;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            request_write   <= 1'b0;
        end else begin
            request_pending <= request_load | (request_pending & ~request_taken);
            if (request_load) begin
                request_write <= (op == OP_STORE);
            end
        end
    end

    // request_load follows the firing decision, too late for a gate's
    // enable, so the gate opens while a load or store context runs on an
    // enabled PE, and the hold select stays
    wire request_clk;

    cgra_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (is_load_store & enable),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (request_load) begin
            request_addr <= a_operand[12:0];
            request_data <= b_operand;
        end
    end

    assign req_valid = request_pending & enable;
    assign req_write = request_write;
    assign req_addr  = request_addr;
    assign req_data  = request_data;

    // requests fired whose responses have not left the buffer
    wire [1:0] outstanding_next = (request_load & ~response_go) ? outstanding + 2'd1 :
                                  (response_go & ~request_load) ? outstanding - 2'd1 :
                                  outstanding;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    // Each request keeps the outset, C bit and evemit of its firing, so its
    // response leaves the same way even after a release.
    /* verilator lint_off PINCONNECTEMPTY */
    cgra_operand_fifo #(
        .DEPTH (2),
        .WIDTH (6)
    ) u_response_route (
        .clk             (pe_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (request_load),
        .push_early      (1'b0),
        .push_data       ({evemit, outset}),
        .pop             (response_go),
        .head            (response_route),
        .not_empty       (),
        .can_accept      (),
        .room_if_push    (),
        .room_if_idle    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // everything the outstanding requests will write, cleared once none is left
    wire       bank_idle_next       = (outstanding_next == 2'd0);
    wire [3:0] bank_data_dirs_next  = bank_idle_next ? 4'd0 :
                                      bank_data_dirs | ({4{request_load}} & outset[3:0]);
    wire [3:0] bank_event_dirs_next = bank_idle_next ? 4'd0 :
                                      bank_event_dirs | ({4{request_load & evemit}} & outset[3:0]);

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_data_dirs  <= 4'd0;
            bank_event_dirs <= 4'd0;
            bank_writes_own <= 1'b0;
        end else begin
            bank_data_dirs  <= bank_data_dirs_next;
            bank_event_dirs <= bank_event_dirs_next;
            bank_writes_own <= ~bank_idle_next & (bank_writes_own | (request_load & outset[4]));
        end
    end

    // the credit rule keeps an entry free for every response, so the
    // buffer's own accept flag is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    // the response entries take the ungated clock behind gates of their own
    cgra_operand_fifo #(
        .DEPTH (2),
        .WIDTH (16),
        .GATED (1)
    ) u_response (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (rsp_valid),
        .push_early      (rsp_valid),
        .push_data       (rsp_data),
        .pop             (response_go),
        .head            (response_head),
        .not_empty       (response_not_empty),
        .can_accept      (),
        .room_if_push    (),
        .room_if_idle    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // response head to the segments of its outset
    wire response_blocked = stage_valid & (|(stage_data_dirs & response_data_dirs)
                                         | |(stage_event_dirs & response_event_dirs)
                                         | (stage_write_own & response_write_own));

    assign response_go = enable
                       & response_not_empty
                       & ~response_blocked
                       & (&(~response_data_dirs | data_can_accept))
                       & (&(~response_event_dirs | event_can_accept));

    // ======================================================================
    // Operand and event buffers
    // ======================================================================

    // the room of A and of the event buffer is read for the next cycle only
    /* verilator lint_off PINCONNECTEMPTY */
    // The entries of A take the ungated clock behind gates of their own. A
    // take needs the link's valid, which comes from a neighbour or a pin
    // late in the cycle, so the gates open while A is ready on a link that
    // feeds it, from registers alone.
    wire a_take_ready = |(ready_held & a_feed) & enable;

    cgra_operand_fifo #(
        .DEPTH (6),
        .WIDTH (16),
        .GATED (1)
    ) u_buffer_a (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (a_push),
        .push_early      (a_take_ready),
        .push_data       (a_link_data),
        .pop             (a_pop),
        .head            (a_head),
        .not_empty       (a_not_empty),
        .can_accept      (),
        .room_if_push    (a_room_if_push),
        .room_if_idle    (a_room_if_idle)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The preload zero of a release goes in at the release edge when B has
    // room and no link packet enters it then; otherwise it waits, and B
    // takes no link packet until it is in.
    wire preload_request = (cfg_release & next_preload) | preload_pending;
    wire preload_push    = preload_request & b_can_accept & ~b_link_push;

    wire preload_pending_next = preload_request & ~preload_push;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            preload_pending <= 1'b0;
        end else begin
            preload_pending <= preload_pending_next;
        end
    end

    cgra_operand_fifo #(
        .DEPTH (2),
        .WIDTH (16)
    ) u_buffer_b (
        .clk             (pe_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (b_link_push | preload_push),
        .push_early      (1'b0),
        .push_data       (preload_push ? 16'd0 : b_link_data),
        .pop             (b_pop),
        .head            (b_head),
        .not_empty       (b_not_empty),
        .can_accept      (b_can_accept),
        .room_if_push    (b_room_if_push),
        .room_if_idle    (b_room_if_idle)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    cgra_operand_fifo #(
        .DEPTH (2),
        .WIDTH (1)
    ) u_buffer_event (
        .clk             (pe_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .push            (event_push),
        .push_early      (1'b0),
        .push_data       (event_link_data),
        .pop             (event_pop),
        .head            (event_head),
        .not_empty       (event_not_empty),
        .can_accept      (),
        .room_if_push    (event_room_if_push_buffer),
        .room_if_idle    (event_room_if_idle_buffer)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ======================================================================
    // Own register and shadow
    // ======================================================================

    reg [15:0] shadow;
    reg        shadow_pending;

    wire shadow_clk;

    cgra_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_write),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow <= cfg_data[15:0];
    end

    // a shadow write in the release cycle stays pending for the next release
    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_pending <= 1'b0;
        end else begin
            shadow_pending <= shadow_write | (shadow_pending & ~cfg_release);
        end
    end

    // C loads from the shadow at a release, from stage 2 or from a
    // response; response_go, like advance, is formed from registers and
    // enable
    wire own_load = (cfg_release & shadow_pending)
                  | (advance & stage_write_own)
                  | (response_go & response_write_own);
    wire own_clk;

    cgra_clock_gate u_own_gate (
        .clk         (clk),
        .enable      (own_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (own_clk)
    );

    always @(posedge own_clk or negedge rst_n) begin
        if (!rst_n) begin
            own_value <= 16'd0;
        end else if (cfg_release & shadow_pending) begin
            own_value <= shadow;
        end else if (advance & stage_write_own) begin
            own_value <= stage_result;
        end else begin
            own_value <= response_head;
        end
    end

    // ======================================================================
    // Forward permission and input ready
    // ======================================================================

    // Stage 2 writes a segment first, then the response, then a forward
    // copy. A copy is held off from every segment that stage 1 or an
    // outstanding request names, whether or not that one moves in this
    // cycle.
    //
    // Input ready leaves the cluster on side B with little of the cycle
    // left. Like the forward permission it depends on registers only, so
    // both are held in registers loaded with their next values, and only
    // enable follows the flop. A packet taken in this cycle is known late,
    // so each next value is formed with and without the take, and the take
    // selects last.

    wire [3:0] stage_data_push     = {4{advance & stage_write_data}} & stage_data_dirs;
    wire [3:0] response_data_push  = {4{response_go}} & response_data_dirs;
    wire [3:0] stage_event_push    = {4{advance}} & stage_event_dirs;
    wire [3:0] response_event_push = {4{response_go}} & response_event_dirs;

    // packets taken in this cycle, by consumer
    wire a_side_take = a_push | route_push;

    // context after this edge
    wire [3:0]  fwdset_next  = context_load ? load_word[19:16] : fwdset;
    wire        fwdfire_next = context_load ? load_word[20] : fwdfire;
    wire [19:0] feeds_next   = context_load ? flags_next[27:8] : flags[27:8];

    wire [3:0] a_feed_next           = feeds_next[3:0];
    wire [3:0] b_feed_next           = feeds_next[7:4];
    wire [3:0] route_feed_next       = feeds_next[11:8];
    wire [3:0] event_feed_next       = feeds_next[15:12];
    wire [3:0] event_route_feed_next = feeds_next[19:16];

    // segments held by stage 1 or the outstanding requests after this edge
    wire [3:0] data_blocked_next  = ({4{stage_valid_next}} & stage_data_dirs_next) | bank_data_dirs_next;
    wire [3:0] event_blocked_next = ({4{stage_valid_next}} & stage_event_dirs_next) | bank_event_dirs_next;

    // data segment pushes without a take, and with one (a copy on arrival
    // or a NOP route)
    wire [3:0] data_push_idle  = stage_data_push | response_data_push
                               | ({4{fire & copy_on_fire & ~cancel}} & fwdset);
    wire [3:0] data_push_taken = data_push_idle | (fwdset & {4{~run | ~fwdfire}});

    wire [3:0] data_room_idle  = (data_push_idle & data_room_if_push) | (~data_push_idle & data_room_if_idle);
    wire [3:0] data_room_taken = (data_push_taken & data_room_if_push) | (~data_push_taken & data_room_if_idle);

    wire data_free_idle  = &(~fwdset_next | (data_room_idle & ~data_blocked_next));
    wire data_free_taken = &(~fwdset_next | (data_room_taken & ~data_blocked_next));

    wire data_forward_free_next = a_side_take ? data_free_taken : data_free_idle;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_forward_free <= 1'b0;
        end else begin
            data_forward_free <= data_forward_free_next;
        end
    end

    // event segment pushes without and with a routed event
    wire [3:0] event_push_idle  = stage_event_push | response_event_push;
    wire [3:0] event_push_taken = event_push_idle | fwdset;

    wire [3:0] event_room_idle  = (event_push_idle & event_room_if_push) | (~event_push_idle & event_room_if_idle);
    wire [3:0] event_room_taken = (event_push_taken & event_room_if_push) | (~event_push_taken & event_room_if_idle);

    wire event_free_idle  = &(~fwdset_next | (event_room_idle & ~event_blocked_next));
    wire event_free_taken = &(~fwdset_next | (event_room_taken & ~event_blocked_next));

    // buffer A, pushed by a take under a firing context
    wire a_room_taken = run ? a_room_if_push : a_room_if_idle;
    wire a_ok_idle    = a_room_if_idle & (fwdfire_next | data_free_idle);
    wire a_ok_taken   = a_room_taken & (fwdfire_next | data_free_taken);

    // buffer B; without a take a waiting preload zero may go in instead
    wire preload_push_idle = preload_request & b_can_accept;
    wire b_ok_taken        = b_room_if_push & ~preload_request;
    wire b_ok_idle         = (preload_push_idle ? b_room_if_push : b_room_if_idle)
                           & ~(preload_request & ~b_can_accept);

    // the take selects last
    wire a_ok     = a_side_take ? a_ok_taken : a_ok_idle;
    wire b_ok     = b_link_push ? b_ok_taken : b_ok_idle;
    wire event_ok = event_push ? event_room_if_push_buffer : event_room_if_idle_buffer;
    wire route_ok = event_route_push ? event_free_taken : event_free_idle;

    always @(posedge pe_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_held       <= 4'd0;
            event_ready_held <= 4'd0;
        end else begin
            ready_held       <= (a_feed_next & {4{a_ok}})
                              | (b_feed_next & {4{b_ok}})
                              | (route_feed_next & {4{data_forward_free_next}});
            event_ready_held <= (event_feed_next & {4{event_ok}})
                              | (event_route_feed_next & {4{route_ok}});
        end
    end

    // ======================================================================
    // Output segments
    // ======================================================================

    wire forward_push = (fire & copy_on_fire & ~cancel) | (a_push & ~fwdfire) | route_push;

    // a copy on fire is the operand taken, one on arrival the link packet
    wire [15:0] forward_data = (run & fwdfire) ? a_operand : a_link_data;

    wire [3:0] forward_data_push   = {4{forward_push}} & fwdset;
    wire [3:0] route_event_push    = {4{event_route_push}} & fwdset;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : direction
            wire [15:0] data_in = stage_data_push[d]    ? stage_result :
                                  response_data_push[d] ? response_head :
                                  forward_data;
            wire        event_in = stage_event_push[d]    ? stage_event_value :
                                   response_event_push[d] ? 1'b1 :
                                   event_link_data;

            // A push comes from stage 1, the response head or a forward
            // copy, each only where its registers name this segment.
            wire push_early = (stage_valid & stage_data_dirs[d])
                            | (response_not_empty & response_data_dirs[d])
                            | fwdset[d];

            cgra_link_segment #(
                .WIDTH (16),
                .GATED (1)
            ) u_data (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .push            (stage_data_push[d] | response_data_push[d] | forward_data_push[d]),
                .push_early      (push_early),
                .push_data       (data_in),
                .can_accept      (data_can_accept[d]),
                .room_if_push    (data_room_if_push[d]),
                .room_if_idle    (data_room_if_idle[d]),
                .out_valid       (out_valid[d]),
                .out_data        (out_data[d*16 +: 16]),
                .out_ready       (out_ready[d] & enable)
            );

            cgra_link_segment #(
                .WIDTH (1)
            ) u_event (
                .clk             (pe_clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .push            (stage_event_push[d] | response_event_push[d] | route_event_push[d]),
                .push_early      (1'b0),
                .push_data       (event_in),
                .can_accept      (event_can_accept[d]),
                .room_if_push    (event_room_if_push[d]),
                .room_if_idle    (event_room_if_idle[d]),
                .out_valid       (event_out_valid[d]),
                .out_data        (event_out_data[d]),
                .out_ready       (event_out_ready[d] & enable)
            );
        end
    endgenerate

    // ======================================================================
    // Ports
    // ======================================================================

    // a gated PE shows no valid and no ready, so no packet is lost or repeated
    assign n_in_ready  = in_ready[0];
    assign s_in_ready  = in_ready[1];
    assign a_in_ready  = in_ready[2];
    assign b_in_ready  = in_ready[3];

    assign n_out_valid = out_valid[0] & enable;
    assign s_out_valid = out_valid[1] & enable;
    assign a_out_valid = out_valid[2] & enable;
    assign b_out_valid = out_valid[3] & enable;

    assign n_out_data  = out_data[15:0];
    assign s_out_data  = out_data[31:16];
    assign a_out_data  = out_data[47:32];
    assign b_out_data  = out_data[63:48];

    assign n_ev_in_ready  = event_in_ready[0];
    assign s_ev_in_ready  = event_in_ready[1];
    assign a_ev_in_ready  = event_in_ready[2];
    assign b_ev_in_ready  = event_in_ready[3];

    assign n_ev_out_valid = event_out_valid[0] & enable;
    assign s_ev_out_valid = event_out_valid[1] & enable;
    assign a_ev_out_valid = event_out_valid[2] & enable;
    assign b_ev_out_valid = event_out_valid[3] & enable;

    assign n_ev_out_data  = event_out_data[0];
    assign s_ev_out_data  = event_out_data[1];
    assign a_ev_out_data  = event_out_data[2];
    assign b_ev_out_data  = event_out_data[3];

    assign raise       = fire & raise_enable & ~cancel;
    assign active      = slot_active;
    assign active_slot = slot_pointer;

endmodule
