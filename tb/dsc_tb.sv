// Moldavite-DSC top-level testbench

module dsc_tb;

  import bench_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BASE_LO = 12'h00C;
  localparam logic [11:0] BASE_HI = 12'h010;
  localparam logic [11:0] STRIDE = 12'h014;
  localparam logic [11:0] GEOMETRY = 12'h018;
  localparam logic [11:0] BPP = 12'h01C;
  localparam logic [11:0] RECT_ENABLE = 12'h020;
  localparam logic [11:0] FRAME_COUNT = 12'h024;
  localparam logic [11:0] SLICE_COUNT = 12'h028;
  localparam logic [11:0] RECT_BASE = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D44_5331;

  localparam logic [31:0] START = 32'h0000_0001;
  localparam logic [31:0] IRQ_DONE_EN = 32'h0000_0100;
  localparam logic [31:0] IRQ_ERROR_EN = 32'h0000_0200;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] AXI_ERROR = 32'h04;
  localparam logic [31:0] START_REFUSED = 32'h08;
  localparam logic [31:0] CONFIG_ERROR = 32'h10;
  localparam logic [31:0] ABORTED = 32'h20;
  localparam logic [31:0] STICKY = 32'h3E;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // configuration words of a case file
  localparam int CFG_WORDS = 52;
  localparam int CFG_SEED = 38;
  localparam int CFG_NOISE = 39;
  localparam int CFG_ERRORS = 40;
  localparam int CFG_ERROR_LINE = 41;
  localparam int CFG_TOUCHED = 49;
  localparam int CFG_PACKETS = 50;
  localparam int CFG_REFUSED = 51;

  // first clk edge after the release of rst_n on which a decided START runs
  localparam int RELEASE_FIRST_RUN = 3;

  // clocks
  real period_ns = 1.176;
  real scan_period_ns = 10.0;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  longint cycle = 0;

  // resets
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic checks_on = 1'b0;

  // The stream of a frame that runs while mbist_mode rises is undefined, so the sink can be told to skip
  // it. The sink gets a plain variable written together with checks_on, because Verilator did not follow
  // the expression checks_on && !stream_waived on its port after writes from class methods.
  bit stream_waived = 1'b0;
  logic sink_checks_on = 1'b0;

  // Sequences write requested pin values and a module process drives the pins, because one simulator
  // does not re-evaluate port expressions after a write from a class method.
  logic por_n_drive = 1'b0;
  logic rst_n_drive = 1'b0;
  logic reg_rst_n_drive = 1'b0;
  logic test_rst_n_drive = 1'b0;
  logic mbist_mode_drive = 1'b0;
  logic mbist_start_drive = 1'b0;
  event pins_changed;

  // AXI4 read master
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // AXI4-Lite register port
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         reg_clk_phase;

  // DSI stream
  logic         dsi_tvalid;
  logic         dsi_tready;
  logic [63:0]  dsi_tdata;
  logic         dsi_tlast;
  logic         dsi_te = 1'b0;

  // test port
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         mbist_mode = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [19:0]  mbist_fail;

  dsc_top dut (.*);

  // drive the requested reset and test pins
  always @(pins_changed) begin
    por_n = por_n_drive;
    rst_n = rst_n_drive;
    reg_rst_n = reg_rst_n_drive;
    test_rst_n = test_rst_n_drive;
    mbist_mode = mbist_mode_drive;
    mbist_start = mbist_start_drive;
  end

  // fabric, panel link and register master
  axi_read_slave memory (
    .clk          (clk),
    .fabric_rst_n (por_n),
    .core_rst_n   (rst_n),
    .checks_on    (checks_on),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast)
  );

  dsi_sink panel (
    .clk       (clk),
    .checks_on (sink_checks_on),
    .tvalid    (dsi_tvalid),
    .tready    (dsi_tready),
    .tdata     (dsi_tdata),
    .tlast     (dsi_tlast)
  );

  axil_master regs (
    .clk       (clk),
    .phase     (reg_clk_phase),
    .reg_rst_n (reg_rst_n && por_n),
    .checks_on (checks_on),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .irq       (irq)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 600000;

  // frame under test
  logic [31:0] cfg [CFG_WORDS];
  logic [31:0] frame_cfg [CFG_WORDS];
  string frame_name = "";
  int frame_positions [$];
  bit frame_axi_error = 1'b0;
  int frames_done = 0;
  logic [31:0] irq_enables = '0;
  int power_generation = 0;

  // A forked process may hold copies of its parent's automatic variables, so its stop flag lives here.
  bit background_reads = 1'b0;
  bit slice_count_watch = 1'b0;
  logic [11:0] slice_count_new = '0;
  longint slice_count_cycle = -1;
  bit frame_count_known = 1'b1;
  longint frame_start_cycle = 0;

  // tearing effect
  // The settings copy ends 40 cycles after the START write is taken, in the middle of the sweep.
  localparam int TE_SWEEP_FIRST = 36;
  localparam int TE_SWEEP_LAST = 44;

  // Around a core reset's release the bench raises dsi_te itself, once in each case, so the free-running
  // pulses are spread further apart than any of those cases lasts.
  localparam int TE_PLACED_PERIOD = 50000;
  int te_period = 1000;
  int te_width = 6;
  int te_count = 0;
  longint te_rise_cycle = 0;
  int te_rises = 0;
  longint irq_rise_cycle = 0;
  logic irq_seen = 1'b0;
  bit done_irq_watched = 1'b0;

  // Quiet window. Its 2,500 cycles last 2.5 us at 1 GHz and 2.94 us at 850 MHz, at least 2 us in either grade.
  localparam int QUIET_CYCLES = 2500;
  localparam int QUIET_SETTLE = 64;
  localparam int QUIET_GROUPS = 6;
  bit quiet_watch = 1'b0;
  bit scan_in_held = 1'b0;
  logic [255:0] quiet_held [QUIET_GROUPS];
  string quiet_groups [QUIET_GROUPS] = '{"AXI4 read port", "register port", "irq", "DSI stream", "test port", "resets"};

  // frame timing limits
  localparam int DONE_IRQ_LIMIT = 32;
  localparam int PAIR_CYCLE_BUDGET = 12500;

  // The register path adds a few cycles to the fetch's count, and the read master takes a few more to
  // request the first burst of a slice it has just been given.
  localparam int SLICE_COUNT_LEAD = 64;

  // STATUS poll across frame ends, kept here for the forked poll
  longint poll_outcome_cycle = -1;
  int poll_reads = 0;
  int poll_bad_reads = 0;
  bit poll_shifted = 1'b0;

  // BIST monitor
  bit bist_expect_known = 1'b0;
  logic [19:0] bist_expect = '0;
  logic bist_done_seen = 1'b0;
  logic [19:0] bist_fail_seen = '0;
  logic bist_start_seen = 1'b0;
  longint bist_start_cycle = -100;
  int bist_done_rises = 0;
  longint scan_cycle = 0;
  longint bist_done_scan_cycle = 0;
  logic [19:0] bist_fail_at_done = '0;
  longint bist_duration = 0;

  // clocks and cycle count
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(scan_period_ns / 4.0);
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // panel tearing-effect pulses
  always @(negedge clk) begin
    if (te_period > 0) begin
      te_count = (te_count + 1) % te_period;
      if (te_count == 0) begin
        te_rise_cycle = cycle;
        te_rises++;
      end
      dsi_te = (te_count < te_width);
    end else begin
      dsi_te = 1'b0;
    end
  end

  // interrupt rise
  always @(posedge clk) begin
    if (irq === 1'b1 && irq_seen !== 1'b1) begin
      irq_rise_cycle = cycle;
    end
    irq_seen = irq;
  end

  // note first burst, word and interrupt
  longint first_arvalid_cycle = -1;
  longint first_arvalid_te_cycle = -1;
  longint first_tvalid_cycle = -1;
  longint first_irq_cycle = -1;

  always @(negedge clk) begin
    if (irq === 1'b1 && first_irq_cycle < 0) begin
      first_irq_cycle = cycle;
    end
    if (m_axi_arvalid !== 1'b0 && first_arvalid_cycle < 0) begin
      first_arvalid_cycle = cycle;
      first_arvalid_te_cycle = te_rise_cycle;
    end
    if (dsi_tvalid !== 1'b0 && first_tvalid_cycle < 0) begin
      first_tvalid_cycle = cycle;
    end
  end

  // scan outputs are gated off outside scan mode
  always @(posedge clk) begin
    if (checks_on && scan_mode == 1'b0 && scan_out !== 32'h0) begin
      fail_rule("scan_out gated", $sformatf("scan_out is %h with scan_mode at 0", scan_out));
    end
  end

  // scan inputs move, and must not reach scan_out
  always @(negedge scan_clk) begin
    logic [31:0] value;
    value = {random_below(65536), random_below(65536)};
    scan_in = scan_in_held ? '0 : value;
  end

  // ports of each group that the quiet window watches, every port but the clocks and reg_clk_phase
  function automatic logic [255:0] quiet_ports(int group);
    case (group)
      0: return 256'({m_axi_arvalid, m_axi_arready, m_axi_araddr, m_axi_arlen, m_axi_rvalid, m_axi_rready,
                      m_axi_rdata, m_axi_rresp, m_axi_rlast});
      1: return 256'({s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata,
                      s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready,
                      s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp});
      2: return 256'(irq);
      3: return 256'({dsi_tvalid, dsi_tready, dsi_tdata, dsi_tlast, dsi_te});
      4: return 256'({scan_mode, scan_en, scan_in, scan_out, mbist_mode, mbist_start, mbist_done, mbist_fail});
      default: return 256'({por_n, rst_n, reg_rst_n, test_rst_n});
    endcase
  endfunction

  // no port moves in the quiet window
  always @(posedge clk) begin
    logic [255:0] value;
    if (quiet_watch) begin
      for (int group = 0; group < QUIET_GROUPS; group++) begin
        value = quiet_ports(group);
        if (value !== quiet_held[group]) begin
          fail_rule("quiet ports hold", $sformatf("%s moved in the quiet window: %h, before %h", quiet_groups[group],
                                                  value, quiet_held[group]));
          quiet_held[group] = value;
        end
      end
    end
  end

  // BIST results on the test clock
  always @(posedge scan_clk) begin
    bit settled;
    scan_cycle++;
    if (mbist_start === 1'b1 && bist_start_seen !== 1'b1) begin
      bist_start_cycle = scan_cycle;
    end

    // A start reaches the result registers through a synchronizer, so allow it a few cycles.
    settled = scan_cycle > bist_start_cycle + 8 && mbist_start !== 1'b1;
    if (checks_on && test_rst_n === 1'b1) begin
      if (mbist_done === 1'b1 && bist_done_seen !== 1'b1) begin
        bist_done_rises++;
        bist_done_scan_cycle = scan_cycle;
        bist_fail_at_done = mbist_fail;
        if (bist_expect_known && mbist_fail !== bist_expect) begin
          fail($sformatf("mbist_fail is %h in the first test-clock cycle of mbist_done, expected %h",
                         mbist_fail, bist_expect));
        end
      end
      if (mbist_done === 1'b1 && bist_done_seen === 1'b1 && mbist_fail !== bist_fail_seen && settled) begin
        fail_rule("mbist_fail holds", $sformatf("mbist_fail moved from %h to %h while mbist_done was high",
                                               bist_fail_seen, mbist_fail));
      end
      if (mbist_done !== 1'b1 && bist_done_seen === 1'b1 && settled) begin
        fail_rule("mbist_done holds", "mbist_done fell without a start or test_rst_n");
      end
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail_rule("BIST outputs known", "mbist_done or mbist_fail unknown");
      end
    end
    bist_done_seen = mbist_done;
    bist_fail_seen = mbist_fail;
    bist_start_seen = mbist_start;
  end

  // Bench sequences, kept in a class so that each is compiled once and not copied into every caller
  class sequences;

    // Register access

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hf,
                             logic [1:0] want = OKAY, bit check_response = 1'b1);
      logic [1:0] response;
      bit done;
      regs.write(address, data, strobes, response, done);
      if (!done) begin
        fail($sformatf("write of %h to %h was not completed", data, address));
      end else if (check_response && response !== want) begin
        fail($sformatf("write to %h answered %0d, expected %0d", address, response, want));
      end
      if (done && address[11:2] == CTRL[11:2] && strobes[1]) begin
        irq_enables = data & (IRQ_DONE_EN | IRQ_ERROR_EN);
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
      logic [1:0] response;
      bit done;
      regs.read(address, data, response, done);
      if (!done) begin
        fail($sformatf("read of %h was not completed", address));
      end else if (response !== want) begin
        fail($sformatf("read of %h answered %0d, expected %0d", address, response, want));
      end
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff,
                              logic [1:0] want = OKAY);
      logic [31:0] data;
      reg_read(address, data, want);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
      end
    endtask

    // Read STATUS, and check that irq is high when the bits read and the enables call for it.
    task automatic read_status(output logic [31:0] status);
      bit implied;
      reg_read(STATUS, status);
      implied = ((status & DONE) != 0 && (irq_enables & IRQ_DONE_EN) != 0)
                || ((status & (AXI_ERROR | START_REFUSED | CONFIG_ERROR | ABORTED)) != 0
                    && (irq_enables & IRQ_ERROR_EN) != 0);
      if (implied) begin
        wait_cycles(4);
        if (irq !== 1'b1) begin
          fail_rule("irq follows STATUS", $sformatf("irq low with STATUS %h and enables %h", status, irq_enables));
        end
      end
    endtask

    // Checkers

    function automatic void set_checks(bit on);
      checks_on = on;
      sink_checks_on = on && !stream_waived;
    endfunction

    function automatic void waive_stream(bit waived);
      stream_waived = waived;
      sink_checks_on = checks_on && !waived;
    endfunction

    // Waits

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_scan_cycles(int count);
      repeat (count) @(negedge scan_clk);
    endtask

    // Poll STATUS until the masked bits match, and give the last value read.
    task automatic wait_status(logic [31:0] mask, logic [31:0] value, int timeout, output logic [31:0] status,
                               input string what);
      longint limit = cycle + timeout;
      read_status(status);
      while ((status & mask) !== value && cycle < limit) begin
        wait_cycles(64);
        read_status(status);
      end
      if ((status & mask) !== value) begin
        fail($sformatf("%s: STATUS is %h after %0d cycles", what, status, timeout));
      end
    endtask

    // Resets

    task automatic power_on(int length = 40);
      note($sformatf("power on, all resets for %0d cycles", length));
      set_checks(1'b0);
      por_n_drive = 1'b0;
      rst_n_drive = 1'b0;
      reg_rst_n_drive = 1'b0;
      test_rst_n_drive = 1'b0;
      mbist_mode_drive = 1'b0;
      mbist_start_drive = 1'b0;
      -> pins_changed;
      panel.flush();
      wait_cycles(length);
      por_n_drive = 1'b1;
      rst_n_drive = 1'b1;
      reg_rst_n_drive = 1'b1;
      test_rst_n_drive = 1'b1;
      -> pins_changed;
      after_power_on();
      wait_cycles(16);
    endtask

    // Return at once after a power-on reset, so that an access can follow in the first cycle.
    task automatic after_power_on();
      int generation;
      irq_enables = '0;
      frames_done = 0;
      frame_count_known = 1'b1;
      bist_expect_known = 1'b0;
      power_generation++;
      generation = power_generation;
      fork
        begin
          wait_cycles(16);
          if (power_generation == generation && por_n === 1'b1) begin
            set_checks(1'b1);
          end
        end
      join_none
    endtask

    task automatic pulse_por(int length = 16);
      note($sformatf("por_n alone for %0d cycles", length));
      set_checks(1'b0);
      por_n_drive = 1'b0;
      -> pins_changed;
      panel.flush();
      wait_cycles(length);
      panel.flush();
      por_n_drive = 1'b1;
      -> pins_changed;
      after_power_on();
    endtask

    task automatic pulse_rst(int length = 16);
      note($sformatf("rst_n alone for %0d cycles", length));
      rst_n_drive = 1'b0;
      -> pins_changed;
      panel.core_reset();
      wait_cycles(length);
      rst_n_drive = 1'b1;
      -> pins_changed;
    endtask

    // Assert and release reg_rst_n just before reg_clk edges, so that an access can follow in the first register cycle.
    task automatic pulse_reg(int register_cycles = 8);
      note($sformatf("reg_rst_n alone for %0d register cycles", register_cycles));
      regs.wait_sample();
      reg_rst_n_drive = 1'b0;
      -> pins_changed;
      repeat (register_cycles) regs.wait_sample();
      reg_rst_n_drive = 1'b1;
      -> pins_changed;
      irq_enables = '0;
      frames_done = 0;
      frame_count_known = 1'b1;
    endtask

    task automatic pulse_test(int scan_cycles = 4);
      note($sformatf("test_rst_n alone for %0d test-clock cycles", scan_cycles));
      @(negedge scan_clk);
      test_rst_n_drive = 1'b0;
      -> pins_changed;
      wait_scan_cycles(scan_cycles);
      test_rst_n_drive = 1'b1;
      -> pins_changed;
    endtask

    // Assert all four resets at once and release each after its minimum length.
    task automatic pulse_all();
      note("all four resets together at their minimum lengths");
      set_checks(1'b0);
      por_n_drive = 1'b0;
      rst_n_drive = 1'b0;
      reg_rst_n_drive = 1'b0;
      test_rst_n_drive = 1'b0;
      -> pins_changed;
      panel.flush();
      fork
        begin
          wait_cycles(16);
          por_n_drive = 1'b1;
          rst_n_drive = 1'b1;
          reg_rst_n_drive = 1'b1;
          -> pins_changed;
        end
        begin
          repeat (4) @(posedge scan_clk);
          @(negedge scan_clk);
          test_rst_n_drive = 1'b1;
          -> pins_changed;
        end
      join
      panel.flush();
      after_power_on();
    endtask

    // Frames

    task automatic load_case(string name);
      for (int i = 0; i < CFG_WORDS; i++) begin
        cfg[i] = 32'hffff_ffff;
      end
      $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg);
      if (cfg[CFG_REFUSED] === 32'hffff_ffff || $isunknown(cfg[CFG_REFUSED])) begin
        $display("BENCH FAIL case file tests/cases/%s.cfg.hex is missing or short; run from the repository root", name);
        $finish;
      end
    endtask

    // Write a case's settings. A rotation moves the rectangles to other slots, and their enables with them.
    task automatic program_case(string name, int rotation = 0);
      logic [31:0] enables = '0;
      load_case(name);
      note($sformatf("program case %s", name));
      reg_write(BASE_LO, cfg[0]);
      reg_write(BASE_HI, cfg[1]);
      reg_write(STRIDE, cfg[2]);
      reg_write(GEOMETRY, cfg[3]);
      reg_write(BPP, cfg[4]);
      for (int i = 0; i < 16; i++) begin
        int slot = (i + rotation) % 16;
        reg_write(RECT_BASE + 12'(8 * slot), cfg[6 + 2 * i]);
        reg_write(RECT_BASE + 12'(8 * slot + 4), cfg[7 + 2 * i]);
        enables[slot] = cfg[5][i];
      end
      reg_write(RECT_ENABLE, enables);
    endtask

    // Load the checkers with the expected result of the programmed case.
    task automatic arm_case(string name);
      int rows;
      frame_name = name;
      for (int i = 0; i < CFG_WORDS; i++) begin
        frame_cfg[i] = cfg[i];
      end
      panel.arm(name, int'(cfg[4]), int'(cfg[CFG_TOUCHED]));
      memory.set_image({cfg[1][7:0], cfg[0]}, longint'(cfg[2]), int'(cfg[CFG_SEED]), int'(cfg[CFG_NOISE]));
      for (int i = 0; i < int'(cfg[CFG_ERRORS]); i++) begin
        memory.add_error_line(int'(cfg[CFG_ERROR_LINE + i]));
      end
      frame_positions.delete();
      rows = int'(cfg[3][15:8]);
      for (int p = 0; p < rows * 8; p++) begin
        if (panel.slice_index[p] !== 16'hffff) begin
          frame_positions.push_back(p);
        end
      end
      if (frame_positions.size() != int'(cfg[CFG_TOUCHED])) begin
        fail($sformatf("case %s lists %0d slices in its index and %0d in its settings", name,
                       frame_positions.size(), cfg[CFG_TOUCHED]));
      end
      frame_axi_error = error_expected();
    endtask

    // An error line of a touched slice sets AXI_ERROR.
    function automatic bit error_expected();
      for (int i = 0; i < int'(frame_cfg[CFG_ERRORS]); i++) begin
        foreach (frame_positions[k]) begin
          if (frame_positions[k] / 8 == int'(frame_cfg[CFG_ERROR_LINE + i]) / 16) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Write a case's settings with rectangles of the bench's own, one box of slices each, given as
    // first row, last row, first column and last column.
    task automatic program_slices(string name, int boxes [$]);
      logic [31:0] enables = '0;
      load_case(name);
      note($sformatf("program case %s with %0d boxes of slices", name, boxes.size() / 4));
      reg_write(BASE_LO, cfg[0]);
      reg_write(BASE_HI, cfg[1]);
      reg_write(STRIDE, cfg[2]);
      reg_write(GEOMETRY, cfg[3]);
      reg_write(BPP, cfg[4]);
      for (int i = 0; i < 16; i++) begin
        logic [31:0] x = '0;
        logic [31:0] y = '0;
        if (4 * i + 3 < boxes.size()) begin
          x = {4'd0, 12'(360 * boxes[4 * i + 3] + 359), 4'd0, 12'(360 * boxes[4 * i + 2])};
          y = {4'd0, 12'(16 * boxes[4 * i + 1] + 15), 4'd0, 12'(16 * boxes[4 * i])};
          enables[i] = 1'b1;
        end
        reg_write(RECT_BASE + 12'(8 * i), x);
        reg_write(RECT_BASE + 12'(8 * i + 4), y);
      end
      reg_write(RECT_ENABLE, enables);
    endtask

    // Expect only the case's slices inside the boxes, with the packets that the case gives them.
    task automatic arm_slices(string name, int boxes [$]);
      int positions [$];
      arm_case(name);
      for (int p = 0; p < 255 * 8; p++) begin
        for (int b = 0; b + 3 < boxes.size(); b += 4) begin
          if (p / 8 >= boxes[b] && p / 8 <= boxes[b + 1] && p % 8 >= boxes[b + 2] && p % 8 <= boxes[b + 3]) begin
            positions.push_back(p);
            break;
          end
        end
      end
      panel.keep_slices(positions);
      frame_positions = positions;
      frame_cfg[CFG_TOUCHED] = positions.size();
      frame_cfg[CFG_PACKETS] = 16 * positions.size();
      frame_axi_error = error_expected();
    endtask

    task automatic run_slices(string name, int boxes [$], int timeout = 40000);
      program_slices(name, boxes);
      arm_slices(name, boxes);
      start_frame();
      finish_frame(timeout);
    endtask

    task automatic start_frame(logic [31:0] enables = IRQ_DONE_EN);
      memory.start_frame();
      frame_start_cycle = cycle;
      irq_rise_cycle = 0;
      reg_write(CTRL, START | enables);

      // An interrupt still high from an uncleared bit hides the rise at done, so only a low one is watched.
      done_irq_watched = (irq !== 1'b1);
    endtask

    // The frame is done when its last packet has left, so the done interrupt rises after that packet and soon.
    task automatic check_done_irq();
      longint last = 0;
      for (int i = 0; i < int'(frame_cfg[CFG_TOUCHED]); i++) begin
        if (panel.last_word[i] > last) begin
          last = panel.last_word[i];
        end
      end
      if (irq_rise_cycle == 0) begin
        fail($sformatf("frame %s raised no done interrupt", frame_name));
      end else if (irq_rise_cycle <= last) begin
        fail($sformatf("frame %s raised irq in cycle %0d, its last packet ended in cycle %0d", frame_name,
                       irq_rise_cycle, last));
      end else if (irq_rise_cycle - last > DONE_IRQ_LIMIT) begin
        fail($sformatf("frame %s raised irq %0d cycles after its last packet, the limit is %0d", frame_name,
                       irq_rise_cycle - last, DONE_IRQ_LIMIT));
      end else begin
        note($sformatf("done interrupt %0d cycles after the last packet", irq_rise_cycle - last));
      end
    endtask

    // Longest slice pair of the frame, from its first beat to its last DSI word
    function automatic longint longest_pair();
      longint longest = 0;
      int touched = int'(frame_cfg[CFG_TOUCHED]);
      for (int pair = 0; pair < (touched + 1) / 2; pair++) begin
        longint first = -1;
        longint last = 0;
        for (int i = 2 * pair; i < 2 * pair + 2 && i < touched; i++) begin
          int position = frame_positions[i];
          if (memory.first_beat.exists(position)) begin
            if (first < 0 || memory.first_beat[position] < first) begin
              first = memory.first_beat[position];
            end
          end
          if (panel.last_word[i] > last) begin
            last = panel.last_word[i];
          end
        end
        if (first >= 0 && last - first + 1 > longest) begin
          longest = last - first + 1;
        end
      end
      return longest;
    endfunction

    // Wait for the frame to end and check everything it left behind.
    task automatic finish_frame(int timeout = 40000, logic [31:0] allowed = 32'h0, bit clear = 1'b1);
      logic [31:0] status;
      int touched = int'(frame_cfg[CFG_TOUCHED]);
      logic [31:0] want = DONE | (frame_axi_error ? AXI_ERROR : 32'h0);
      wait_status(BUSY | DONE, DONE, timeout, status, $sformatf("frame %s", frame_name));
      if ((status & ~allowed) !== want) begin
        fail($sformatf("frame %s ended with STATUS %h, expected %h", frame_name, status, want));
      end
      if (done_irq_watched && irq_enables == IRQ_DONE_EN && touched > 0) begin
        check_done_irq();
      end
      void'(panel.check_complete());
      if (panel.packets != int'(frame_cfg[CFG_PACKETS])) begin
        fail($sformatf("frame %s sent %0d packets, the model expects %0d", frame_name, panel.packets,
                       frame_cfg[CFG_PACKETS]));
      end
      if (panel.packet_words != 0) begin
        fail($sformatf("frame %s left a packet of %0d words open", frame_name, panel.packet_words));
      end
      void'(memory.check_beats(frame_positions, 4));
      if (memory.outstanding != 0) begin
        fail($sformatf("frame %s ended with %0d bursts outstanding", frame_name, memory.outstanding));
      end
      reg_expect(SLICE_COUNT, touched, 32'hfff);
      frames_done++;
      if (frame_count_known) begin
        reg_expect(FRAME_COUNT, frames_done);
      end
      note($sformatf("frame %s done: %0d slices, %0d packets, %0d beats, %0d cycles", frame_name, touched,
                     panel.packets, memory.beats_taken, cycle - frame_start_cycle));
      if (clear) begin
        reg_write(STATUS, STICKY);
      end
    endtask

    task automatic run_case(string name, int rotation = 0, int timeout = 40000);
      program_case(name, rotation);
      arm_case(name);
      start_frame();
      finish_frame(timeout);
    endtask

    // A start that the settings check must refuse.
    task automatic refused_case(string name);
      logic [31:0] status;
      program_case(name);
      if (cfg[CFG_REFUSED] !== 32'h1) begin
        fail($sformatf("case %s is not refused by the model", name));
      end
      panel.disarm();
      memory.start_frame();
      reg_write(CTRL, START);
      wait_cycles(200);
      reg_expect(STATUS, CONFIG_ERROR, STICKY | BUSY);
      if (memory.bursts_taken != 0) begin
        fail($sformatf("refused case %s read memory", name));
      end
      reg_write(STATUS, STICKY);
      reg_expect(STATUS, 32'h0, STICKY | BUSY);
    endtask

    // Tests

    // Sustained workload, with the intake and pair figures.
    task automatic test_workload();
      real peak;
      longint pair_cycles = 0;
      power_on();
      memory.latency = 300;
      run_case("workload", 0, 120000);

      // best 256-cycle window of beats, four pixels each
      peak = 4.0 * memory.window_peak / 256.0;
      $display("FIGURE peak_pixels_per_cycle %0.3f", peak);

      // longest pair, first beat to last DSI word
      pair_cycles = longest_pair();
      $display("FIGURE slice_pair_cycles %0d", pair_cycles);
      if (peak < 4.0) begin
        fail($sformatf("peak intake %0.3f pixels a cycle, below 4", peak));
      end
      if (pair_cycles > PAIR_CYCLE_BUDGET || pair_cycles == 0) begin
        fail($sformatf("longest slice pair took %0d cycles, the budget is %0d", pair_cycles, PAIR_CYCLE_BUDGET));
      end
    endtask

    // Settings of a frame written without START, then a window with no register access and no port
    // traffic. The tearing effect and scan_in are held low, so that only the clocks move. The window
    // is printed for the power runs.
    task automatic test_quiet();
      real from_ns;
      te_period = 0;
      scan_in_held = 1'b1;
      power_on();
      memory.arready_percent = 100;
      memory.rvalid_percent = 100;
      memory.stall_length = 0;
      panel.ready_percent = 100;
      panel.stall_length = 0;

      // settings of the workload frame and both interrupt enables
      program_case("workload");
      reg_write(CTRL, IRQ_DONE_EN | IRQ_ERROR_EN);
      wait_cycles(QUIET_SETTLE);

      // quiet window
      note($sformatf("quiet window of %0d cycles", QUIET_CYCLES));
      for (int group = 0; group < QUIET_GROUPS; group++) begin
        quiet_held[group] = quiet_ports(group);
      end
      from_ns = $realtime;
      quiet_watch = 1'b1;
      wait_cycles(QUIET_CYCLES);
      quiet_watch = 1'b0;
      $display("FIGURE quiet_from_ns %0.3f", from_ns);
      $display("FIGURE quiet_to_ns %0.3f", $realtime);

      // nothing started
      reg_expect(STATUS, 32'h0);
      reg_expect(CTRL, IRQ_DONE_EN | IRQ_ERROR_EN);
      reg_expect(FRAME_COUNT, 32'h0);
      scan_in_held = 1'b0;
      te_period = 1000;
    endtask

    // Registers, settings check, starts and interrupts.
    task automatic test_registers();
      logic [31:0] status;
      logic [31:0] data;
      int order;
      logic [11:0] unmapped [6] = '{12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
      power_on();
      regs.ready_delay_limit = 3;

      // identity and reset values
      note("identity and reset values");
      if (irq !== 1'b0) fail("irq high after reset");
      reg_expect(ID, ID_VALUE);
      reg_expect(12'h003, ID_VALUE);
      reg_expect(CTRL, 32'h0);
      reg_expect(STATUS, 32'h0);
      reg_expect(BASE_LO, 32'h0);
      reg_expect(BASE_HI, 32'h0);
      reg_expect(STRIDE, 32'h0);
      reg_expect(GEOMETRY, 32'h0);
      reg_expect(BPP, 32'h0);
      reg_expect(RECT_ENABLE, 32'h0);
      reg_expect(FRAME_COUNT, 32'h0);
      reg_expect(SLICE_COUNT, 32'h0);
      for (int i = 0; i < 16; i++) begin
        reg_expect(RECT_BASE + 12'(8 * i), 32'h0);
        reg_expect(RECT_BASE + 12'(8 * i + 4), 32'h0);
      end

      // fields, reserved bits and strobes
      note("register fields and byte strobes");
      reg_write(CTRL, 32'hffff_fffe);
      reg_expect(CTRL, 32'h0000_0300);
      reg_write(CTRL, 32'h0);
      reg_write(BASE_LO, 32'hffff_ffff);
      reg_expect(BASE_LO, 32'hffff_ffff);
      reg_write(BASE_HI, 32'hffff_ffff);
      reg_expect(BASE_HI, 32'h0000_00ff);
      reg_write(STRIDE, 32'hffff_ffff);
      reg_expect(STRIDE, 32'h000f_ffff);
      reg_write(GEOMETRY, 32'hffff_ffff);
      reg_expect(GEOMETRY, 32'h0000_ff0f);
      reg_write(BPP, 32'hffff_ffff);
      reg_expect(BPP, 32'h0000_001f);
      reg_write(RECT_ENABLE, 32'hffff_ffff);
      reg_expect(RECT_ENABLE, 32'h0000_ffff);
      for (int i = 0; i < 16; i++) begin
        reg_write(RECT_BASE + 12'(8 * i), 32'hffff_ffff ^ (32'h1 << i));
        reg_write(RECT_BASE + 12'(8 * i + 4), 32'h5555_aaaa + i);
      end
      for (int i = 0; i < 16; i++) begin
        reg_expect(RECT_BASE + 12'(8 * i), (32'hffff_ffff ^ (32'h1 << i)) & 32'h0fff_0fff);
        reg_expect(RECT_BASE + 12'(8 * i + 4), (32'h5555_aaaa + i) & 32'h0fff_0fff);
      end
      reg_write(BASE_LO, 32'h0);
      reg_write(BASE_LO, 32'h1122_3344, 4'b0101);
      reg_expect(BASE_LO, 32'h0022_0044);
      reg_write(BASE_LO, 32'h5566_7788, 4'b1010);
      reg_expect(BASE_LO, 32'h5522_7744);
      reg_write(ID, 32'h0, 4'hf, OKAY, 1'b0);
      reg_write(FRAME_COUNT, 32'h1234, 4'hf, OKAY, 1'b0);
      reg_write(SLICE_COUNT, 32'h1234, 4'hf, OKAY, 1'b0);
      reg_expect(ID, ID_VALUE);
      reg_expect(FRAME_COUNT, 32'h0);
      reg_expect(SLICE_COUNT, 32'h0);

      // unmapped addresses
      note("unmapped addresses");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff, 4'hf, SLVERR);
        reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, SLVERR);
      end
      reg_expect(BASE_LO, 32'h5522_7744);
      reg_expect(STATUS, 32'h0);

      // a write and a read meeting on one register
      note("write and read on one register together");
      regs.write_and_read(BASE_LO, 32'h0BAD_CAFE, data, order);
      if (order <= 0 && data !== 32'h0BAD_CAFE) begin
        fail($sformatf("read taken with or after the write returned %h", data));
      end
      if (order > 0 && data !== 32'h5522_7744) begin
        fail($sformatf("read taken before the write returned %h", data));
      end

      // settings that the start must refuse
      note("settings check");
      refused_case("refuse_bpp5");
      refused_case("refuse_bpp13");
      refused_case("refuse_columns0");
      refused_case("refuse_columns9");
      refused_case("refuse_rows0");
      refused_case("refuse_base");
      refused_case("refuse_stride_align");
      refused_case("refuse_stride_short");

      // interrupt enables and W1C
      note("interrupt and sticky bits");
      program_case("refuse_bpp5");
      reg_write(CTRL, START | IRQ_ERROR_EN);
      wait_cycles(200);
      reg_expect(STATUS, CONFIG_ERROR, STICKY | BUSY);
      if (irq !== 1'b1) fail("irq low with CONFIG_ERROR and IRQ_ERROR_EN");
      reg_write(CTRL, 32'h0);
      wait_cycles(8);
      if (irq !== 1'b0) fail("irq high with IRQ_ERROR_EN clear");
      reg_write(CTRL, IRQ_ERROR_EN);
      wait_cycles(8);
      if (irq !== 1'b1) fail("irq low after IRQ_ERROR_EN set again");
      reg_write(STATUS, ~CONFIG_ERROR);
      reg_expect(STATUS, CONFIG_ERROR, STICKY | BUSY);
      reg_write(STATUS, CONFIG_ERROR);
      reg_expect(STATUS, 32'h0);
      wait_cycles(8);
      if (irq !== 1'b0) fail("irq high after CONFIG_ERROR cleared");
      reg_write(CTRL, 32'h0);

      // a first frame, done seen on the interrupt
      note("frame with the done interrupt");
      program_case("smoke");
      arm_case("smoke");
      irq_rise_cycle = 0;
      start_frame(IRQ_DONE_EN);
      finish_frame(40000, 32'h0, 1'b0);
      if (irq !== 1'b1 || irq_rise_cycle == 0) fail("irq not raised by DONE with IRQ_DONE_EN");
      reg_write(STATUS, DONE);
      wait_cycles(8);
      if (irq !== 1'b0) fail("irq high after DONE cleared");
      reg_expect(STATUS, 32'h0);

      // start refused while busy, and next settings written during a frame
      note("start while busy, settings written during a frame");
      program_case("regs_a");
      arm_case("regs_a");
      start_frame(32'h0);
      wait_cycles(3000);
      reg_expect(STATUS, BUSY, BUSY | STICKY);
      reg_write(CTRL, START | IRQ_DONE_EN);
      reg_expect(STATUS, BUSY | START_REFUSED, BUSY | STICKY);
      if (irq !== 1'b0) fail("irq high for START_REFUSED without IRQ_ERROR_EN");
      reg_write(CTRL, IRQ_ERROR_EN);
      wait_cycles(8);
      if (irq !== 1'b1) fail("irq low for START_REFUSED with IRQ_ERROR_EN");
      program_case("regs_b", 5);
      reg_expect(STATUS, BUSY | START_REFUSED, BUSY | STICKY);
      finish_frame(40000, START_REFUSED);

      // the next frame takes the settings written during the last one
      note("frame with the settings written during the last one");
      load_case("regs_b");
      arm_case("regs_b");
      start_frame(IRQ_DONE_EN | IRQ_ERROR_EN);

      // Writes right behind START wait for the settings copy and must not reach this frame.
      reg_write(RECT_ENABLE, 32'h0);
      reg_write(BPP, 32'd6);
      reg_write(BASE_LO, 32'h0);
      finish_frame(40000, 32'h0, 1'b0);

      // clearing write, then START, then a frame without rectangles
      note("clearing write and START, frame without rectangles");
      reg_write(RECT_ENABLE, 32'h0);
      reg_write(STATUS, DONE);
      check_empty_frame();
    endtask

    // A frame with no touched slice is done right after the tearing-effect edge.
    task automatic check_empty_frame();
      logic [31:0] status;
      longint started;
      int rises;
      panel.disarm();
      memory.start_frame();
      rises = te_rises;
      irq_rise_cycle = 0;
      reg_write(CTRL, START | IRQ_DONE_EN);
      started = cycle;
      wait_status(BUSY | DONE, DONE, te_period * 3, status, "frame without slices");
      if (irq_rise_cycle == 0) begin
        fail("no done interrupt for the frame without slices");
      end else if (irq_rise_cycle - te_rise_cycle > 64 || te_rises - rises > 2) begin
        fail($sformatf("frame without slices done %0d cycles after the tearing-effect edge, %0d edges after the start",
                       irq_rise_cycle - te_rise_cycle, te_rises - rises));
      end
      if (memory.bursts_taken != 0) begin
        fail("frame without slices read memory");
      end
      reg_expect(SLICE_COUNT, 32'h0, 32'hfff);
      frames_done++;
      if (frame_count_known) begin
        reg_expect(FRAME_COUNT, frames_done);
      end
      reg_write(STATUS, STICKY);
      note($sformatf("frame without slices done %0d cycles after the start", irq_rise_cycle - started));
    endtask

    // Rectangles: sixteen, overlapping, at the edges, clipped, disabled and empty.
    task automatic test_rectangles();
      power_on();
      memory.latency = 120;
      memory.junk_top_bits = 1'b1;
      run_case("rects16", 3);
      run_case("rects_edges", 9);
      run_case("rows_max", 14);
      pairs_frame();
      odd_tail_frames();
      single_slices();
      program_case("rects_none", 6);
      check_empty_frame();
      upper_slot_frames();
    endtask

    // Rectangles 10 and 8 alone on their slices. Rotation 10 gives slot 10 the first row 254 of rows_max,
    // so its compare must see bit 5 of the walked row. Rotation 8 gives slot 8 the lone slice of reset_b,
    // which a wrong bit of its stored first row moves out of the rectangle.
    task automatic upper_slot_frames();
      run_case("rows_max", 10);
      run_case("reset_b", 8);
    endtask

    // Sixteen rectangles on seven diagonal slices, so that any two slots whose numbers differ in one bit
    // hold different rows and columns. A row that took another slot's columns would touch a slice off the
    // diagonal. Four lanes compete, one of them on a lone slice, within the pair budget.
    task automatic pairs_frame();
      longint pair_cycles;
      run_case("rects_pairs");
      pair_cycles = longest_pair();
      note($sformatf("longest slice pair of rects_pairs took %0d cycles", pair_cycles));
      if (pair_cycles > PAIR_CYCLE_BUDGET || pair_cycles == 0) begin
        fail($sformatf("longest slice pair of rects_pairs took %0d cycles, the budget is %0d", pair_cycles,
                       PAIR_CYCLE_BUDGET));
      end
    endtask

    // The first 17 and the first 31 slices of the workload, each count odd, so the last slice is a pair
    // alone. With 17 the lone slice waits a whole pair's time for lane 0. With 31 the pair before it still
    // waits for lane 2 when the lone slice is taken. SLICE_COUNT is read all through each frame. The
    // fetch reports the count once it has handed out every slice, so the new count must not show long
    // before the last slice's first burst is requested.
    task automatic odd_tail_frames();
      odd_tail_frame('{0, 3, 0, 3, 4, 4, 0, 0});
      odd_tail_frame('{0, 6, 0, 3, 7, 7, 0, 2});
    endtask

    task automatic odd_tail_frame(int boxes [$]);
      int last;
      longint requested;
      program_slices("workload", boxes);
      arm_slices("workload", boxes);
      note($sformatf("%0d slices of the workload, the last one alone", frame_positions.size()));
      slice_count_new = 12'(frame_positions.size());
      slice_count_cycle = -1;
      slice_count_watch = 1'b1;
      fork
        begin
          logic [31:0] value;
          logic [1:0] response;
          bit done;
          while (slice_count_watch) begin
            regs.read(SLICE_COUNT, value, response, done);
            if (done && value[11:0] == slice_count_new && slice_count_cycle < 0) begin
              slice_count_cycle = cycle;
            end
          end
        end
      join_none
      start_frame();
      finish_frame(120000);
      slice_count_watch = 1'b0;
      last = frame_positions[frame_positions.size() - 1];
      if (!memory.first_request.exists(last) || slice_count_cycle < 0) begin
        fail("no first request of the last slice or no new SLICE_COUNT seen");
      end else begin
        requested = memory.first_request[last];
        note($sformatf("SLICE_COUNT read %0d in cycle %0d, the last slice was first requested in cycle %0d",
                       slice_count_new, slice_count_cycle, requested));
        if (slice_count_cycle + SLICE_COUNT_LEAD < requested) begin
          fail($sformatf("SLICE_COUNT read %0d %0d cycles before the last slice was first requested, more than %0d",
                         slice_count_new, requested - slice_count_cycle, SLICE_COUNT_LEAD));
        end
      end
      wait_cycles(200);
    endtask

    // Slices picked out of cases by a rectangle each, alone on lane 0. Both have large negative Cg
    // residuals at quantization levels 0 and 1, whose coded values need 11 bits.
    task automatic single_slices();
      int boxes [$] = '{0, 0, 1, 1};
      note("single slices with 11-bit Cg values");
      run_slices("identical", boxes);
      run_slices("te_a", boxes);
    endtask

    // Bits per pixel 8, 10 and 12, and 16 refused.
    task automatic test_bpp();
      power_on();
      memory.latency = 200;
      run_case("bpp8");
      run_case("bpp10");
      run_case("bpp12");
      refused_case("bpp16");
    endtask

    // Fabric: random and held address ready, back-pressure, 4 KB crossings, error responses, stalls.
    task automatic test_fabric();
      power_on();
      memory.latency = 60;
      memory.junk_top_bits = 1'b1;
      note("address ready held high");
      run_case("cross4k");
      note("random address ready and data gaps");
      memory.arready_percent = 40;
      memory.rvalid_percent = 60;
      program_case("axi_errors");
      arm_case("axi_errors");
      start_frame(IRQ_ERROR_EN);
      finish_frame(60000);
      note("stalling fabric");
      memory.arready_percent = 100;
      memory.rvalid_percent = 100;
      memory.latency = 300;
      memory.stall_period = 1500;
      memory.stall_length = 700;
      run_case("stalls", 0, 80000);
    endtask

    // Junk on RDATA, RRESP and RLAST in every cycle with RVALID low, from power-on on: before the first
    // burst, between beats and bursts, and after the last. Two frames must match the model bit for bit
    // without AXI_ERROR, with the design's assertions on.
    task automatic test_idle_junk();
      longint bursts;
      memory.idle_junk = 1'b1;
      power_on();
      memory.latency = 60;
      memory.junk_top_bits = 1'b0;
      memory.arready_percent = 100;
      memory.rvalid_percent = 100;
      memory.stall_length = 0;
      panel.ready_percent = 100;
      panel.stall_length = 0;
      note("junk on the read data channel while m_axi_rvalid is low, before the first burst");
      wait_cycles(200);
      note("junk between bursts, fabric at full rate");
      run_case("smoke");
      note("junk between beats, random address ready and data gaps");
      memory.arready_percent = 40;
      memory.rvalid_percent = 60;
      run_case("reset_b");

      // watch the junk after the last burst
      bursts = memory.bursts_taken;
      wait_cycles(300);
      reg_expect(STATUS, 32'h0);
      reg_expect(FRAME_COUNT, frames_done);
      if (memory.outstanding != 0 || memory.bursts_taken != bursts) begin
        fail($sformatf("%0d bursts outstanding and %0d more taken after the last frame with junk",
                       memory.outstanding, memory.bursts_taken - bursts));
      end
      note($sformatf("junk in %0d cycles with m_axi_rvalid low, m_axi_rlast high in %0d of them", memory.junk_cycles,
                     memory.junk_last_cycles));
      memory.idle_junk = 1'b0;
      memory.arready_percent = 100;
      memory.rvalid_percent = 100;
    endtask

    // Identical slices on four encoders with the stream throttled.
    task automatic test_dsi_throttle();
      power_on();
      memory.latency = 300;
      panel.ready_percent = 45;
      panel.stall_period = 3000;
      panel.stall_length = 900;
      run_case("identical", 0, 80000);
    endtask

    // Full-rate fabric into every lane, a long stream stall, and tearing-effect edges at the end of the copy.
    task automatic test_pressure();
      power_on();

      // Bursts split at odd beats by 4 KB crossings arrive back to back for all eight rings, and
      // full noise at 6 bits per pixel drives every line into the skip rule.
      note("full-rate fabric with odd burst splits, lines at their budget");
      memory.latency = 60;
      run_case("skips", 0, 60000);

      // The stream stands still until every encoder has stopped taking pixels.
      note("stream stalled until the encoders stop taking pixels");
      memory.latency = 300;
      stalled_frame("queues");

      te_edge_sweep();
    endtask

    // Hold dsi_tready low from the start until the reads have stood still for a while, then release it.
    task automatic stalled_frame(string name);
      longint beats = -1;
      longint still = 0;
      longint limit;
      program_case(name);
      arm_case(name);
      panel.ready_percent = 0;
      start_frame();
      limit = cycle + 40000;
      while (still < 2000 && cycle < limit) begin
        wait_cycles(100);
        still = (memory.beats_taken == beats) ? still + 100 : 0;
        beats = memory.beats_taken;
      end
      if (still < 2000) begin
        fail($sformatf("frame %s kept reading memory with the stream stalled", name));
      end
      note($sformatf("reads stopped after %0d beats with %0d packets sent", memory.beats_taken, panel.packets));
      if (panel.packets != 0) begin
        fail($sformatf("frame %s sent %0d packets with dsi_tready low", name, panel.packets));
      end
      panel.ready_percent = 100;
      finish_frame(60000);
    endtask

    // Start frames whose bits per pixel alternate, with the tearing-effect edge moved across the end of the
    // settings copy one cycle at a time. The start command may follow the last word at once.
    task automatic te_edge_sweep();
      te_period = 2000;
      for (int offset = TE_SWEEP_FIRST; offset <= TE_SWEEP_LAST; offset++) begin
        string name = (offset % 2 == 0) ? "te_a" : "te_b";
        note($sformatf("tearing-effect edge %0d cycles after the START write", offset));
        program_case(name);
        arm_case(name);
        start_on_te(offset);
        finish_frame(60000);
      end
      te_period = 1000;
    endtask

    // Write START and let dsi_te rise a given number of cycles after the write is taken.
    task automatic start_on_te(int offset);
      fork
        start_frame();
        begin
          int taken = regs.writes_taken;
          while (regs.writes_taken == taken) @(negedge clk);

          // The pulse generator counts on falling edges, so move its count between them.
          @(posedge clk);
          te_count = te_period - offset;
        end
      join
    endtask

    // Core reset with bursts outstanding, a packet leaving, an address offered.
    task automatic test_core_resets();
      logic [31:0] status;
      longint limit;
      power_on();
      memory.latency = 300;
      reference_frame("rects_pairs");

      // bursts outstanding, frame started in the first register cycle after the reset
      note("rst_n with bursts outstanding, then a start at once");
      program_case("reset_a");
      arm_case("reset_a");
      start_frame(IRQ_DONE_EN | IRQ_ERROR_EN);
      limit = cycle + 20000;
      while (!(memory.outstanding >= 12 || cycle > limit)) @(negedge clk);
      if (memory.outstanding < 12) fail("no bursts outstanding before the core reset");
      note($sformatf("%0d bursts outstanding", memory.outstanding));
      pulse_rst();
      arm_case("reset_a");
      start_frame(IRQ_DONE_EN | IRQ_ERROR_EN);
      reg_expect(STATUS, BUSY | ABORTED, BUSY | ABORTED);
      finish_frame(60000, ABORTED);

      // a packet leaving on the stream
      note("rst_n with a packet leaving on DSI");
      panel.ready_percent = 30;
      program_case("reset_b");
      arm_case("reset_b");
      start_frame(IRQ_DONE_EN | IRQ_ERROR_EN);
      limit = cycle + 40000;
      while (!((panel.packet_words >= 3 && panel.packet_words < 20) || cycle > limit)) @(negedge clk);
      if (panel.packet_words < 3) fail("no packet in flight before the core reset");
      note($sformatf("packet in flight at word %0d", panel.packet_words));
      pulse_rst();
      limit = cycle + 2000;
      while (!(panel.packet_words == 0 || cycle > limit)) @(negedge clk);
      if (panel.packet_words != 0) fail("the packet cut by the core reset was not completed");
      wait_cycles(200);
      wait_status(BUSY | ABORTED, ABORTED, 200, status, "after rst_n");
      panel.ready_percent = 100;
      wait_cycles(2000);
      reg_write(STATUS, STICKY);

      // an address offered when the reset asserts
      note("rst_n with an address offered and not taken");
      memory.arready_percent = 0;
      arm_case("reset_b");
      start_frame();
      limit = cycle + 5000;
      while (!(m_axi_arvalid === 1'b1 || cycle > limit)) @(negedge clk);
      if (m_axi_arvalid !== 1'b1) fail("no address offered");
      wait_cycles(4);
      pulse_rst();
      wait_cycles(40);
      if (m_axi_arvalid !== 1'b1) fail("the offered address was withdrawn by the core reset");
      reg_expect(STATUS, ABORTED, BUSY | ABORTED);
      memory.arready_percent = 100;
      wait_cycles(600);
      reg_write(STATUS, STICKY);
      arm_case("reset_b");
      start_frame();
      finish_frame();

      repeat_frame("rects_pairs");

      // core and register resets together
      note("rst_n and reg_rst_n together with bursts outstanding");
      program_case("reset_a");
      arm_case("reset_a");
      start_frame();
      limit = cycle + 20000;
      while (!(memory.outstanding >= 12 || cycle > limit)) @(negedge clk);
      fork
        pulse_rst();
        pulse_reg();
      join
      reg_expect(RECT_ENABLE, 32'h0);
      reg_expect(STATUS, 32'h0, STICKY | BUSY);
      program_case("reset_a");
      arm_case("reset_a");
      start_frame();
      finish_frame();
    endtask

    // Power-on and core resets clear the core, so a frame started right after either must take its
    // bursts and send its stream words in the same cycles, counted from its first burst.
    longint reference_requests [$];
    longint reference_words [$];

    task automatic timed_frame(string name);
      program_case(name);
      arm_case(name);
      start_frame();
      finish_frame(60000);
      if (memory.request_cycles.size() == 0) begin
        fail($sformatf("frame %s requested no burst", name));
      end
    endtask

    task automatic reference_frame(string name);
      note($sformatf("frame %s right after power-on, for timing", name));
      timed_frame(name);
      reference_requests.delete();
      reference_words.delete();
      foreach (memory.request_cycles[i]) begin
        reference_requests.push_back(memory.request_cycles[i] - memory.request_cycles[0]);
      end
      foreach (panel.word_cycles[i]) begin
        reference_words.push_back(panel.word_cycles[i] - memory.request_cycles[0]);
      end
    endtask

    task automatic repeat_frame(string name);
      int mismatches = 0;
      longint first;
      note($sformatf("frame %s right after rst_n, timed against the one after power-on", name));
      pulse_rst();
      wait_cycles(40);
      timed_frame(name);
      if (memory.request_cycles.size() != reference_requests.size()
          || panel.word_cycles.size() != reference_words.size()) begin
        fail($sformatf("frame %s took %0d bursts and %0d stream words after power-on, %0d and %0d after rst_n", name,
                       reference_requests.size(), reference_words.size(), memory.request_cycles.size(),
                       panel.word_cycles.size()));
        return;
      end
      first = memory.request_cycles[0];
      foreach (reference_requests[i]) begin
        if (memory.request_cycles[i] - first != reference_requests[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("burst %0d of frame %s came %0d cycles after the first after power-on, %0d after rst_n", i,
                           name, reference_requests[i], memory.request_cycles[i] - first));
          end
        end
      end
      foreach (reference_words[i]) begin
        if (panel.word_cycles[i] - first != reference_words[i]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("stream word %0d of frame %s came %0d cycles after the first burst after power-on, %0d after rst_n",
                           i, name, reference_words[i], panel.word_cycles[i] - first));
          end
        end
      end
      note($sformatf("frame %s repeated with %0d differences in %0d bursts and %0d words", name, mismatches,
                     reference_requests.size(), reference_words.size()));
    endtask

    // Register reset in mid-traffic, power-on, test and all resets in mid-frame.
    task automatic test_other_resets();
      logic [31:0] data;
      logic [31:0] status;
      power_on();
      memory.latency = 200;

      // register reset at its minimum length with register traffic, frame going on
      note("reg_rst_n during a frame with register traffic");
      program_case("reset_b");
      arm_case("reset_b");
      start_frame();
      wait_cycles(3000);
      background_reads = 1'b1;
      fork
        begin
          logic [31:0] value;
          logic [1:0] response;
          bit done;
          while (background_reads) begin
            regs.read(STATUS, value, response, done);
          end
        end
      join_none
      wait_cycles(37);
      background_reads = 1'b0;
      pulse_reg();
      reg_expect(ID, ID_VALUE);
      reg_expect(CTRL, 32'h0);
      reg_expect(BASE_LO, 32'h0);
      reg_expect(RECT_ENABLE, 32'h0);
      reg_expect(RECT_BASE, 32'h0);
      wait_frame_packets(40000);
      wait_status(BUSY, 32'h0, 2000, status, "frame after reg_rst_n");
      void'(panel.check_complete());
      void'(memory.check_beats(frame_positions, 4));
      frames_done++;
      reg_expect(FRAME_COUNT, frames_done);
      reg_write(STATUS, STICKY);
      run_case("reset_b");

      // power-on reset alone in mid-frame
      note("por_n alone during a frame");
      program_case("reset_a");
      arm_case("reset_a");
      start_frame();
      wait_cycles(5000);
      pulse_por();
      reg_expect(STATUS, 32'h0);
      reg_expect(BASE_LO, 32'h0);
      reg_expect(FRAME_COUNT, 32'h0);
      if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) fail("BIST outputs not cleared by por_n");
      run_case("reset_b");

      // test reset alone in mid-frame, and a BIST start in func mode at once
      note("test_rst_n alone during a frame");
      program_case("reset_a");
      arm_case("reset_a");
      start_frame();
      wait_cycles(4000);
      pulse_test();
      pulse_start();
      finish_frame();
      if (mbist_done !== 1'b0) fail("mbist_done rose after a start in func mode");

      // all four together at the minimum lengths in mid-frame
      note("all resets together during a frame");
      program_case("reset_a");
      arm_case("reset_a");
      start_frame();
      wait_cycles(4000);
      pulse_all();
      reg_expect(ID, ID_VALUE);
      reg_expect(STATUS, 32'h0);
      run_case("reset_b");
    endtask

    task automatic wait_frame_packets(int timeout);
      longint limit = cycle + timeout;
      int want = 16 * int'(frame_cfg[CFG_TOUCHED]);
      while (!(panel.packets >= want || cycle > limit)) @(negedge clk);
      if (panel.packets < want) begin
        fail($sformatf("frame %s sent %0d of %0d packets", frame_name, panel.packets, want));
      end
    endtask

    // Start from a random state, power-on reset alone at its minimum length, then all four.
    task automatic test_random_start();
      note("random start, por_n alone at its minimum length");
      rst_n_drive = 1'b1;
      reg_rst_n_drive = 1'b1;
      test_rst_n_drive = 1'b1;
      -> pins_changed;
      wait_cycles(16);
      por_n_drive = 1'b1;
      -> pins_changed;
      after_power_on();
      reg_expect(ID, ID_VALUE);
      reg_expect(STATUS, 32'h0);
      reg_expect(CTRL, 32'h0);
      reg_expect(FRAME_COUNT, 32'h0);
      if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) fail("BIST outputs not cleared by por_n");
      if (dsi_tvalid !== 1'b0 || m_axi_arvalid !== 1'b0) fail("stream or read master active after por_n");
      memory.latency = 100;
      run_case("reset_b");
      pulse_all();
      reg_expect(ID, ID_VALUE);
      run_case("reset_b");
    endtask

    // Resets in each cycle of the settings copy and of the BIST done crossing.
    task automatic test_crossings();
      logic [31:0] status;
      int misses;
      power_on();
      memory.latency = 40;
      te_period = 200;

      // core reset across the settings copy
      note("rst_n in each cycle of the settings copy");
      program_case("reset_b");
      misses = 0;
      for (int offset = 0; offset < 48; offset++) begin
        start_at_offset(offset, 1);
        wait_cycles(40);
        read_status(status);
        if ((status & (BUSY | ABORTED)) !== ABORTED) begin
          misses++;
          if (misses <= 3) begin
            fail($sformatf("rst_n %0d cycles into the settings copy left STATUS at %h", offset, status));
          end
          wait_status(BUSY, 32'h0, 40000, status, "frame left running");
        end
        reg_write(STATUS, STICKY);
        wait_cycles(400);
      end
      if (misses > 0) begin
        note($sformatf("rst_n in the settings copy: %0d of 48 offsets did not abort the frame", misses));
      end

      // register reset across the settings copy
      note("reg_rst_n in each cycle of the settings copy");
      for (int offset = 0; offset < 48; offset++) begin
        reg_write(RECT_ENABLE, 32'h0);
        start_at_offset(offset, 2);
        reg_expect(RECT_ENABLE, 32'h0);
        reg_expect(BPP, 32'h0);
        wait_status(BUSY, 32'h0, 3 * te_period, status, $sformatf("reg_rst_n %0d cycles into the copy", offset));
        reg_write(STATUS, STICKY);
        program_small_frame();
        check_empty_frame();
      end

      // all resets across the settings copy
      note("all resets in each second cycle of the settings copy");
      for (int offset = 0; offset < 48; offset += 2) begin
        reg_write(RECT_ENABLE, 32'h0);
        start_at_offset(offset, 3);
        reg_expect(STATUS, 32'h0);
        reg_expect(RECT_ENABLE, 32'h0);
        program_small_frame();
        check_empty_frame();
      end
      te_period = 1000;
      run_case("reset_b");

      // test and core resets across the BIST done crossing
      bist_done_crossing();
    endtask

    // Write valid settings of one slice, with every rectangle disabled.
    task automatic program_small_frame();
      reg_write(BASE_LO, 32'h0);
      reg_write(STRIDE, 32'd1440);
      reg_write(GEOMETRY, 32'h0101);
      reg_write(BPP, 32'd8);
      reg_write(RECT_ENABLE, 32'h0);
    endtask

    // Start a frame and assert a reset a given number of cycles after the START write is taken.
    task automatic start_at_offset(int offset, int which);
      logic [1:0] response;
      bit done;
      fork
        begin
          memory.start_frame();
          regs.write(CTRL, START | IRQ_DONE_EN, 4'hf, response, done);
        end
        begin
          int taken = regs.writes_taken;
          while (regs.writes_taken == taken) @(negedge clk);
          wait_cycles(offset);
          case (which)
            1: pulse_rst();
            2: pulse_reg();
            default: pulse_all();
          endcase

          // The frame may or may not have reached the core, so its count is unknown.
          frame_count_known = 1'b0;
        end
      join
    endtask

    // Hold mbist_start high for some test-clock cycles from now.
    task automatic pulse_start(int length = 4);
      mbist_start_drive = 1'b1;
      -> pins_changed;
      wait_scan_cycles(length);
      mbist_start_drive = 1'b0;
      -> pins_changed;
    endtask

    // Run BIST to its end and check the result in the first test-clock cycle of done.
    task automatic bist_run(logic [19:0] expected, bit at_once = 1'b0, int timeout_scan = 800);
      int start_length = at_once ? 8 : 4;
      int rises = bist_done_rises;
      longint started;
      bist_expect = expected;
      bist_expect_known = 1'b1;
      sram_fault_pkg::fault_epoch++;
      if (!at_once) begin
        @(negedge scan_clk);
      end
      started = scan_cycle;
      pulse_start(start_length);
      while (bist_done_rises == rises && scan_cycle < started + timeout_scan) begin
        wait_scan_cycles(1);
      end
      if (bist_done_rises == rises) begin
        fail($sformatf("BIST did not end in %0d test-clock cycles", timeout_scan));
      end else begin
        bist_duration = bist_done_scan_cycle - started;
        note($sformatf("BIST done after %0d test-clock cycles, mbist_fail %h", bist_duration, mbist_fail));
      end
    endtask

    task automatic enter_bist();
      wait_cycles(20);
      mbist_mode_drive = 1'b1;
      -> pins_changed;
      wait_cycles(20);
      expect_not_aborted("mbist_mode rose with no frame running");
    endtask

    // A rise of mbist_mode while BUSY is 0 must leave ABORTED clear.
    task automatic expect_not_aborted(string what);
      logic [31:0] status;
      reg_read(STATUS, status);
      if ((status & (BUSY | ABORTED)) != 0) begin
        fail($sformatf("%s: STATUS %h, expected BUSY and ABORTED clear", what, status));
      end
    endtask

    // Return to func mode with a core reset, as required after BIST.
    task automatic leave_bist();
      wait_cycles(20);
      mbist_mode_drive = 1'b0;
      -> pins_changed;
      wait_cycles(20);
      pulse_rst();
      wait_cycles(20);
    endtask

    // Reset the test controller, then the core, at each test-clock cycle around the done crossing.
    task automatic bist_done_crossing();
      longint duration;
      sram_fault_pkg::clear_faults();
      sram_fault_pkg::set_fault(7, 100, 3, 1'b1, 1);
      enter_bist();
      bist_run(20'h00080);
      duration = bist_duration;
      note($sformatf("reference run takes %0d test-clock cycles", duration));
      for (int offset = -4; offset <= 2; offset++) begin
        note($sformatf("test_rst_n at %0d test-clock cycles from done", offset));
        bist_interrupted(duration, offset, 1);
      end
      for (int offset = -3; offset <= 1; offset++) begin
        note($sformatf("rst_n at %0d test-clock cycles from done", offset));
        bist_interrupted(duration, offset, 0);
      end
      bist_run(20'h00080);
      leave_bist();
      sram_fault_pkg::clear_faults();
    endtask

    task automatic bist_interrupted(longint duration, int offset, bit test_reset);
      longint started;
      bist_expect = 20'h00080;
      bist_expect_known = 1'b1;
      sram_fault_pkg::fault_epoch++;
      @(negedge scan_clk);
      started = scan_cycle;
      pulse_start();
      while (scan_cycle < started + duration + offset - 1) begin
        wait_scan_cycles(1);
      end
      if (test_reset) begin
        test_rst_n_drive = 1'b0;
        -> pins_changed;
        wait_scan_cycles(4);
        test_rst_n_drive = 1'b1;
        -> pins_changed;
        if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) begin
          fail("mbist_done or mbist_fail not cleared by test_rst_n");
        end
      end else begin
        pulse_rst();
      end
      wait_scan_cycles(40);
    endtask

    // Hold mbist_start high for three runs' time. Only its rising edge starts a run, so done must rise
    // as early as after a short start, and hold when the start falls.
    task automatic bist_held_start();
      longint started;
      longint duration = bist_duration;
      int rises = bist_done_rises;
      note($sformatf("BIST start held high for %0d test-clock cycles", 3 * duration));
      sram_fault_pkg::set_fault(11, 60, 30, 1'b0, 1);
      bist_expect = 20'h00800;
      bist_expect_known = 1'b1;
      sram_fault_pkg::fault_epoch++;
      @(negedge scan_clk);
      started = scan_cycle;
      mbist_start_drive = 1'b1;
      -> pins_changed;
      wait_scan_cycles(3 * duration);
      if (bist_done_rises == rises) begin
        fail($sformatf("mbist_done did not rise in %0d test-clock cycles with mbist_start held high", 3 * duration));
      end else if (bist_done_scan_cycle - started > duration + 8) begin
        fail($sformatf("mbist_done rose %0d test-clock cycles after a held start, a run takes %0d",
                       bist_done_scan_cycle - started, duration));
      end
      mbist_start_drive = 1'b0;
      -> pins_changed;
      wait_scan_cycles(40);
      if (mbist_done !== 1'b1 || mbist_fail !== 20'h00800) begin
        fail($sformatf("the fall of mbist_start changed the result to done %b, fail %h", mbist_done, mbist_fail));
      end
      sram_fault_pkg::clear_faults();
    endtask

    // With mbist_start held high and no run going, a test_rst_n pulse counts as a new rising edge of the
    // start. The held start runs once with a fault in SRAM 5, then the pulse must run BIST again with a
    // fault in SRAM 16 alone.
    task automatic bist_reset_start();
      longint released;
      longint duration = bist_duration;
      int rises;
      note("test_rst_n with mbist_start held high after its run");

      // run once on the held start
      sram_fault_pkg::clear_faults();
      sram_fault_pkg::set_fault(5, 200, 33, 1'b1, 1);
      bist_expect = 20'h00020;
      bist_expect_known = 1'b1;
      rises = bist_done_rises;
      @(negedge scan_clk);
      mbist_start_drive = 1'b1;
      -> pins_changed;
      wait_scan_cycles(int'(duration) + 40);
      if (bist_done_rises != rises + 1 || mbist_done !== 1'b1 || mbist_fail !== 20'h00020) begin
        fail($sformatf("held start: %0d runs ended, mbist_done %b, mbist_fail %h, expected one run with %h",
                       bist_done_rises - rises, mbist_done, mbist_fail, 20'h00020));
      end

      // pulse the test reset with the start still high
      sram_fault_pkg::clear_faults();
      sram_fault_pkg::set_fault(16, 90, 70, 1'b0, 2);
      bist_expect = 20'h10000;
      rises = bist_done_rises;
      pulse_test();
      released = scan_cycle;
      if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) begin
        fail($sformatf("test_rst_n with mbist_start held: mbist_done %b and mbist_fail %h after the release",
                       mbist_done, mbist_fail));
      end
      while (bist_done_rises == rises && scan_cycle < released + duration + 40) begin
        wait_scan_cycles(1);
      end
      if (bist_done_rises == rises) begin
        fail($sformatf("test_rst_n with mbist_start held: no BIST run ended in %0d test-clock cycles",
                       duration + 40));
      end else if (bist_done_scan_cycle - released > duration + 8) begin
        fail($sformatf("test_rst_n with mbist_start held: mbist_done rose %0d test-clock cycles after the release, a run takes %0d",
                       bist_done_scan_cycle - released, duration));
      end else begin
        note($sformatf("run after the release done in %0d test-clock cycles, mbist_fail %h",
                       bist_done_scan_cycle - released, bist_fail_at_done));
      end

      // drop the start, the result holds
      mbist_start_drive = 1'b0;
      -> pins_changed;
      wait_scan_cycles(40);
      if (mbist_done !== 1'b1 || mbist_fail !== 20'h10000) begin
        fail($sformatf("test_rst_n with mbist_start held: mbist_done %b and mbist_fail %h after the start fell, expected %h",
                       mbist_done, mbist_fail, 20'h10000));
      end
      sram_fault_pkg::clear_faults();
    endtask

    // Memory BIST: passing, failing SRAMs by number, last-read fault, starts in func mode.
    task automatic test_bist();
      logic [19:0] several;
      power_on();
      sram_fault_pkg::clear_faults();
      for (int i = 0; i < 20; i++) begin
        if (sram_fault_pkg::instances[i] != 1) begin
          fail($sformatf("SRAM %0d has %0d models in the design", i, sram_fault_pkg::instances[i]));
        end
      end

      // every SRAM passes
      note("BIST on all SRAMs, no fault");
      enter_bist();
      bist_run(20'h0);

      // a start with mbist_mode at 0 is ignored
      note("BIST start in func mode");
      mbist_mode_drive = 1'b0;
      -> pins_changed;
      wait_cycles(20);
      @(negedge scan_clk);
      pulse_start();
      wait_scan_cycles(400);
      if (mbist_done !== 1'b1 || mbist_fail !== 20'h0) fail("a start in func mode changed the BIST result");
      mbist_mode_drive = 1'b1;
      -> pins_changed;
      wait_cycles(20);
      expect_not_aborted("mbist_mode rose again with no frame running");

      // several SRAMs fail
      note("BIST with stuck bits in SRAMs 1, 4, 9 and 14");
      sram_fault_pkg::set_fault(1, 0, 0, 1'b1, 1);
      sram_fault_pkg::set_fault(4, 77, 63, 1'b1, 1);
      sram_fault_pkg::set_fault(9, 128, 127, 1'b0, 1);
      sram_fault_pkg::set_fault(14, 255, 5, 1'b1, 1);
      several = 20'h0;
      several[1] = 1'b1;
      several[4] = 1'b1;
      several[9] = 1'b1;
      several[14] = 1'b1;
      bist_run(several);
      sram_fault_pkg::clear_faults();
      note("BIST with stuck bits in SRAMs 0, 12 and 18");
      sram_fault_pkg::set_fault(0, 31, 100, 1'b0, 1);
      sram_fault_pkg::set_fault(12, 200, 40, 1'b1, 1);
      sram_fault_pkg::set_fault(18, 3, 17, 1'b0, 1);
      several = 20'h0;
      several[0] = 1'b1;
      several[12] = 1'b1;
      several[18] = 1'b1;
      bist_run(several);
      sram_fault_pkg::clear_faults();

      // A word stuck at 0 from its third read on passes both r0 reads and fails only down(r1, w0).
      note("BIST with SRAM 3 failing from its third read");
      sram_fault_pkg::set_fault(3, 100, 7, 1'b0, 3);
      bist_run(20'h00008);
      sram_fault_pkg::clear_faults();

      // fault on the last read of the last March element
      note("BIST with SRAM 19 failing on its last read");
      sram_fault_pkg::set_fault(19, 255, 63, 1'b1, 5);
      bist_run(20'h80000);
      sram_fault_pkg::clear_faults();

      // a start held high runs BIST once, and again after a test reset
      bist_held_start();
      bist_reset_start();

      // test reset during a run, then a start right after a test reset
      note("test_rst_n during a BIST run");
      bist_expect_known = 1'b0;
      @(negedge scan_clk);
      pulse_start();
      wait_scan_cycles(100);
      pulse_test();
      if (mbist_done !== 1'b0 || mbist_fail !== 20'h0) fail("BIST outputs not cleared by test_rst_n");
      wait_scan_cycles(400);
      note("BIST start in the first test-clock cycle after test_rst_n");
      sram_fault_pkg::set_fault(6, 9, 9, 1'b1, 1);
      pulse_test();
      bist_run(20'h00040, 1'b1);
      sram_fault_pkg::clear_faults();

      // back to frames
      note("frame after BIST");
      leave_bist();
      run_case("reset_b");
    endtask

    // Fail each SRAM in turn with one stuck bit, at another word and bit each time. The first faulty read
    // moves through the five reads of a word, with the value that this read does not expect, so that each
    // March element in turn is the first to see a fault.
    task automatic test_bist_each();
      logic [19:0] expected;
      power_on();
      sram_fault_pkg::clear_faults();
      for (int i = 0; i < 20; i++) begin
        if (sram_fault_pkg::instances[i] != 1) begin
          fail($sformatf("SRAM %0d has %0d models in the design", i, sram_fault_pkg::instances[i]));
        end
        if (sram_fault_pkg::data_bits[i] != 64 && sram_fault_pkg::data_bits[i] != 128) begin
          fail($sformatf("SRAM %0d has a model of %0d-bit words", i, sram_fault_pkg::data_bits[i]));
          return;
        end
      end
      enter_bist();
      for (int n = 0; n < 20; n++) begin
        int address = (37 * n + 11) % 256;
        int bit_index = (29 * n + 3) % sram_fault_pkg::data_bits[n];
        int first_read = 1 + n % 5;
        bit value = first_read[0];
        sram_fault_pkg::clear_faults();
        sram_fault_pkg::set_fault(n, address, bit_index, value, first_read);
        expected = 20'h1 << n;
        bist_run(expected, 1'b0, 400);
        note($sformatf("SRAM %0d %s: word %0d bit %0d stuck at %0d from read %0d, mbist_fail %h in the first cycle of done",
                       n, sram_fault_pkg::instance_path[n], address, bit_index, value, first_read, bist_fail_at_done));

        // The other 19 bits must stay low while the result holds.
        wait_scan_cycles(8);
        if (mbist_done !== 1'b1 || mbist_fail !== expected) begin
          fail($sformatf("SRAM %0d: mbist_done %b and mbist_fail %h after the result, expected %h", n, mbist_done,
                         mbist_fail, expected));
        end
      end
      sram_fault_pkg::clear_faults();
      leave_bist();
    endtask

    // placement edges
    longint start_posted = 0;
    longint start_handshake = 0;
    longint mode_edge = 0;
    int register_latency = 1;
    int refusal_window = 3000;

    // Follow the register port until the START write has handshaken on both channels, and keep the clk
    // edge that took it. The port is read in the middle of a reg_clk_phase-high cycle, where it already
    // holds the values that the closing edge samples.
    task automatic wait_start_handshake();
      bit address_taken = 1'b0;
      bit data_taken = 1'b0;
      longint limit = cycle + 4000;
      while (!(address_taken && data_taken) && cycle < limit) begin
        @(negedge clk);
        if (reg_clk_phase === 1'b1) begin
          if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_awaddr[11:2] == CTRL[11:2]) begin
            address_taken = 1'b1;
          end
          if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1 && s_axil_wdata[0] === 1'b1
              && s_axil_wstrb[0] === 1'b1) begin
            data_taken = 1'b1;
          end
        end
      end
      start_handshake = cycle + 1;
      if (!(address_taken && data_taken)) begin
        fail("no START handshake seen on the register port in 4000 cycles");
      end
    endtask

    // Wait for the middle of the reg_clk_phase-high cycle that ends on clk edge `target`.
    task automatic wait_before_edge(longint target);
      do begin
        @(negedge clk);
      end while (!(reg_clk_phase === 1'b1 && cycle + 1 >= target));
      if (cycle + 1 != target) begin
        fail($sformatf("clk edge %0d is not a reg_clk edge, the bench reached clk edge %0d", target, cycle + 1));
      end
    endtask

    // Write CTRL with START so that its handshake falls on a planned reg_clk edge, as a frame's start or
    // alone. With a move, mbist_mode goes to the new level in the middle of the reg_clk cycle that ends on
    // edge S, and the handshake falls on S + offset. Two clk edges make one reg_clk cycle.
    task automatic start_placed(logic [31:0] control, bit frame, bit move = 1'b0, logic mode = 1'b0,
                                int offset = 0);
      longint planned;
      first_arvalid_cycle = -1;
      first_tvalid_cycle = -1;
      first_irq_cycle = -1;
      irq_rise_cycle = 0;
      if (move && mbist_mode_drive === mode) begin
        fail($sformatf("mbist_mode is at %b already, no edge to place the START against", mode));
      end

      // choose the edges
      regs.wait_sample();
      planned = cycle + 1 + 2 * (register_latency + 2);
      start_posted = planned - 2 * register_latency;
      mode_edge = planned - 2 * offset;

      // post the write, move the pin and watch the port
      fork
        begin
          wait_before_edge(start_posted);
          if (frame) begin
            start_frame(control & ~START);
          end else begin
            reg_write(CTRL, control);
          end
        end
        begin
          if (move) begin
            wait_before_edge(mode_edge);
            mbist_mode_drive = mode;
            -> pins_changed;
          end
        end
        wait_start_handshake();
      join

      // check the placement
      if (move) begin
        if (start_handshake != planned) begin
          fail($sformatf("START handshake on clk edge %0d, planned on %0d with mbist_mode first sampled at %0d",
                         start_handshake, planned, mode_edge));
        end else begin
          note($sformatf("mbist_mode to %b before reg_clk edge S (clk edge %0d), START handshake at %s (clk edge %0d)",
                         mode, mode_edge, (offset == 0) ? "S" : $sformatf("S + %0d", offset), start_handshake));
        end
      end
    endtask

    // Write a START that the BIST must refuse and check the refusal at the ports.
    task automatic refused_start(string what, logic [31:0] control, bit move = 1'b0, logic mode = 1'b0,
                                 int offset = 0);
      note(what);
      panel.disarm();
      memory.start_frame();
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high before the START", what));
      end
      start_placed(control, 1'b0, move, mode, offset);
      expect_refused(what, control & IRQ_ERROR_EN);
    endtask

    // Poll STATUS through the refusal window and watch the read master and the stream, then check the
    // sticky bits and irq against the error enable, and clear STATUS.
    task automatic expect_refused(string what, logic [31:0] enables);
      logic [31:0] status;
      longint limit = start_handshake + refusal_window;
      longint busy_cycle = -1;
      int reads = 0;
      int busy_reads = 0;

      // expect irq with the enable
      if (enables != 0) begin
        wait_cycles(8);
        if (irq !== 1'b1) begin
          fail($sformatf("%s: irq low 8 cycles after the START that must be refused, with IRQ_ERROR_EN", what));
        end
      end

      // Wait before each read, not after it. One simulator drops what a loop pass writes when a wait
      // follows the write in the same pass.
      while (cycle < limit) begin
        wait_cycles(64);
        reg_read(STATUS, status);
        reads++;
        if (status[0] !== 1'b0) begin
          busy_reads++;
          if (busy_cycle < 0) begin
            busy_cycle = cycle - start_handshake;
          end
        end
      end
      if (busy_reads > 0) begin
        fail($sformatf("%s: BUSY read 1 in %0d of %0d reads, first %0d cycles after the handshake, expected refused",
                       what, busy_reads, reads, busy_cycle));
      end

      // check for no traffic
      if (first_arvalid_cycle >= 0) begin
        fail($sformatf("%s: m_axi_arvalid rose %0d cycles after the START handshake, expected refused", what,
                       first_arvalid_cycle - start_handshake));
      end
      if (first_tvalid_cycle >= 0) begin
        fail($sformatf("%s: dsi_tvalid rose %0d cycles after the START handshake, expected refused", what,
                       first_tvalid_cycle - start_handshake));
      end

      // check the sticky bits
      read_status(status);
      if ((status & START_REFUSED) == 0) begin
        fail($sformatf("%s: STATUS.START_REFUSED not set, STATUS %h", what, status));
      end
      if ((status & CONFIG_ERROR) != 0) begin
        fail($sformatf("%s: STATUS.CONFIG_ERROR set, the BIST refusal must come first", what));
      end
      if ((status & (DONE | AXI_ERROR)) != 0) begin
        fail($sformatf("%s: STATUS %h holds DONE or AXI_ERROR", what, status));
      end
      if ((status & ABORTED) != 0) begin
        fail($sformatf("%s: STATUS.ABORTED set, STATUS %h, expected clear with no frame running", what, status));
      end

      // Let a frame that the START ran come to its end, so that the next step is judged on its own. Its
      // count is left unknown, because a frame run with the memories given to the BIST may not end well.
      if (busy_reads > 0 || (status & BUSY) != 0) begin
        wait_status(BUSY, 32'h0, 60000, status, $sformatf("%s: frame run by the START", what));
        frame_count_known = 1'b0;
      end

      // check irq without the enable
      if (enables == 0 && (status & START_REFUSED) != 0) begin
        if (irq_rise_cycle != 0 || irq !== 1'b0) begin
          fail($sformatf("%s: irq rose for START_REFUSED with IRQ_ERROR_EN clear", what));
        end
        reg_write(CTRL, IRQ_ERROR_EN);
        wait_cycles(8);
        if (irq !== 1'b1) begin
          fail($sformatf("%s: irq low with START_REFUSED once IRQ_ERROR_EN was set", what));
        end
      end

      // clear the refusal
      reg_write(CTRL, 32'h0);
      reg_write(STATUS, STICKY);
      wait_cycles(8);
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high after START_REFUSED was cleared", what));
      end
      if (busy_reads == 0 && first_arvalid_cycle < 0 && first_tvalid_cycle < 0) begin
        note($sformatf("refused, no traffic for %0d cycles after the START handshake", cycle - start_handshake));
      end
    endtask

    // Read STATUS right after a placed START that must be taken.
    task automatic expect_taken(string what, output bit taken);
      logic [31:0] status;
      reg_read(STATUS, status);
      taken = (status & (BUSY | START_REFUSED)) === BUSY;
      if (!taken) begin
        fail($sformatf("%s: STATUS %h after the START, expected BUSY without START_REFUSED", what, status));
      end
    endtask

    // Read STATUS after reg_clk edge S + 2 of a rise over a running frame, where S is clk edge `sync_edge`.
    // ABORTED must be set. With the error enable irq must rise on S + 2 or within two reg_clk cycles after
    // it, and without the enable it must stay low.
    task automatic expect_aborted(string what, longint sync_edge, logic [31:0] enables,
                                  output logic [31:0] status);
      longint aborted_edge = sync_edge + 4;
      while (cycle < aborted_edge + 2) begin
        @(negedge clk);
      end
      reg_read(STATUS, status);
      if ((status & ABORTED) == 0) begin
        fail($sformatf("%s: STATUS.ABORTED not set after reg_clk edge S + 2, STATUS %h", what, status));
      end

      // irq on edge S + 2 with the enable
      if ((enables & IRQ_ERROR_EN) == 0) begin
        if (first_irq_cycle >= 0) begin
          fail($sformatf("%s: irq rose after clk edge %0d with IRQ_ERROR_EN clear", what, first_irq_cycle));
        end else begin
          note($sformatf("STATUS %h after reg_clk edge S + 2, irq low without IRQ_ERROR_EN", status));
        end
      end else if (first_irq_cycle < 0) begin
        fail($sformatf("%s: irq low after reg_clk edge S + 2 (clk edge %0d) with IRQ_ERROR_EN", what, aborted_edge));
      end else if (first_irq_cycle < aborted_edge || first_irq_cycle > aborted_edge + 4) begin
        fail($sformatf("%s: irq rose after clk edge %0d, expected on reg_clk edge S + 2 (clk edge %0d)", what,
                       first_irq_cycle, aborted_edge));
      end else begin
        note($sformatf("STATUS %h after reg_clk edge S + 2, irq high %0d clk cycles after that edge", status,
                       first_irq_cycle - aborted_edge));
      end
    endtask

    // Clear STATUS and the enables after an aborted frame and its core reset.
    task automatic clear_aborted(string what);
      reg_write(CTRL, 32'h0);
      reg_write(STATUS, STICKY);
      wait_cycles(8);
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high after STATUS was cleared", what));
      end
      reg_expect(STATUS, 32'h0, STICKY | BUSY);
    endtask

    // Wait until the sink has taken a number of whole packets.
    task automatic wait_packets(int count, int timeout);
      longint limit = cycle + timeout;
      while (panel.packets < count && cycle < limit) begin
        wait_cycles(16);
      end
      if (panel.packets < count) begin
        fail($sformatf("frame %s sent %0d packets in %0d cycles, expected %0d", frame_name, panel.packets, timeout,
                       count));
      end
    endtask

    // A START while the memories belong to the BIST is refused, with mbist_mode held at 1 and during a BIST
    // run. Each edge of mbist_mode is then met by a START at both ends of its refusal window, and the first
    // frame after a fall runs without a core reset. The START taken at S on a rise and a frame already
    // running at a rise are both marked ABORTED.
    task automatic test_start_in_bist();
      logic [31:0] status;
      longint lead;
      bit taken;
      power_on();
      memory.latency = 200;
      sram_fault_pkg::clear_faults();

      // Time an accepted start. The register master's delay from a posted write to its handshake is
      // measured here, and every placed START is planned with it.
      note("frame in func mode, cycles from the register write to the handshake and to the first burst");
      program_case("reset_b");
      arm_case("reset_b");
      start_placed(START | IRQ_DONE_EN, 1'b1);
      register_latency = int'(start_handshake - start_posted) / 2;
      note($sformatf("START posted before clk edge %0d handshakes on clk edge %0d, %0d reg_clk cycles later",
                     start_posted, start_handshake, register_latency));
      if (register_latency < 1 || register_latency > 4 || start_handshake % 2 != start_posted % 2) begin
        fail($sformatf("START posted before clk edge %0d handshakes on clk edge %0d, no placement can be planned",
                       start_posted, start_handshake));
        register_latency = 1;
      end
      finish_frame();
      if (first_arvalid_cycle < 0 || first_arvalid_te_cycle < start_handshake) begin
        fail("the frame in func mode showed no m_axi_arvalid after a tearing-effect edge that followed its START");
        refusal_window = 3 * te_period;
      end else begin
        // An accepted START waits for the settings copy and then for the next tearing-effect edge, at most
        // one period, before its first burst. Two periods and twice the measured lead leave a margin.
        lead = first_arvalid_cycle - first_arvalid_te_cycle;
        refusal_window = 2 * te_period + 2 * int'(lead);
        note($sformatf("m_axi_arvalid %0d cycles after dsi_te rose and %0d after the START handshake", lead,
                       first_arvalid_cycle - start_handshake));
        note($sformatf("refused starts are watched for %0d cycles", refusal_window));
      end

      // refuse with mbist_mode held
      note("BIST run, then starts with mbist_mode held at 1");
      enter_bist();
      bist_run(20'h0);
      program_case("reset_a");
      refused_start("START with valid settings and IRQ_ERROR_EN clear, mbist_mode at 1", START);
      program_case("refuse_bpp5");
      if (cfg[CFG_REFUSED] !== 32'h1) begin
        fail("case refuse_bpp5 is not refused by the model");
      end
      refused_start("START with invalid settings and IRQ_ERROR_EN set, mbist_mode at 1", START | IRQ_ERROR_EN);

      // refuse during a BIST run
      program_case("reset_a");
      fork
        bist_run(20'h0);
        begin
          wait_scan_cycles(40);
          if (mbist_done !== 1'b0) begin
            fail("BIST run not under way when the START was written");
          end
          refused_start("START during a BIST run", START | IRQ_ERROR_EN);
        end
      join

      // refuse at S + 1 on both edges
      refused_start("mbist_mode falls, START handshake at S + 1", START | IRQ_ERROR_EN, 1'b1, 1'b0, 1);
      refused_start("mbist_mode rises, START handshake at S + 1", START | IRQ_ERROR_EN, 1'b1, 1'b1, 1);

      // Run BIST again right before the fall, so that the SRAMs come back to the frame from a BIST run
      // with no core reset between them.
      note("BIST run, then the first START that a fall of mbist_mode lets through");
      bist_run(20'h0);
      program_case("reset_a");
      arm_case("reset_a");
      start_placed(START | IRQ_DONE_EN, 1'b1, 1'b1, 1'b0, 2);
      expect_taken("mbist_mode falls, START handshake at S + 2", taken);
      finish_frame();

      // Take the last START before a rise with no slice enabled, because the frame's output is undefined
      // and only its start, its mark and its end are checked. It needs a core reset afterwards.
      note("mbist_mode rises, START handshake at S with IRQ_ERROR_EN, frame without slices");
      program_small_frame();
      panel.disarm();
      memory.start_frame();
      start_placed(START | IRQ_ERROR_EN, 1'b0, 1'b1, 1'b1, 0);
      expect_taken("mbist_mode rises, START handshake at S", taken);
      expect_aborted("mbist_mode rises, START handshake at S", mode_edge, IRQ_ERROR_EN, status);
      if (taken) begin
        wait_status(BUSY, 32'h0, 3 * te_period, status,
                    "mbist_mode rises, START handshake at S, frame without slices not ended");
        note($sformatf("frame without slices ended %0d cycles after the START handshake", cycle - start_handshake));
      end
      frame_count_known = 1'b0;
      pulse_rst();
      clear_aborted("mbist_mode rises, START handshake at S");

      // leave BIST mode
      note("mbist_mode to 0 after the core reset");
      wait_cycles(20);
      mbist_mode_drive = 1'b0;
      -> pins_changed;
      wait_cycles(20);

      // The first packets of the frame are compared with the model, and the rest of its stream is
      // skipped from the rise on.
      note("frame in func mode without interrupt enables, mbist_mode rises after its second packet");
      program_case("reset_b");
      arm_case("reset_b");
      first_irq_cycle = -1;
      start_frame(32'h0);
      wait_packets(2, 20000);
      reg_read(STATUS, status);
      if ((status & BUSY) == 0) begin
        fail($sformatf("frame reset_b ended before mbist_mode rose, STATUS %h", status));
      end

      // rise in the middle of a reg_clk cycle
      regs.wait_sample();
      mode_edge = cycle + 3;
      wait_before_edge(mode_edge);
      waive_stream(1'b1);
      mbist_mode_drive = 1'b1;
      -> pins_changed;
      note($sformatf("mbist_mode to 1 before reg_clk edge S (clk edge %0d), %0d packets sent, BUSY at 1", mode_edge,
                     panel.packets));
      expect_aborted("mbist_mode rises while a frame runs", mode_edge, 32'h0, status);
      if ((status & BUSY) == 0) begin
        fail($sformatf("mbist_mode rises while a frame runs: STATUS %h, the frame ended before reg_clk edge S + 2",
                       status));
      end

      // end of the frame, then the error enable
      wait_status(BUSY, 32'h0, 40000, status, "mbist_mode rises while a frame runs, frame not ended");
      note($sformatf("frame ended %0d cycles after the rise, STATUS %h", cycle - mode_edge, status));
      if (first_irq_cycle >= 0) begin
        fail($sformatf("mbist_mode rises while a frame runs: irq rose after clk edge %0d with no enable set",
                       first_irq_cycle));
      end
      reg_write(CTRL, IRQ_ERROR_EN);
      wait_cycles(8);
      if (irq !== 1'b1) begin
        fail("mbist_mode rises while a frame runs: irq low with ABORTED once IRQ_ERROR_EN was set");
      end

      // core reset, then back to func mode
      frame_count_known = 1'b0;
      pulse_rst();
      wait_cycles(20);
      mbist_mode_drive = 1'b0;
      -> pins_changed;
      wait_cycles(20);
      panel.flush();
      waive_stream(1'b0);
      clear_aborted("mbist_mode rises while a frame runs");

      note("frame after the core reset in func mode");
      run_case("smoke");
    endtask

    // Program and arm a short frame, one slice or the two of smoke
    task automatic poll_frame(int round);
      int boxes [$];
      string name;
      case (round % 4)
        0: begin name = "reset_b"; boxes = '{0, 0, 0, 0}; end
        1: begin name = "bpp10"; boxes = '{1, 1, 0, 0}; end
        2: begin name = "te_a"; boxes = '{0, 0, 1, 1}; end
        default: begin name = "smoke"; boxes = '{0, 0, 0, 1}; end
      endcase
      program_slices(name, boxes);
      arm_slices(name, boxes);
    endtask

    // Read STATUS back to back until BUSY is clear and the outcome shows. Every read must hold BUSY
    // or the outcome, one of the two and nothing else. With a shift, the reads pause once the frame's last
    // packet has begun, until 12 cycles plus the shift after its header, which moves them against the
    // frame's end.
    task automatic poll_status(string what, logic [31:0] outcome, int timeout, int shift = -1);
      logic [31:0] status;
      longint limit = cycle + timeout;
      string rule = "STATUS at a frame end";
      string outcome_name = "DONE";
      int want = 16 * int'(frame_cfg[CFG_TOUCHED]);
      if (outcome == ABORTED) begin
        rule = "STATUS at a core reset";
        outcome_name = "ABORTED";
      end
      poll_outcome_cycle = -1;
      poll_reads = 0;
      poll_shifted = (shift < 0);
      while (poll_outcome_cycle < 0 && cycle < limit) begin
        if (!poll_shifted && panel.packets == want - 1 && panel.packet_words > 0) begin
          while (cycle < panel.packet_cycle[0] + 12 + shift) @(negedge clk);
          poll_shifted = 1'b1;
        end
        reg_read(STATUS, status);
        poll_reads++;
        if ((status & (BUSY | outcome)) == 0) begin
          poll_bad_reads++;
          fail_rule(rule, $sformatf("%s: STATUS read %h, BUSY clear without %s", what, status, outcome_name));
        end else if ((status & (BUSY | outcome)) == (BUSY | outcome)) begin
          poll_bad_reads++;
          fail_rule(rule, $sformatf("%s: STATUS read %h, BUSY and %s both set", what, status, outcome_name));
        end else if ((status & ~(BUSY | outcome)) != 0) begin
          poll_bad_reads++;
          fail_rule(rule, $sformatf("%s: STATUS read %h holds more than BUSY or %s", what, status, outcome_name));
        end
        if ((status & BUSY) == 0 && (status & outcome) != 0) begin
          poll_outcome_cycle = cycle;
        end
      end
      if (poll_outcome_cycle < 0) begin
        fail($sformatf("%s: STATUS showed no outcome in %0d cycles", what, timeout));
      end else if (!poll_shifted) begin
        fail($sformatf("%s: the last packet was not seen, so the reads were not moved", what));
      end
    endtask

    // STATUS read back to back across frame ends and core resets. Each round moves the reads one cycle
    // further against the end or the reset. The reads take five reg_clk cycles each, so the even and the
    // odd rounds of one frame meet every phase.
    task automatic test_status_poll();
      localparam int ROUNDS = 10;
      bit delays [int];
      int reads = 0;
      power_on();
      memory.latency = 100;
      poll_bad_reads = 0;

      // frame ends, reset_b and bpp10 in turn
      for (int round = 0; round < ROUNDS; round++) begin
        longint last = 0;
        poll_frame(round % 2);
        start_frame();
        poll_status($sformatf("frame %s, round %0d", frame_name, round), DONE, 40000, round);
        reads += poll_reads;
        for (int i = 0; i < int'(frame_cfg[CFG_TOUCHED]); i++) begin
          if (panel.last_word[i] > last) begin
            last = panel.last_word[i];
          end
        end
        delays[int'(poll_outcome_cycle - last)] = 1'b1;
        note($sformatf("frame %s: %0d reads, DONE first read %0d cycles after the last packet", frame_name,
                       poll_reads, poll_outcome_cycle - last));
        finish_frame();
      end
      note($sformatf("%0d frame ends, %0d reads, DONE first read at %0d different delays after the last packet",
                     ROUNDS, reads, delays.size()));
      if (delays.size() < 5) begin
        fail($sformatf("frame ends met the reads at %0d delays only, expected one for each of 5 reg_clk cycles",
                       delays.size()));
      end

      // core resets
      delays.delete();
      reads = 0;
      for (int round = 0; round < ROUNDS; round++) begin
        poll_frame(round);
        start_frame();
        fork
          poll_status($sformatf("rst_n on frame %s, round %0d", frame_name, round), ABORTED, 40000);
          begin
            wait_cycles(300 + 700 * (round % 4) + round);
            pulse_rst();
          end
        join
        reads += poll_reads;
        delays[int'(poll_outcome_cycle - panel.abort_cycle)] = 1'b1;
        note($sformatf("rst_n: %0d reads, ABORTED first read %0d cycles after the reset asserted", poll_reads,
                       poll_outcome_cycle - panel.abort_cycle));
        wait_cycles(600);
        reg_write(STATUS, STICKY);
        reg_expect(STATUS, 32'h0);
      end
      note($sformatf("%0d core resets, %0d reads, ABORTED first read at %0d different delays after the reset",
                     ROUNDS, reads, delays.size()));
      if (delays.size() < 5) begin
        fail($sformatf("core resets met the reads at %0d delays only, expected one for each of 5 reg_clk cycles",
                       delays.size()));
      end
      if (poll_bad_reads > 0) begin
        note($sformatf("%0d reads showed neither BUSY alone nor the outcome alone", poll_bad_reads));
      end
    endtask

    // A core reset of minimum length while the stream stands still on the last words of a packet. The cut
    // packet must still leave whole, and the one-slice frame started after the reset must count its own
    // 16 packets only.
    task automatic test_reset_stalled();
      int boxes [$] = '{0, 0, 0, 0};
      int left [4] = '{1, 2, 3, 12};
      power_on();
      memory.latency = 100;
      foreach (left[round]) begin
        stalled_reset(boxes, left[round], 2 + 3 * round);
      end
      note("frame with the stream free");
      run_slices("reset_b", boxes);
    endtask

    task automatic stalled_reset(int boxes [$], int left, int packets_before);
      logic [31:0] status;
      longint limit;
      int cuts;
      int packet_words;
      string what = $sformatf("rst_n with %0d words of a packet held", left);
      note(what);

      // stall on the chosen word of a packet
      program_slices("reset_b", boxes);
      arm_slices("reset_b", boxes);
      panel.hold_at(packets_before, left);
      start_frame();
      limit = cycle + 30000;
      while (!panel.holding && cycle < limit) @(negedge clk);
      if (!panel.holding) begin
        fail($sformatf("%s: the stream never offered that word", what));
        panel.release_hold();
        return;
      end
      wait_cycles(40);
      if (dsi_tvalid !== 1'b1 || dsi_tlast !== (left == 1)) begin
        fail($sformatf("%s: dsi_tvalid %b and dsi_tlast %b while stalled", what, dsi_tvalid, dsi_tlast));
      end
      note($sformatf("stream held after %0d packets with %0d words of the next to go", panel.packets, left));

      // core reset at its minimum length, stream still held
      cuts = panel.cut_packets;
      pulse_rst(16);
      wait_status(BUSY | ABORTED, ABORTED, 400, status, $sformatf("%s: frame not aborted", what));
      reg_write(STATUS, STICKY);

      // one-slice frame, then let the stream go
      arm_slices("reset_b", boxes);
      start_frame(IRQ_DONE_EN);
      limit = cycle + 3 * te_period;
      while (memory.bursts_taken == 0 && cycle < limit) @(negedge clk);
      wait_cycles(200);
      if (dsi_tvalid !== 1'b1) begin
        fail($sformatf("%s: the cut packet's word was dropped before dsi_tready rose", what));
      end
      panel.release_hold();
      watch_done(what);
      finish_frame();

      // the cut packet left whole and counted apart
      packet_words = 1 + (int'(panel.cut_header[15:0]) + 7) / 8;
      if (panel.cut_packets != cuts + 1) begin
        fail($sformatf("%s: %0d packets cut by the reset, expected 1", what, panel.cut_packets - cuts));
      end else if (panel.cut_words != packet_words) begin
        fail($sformatf("%s: cut packet %h left with %0d words, its byte count gives %0d", what, panel.cut_header,
                       panel.cut_words, packet_words));
      end else begin
        note($sformatf("cut packet %h left with its %0d words", panel.cut_header, panel.cut_words));
      end

      // nothing after the 16th packet
      wait_cycles(1000);
      if (panel.packets != 16 || panel.packet_words != 0 || dsi_tvalid !== 1'b0) begin
        fail($sformatf("%s: %0d packets and %0d words after the frame, dsi_tvalid %b", what, panel.packets,
                       panel.packet_words, dsi_tvalid));
      end
    endtask

    // Read STATUS and FRAME_COUNT in turn until DONE shows. Neither DONE nor the new count may be read
    // before the frame's last packet has left, and the count may not move before DONE.
    task automatic watch_done(string what);
      logic [31:0] value;
      int want = 16 * int'(frame_cfg[CFG_TOUCHED]);
      longint limit = cycle + 40000;
      bit done_seen = 1'b0;
      bit count_seen = 1'b0;
      bit read_count = 1'b0;
      bit irq_early = 1'b0;
      int reads = 0;
      while (!done_seen && cycle < limit) begin
        reg_read(read_count ? FRAME_COUNT : STATUS, value);
        reads++;
        if (read_count) begin
          if (value != 32'(frames_done) && !count_seen) begin
            count_seen = 1'b1;
            if (panel.packets < want) begin
              fail($sformatf("%s: FRAME_COUNT read %0d after %0d of %0d packets", what, value, panel.packets, want));
            end
          end
        end else if ((value & DONE) != 0) begin
          done_seen = 1'b1;
          if (panel.packets < want) begin
            fail($sformatf("%s: STATUS.DONE read after %0d of %0d packets", what, panel.packets, want));
          end
        end else if (count_seen) begin
          fail($sformatf("%s: FRAME_COUNT moved while STATUS still reads %h", what, value));
        end
        if (irq === 1'b1 && panel.packets < want && !irq_early) begin
          irq_early = 1'b1;
          fail($sformatf("%s: irq high after %0d of %0d packets", what, panel.packets, want));
        end
        read_count = !read_count;
      end
      note($sformatf("DONE read after %0d packets, %0d reads", panel.packets, reads));
    endtask

    // A START decided on each reg_clk edge from 4 before to 6 after the release of rst_n, and again from 1
    // before to 2 after a release one clk cycle later against reg_clk. Each START must have one outcome:
    // ABORTED with BUSY clear and nothing fetched, sent or counted, or BUSY and then DONE after its
    // frame's 16 packets. A START decided before the release or on its first two clk edges must abort,
    // and one decided from its third clk edge on must run.
    task automatic test_start_at_release();
      power_on();
      memory.latency = 100;
      memory.arready_percent = 100;
      memory.rvalid_percent = 100;
      memory.stall_length = 0;
      panel.ready_percent = 100;
      panel.stall_length = 0;
      te_period = TE_PLACED_PERIOD;

      // Time the register master with a START that the reset settings refuse.
      start_placed(START, 1'b0);
      register_latency = int'(start_handshake - start_posted) / 2;
      note($sformatf("START posted before clk edge %0d handshakes on clk edge %0d, %0d reg_clk cycles later",
                     start_posted, start_handshake, register_latency));
      if (register_latency < 1 || register_latency > 4 || start_handshake % 2 != start_posted % 2) begin
        fail("the START handshake cannot be planned around the release of rst_n");
        te_period = 1000;
        return;
      end
      reg_expect(STATUS, CONFIG_ERROR, STICKY | BUSY);
      reg_write(STATUS, STICKY);

      program_case("reset_b");
      release_sweep(1'b0, -4, 6);
      release_sweep(1'b1, -1, 2);
      te_period = 1000;
    endtask

    // One START for each reg_clk edge from `first` to `last` of the release, then each outcome against
    // the clk edge of its decision.
    task automatic release_sweep(bit before_edge, int first, int last);
      string outcome [int];
      string expected;
      string rule;
      int first_run = 0;
      string phase = before_edge ? "half a clk cycle before a reg_clk edge"
                                 : "one and a half clk cycles before a reg_clk edge";
      note($sformatf("rst_n released %s, START on reg_clk edges %s to %s of the release", phase, edge_name(first),
                     edge_name(last)));
      for (int position = first; position <= last; position++) begin
        if (position != 0) begin
          start_near_release(position, before_edge, outcome[position]);
          if (outcome[position] == "ran" && first_run == 0) begin
            first_run = position;
          end
        end
      end

      // report the first START that runs
      if (first_run == 0) begin
        note($sformatf("no START on reg_clk edges %s to %s ran its frame alone", edge_name(first), edge_name(last)));
      end else begin
        note($sformatf("first START that runs its frame alone: reg_clk edge %s, %s", edge_name(first_run),
                       release_distance(first_run, before_edge)));
      end

      // check each outcome against the clk edge of its decision
      for (int position = first; position <= last; position++) begin
        if (position != 0) begin
          if (release_clk_edge(position, before_edge) >= RELEASE_FIRST_RUN) begin
            expected = "ran";
            rule = $sformatf("a START decided from clk edge %0d after the release runs", RELEASE_FIRST_RUN);
          end else begin
            expected = "aborted";
            rule = $sformatf("a START decided before the release or up to clk edge %0d after it aborts",
                             RELEASE_FIRST_RUN - 1);
          end
          if (outcome[position] != expected) begin
            fail($sformatf("START on reg_clk edge %s, %s: %s, expected %s, as %s", edge_name(position),
                           release_distance(position, before_edge), outcome[position], expected, rule));
          end
        end
      end
    endtask

    // reg_clk edge of the release, +1 being the first after it and -1 the last before it
    function automatic string edge_name(int position);
      return $sformatf("%s%0d", (position > 0) ? "+" : "-", (position > 0) ? position : -position);
    endfunction

    // clk edge of the decision counted from the release, n after it as n and n before it as -n
    function automatic int release_clk_edge(int position, bit before_edge);
      int offset = before_edge ? 1 : 2;
      if (position > 0) begin
        return 2 * (position - 1) + offset;
      end
      return offset - 1 + 2 * position;
    endfunction

    // clk edge of the decision, counted from the release, in words
    function automatic string release_distance(int position, bit before_edge);
      int clk_edge = release_clk_edge(position, before_edge);
      if (clk_edge > 0) begin
        return $sformatf("decided on clk edge %0d after the release", clk_edge);
      end
      return $sformatf("decided on clk edge %0d before the release", -clk_edge);
    endfunction

    // Fault of a STATUS read after a START near the release of rst_n, or an empty string. The read may
    // show the START's outcome or BUSY, never both and never neither.
    function automatic string release_status_fault(logic [31:0] status);
      if ((status & ~(BUSY | DONE | ABORTED)) != 0) begin
        return "bits other than BUSY, DONE and ABORTED set";
      end
      if ((status & (BUSY | ABORTED)) == (BUSY | ABORTED)) begin
        return "BUSY and ABORTED both set";
      end
      if ((status & (DONE | ABORTED)) == (DONE | ABORTED)) begin
        return "DONE and ABORTED both set";
      end
      if ((status & (BUSY | DONE | ABORTED)) == 0) begin
        return "BUSY clear without an outcome";
      end
      return "";
    endfunction

    // Assert rst_n for 40 clk cycles from a falling clk edge and release it on a falling edge, half a clk
    // cycle before a reg_clk edge or one and a half. Place the START write so that it is decided on
    // reg_clk edge `position` of the release, then read STATUS 30 reg_clk cycles later, clear it and
    // raise dsi_te, and follow the outcome that the read shows.
    task automatic start_near_release(int position, bit before_edge, output string outcome);
      longint asserted;
      longint decided;
      longint limit;
      longint te_edge;
      int clk_edge = release_clk_edge(position, before_edge);
      logic [31:0] status;
      logic [31:0] outcome_status;
      logic [31:0] count;
      string fault;
      int words;
      bit done_read;
      string what = $sformatf("START on reg_clk edge %s", edge_name(position));
      outcome = "no outcome";

      // plan the reset and the edges
      if (before_edge) begin
        regs.wait_sample();
      end else begin
        regs.wait_drive();
      end
      asserted = cycle;
      decided = asserted + 40 + ((clk_edge > 0) ? clk_edge : clk_edge + 1);
      rst_n_drive = 1'b0;
      -> pins_changed;
      panel.core_reset();
      first_arvalid_cycle = -1;
      first_tvalid_cycle = -1;
      words = panel.words_taken;

      // The sink takes packets after a core reset only from a frame armed after its assertion.
      wait_cycles(1);
      arm_case("reset_b");
      fork
        begin
          while (cycle < asserted + 40) @(negedge clk);
          rst_n_drive = 1'b1;
          -> pins_changed;
        end
        begin
          wait_before_edge(decided - 2 - 2 * register_latency);
          start_frame(IRQ_DONE_EN);
        end
        wait_start_handshake();
      join
      if (start_handshake != decided - 2) begin
        fail($sformatf("%s: handshake on clk edge %0d, planned on %0d with rst_n released after clk edge %0d", what,
                       start_handshake, decided - 2, asserted + 40));
      end

      // read STATUS up to 30 reg_clk cycles after the decision
      while (cycle < decided + 50) begin
        reg_read(STATUS, status);
        fault = release_status_fault(status);
        if (fault != "") begin
          fail($sformatf("%s: STATUS read %h, %s", what, status, fault));
        end
      end
      while (cycle < decided + 60) @(negedge clk);
      reg_read(STATUS, status);
      fault = release_status_fault(status);
      if (fault != "") begin
        fail($sformatf("%s: STATUS read %h 30 reg_clk cycles after the decision, %s", what, status, fault));
      end
      outcome_status = status;
      if ((status & (BUSY | ABORTED)) == (BUSY | ABORTED)) begin
        outcome = "busy and aborted";
      end else if ((status & ABORTED) != 0) begin
        outcome = "aborted";
      end else if ((status & BUSY) != 0) begin
        outcome = "ran";
      end

      // clear STATUS and raise one tearing-effect edge
      reg_write(STATUS, STICKY);
      @(posedge clk);
      te_count = te_period - 1;
      @(negedge clk);
      te_edge = cycle;

      // check an aborted START: nothing fetched, sent or counted
      if (outcome == "aborted") begin
        wait_cycles(1500);
        if (first_arvalid_cycle >= 0 || memory.bursts_taken != 0) begin
          fail($sformatf("%s: aborted, but m_axi_arvalid rose %0d cycles after the tearing-effect edge", what,
                         first_arvalid_cycle - te_edge));
        end
        if (panel.words_taken != words || first_tvalid_cycle >= 0) begin
          fail($sformatf("%s: aborted, but %0d words left on the DSI stream", what, panel.words_taken - words));
        end
        reg_read(STATUS, status);
        if (status !== 32'h0) begin
          fail($sformatf("%s: STATUS read %h after the aborted START was cleared, expected 0", what, status));
        end
        reg_read(FRAME_COUNT, count);
        if (count !== 32'(frames_done)) begin
          fail($sformatf("%s: FRAME_COUNT read %0d after an aborted START, expected %0d", what, count, frames_done));
        end
        note($sformatf("%s, %s: STATUS %h, aborted, %0d bursts, %0d words, FRAME_COUNT %0d", what,
                       release_distance(position, before_edge), outcome_status, memory.bursts_taken,
                       panel.words_taken - words, count));
        return;
      end
      if (outcome == "no outcome") begin
        fail($sformatf("%s: STATUS read %h, the START was lost", what, status));
        return;
      end

      // follow a running frame: BUSY alone until DONE alone, after its 16th packet
      limit = cycle + 40000;
      done_read = 1'b0;
      while (!done_read && cycle < limit) begin
        reg_read(STATUS, status);
        fault = release_status_fault(status);
        if (fault != "") begin
          fail($sformatf("%s: STATUS read %h while its frame runs, %s", what, status, fault));
        end else if ((status & ABORTED) != 0) begin
          fail($sformatf("%s: STATUS read %h, ABORTED set while its frame runs", what, status));
        end
        if ((status & DONE) != 0) begin
          done_read = 1'b1;
          if (panel.packets < 16) begin
            fail($sformatf("%s: STATUS.DONE read after %0d of 16 packets", what, panel.packets));
          end
        end
      end
      finish_frame(2000);
      if (outcome == "busy and aborted") begin
        fail($sformatf("%s: ABORTED was read with BUSY, and the frame then took %0d bursts, sent %0d packets %s",
                       what, memory.bursts_taken, panel.packets, "and set DONE"));
      end
      note($sformatf("%s, %s: STATUS %h, %s, %0d packets and DONE, FRAME_COUNT %0d", what,
                     release_distance(position, before_edge), outcome_status, outcome, panel.packets, frames_done));
      wait_cycles(100);
    endtask

  endclass

  // Run

  initial begin
    sequences run;
    run = new;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    seed_random(seed);
    if (test_name == "workload") begin
      watchdog_cycles = 200000;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // Run the tests named in +test, joined by '+', in order.
    begin
      string names [$];
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        note($sformatf("start of test %s", names[i]));
        case (names[i])
          "workload": run.test_workload();
          "registers": run.test_registers();
          "rectangles": run.test_rectangles();
          "bpp": run.test_bpp();
          "fabric": run.test_fabric();
          "idle_junk": run.test_idle_junk();
          "dsi_throttle": run.test_dsi_throttle();
          "core_resets": run.test_core_resets();
          "other_resets": run.test_other_resets();
          "random_start": run.test_random_start();
          "crossings": run.test_crossings();
          "bist": run.test_bist();
          "bist_each": run.test_bist_each();
          "start_in_bist": run.test_start_in_bist();
          "status_poll": run.test_status_poll();
          "reset_stalled": run.test_reset_stalled();
          "pressure": run.test_pressure();
          "start_at_release": run.test_start_at_release();
          "quiet": run.test_quiet();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    end
    repeat (20) @(negedge clk);
    report_rules();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
