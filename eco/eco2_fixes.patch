diff --git a/rtl/alness_trk.sv b/rtl/alness_trk.sv
index 293089f..7e99c07 100644
--- a/rtl/alness_trk.sv
+++ b/rtl/alness_trk.sv
@@ -190,6 +190,7 @@ module alness_trk
     .shadow_ready(shadow_ready),
     .wb_pending(wb_pending), .wb_sel(wb_sel), .wb_data(wb_data), .wb_channel(wb_channel), .wb_gen(wb_gen), .wb_done(wb_done),
     .pass_block(pass_block),
+    .pass_mute(pass_mute),
     .le_wr_valid(le_wr_valid), .le_wr_ready(le_wr_ready), .le_wr_channel(le_wr_channel), .le_wr_gen(le_wr_gen), .le_wr_data(le_wr_data),
     .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_channel(cmd_channel), .cmd_block(cmd_block),
     .cmd_carr_freq(cmd_carr_freq), .cmd_code_freq(cmd_code_freq), .cmd_carr_phase(cmd_carr_phase),
@@ -226,7 +227,7 @@ module alness_trk
       .clk(gclk_lane[l]), .rst_n(core_rst_n),
       .clk_free(clk_core), .gate_open(open_lane[l]),
       .smp_valid(smp_valid), .smp_pair(smp_pair), .smp_first(smp_first), .smp_last(smp_last),
-      .pass_block(pass_block),
+      .pass_block(pass_block), .pass_mute(pass_mute),
       .st_load(st_load_valid & st_load_lane[l]), .st_load_word(st_load_word), .st_load_data(st_load_data),
       .pf_go(pf_go[l]), .pf_slot(pf_slot), .pf_channel(pf_channel), .pf_fresh(pf_fresh),
       .shadow_ready(shadow_ready[l]),
diff --git a/rtl/trk_async_fifo.sv b/rtl/trk_async_fifo.sv
index 663b78e..afb0ebe 100644
--- a/rtl/trk_async_fifo.sv
+++ b/rtl/trk_async_fifo.sv
@@ -36,6 +36,7 @@ module trk_async_fifo #(
   // Write side
   logic [DEPTH-1:0][WIDTH-1:0] store;
   logic [PTR_W-1:0] w_bin;
+  logic [PTR_W-1:0] w_count;
   logic [PTR_W-1:0] w_gray;
   logic [PTR_W-1:0] w_rgray;
   logic             w_req;
@@ -88,16 +89,27 @@ module trk_async_fifo #(
   end
 
   // Write port
-  assign w_ready = !w_req && !w_wait && !w_peer_reset && ((w_gray ^ w_rgray) != FULL_XOR);
+  assign w_count = to_gray(w_bin);
+  assign w_ready = !w_req && !w_wait && !w_peer_reset && ((w_count ^ w_rgray) != FULL_XOR);
   assign w_push  = w_valid && w_ready;
 
   always_ff @(posedge wclk) begin
     if (w_clear) begin
-      w_bin  <= '0;
-      w_gray <= '0;
+      w_bin <= '0;
     end else if (w_push) begin
