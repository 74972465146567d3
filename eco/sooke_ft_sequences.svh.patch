# =============================================================================
# sooke_ft_sequences.svh.patch  Core reset with both outputs held
# =============================================================================

--- a/tb/sooke_ft_sequences.svh
+++ b/tb/sooke_ft_sequences.svh
@@ -1248,6 +1248,8 @@
     logic [31:0] data;
     entry_t      entry;
     bit          completed;
+    int          held;
+    int          limit;
 
     for (int n = 0; n < 48; n++)
       pool.push_back(pool_key(16));
@@ -1392,6 +1394,27 @@
       drain();
     end
 
+    // Core reset with a response and a learn record held by back-pressure
+    sequence_name("core_reset_held_outputs");
+    held = held_resets;
+    rsp_ready_percent = 0;
+    lrn_ready_percent = 0;
+    send(OPCODE_LEARN, random_key());
+    send(OPCODE_COUNT, pool[2]);
+    wait_stimulus();
+    limit = 100;
+    while (!(rsp_valid === 1'b1 && lrn_valid === 1'b1) && limit > 0) begin
+      tick();
+      limit--;
+    end
+    core_reset();
+    if (held_resets == held)
+      fail("no response and learn record held at the first edge of the core reset");
+    rsp_ready_percent = 100;
+    lrn_ready_percent = 100;
+    wait_core_ready();
+    drain();
+
     check_statistics();
   endtask
 
