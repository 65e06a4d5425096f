diff --git a/rtl/trk_scheduler.sv b/rtl/trk_scheduler.sv
index acb4ce1..ec9ed70 100644
--- a/rtl/trk_scheduler.sv
+++ b/rtl/trk_scheduler.sv
@@ -337,7 +337,8 @@ module trk_scheduler
       // A sample-domain restart drops the rest of the block: its remaining passes run with
       // every channel loaded inactive, so no channel advances over it. A block that completed
       // before the restart and still waits for its take is dropped whole when it is taken, since
-      // every one of its passes starts after the restart.
+      // every one of its passes starts after the restart. After a dropped block the engine goes
+      // idle with dropping still set, until the next take or skip.
       if (restart_toggle != restart_seen) begin
         restart_seen <= restart_toggle;
         if (block_active) begin
@@ -353,6 +354,7 @@ module trk_scheduler
           if (take_ready) begin
             taken_copy   <= ready_toggle;
             drop_waiting <= 1'b0;
+            dropping     <= 1'b0;
             block_start  <= ready_start;
             block_offset <= ready_offset;
             block_id     <= block_count - 1'b1;
@@ -461,7 +463,10 @@ module trk_scheduler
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
@@ -486,8 +491,8 @@ module trk_scheduler
             if (pass_index == LAST_PASS) begin
               end_of_block <= 1'b1;
               block_active <= 1'b0;
-              dropping     <= 1'b0;
               if (continue_next) begin
+                dropping <= 1'b0;
                 ps_state <= PS_SWAP;
               end else begin
                 have_prev_go <= 1'b0;
@@ -654,10 +659,12 @@ module trk_scheduler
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
@@ -787,9 +794,12 @@ module trk_scheduler
           end else if (le_held) begin
             me_state    <= ME_LE_CHECK;
             job_channel <= le_channel;
+          // A waiting start is not decided again while the engine is idle after a dropped
+          // block. It waits for a block to complete, and then for its prefetch.
           end else if (cmd_held && !batch_start
                        && ((held_state == HELD_NEW && (!held_is_start || seek_done))
-                           || (held_state == HELD_WAIT && ps_state == PS_IDLE && !sweep_active))) begin
+                           || (held_state == HELD_WAIT && ps_state == PS_IDLE && !sweep_active
+                               && !(held_is_start && dropping)))) begin
             me_state <= ME_CMD_CURSOR;
           end else if (sweep_active) begin
             job_channel   <= sweep_channel;
diff --git a/tb/alness_trk_tb.sv b/tb/alness_trk_tb.sv
index 893bc92..ea0cb13 100644
--- a/tb/alness_trk_tb.sv
+++ b/tb/alness_trk_tb.sv
@@ -869,7 +869,8 @@ module alness_trk_tb;
     if ($value$plusargs("period_ns=%f", core_period_ns) && (core_period_ns < 8.3325 || core_period_ns > 8.3335))
       fail($sformatf("clk_core runs at the specification's 8.333 ns, not at the %0.4f ns asked for", core_period_ns));
     watchdog_ns = test_name == "bit_sync" ? 40.0e6 : (test_name == "track" ? 30.0e6 : (test_name == "statistics" ? 20.0e6 : 15.0e6));
-    if (test_name == "reset_smp" || test_name == "reassign") watchdog_ns = 20.0e6;
+    if (test_name == "reassign") watchdog_ns = 20.0e6;
+    if (test_name == "reset_smp") watchdog_ns = 23.0e6;
     trace_records = $test$plusargs("trace_records");
     case (test_name)
       "workload":    run_workload();
diff --git a/tb/alness_trk_tb_runs.svh b/tb/alness_trk_tb_runs.svh
index a9d810b..9f70b14 100644
--- a/tb/alness_trk_tb_runs.svh
+++ b/tb/alness_trk_tb_runs.svh
@@ -550,6 +550,7 @@
     sample_reset_in_low_words();
     reassign_over_sample_reset_rounds();
     sample_reset_at_take();
+    sample_resets_near_prefetches();
     common_checks(1'b0);
   endtask
 
@@ -2344,3 +2345,222 @@
                        channel, block));
     end
   endtask
