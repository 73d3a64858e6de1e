// ==========================================================================
// load_enables.sv : load enable counters bound into the RTL
// ==========================================================================

// Edges of a register's clock, and those at which its load enable is true
module load_count #(
    parameter string REGISTERS = ""
) (
    input wire clk,
    input wire load
);

    longint edges = 0;
    longint loads = 0;

    always @(posedge clk) begin
        edges++;
        if (load === 1'b1) begin
            loads++;
        end
    end

    final $display("LOAD %m %s %0d %0d", REGISTERS, loads, edges);

endmodule

// One count for each entry of an operand buffer
module buffer_load_count #(
    parameter int DEPTH = 2
) (
    input wire       clk,
    input wire       pop,
    input wire       push,
    input wire [7:0] fill
);

    longint edges = 0;
    longint loads [0:7];
    integer index;

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            loads[index] = 0;
        end
    end

    always @(posedge clk) begin
        edges++;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (pop === 1'b1 || (push === 1'b1 && fill == index)) begin
                loads[index]++;
            end
        end
    end

    final begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            $display("LOAD %m entry[%0d].word %0d %0d", index, loads[index], edges);
        end
    end

endmodule

// One count for each entry of a port queue
module queue_load_count #(
    parameter int DEPTH = 4
) (
    input wire       clk,
    input wire [7:0] first_free,
    input wire [7:0] shift_in
);

    longint edges = 0;
    longint loads [0:7];
    integer index;

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            loads[index] = 0;
        end
    end

    always @(posedge clk) begin
        edges++;
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (first_free[index] === 1'b1 || shift_in[index] === 1'b1) begin
                loads[index]++;
            end
        end
    end

    final begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            $display("LOAD %m entry[%0d] %0d %0d", index, loads[index], edges);
        end
    end

endmodule

// ==========================================================================
// Cluster
// ==========================================================================

bind cgra_pe load_count #("context_word flags") count_context (.clk(pe_clk), .load(context_load));
bind cgra_pe load_count #("stage_value stage_kind stage_addend stage_shift stage_event_value stage_write_data stage_write_own stage_accumulate") count_stage (.clk(pe_clk), .load(stage_load));
bind cgra_pe load_count #("shadow") count_shadow (.clk(pe_clk), .load(shadow_write));
bind cgra_pe load_count #("own_value") count_own (.clk(pe_clk), .load((cfg_release & shadow_pending) | (advance & stage_write_own) | (response_go & response_write_own)));
bind cgra_pe load_count #("accumulator") count_accumulator (.clk(pe_clk), .load(cfg_release | (advance & stage_accumulate)));
bind cgra_pe load_count #("request_addr request_data request_write") count_request (.clk(pe_clk), .load(request_load));
bind cgra_pe load_count #("slot_active slot_pointer next_slot") count_slot (.clk(pe_clk), .load(cfg_release));
bind cgra_pe load_count #("stage_valid stage_data_dirs stage_event_dirs outstanding request_pending bank_data_dirs bank_event_dirs bank_writes_own preload_pending shadow_pending data_forward_free ready_held event_ready_held") count_every (.clk(pe_clk), .load(1'b1));

bind cgra_link_segment load_count #("head_data") count_head (.clk(clk), .load((pop | ~head_valid) & (skid_valid | push)));
bind cgra_link_segment load_count #("skid_data") count_skid (.clk(clk), .load(~pop & head_valid & push));
bind cgra_link_segment load_count #("head_valid skid_valid") count_every (.clk(clk), .load(1'b1));

bind cgra_operand_fifo buffer_load_count #(.DEPTH(DEPTH)) count_entries (.clk(clk), .pop(pop), .push(push), .fill(8'(fill)));
bind cgra_operand_fifo load_count #("fill has_data has_room") count_every (.clk(clk), .load(1'b1));

bind cgra_cluster_control load_count #("input_cluster input_pe input_kind input_slot input_data") count_input (.clk(clk), .load(cfg_valid));
bind cgra_cluster_control load_count #("release_count release_stamp") count_release (.clk(clk), .load(cfg_release));
bind cgra_cluster_control load_count #("cycle_count") count_every (.clk(clk), .load(1'b1));

bind cgra_port_arbiter load_count #("port_addr port_data") count_port (.clk(clk), .load(take));
bind cgra_port_arbiter load_count #("response_tag response_data") count_response (.clk(clk), .load(bank_rsp_valid));

bind cgra_ring_handshake load_count #("snapshot_reg") count_snapshot (.clk(clk), .load(accept && request_snap));
bind cgra_ring_node load_count #("packet_address") count_address (.clk(ring_clk), .load(address_byte && packet_selected));
bind cgra_ring_node load_count #("read_low") count_read (.clk(ring_clk), .load(high_byte && read_selected));
bind cgra_ring_node load_count #("out_data_reg") count_out (.clk(ring_clk), .load(in_valid));

