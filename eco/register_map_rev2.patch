diff --git a/doc/interface.rst b/doc/interface.rst
index 4695069..2f70cca 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -363,7 +363,8 @@ Registers
 
 Addresses are word addresses. A read of an unmapped address returns 0 with a read response.
 A write to an unmapped or read-only address has no effect and gets a normal write response.
-Write-only registers and bits not listed read 0.
+Write-only registers and bits not listed read 0. RC marks a statistic that reads like a
+read-only register and is cleared by a write of any value (see `Register map revisions`_).
 
 .. list-table:: Register map
    :header-rows: 1
@@ -377,8 +378,8 @@ Write-only registers and bits not listed read 0.
    * - 0x0000
      - ``ID``
      - RO
-     - 0xA17C0103
-     - [31:16] 0xA17C, [15:8] 0x01, [7:0] ``LANES``
+     - 0xA17C0203
+     - [31:16] 0xA17C, [15:8] register map revision, 0x02, [7:0] ``LANES``
    * - 0x0001
      - ``CONTROL``
      - RW
@@ -386,7 +387,7 @@ Write-only registers and bits not listed read 0.
      - [0] run, [1] stream enable
    * - 0x0002
      - ``STATUS``
-     - RO
+     - RC
      - 0
      - [7:0] overruns, saturating at 255
    * - 0x0003
@@ -396,7 +397,7 @@ Write-only registers and bits not listed read 0.
      - [31:0] blocks completed since the core left reset
    * - 0x0004
      - ``DROPS``
-     - RO
+     - RC
      - 0
      - [15:0] records dropped, wrapping
    * - 0x0005
@@ -426,17 +427,17 @@ Write-only registers and bits not listed read 0.
      - [15:0] loop gains as shift amounts, see below
    * - 0x000A
      - ``PASS_MAX``
-     - RO
+     - RC
      - 0
      - [15:0] longest pass, cycles of ``clk_core``
    * - 0x000B
      - ``SWAP_MAX``
-     - RO
+     - RC
      - 0
      - [15:0] longest swap, cycles of ``clk_core``
    * - 0x000C
      - ``WAIT_MAX``
-     - RO
+     - RC
      - 0
      - [15:0] longest wait between blocks, cycles of ``clk_core``
    * - 0x000D
@@ -498,7 +499,8 @@ Write-only registers and bits not listed read 0.
      - none
      - [31:0] predicted bits 32k to 32k + 31 of channel c, bit 0 first, k = 0 to 7, reads 0
 
-``ID[7:0]`` follows ``LANES``, so it reads 0x03 at three lanes. The active flags of channels
+``ID[7:0]`` follows ``LANES``, so it reads 0x03 at three lanes. ``ID[15:8]`` gives the
+register map revision. The active flags of channels
 12 x ``LANES`` and above read 0, because such a channel cannot be started.
 
 ``CONTROL.run`` lets the scheduler run passes. It is looked at when a block completes while
@@ -515,6 +517,43 @@ clear and across a reset of the sample domain.
 block that completes before the previous one has been taken. They only happen with clocks
 outside their specification, and the records of such a block carry no meaning.
 
+Register map revisions
+----------------------
+
+Revision 2 lets software measure its statistics over an interval of its own choosing
+without a core reset. It differs from revision 1 in two ways only:
+
+- ``ID[15:8]`` reads 0x02.
+- A write of any value to ``STATUS`` clears the overrun count, to ``DROPS`` the drop count,
+  and to ``PASS_MAX``, ``SWAP_MAX`` or ``WAIT_MAX`` that maximum. Each such write gets the
+  normal write response.
+
+In revision 1 these five registers are read-only, so a write to them has no effect.
+
+.. list-table:: Releases and register map revisions
+   :header-rows: 1
+   :widths: 20 20 60
+
+   * - Release
+     - ``ID``
+     - Register map
+   * - 1.0, 1.1
+     - 0xA17C0103
+     - Revision 1
+   * - 1.2 and later
+     - 0xA17C0203
+     - Revision 2: the statistics clear on a write
+
+A clear takes effect at the end of the ``clk_core`` cycle in which the register file
+performs the write. That is the cycle in which a read sent at the same place in the request
+stream would sample the register, so a read that follows the clear returns 0 unless an
+event has come after it. The write response leaves after the clear has taken effect. After
+a clear, a maximum starts again from the next measurement. Each measurement is taken at the
+first sample pair of a pass, so the first value after a clear of ``PASS_MAX`` is the pass
+that ends at the next first pair, which may have begun before the clear. A swap or a wait
+that straddles a clear is measured whole in the same way. What happens when a clear
+meets an event in the same cycle is given in `Where requests meet`_.
+
 ``BSYNC`` resets to a margin of 4 and a minimum leading count of 8. ``LOOP_GAINS`` holds
 four shift amounts, which the loop engine reads at each update. Their use is defined in
 *Alness-TRK specification*, section "Back-end arithmetic". A new value applies from the next