+
+  // Sample resets against the prefetches that follow them. Blocks 0 and 1 are each taken from
+  // idle, and rst_smp_n falls near the start of their pass 11, first a few cycles before it and
+  // then PREFETCH_STEP_CYCLES later against the block. The first restart cuts pass 11 and the
+  // engine goes idle. The second lets pass 11 run, and the engine goes on to block 2, the first
+  // after the break, whose pass-0 channels pass 11 prefetches over 30 cycles after it begins.
+  // WAIT_MAX only counts a wait that the engine spends without going idle, so it shows on which
+  // side of the start of pass 11 each restart fell. When the two straddle that start, the second
+  // falls between the start and the prefetch.
+  //
+  // Block 2 is then cut in pass 1 while a reassignment of a pass-8 channel waits for it, and
+  // block 4 in pass 1 while a stop of a pass-4 channel waits. Both prefetches fall in the cut part.
+  localparam int PASS_11_EARLY_CYCLES = 8;
+  localparam int PREFETCH_STEP_CYCLES = 16;
+  localparam int WAITING_START_CHANNEL = 32;
+  localparam int WAITING_STOP_CHANNEL = 28;
+  localparam longint COMPARED_LAST_BLOCK = 3;
+
+  // A block taken from idle starts its passes about this many cycles after the word that
+  // completes it is written at the pins: the pointer synchronizer, the fill of the shadow sets
+  // (11 cycles a lane) and the reader's start. The figure was measured at three and four lanes and
+  // only has to hold to a few cycles, because WAIT_MAX shows where each restart fell.
+  localparam int TAKE_LEAD_CYCLES = 27 + 11 * LANES;
+
+  // A block is complete once the ring word that holds its last sample has been written
+  function automatic realtime last_word_ns(input longint block);
+    int epoch;
+    longint index;
+    epoch = u_samples.epoch_first_block.size() - 1;
+    while (epoch > 0 && u_samples.epoch_first_block[epoch] > block) epoch--;
+    index = block - u_samples.epoch_first_block[epoch];
+    return u_samples.block_time[block] + real'((16 - SAMPLES_PER_BLOCK * (index + 1) % 16) % 16) * SMP_PERIOD_NS;
+  endfunction
+
+  task automatic pulse_sample_reset();
+    rst_smp_n = 1'b0;
+    #250.0;
+    rst_smp_n = 1'b1;
+    break_epochs();
+  endtask
+
+  task automatic sample_resets_near_prefetches();
+    trk_reference_pkg::channel_reference unrun[int];
+    trk_reference_pkg::channel_reference processed;
+    trk_reference_pkg::channel_reference skipped;
+    trk_reference_pkg::block_samples_t samples;
+    int tracked[$];
+    int pass_cycles;
+    int count;
+    realtime fall[2];
+    realtime applied_at;
+    logic [31:0] data;
+    logic [31:0] wait_max[2];
+    logic [15:0] result;
+    record_list_t got;
+    string outcome;
+
+    restart_scenario();
+
+    // Pass-0 channels tracking from block 0, and the channels whose commands will wait
+    for (int l = 0; l < LANES; l++)
+      if (l == 0 || l > 2) begin
+        start_channel(fast_start(12 * l, 0));
+        tracked.push_back(12 * l);
+      end
+    start_channel(fast_start(WAITING_START_CHANNEL, 0));
+    start_channel(fast_start(WAITING_STOP_CHANNEL, 0));
+
+    // Channel 12 pending for block 1, named while BLOCK reads 0
+    start_channel(fast_start(12, 1));
+    tracked.push_back(12);
+    wait_commands(commands_issued, 2.0e5, result);
+    if (result[7:0] != {RES_APPLIED, 6'd12}) fail($sformatf("CMD_RESULT %h after a start of inactive channel 12", result));
+    u_ring.read(REG_BLOCK, data);
+    if (data != 32'd0) fail($sformatf("BLOCK reads %0d after the starts that name blocks 0 and 1, which were to be handed over before block 0 completed", data));
+    foreach (tracked[t]) unrun[tracked[t]] = new references[newest_assignment(tracked[t])];
+
+    // Pass length, from the first passes of block 0
+    wait_block(0);
+    wait_until(u_samples.block_time[0] + 3.0 * PASS_MIN_NS);
+    u_ring.read(REG_PASS_MAX, data);
+    pass_cycles = int'(data[15:0]);
+    if (pass_cycles < 2046 || pass_cycles > 2086)
+      fail($sformatf("PASS_MAX reads %0d in the passes of block 0; a pass takes 2,046 cycles and a swap of at most 40 (Alness-TRK specification, Passes)",
+                     pass_cycles));
+
+    // Restart 1, a few cycles before pass 11 of block 0 begins
+    wait_until(last_word_ns(0) + real'(TAKE_LEAD_CYCLES + 11 * pass_cycles - PASS_11_EARLY_CYCLES) * CORE_NS);
+    #2.0;
+    fall[0] = $realtime - last_word_ns(0);
+    pulse_sample_reset();
+
+    // While BLOCK reads 1: channel 24 pending for block 2, then a reassignment of the pass-8 channel
+    start_channel(fast_start(24, 2));
+    tracked.push_back(24);
+    unrun[24] = new references[newest_assignment(24)];
+    wait_commands(commands_issued, 1.0e5, result);
+    if (result[7:0] != {RES_APPLIED, 6'd24}) fail($sformatf("CMD_RESULT %h after a start of inactive channel 24", result));
+    stage_command(fast_start(WAITING_START_CHANNEL, 2));
+    trigger(CMD_START, WAITING_START_CHANNEL);
+    count = commands_issued - 1;
+    u_ring.read(REG_BLOCK, data);
+    if (data != 32'd1) fail($sformatf("BLOCK reads %0d after the starts that name block 2, which were to be handed over while it read 1", data));
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'(count))
+      fail($sformatf("CMD_RESULT %h after a reassignment of active channel %0d for block 2; it waits in the command register for the channel's prefetch for that block (Alness-TRK interface, Channel commands)",
+                     data[15:0], WAITING_START_CHANNEL));
+
+    // Block 1, taken from idle with channel 12 from the fill
+    wait_block(1);
+    wait_until(u_samples.block_time[1] + 3000.0);
+    u_ring.read(REG_WAIT_MAX, wait_max[0]);
+    expect_active(12, 1'b1, "channel 12's start named block 1, whose pass-0 prefetch falls in the fill when the block before had its pass 11 cut (Alness-TRK interface, Channel commands)");
+
+    // Restart 2, PREFETCH_STEP_CYCLES later against its block
+    wait_until(last_word_ns(1) + real'(TAKE_LEAD_CYCLES + 11 * pass_cycles - PASS_11_EARLY_CYCLES + PREFETCH_STEP_CYCLES) * CORE_NS);
+    #2.0;
+    fall[1] = $realtime - last_word_ns(1);
+    pulse_sample_reset();
+    wait_block(2);
+    wait_until(u_samples.block_time[2] + 3000.0);
+    u_ring.read(REG_WAIT_MAX, wait_max[1]);
+
+    for (int k = 0; k < 2; k++)
+      $display("restart %0d: rst_smp_n fell %0.3f ns after the last word of block %0d, %0s its pass 11 began (WAIT_MAX %0d)",
+               k + 1, fall[k], k, wait_max[k] == 0 ? "before" : "after", wait_max[k]);
+    if (wait_max[0] != 0 || wait_max[1] == 0)
+      fail($sformatf("the two restarts did not straddle the start of pass 11 (WAIT_MAX %0d, then %0d), so neither is known to fall between that start and pass 11's prefetch of the next block's pass 0",
+                     wait_max[0], wait_max[1]));
+    else
+      $display("restart 2 hit: it fell at most %0.1f cycles after pass 11 of block 1 began, before the prefetch of block 2's pass 0",
+               (fall[1] - fall[0]) / CORE_NS);
+
+    // Block 2 cut in pass 1, after pass 0 and before the pass-8 channel's prefetch
+    wait_until(last_word_ns(2) + 1.5 * real'(pass_cycles) * CORE_NS);
+    pulse_sample_reset();
+    expect_active(24, 1'b1, "channel 24's start named block 2, whose pass-0 prefetch fell in pass 11 of block 1, a pass that began before the sample reset and was processed (Alness-TRK specification, Resets)");
+
+    // The reassignment waits until a block completes after the break, and block 2 has gone by then
+    while (u_samples.last_block < 3) begin
+      u_ring.read(REG_CMD_RESULT, data);
+      if (data[15:8] != 8'(count)) begin
+        fail($sformatf("CMD_RESULT %h %0s, after a sample reset cut block 2 in pass 1 while a reassignment of channel %0d for block 2 waited; a waiting start waits until blocks complete again (Alness-TRK interface, Resets)",
+                       data[15:0], $realtime < u_samples.block_time[2] + 11.0 * PASS_MIN_NS ? "in the passes of block 2" : "before the next block completed",
+                       WAITING_START_CHANNEL));
+        break;
+      end
+      #4000;
+    end
+    wait_commands(commands_issued, 1.5 * BLOCK_NS, result);
+    if (result[7:0] != {RES_LATE, 6'(WAITING_START_CHANNEL)})
+      fail($sformatf("CMD_RESULT %h after a sample reset cut block 2 before the prefetch that a reassignment of channel %0d waited for; the start's block has gone by, so it completes as late (Alness-TRK interface, Channel commands)",
+                     result, WAITING_START_CHANNEL));
+    commands_issued = int'(result[15:8]);
+    expect_active(WAITING_START_CHANNEL, 1'b1, "a reassignment that completes as late leaves its channel running (Alness-TRK interface, Channel commands)");
+
+    // Channel 24's start, applied for block 2, has not completed again by block 3's passes
+    wait_block(3);
+    wait_until(last_word_ns(3) + 4.0 * real'(pass_cycles) * CORE_NS);
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'(commands_issued)) begin
+      fail($sformatf("CMD_RESULT %h in the passes of block 3, after %0d commands; channel 24's start named block 2 with d of 1, so it completes once, as applied, and is never late (Alness-TRK interface, Channel commands)",
+                     data[15:0], commands_issued));
+      commands_issued = int'(data[15:8]);
+    end
+
+    // A stop of the pass-4 channel after its prefetch in block 3, and block 4 cut in pass 1
+    stop_channel(WAITING_STOP_CHANNEL);
+    u_ring.read(REG_BLOCK, data);
+    if (data != 32'd4) fail($sformatf("BLOCK reads %0d after the stop of channel %0d, which was to be handed over before block 4 completed", data, WAITING_STOP_CHANNEL));
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'(commands_issued - 1))
+      fail($sformatf("CMD_RESULT %h after a stop of active channel %0d in the passes of block 3, after its prefetch there; the stop waits for the channel's next prefetch (Alness-TRK interface, Channel commands)",
+                     data[15:0], WAITING_STOP_CHANNEL));
+    wait_block(4);
+    wait_until(last_word_ns(4) + 1.5 * real'(pass_cycles) * CORE_NS);
+    pulse_sample_reset();
+
+    // The stop is applied when the engine goes idle, after pass 11 of block 4
+    do begin
+      u_ring.read(REG_CMD_RESULT, data);
+      if (data[15:8] == 8'(commands_issued)) break;
+      #2000;
+    end while (u_samples.last_block < 5);
+    applied_at = $realtime - u_samples.block_time[4];
+    $display("stop of channel %0d seen %0.0f ns after block 4 was complete at the pins", WAITING_STOP_CHANNEL, applied_at);
+    if (data[15:0] != {8'(commands_issued), RES_APPLIED, 6'(WAITING_STOP_CHANNEL)})
+      fail($sformatf("CMD_RESULT %h when the first block after a sample reset in pass 1 of block 4 completed, where a stop of channel %0d waited; a waiting stop is applied when the engine goes idle after the cut block (Alness-TRK interface, Resets)",
+                     data[15:0], WAITING_STOP_CHANNEL));
+    else if (applied_at < 12.0 * PASS_MIN_NS)
+      fail($sformatf("the stop of channel %0d completed %0.0f ns after block 4 was complete, before its pass 11 could end, though a sample reset had cut block 4 before the channel's prefetch; a waiting stop is applied when the engine goes idle after the cut block (Alness-TRK interface, Resets)",
+                     WAITING_STOP_CHANNEL, applied_at));
+    expect_active(WAITING_STOP_CHANNEL, 1'b0, "a stop that has completed clears the active flag (Alness-TRK interface, Channel commands)");
+
+    // Every pass-0 channel processed block 2, from the prefetch in pass 11 of block 1
+    foreach (tracked[t]) begin
+      int channel;
+      longint first;
+      channel = tracked[t];
+      first = unrun[channel].first_block;
+      processed = new unrun[channel];
+      skipped = new unrun[channel];
+      for (longint block = first; block <= COMPARED_LAST_BLOCK; block++) begin
+        gather_block(block, samples);
+        processed.run_block(block, samples);
+        if (block != 2) skipped.run_block(block, samples);
+      end
+      got = records_between(channel, first, COMPARED_LAST_BLOCK);
+      outcome = "unlike either reference";
+      if (same_records_between(got, processed, first, COMPARED_LAST_BLOCK)) outcome = "as processed";
+      else if (same_records_between(got, skipped, first, COMPARED_LAST_BLOCK)) outcome = "as skipped in block 2";
+      $display("pass 0, channel %0d: %0d records of blocks %0d to %0d, %s", channel, got.size(), first, COMPARED_LAST_BLOCK, outcome);
+      if (got.size() == 0)
+        fail($sformatf("channel %0d gave no record of blocks %0d to %0d", channel, first, COMPARED_LAST_BLOCK));
+      else if (!same_records_between(got, processed, first, COMPARED_LAST_BLOCK))
+        fail($sformatf("channel %0d's records of blocks %0d to %0d are not those of a channel that processed block 2; its prefetch for block 2 fell in pass 11 of block 1, a pass that began before the sample reset and was processed (Alness-TRK specification, Resets)",
+                       channel, first, COMPARED_LAST_BLOCK));
+    end
+  endtask
