// ==========================================================================
// reset_copy_monitor.sv : one domain's reset and its copies for the other
// ==========================================================================

`timescale 1ns / 1ps

module reset_copy_monitor #(
    parameter string RESET     = "core reset",
    parameter real   WINDOW_NS = 0.05
) (
    input  logic       own_clk,
    input  logic       read_clk,
    input  logic       pin,
    input  logic       armed,
    input  int         pin_edges,
    input  int         assert_edges,
    input  int         release_edges,
    input  int         slip_edges,
    input  logic [3:0] sources,
    input  logic [6:0] copies,
    output logic       effective
);

    typedef struct {
        bit  fall;
        real time_ns;
        int  edges;
        real first_gap;
    } change_t;

    change_t     changes[$];
    int          progress [7];
    logic [15:0] samples = '0;
    logic [6:0]  last_copies = '0;
    logic [3:0]  last_sources = '0;
    real         own_edge_ns = -1.0;
    real         read_edge_ns = -1.0;
    int          errors = 0;
    int          checked = 0;
    int          slips = 0;
    int          falls = 0;
    int          between_edges = 0;
    int          wrong_edges = 0;

    initial begin
        effective = 1'b0;
        foreach (progress[i]) progress[i] = 0;
    end

    function automatic string reader(input int index);
        case (index)
            0: return "u_cluster0";
            1: return "u_cluster1";
            2: return "u_cluster2";
            3: return "u_cluster3";
            4: return "u_node_manager";
            5: return "u_node_memory";
            default: return "u_node_system";
        endcase
    endfunction

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s: %s", $realtime, RESET, what);
    endtask

    function automatic int nominal(input change_t change);
        return change.fall ? assert_edges : release_edges;
    endfunction

    function automatic int latest(input change_t change);
        return nominal(change) + (change.first_gap <= WINDOW_NS ? slip_edges : 0);
    endfunction

    // ----------------------------------------------------------------------
    // Reset from the pin
    // ----------------------------------------------------------------------

    // The pin is sampled at each rising edge of its own clock, and the
    // reset follows the sample taken pin_edges - 1 edges earlier.
    always @(posedge own_clk) begin
        logic next;
        own_edge_ns = $realtime;
        samples = {samples[14:0], pin};
        next = samples[pin_edges - 1];
        if (armed && next !== effective) begin
            change_t change;
            change.fall = !next;
            change.time_ns = $realtime;
            change.edges = 0;
            change.first_gap = -1.0;
            // a rising edge of the reading clock in this same step
            if (read_edge_ns == $realtime) begin
                change.edges = 1;
                change.first_gap = 0.0;
            end
            changes.push_back(change);
            if (!next) falls++;
        end
        effective = next;
    end

    // The reset at the cluster ports of its own domain
    always @(sources) begin
        if (armed && sources !== last_sources && $realtime != own_edge_ns)
            fail($sformatf("cluster port %b changed between rising edges of its own clock", sources));
        last_sources = sources;
    end

    always @(negedge own_clk) begin
        if (armed) begin
            for (int i = 0; i < 4; i++) begin
                if (sources[i] !== effective)
                    fail($sformatf("u_cluster%0d reads %b where the pin gives %b", i, sources[i], effective));
            end
        end
    end

    // ----------------------------------------------------------------------
    // Copies in the reading domain
    // ----------------------------------------------------------------------

    // Edges of the reading clock at or after each change of the reset
    always @(posedge read_clk) begin
        read_edge_ns = $realtime;
        foreach (changes[k]) begin
            if (changes[k].edges <= release_edges + slip_edges) begin
                changes[k].edges++;
                if (changes[k].first_gap < 0.0)
                    changes[k].first_gap = $realtime - changes[k].time_ns;
            end
        end
    end

    task automatic copy_changed(input int index, input logic value);
        change_t change;
        string   moved;
        string   cause;
        if ($realtime != read_edge_ns) begin
            between_edges++;
            fail($sformatf("the copy of %s changed to %b between rising edges of its reading clock",
                           reader(index), value));
        end
        if (progress[index] >= changes.size()) begin
            fail($sformatf("the copy of %s changed to %b with no change of the reset", reader(index), value));
            return;
        end
        change = changes[progress[index]];
        progress[index]++;
        checked++;
        if (value !== !change.fall) begin
            fail($sformatf("the copy of %s changed to %b where the reset %s", reader(index), value,
                           change.fall ? "fell" : "rose"));
        end else if (change.edges == nominal(change)) begin
            // on time
        end else if (change.edges == latest(change)) begin
            slips++;
        end else begin
            wrong_edges++;
            moved = change.fall ? "fell" : "rose";
            cause = change.fall ? "took effect" : "ended";
            fail($sformatf("the copy of %s %s at edge %0d of its reading clock after the reset %s at %0.3f ns, not %0d%s",
                           reader(index), moved, change.edges, cause, change.time_ns, nominal(change),
                           latest(change) > nominal(change) ? $sformatf(" or %0d", latest(change)) : ""));
        end
    endtask

    always @(copies) begin
        for (int i = 0; i < 7; i++) begin
            if (armed && copies[i] !== last_copies[i])
                copy_changed(i, copies[i]);
        end
        last_copies = copies;
    end

    // a copy that let its edge pass
    always @(negedge read_clk) begin
        if (armed) begin
            for (int i = 0; i < 7; i++) begin
                if (progress[i] < changes.size() && changes[progress[i]].edges >= latest(changes[progress[i]])
                    && changes[progress[i]].first_gap >= 0.0) begin
                    string move;
                    wrong_edges++;
                    move = changes[progress[i]].fall ? "fall" : "rise";
                    fail($sformatf("the copy of %s did not %s by edge %0d of its reading clock after %0.3f ns",
                                   reader(i), move, latest(changes[progress[i]]), changes[progress[i]].time_ns));
                    progress[i]++;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Arming
    // ----------------------------------------------------------------------

    // The checks start while the pin has held the reset for many edges,
    // so that the reset and every copy must be asserted.
    always @(posedge armed) begin
        if (effective !== 1'b0)
            fail("the pin does not hold the reset when the checks start");
        if (copies !== 7'b0)
            fail($sformatf("copies %b are not all asserted when the checks start", copies));
        if (sources !== 4'b0)
            fail($sformatf("cluster ports %b are not all asserted when the checks start", sources));
        last_copies = copies;
        last_sources = sources;
    end

endmodule