@@ -718,8 +757,28 @@ Tracking never waits for the stream. A record that finds no room for both beats
 record FIFO is dropped whole and ``DROPS`` goes up by one. Every record gets the next 12-bit
 sequence number, dropped or not, so the receiver sees exactly as many missing numbers
 (modulo 4,096) as records were dropped. The first record after the core leaves reset has
-sequence number 0, and ``SEQ`` shows the number of the next record. The depth of the FIFO is
-not part of the interface.
+sequence number 0, and ``SEQ`` shows the number of the next record.
+
+The FIFO holds eight beats behind the output register. A record is queued only when the FIFO
+holds at most six beats in the cycle in which the record arrives, and a beat that leaves the
+FIFO in that same cycle does not count. A record taken in cycle t of ``clk_core`` appears on
+``meas_data`` in cycle t + 2 when the FIFO is empty and the stream idle.
+
+While ``meas_ready`` stays low, the FIFO only fills once a beat stands in the output
+register. Counted from the first record none of whose beats has left, four records are kept
+and the fifth is dropped. There are two cases, and they differ by one cycle:
+
+- The stream was idle, so beat 0 of the first record moves into the output register and
+  waits. The FIFO holds 1, 3, 5 and 7 beats after the first four records. The sink keeps the
+  fifth if ``meas_ready`` is high in the cycle before it arrives.
+- The sink took beat 0 of a record and then lowered ``meas_ready``, so its beat 1 waits in the
+  output register with the FIFO empty. Four more records fill all eight places. The sink
+  keeps the fifth only if ``meas_ready`` is high two cycles before it arrives, because the
+  first beat that it takes frees a place one cycle too late.
+
+So a sink that lowers ``meas_ready`` loses nothing if it raises it again at least two cycles
+before the fifth record arrives, counting from the first record none of whose beats has left.
+Raised one cycle later, it keeps the fifth record only in the first case.
 
 While ``CONTROL`` stream enable is clear, new records are discarded without a count and
 without a sequence number, so ``DROPS`` and ``SEQ`` stay as they are and the receiver sees no
@@ -868,3 +927,16 @@ Where requests meet
      - Performed in order. The read returns the written value if the write was taken.
    * - A counter read while it changes
      - Returns the old or the new value.
+   * - A clear of ``STATUS`` and an overrun in the same cycle (revision 2)
+     - The clear wins. ``STATUS`` reads 0 afterwards and that overrun is not counted.
+   * - A clear of ``DROPS`` and a dropped record in the same cycle (revision 2)
+     - The clear wins. ``DROPS`` reads 0 afterwards and that drop is not counted, though
+       the record still uses up its sequence number. The receiver then sees one more
+       missing number than ``DROPS`` counts.
+   * - A clear of ``PASS_MAX``, ``SWAP_MAX`` or ``WAIT_MAX`` and a new maximum in the same
+       cycle (revision 2)
+     - The clear wins. The register reads 0 afterwards and the measurement of that cycle is
+       not kept. The next measurement sets it.
+   * - A clear and a read of the same register back to back (revision 2)
+     - Performed in order. A read before the clear returns the old count, one after it
+       returns 0 or what came after the clear.
diff --git a/doc/specification.rst b/doc/specification.rst
index 2cdb4f1..10fdbe0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -110,7 +110,7 @@ R12).
      - 1,200
    * - ``trk_regs``
      - core
-     - registers, command staging, nav-bit loading
+     - registers, command staging, nav-bit loading, statistics clears (revision 2)
      - 1,400
    * - wrappers
      - all
@@ -968,6 +968,17 @@ transfer into a gated unit has its ready qualified by the unit's own enable, and
 without a handshake (sample broadcast, state loads) are sent only while the scheduler holds
 the receiving region's request, raised at least two cycles before the first of them.
 
