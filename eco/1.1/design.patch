diff -ru a/rtl/top/dsc_top.sv b/rtl/top/dsc_top.sv
--- a/rtl/top/dsc_top.sv	2026-12-23 19:10:12.875123856 +0000
+++ b/rtl/top/dsc_top.sv	2026-12-23 19:55:44.605530290 +0000
@@ -169,6 +169,7 @@
     .frame_slices    (frame_slices),
     .axi_error_event (axi_error_event),
     .abort_event     (abort_event),
+    .mbist_mode      (mbist_mode),
     .copy_request    (copy_request),
     .copy_index      (copy_index),
     .copy_word       (copy_word)
diff -ru a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
--- a/rtl/top/top_registers.sv	2026-12-23 19:10:12.875949695 +0000
+++ b/rtl/top/top_registers.sv	2026-12-23 19:55:53.682070353 +0000
@@ -33,6 +33,7 @@
   input  logic [11:0] frame_slices,
   input  logic        axi_error_event,
   input  logic        abort_event,
+  input  logic        mbist_mode,
 
   output logic        copy_request,
   input  logic [5:0]  copy_index,
@@ -117,6 +118,7 @@
   logic        start_write;
   logic [5:1]  status_clear;
   logic        busy;
+  logic        start_blocked;
   logic        copy_requested;
   logic        settings_valid;
   logic [15:0] stride_minimum;
