// Encoder partition

module dsc_enc
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_valid,
  input  logic [7:0]  config_addr,
  input  logic [31:0] config_data,

  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [31:0] pixel_data,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [63:0] drain_data,
  output logic        drain_last,

  input  logic [ENC_CHAINS-1:0] scan_in,
  output logic [ENC_CHAINS-1:0] scan_out,
  input  logic        scan_en,

  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail
);

endmodule