+From register map revision 2 (release 1.2, see *Alness-TRK interface*, section "Register
+map revisions"), ``g_sched`` and ``g_meas`` also open whenever ``g_regs`` has a request. A
+write to ``STATUS``, ``DROPS``, ``PASS_MAX``, ``SWAP_MAX`` or ``WAIT_MAX`` is a one-cycle clear
+pulse from the register file in the cycle in which it performs the write, one cycle after it
+took the request. The maxima and the drop count sit behind those two gates. A request raised
+in cycle t gives the gated clock's first edge at the end of cycle t + 1, which is the edge
+that takes the pulse, so one cycle of request ahead of the pulse is enough here, and the
+command queue's valid is up in the cycle in which the register file takes the request.
+The overrun count is on the ungated clock. Releases 1.0 and 1.1 (revision 1) have neither
+the pulses nor the shared requests.
+
 Insertion
 ---------
 
diff --git a/rtl/alness_trk.sv b/rtl/alness_trk.sv
index ed32aa4..293089f 100644
--- a/rtl/alness_trk.sv
+++ b/rtl/alness_trk.sv
@@ -168,6 +168,11 @@ module alness_trk
   logic [15:0]            swap_max;
   logic [15:0]            wait_max;
   logic                   run_enable;
+  logic                   clear_overruns;
+  logic                   clear_drops;
+  logic                   clear_pass_max;
+  logic                   clear_swap_max;
+  logic                   clear_wait_max;
   logic                   sched_req_self;
   logic                   sched_req_reader;
 
@@ -192,6 +197,8 @@ module alness_trk
     .cmd_result(cmd_result), .cmd_full(cmd_full),
     .block_number(block_number), .active_mask(active_mask), .gen_table(gen_table),
     .overrun_count(overrun_count), .pass_max(pass_max), .swap_max(swap_max), .wait_max(wait_max),
+    .clear_overruns(clear_overruns), .clear_pass_max(clear_pass_max), .clear_swap_max(clear_swap_max),
+    .clear_wait_max(clear_wait_max),
     .req_self(sched_req_self), .req_reader(sched_req_reader), .req_lane(sched_lane_req)
   );
 
@@ -325,7 +332,7 @@ module alness_trk
     .stream_enable(stream_enable),
     .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
     .meas_valid(meas_valid), .meas_last(meas_last), .meas_data(meas_data), .meas_ready(meas_ready),
-    .drop_count(drop_count), .record_seq(record_seq),
+    .drop_count(drop_count), .clear_drops(clear_drops), .record_seq(record_seq),
     .busy(meas_busy)
   );
 
@@ -380,18 +387,22 @@ module alness_trk
     .block_number(block_number), .active_mask(active_mask), .overrun_count(overrun_count),
     .drop_count(drop_count), .record_seq(record_seq),
     .pass_max(pass_max), .swap_max(swap_max), .wait_max(wait_max),
+    .clear_overruns(clear_overruns), .clear_drops(clear_drops), .clear_pass_max(clear_pass_max),
+    .clear_swap_max(clear_swap_max), .clear_wait_max(clear_wait_max),
     .run_enable(run_enable), .stream_enable(stream_enable), .bsync_config(bsync_config), .loop_gains(loop_gains),
     .busy(regs_busy)
   );
 
-  // Gate requests: a region's clock runs from two cycles after its request is raised
-  assign req_sched  = sched_req_self | cmd_valid | le_wr_valid;
+  // Gate requests: a region's clock runs from two cycles after its request is raised.
+  // The scheduler and the measurement output also open for every register request, so that
+  // a write that clears one of their statistics finds its flops clocked.
+  assign req_sched  = sched_req_self | cmd_valid | le_wr_valid | req_regs;
   assign req_reader = sched_req_reader | reader_busy;
   assign req_bsync  = (|dump_valid) | bs_in_valid | bsync_busy;
   assign req_nav    = nav_wr_valid | nav_rd_valid | nav_busy;
   assign req_wipe   = bs_out_valid | acc_wr_valid | wipe_busy;
   assign req_loop   = upd_valid | loop_busy;
-  assign req_meas   = rec_valid | meas_busy;
+  assign req_meas   = rec_valid | meas_busy | req_regs;
   assign req_regs   = cmdq_r_valid | regs_busy;
   assign req_lane   = sched_lane_req | lane_busy | hp_req;
 
diff --git a/rtl/trk_meas_out.sv b/rtl/trk_meas_out.sv
index eaebc73..d2963cd 100644
--- a/rtl/trk_meas_out.sv
+++ b/rtl/trk_meas_out.sv
@@ -22,6 +22,7 @@ module trk_meas_out
   input  logic         meas_ready,
 
   output logic [15:0]  drop_count,
