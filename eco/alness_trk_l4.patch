diff --git a/design.json b/design.json
index aab83b7..a6bcb5b 100644
--- a/design.json
+++ b/design.json
@@ -1,5 +1,5 @@
 {
-  "top": "alness_trk",
+  "top": "alness_trk_l4",
   "files": [
     "rtl/trk_pkg.sv",
     "rtl/trk_update_pkg.sv",
@@ -29,7 +29,7 @@
     "rtl/trk_sram_sample_ring.sv",
     "rtl/trk_sync.sv",
     "rtl/trk_wipe.sv",
-    "rtl/alness_trk.sv"
+    "rtl/alness_trk_l4.sv"
   ],
   "inc": [],
   "clocks": [
@@ -108,7 +108,7 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/alness_trk_l4.mk",
     "sdc": [
       "constraints/alness_trk_func.sdc"
     ]
diff --git a/rtl/alness_trk.sv b/rtl/alness_trk_l4.sv
similarity index 98%
rename from rtl/alness_trk.sv
rename to rtl/alness_trk_l4.sv
index 7e99c07..ae0c943 100644
--- a/rtl/alness_trk.sv
+++ b/rtl/alness_trk_l4.sv
@@ -1,9 +1,9 @@
-// Alness-TRK top level: GPS L1 C/A tracking engine, one flat level
-module alness_trk
+// Alness-TRK four-lane top level: GPS L1 C/A tracking engine, one flat level
+module alness_trk_l4
   import trk_pkg::*;
 #(
-  parameter int LANES       = 3,
-  parameter int CORE_CHAINS = 39,
+  parameter int LANES       = 4,
+  parameter int CORE_CHAINS = 47,
   parameter int RING_CHAINS = 3,
   parameter logic [3:0] NODE_ID = 4'd3
 ) (
@@ -241,6 +241,7 @@ module alness_trk
   // Back end: dump queue, bit sync, nav bits, wipe, loop engine
   logic  bs_in_valid;
   logic  bs_in_ready;
+  logic  dumps_held;
   dump_t bs_in_data;
   logic  bs_out_valid;
   logic  bs_out_ready;
@@ -251,9 +252,10 @@ module alness_trk
   logic [15:0] bsync_config;
 
   trk_dump_arbiter #(.LANES(LANES)) u_dump_arbiter (
-    .clk(gclk_bsync), .rst_n(core_rst_n), .gate_open(open_bsync),
+    .clk(gclk_bsync), .rst_n(core_rst_n),
     .in_valid(dump_valid), .in_ready(dump_ready), .in_data(dump_data),
-    .out_valid(bs_in_valid), .out_ready(bs_in_ready), .out_data(bs_in_data)
+    .out_valid(bs_in_valid), .out_ready(bs_in_ready), .out_data(bs_in_data),
+    .holding(dumps_held)
   );
 
   trk_bit_sync u_bit_sync (
@@ -399,7 +401,7 @@ module alness_trk
   // a write that clears one of their statistics finds its flops clocked.
   assign req_sched  = sched_req_self | cmd_valid | le_wr_valid | req_regs;
   assign req_reader = sched_req_reader | reader_busy;
-  assign req_bsync  = (|dump_valid) | bs_in_valid | bsync_busy;
+  assign req_bsync  = (|dump_valid) | dumps_held | bs_in_valid | bsync_busy;
   assign req_nav    = nav_wr_valid | nav_rd_valid | nav_busy;
   assign req_wipe   = bs_out_valid | acc_wr_valid | wipe_busy;
   assign req_loop   = upd_valid | loop_busy;
diff --git a/rtl/trk_dump_arbiter.sv b/rtl/trk_dump_arbiter.sv
index ba1aa7b..edec6b7 100644
--- a/rtl/trk_dump_arbiter.sv
+++ b/rtl/trk_dump_arbiter.sv
@@ -1,8 +1,10 @@
 // Round-robin choice of the lanes' epoch dumps for bit sync
-// Each lane holds its dump until it is taken. A grant is made in the cycle before the
-// granted lane is presented and stays until that dump has been taken, and the dump is copied
-// into our own register with the grant, so bit sync and the wipe unit see a flop rather than
-// the lane multiplexer.
+// The far lanes stand millimetres away, so each lane's dump valid is registered here and the
+// choice is made on the registered requests. A grant is made in the cycle before the granted
+// dump is presented and stays until it has been taken, and the dump is copied into our own
+// register with the grant, so the dump crosses once, from the lane's queue to that register.
+// The take goes back to the lane from a flop in the cycle after, and the lane holds its dump
+// until then.
 module trk_dump_arbiter
   import trk_pkg::*;
 #(
@@ -10,7 +12,6 @@ module trk_dump_arbiter
 ) (
   input  logic              clk,
   input  logic              rst_n,
-  input  logic              gate_open,
 
   input  logic [LANES-1:0]  in_valid,
   output logic [LANES-1:0]  in_ready,
@@ -18,18 +19,43 @@ module trk_dump_arbiter
 
   output logic              out_valid,
   input  logic              out_ready,
-  output dump_t             out_data
+  output dump_t             out_data,
+  output logic              holding
 );
 
   localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
 
+  logic [LANES-1:0]  request;
+  logic [LANES-1:0]  take;
+  logic [LANES-1:0]  settling;
+  logic [LANES-1:0]  eligible;
   logic [LANES-1:0]  grant;
   logic [LANE_W-1:0] granted_lane;
   logic              found;
   logic [LANE_W-1:0] next_lane;
 
-  assign out_valid = |(grant & in_valid);
-  assign in_ready  = grant & {LANES{gate_open & out_ready}};
+  assign out_valid = |grant;
+  assign in_ready  = take;
+  assign holding   = |{request, take, settling};
+
+  // Lane requests and takes
+  // After a take, a lane's registered request still shows the dump just taken for two
+  // cycles: while the take is at the lane, and while the lane's next valid passes through
+  // our request flop. The lane is left out of the search for both, so that the old dump is
+  // never granted again and a new one is granted only once it is presented.
+  assign eligible = request & ~take & ~settling;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request  <= '0;
+      take     <= '0;
+      settling <= '0;
+    end else begin
+      request  <= in_valid;
+      take     <= grant & {LANES{out_ready}};
+      settling <= take;
+    end
+  end
 
   // Next requesting lane after the one served last
   always_comb begin
@@ -41,7 +67,7 @@ module trk_dump_arbiter
       if (candidate >= (LANE_W+1)'(LANES)) begin
         candidate = candidate - (LANE_W+1)'(LANES);
       end
-      if (!found && in_valid[candidate[LANE_W-1:0]]) begin
+      if (!found && eligible[candidate[LANE_W-1:0]]) begin
         found     = 1'b1;
         next_lane = candidate[LANE_W-1:0];
       end
@@ -68,4 +94,17 @@ module trk_dump_arbiter
     end
   end
 
+  // Hand-on checks
+  // A dump handed on must be the one its lane still presents, and a take must find the lane
+  // presenting a dump. A dump granted twice, or a lane popped before its dump was handed on,
+  // fails the first, and a take of a lane with nothing left fails the second.
+  for (genvar l = 0; l < LANES; l++) begin : g_check
+    assert property (@(posedge clk) disable iff (!rst_n)
+        !(grant[l] && out_ready) || (in_valid[l] && in_data[l] == out_data))
+      else $error("trk_dump_arbiter: dump handed on for lane %0d is not the one it presents", l);
+
+    assert property (@(posedge clk) disable iff (!rst_n) !take[l] || in_valid[l])
+      else $error("trk_dump_arbiter: take of lane %0d, which presents no dump", l);
+  end
+
 endmodule
diff --git a/rtl/trk_lane.sv b/rtl/trk_lane.sv
index 4638ed6..b10c1fa 100644
--- a/rtl/trk_lane.sv
+++ b/rtl/trk_lane.sv
@@ -200,7 +200,7 @@ module trk_lane
   logic        restore_read;
   logic        history_req;
   logic [8:0]  history_addr;
-  logic        history_blank;
+  logic [1:0]  history_blank;
   logic        history_read;
   logic [8:0]  run_base;
   logic        read1_valid;
@@ -569,7 +569,7 @@ module trk_lane
   // Prompt entries go first, in the cycle after their dump is filled
   assign save_write   = save_active & ~prompt_pending;
   assign restore_read = restore_active & ~save_active & ~prompt_pending;
-  assign history_read = history_req & hp_req & ~history_blank & gate_open
+  assign history_read = history_req & ~(|history_blank) & gate_open
                       & ~prompt_pending & ~save_active & ~restore_active;
   assign run_base     = slot_base(save_active ? save_slot : shadow_setup.slot) + 9'd32;
 
@@ -757,12 +757,12 @@ module trk_lane
       read1_valid   <= 1'b0;
       read2_valid   <= 1'b0;
       history_req   <= 1'b0;
-      history_blank <= 1'b0;
+      history_blank <= '0;
     end else begin
       read1_valid   <= restore_read | history_read;
       read2_valid   <= read1_valid;
       history_req   <= hp_req;
-      history_blank <= history_read;
+      history_blank <= {history_blank[0], history_read};
     end
   end
 
@@ -775,9 +775,10 @@ module trk_lane
   end
 
   // Back-end history port
-  // The address is registered, so the copy seen in the cycle after an acknowledge is stale
-  // and that cycle is skipped. The request at the port must still be high, so that no
-  // acknowledge reaches a requester that has already let go.
+  // The request and address are registered here and the acknowledge at the wipe unit, since
+  // the two ends stand millimetres apart. The address seen in the two cycles after a read is
+  // therefore stale, and both are skipped. One read can follow the request's fall, and the
+  // wipe unit ignores it, because by then it has issued every read that it wants.
   assign hp_ack    = history_read;
   assign hp_rvalid = read2_valid & read2_history;
   assign hp_rdata  = sram_rdata;
diff --git a/rtl/trk_wipe.sv b/rtl/trk_wipe.sv
index 488101d..e175096 100644
--- a/rtl/trk_wipe.sv
+++ b/rtl/trk_wipe.sv
@@ -332,14 +332,21 @@ module trk_wipe
   logic               lane_rvalid;
 
   // The address goes to every lane straight from a register, which is loaded with the next
-  // entry's address in the cycle of each acknowledge.
+  // entry's address in the cycle after each acknowledge.
   assign slot_base        = {slot, 5'd0} + {2'd0, slot, 3'd0};
   assign next_entry_index = entry_index - 5'd1;
-  assign lane_ack     = hp_ack[lane];
   assign lane_rvalid  = hp_rvalid[lane];
   assign entry        = hp_rdata[lane];
   assign entry_ok     = entry_valid & (entry_gen == gen) & (entry_ms == expected_ms);
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_ack <= 1'b0;
+    end else begin
+      lane_ack <= hp_ack[lane];
+    end
+  end
+
   always_comb begin
     hp_req = '0;
     for (int l = 0; l < LANES; l++) begin
diff --git a/tb/alness_trk_tb.sv b/tb/alness_trk_tb.sv
index 893bc92..bdb5a20 100644
--- a/tb/alness_trk_tb.sv
+++ b/tb/alness_trk_tb.sv
@@ -3,10 +3,10 @@ module alness_trk_tb;
   import trk_pkg::*;
   import trk_bench_pkg::*;
 
-  localparam int LANES = 3;
+  localparam int LANES = 4;
   localparam int CHANNELS = 12 * LANES;
   localparam logic [3:0] NODE_ID = 4'd3;
-  localparam int CORE_CHAINS = 39;
+  localparam int CORE_CHAINS = 47;
   localparam int RING_CHAINS = 3;
   localparam real SMP_PERIOD_NS = 61.094;
   localparam real RING_PERIOD_NS = 50.0;
@@ -116,7 +116,7 @@ module alness_trk_tb;
   logic [CORE_CHAINS-1:0] scan_core_in = '0;
   logic [CORE_CHAINS-1:0] scan_core_out;
 
-  alness_trk dut (
+  alness_trk_l4 dut (
     .clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en), .test_mode(test_mode),
     .clk_smp(clk_smp), .rst_smp_n(rst_smp_n), .smp_data(smp_data),
     .scan_smp_in(scan_smp_in), .scan_smp_out(scan_smp_out),
@@ -205,7 +205,7 @@ module alness_trk_tb;
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {"tests/cases/l4/", name};
     u_samples.load({folder, "/samples.memh"});
     if (u_samples.word_count < 1000) fail($sformatf("%s holds only %0d sample words", folder, u_samples.word_count));
 
diff --git a/tb/alness_trk_tb_runs.svh b/tb/alness_trk_tb_runs.svh
index 596c60d..2eec30f 100644
--- a/tb/alness_trk_tb_runs.svh
+++ b/tb/alness_trk_tb_runs.svh
@@ -152,8 +152,63 @@
     $display("FIGURE %s %0d", name, value);
   endtask
 
-  // Sustained load on every channel, then an idle window with samples still arriving
-  localparam int LOAD_BLOCKS = 17;
+  // Sustained load on every channel, then an idle window with samples still arriving. At four
+  // lanes the case puts every channel's epochs at one sample of every fourth block, and the load
+  // takes in three such blocks after the first record.
+  localparam int LOAD_BLOCKS = 19;
+
+  // Every code period of every channel from the second on reaches the back end: in pull-in each
+  // dump gives a record, the first one pairing the dumps of code periods 1 and 2, so a record at
+  // every epoch from k = 2 on shows that no dump was lost. A miss names the channel, its lane and
+  // pass, the block and sample of the epoch, and what DROPS, SEQ and STATUS read.
+  task automatic check_every_epoch(input longint first_block, input longint last_block);
+    logic [31:0] drops;
+    logic [31:0] seq;
+    logic [31:0] status;
+    int expected[longint];
+    int reported[longint];
+    int missed;
+    missed = 0;
+    foreach (assignments[a]) begin
+      start_t start;
+      if (!assignments[a].started || longint'(assignments[a].from_block) != first_block) continue;
+      start = assignments[a].start;
+      for (int k = 2; k < 64; k++) begin
+        longint epoch;
+        longint block;
+        bit found;
+        epoch = longint'(start.block) * SAMPLES_PER_BLOCK + epoch_offset(start, k);
+        block = epoch / SAMPLES_PER_BLOCK;
+        if (block > last_block) break;
+        expected[block] = expected.exists(block) ? expected[block] + 1 : 1;
+        found = 1'b0;
+        foreach (received[r])
+          if (received[r].channel == assignments[a].channel && received[r].gen == assignments[a].gen) begin
+            longint distance;
+            distance = longint'(received[r].block) * SAMPLES_PER_BLOCK + longint'(received[r].sample) - epoch;
+            if (distance <= epoch_slack && distance >= -epoch_slack) found = 1'b1;
+          end
+        if (found) begin
+          reported[block] = reported.exists(block) ? reported[block] + 1 : 1;
+          continue;
+        end
+        if (missed == 0) begin
+          u_ring.read(REG_DROPS, drops);
+          u_ring.read(REG_SEQ, seq);
+          u_ring.read(REG_STATUS, status);
+        end
+        missed++;
+        fail($sformatf("channel %0d (lane %0d, pass %0d) has no record for code period %0d, epoch at block %0d sample %0d; DROPS %0d, SEQ %0d, STATUS %0d, %0d sequence numbers skipped, %0d records of the channel",
+                       assignments[a].channel, assignments[a].channel / 12, assignments[a].channel % 12, k, block,
+                       epoch % SAMPLES_PER_BLOCK, drops[15:0], seq[11:0], status[7:0], seq_gaps,
+                       records_of(int'(assignments[a].channel), assignments[a].gen)));
+      end
+    end
+    foreach (expected[block])
+      $display("epochs in block %0d: %0d channels, %0d reported", block, expected[block],
+               reported.exists(block) ? reported[block] : 0);
+    if (expected.size() == 0) fail("no epoch of any channel falls inside the loaded window");
+  endtask
 
   // With run set and no channel active or pending, a completed block gets no passes. The idle
   // window is one such block, and every channel whose prefetch would fall late enough in it is
@@ -293,6 +348,7 @@
         fail($sformatf("channel %0d last reported at block %0d, the load ran to block %0d", c, last, load_end));
     end
 
+    check_every_epoch(first_block, load_end - 1);
     check_checkpoints(load_end - 1, checked);
     $display("checkpoints checked: %0d", checked);
     if (checked == 0) fail("no checkpoint falls inside the loaded window");
@@ -1009,7 +1065,7 @@
   task automatic check_cn0_table();
     int count;
     foreach (vector_words[i]) vector_words[i] = END_MARK;
-    $readmemh("tests/cases/cn0/expect.memh", vector_words);
+    $readmemh("tests/cases/l4/cn0/expect.memh", vector_words);
     count = 0;
     for (int i = 0; vector_words[i] != END_MARK && i + 5 <= 32768; i += 5) begin
       int estimate;
@@ -1021,7 +1077,7 @@
                        estimate, vector_words[i + 4]));
       count++;
     end
-    if (count < 10) fail($sformatf("tests/cases/cn0 holds %0d C/N0 estimates", count));
+    if (count < 10) fail($sformatf("tests/cases/l4/cn0 holds %0d C/N0 estimates", count));
     $display("C/N0 estimates checked against the model: %0d", count);
   endtask
 
@@ -1078,7 +1134,7 @@
 
     load_case("bit_sync");
     foreach (vector_words[i]) vector_words[i] = END_MARK;
-    $readmemh("tests/cases/bit_sync/nav.memh", vector_words);
+    $readmemh("tests/cases/l4/bit_sync/nav.memh", vector_words);
     bsync_value = 32'h0101;
     bring_up();
     count = 0;
@@ -1112,7 +1168,7 @@
     wait_block(BIT_SYNC_BLOCKS);
     #20000;
 
-    check_model_records("tests/cases/bit_sync/records.memh", BIT_SYNC_BLOCKS);
+    check_model_records("tests/cases/l4/bit_sync/records.memh", BIT_SYNC_BLOCKS);
 
     // the carrier error turned the prompt over before lock, and bit sync took the true edge
     check_true_edge(17, 4, 13);
@@ -1810,7 +1866,7 @@
     // STATUS with clk_smp at twice its rate
     use_fast_signal();
     probe_mode[STAT_STATUS] = PROBE_LOCATE;
-    while (stat_stage[STAT_STATUS] < 3) begin
+    while (stat_stage[STAT_STATUS] < 4) begin
       overrun_trial();
       plan_statistic(STAT_STATUS);
     end
@@ -1821,7 +1877,7 @@
     for (int s = STAT_PASS; s <= STAT_WAIT; s++) probe_mode[s] = PROBE_LOCATE;
     normal_trial(READY_HIGH);
     probe_mode[STAT_DROPS] = PROBE_LOCATE;
-    while (stat_stage[STAT_DROPS] < 3) begin
+    while (stat_stage[STAT_DROPS] < 4) begin
       plan_maxima();
       normal_trial(READY_LATE);
       plan_statistic(STAT_DROPS);
@@ -1838,8 +1894,8 @@
     // one beat leaves between the fourth and fifth records, so the fifth fits and the sixth not
     plan_maxima();
     normal_trial(READY_GAP);
-    for (int s = STAT_PASS; s <= STAT_WAIT; s++)
-      if (stat_stage[s] < 3) fail($sformatf("%s: the search and its clears did not finish", stat_name[s]));
+    for (int s = 0; s < STATS; s++)
+      if (stat_stage[s] < 4) fail($sformatf("%s: the search and its clears did not finish", stat_name[s]));
 
     statistics_in_traffic();
     clear_after_core_reset();
