==========================================================================
rtl.patch : release 1.5, context bit 27 (keep) in the PE
==========================================================================

Applied with patch -p1 to a copy of the frozen RTL (make eco-src). A
release into a context whose bit 27 is set leaves the accumulator as it
is; the first release after a core reset clears it whatever the bit says.
The bit is read from the incoming word, as preload is, so a word written
into the slot being activated in the release cycle counts. Only
rtl/cgra_pe.v changes: the release's clear term of the accumulator and of
its clock gate's enable.

--- a/rtl/cgra_pe.v
+++ b/rtl/cgra_pe.v
@@ -186,11 +186,12 @@
 
     wire [31:0] incoming_word = write_next ? cfg_data : next_word;
     wire        next_preload  = incoming_word[25];
+    wire        next_keep     = incoming_word[27];
 
     wire        context_load = cfg_release | write_active;
     wire [31:0] load_word    = cfg_release ? incoming_word : cfg_data;
 
-    // bit 27 is reserved and bit 25 (preload) is read from the incoming word
+    // bits 25 (preload) and 27 (keep) are read from the incoming word
     /* verilator lint_off UNUSEDSIGNAL */
     reg [31:0] context_word;
     /* verilator lint_on UNUSEDSIGNAL */
@@ -495,20 +496,26 @@
                    & (&(~stage_data_dirs | data_can_accept))
                    & (&(~stage_event_dirs | event_can_accept));
 
-    // The accumulator loads at a release and when a MAC completes. advance
-    // is formed from registers and enable, ahead of the firing decision.
+    // A release clears the accumulator unless the incoming context keeps
+    // it. The first release after a reset always clears, since the
+    // accumulator has no reset.
+    wire accumulator_clear = cfg_release & ~(next_keep & slot_active);
+
+    // The accumulator loads at a clearing release and when a MAC completes.
+    // advance is formed from registers and enable, ahead of the firing
+    // decision.
     wire accumulator_clk;
 
     cgra_clock_gate u_accumulator_gate (
         .clk         (clk),
-        .enable      (cfg_release | (advance & stage_accumulate)),
+        .enable      (accumulator_clear | (advance & stage_accumulate)),
         .test_enable (scan_en),
         .gated_clk   (accumulator_clk)
     );
 
-    // a release clears the accumulator even if a MAC completes at that edge
+    // a clearing release wins over a MAC completing at that edge
     always @(posedge accumulator_clk) begin
-        if (cfg_release) begin
+        if (accumulator_clear) begin
             accumulator <= 40'd0;
         end else begin
             accumulator <= accumulator_next;
