// ==========================================================================
// scan_shifter.sv : scan chain driver and checker in shift mode
// ==========================================================================

`timescale 1ns / 1ps

module scan_shifter #(
    parameter int              CHAINS      = 8,
    parameter bit [CHAINS-1:0] RING_CHAINS = '0
) (
    output logic              clk,
    output logic              ring_clk,
    output logic [CHAINS-1:0] scan_in,
    input  wire  [CHAINS-1:0] scan_out
);

    localparam int ALTERNATING = 64;
    localparam int WALKING     = 128;
    localparam int LFSR_BITS   = 160;
    localparam int MARGIN      = ALTERNATING + WALKING + LFSR_BITS;

    real period_ns = 40.0;
    int  lengths [CHAINS];
    int  errors = 0;

    bit   sent     [CHAINS][$];
    logic received [CHAINS][$];

    initial begin
        clk = 1'b0;
        ring_clk = 1'b0;
        scan_in = '0;
    end

    // ----------------------------------------------------------------------
    // Pattern
    // ----------------------------------------------------------------------

    // Alternating bits, then ones with growing gaps, then a 16-bit LFSR
    // seeded by chain and pass, so that no two chains carry one stream.
    function automatic void make_pattern(int chain, int pass_number, int count);
        logic [15:0] lfsr;
        int next_one;
        int gap;
        sent[chain].delete();
        lfsr = 16'hACE1 ^ 16'(chain * 16'h0F1D + pass_number * 16'h3301 + 1);
        next_one = ALTERNATING;
        gap = 1;
        for (int t = 0; t < count; t++) begin
            bit value;
            if (t < ALTERNATING) begin
                value = bit'((t + chain) % 2);
            end else if (t < ALTERNATING + WALKING) begin
                value = (t == next_one);
                if (t == next_one) begin
                    gap++;
                    next_one = t + gap;
                end
            end else begin
                value = lfsr[0];
                lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
            end
            sent[chain].push_back(value);
        end
    endfunction

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------

    // Each cycle starts at a falling edge, where scan_in changes. scan_out is
    // sampled just before the rising edge, so that a lockup latch, open
    // while its clock is low, has passed the last flop's value.
    task automatic shift(bit run_core, bit run_ring, int count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            received[chain].delete();
        end
        for (int t = 0; t < count; t++) begin
            clk = 1'b0;
            ring_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][t];
            end
            #(period_ns / 2.0 - 2.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain].push_back(scan_out[chain]);
            end
            #(2.0);
            clk = run_core;
            ring_clk = run_ring;
            #(period_ns / 2.0);
        end
        clk = 1'b0;
        ring_clk = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    // Delay at which the output repeats the input, inverted or not, or -1
    function automatic int matching_delay(int chain, bit invert);
        int count = received[chain].size();
        for (int delay = 0; delay < count - 16; delay++) begin
            bit same = 1'b1;
            for (int t = delay; t < count && same; t++) begin
                if (received[chain][t] !== (sent[chain][t - delay] ^ invert)) same = 1'b0;
            end
            if (same) return delay;
        end
        return -1;
    endfunction

    function automatic void report_mismatch(int chain, string pass_name, int first);
        int plain = matching_delay(chain, 1'b0);
        int inverted = matching_delay(chain, 1'b1);
        string cause;
        if (plain >= 0)
            cause = $sformatf("the output follows the input after %0d cycles", plain);
        else if (inverted >= 0)
            cause = $sformatf("the output is the inverted input after %0d cycles", inverted);
        else
            cause = $sformatf("no delay matches; last output %b", received[chain][received[chain].size() - 1]);
        $error("SCAN chain %0d, %s: expected %0d cycles, first mismatch at cycle %0d (got %b); %s",
               chain, pass_name, lengths[chain], first, received[chain][first], cause);
        errors++;
    endfunction

    // A shifting chain repeats its input after exactly its length
    function automatic void check_shift(int chain, string pass_name);
        int count = received[chain].size();
        for (int t = lengths[chain]; t < count; t++) begin
            if (received[chain][t] !== sent[chain][t - lengths[chain]]) begin
                report_mismatch(chain, pass_name, t);
                return;
            end
        end
        $display("SCAN chain %0d, %s: %0d cycles, %0d bits compared", chain, pass_name,
                 lengths[chain], count - lengths[chain]);
    endfunction

    // A chain whose clock stands still holds its output
    function automatic void check_hold(int chain, string pass_name);
        logic first = received[chain][0];
        for (int t = 0; t < received[chain].size(); t++) begin
            if ($isunknown(received[chain][t])) begin
                $error("SCAN chain %0d, %s: output unknown at cycle %0d with its clock stopped",
                       chain, pass_name, t);
                errors++;
                return;
            end
            if (received[chain][t] !== first) begin
                $error("SCAN chain %0d, %s: output moved from %b to %b at cycle %0d with its clock stopped",
                       chain, pass_name, first, received[chain][t], t);
                errors++;
                return;
            end
        end
        $display("SCAN chain %0d, %s: held at %b", chain, pass_name, first);
    endfunction

    // One pass; chains of a stopped clock must hold
    task automatic run_pass(int pass_number, string pass_name, bit run_core, bit run_ring);
        int longest = 0;
        int count;
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit runs = RING_CHAINS[chain] ? run_ring : run_core;
            if (runs && lengths[chain] > longest) longest = lengths[chain];
        end
        count = longest + MARGIN;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain, pass_number, count);
        end
        shift(run_core, run_ring, count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit runs = RING_CHAINS[chain] ? run_ring : run_core;
            if (runs) check_shift(chain, pass_name);
            else check_hold(chain, pass_name);
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Both clocks together, then each alone, which shows a chain that
    // mixes the two domains.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $error("SCAN no length given for chain %0d", chain);
                $finish;
            end
        end
        #(period_ns);
        run_pass(0, "both clocks", 1'b1, 1'b1);
        run_pass(1, "clk alone", 1'b1, 1'b0);
        run_pass(2, "ring_clk alone", 1'b0, 1'b1);
        if (errors == 0) $display("SCAN PASS");
        else $display("SCAN FAIL: %0d errors", errors);
        $finish;
    end

endmodule