// ==========================================================================
// Top
// ==========================================================================

// The SRAM count is of the edges at which the macro samples a selected
// access, the edges that a clock gate enabled by ~csb would pass to clk0.
bind cgra_sram load_count #("u_macro") count_access (.clk(clk), .load(~csb));

bind cgra_sram_port load_count #("sram_addr sram_din sram_wmask") count_input (.clk(clk), .load(access));
bind cgra_sram_port load_count #("sram_csb sram_web") count_every (.clk(clk), .load(1'b1));

bind cgra_bank load_count #("after_last issue_port issue_tag issue_write issue_half") count_issue (.clk(clk), .load(granted));
bind cgra_bank load_count #("access_port access_tag access_write access_half access_store") count_access (.clk(clk), .load(issue_valid));
bind cgra_bank load_count #("out_port out_tag out_write out_half") count_out (.clk(clk), .load(access_valid));
bind cgra_bank load_count #("out_data issue_valid access_valid out_valid") count_every (.clk(clk), .load(1'b1));

bind cgra_context_port load_count #("issue_dma issue_tag") count_issue (.clk(clk), .load(read));
bind cgra_context_port load_count #("access_dma access_tag") count_access (.clk(clk), .load(issue_valid));
bind cgra_context_port load_count #("out_dma out_tag") count_out (.clk(clk), .load(access_valid));
bind cgra_context_port load_count #("out_data") count_every (.clk(clk), .load(1'b1));

bind cgra_port_queue queue_load_count #(.DEPTH(DEPTH)) count_entries (.clk(clk), .first_free(8'(first_free)), .shift_in(8'(shift_in)));
bind cgra_port_queue load_count #("occupied taken leaving lead_skip data_skip") count_every (.clk(clk), .load(1'b1));

bind cgra_response_station load_count #("rsp_data") count_data (.clk(clk), .load(hit));

bind cgra_dma load_count #("response[0]") count_response0 (.clk(clk), .load(response_write == 2'd0));
bind cgra_dma load_count #("response[1]") count_response1 (.clk(clk), .load(response_write == 2'd1));
bind cgra_dma load_count #("response[2]") count_response2 (.clk(clk), .load(response_write == 2'd2));
bind cgra_dma load_count #("response[3]") count_response3 (.clk(clk), .load(response_write == 2'd3));
bind cgra_dma load_count #("rsp_rdata") count_head (.clk(clk), .load(reload));

bind cgra_band_station load_count #("out_cfg_cluster out_cfg_pe out_cfg_kind out_cfg_slot out_cfg_data") count_word (.clk(clk), .load(in_cfg_valid));

bind cgra_stream_buffer load_count #("out_data") count_head (.clk(clk), .load(!out_valid || out_ready));
bind cgra_stream_buffer load_count #("second_data") count_second (.clk(clk), .load(push));

bind cgra_config_manager load_count #("cfg_cluster cfg_pe cfg_kind cfg_slot cfg_data") count_word (.clk(clk), .load(word_return));
bind cgra_config_manager load_count #("settings_kind settings_last settings_next settings_in_row settings_out_row settings_event_cluster settings_event_count") count_settings (.clk(clk), .load(settings_return && state == STATE_SETTINGS_WAIT));
bind cgra_config_manager load_count #("release_stamp") count_release (.clk(clk), .load(release_now));
bind cgra_config_manager load_count #("slot_event_cluster[0] slot_event_count[0] slot_in_row[0] slot_out_row[0]") count_slot0 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd0));
bind cgra_config_manager load_count #("slot_event_cluster[1] slot_event_count[1] slot_in_row[1] slot_out_row[1]") count_slot1 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd1));
bind cgra_config_manager load_count #("slot_event_cluster[2] slot_event_count[2] slot_in_row[2] slot_out_row[2]") count_slot2 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd2));
bind cgra_config_manager load_count #("slot_event_cluster[3] slot_event_count[3] slot_in_row[3] slot_out_row[3]") count_slot3 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd3));
bind cgra_config_manager load_count #("slot_event_cluster[4] slot_event_count[4] slot_in_row[4] slot_out_row[4]") count_slot4 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd4));
bind cgra_config_manager load_count #("slot_event_cluster[5] slot_event_count[5] slot_in_row[5] slot_out_row[5]") count_slot5 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd5));
bind cgra_config_manager load_count #("slot_event_cluster[6] slot_event_count[6] slot_in_row[6] slot_out_row[6]") count_slot6 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd6));
bind cgra_config_manager load_count #("slot_event_cluster[7] slot_event_count[7] slot_in_row[7] slot_out_row[7]") count_slot7 (.clk(clk), .load(finished && !settings_kind && load_slot == 3'd7));

bind cgra_counter load_count #("value at_wrap") count_value (.clk(clk), .load(load | step));
