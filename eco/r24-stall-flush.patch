diff --git a/model/datapath.py b/model/datapath.py
index 803babc..c564826 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -515,26 +515,28 @@ class Datapath:
             new["lms_valid_s5"] = self.lms_valid_s4
 
         # stage 6: stream NCOs and the differential-mode phase
-        step_valid = bool(advance and sample_valid)
+        # A read while the pipeline holds steps by the frequency alone, and the
+        # error waiting in stage 5 is added once it moves on.
+        step_valid = bool(sample_valid)
         error_valid = bool(advance and self.error_valid_s5)
         if step_valid or error_valid:
+            applied = 1 if advance else 0
             phases = []
             for stream in range(4):
                 if stream < 2:
                     step, prop = self.step_a, self.prop_a_s5
                 else:
                     step, prop = self.step_b, self.prop_b_s5
-                phase = self.phase[stream] + prop
+                phase = self.phase[stream] + prop * applied
                 if step_valid:
                     phase += step
                 phases.append(phase & NCO_MASK)
             new["phase"] = phases
-            dm_phase = self.dm_phase + self.prop_dm_s5
+            dm_phase = self.dm_phase + self.prop_dm_s5 * applied
             if step_valid:
                 dm_phase += self.step_dm
             new["dm_phase"] = dm_phase & NCO_MASK
-        if advance:
-            new["valid_s6"] = int(bool(sample_valid))
+        new["valid_s6"] = int(bool(sample_valid))
 
         # LMS stage 6: update of the tap with a rounded shift
         if advance and self.lms_valid_s5:
diff --git a/model/front.py b/model/front.py
index c8d0e37..5d47b5d 100644
--- a/model/front.py
+++ b/model/front.py
@@ -162,11 +162,14 @@ class LaneFifo:
         rd_start = self.wr_ready_sync and self.wr_gray_sync == 0 and not self.overrun_sync
         discarding = self.discard & int(self.rd_gray != self.discard_to)
         if flush:
-            rd_pop = 0
+            rd_take = 0
         elif self.discard:
-            rd_pop = self.not_empty & discarding
+            rd_take = self.not_empty & discarding
         else:
-            rd_pop = rd_en & self.not_empty
+            rd_take = rd_en & self.not_empty
+
+        # a flush cycle drops the oldest word as well
+        rd_pop = rd_take | (self.not_empty & flush)
 
         # words written before a flush are read out and dropped
         if self.rd_stop:
@@ -184,7 +187,7 @@ class LaneFifo:
         else:
             rd_stop = 1 - self.wr_ready_sync
             rd_bin = (self.rd_bin + rd_pop) & 31
-        rd_word = self.mem[self.rd_bin & (FIFO_DEPTH - 1)] if rd_pop else self.rd_word
+        rd_word = self.mem[self.rd_bin & (FIFO_DEPTH - 1)] if rd_take else self.rd_word
         overrun = (1 - self.rd_stop) & (self.overrun_sync ^ self.overrun_seen)
 
         self.overrun_seen = self.overrun_sync
@@ -195,7 +198,7 @@ class LaneFifo:
         self.wr_ready_meta = self.wr_ready
         self.wr_gray_sync = self.wr_gray_meta
         self.wr_gray_meta = self.wr_gray
-        self.rd_word_valid = rd_pop & (1 - self.discard)
+        self.rd_word_valid = rd_take & (1 - self.discard)
         self.discard = discard
         self.discard_to = discard_to
         self.rd_word = rd_word
@@ -252,7 +255,7 @@ class Deskew:
         restart_event = align_event | int(any(fifo_overrun)) | (realign & 1) | lane_dropped
         clear = restart_event | (1 - all_active)
         has_word = all(count != 0 for count in self.count)
