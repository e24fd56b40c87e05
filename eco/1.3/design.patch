diff --git a/rtl/top/top_dsi_output.sv b/rtl/top/top_dsi_output.sv
index b18bf76..8e9a8c2 100644
--- a/rtl/top/top_dsi_output.sv
+++ b/rtl/top/top_dsi_output.sv
@@ -68,7 +68,9 @@ module top_dsi_output (
     end
   end
 
-  // complete a cut packet with zero words
+  // Complete a cut packet with zero words. Words that sit in the stage while
+  // the core reset is asserted are marked as flush words too, so that a
+  // packet queued before the reset is not counted for the next frame.
   top_skid_buffer #(
     .WIDTH (65)
   ) u_stage (
@@ -78,6 +80,7 @@ module top_dsi_output (
     .in_ready  (stage_ready),
     .in_data   (push_data),
     .in_last   (push_last),
+    .mark      (!core_rst_n),
     .out_valid (dsi_tvalid),
     .out_ready (dsi_tready),
     .out_data  ({output_flush, dsi_tdata}),
diff --git a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
index 34059aa..cbaedd0 100644
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -463,7 +463,8 @@ module top_registers
     end
   end
 
-  // read back
+  // Read back. BUSY stays set while a frame's outcome is on its way to
+  // DONE or ABORTED, so that no STATUS read shows neither.
   assign read_word = read_address;
   assign read_mapped = address_mapped(read_word);
 
@@ -480,7 +481,7 @@ module top_registers
         ADDR_ID: read_value = ID_VALUE;
         ADDR_CTRL: read_value = {22'd0, irq_error_enable, irq_done_enable, 8'd0};
         ADDR_STATUS: read_value = {26'd0, status_aborted, status_config_error, status_start_refused,
-                                   status_axi_error, status_done, busy};
+                                   status_axi_error, status_done, busy || done_event || abort_event};
         ADDR_BASE_LO: read_value = base_lo;
         ADDR_BASE_HI: read_value = {24'd0, base_hi};
         ADDR_STRIDE: read_value = {12'd0, stride};
diff --git a/rtl/top/top_skid_buffer.sv b/rtl/top/top_skid_buffer.sv
index a807342..6d073a9 100644
--- a/rtl/top/top_skid_buffer.sv
+++ b/rtl/top/top_skid_buffer.sv
@@ -10,6 +10,7 @@ module top_skid_buffer #(
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
   input  logic             in_last,
+  input  logic             mark,
 
   output logic             out_valid,
   input  logic             out_ready,
@@ -43,7 +44,7 @@ module top_skid_buffer #(
     end
   end
 
-  // move the entries
+  // Move the entries. Mark sets the top data bit of both.
   assign head_load = (push && ((count == 2'd0) || ((count == 2'd1) && pop))) || (pop && (count == 2'd2));
   assign tail_load = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));
 
@@ -54,6 +55,10 @@ module top_skid_buffer #(
     if (tail_load) begin
       tail_data <= in_data;
     end
+    if (mark) begin
+      out_data[WIDTH-1] <= 1'b1;
+      tail_data[WIDTH-1] <= 1'b1;
+    end
   end
 
   // reset the last flags, since out_last is a control output of the block
diff --git a/tb/dsc_tb.sv b/tb/dsc_tb.sv
index ca3ff04..20d1163 100644
--- a/tb/dsc_tb.sv
+++ b/tb/dsc_tb.sv
@@ -230,6 +230,12 @@ module dsc_tb;
   // request the first burst of a slice it has just been given.
   localparam int SLICE_COUNT_LEAD = 64;
 
+  // STATUS poll across frame ends, kept here for the forked poll
+  longint poll_outcome_cycle = -1;
+  int poll_reads = 0;
+  int poll_bad_reads = 0;
+  bit poll_shifted = 1'b0;
+
   // BIST monitor
   bit bist_expect_known = 1'b0;
   logic [19:0] bist_expect = '0;
@@ -1720,6 +1726,66 @@ module dsc_tb;
       sram_fault_pkg::clear_faults();
     endtask
 
+    // With mbist_start held high and no run going, a test_rst_n pulse counts as a new rising edge of the
+    // start. The held start runs once with a fault in SRAM 5, then the pulse must run BIST again with a
+    // fault in SRAM 16 alone.
+    task automatic bist_reset_start();
+      longint released;
+      longint duration = bist_duration;
+      int rises;
+      note("test_rst_n with mbist_start held high after its run");
+
+      // run once on the held start
+      sram_fault_pkg::clear_faults();
+      sram_fault_pkg::set_fault(5, 200, 33, 1'b1, 1);
+      bist_expect = 20'h00020;
+      bist_expect_known = 1'b1;
+      rises = bist_done_rises;
+      @(negedge scan_clk);
+      mbist_start_drive = 1'b1;
+      -> pins_changed;
+      wait_scan_cycles(int'(duration) + 40);
+      if (bist_done_rises != rises + 1 || mbist_done !== 1'b1 || mbist_fail !== 20'h00020) begin
+        fail($sformatf("held start: %0d runs ended, mbist_done %b, mbist_fail %h, expected one run with %h",
+                       bist_done_rises - rises, mbist_done, mbist_fail, 20'h00020));
+      end
+
+      // pulse the test reset with the start still high
+      sram_fault_pkg::clear_faults();
+      sram_fault_pkg::set_fault(16, 90, 70, 1'b0, 2);
+      bist_expect = 20'h10000;
+      rises = bist_done_rises;
+      pulse_test();
+      released = scan_cycle;
+      if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) begin
+        fail($sformatf("test_rst_n with mbist_start held: mbist_done %b and mbist_fail %h after the release",
+                       mbist_done, mbist_fail));
+      end
+      while (bist_done_rises == rises && scan_cycle < released + duration + 40) begin
+        wait_scan_cycles(1);
+      end
+      if (bist_done_rises == rises) begin
+        fail($sformatf("test_rst_n with mbist_start held: no BIST run ended in %0d test-clock cycles",
+                       duration + 40));
+      end else if (bist_done_scan_cycle - released > duration + 8) begin
+        fail($sformatf("test_rst_n with mbist_start held: mbist_done rose %0d test-clock cycles after the release, a run takes %0d",
+                       bist_done_scan_cycle - released, duration));
+      end else begin
+        note($sformatf("run after the release done in %0d test-clock cycles, mbist_fail %h",
+                       bist_done_scan_cycle - released, bist_fail_at_done));
+      end
+
+      // drop the start, the result holds
+      mbist_start_drive = 1'b0;
+      -> pins_changed;
+      wait_scan_cycles(40);
+      if (mbist_done !== 1'b1 || mbist_fail !== 20'h10000) begin
+        fail($sformatf("test_rst_n with mbist_start held: mbist_done %b and mbist_fail %h after the start fell, expected %h",
+                       mbist_done, mbist_fail, 20'h10000));
+      end
+      sram_fault_pkg::clear_faults();
+    endtask
+
     // Memory BIST: passing, failing SRAMs by number, last-read fault, starts in func mode.
     task automatic test_bist();
       logic [19:0] several;
@@ -1786,8 +1852,9 @@ module dsc_tb;
       bist_run(20'h80000);
       sram_fault_pkg::clear_faults();
 
-      // a start held high runs BIST once
+      // a start held high runs BIST once, and again after a test reset
       bist_held_start();
+      bist_reset_start();
 
       // test reset during a run, then a start right after a test reset
       note("test_rst_n during a BIST run");
@@ -2273,6 +2340,249 @@ module dsc_tb;
       run_case("smoke");
     endtask
 
+    // Program and arm a short frame, one slice or the two of smoke
+    task automatic poll_frame(int round);
+      int boxes [$];
+      string name;
+      case (round % 4)
+        0: begin name = "reset_b"; boxes = '{0, 0, 0, 0}; end
+        1: begin name = "bpp10"; boxes = '{1, 1, 0, 0}; end
+        2: begin name = "te_a"; boxes = '{0, 0, 1, 1}; end
+        default: begin name = "smoke"; boxes = '{0, 0, 0, 1}; end
+      endcase
+      program_slices(name, boxes);
+      arm_slices(name, boxes);
+    endtask
+
+    // Read STATUS back to back until BUSY is clear and the outcome shows. Every read must hold BUSY
+    // or the outcome, one of the two and nothing else. With a shift, the reads pause once the frame's last
+    // packet has begun, until 12 cycles plus the shift after its header, which moves them against the
+    // frame's end.
+    task automatic poll_status(string what, logic [31:0] outcome, int timeout, int shift = -1);
+      logic [31:0] status;
+      longint limit = cycle + timeout;
+      string rule = "STATUS at a frame end";
+      string outcome_name = "DONE";
+      int want = 16 * int'(frame_cfg[CFG_TOUCHED]);
+      if (outcome == ABORTED) begin
+        rule = "STATUS at a core reset";
+        outcome_name = "ABORTED";
+      end
+      poll_outcome_cycle = -1;
+      poll_reads = 0;
+      poll_shifted = (shift < 0);
+      while (poll_outcome_cycle < 0 && cycle < limit) begin
+        if (!poll_shifted && panel.packets == want - 1 && panel.packet_words > 0) begin
+          while (cycle < panel.packet_cycle[0] + 12 + shift) @(negedge clk);
+          poll_shifted = 1'b1;
+        end
+        reg_read(STATUS, status);
+        poll_reads++;
+        if ((status & (BUSY | outcome)) == 0) begin
+          poll_bad_reads++;
+          fail_rule(rule, $sformatf("%s: STATUS read %h, BUSY clear without %s", what, status, outcome_name));
+        end else if ((status & (BUSY | outcome)) == (BUSY | outcome)) begin
+          poll_bad_reads++;
+          fail_rule(rule, $sformatf("%s: STATUS read %h, BUSY and %s both set", what, status, outcome_name));
+        end else if ((status & ~(BUSY | outcome)) != 0) begin
+          poll_bad_reads++;
+          fail_rule(rule, $sformatf("%s: STATUS read %h holds more than BUSY or %s", what, status, outcome_name));
+        end
+        if ((status & BUSY) == 0 && (status & outcome) != 0) begin
+          poll_outcome_cycle = cycle;
+        end
+      end
+      if (poll_outcome_cycle < 0) begin
+        fail($sformatf("%s: STATUS showed no outcome in %0d cycles", what, timeout));
+      end else if (!poll_shifted) begin
+        fail($sformatf("%s: the last packet was not seen, so the reads were not moved", what));
+      end
+    endtask
+
+    // STATUS read back to back across frame ends and core resets. Each round moves the reads one cycle
+    // further against the end or the reset. The reads take five reg_clk cycles each, so the even and the
+    // odd rounds of one frame meet every phase.
+    task automatic test_status_poll();
+      localparam int ROUNDS = 10;
+      bit delays [int];
+      int reads = 0;
+      power_on();
+      memory.latency = 100;
+      poll_bad_reads = 0;
+
+      // frame ends, reset_b and bpp10 in turn
+      for (int round = 0; round < ROUNDS; round++) begin
+        longint last = 0;
+        poll_frame(round % 2);
+        start_frame();
+        poll_status($sformatf("frame %s, round %0d", frame_name, round), DONE, 40000, round);
+        reads += poll_reads;
+        for (int i = 0; i < int'(frame_cfg[CFG_TOUCHED]); i++) begin
+          if (panel.last_word[i] > last) begin
+            last = panel.last_word[i];
+          end
+        end
+        delays[int'(poll_outcome_cycle - last)] = 1'b1;
+        note($sformatf("frame %s: %0d reads, DONE first read %0d cycles after the last packet", frame_name,
+                       poll_reads, poll_outcome_cycle - last));
+        finish_frame();
+      end
+      note($sformatf("%0d frame ends, %0d reads, DONE first read at %0d different delays after the last packet",
+                     ROUNDS, reads, delays.size()));
+      if (delays.size() < 5) begin
+        fail($sformatf("frame ends met the reads at %0d delays only, expected one for each of 5 reg_clk cycles",
+                       delays.size()));
+      end
+
+      // core resets
+      delays.delete();
+      reads = 0;
+      for (int round = 0; round < ROUNDS; round++) begin
+        poll_frame(round);
+        start_frame();
+        fork
+          poll_status($sformatf("rst_n on frame %s, round %0d", frame_name, round), ABORTED, 40000);
+          begin
+            wait_cycles(300 + 700 * (round % 4) + round);
+            pulse_rst();
+          end
+        join
+        reads += poll_reads;
+        delays[int'(poll_outcome_cycle - panel.abort_cycle)] = 1'b1;
+        note($sformatf("rst_n: %0d reads, ABORTED first read %0d cycles after the reset asserted", poll_reads,
+                       poll_outcome_cycle - panel.abort_cycle));
+        wait_cycles(600);
+        reg_write(STATUS, STICKY);
+        reg_expect(STATUS, 32'h0);
+      end
+      note($sformatf("%0d core resets, %0d reads, ABORTED first read at %0d different delays after the reset",
+                     ROUNDS, reads, delays.size()));
+      if (delays.size() < 5) begin
+        fail($sformatf("core resets met the reads at %0d delays only, expected one for each of 5 reg_clk cycles",
+                       delays.size()));
+      end
+      if (poll_bad_reads > 0) begin
+        note($sformatf("%0d reads showed neither BUSY alone nor the outcome alone", poll_bad_reads));
+      end
+    endtask
+
+    // A core reset of minimum length while the stream stands still on the last words of a packet. The cut
+    // packet must still leave whole, and the one-slice frame started after the reset must count its own
+    // 16 packets only.
+    task automatic test_reset_stalled();
+      int boxes [$] = '{0, 0, 0, 0};
+      int left [4] = '{1, 2, 3, 12};
+      power_on();
+      memory.latency = 100;
+      foreach (left[round]) begin
+        stalled_reset(boxes, left[round], 2 + 3 * round);
+      end
+      note("frame with the stream free");
+      run_slices("reset_b", boxes);
+    endtask
+
+    task automatic stalled_reset(int boxes [$], int left, int packets_before);
+      logic [31:0] status;
+      longint limit;
+      int cuts;
+      int packet_words;
+      string what = $sformatf("rst_n with %0d words of a packet held", left);
+      note(what);
+
+      // stall on the chosen word of a packet
+      program_slices("reset_b", boxes);
+      arm_slices("reset_b", boxes);
+      panel.hold_at(packets_before, left);
+      start_frame();
+      limit = cycle + 30000;
+      while (!panel.holding && cycle < limit) @(negedge clk);
+      if (!panel.holding) begin
+        fail($sformatf("%s: the stream never offered that word", what));
+        panel.release_hold();
+        return;
+      end
+      wait_cycles(40);
+      if (dsi_tvalid !== 1'b1 || dsi_tlast !== (left == 1)) begin
+        fail($sformatf("%s: dsi_tvalid %b and dsi_tlast %b while stalled", what, dsi_tvalid, dsi_tlast));
+      end
+      note($sformatf("stream held after %0d packets with %0d words of the next to go", panel.packets, left));
+
+      // core reset at its minimum length, stream still held
+      cuts = panel.cut_packets;
+      pulse_rst(16);
+      wait_status(BUSY | ABORTED, ABORTED, 400, status, $sformatf("%s: frame not aborted", what));
+      reg_write(STATUS, STICKY);
+
+      // one-slice frame, then let the stream go
+      arm_slices("reset_b", boxes);
+      start_frame(IRQ_DONE_EN);
+      limit = cycle + 3 * te_period;
+      while (memory.bursts_taken == 0 && cycle < limit) @(negedge clk);
+      wait_cycles(200);
+      if (dsi_tvalid !== 1'b1) begin
+        fail($sformatf("%s: the cut packet's word was dropped before dsi_tready rose", what));
+      end
+      panel.release_hold();
+      watch_done(what);
+      finish_frame();
+
+      // the cut packet left whole and counted apart
+      packet_words = 1 + (int'(panel.cut_header[15:0]) + 7) / 8;
+      if (panel.cut_packets != cuts + 1) begin
+        fail($sformatf("%s: %0d packets cut by the reset, expected 1", what, panel.cut_packets - cuts));
+      end else if (panel.cut_words != packet_words) begin
+        fail($sformatf("%s: cut packet %h left with %0d words, its byte count gives %0d", what, panel.cut_header,
+                       panel.cut_words, packet_words));
+      end else begin
+        note($sformatf("cut packet %h left with its %0d words", panel.cut_header, panel.cut_words));
+      end
+
+      // nothing after the 16th packet
+      wait_cycles(1000);
+      if (panel.packets != 16 || panel.packet_words != 0 || dsi_tvalid !== 1'b0) begin
+        fail($sformatf("%s: %0d packets and %0d words after the frame, dsi_tvalid %b", what, panel.packets,
+                       panel.packet_words, dsi_tvalid));
+      end
+    endtask
+
+    // Read STATUS and FRAME_COUNT in turn until DONE shows. Neither DONE nor the new count may be read
+    // before the frame's last packet has left, and the count may not move before DONE.
+    task automatic watch_done(string what);
+      logic [31:0] value;
+      int want = 16 * int'(frame_cfg[CFG_TOUCHED]);
+      longint limit = cycle + 40000;
+      bit done_seen = 1'b0;
+      bit count_seen = 1'b0;
+      bit read_count = 1'b0;
+      bit irq_early = 1'b0;
+      int reads = 0;
+      while (!done_seen && cycle < limit) begin
+        reg_read(read_count ? FRAME_COUNT : STATUS, value);
+        reads++;
+        if (read_count) begin
+          if (value != 32'(frames_done) && !count_seen) begin
+            count_seen = 1'b1;
+            if (panel.packets < want) begin
+              fail($sformatf("%s: FRAME_COUNT read %0d after %0d of %0d packets", what, value, panel.packets, want));
+            end
+          end
+        end else if ((value & DONE) != 0) begin
+          done_seen = 1'b1;
+          if (panel.packets < want) begin
+            fail($sformatf("%s: STATUS.DONE read after %0d of %0d packets", what, panel.packets, want));
+          end
+        end else if (count_seen) begin
+          fail($sformatf("%s: FRAME_COUNT moved while STATUS still reads %h", what, value));
+        end
+        if (irq === 1'b1 && panel.packets < want && !irq_early) begin
+          irq_early = 1'b1;
+          fail($sformatf("%s: irq high after %0d of %0d packets", what, panel.packets, want));
+        end
+        read_count = !read_count;
+      end
+      note($sformatf("DONE read after %0d packets, %0d reads", panel.packets, reads));
+    endtask
+
   endclass
 
   // Run
@@ -2314,6 +2624,8 @@ module dsc_tb;
           "bist": run.test_bist();
           "bist_each": run.test_bist_each();
           "start_in_bist": run.test_start_in_bist();
+          "status_poll": run.test_status_poll();
+          "reset_stalled": run.test_reset_stalled();
           "pressure": run.test_pressure();
           default: fail($sformatf("unknown test %s", names[i]));
         endcase
diff --git a/tb/dsi_sink.sv b/tb/dsi_sink.sv
index e0100df..8709d54 100644
--- a/tb/dsi_sink.sv
+++ b/tb/dsi_sink.sv
@@ -44,6 +44,15 @@ module dsi_sink (
   bit aborting = 1'b0;
   longint abort_cycle = 0;
   longint armed_cycle = 0;
+  int cut_packets = 0;
+  int cut_words = 0;
+  logic [63:0] cut_header = '0;
+
+  // Hold dsi_tready low once the port offers a chosen word, given as the words of its packet still to
+  // leave. A negative hold_after turns the hold off.
+  int hold_after = -1;
+  int hold_left = 1;
+  bit holding = 1'b0;
 
   logic ready_next = 1'b1;
 
@@ -106,6 +115,19 @@ module dsi_sink (
     armed = 1'b0;
     aborting = 1'b0;
     packet_words = 0;
+    release_hold();
+  endfunction
+
+  // stall after some whole packets, on the word that leaves a given count of its packet to go
+  function automatic void hold_at(int after, int left);
+    hold_after = after;
+    hold_left = left;
+    holding = 1'b0;
+  endfunction
+
+  function automatic void release_hold();
+    hold_after = -1;
+    holding = 1'b0;
   endfunction
 
   // allow the packet in flight to end in zeros
@@ -147,6 +169,10 @@ module dsi_sink (
     late = aborting && packet_cycle[0] > abort_cycle + 4 && armed_cycle <= abort_cycle;
     if (!cut) begin
       packets++;
+    end else begin
+      cut_packets++;
+      cut_words = packet_words;
+      cut_header = header;
     end
     if ((!armed && !cut) || late) begin
       fail_rule("no packet unless expected", $sformatf("packet %h arrived when none was expected", header));
@@ -227,7 +253,11 @@ module dsi_sink (
   end
 
   always @(negedge clk) begin
-    tready = ready_next;
+    if (hold_after >= 0 && !holding && tvalid === 1'b1 && packets >= hold_after
+        && packet_words == 1 + chunk_words(bpp) - hold_left) begin
+      holding = 1'b1;
+    end
+    tready = ready_next && !holding;
   end
 
   // stream protocol