@@ -252,10 +254,15 @@
                         && ({4'd0, stride_minimum} <= stride);
 
   // decide on a start
+  // A start is refused while the SRAMs belong to the BIST. mbist_mode is
+  // static within a mode and is read straight from its port. The BIST's own
+  // copy is a clk flop that can change on a reg_clk edge, which zero-delay
+  // simulation would show here one cycle before the hardware does.
   assign busy = copy_request || frame_busy;
-  assign start_refused = start_write && busy;
-  assign start_invalid = start_write && !busy && !settings_valid;
-  assign start_accepted = start_write && !busy && settings_valid;
+  assign start_blocked = busy || mbist_mode;
+  assign start_refused = start_write && start_blocked;
+  assign start_invalid = start_write && !start_blocked && !settings_valid;
+  assign start_accepted = start_write && !start_blocked && settings_valid;
 
   // frame settings, byte by byte
   always_ff @(posedge reg_clk) begin
diff -ru a/tb/dsc_tb.sv b/tb/dsc_tb.sv
--- a/tb/dsc_tb.sv	2026-12-23 19:10:12.876959939 +0000
+++ b/tb/dsc_tb.sv	2026-12-23 20:42:04.768084064 +0000
@@ -281,6 +281,21 @@
     irq_seen = irq;
   end
 
+  // note first burst and word
+  longint first_arvalid_cycle = -1;
+  longint first_arvalid_te_cycle = -1;
+  longint first_tvalid_cycle = -1;
+
+  always @(negedge clk) begin
+    if (m_axi_arvalid !== 1'b0 && first_arvalid_cycle < 0) begin
+      first_arvalid_cycle = cycle;
+      first_arvalid_te_cycle = te_rise_cycle;
+    end
+    if (dsi_tvalid !== 1'b0 && first_tvalid_cycle < 0) begin
+      first_tvalid_cycle = cycle;
+    end
+  end
+
   // scan outputs are gated off outside scan mode
   always @(posedge clk) begin
     if (checks_on && scan_mode == 1'b0 && scan_out !== 32'h0) begin
@@ -1802,6 +1817,252 @@
       leave_bist();
     endtask
 
+    // hold the placement edges
+    longint start_handshake = 0;
+    longint mode_sampled = 0;
+    int refusal_window = 3000;
+
+    // Follow the register port until the START write has handshaken on both channels, and keep the clk
+    // edge that took it. The port is read in the middle of a reg_clk_phase-high cycle, where it already
+    // holds the values that the closing edge samples.
+    task automatic wait_start_handshake();
+      bit address_taken = 1'b0;
+      bit data_taken = 1'b0;
+      longint limit = cycle + 4000;
+      while (!(address_taken && data_taken) && cycle < limit) begin
+        @(negedge clk);
+        if (reg_clk_phase === 1'b1) begin
+          if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_awaddr[11:2] == CTRL[11:2]) begin
+            address_taken = 1'b1;
+          end
+          if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1 && s_axil_wdata[0] === 1'b1
+              && s_axil_wstrb[0] === 1'b1) begin
+            data_taken = 1'b1;
+          end
+        end
+      end
+      start_handshake = cycle + 1;
+      if (!(address_taken && data_taken)) begin
+        fail("no START handshake seen on the register port in 4000 cycles");
+      end
+    endtask
+
+    // Write CTRL with START, as a frame's start or alone, and drive mbist_mode to a new level so that the
+    // first clk edge to sample it comes a given number of clk cycles after the handshake edge. The START
+    // is decided on the reg_clk edge two clk cycles after its handshake. A lag of 0 leaves mbist_mode alone.
+    task automatic start_placed(logic [31:0] control, bit frame, int lag = 0, logic mode = 1'b0);
+      first_arvalid_cycle = -1;
+      first_tvalid_cycle = -1;
+      irq_rise_cycle = 0;
+      fork
+        begin
+          if (frame) begin
+            start_frame(control & ~START);
+          end else begin
+            reg_write(CTRL, control);
+          end
+        end
+        begin
+          wait_start_handshake();
+          if (lag > 0) begin
+            wait_cycles(lag);
+            mbist_mode_drive = mode;
+            -> pins_changed;
+            mode_sampled = cycle + 1;
+          end
+        end
+      join
+      if (lag > 0) begin
+        note($sformatf("START handshake at clk edge %0d, mbist_mode first sampled at %b at edge %0d", start_handshake,
+                       mode, mode_sampled));
+      end
+    endtask
+
+    // Write a START that the BIST must refuse and check the refusal at the ports.
+    task automatic refused_start(string what, logic [31:0] control, int lag = 0, logic mode = 1'b0);
+      note(what);
+      panel.disarm();
+      memory.start_frame();
+      if (irq !== 1'b0) begin
+        fail($sformatf("%s: irq high before the START", what));
+      end
+      start_placed(control, 1'b0, lag, mode);
+      expect_refused(what, control & IRQ_ERROR_EN);
+    endtask
+
+    // Poll STATUS through the refusal window and watch the read master and the stream, then check the
+    // sticky bits and irq against the error enable, and clear STATUS.
+    task automatic expect_refused(string what, logic [31:0] enables);
+      logic [31:0] status;
+      longint limit = start_handshake + refusal_window;
+      longint busy_cycle = -1;
+      int reads = 0;
+      int busy_reads = 0;
+
+      // expect irq with the enable
+      if (enables != 0) begin
+        wait_cycles(8);
+        if (irq !== 1'b1) begin
+          fail($sformatf("%s: irq low 8 cycles after the refused START with IRQ_ERROR_EN", what));
+        end
+      end
+
+      // Wait before each read, not after it. One simulator drops what a loop pass writes when a wait
+      // follows the write in the same pass.
+      while (cycle < limit) begin
+        wait_cycles(64);
+        reg_read(STATUS, status);
+        reads++;
+        if (status[0] !== 1'b0) begin
+          busy_reads++;
+          if (busy_cycle < 0) begin
+            busy_cycle = cycle - start_handshake;
+          end
+        end
+      end
+      if (busy_reads > 0) begin
+        fail($sformatf("%s: STATUS.BUSY read 1 in %0d of %0d reads, first %0d cycles after the START handshake", what,
+                       busy_reads, reads, busy_cycle));
+      end
+
+      // check for no traffic
+      if (first_arvalid_cycle >= 0) begin
+        fail($sformatf("%s: m_axi_arvalid rose %0d cycles after the START handshake", what,
+                       first_arvalid_cycle - start_handshake));
+      end
+      if (first_tvalid_cycle >= 0) begin
+        fail($sformatf("%s: dsi_tvalid rose %0d cycles after the START handshake", what,
+                       first_tvalid_cycle - start_handshake));
+      end
+
+      // check the sticky bits
+      read_status(status);
+      if ((status & START_REFUSED) == 0) begin
+        fail($sformatf("%s: STATUS.START_REFUSED not set, STATUS %h", what, status));
+      end
+      if ((status & CONFIG_ERROR) != 0) begin
+        fail($sformatf("%s: STATUS.CONFIG_ERROR set, the BIST refusal must come first", what));
+      end
+      if ((status & (DONE | AXI_ERROR | ABORTED)) != 0) begin
+        fail($sformatf("%s: STATUS %h holds DONE, AXI_ERROR or ABORTED", what, status));
+      end
+
+      // Let a frame that the START ran come to its end, so that the next step is judged on its own. Its
+      // count is left unknown, because a frame run with the memories given to the BIST may not end well.
+      if (busy_reads > 0 || (status & BUSY) != 0) begin
+        wait_status(BUSY, 32'h0, 60000, status, $sformatf("%s: frame run by the START", what));
+        frame_count_known = 1'b0;
+      end
+
+      // check irq without the enable
+      if (enables == 0 && (status & START_REFUSED) != 0) begin
+        if (irq_rise_cycle != 0 || irq !== 1'b0) begin
+          fail($sformatf("%s: irq rose for START_REFUSED with IRQ_ERROR_EN clear", what));
+        end
+        reg_write(CTRL, IRQ_ERROR_EN);
+        wait_cycles(8);
+        if (irq !== 1'b1) begin
+          fail($sformatf("%s: irq low with START_REFUSED once IRQ_ERROR_EN was set", what));
+        end
+      end
+
+      // clear the refusal
+      reg_write(CTRL, 32'h0);
+      reg_write(STATUS, STICKY);
+      wait_cycles(8);
+      if (irq !== 1'b0) begin
+        fail($sformatf("%s: irq high after START_REFUSED was cleared", what));
+      end
+      if (busy_reads == 0 && first_arvalid_cycle < 0 && first_tvalid_cycle < 0) begin
+        note($sformatf("refused, no traffic for %0d cycles after the START handshake", cycle - start_handshake));
+      end
+    endtask
+
+    // A START while the memories belong to the BIST is refused, with mbist_mode held at 1, during a BIST run
+    // and with the mode first at 1 on the deciding reg_clk edge. After a fall of the mode the test places the
+    // first accepted and the last refused handshake, and the frames after it run without a core reset.
+    task automatic test_start_in_bist();
+      logic [31:0] status;
+      longint lead;
+      power_on();
+      memory.latency = 200;
+      sram_fault_pkg::clear_faults();
+
+      // time an accepted start
+      note("frame in func mode, cycles from the tearing-effect edge to the first burst");
+      program_case("reset_b");
+      arm_case("reset_b");
+      start_placed(START | IRQ_DONE_EN, 1'b1);
+      finish_frame();
+      if (first_arvalid_cycle < 0 || first_arvalid_te_cycle < start_handshake) begin
+        fail("the frame in func mode showed no m_axi_arvalid after a tearing-effect edge that followed its START");
+        refusal_window = 3 * te_period;
+      end else begin
+        // An accepted START waits for the settings copy and then for the next tearing-effect edge, at most
+        // one period, before its first burst. Two periods and twice the measured lead leave a margin.
+        lead = first_arvalid_cycle - first_arvalid_te_cycle;
+        refusal_window = 2 * te_period + 2 * int'(lead);
+        note($sformatf("m_axi_arvalid %0d cycles after dsi_te rose and %0d after the START handshake", lead,
+                       first_arvalid_cycle - start_handshake));
+        note($sformatf("refused starts are watched for %0d cycles", refusal_window));
+      end
+
+      // refuse with mbist_mode held
+      note("BIST run, then starts with mbist_mode held at 1");
+      enter_bist();
+      bist_run(20'h0);
+      program_case("reset_a");
+      refused_start("START with valid settings and IRQ_ERROR_EN clear, mbist_mode at 1", START);
+      program_case("refuse_bpp5");
+      if (cfg[CFG_REFUSED] !== 32'h1) begin
+        fail("case refuse_bpp5 is not refused by the model");
+      end
+      refused_start("START with invalid settings and IRQ_ERROR_EN set, mbist_mode at 1", START | IRQ_ERROR_EN);
+
+      // refuse during a BIST run
+      program_case("reset_a");
+      fork
+        bist_run(20'h0);
+        begin
+          wait_scan_cycles(40);
+          if (mbist_done !== 1'b0) begin
+            fail("BIST run not under way when the START was written");
+          end
+          refused_start("START during a BIST run", START | IRQ_ERROR_EN);
+        end
+      join
+
+      // Leave BIST mode without a core reset, since the frames after it must not need one.
+      note("mbist_mode to 0 without a core reset");
+      wait_cycles(20);
+      mbist_mode_drive = 1'b0;
+      -> pins_changed;
+      wait_cycles(20);
+
+      // refuse the first handshake of the rise
+      refused_start("START with mbist_mode first at 1 on the deciding reg_clk edge", START | IRQ_ERROR_EN, 2, 1'b1);
+
+      // accept the first handshake of the fall
+      note("frame whose START is decided on the first reg_clk edge with mbist_mode at 0");
+      program_case("reset_a");
+      arm_case("reset_a");
+      start_placed(START | IRQ_DONE_EN, 1'b1, 2, 1'b0);
+      reg_read(STATUS, status);
+      if ((status & (BUSY | START_REFUSED)) !== BUSY) begin
+        fail($sformatf("START decided with mbist_mode at 0 not taken, STATUS %h", status));
+      end
+      finish_frame();
+
+      // refuse the last handshake before the fall
+      enter_bist();
+      program_case("reset_b");
+      refused_start("START decided on the last reg_clk edge with mbist_mode at 1", START | IRQ_ERROR_EN, 3, 1'b0);
+
+      // run a func-mode frame
+      note("frame with mbist_mode held at 0");
+      run_case("smoke");
+    endtask
+
   endclass
 
   // Run
@@ -1842,6 +2103,7 @@
           "crossings": run.test_crossings();
           "bist": run.test_bist();
           "bist_each": run.test_bist_each();
+          "start_in_bist": run.test_start_in_bist();
           "pressure": run.test_pressure();
           default: fail($sformatf("unknown test %s", names[i]));
         endcase
