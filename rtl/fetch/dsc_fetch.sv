// Fetch partition

module dsc_fetch
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,

  input  logic         config_valid,
  input  logic [7:0]   config_addr,
  input  logic [31:0]  config_data,

  output logic         status_busy,
  output logic         status_frame_end,
  output logic [11:0]  status_slices,
  output logic         status_axi_error,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic [LANES-1:0]    pixel_valid,
  input  logic [LANES-1:0]    pixel_ready,
  output logic [32*LANES-1:0] pixel_data,

  input  logic [FETCH_CHAINS-1:0] scan_in,
  output logic [FETCH_CHAINS-1:0] scan_out,
  input  logic         scan_en,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [1:0]   mbist_fail
);

endmodule