+  input  logic         clear_drops,
   output logic [11:0]  record_seq,
   output logic         busy
 );
@@ -53,9 +54,15 @@ module trk_meas_out
     if (!rst_n) begin
       record_seq <= '0;
       drop_count <= '0;
-    end else if (accept) begin
-      record_seq <= record_seq + 12'd1;
-      if (!room) begin
+    end else begin
+      if (accept) begin
+        record_seq <= record_seq + 12'd1;
+      end
+
+      // A clear wins over a drop in the same cycle
+      if (clear_drops) begin
+        drop_count <= '0;
+      end else if (accept && !room) begin
         drop_count <= drop_count + 16'd1;
       end
     end
diff --git a/rtl/trk_regs.sv b/rtl/trk_regs.sv
index c34a96b..650448d 100644
--- a/rtl/trk_regs.sv
+++ b/rtl/trk_regs.sv
@@ -53,6 +53,11 @@ module trk_regs
   input  logic [15:0]             pass_max,
   input  logic [15:0]             swap_max,
   input  logic [15:0]             wait_max,
+  output logic                    clear_overruns,
+  output logic                    clear_drops,
+  output logic                    clear_pass_max,
+  output logic                    clear_swap_max,
+  output logic                    clear_wait_max,
 
   output logic                    run_enable,
   output logic                    stream_enable,
@@ -62,7 +67,7 @@ module trk_regs
 );
 
   localparam int          CHANNELS   = CHANNELS_PER_LANE * LANES;
-  localparam logic [31:0] ID_VALUE   = {16'hA17C, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE   = {16'hA17C, 8'h02, 8'(LANES)};
   localparam logic [1:0]  KIND_READ  = 2'd0;
   localparam logic [1:0]  KIND_WRITE = 2'd1;
   localparam logic [1:0]  KIND_NAK   = 2'd2;
@@ -93,6 +98,18 @@ module trk_regs
   assign trigger_taken   = work & ~is_read & trigger_hit & ~cmd_full;
   assign trigger_refused = work & ~is_read & trigger_hit & cmd_full;
 
+  // Statistics clears
+  // Each is a one-cycle pulse in the cycle the write takes effect. The scheduler and the
+  // measurement output see it only because their gates open for every register request.
+  logic write_now;
+
+  assign write_now      = work & ~is_read;
+  assign clear_overruns = write_now & (addr == REG_STATUS);
+  assign clear_drops    = write_now & (addr == REG_DROPS);
+  assign clear_pass_max = write_now & (addr == REG_PASS_MAX);
+  assign clear_swap_max = write_now & (addr == REG_SWAP_MAX);
+  assign clear_wait_max = write_now & (addr == REG_WAIT_MAX);
+
   // Nav-bit write
   // Register k of a channel is half k%2 of macro word channel*4 + k/2.
   assign nav_addr = addr[8:1];
diff --git a/rtl/trk_scheduler.sv b/rtl/trk_scheduler.sv
index 80dfcbd..9f5b563 100644
--- a/rtl/trk_scheduler.sv
+++ b/rtl/trk_scheduler.sv
@@ -73,6 +73,10 @@ module trk_scheduler
   output logic [15:0]                        pass_max,
   output logic [15:0]                        swap_max,
   output logic [15:0]                        wait_max,
+  input  logic                               clear_overruns,
+  input  logic                               clear_pass_max,
+  input  logic                               clear_swap_max,
+  input  logic                               clear_wait_max,
 
   output logic                               req_self,
   output logic                               req_reader,
@@ -210,7 +214,10 @@ module trk_scheduler
       end else if (overrun_now) begin
         overrun_flagged <= 1'b1;
       end
-      if ((overrun_now || (block_complete && ready_waiting)) && overruns != 8'hff) begin
+      // A clear wins over an overrun in the same cycle
+      if (clear_overruns) begin
+        overruns <= '0;
+      end else if ((overrun_now || (block_complete && ready_waiting)) && overruns != 8'hff) begin
         overruns <= overruns + 8'd1;
       end
     end
@@ -492,6 +499,17 @@ module trk_scheduler
 
         default: ps_state <= PS_IDLE;
       endcase
+
+      // A clear wins over a new maximum in the same cycle
+      if (clear_pass_max) begin
+        pass_max <= '0;
+      end
+      if (clear_swap_max) begin
+        swap_max <= '0;
+      end
+      if (clear_wait_max) begin
+        wait_max <= '0;
+      end
     end
   end
 