-      w_bin  <= w_bin + 1'b1;
-      w_gray <= to_gray(w_bin + 1'b1);
+      w_bin <= w_bin + 1'b1;
+    end
+  end
+
+  // Exported write pointer
+  // Loaded from the count one cycle after the word's write edge and held while the request is
+  // set. A reset asserted at a write edge can leave that word half-written, and the request
+  // then stops the load that would publish it.
+  always_ff @(posedge wclk) begin
+    if (w_clear) begin
+      w_gray <= '0;
+    end else if (!w_req) begin
+      w_gray <= w_count;
     end
   end
 
diff --git a/rtl/trk_lane.sv b/rtl/trk_lane.sv
index bc42818..4638ed6 100644
--- a/rtl/trk_lane.sv
+++ b/rtl/trk_lane.sv
@@ -19,6 +19,7 @@ module trk_lane
   input  logic                smp_first,
   input  logic                smp_last,
   input  logic [BLOCK_W-1:0]  pass_block,
+  input  logic                pass_mute,
 
   input  logic                st_load,
   input  logic [1:0]          st_load_word,
@@ -242,12 +243,13 @@ module trk_lane
   // A pass that ends with no channel ready leaves the live set finished but in place, and
   // the next pass that finds a ready shadow swaps it in just ahead of its first pair.
   logic run_pair;
+  logic live_muted;
   logic end_swap;
   logic end_hold;
   logic start_swap;
   logic nco_swap;
 
-  assign run_pair   = nco_valid & live_run & live_active;
+  assign run_pair   = nco_valid & live_run & live_active & ~live_muted;
   assign end_swap   = nco_valid & nco_last & live_run & shadow_is_ready;
   assign end_hold   = nco_valid & nco_last & live_run & ~shadow_is_ready;
   assign start_swap = in_valid & in_first & ~live_run & shadow_is_ready;
@@ -266,13 +268,22 @@ module trk_lane
   end
 
   // Pass block and pair index
-  // pass_block is taken in the cycle after the first pair of a pass reaches the lane.
+  // pass_block and pass_mute are taken in the cycle after the first pair of a pass reaches the
+  // lane. A muted pass leaves the live channel as it was, as if it had been loaded inactive.
   logic [BLOCK_W-1:0] live_block;
   logic [10:0]        pair_count;
   logic [10:0]        pair_index;
 
   assign pair_index = nco_first ? 11'd0 : pair_count;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      live_muted <= 1'b0;
+    end else if (in_valid && in_first) begin
+      live_muted <= pass_mute;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (in_valid && in_first) begin
       live_block <= pass_block;
diff --git a/rtl/trk_scheduler.sv b/rtl/trk_scheduler.sv
index 9f5b563..acb4ce1 100644
--- a/rtl/trk_scheduler.sv
+++ b/rtl/trk_scheduler.sv
@@ -44,6 +44,7 @@ module trk_scheduler
   input  logic [LANES-1:0][GEN_W-1:0]        wb_gen,
   output logic [LANES-1:0]                   wb_done,
   output logic [BLOCK_W-1:0]                 pass_block,
+  output logic                               pass_mute,
 
   input  logic                               le_wr_valid,
   output logic                               le_wr_ready,
@@ -140,8 +141,11 @@ module trk_scheduler
   logic                  taken_copy;
   logic                  block_active;
   logic                  dropping;
+  logic                  drop_waiting;
   logic [RING_PTR_W-1:0] block_start;
   logic                  busy_q;
+  logic                  intake;
+  logic                  restart_pending;
 
   assign smp_blocked    = smp_reset_req | smp_reset_ack;
   assign fill           = wptr - next_start;
@@ -173,7 +177,7 @@ module trk_scheduler
       wptr          <= gray_to_binary(smp_wptr_gray);
       smp_reset_ack <= smp_reset_req;
       smp_blocked_q <= smp_blocked;
-      req_self      <= ready_waiting | busy_q;
+      req_self      <= ready_waiting | busy_q | intake | restart_pending;
 
       if (smp_blocked && !smp_blocked_q) begin
         restart_toggle <= ~restart_toggle;
@@ -282,6 +286,7 @@ module trk_scheduler
   logic [CHANNELS-1:0][GEN_W-1:0] gen_q;
 
   assign take_ready  = ready_waiting && (ps_state == PS_IDLE || ps_state == PS_WAIT);
+  assign restart_pending = (restart_toggle != restart_seen);
   assign run_cond    = run_enable && ((|active_q) || (|pending_q));
   assign pass_cycles = cycle_count - go_time;
   assign swap_cycles = cycle_count + READER_FIRST_PAIR - done_time;
@@ -304,11 +309,13 @@ module trk_scheduler
       continue_next    <= 1'b0;
       block_active     <= 1'b0;
       dropping         <= 1'b0;
+      drop_waiting     <= 1'b0;
       restart_seen     <= 1'b0;
       swapped          <= '0;
       reader_go_valid  <= 1'b0;
       reader_go_word   <= '0;
       reader_go_offset <= '0;
+      pass_mute        <= 1'b0;
       batch_start      <= 1'b0;
       batch_block      <= '0;
       batch_pass       <= '0;
@@ -328,18 +335,24 @@ module trk_scheduler
       batch_start <= 1'b0;
 
       // A sample-domain restart drops the rest of the block: its remaining passes run with
-      // every channel loaded inactive, so no channel advances over it.
+      // every channel loaded inactive, so no channel advances over it. A block that completed
+      // before the restart and still waits for its take is dropped whole when it is taken, since
+      // every one of its passes starts after the restart.
       if (restart_toggle != restart_seen) begin
         restart_seen <= restart_toggle;
         if (block_active) begin
           dropping <= 1'b1;
         end
+        if (ready_waiting) begin
+          drop_waiting <= 1'b1;
+        end
       end
 
       case (ps_state)
         PS_IDLE, PS_WAIT: begin
           if (take_ready) begin
             taken_copy   <= ready_toggle;
+            drop_waiting <= 1'b0;
             block_start  <= ready_start;
             block_offset <= ready_offset;
             block_id     <= block_count - 1'b1;
@@ -349,6 +362,7 @@ module trk_scheduler
               from_idle    <= 1'b0;
               pass_index   <= '0;
               block_active <= 1'b1;
+              dropping     <= drop_waiting || restart_pending;
               measure_wait <= 1'b1;
               cursor_block <= block_count - 1'b1;
               cursor_pass  <= 4'd1;
@@ -358,6 +372,7 @@ module trk_scheduler
               from_idle    <= 1'b1;
               pass_index   <= '0;
               block_active <= 1'b1;
+              dropping     <= drop_waiting || restart_pending;
               measure_wait <= 1'b0;
               cursor_block <= block_count - 1'b1;
               cursor_pass  <= '0;
@@ -400,6 +415,10 @@ module trk_scheduler
           if (reader_go_ready) begin
             reader_go_valid <= 1'b0;
             ps_state        <= PS_RUN;
+
+            // A pass that starts after a sample restart runs with its lanes muted, also where
+            // their shadows were prefetched active before the restart.
+            pass_mute       <= dropping;
             go_time         <= cycle_count;
             have_prev_go    <= 1'b1;
             swapped         <= '0;
@@ -442,7 +461,7 @@ module trk_scheduler
           end else if (next_batch) begin
             next_batch  <= 1'b0;
             batch_start <= 1'b1;
-            batch_mute  <= next_mute;
+            batch_mute  <= next_mute | dropping;
             if (next_block) begin
               batch_block  <= block_id + 1'b1;
               batch_pass   <= '0;
@@ -599,6 +618,7 @@ module trk_scheduler
   logic               le_ok;
 
   logic               cmd_take;
+  logic               le_take;
   logic               held_is_start;
   logic               held_late;
   logic               held_invalid;
@@ -624,6 +644,8 @@ module trk_scheduler
   assign cmd_full      = cmd_held;
   assign le_wr_ready   = !le_held && gate_open;
   assign cmd_take      = cmd_valid && cmd_ready;
+  assign le_take       = le_wr_valid && le_wr_ready;
+  assign intake        = cmd_take || le_take;
   assign held_is_start = (held_op == CMD_START);
   assign held_gen_next = gen_q[job_channel] + 1'b1;
 
@@ -741,7 +763,7 @@ module trk_scheduler
       end
 
       // Loop-engine write intake
-      if (le_wr_valid && le_wr_ready) begin
+      if (le_take) begin
         le_held    <= 1'b1;
         le_channel <= le_wr_channel;
         le_gen     <= le_wr_gen;
@@ -767,7 +789,7 @@ module trk_scheduler
             job_channel <= le_channel;
           end else if (cmd_held && !batch_start
                        && ((held_state == HELD_NEW && (!held_is_start || seek_done))
-                           || (held_state == HELD_WAIT && ps_state == PS_IDLE))) begin
+                           || (held_state == HELD_WAIT && ps_state == PS_IDLE && !sweep_active))) begin
             me_state <= ME_CMD_CURSOR;
           end else if (sweep_active) begin
             job_channel   <= sweep_channel;
