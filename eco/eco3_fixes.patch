diff --git a/rtl/trk_scheduler.sv b/rtl/trk_scheduler.sv
index acb4ce1..d59f0b2 100644
--- a/rtl/trk_scheduler.sv
+++ b/rtl/trk_scheduler.sv
@@ -461,7 +461,10 @@ module trk_scheduler
           end else if (next_batch) begin
             next_batch  <= 1'b0;
             batch_start <= 1'b1;
-            batch_mute  <= next_mute | dropping;
+            // A restart mutes the prefetches that fall in the rest of the block being read. Pass
+            // 11's prefetch is for the next block, which is processed unless it completed before
+            // the restart and is dropped whole.
+            batch_mute  <= next_mute | (next_block ? drop_waiting : dropping);
             if (next_block) begin
               batch_block  <= block_id + 1'b1;
               batch_pass   <= '0;
@@ -654,10 +657,12 @@ module trk_scheduler
                      || (held_is_start && (held_chip > 10'd1022 || (!held_ahead[BLOCK_W-1] && held_ahead > 32'd1024)));
   assign held_late    = held_is_start && (held_ahead[BLOCK_W-1] || (held_ahead == '0 && held_pass < held_cursor_pass));
 
-  // A waiting start whose prefetch went by unused, and a waiting command due at this prefetch
-  assign held_passed = cmd_held && held_state == HELD_WAIT && held_is_start
+  // A waiting start whose prefetch went by unused, and a waiting command due at this prefetch.
+  // A muted prefetch, which loads its channel inactive after a sample restart, neither applies
+  // nor passes a waiting command: it waits until the engine is idle and is judged there.
+  assign held_passed = cmd_held && held_state == HELD_WAIT && held_is_start && !batch_mute
                     && ($signed(held_block - batch_block) < 0 || (held_block == batch_block && held_pass < batch_pass));
-  assign held_match  = cmd_held && held_state == HELD_WAIT && held_channel == job_channel
+  assign held_match  = cmd_held && held_state == HELD_WAIT && held_channel == job_channel && !batch_mute
                     && ((held_is_start && held_block == batch_block) || held_op == CMD_STOP);
 
   // State words of a start
