# ============================================================================
# rtl.patch  Keep flush in the walk and flush control
# ============================================================================

--- a/rtl/rat_flush_ctl.v
+++ b/rtl/rat_flush_ctl.v
@@ -113,6 +113,7 @@
     reg [GROUP_W-1:0] flush_group_q;
     reg [3:0]         flush_slot_q;
     reg               flush_keep_q;
+    reg [3:0]         flush_bound_q;
     reg [SEQ_W-1:0]   reference_q;
 
     wire accept = rob_flush_valid & flush_ready_q;
@@ -133,13 +134,15 @@
         flush_group_q <= rob_flush_group;
         flush_slot_q  <= rob_flush_slot;
         flush_keep_q  <= rob_flush_keep;
+        flush_bound_q <= rob_flush_slot + {3'b000, rob_flush_keep};
         reference_q   <= oldest_group;
     end
 
-    // First slot that the flush removes. It sets both the checkpoint choice
-    // and the new slot limit of the flushing group, so that the keep flush
-    // of the late change only has to add its bit here.
-    wire [3:0] flush_bound = flush_slot_q;
+    // First slot that the flush removes, the one after the flushing slot
+    // for a keep flush. It sets both the checkpoint choice and the new slot
+    // limit of the flushing group. The sum is taken ahead of the register,
+    // because the ring compare has no room for an adder behind it.
+    wire [3:0] flush_bound = flush_bound_q;
 
     reg compare_q;
     reg choose_q;
--- a/rtl/rat_walk.v
+++ b/rtl/rat_walk.v
@@ -69,15 +69,12 @@
     // Restore command register
     // ------------------------------------------------------------------------
 
-    // Held from one restore to the next. flush_keep_q is not read by the
-    // base revision and must be kept by synthesis for the keep flush.
+    // Held from one restore to the next
     reg                rsr_valid_q;
     reg                ckpt_load_q;
     reg  [CKPT_W-1:0]  ckpt_id_q;
     reg  [3:0]         flush_slot_q;
-    // verilator lint_off UNUSEDSIGNAL
     reg                flush_keep_q;
-    // verilator lint_on UNUSEDSIGNAL
     wire               rsr_clk;
 
     always @(posedge clk) begin
@@ -156,14 +153,17 @@
     // ------------------------------------------------------------------------
 
     // A slot is walked if it is below the limit and, in the flushing group,
-    // at or after the flushing slot. The window is registered while the row
-    // is read, so only the valid bits meet the SRAM output.
+    // at or after the first slot that the flush removes. A keep flush
+    // removes the slots after its own. The window is registered while the
+    // row is read, so only the valid bits meet the SRAM output.
+    wire [3:0] stop_slot = flush_slot_q + {3'b000, flush_keep_q};
+
     reg [SLOTS-1:0] window;
     reg             past_stop;
 
     always @(*) begin
         for (i = 0; i < SLOTS; i = i + 1) begin
-            past_stop = ~walk_stop_q | (i[3:0] >= flush_slot_q);
+            past_stop = ~walk_stop_q | (i[3:0] >= stop_slot);
             window[i] = (i[3:0] < walk_limit_q) & past_stop;
         end
     end