-        ram_rd_en = self.locked & int(has_word) & advance & advance_next
+        ram_rd_en = self.locked & int(has_word) & advance_next
         last_marker = (1 - self.locked) & int(all(marker_seen_next))
 
         return {
diff --git a/rtl/cpr_datapath.sv b/rtl/cpr_datapath.sv
index 3e46058..4faf3d9 100644
--- a/rtl/cpr_datapath.sv
+++ b/rtl/cpr_datapath.sv
@@ -82,8 +82,8 @@ module cpr_datapath #(
   logic nco_enable;
 
   assign lms_go = detect_apply & lms_enable & cancel_enable;
-  assign step_with_ready = advance & sample_with_ready;
-  assign step_without_ready = advance & sample_without_ready;
+  assign step_with_ready = sample_with_ready;
+  assign step_without_ready = sample_without_ready;
 
   // stage clocks, each gated by advance and the valid bit of its input
   logic clk_advance;
@@ -153,9 +153,18 @@ module cpr_datapath #(
     end
   end
 
-  always_ff @(posedge clk_advance or negedge rst_n) begin
+  // Load the first valid bit in every cycle. A read issued while the
+  // pipeline holds fills this stage, which is always empty then.
+  always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_s6_q <= 1'b0;
+    end else begin
+      valid_s6_q <= sample_valid;
+    end
+  end
+
+  always_ff @(posedge clk_advance or negedge rst_n) begin
+    if (!rst_n) begin
       valid_s7_q <= 1'b0;
       valid_s8_q <= 1'b0;
       valid_s0_q <= 1'b0;
@@ -170,7 +179,6 @@ module cpr_datapath #(
       lms_valid_s4_q <= 1'b0;
       lms_valid_s5_q <= 1'b0;
     end else begin
-      valid_s6_q <= sample_valid;
       valid_s7_q <= valid_s6_q;
       valid_s8_q <= valid_s7_q;
       valid_s0_q <= valid_s8_q;
@@ -328,6 +336,27 @@ module cpr_datapath #(
   // stream NCOs and the differential-mode phase, cycle 6
   logic [3:0][27:0] phase_s6_q;
   logic [27:0]      dm_phase_s6_q;
+  logic [27:0]      prop_a_applied;
+  logic [27:0]      prop_b_applied;
+  logic [27:0]      prop_dm_applied;
+
+  logic             advance_copy_q;
+
+  // Copy advance beside the NCOs
+  // advance_q sits at the decoder port, too far from the NCOs for the gates of the
+  // proportional steps below. The copy needs no reset, because the clock runs during
+  // reset and advance_next is high then, with the decoder port empty.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    advance_copy_q <= advance_next;
+  end
+
+  // Add an error's proportional step only in a cycle that advances. A read
+  // while the pipeline holds steps the NCOs by the frequency alone, and the
+  // error waiting in cycle 5 is added once, when it moves on.
+  assign prop_a_applied = advance_copy_q ? prop_a_s5_q : '0;
+  assign prop_b_applied = advance_copy_q ? prop_b_s5_q : '0;
+  assign prop_dm_applied = advance_copy_q ? prop_dm_s5_q : '0;
 
   for (genvar stream = 0; stream < 4; stream++) begin : g_nco
     logic [24:0] freq_step;
@@ -336,10 +365,10 @@ module cpr_datapath #(
 
     if (stream < 2) begin : g_path_a
       assign freq_step = step_a_q;
-      assign prop_step = prop_a_s5_q;
+      assign prop_step = prop_a_applied;
     end else begin : g_path_b
       assign freq_step = step_b_q;
-      assign prop_step = prop_b_s5_q;
+      assign prop_step = prop_b_applied;
     end
 
     stream_nco u_nco (
@@ -366,7 +395,7 @@ module cpr_datapath #(
     .step_with_ready    (step_with_ready),
     .step_without_ready (step_without_ready),
     .freq_step          (step_dm_q),
-    .prop_step          (prop_dm_s5_q),
+    .prop_step          (prop_dm_applied),
     .phase_next         (dm_phase_next),
     .phase_s6_q         (dm_phase_s6_q)
   );
diff --git a/rtl/deskew_ctrl.sv b/rtl/deskew_ctrl.sv
index 8ee4e08..b9d2fda 100644
--- a/rtl/deskew_ctrl.sv
+++ b/rtl/deskew_ctrl.sv
@@ -15,7 +15,6 @@ module deskew_ctrl (
   output logic             ram_rd_en,
   output logic [3:0][8:0]  ram_rd_addr,
   input  logic [3:0][24:0] ram_rd_word,
-  input  logic             advance,
   input  logic             dec_ready,
   input  logic             room_next,
   input  logic             realign,
@@ -71,12 +70,13 @@ module deskew_ctrl (
   assign restart_event = align_event | (fifo_overrun != 4'd0) | realign | lane_dropped;
   assign clear = restart_event | ~all_active;
 
-  // Read all four lines together, and only when the stage behind the
-  // macros advances in this cycle and the next. advance_next is dec_ready or
-  // room in the skid buffer, so the read is formed for both levels of
-  // dec_ready from registered state, and dec_ready selects last.
-  assign read_with_ready = read_ready_q & advance;
-  assign read_without_ready = read_with_ready & room_next;
+  // Read all four lines together whenever the pipeline advances in the next
+  // cycle. A cycle in which the pipeline holds follows a cycle without a read,
+  // so its first stage is empty and a read there fills it, and a stall costs
+  // one read slot. advance_next is dec_ready or room in the decoder port, so
+  // the read is formed for both levels of dec_ready and dec_ready selects last.
+  assign read_with_ready = read_ready_q;
+  assign read_without_ready = read_ready_q & room_next;
 
   late_mux u_read_select (
     .select    (dec_ready),
diff --git a/rtl/gannat_cpr.sv b/rtl/gannat_cpr.sv
index 8115c8e..9faa06b 100644
--- a/rtl/gannat_cpr.sv
+++ b/rtl/gannat_cpr.sv
@@ -325,7 +325,6 @@ module gannat_cpr #(
     .ram_rd_en            (ram_rd_en),
     .ram_rd_addr          (ram_rd_addr),
     .ram_rd_word          (ram_rd_word),
-    .advance              (advance),
     .dec_ready            (dec_ready),
     .room_next            (room_next),
     .realign              (realign),
diff --git a/rtl/lane_fifo.sv b/rtl/lane_fifo.sv
index 5cf2f41..ac4b6a7 100644
--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -49,6 +49,7 @@ module lane_fifo (
   logic             wr_ready_sync;
   logic             overrun_toggle_sync;
   logic             rd_pop;
+  logic             rd_take;
   logic             rd_start;
   logic             discard_q;
   logic [4:0]       discard_to_q;
@@ -208,9 +209,14 @@ module lane_fifo (
 
   // Read one word a cycle into the core register
   assign not_empty = ~rd_stop_q & (rd_gray_q != wr_gray_sync);
-  assign rd_pop = not_empty & ~flush & (discard_q ? discarding : rd_en);
+  assign rd_take = not_empty & ~flush & (discard_q ? discarding : rd_en);
   assign rd_bin_next = rd_bin_q + 5'd1;
 
+  // Drop the oldest word in a flush cycle too. Restarts can come in nearly
+  // every cycle while several lanes overrun, and a FIFO that stopped for each
+  // of them would read less than its lane writes and stay full.
+  assign rd_pop = rd_take | (not_empty & flush);
+
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_bin_q <= '0;
@@ -229,8 +235,8 @@ module lane_fifo (
       rd_word_q <= '0;
       rd_word_valid_q <= 1'b0;
     end else begin
-      rd_word_valid_q <= rd_pop & ~discard_q;
-      if (rd_pop) begin
+      rd_word_valid_q <= rd_take & ~discard_q;
+      if (rd_take) begin
         rd_word_q <= mem_q[rd_bin_q[3:0]];
       end
     end
diff --git a/tb/gannat_cpr_tb.sv b/tb/gannat_cpr_tb.sv
index 951b712..368a81e 100644
--- a/tb/gannat_cpr_tb.sv
+++ b/tb/gannat_cpr_tb.sv
@@ -31,8 +31,9 @@ module gannat_cpr_tb;
   localparam int FLAG_HOLDS = 5;
   localparam int FLAG_PATTERN = 6;
 
-  // port_checks.hex: flags, then the throughput window, its symbol count and tolerance
-  localparam int PORT_WORDS = 8;
+  // port_checks.hex: flags, window count, then the start, end, symbol count and tolerance of each throughput window
+  localparam int PORT_WINDOWS = 4;
+  localparam int PORT_WORDS = 2 + 4 * PORT_WINDOWS;
   localparam int PORT_THROUGHPUT = 0;
   localparam int PORT_SAME_STREAMS = 1;
   localparam int MAX_STREAM_REPORTS = 4;
@@ -207,8 +208,9 @@ module gannat_cpr_tb;
   longint residual_error [4];
   longint residual_signal [4];
   int residual_words = 0;
-  int throughput_words = 0;
-  bit throughput_reported = 1'b0;
+  int window_count = 0;
+  int throughput_words [PORT_WINDOWS] = '{default: 0};
+  bit throughput_reported [PORT_WINDOWS] = '{default: 1'b0};
   int stream_words = 0;
   int stream_mismatches = 0;
   int first_stream_mismatch = 0;
@@ -274,7 +276,7 @@ module gannat_cpr_tb;
       $display("BENCH FAIL no +test=NAME given");
       $finish;
     end
-    folder = {"build/vectors/", test_name};
+    folder = {"build/eco/src/build/vectors/", test_name};
     $display("bench: test %s, vectors from %s", test_name, folder);
 
     // read params and stimulus
@@ -362,10 +364,19 @@ module gannat_cpr_tb;
       port_params[index] = '1;
     $readmemh({folder, "/port_checks.hex"}, port_params);
     for (int index = 0; index < PORT_WORDS; index++)
-      if (port_params[index] === '1)
+      if (port_params[index] === '1) begin
         fail($sformatf("port_checks.hex holds fewer than %0d words", PORT_WORDS));
-    if (port_params[0][PORT_THROUGHPUT] && (int'(port_params[1]) >= int'(port_params[2]) || int'(port_params[2]) >= run_cycles))
-      fail($sformatf("throughput window %0d to %0d is not inside the run", int'(port_params[1]), int'(port_params[2])));
+        break;
+      end
+    window_count = int'(port_params[1]);
+    if (window_count > PORT_WINDOWS || port_params[0][PORT_THROUGHPUT] != (window_count > 0)) begin
+      fail($sformatf("port_checks.hex gives %0d throughput windows with flags %h", window_count, port_params[0]));
+      window_count = 0;
+    end
+    for (int window = 0; window < window_count; window++)
+      if (int'(port_params[2 + 4 * window]) >= int'(port_params[3 + 4 * window]) || int'(port_params[3 + 4 * window]) >= run_cycles)
+        fail($sformatf("throughput window %0d, cycles %0d to %0d, is not inside the run", window, int'(port_params[2 + 4 * window]),
+                       int'(port_params[3 + 4 * window])));
 
     // expected results from the reference model
     if (flags[FLAG_COMPARE_DEC]) begin
@@ -865,8 +876,9 @@ module gannat_cpr_tb;
     if (flags[FLAG_DRAIN] && cycle > int'(params[19]) + 20 && cycle <= int'(params[19]) + 1020)
       drain_words++;
 
-    if (port_params[0][PORT_THROUGHPUT] && cycle >= int'(port_params[1]) && cycle <= int'(port_params[2]))
-      throughput_words++;
+    for (int window = 0; window < window_count; window++)
+      if (cycle >= int'(port_params[2 + 4 * window]) && cycle <= int'(port_params[3 + 4 * window]))
+        throughput_words[window]++;
 
     // With one point sent on all four streams, a word that joins different
     // symbols shows as decisions that differ between its streams.
@@ -964,23 +976,25 @@ module gannat_cpr_tb;
   // The window holds whole stall periods, so the words taken must match the
   // symbols that every lane sent in it, within the backlog that the window's
   // ends may leave.
-  task automatic report_throughput();
+  task automatic report_throughput(input int window);
     int first;
     int last;
     int sent;
     int tolerance;
-    first = int'(port_params[1]);
-    last = int'(port_params[2]);
-    sent = int'(port_params[3]);
-    tolerance = int'(port_params[4]);
-    throughput_reported = 1'b1;
-    $display("bench: throughput window cycles %0d to %0d: %0d words taken, %0d symbols sent by every lane", first, last,
-             throughput_words, sent);
-    $display("bench: throughput %0d words per kcycle taken against %0d sent", 1000 * throughput_words / (last - first + 1),
+    int taken;
+    first = int'(port_params[2 + 4 * window]);
+    last = int'(port_params[3 + 4 * window]);
+    sent = int'(port_params[4 + 4 * window]);
+    tolerance = int'(port_params[5 + 4 * window]);
+    taken = throughput_words[window];
+    throughput_reported[window] = 1'b1;
+    $display("bench: throughput window %0d, cycles %0d to %0d: %0d words taken, %0d symbols sent by every lane", window, first,
+             last, taken, sent);
+    $display("bench: throughput %0d words per kcycle taken against %0d sent", 1000 * taken / (last - first + 1),
              1000 * sent / (last - first + 1));
-    if (throughput_words < sent - tolerance || throughput_words > sent + tolerance)
-      fail($sformatf("throughput window cycles %0d to %0d: %0d words taken, but the lanes sent %0d symbols (tolerance %0d)",
-                     first, last, throughput_words, sent, tolerance));
+    if (taken < sent - tolerance || taken > sent + tolerance)
+      fail($sformatf("throughput window %0d, cycles %0d to %0d: %0d words taken, but the lanes sent %0d symbols (tolerance %0d)",
+                     window, first, last, taken, sent, tolerance));
   endtask
 
   task automatic report_residual();
@@ -1034,10 +1048,11 @@ module gannat_cpr_tb;
     end else begin
       $display("BENCH FAIL run stopped at %0.1f ns after %0d errors", $realtime, errors);
     end
-    if (port_params[0][PORT_THROUGHPUT] && !throughput_reported) begin
-      $display("BENCH FAIL the throughput window did not end within the run");
-      errors++;
-    end
+    for (int window = 0; window < window_count; window++)
+      if (!throughput_reported[window]) begin
+        $display("BENCH FAIL throughput window %0d did not end within the run", window);
+        errors++;
+      end
     if (port_params[0][PORT_SAME_STREAMS]) begin
       $display("bench: %0d decoder words checked for one symbol on all four streams", stream_words);
       if (stream_words == 0) begin
@@ -1104,8 +1119,9 @@ module gannat_cpr_tb;
       end
       if (flags[FLAG_LOOP] && cycle == int'(params[21]))
         report_loop();
-      if (port_params[0][PORT_THROUGHPUT] && cycle == int'(port_params[2]))
-        report_throughput();
+      for (int window = 0; window < window_count; window++)
+        if (cycle == int'(port_params[3 + 4 * window]))
+          report_throughput(window);
       if (flags[FLAG_RESIDUAL] && cycle == int'(params[23]))
         report_residual();
       if (flags[FLAG_HOLDS] && cycle == int'(params[26])) begin
diff --git a/tests/README.rst b/tests/README.rst
index bb63a81..df1d250 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -73,9 +73,10 @@ lane sends symbol S of frame F, plus D cycles.
      - ``frame``, ``symbol``, ``length``: noise-free symbols whose decisions
        must leave the block in order, which fails when a loop has locked a
        quarter or half turn off
-   * - ``[throughput]``
+   * - ``[throughput]``, ``[[throughput]]``
      - ``at``, ``until``, ``tolerance`` (words, default 3): window in which
-       the decoder must take as many words as every lane sends symbols
+       the decoder must take as many words as every lane sends symbols. A
+       case may give up to four windows.
 
 Timing of the stimulus
 ----------------------
@@ -99,6 +100,8 @@ that the model shares with the RTL passes the comparison.
 The ``[throughput]`` window counts the words taken at the edges from ``at`` to
 ``until``. The generator counts the symbols that every lane sends in the same
 cycles, and the run fails when the two differ by more than the tolerance.
+A case with several windows writes them as an array of tables
+(``[[throughput]]``), and each window is counted and checked on its own.
 While the backlog of the Stall bound in the interface document stays within
 its limit, the block must take every symbol that arrives. Place the window so
 that it holds whole periods of a repeated stall, starts after the backlog has
@@ -113,17 +116,41 @@ decisions. A word that joins symbols of different numbers shows as differing
 decisions in all but one word in 256 at 256-QAM. The run log lists the first
 such words and the count. A run in which no word reaches the port fails too.
 
-Case ``stall_train`` holds one-cycle stalls in every ten cycles at 500
+Case ``stall_bound`` holds one-cycle stalls in every ten cycles at 500
 symbols of skew. By the stall bound the backlog never passes 0.89 words, so
 the decoder must take 8.89 words in every ten cycles and ``STATUS`` must show
 no overrun.
 
+The same case later brings the skew back to 500 symbols and holds
+``dec_ready`` low in cycles 0, 2, 4 and 6 of every 36, forty times. Each
+period raises the backlog by 4r and lowers it by 32(1 - r), about 3.55 words
+each way, so it stays far within the bound of 20 words. The decoder must
+therefore take a word in every cycle with ``dec_ready`` high, 32 in every 36
+cycles. A second throughput window covers 38 whole periods, and ``STATUS``
+must show the block locked with no overrun after the last stall. Forty
+periods are enough to overrun the leading lane of a port that takes one word
+fewer in each period.
+
 Case ``overrun_restart`` sends one point on all four streams and stalls the
 decoder past the bound just after the leading lane's marker has entered its
 FIFO. The overrun loses the words behind that marker. The block must then
 relock on the markers of the next frame at the same skew, and no decoder word
 may join symbols of different numbers.
 
+A stall of 900 cycles at the same skew must then set the ``overrun`` bit of
+lane 0 alone, because only the leading lane can fill its line and FIFO. A
+realignment and three slips bring the lanes within five symbols of each
+other, where the bound is 579 cycles. Three stalls of 700, 1,030 and 820
+cycles then overrun the leading lane about 590 cycles after they start, and
+the other lanes close behind it. The restart drops what the lane FIFOs hold
+and the search takes the first markers that follow, so ``STATUS`` is read
+200 cycles after the last lane sends that marker and must show the block
+locked with an overrun bit set. The three stalls put the marker about 900
+cycles after ``dec_ready`` rises, 160 cycles before it and 50 cycles after
+it, and every marker comes at least 280 cycles after the overrun, when the
+FIFOs have long been emptied. A read before each stall checks that the block
+is locked with no overrun, so that each stall starts from a flowing link.
+
 Configuration checks
 --------------------
 
diff --git a/tests/cases/overrun_restart.toml b/tests/cases/overrun_restart.toml
index 1c26724..a1ef59e 100644
--- a/tests/cases/overrun_restart.toml
+++ b/tests/cases/overrun_restart.toml
@@ -1,7 +1,7 @@
-# Decoder stall past the bound just after the leading lane's marker, one point on all four streams
+# Decoder stalls past the bound at 300 symbols of skew and at a few, one point on all four streams
 
 seed = 13
-cycles = 4100
+cycles = 13900
 
 [clocks]
 lane_ps = [10000, 9998, 10000, 9998]
@@ -59,3 +59,112 @@ expect = [{mask = 0x0001, value = 0x0001}, {word = 1, mask = 0x03FF, low = 297,
 frame = 2
 symbol = 520
 length = 48
+
+# A long stall at 300 symbols of skew overruns the leading lane alone, and the search
+# locks again on the next markers.
+[[packet]]
+at = {frame = 3, symbol = 0}
+write = 0x008
+data = [0x1F10]
+
+[[stall]]
+at = {frame = 3, symbol = 100}
+cycles = 900
+
+[[packet]]
+at = {frame = 4, symbol = 0, delay = 200}
+read = 0x008
+count = 2
+expect = [{mask = 0x0F01, value = 0x0101}, {word = 1, mask = 0x03FF, low = 297, high = 303}]
+
+# Bring the lanes within five symbols of each other. The realignment empties the lines
+# before the lock-step read comes to the first word after a slip, so that no word joins
+# symbols of different numbers, and the search locks on the markers of frame 5.
+[[packet]]
+at = {frame = 4, symbol = 600}
+control = {realign = true}
+
+[[slip]]
+lane = 1
+frame = 4
+symbol = 650
+shift = -297
+
+[[slip]]
+lane = 2
+frame = 4
+symbol = 650
+shift = -149
+
+[[slip]]
+lane = 3
+frame = 4
+symbol = 650
+shift = -295
+
+# At five symbols of skew the bound is 579 cycles, so every stall below overruns the
+# leading lane about 590 cycles after it starts, and the others close behind it. The
+# search must then lock on the first markers that follow, whether they come before
+# dec_ready rises or after.
+
+# marker about 900 cycles after dec_ready rises
+[[packet]]
+at = {frame = 5, symbol = 560}
+write = 0x008
+data = [0x1F10]
+
+[[packet]]
+at = {frame = 5, symbol = 580}
+read = 0x008
+count = 2
+expect = [{mask = 0x0F01, value = 0x0001}, {word = 1, mask = 0x03FF, low = 2, high = 8}]
+
+[[stall]]
+at = {frame = 5, symbol = 600}
+cycles = 700
+
+[[packet]]
+at = {frame = 7, symbol = 0, delay = 200}
+read = 0x008
+expect = [{mask = 0x0001, value = 0x0001}, {mask = 0x0F00, low = 0x0100, high = 0x0F00}]
+
+# marker about 280 cycles after the overrun and 160 before dec_ready rises
+[[packet]]
+at = {frame = 7, symbol = 210}
+write = 0x008
+data = [0x1F10]
+
+[[packet]]
+at = {frame = 7, symbol = 230}
+read = 0x008
+expect = [{mask = 0x0F01, value = 0x0001}]
+
+[[stall]]
+at = {frame = 7, symbol = 250}
+cycles = 1030
+
+[[packet]]
+at = {frame = 8, symbol = 0, delay = 200}
+read = 0x008
+expect = [{mask = 0x0001, value = 0x0001}, {mask = 0x0F00, low = 0x0100, high = 0x0F00}]
+
+# marker about 280 cycles after the overrun and 50 after dec_ready rises
+[[packet]]
+at = {frame = 10, symbol = 210}
+write = 0x008
+data = [0x1F10]
+
+[[packet]]
+at = {frame = 10, symbol = 230}
+read = 0x008
+expect = [{mask = 0x0F01, value = 0x0001}]
+
+[[stall]]
+at = {frame = 10, symbol = 250}
+cycles = 820
+
+[[packet]]
+at = {frame = 11, symbol = 0, delay = 200}
+read = 0x008
+count = 2
+expect = [{mask = 0x0001, value = 0x0001}, {mask = 0x0F00, low = 0x0100, high = 0x0F00}, {word = 1, mask = 0x03FF, low = 2, high = 8}]
diff --git a/tests/cases/stall_bound.toml b/tests/cases/stall_bound.toml
index d961a31..309e670 100644
--- a/tests/cases/stall_bound.toml
+++ b/tests/cases/stall_bound.toml
@@ -1,8 +1,8 @@
-# Decoder stalls at and past the stall bound at 500 symbols of skew, a train of one-cycle
-# stalls, then 510 symbols of skew
+# Decoder stalls at and past the stall bound at 500 symbols of skew, trains of short
+# stalls, then 510 symbols of skew and back
 
 seed = 5
-cycles = 7400
+cycles = 10500
 
 [clocks]
 lane_ps = [9998, 10000, 10000, 9998]
@@ -82,7 +82,7 @@ cycles = 1
 period = 10
 count = 60
 
-[throughput]
+[[throughput]]
 at = {frame = 3, symbol = 20, delay = 50}
 until = {frame = 3, symbol = 20, delay = 599}
 
@@ -127,3 +127,59 @@ data = [0x1F10]
 at = {frame = 5, symbol = 100}
 read = 0x008
 expect = [{mask = 0x0013, value = 0x0010}]
+
+# lane 1 drops ten symbols, which brings the skew back to 500
+[[slip]]
+lane = 1
+frame = 5
+symbol = 200
+shift = -10
+
+[[packet]]
+at = {frame = 6, symbol = 300}
+write = 0x008
+data = [0x1F10]
+
+[[packet]]
+at = {frame = 6, symbol = 400}
+read = 0x008
+count = 2
+expect = [{mask = 0x0F11, value = 0x0001}, {word = 1, mask = 0x03FF, low = 494, high = 506}]
+
+# dec_ready low in cycles 0, 2, 4 and 6 of every 36, 40 times. Each period raises the
+# backlog by 4r and lowers it by 32(1 - r), about 3.55 words each way, so it stays far
+# within the bound of 20 words, and the decoder must take a word in every cycle with
+# dec_ready high, 32 in every 36 cycles.
+[[stall]]
+at = {frame = 6, symbol = 600}
+cycles = 1
+period = 36
+count = 40
+
+[[stall]]
+at = {frame = 6, symbol = 600, delay = 2}
+cycles = 1
+period = 36
+count = 40
+
+[[stall]]
+at = {frame = 6, symbol = 600, delay = 4}
+cycles = 1
+period = 36
+count = 40
+
+[[stall]]
+at = {frame = 6, symbol = 600, delay = 6}
+cycles = 1
+period = 36
+count = 40
+
+# 38 whole periods from the second
+[[throughput]]
+at = {frame = 6, symbol = 600, delay = 36}
+until = {frame = 6, symbol = 600, delay = 1403}
+
+[[packet]]
+at = {frame = 6, symbol = 600, delay = 1460}
+read = 0x008
+expect = [{mask = 0x0F13, value = 0x0003}]
diff --git a/tests/stimulus.py b/tests/stimulus.py
index b80274e..dafcba3 100644
--- a/tests/stimulus.py
+++ b/tests/stimulus.py
@@ -54,8 +54,8 @@ Case keys:
   [pattern] frame, symbol, length
                                 noise-free symbols whose decisions must appear
                                 in order at the decoder port
-  [throughput] at, until, tolerance
-                                window in which the decoder must take as many
+  [throughput] or [[throughput]] at, until, tolerance
+                                windows in which the decoder must take as many
                                 words as every lane sends symbols
 
 A time "at" is a clk_core cycle, or an inline table {frame, symbol, delay}:
@@ -89,10 +89,11 @@ FLAG_RESIDUAL = 1 << 4
 FLAG_HOLDS = 1 << 5
 FLAG_PATTERN = 1 << 6
 
-# flags in port_checks.hex
+# port_checks.hex: flags, window count, then four words for each throughput window
 PORT_THROUGHPUT = 1 << 0
 PORT_SAME_STREAMS = 1 << 1
-PORT_WORDS = 8
+PORT_WINDOWS = 4
+PORT_WORDS = 2 + 4 * PORT_WINDOWS
 
 # word number of a check that the read gets no response
 LOST_WORD = 0x7FFFFFFF
@@ -673,8 +674,12 @@ class Stimulus:
 
     def port_checks(self):
         words = [0] * PORT_WORDS
-        window = self.case.get("throughput")
-        if window:
+        windows = self.case.get("throughput", [])
+        if isinstance(windows, dict):
+            windows = [windows]
+        if len(windows) > PORT_WINDOWS:
+            raise SystemExit(f"{self.name}: {len(windows)} throughput windows, at most {PORT_WINDOWS}")
+        for number, window in enumerate(windows):
             start = self.resolve(window["at"])
             end = self.resolve(window["until"])
             if not 0 < start < end < self.cycles:
@@ -683,8 +688,9 @@ class Stimulus:
             # count the aligned symbols that arrive in the window
             sent = self.symbol_at_cycle(end) - self.symbol_at_cycle(start)
             words[0] |= PORT_THROUGHPUT
-            words[1:5] = [start, end, sent, window.get("tolerance", 3)]
-            self.notes.append(f"throughput window {start}..{end}, {sent} symbols sent by every lane")
+            words[2 + 4 * number:6 + 4 * number] = [start, end, sent, window.get("tolerance", 3)]
+            self.notes.append(f"throughput window {number}: cycles {start}..{end}, {sent} symbols sent by every lane")
+        words[1] = len(windows)
         if self.same_streams:
             words[0] |= PORT_SAME_STREAMS
         return words
