// Known outputs after reset

module unknown_outputs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks
  localparam time CLK_PERIOD = 1176ps;
  localparam time SCAN_PERIOD = 10000ps;

  // minimum reset lengths
  localparam time POR_LENGTH = 16 * CLK_PERIOD;
  localparam time CORE_LENGTH = 16 * CLK_PERIOD;
  localparam time REG_LENGTH = 8 * 2 * CLK_PERIOD;
  localparam time TEST_LENGTH = 4 * SCAN_PERIOD;

  // registers read and written
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [31:0] IRQ_ENABLES = 32'h0000_0300;

  // A BIST run takes about 2,600 cycles of clk.
  localparam int BIST_TIMEOUT_CYCLES = 20000;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic por_n = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_rst_n = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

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

  logic         dsi_tvalid;
  logic         dsi_tready;
  logic [63:0]  dsi_tdata;
  logic         dsi_tlast;
  logic         dsi_te;

  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic [19:0]  mbist_fail;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  dsc_top dut (.*);

  // Outputs checked at every sample
  localparam int CONTROLS = 14;
  string control_names [CONTROLS] = '{
    "m_axi_arvalid", "m_axi_rready", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq",
    "reg_clk_phase", "dsi_tvalid", "dsi_tlast", "scan_out",
    "mbist_done", "mbist_fail"
  };

  // Data buses checked only with their valid
  localparam int QUALIFIED = 4;
  string qualified_names [QUALIFIED] = '{
    "m_axi_araddr and m_axi_arlen", "s_axil_bresp", "s_axil_rdata and s_axil_rresp", "dsi_tdata"
  };

  logic [CONTROLS-1:0] control_unknown;
  logic [QUALIFIED-1:0] qualified_unknown;

  always_comb begin
    control_unknown[0] = $isunknown(m_axi_arvalid);
    control_unknown[1] = $isunknown(m_axi_rready);
    control_unknown[2] = $isunknown(s_axil_awready);
    control_unknown[3] = $isunknown(s_axil_wready);
    control_unknown[4] = $isunknown(s_axil_bvalid);
    control_unknown[5] = $isunknown(s_axil_arready);
    control_unknown[6] = $isunknown(s_axil_rvalid);
    control_unknown[7] = $isunknown(irq);
    control_unknown[8] = $isunknown(reg_clk_phase);
    control_unknown[9] = $isunknown(dsi_tvalid);
    control_unknown[10] = $isunknown(dsi_tlast);
    control_unknown[11] = $isunknown(scan_out);
    control_unknown[12] = $isunknown(mbist_done);
    control_unknown[13] = $isunknown(mbist_fail);
    qualified_unknown[0] = m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen});
    qualified_unknown[1] = s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp);
    qualified_unknown[2] = s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp});
    qualified_unknown[3] = dsi_tvalid === 1'b1 && $isunknown(dsi_tdata);
  end

  // Sample between the edges of both clocks
  bit checking = 1'b0;
  time check_start = 0;
  longint samples = 0;
  int control_misses [CONTROLS] = '{default: 0};
  int qualified_misses [QUALIFIED] = '{default: 0};
  time control_first [CONTROLS];
  time qualified_first [QUALIFIED];

  task automatic sample();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[i]) begin
        if (control_misses[i] == 0) begin
          control_first[i] = $time;
          $display("unknown outputs: %s is unknown at %0t ps", control_names[i], $time);
        end
        control_misses[i]++;
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (qualified_unknown[i]) begin
        if (qualified_misses[i] == 0) begin
          qualified_first[i] = $time;
          $display("unknown outputs: %s is unknown with its valid at %0t ps", qualified_names[i], $time);
        end
        qualified_misses[i]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) sample();
  end

  always @(negedge scan_clk) begin
    if (checking) sample();
  end

  // Wait for the clock edge ahead of a reg_clk rising edge
  // reg_clk_phase is high in each clk cycle that ends on a rising edge of reg_clk.
  task automatic wait_register_edge();
    @(negedge clk);
    while (reg_clk_phase !== 1'b1) @(negedge clk);
  endtask

  // Write one register
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      wait_register_edge();
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      @(negedge clk);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
    do wait_register_edge(); while (s_axil_bvalid !== 1'b1);
    $display("unknown outputs: wrote 0x%08h to 0x%03h, response %0d", data, address, s_axil_bresp);
  endtask

  // Read one register
  task automatic register_read(input logic [11:0] address);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do wait_register_edge(); while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    do wait_register_edge(); while (s_axil_rvalid !== 1'b1);
    $display("unknown outputs: read 0x%08h from 0x%03h, response %0d", s_axil_rdata, address, s_axil_rresp);
  endtask

  // Pulse one reset at its minimum length
  // Both ends fall 137 ps after a clk edge, away from the edges of clk and reg_clk.
  task automatic pulse_reset(input string name, ref logic reset, input time length);
    repeat (3) @(posedge clk);
    #137ps;
    $display("unknown outputs: %s low for %0t ps at %0t ps", name, length, $time);
    reset = 1'b0;
    #(length);
    reset = 1'b1;
    repeat (2) @(posedge scan_clk);
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int cycles;

    // Idle the inputs, with data left unknown while its valid is low
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = 'x;
    m_axi_rresp = 'x;
    m_axi_rlast = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b1;
    dsi_tready = 1'b1;
    dsi_te = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;

    // Release every reset at its own minimum length
    $display("unknown outputs: all resets low from 0 ps");
    fork
      #(POR_LENGTH) por_n = 1'b1;
      #(CORE_LENGTH) rst_n = 1'b1;
      #(REG_LENGTH) reg_rst_n = 1'b1;
      #(TEST_LENGTH) test_rst_n = 1'b1;
    join
    $display("unknown outputs: resets released by %0t ps", $time);

    // Start checking once each clock has had an edge out of reset
    @(posedge scan_clk);
    @(posedge clk);
    checking = 1'b1;
    check_start = $time;
    $display("unknown outputs: checking from %0t ps", $time);

    repeat (100) @(posedge clk);

    // Exercise the register port
    register_read(ID);
    register_write(CTRL, IRQ_ENABLES);
    register_read(CTRL);
    register_read(STATUS);

    // Run the memory BIST
    @(negedge scan_clk);
    mbist_mode = 1'b1;
    repeat (2) @(negedge scan_clk);
    mbist_start = 1'b1;
    repeat (2) @(negedge scan_clk);
    mbist_start = 1'b0;
    $display("unknown outputs: BIST started at %0t ps", $time);
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < BIST_TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (mbist_done !== 1'b1) begin
      $error("unknown outputs: BIST not done after %0d cycles", cycles);
    end else begin
      $display("unknown outputs: BIST done after %0d cycles, fail bits %05h", cycles, mbist_fail);
    end
    @(negedge scan_clk);
    mbist_mode = 1'b0;

    // Pulse each reset alone
    pulse_reset("rst_n", rst_n, CORE_LENGTH);
    pulse_reset("reg_rst_n", reg_rst_n, REG_LENGTH);
    pulse_reset("test_rst_n", test_rst_n, TEST_LENGTH);
    pulse_reset("por_n", por_n, POR_LENGTH);
    register_read(STATUS);

    repeat (100) @(posedge clk);
    checking = 1'b0;
    report();
    $finish;
  end

  // Report each output and the verdict
  task automatic report();
    int misses = 0;
    $display("unknown outputs: %0d samples from %0t ps to %0t ps", samples, check_start, $time);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_misses[i] > 0) begin
        misses++;
        $error("unknown outputs: %s unknown in %0d samples, first at %0t ps", control_names[i], control_misses[i], control_first[i]);
      end else begin
        $display("unknown outputs: %s known", control_names[i]);
      end
    end
    for (int i = 0; i < QUALIFIED; i++) begin
      if (qualified_misses[i] > 0) begin
        misses++;
        $error("unknown outputs: %s unknown with its valid in %0d samples, first at %0t ps", qualified_names[i], qualified_misses[i], qualified_first[i]);
      end else begin
        $display("unknown outputs: %s known with its valid", qualified_names[i]);
      end
    end
    if (samples == 0) begin
      $error("unknown outputs: no sample taken");
    end
    $display("unknown outputs: %0d of %0d outputs unknown after reset", misses, CONTROLS + QUALIFIED);
  endtask

  // Stop a run that hangs
  initial begin
    #(2ms);
    $fatal(1, "unknown outputs: the run did not finish");
  end

endmodule