@@ -940,8 +962,10 @@ module trk_scheduler
         // Commands
         ME_CMD_CURSOR: begin
           job_channel <= held_channel;
+          // From idle the next prefetch is the fill for the oldest block not yet taken, so a
+          // block that has completed and waits for the take still counts as ahead.
           if (ps_state == PS_IDLE) begin
-            held_ahead       <= held_block - block_count;
+            held_ahead       <= held_block - block_count + BLOCK_W'(ready_waiting);
             held_cursor_pass <= '0;
           end else begin
             held_ahead       <= held_block - cursor_block;
@@ -1142,7 +1166,7 @@ module trk_scheduler
       end
     end
 
-    if (le_wr_valid && le_wr_ready) begin
+    if (le_take) begin
       le_data <= le_wr_data;
     end
   end
@@ -1196,8 +1220,11 @@ module trk_scheduler
         req_lane[l] <= lanes_in_pass || wb_need[l] || (lane_tail[l] != '0);
       end
 
+      // A take, skip or intake counts as work in its own cycle, because busy_q shows the work
+      // that it starts only one cycle later and the request must not drop in between.
       busy_q <= (ps_state != PS_IDLE) || (me_state != ME_IDLE) || cmd_held || le_held
-             || batch_start || batch_active || sweep_active || (|wb_need) || (|lane_tail) || (|req_lane);
+             || batch_start || batch_active || sweep_active || (|wb_need) || (|lane_tail) || (|req_lane)
+             || take_ready || intake;
     end
   end
 
diff --git a/rtl/trk_smp_capture.sv b/rtl/trk_smp_capture.sv
index e2443f6..1b0c07e 100644
--- a/rtl/trk_smp_capture.sv
+++ b/rtl/trk_smp_capture.sv
@@ -30,18 +30,25 @@ module trk_smp_capture (
     ram_addr <= words[8:0];
   end
 
-  // Word count and write strobe
+  // Write strobe
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sample_count <= '0;
       ram_we       <= 1'b0;
-      words        <= '0;
     end else begin
       sample_count <= sample_count + 1'b1;
       ram_we       <= (sample_count == 4'd15);
-      if (ram_we) begin
-        words <= words + 1'b1;
-      end
+    end
+  end
+
+  // Word count
+  // Cleared synchronously, because the exported pointer is loaded from it. An asynchronous
+  // clear would change the pointer's data input in mid-cycle as the reset is asserted.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      words <= '0;
+    end else if (ram_we) begin
+      words <= words + 1'b1;
     end
   end
 
@@ -56,8 +63,10 @@ module trk_smp_capture (
 
   // Exported pointer
   // Loaded one cycle after the macro write edge, so a word is in the array before clk_core
-  // can see it counted. The load in the cycle the request drops must not wait, because the
-  // scheduler takes its new origin from the pointer right after it sees the request fall.
+  // can see it counted. A reset asserted at that write edge can leave the word half-written,
+  // but the request stops the next load, so the pointer never covers it. The load in the
+  // cycle the request drops must not wait, because the scheduler takes its new origin from
+  // the pointer right after it sees the request fall.
   always_ff @(posedge clk) begin
     if (!reset_req || reset_ack) begin
       wptr_gray <= words ^ (words >> 1);
diff --git a/tb/alness_trk_tb.sv b/tb/alness_trk_tb.sv
index 6da9c18..893bc92 100644
--- a/tb/alness_trk_tb.sv
+++ b/tb/alness_trk_tb.sv
@@ -27,14 +27,15 @@ module alness_trk_tb;
   //
   // A run can park all three clocks low and release them together, so that the chip starts
   // again from the same phases as at power-up. It can also run clk_smp at twice its rate, and
-  // lengthen one low phase of clk_ring by whole clk_core periods to move the ring's edges
-  // against the core's.
+  // lengthen one low phase of clk_ring or clk_smp by whole clk_core periods to move that
+  // clock's edges against the core's.
   bit clocks_held = 1'b0;
   bit core_parked = 1'b0;
   bit smp_parked = 1'b0;
   bit ring_parked = 1'b0;
   bit smp_fast = 1'b0;
   int ring_stretch = 0;
+  int smp_stretch = 0;
 
   initial begin
     #1.1;
@@ -60,6 +61,10 @@ module alness_trk_tb;
         #(SMP_PERIOD_NS / 2.0) clk_smp = 1'b1;
         #(SMP_PERIOD_NS / 2.0) clk_smp = 1'b0;
       end
+      while (smp_stretch > 0) begin
+        #8.333;
+        smp_stretch--;
+      end
       if (clocks_held) begin
         smp_parked = 1'b1;
         wait (!clocks_held);
@@ -864,6 +869,7 @@ module alness_trk_tb;
     if ($value$plusargs("period_ns=%f", core_period_ns) && (core_period_ns < 8.3325 || core_period_ns > 8.3335))
       fail($sformatf("clk_core runs at the specification's 8.333 ns, not at the %0.4f ns asked for", core_period_ns));
     watchdog_ns = test_name == "bit_sync" ? 40.0e6 : (test_name == "track" ? 30.0e6 : (test_name == "statistics" ? 20.0e6 : 15.0e6));
+    if (test_name == "reset_smp" || test_name == "reassign") watchdog_ns = 20.0e6;
     trace_records = $test$plusargs("trace_records");
     case (test_name)
       "workload":    run_workload();
diff --git a/tb/alness_trk_tb_runs.svh b/tb/alness_trk_tb_runs.svh
index d75304e..a9d810b 100644
--- a/tb/alness_trk_tb_runs.svh
+++ b/tb/alness_trk_tb_runs.svh
@@ -545,6 +545,12 @@
     #20000;
     check_lanes_agree(dropped, u_samples.last_block - 1);
     common_checks(1'b0);
+
+    // from restarts: a sample reset over the ring's low words, and one across a reassignment
+    sample_reset_in_low_words();
+    reassign_over_sample_reset_rounds();
+    sample_reset_at_take();
+    common_checks(1'b0);
   endtask
 
   // A reset of the ring domain alone
@@ -785,6 +791,12 @@
     check_carrier_near(0, 32'h4000_0000, 30.0);
     check_carrier_near(12, 32'h4000_0000 + REASSIGN_OFFSET, 30.0);
     common_checks(1'b0);
+
+    // from restarts: commands around an engine idle with run clear
+    pending_over_rest();
+    late_behind_waiting_command();
+    reassign_while_idle_rounds();
+    common_checks(1'b0);
   endtask
 
   // Pull-in from Doppler errors, starts naming a block, late and invalid starts
@@ -1835,3 +1847,500 @@
     #20000.0;
     common_checks(1'b0);
   endtask
+
+  // The scenarios below start from a restart of every domain. A reassignment that waits while
+  // the engine is idle is tried in rounds, each of which repeats the one before cycle for cycle
+  // until clk_smp is held back by the round's number of clk_core periods. That moves the
+  // completion of the named block, and nothing before it, against clk_core. While the engine
+  // is idle, the scheduler of release 1.2 decides a waiting command again every four cycles, so
+  // four consecutive shifts put the completion in each of those cycles.
+  localparam int PHASE_ROUNDS = 4;
+
+  // Records received since the scenario's restart, which numbers generations from 0 again
+  int scenario_first = 0;
+
+  task automatic restart_scenario();
+    restart_chip(1'b0);
+    scenario_first = received.size();
+  endtask
+
+  function automatic int records_since_restart(input int channel, input logic [3:0] gen);
+    int count;
+    count = 0;
+    for (int r = scenario_first; r < received.size(); r++)
+      if (int'(received[r].channel) == channel && received[r].gen == gen) count++;
+    return count;
+  endfunction
+
+  // Records of a channel's newest generation, polled until one arrives
+  task automatic expect_new_generation(input int channel, input string round, input real limit_ns);
+    realtime deadline;
+    deadline = $realtime + limit_ns;
+    while (records_since_restart(channel, channel_gen[channel]) == 0 && $realtime < deadline) #2000;
+    if (records_since_restart(channel, channel_gen[channel]) == 0)
+      fail($sformatf("%s: no record of channel %0d generation %0d within %0.0f ns; records of the new generation begin with the first loop update after the reassignment is applied (Alness-TRK interface, Channel commands)",
+                     round, channel, channel_gen[channel], limit_ns));
+  endtask
+
+  task automatic expect_active(input int channel, input bit state, input string rule);
+    logic [47:0] active;
+    read_active(active);
+    if (active[channel] != state) fail($sformatf("ACTIVE bit %0d reads %0d; %s", channel, active[channel], rule));
+  endtask
+
+  // A reassignment that is still waiting when its block completes is applied at the channel's
+  // prefetch in that block's passes, after the block completes and before the next one does
+  task automatic expect_reassigned(input int channel, input longint named, input int count, input string round);
+    logic [15:0] result;
+    logic [31:0] data;
+    realtime completed;
+
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'(count - 1))
+      fail($sformatf("%s: CMD_RESULT %h before block %0d completed; a reassignment of channel %0d naming that block waits in the command register for the channel's prefetch (Alness-TRK interface, Channel commands)",
+                     round, data[15:0], named, channel));
+    wait_block(named);
+    completed = u_samples.block_time[named];
+    wait_commands(count, BLOCK_NS, result);
+    if (result[7:0] != {RES_APPLIED, 6'(channel)})
+      fail($sformatf("%s: CMD_RESULT %h after block %0d completed with run set; a reassignment is applied at the channel's prefetch for the named block and completes there, and a start with d of 1 or more is never late (Alness-TRK interface, Channel commands)",
+                     round, result, named));
+    else if ($realtime > completed + BLOCK_NS)
+      fail($sformatf("%s: the reassignment of channel %0d completed %0.0f ns after block %0d, later than the channel's prefetch in that block's passes (Alness-TRK interface, Channel commands)",
+                     round, channel, $realtime - completed, named));
+    commands_issued = int'(result[15:8]);
+    expect_new_generation(channel, round, 4.0 * BLOCK_NS);
+  endtask
+
+  // A reassignment named for the block after the one being read, when a sample reset drops the
+  // rest of that block: the engine goes idle, and the next block to complete takes the named
+  // number and is processed
+  task automatic reassign_over_sample_reset(input int shift);
+    logic [15:0] result;
+    logic [31:0] data;
+    string round;
+
+    round = $sformatf("reassignment across a sample reset, clk_smp held back %0d clk_core periods", shift);
+    restart_scenario();
+    start_channel(fast_start(8, 1));
+    wait_commands(1, 1.0e5, result);
+
+    // reassigned for block 4 as soon as block 2 has completed
+    wait_block(2);
+    do u_ring.read(REG_BLOCK, data);
+    while (data != 32'd3 && $realtime < u_samples.block_time[2] + 20000.0);
+    start_channel(fast_start(8, 4));
+
+    // the pin pulses in pass 1 of block 3
+    wait_block(3);
+    #30000;
+    @(posedge clk_smp);
+    #11.3;
+    rst_smp_n = 1'b0;
+    #1500.0;
+    rst_smp_n = 1'b1;
+    break_epochs();
+    smp_stretch = shift;
+    expect_reassigned(8, 4, 2, round);
+  endtask
+
+  task automatic reassign_over_sample_reset_rounds();
+    for (int shift = 0; shift < PHASE_ROUNDS; shift++) reassign_over_sample_reset(shift);
+  endtask
+
+  // A sample reset in the passes of block 6, which starts at ring word 510 after a reset of every
+  // domain and wraps to word 0, where the writer starts again as soon as the reset ends. One
+  // channel sits on each pass. The pin falls early in pass 1, after the prefetch for pass 2, and
+  // pass 2 begins about 11 us later, while the writer is in the block's low words.
+  localparam longint LOW_BLOCK = 6;
+  localparam longint LOW_LAST_BLOCK = 9;
+  localparam realtime LOW_FALL_NS = 23000.0;
+
+  function automatic bit same_records(input record_list_t got, input trk_reference_pkg::channel_reference model);
+    int k;
+    k = 0;
+    foreach (model.expected[e]) begin
+      if (model.expected[e].block < LOW_BLOCK || model.expected[e].block > LOW_LAST_BLOCK) continue;
+      if (k >= got.size()) return 1'b0;
+      if (longint'(got[k].block) != model.expected[e].block || int'(got[k].sample) != model.expected[e].sample ||
+          got[k].frac != model.expected[e].frac || got[k].carr != model.expected[e].carr ||
+          got[k].cn0 != model.expected[e].cn0 || got[k].mode != model.expected[e].mode ||
+          got[k].flags != model.expected[e].flags)
+        return 1'b0;
+      k++;
+    end
+    return k == got.size();
+  endfunction
+
+  task automatic gather_block(input longint block, output trk_reference_pkg::block_samples_t samples);
+    for (int n = 0; n < SAMPLES_PER_BLOCK; n++) samples[n] = u_samples.sample_value(u_samples.file_index(block, n));
+  endtask
+
+  task automatic sample_reset_in_low_words();
+    trk_reference_pkg::channel_reference processed[12];
+    trk_reference_pkg::channel_reference skipped[12];
+    trk_reference_pkg::block_samples_t samples;
+    logic [15:0] result;
+    realtime completed;
+    realtime fall;
+    int a;
+    int channel;
+    string outcome;
+
+    restart_scenario();
+    for (int p = 0; p < 12; p++) start_channel(fast_start(12 * (p % LANES) + p, 1));
+    wait_commands(12, 2.0e5, result);
+
+    // Block 6 as its own samples give it, and skipped, from the references as block 5 left them
+    wait_block(LOW_BLOCK - 1);
+    #1.0;
+    for (int p = 0; p < 12; p++) begin
+      a = newest_assignment(12 * (p % LANES) + p);
+      if (references[a] == null) begin
+        fail($sformatf("channel %0d has no reference before the sample reset", 12 * (p % LANES) + p));
+        return;
+      end
+      processed[p] = new references[a];
+      skipped[p] = new references[a];
+    end
+    wait_block(LOW_BLOCK);
+    completed = u_samples.block_time[LOW_BLOCK];
+    gather_block(LOW_BLOCK, samples);
+    foreach (processed[p]) processed[p].run_block(LOW_BLOCK, samples);
+
+    fall = completed + LOW_FALL_NS;
+    wait_until(fall);
+    rst_smp_n = 1'b0;
+    #1000.0;
+    rst_smp_n = 1'b1;
+    break_epochs();
+
+    // Every later block through both
+    for (longint block = LOW_BLOCK + 1; block <= LOW_LAST_BLOCK; block++) begin
+      wait_block(block);
+      gather_block(block, samples);
+      foreach (processed[p]) begin
+        processed[p].run_block(block, samples);
+        skipped[p].run_block(block, samples);
+      end
+    end
+    wait_block(LOW_LAST_BLOCK + 1);
+    #20000;
+
+    // A pass that began after the fall must have skipped the block, one that ended before it
+    // processed the block, and the pass under way may do either
+    for (int p = 0; p < 12; p++) begin
+      record_list_t got;
+      bit like_processed;
+      bit like_skipped;
+      channel = 12 * (p % LANES) + p;
+      for (int r = scenario_first; r < received.size(); r++)
+        if (int'(received[r].channel) == channel && received[r].gen == channel_gen[channel] &&
+            longint'(received[r].block) >= LOW_BLOCK && longint'(received[r].block) <= LOW_LAST_BLOCK)
+          got.push_back(received[r]);
+      like_processed = same_records(got, processed[p]);
+      like_skipped = same_records(got, skipped[p]);
+      outcome = "neither as processed nor as skipped";
+      if (like_processed) outcome = "as processed";
+      else if (like_skipped) outcome = "as skipped";
+      $display("pass %0d of block %0d, channel %0d: %0d records up to block %0d, %s", p, LOW_BLOCK, channel, got.size(),
+               LOW_LAST_BLOCK, outcome);
+      if (got.size() == 0)
+        fail($sformatf("channel %0d gave no record of blocks %0d to %0d around the sample reset", channel, LOW_BLOCK, LOW_LAST_BLOCK));
+      else if (!like_processed && !like_skipped)
+        fail($sformatf("channel %0d's records after a sample reset in block %0d's passes carry sums that neither the block's own samples nor a skipped block give; the ring's ports never touch the same word outside an overrun (Alness-TRK interface, Where requests meet)",
+                       channel, LOW_BLOCK));
+      else if (completed + real'(p) * PASS_MIN_NS > fall && !like_skipped)
+        fail($sformatf("channel %0d, whose pass %0d of block %0d began after the sample reset, processed the block; the remaining passes of the block being read run with every channel loaded inactive (Alness-TRK specification, Resets)",
+                       channel, p, LOW_BLOCK));
+      else if (completed + 2000.0 + real'(p + 1) * 2086.0 * CORE_NS + 100.0 * CORE_NS < fall && !like_processed)
+        fail($sformatf("channel %0d, whose pass %0d of block %0d ended before the sample reset, did not process the block; only the passes that remain after a sample reset run with their channels loaded inactive (Alness-TRK specification, Resets)",
+                       channel, p, LOW_BLOCK));
+    end
+  endtask
+
+  // Run cleared in block 2's passes, a reassignment of channel 8 named two blocks ahead, and run
+  // set again once BLOCK shows the named block, so that the named block is taken from idle
+  task automatic reassign_while_idle(input int shift);
+    logic [15:0] result;
+    logic [31:0] data;
+    longint named;
+    string round;
+
+    round = $sformatf("reassignment while run is clear, clk_smp held back %0d clk_core periods", shift);
+    restart_scenario();
+    start_channel(fast_start(8, 1));
+    wait_commands(1, 1.0e5, result);
+
+    wait_block(2);
+    #20000;
+    u_ring.write(REG_CONTROL, 32'h2);
+    freeze_references(u_samples.last_block, u_samples.last_block + 1);
+    next_start_block(named);
+    start_channel(fast_start(8, named));
+
+    wait_block(named - 1);
+    do u_ring.read(REG_BLOCK, data);
+    while (data != 32'(named) && $realtime < u_samples.block_time[named - 1] + 20000.0);
+    #20000;
+    u_ring.write(REG_CONTROL, 32'h3);
+    smp_stretch = shift;
+    expect_reassigned(8, named, 2, round);
+  endtask
+
+  task automatic reassign_while_idle_rounds();
+    for (int shift = 0; shift < PHASE_ROUNDS; shift++) reassign_while_idle(shift);
+  endtask
+
+  // A pending start whose block completes while run is clear is reported late then, while a
+  // reassignment waits in the command register for a later block
+  task automatic late_behind_waiting_command();
+    logic [15:0] result;
+    logic [31:0] data;
+    longint block;
+
+    restart_scenario();
+    start_channel(fast_start(8, 1));
+    wait_commands(1, 1.0e5, result);
+
+    // in block 2's passes, channel 30 pending for block 5 and channel 8 reassigned for block 8
+    wait_block(2);
+    do u_ring.read(REG_BLOCK, data);
+    while (data != 32'd3 && $realtime < u_samples.block_time[2] + 20000.0);
+    block = longint'(data);
+    start_channel(fast_start(30, block + 2));
+    wait_commands(2, 1.0e5, result);
+    if (result[7:0] != {RES_APPLIED, 6'd30}) fail($sformatf("CMD_RESULT %h after a start of inactive channel 30", result));
+    start_channel(fast_start(8, block + 5));
+    wait_until(u_samples.block_time[2] + 30000.0);
+    u_ring.write(REG_CONTROL, 32'h2);
+    freeze_references(u_samples.last_block, u_samples.last_block + 1);
+
+    // kept while the blocks before its own complete, reported late when its own does
+    wait_block(block + 1);
+    #20000;
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'd2)
+      fail($sformatf("CMD_RESULT %h after block %0d completed with run clear, before the block that channel 30's pending start names; a pending start is dropped only once the named block or a later one has gone by (Alness-TRK interface, Channel commands)",
+                     data[15:0], block + 1));
+    wait_block(block + 2);
+    #20000;
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:0] != {8'd3, RES_LATE, 6'd30})
+      fail($sformatf("CMD_RESULT %h once block %0d completed with run clear, where channel 30's pending start named it and a reassignment of channel 8 waits; such a start completes a second time, as late, when the named block completes while the engine is idle with run clear (Alness-TRK interface, Channel commands)",
+                     data[15:0], block + 2));
+    drop_newest_reference(30);
+
+    // the reassignment still waits, and is applied at its own prefetch once run is set again
+    expect_active(8, 1'b1, "a reassignment leaves its channel running until the channel's prefetch for the named block (Alness-TRK interface, Channel commands)");
+    expect_active(30, 1'b0, "a pending start that is dropped leaves its channel inactive (Alness-TRK interface, Channel commands)");
+    u_ring.write(REG_CONTROL, 32'h3);
+    expect_reassigned(8, block + 5, 4, "reassignment behind a dropped pending start");
+  endtask
+
+  // Pending starts while blocks complete at rest, so that the sweep of pending starts reads
+  // channel 1's word first and then channel 0's. The state memory's wrapper stops the run with
+  // an error if such a read follows a cycle with g_sched closed, because a gate must stay open
+  // while its region has work.
+  task automatic pending_over_rest();
+    logic [15:0] result;
+    logic [31:0] data;
+    logic [47:0] active;
+
+    restart_scenario();
+    u_ring.write(REG_CONTROL, 32'h2);
+    start_channel(fast_start(1, 1));
+    wait_commands(1, 1.0e5, result);
+    if (result[7:0] != {RES_APPLIED, 6'd1}) fail($sformatf("CMD_RESULT %h after a start of inactive channel 1", result));
+
+    // block 0 completes at rest, and channel 1's start, which names block 1, stays pending
+    wait_block(0);
+    #20000;
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'd1)
+      fail($sformatf("CMD_RESULT %h after block 0 completed with run clear, where channel 1's pending start names block 1; a pending start is dropped only once the named block or a later one has gone by (Alness-TRK interface, Channel commands)",
+                     data[15:0]));
+    start_channel(fast_start(0, 2));
+    wait_commands(2, 1.0e5, result);
+    if (result[7:0] != {RES_APPLIED, 6'd0}) fail($sformatf("CMD_RESULT %h after a start of inactive channel 0", result));
+
+    // block 1 completes at rest: channel 1's start is dropped, channel 0's stays
+    wait_block(1);
+    #20000;
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:0] != {8'd3, RES_LATE, 6'd1})
+      fail($sformatf("CMD_RESULT %h after block 1 completed with run clear, where channel 1's pending start named block 1 and channel 0's names block 2; only the first completes a second time, as late (Alness-TRK interface, Channel commands)",
+                     data[15:0]));
+    drop_newest_reference(1);
+    commands_issued = 3;
+    u_ring.write(REG_CONTROL, 32'h3);
+
+    // block 2 is taken from idle because of the start, which applies in the fill before pass 0
+    wait_block(2);
+    #20000;
+    read_active(active);
+    if (!active[0] || active[1])
+      fail($sformatf("ACTIVE reads %h in block 2, which channel 0's pending start named and channel 1's had let go by; a channel becomes active at its prefetch for exactly the named block (Alness-TRK interface, Channel commands)",
+                     active));
+    u_ring.read(REG_CMD_RESULT, data);
+    if (data[15:8] != 8'd3) fail($sformatf("CMD_RESULT %h after channel 0's pending start applied", data[15:0]));
+    wait_records(0, 1, 4.0 * BLOCK_NS);
+  endtask
+
+  // A sample reset that reaches the scheduler between a block's completion and its take from
+  // idle. Run is cleared in block 1's passes and a sample reset in the writing of block 2 finds
+  // the engine idle, so the new block 2 starts at ring word 0 and completes at rest. Each step
+  // of the sweep lets rst_smp_n fall one clk_core period later after the last sample of the
+  // block that completes next. That block is either lost in writing or dropped, and both leave
+  // the engine idle for the next step, whose block lies in words 0 to 255 again.
+  //
+  // The restart meets a waiting block only in a window of a few clk_core cycles, and where the
+  // window lies against the last sample moves by up to a cycle with the phase of clk_smp
+  // against clk_core, which differs from block to block. The first steps therefore lose their
+  // block and the last ones fall after the take, but still well before pass 0 begins.
+  localparam longint SWEEP_BLOCK = 2;
+  localparam realtime SWEEP_IDLE_NS = 225000.0;
+  localparam int SWEEP_FIRST_EDGE = 42;
+  localparam int SWEEP_STEPS = 10;
+
+  function automatic record_list_t records_between(input int channel, input longint first, input longint last);
+    record_list_t list;
+    for (int r = scenario_first; r < received.size(); r++)
+      if (int'(received[r].channel) == channel && received[r].gen == channel_gen[channel] &&
+          longint'(received[r].block) >= first && longint'(received[r].block) <= last)
+        list.push_back(received[r]);
+    return list;
+  endfunction
+
+  function automatic bit same_records_between(input record_list_t got, input trk_reference_pkg::channel_reference model,
+                                              input longint first, input longint last);
+    int k;
+    k = 0;
+    foreach (model.expected[e]) begin
+      if (model.expected[e].block < first || model.expected[e].block > last) continue;
+      if (k >= got.size()) return 1'b0;
+      if (longint'(got[k].block) != model.expected[e].block || int'(got[k].sample) != model.expected[e].sample ||
+          got[k].frac != model.expected[e].frac || got[k].carr != model.expected[e].carr ||
+          got[k].cn0 != model.expected[e].cn0 || got[k].mode != model.expected[e].mode ||
+          got[k].flags != model.expected[e].flags)
+        return 1'b0;
+      k++;
+    end
+    return k == got.size();
+  endfunction
+
+  task automatic sample_reset_at_take();
+    trk_reference_pkg::channel_reference followed[12];
+    trk_reference_pkg::channel_reference processed;
+    trk_reference_pkg::block_samples_t samples;
+    trk_reference_pkg::block_samples_t after;
+    longint swept[$];
+    realtime fall[longint];
+    longint block;
+    logic [31:0] data;
+    logic [15:0] result;
+    record_list_t got;
+    int a;
+    int channel;
+    bit following;
+    string outcome;
+
+    restart_scenario();
+    for (int p = 0; p < 12; p++) start_channel(fast_start(12 * (p % LANES) + p, 1));
+    wait_commands(12, 2.0e5, result);
+
+    // block 1 in full with run cleared in its passes, then block 2 lost in writing
+    wait_block(1);
+    #1.0;
+    for (int p = 0; p < 12; p++) begin
+      a = newest_assignment(12 * (p % LANES) + p);
+      if (references[a] == null) begin
+        fail($sformatf("channel %0d has no reference before the sweep", 12 * (p % LANES) + p));
+        return;
+      end
+      followed[p] = new references[a];
+    end
+    u_ring.write(REG_CONTROL, 32'h2);
+    wait_until(u_samples.block_time[1] + SWEEP_IDLE_NS);
+    rst_smp_n = 1'b0;
+    #1000.0;
+    rst_smp_n = 1'b1;
+    break_epochs();
+    u_ring.write(REG_CONTROL, 32'h3);
+
+    // Sweep
+    block = SWEEP_BLOCK;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      wait_block(block);
+      #1.0;
+      repeat (SWEEP_FIRST_EDGE + step) @(posedge clk_core);
+      #2.0;
+      fall[block] = $realtime - u_samples.block_time[block];
+      rst_smp_n = 1'b0;
+      #1000.0;
+      rst_smp_n = 1'b1;
+      break_epochs();
+      #1000.0;
+      u_ring.read(REG_BLOCK, data);
+      outcome = "was lost";
+      if (data == 32'(block + 1)) outcome = "completed";
+      $display("sweep step %0d: rst_smp_n fell %0.3f ns after the last sample of block %0d, which %s", step, fall[block],
+               block, outcome);
+      if (data == 32'(block + 1)) begin
+        swept.push_back(block);
+        block++;
+      end else if (data == 32'(block)) begin
+        // The samples after the reset take the number of the lost block, which the pins had
+        // already completed
+        u_samples.epoch_first_block[u_samples.epoch_first_block.size() - 1] = block;
+        u_samples.last_block = block - 1;
+      end else begin
+        fail($sformatf("BLOCK reads %0d after a sample reset that fell %0.3f ns after the last sample of block %0d; it counts blocks as they complete, also across a sample reset (Alness-TRK interface, Registers)",
+                       data, fall[block], block));
+        return;
+      end
+    end
+    if (swept.size() == 0) fail($sformatf("no block completed in %0d steps of the sweep", SWEEP_STEPS));
+
+    // The block after the sweep is processed
+    wait_block(block + 1);
+    #20000;
+    gather_block(block, after);
+
+    // A channel found to have processed a swept block is followed as it ran, so that a later
+    // fault is still found
+    for (int p = 0; p < 12; p++) begin
+      channel = 12 * (p % LANES) + p;
+      following = 1'b1;
+      foreach (swept[s]) begin
+        got = records_between(channel, swept[s], swept[s]);
+        if (got.size() == 0) continue;
+        gather_block(swept[s], samples);
+        processed = new followed[p];
+        processed.run_block(swept[s], samples);
+        if (same_records_between(got, processed, swept[s], swept[s])) begin
+          fail($sformatf("channel %0d processed block %0d on pass %0d, though rst_smp_n fell %0.3f ns after the block's last sample and before its passes began; every pass that starts after a sample reset runs with its channels loaded inactive (Alness-TRK specification, Resets)",
+                         channel, swept[s], p, fall[swept[s]]));
+          followed[p] = processed;
+        end else begin
+          fail($sformatf("channel %0d's records of block %0d, over which a sample reset fell, carry sums that neither the block's own samples nor a skipped block give; the ring's ports never touch the same word outside an overrun (Alness-TRK interface, Where requests meet)",
+                         channel, swept[s]));
+          following = 1'b0;
+          break;
+        end
+      end
+      if (!following) continue;
+
+      followed[p].run_block(block, after);
+      got = records_between(channel, SWEEP_BLOCK, block);
+      outcome = "as the reference gives them";
+      if (!same_records_between(got, followed[p], SWEEP_BLOCK, block)) outcome = "unlike the reference";
+      $display("pass %0d, channel %0d: %0d records of blocks %0d to %0d, %s", p, channel, got.size(), SWEEP_BLOCK, block,
+               outcome);
+      if (got.size() == 0)
+        fail($sformatf("channel %0d gave no record of blocks %0d to %0d, the sweep and the block after it", channel, SWEEP_BLOCK, block));
+      else if (!same_records_between(got, followed[p], SWEEP_BLOCK, block))
+        fail($sformatf("channel %0d's records of block %0d, the first after the sweep, are not those of a channel that skipped every block over which a sample reset fell; every pass that starts after a sample reset runs with its channels loaded inactive (Alness-TRK specification, Resets)",
+                       channel, block));
+    end
+  endtask
