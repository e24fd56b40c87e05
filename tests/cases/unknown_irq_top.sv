// Top with an unknown interrupt after reset

module dsc_top (
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,
  output logic         reg_clk_phase,

  output logic         dsi_tvalid,
  input  logic         dsi_tready,
  output logic [63:0]  dsi_tdata,
  output logic         dsi_tlast,
  input  logic         dsi_te,

  input  logic         scan_clk,
  input  logic         test_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [19:0]  mbist_fail
);

  logic interrupt_event;

  // register port that answers every transfer on the next register clock edge
  always_ff @(posedge clk) begin
    if (!por_n) begin
      reg_clk_phase <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      reg_clk_phase <= ~reg_clk_phase;
      if (reg_clk_phase) begin
        s_axil_bvalid <= s_axil_awvalid && s_axil_wvalid;
        s_axil_rvalid <= s_axil_arvalid;
      end
    end
  end

  assign s_axil_awready = 1'b1;
  assign s_axil_wready = 1'b1;
  assign s_axil_arready = 1'b1;
  assign s_axil_bresp = 2'd0;
  assign s_axil_rresp = 2'd0;
  assign s_axil_rdata = 32'h4D44_5331;

  // The interrupt flop has no reset.
  assign interrupt_event = 1'b0;
  always_ff @(posedge clk) begin
    irq <= irq | interrupt_event;
  end

  // BIST that is done at once
  always_ff @(posedge scan_clk) begin
    mbist_done <= test_rst_n && mbist_mode;
  end

  assign mbist_fail = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_rready = 1'b1;
  assign dsi_tvalid = 1'b0;
  assign dsi_tdata = '0;
  assign dsi_tlast = 1'b0;
  assign scan_out = '0;

endmodule
