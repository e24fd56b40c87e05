// Memory BIST on the routed netlists

module bist_netlist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import sram_fault_pkg::*;

  localparam int PASSES = `BIST_PASSES;
  localparam int PASS_SRAM [PASSES] = `BIST_SRAM;
  localparam int PASS_ADDRESS [PASSES] = `BIST_ADDRESS;
  localparam int PASS_BIT [PASSES] = `BIST_BIT;
  localparam bit PASS_VALUE [PASSES] = `BIST_VALUE;
  localparam int PASS_FIRST_READ [PASSES] = `BIST_FIRST_READ;

  // Core clock of the grade and 100 MHz test clock
  localparam time CLOCK_PERIOD = `BIST_CLOCK_PERIOD;
  localparam time SCAN_PERIOD = 10000ps;

  // Test-clock cycles of one run before it counts as hung, about three times a run
  localparam int DONE_LIMIT = 1000;
  localparam int HOLD_CHECK = 16;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [19:0] mbist_fail;
  wire [31:0] scan_out;

  // Start the clocks of a timed run once the first input values have settled through the delays
  // Clocks from time 0 met the settling logic at their first edges, with about 900 setup and hold
  // violations in the first 1.2 ns at SS, while every reset was still asserted.
`ifdef BIST_TIMED
  localparam time SETTLE = 20000ps;

  initial begin
    #(SETTLE);
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(SETTLE + SCAN_PERIOD / 4);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end
`else
  always #(CLOCK_PERIOD / 2) clk = ~clk;

  initial begin
    #(SCAN_PERIOD / 4);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end
`endif

  // Count unknown values of mbist_fail from the end of the reset sequence on
  bit released = 1'b0;
  int unknown_fail = 0;

  always @(mbist_fail) begin
    if (released && $isunknown(mbist_fail)) unknown_fail++;
  end

  // Hold every functional input idle and the scan pins in func
  dsc_top dut (
    .clk            (clk),
    .por_n          (por_n),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .m_axi_rdata    (128'h0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .reg_clk_phase  (),
    .dsi_tvalid     (),
    .dsi_tready     (1'b1),
    .dsi_tdata      (),
    .dsi_tlast      (),
    .dsi_te         (1'b0),
    .scan_clk       (scan_clk),
    .test_rst_n     (test_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Drive the test port a quarter cycle after each rising edge of scan_clk, inside its 4.5 ns
  // input budget. The outputs are sampled at the same point, which zero delays allow.
  task automatic scan_cycles(int count);
    repeat (count) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic show_instance(string path, int number);
    $display("bist netlist: instance %s number %0d", path, number);
  endtask

  initial begin
    int cycles;
    logic [19:0] result;
    bit held;

    // List the SRAM models and their numbers
    #1;
`ifdef BIST_INSTANCES
    `BIST_INSTANCES
`endif
    for (int n = 0; n < SRAMS; n++) begin
      $display("bist netlist: sram %0d models %0d", n, instances[n]);
    end

    // Apply all four resets for 8.5 test-clock cycles, 72 core clock cycles
    $display("bist netlist: resets asserted at %0t", $time);
    scan_cycles(9);
    por_n = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_rst_n = 1'b1;
    scan_cycles(16);
    $display("bist netlist: reset state mbist_done %b mbist_fail %05h scan_out %08h at %0t",
             mbist_done, mbist_fail, scan_out, $time);
    released = 1'b1;
    if ($isunknown(mbist_fail)) unknown_fail++;

    // Enter mbist mode
    mbist_mode = 1'b1;
    scan_cycles(8);

    for (int p = 0; p < PASSES; p++) begin
      clear_faults();
      if (PASS_SRAM[p] >= 0) begin
        set_fault(PASS_SRAM[p], PASS_ADDRESS[p], PASS_BIT[p], PASS_VALUE[p], PASS_FIRST_READ[p]);
        $display("bist netlist: pass %0d sram %0d stuck at %0d on bit %0d of word %0d from read %0d, at %0t",
                 p, PASS_SRAM[p], PASS_VALUE[p], PASS_BIT[p], PASS_ADDRESS[p], PASS_FIRST_READ[p], $time);
      end else begin
        $display("bist netlist: pass %0d with no fault, at %0t", p, $time);
      end

      // Raise mbist_start for four test-clock cycles and wait until the last result clears
      mbist_start = 1'b1;
      cycles = 0;
      while (mbist_done !== 1'b0 && cycles < 8) begin
        scan_cycles(1);
        cycles++;
      end
      if (mbist_done !== 1'b0) begin
        $display("bist netlist: pass %0d mbist_done %b after the start", p, mbist_done);
        break;
      end
      while (cycles < 4) begin
        scan_cycles(1);
        cycles++;
      end
      mbist_start = 1'b0;

      // Wait for mbist_done and take mbist_fail in its first cycle
      while (mbist_done !== 1'b1 && cycles < DONE_LIMIT) begin
        if ($isunknown(mbist_done)) begin
          $display("bist netlist: pass %0d mbist_done unknown after %0d test-clock cycles", p, cycles);
          break;
        end
        scan_cycles(1);
        cycles++;
      end
      if (mbist_done !== 1'b1) begin
        $display("bist netlist: pass %0d no mbist_done after %0d test-clock cycles", p, cycles);
        break;
      end
      result = mbist_fail;

      // Both outputs must hold
      held = 1'b1;
      for (int k = 0; k < HOLD_CHECK; k++) begin
        scan_cycles(1);
        if (mbist_done !== 1'b1 || mbist_fail !== result) held = 1'b0;
      end
      $display("bist netlist: pass %0d sram %0d done after %0d test-clock cycles mbist_fail %05h held %0d at %0t",
               p, PASS_SRAM[p], cycles, result, held, $time);
    end

    $display("bist netlist: mbist_fail unknown %0d times after the resets", unknown_fail);
    $display("bist netlist: done");
    $finish;
  end

endmodule
