# ============================================================================
# tb.patch  Keep flush in the bench of the second revision
# ============================================================================

--- a/tb/rat_tb.sv
+++ b/tb/rat_tb.sv
@@ -847,7 +847,7 @@
         foreach (s1_q[k]) if (s1_q[k].accept_edge == edge_count - 1 && s1_q[k].ckpt_count > 0 && s1_q[k].ckpt_slot[0] == 0) stat_d1_branch++;
         if (t.present_edge == edge_count) stat_current_flushes++;
 
-        n = model.flush(t, s_flush_slot, edge_count, why);
+        n = model.flush(t, s_flush_slot, edge_count, why, rob_flush_keep);
         if (why != "") begin
             fail(why);
             return;
@@ -1542,7 +1542,7 @@
             guard++;
             if (guard > 200) fail("flush never accepted");
         end
-        if (expected_n >= 0 && model.last_n != expected_n) begin
+        if (expected_n >= 0 && !model.last_keep && model.last_n != expected_n) begin
             fail($sformatf("bench: flush at %s slot %0d walks %0d groups, the test meant %0d", g.describe(), slot, model.last_n, expected_n));
         end
         wait_restore();
@@ -1966,8 +1966,8 @@
             guard++;
             if (guard > 150) fail("bench: checkpoint numbers not reused often enough");
         end
-        if (stat_flushes != stat_exact_flushes) begin
-            fail($sformatf("bench: %0d branch flushes walked", stat_flushes - stat_exact_flushes));
+        if (stat_flushes - model.keep_walks != stat_exact_flushes) begin
+            fail($sformatf("bench: %0d ordinary branch flushes walked", stat_flushes - model.keep_walks - stat_exact_flushes));
         end
         drain();
 
@@ -2858,6 +2858,8 @@
         ahb_junk_idle = 0;
     endtask
 
+    `include "rat_tb_keep.svh"
+
     // ========================================================================
     // Watchdog
     // ========================================================================
@@ -3020,6 +3022,7 @@
                 "reset_both":   test_reset_both();
                 "registers":    test_registers();
                 "random":       test_random();
+                "keep_flush":   test_keep_flush();
                 default:        fail($sformatf("unknown test %s", test));
             endcase
         end
--- a/tb/rat_xcheck.sv
+++ b/tb/rat_xcheck.sv
@@ -248,7 +248,7 @@
                 end
             end
             if (flush_now && rob_flush_ready === 1'b1) begin
-                presented[flush_index].limit = rob_flush_slot;
+                presented[flush_index].limit = rob_flush_slot + rob_flush_keep;
                 while (presented.size() > flush_index + 1) void'(presented.pop_back());
                 flushes++;
             end
