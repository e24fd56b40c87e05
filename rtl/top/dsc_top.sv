// Moldavite-DSC top level

module dsc_top
  import dsc_pkg::*;
(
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

  // clocks and resets
  logic                 root_clk;
  logic                 reg_clk;
  logic                 reg_edge;
  logic                 por_rst_n;
  logic                 core_rst_n;
  logic                 reg_domain_rst_n;
  logic                 test_domain_rst_n;
  logic                 fetch_por_n;
  logic                 fetch_rst_n;
  logic [LANES-1:0]     enc_rst_n;

  // configuration and frame state
  logic                 config_valid;
  logic [7:0]           config_addr;
  logic [31:0]          config_data;
  logic                 copy_request;
  logic                 request_aborted;
  logic [5:0]           copy_index;
  logic [31:0]          copy_word;
  logic                 copy_begin;
  logic                 copy_sending;
  logic                 copy_sent;
  logic                 frame_active;
  logic                 frame_busy;
  logic [11:0]          frame_slices;
  logic                 done_event;
  logic                 slices_event;
  logic                 axi_error_event;
  logic                 abort_event;
  logic                 status_frame_end;
  logic [11:0]          status_slices;
  logic                 status_axi_error;

  // lanes
  logic [LANES-1:0]     pixel_valid;
  logic [LANES-1:0]     pixel_ready;
  logic [32*LANES-1:0]  pixel_data;
  logic [LANES-1:0]     drain_valid;
  logic [LANES-1:0]     drain_ready;
  logic [64*LANES-1:0]  drain_data;
  logic [LANES-1:0]     drain_last;
  logic                 word_valid;
  logic                 word_pop;
  logic [63:0]          word_data;
  logic                 word_last;
  logic                 packet_sent;

  // test
  logic                 mode_sync;
  logic                 bist_mode;
  logic                 bist_start;
  logic                 start_request;
  logic [LANES:0]       part_done;
  logic [SRAMS-3:0]     part_fail;
  logic                 bist_req;
  logic                 bist_write;
  logic [7:0]           bist_addr;
  logic                 bist_data;
  logic [63:0]          buffer0_rdata;
  logic [63:0]          buffer1_rdata;
  logic                 bist_done;
  logic [SRAMS-1:0]     bist_fail;
  logic [SCAN_CHAINS-1:0] chain_out;

  top_clock_reset u_clocks (
    .clk               (clk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .por_n             (por_n),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_rst_n        (test_rst_n),
    .root_clk          (root_clk),
    .reg_clk           (reg_clk),
    .reg_clk_phase     (reg_clk_phase),
    .reg_edge          (reg_edge),
    .por_rst_n         (por_rst_n),
    .core_rst_n        (core_rst_n),
    .reg_domain_rst_n  (reg_domain_rst_n),
    .test_domain_rst_n (test_domain_rst_n),
    .fetch_por_n       (fetch_por_n),
    .fetch_rst_n       (fetch_rst_n),
    .enc_rst_n         (enc_rst_n)
  );

  top_registers u_registers (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .frame_busy      (frame_busy),
    .copy_sending    (copy_sending),
    .copy_sent       (copy_sent),
    .done_event      (done_event),
    .slices_event    (slices_event),
    .frame_slices    (frame_slices),
    .axi_error_event (axi_error_event),
    .abort_event     (abort_event),
    .bist_mode       (mode_sync),
    .copy_request    (copy_request),
    .copy_index      (copy_index),
    .copy_word       (copy_word)
  );

  top_settings_copy u_settings_copy (
    .clk             (root_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reg_edge        (reg_edge),
    .copy_request    (copy_request),
    .request_aborted (request_aborted),
    .frame_active    (frame_active),
    .copy_word       (copy_word),
    .copy_index      (copy_index),
    .copy_begin      (copy_begin),
    .copy_sending    (copy_sending),
    .copy_sent       (copy_sent),
    .dsi_te          (dsi_te),
    .config_valid    (config_valid),
    .config_addr     (config_addr),
    .config_data     (config_data)
  );

  top_frame_monitor u_frame_monitor (
    .clk              (root_clk),
    .por_rst_n        (por_rst_n),
    .core_rst_n       (core_rst_n),
    .reg_edge         (reg_edge),
    .scan_en          (scan_en),
    .copy_request     (copy_request),
    .copy_begin       (copy_begin),
    .packet_sent      (packet_sent),
    .status_frame_end (status_frame_end),
    .status_slices    (status_slices),
    .status_axi_error (status_axi_error),
    .frame_active     (frame_active),
    .frame_slices     (frame_slices),
    .frame_busy       (frame_busy),
    .done_event       (done_event),
    .slices_event     (slices_event),
    .axi_error_event  (axi_error_event),
    .abort_event      (abort_event),
    .request_aborted  (request_aborted)
  );

  dsc_fetch u_fetch (
    .clk              (root_clk),
    .rst_n            (fetch_rst_n),
    .por_n            (fetch_por_n),
    .config_valid     (config_valid),
    .config_addr      (config_addr),
    .config_data      (config_data),
    .status_frame_end (status_frame_end),
    .status_slices    (status_slices),
    .status_axi_error (status_axi_error),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr[39:4]),
    .m_axi_arlen      (m_axi_arlen[3:0]),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .pixel_valid      (pixel_valid),
    .pixel_ready      (pixel_ready),
    .pixel_data       (pixel_data),
    .scan_in          (scan_in[4 +: FETCH_CHAINS]),
    .scan_out         (chain_out[4 +: FETCH_CHAINS]),
    .scan_en          (scan_en),
    .mbist_mode       (bist_mode),
    .mbist_start      (bist_start),
    .mbist_done       (part_done[0]),
    .mbist_fail       (part_fail[1:0])
  );

  // Bursts start on 16-byte beats and hold at most 16 beats. The fetch
  // leaves these bits out, so they come from tie cells here.
  assign m_axi_araddr[3:0] = 4'h0;
  assign m_axi_arlen[7:4] = 4'h0;

  // encoders
  dsc_enc u_enc0 (
    .clk          (root_clk),
    .rst_n        (enc_rst_n[0]),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .pixel_valid  (pixel_valid[0]),
    .pixel_ready  (pixel_ready[0]),
    .pixel_data   (pixel_data[31:0]),
    .drain_valid  (drain_valid[0]),
    .drain_ready  (drain_ready[0]),
    .drain_data   (drain_data[63:0]),
    .drain_last   (drain_last[0]),
    .scan_in      (scan_in[8 +: ENC_CHAINS]),
    .scan_out     (chain_out[8 +: ENC_CHAINS]),
    .scan_en      (scan_en),
    .mbist_mode   (bist_mode),
    .mbist_start  (bist_start),
    .mbist_done   (part_done[1]),
    .mbist_fail   (part_fail[5:2])
  );

  dsc_enc u_enc1 (
    .clk          (root_clk),
    .rst_n        (enc_rst_n[1]),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .pixel_valid  (pixel_valid[1]),
    .pixel_ready  (pixel_ready[1]),
    .pixel_data   (pixel_data[63:32]),
    .drain_valid  (drain_valid[1]),
    .drain_ready  (drain_ready[1]),
    .drain_data   (drain_data[127:64]),
    .drain_last   (drain_last[1]),
    .scan_in      (scan_in[14 +: ENC_CHAINS]),
    .scan_out     (chain_out[14 +: ENC_CHAINS]),
    .scan_en      (scan_en),
    .mbist_mode   (bist_mode),
    .mbist_start  (bist_start),
    .mbist_done   (part_done[2]),
    .mbist_fail   (part_fail[9:6])
  );

  dsc_enc u_enc2 (
    .clk          (root_clk),
    .rst_n        (enc_rst_n[2]),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .pixel_valid  (pixel_valid[2]),
    .pixel_ready  (pixel_ready[2]),
    .pixel_data   (pixel_data[95:64]),
    .drain_valid  (drain_valid[2]),
    .drain_ready  (drain_ready[2]),
    .drain_data   (drain_data[191:128]),
    .drain_last   (drain_last[2]),
    .scan_in      (scan_in[20 +: ENC_CHAINS]),
    .scan_out     (chain_out[20 +: ENC_CHAINS]),
    .scan_en      (scan_en),
    .mbist_mode   (bist_mode),
    .mbist_start  (bist_start),
    .mbist_done   (part_done[3]),
    .mbist_fail   (part_fail[13:10])
  );

  dsc_enc u_enc3 (
    .clk          (root_clk),
    .rst_n        (enc_rst_n[3]),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .pixel_valid  (pixel_valid[3]),
    .pixel_ready  (pixel_ready[3]),
    .pixel_data   (pixel_data[127:96]),
    .drain_valid  (drain_valid[3]),
    .drain_ready  (drain_ready[3]),
    .drain_data   (drain_data[255:192]),
    .drain_last   (drain_last[3]),
    .scan_in      (scan_in[26 +: ENC_CHAINS]),
    .scan_out     (chain_out[26 +: ENC_CHAINS]),
    .scan_en      (scan_en),
    .mbist_mode   (bist_mode),
    .mbist_start  (bist_start),
    .mbist_done   (part_done[4]),
    .mbist_fail   (part_fail[17:14])
  );

  top_packetizer u_packetizer (
    .clk           (root_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .word_valid    (word_valid),
    .word_pop      (word_pop),
    .word_data     (word_data),
    .word_last     (word_last),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .buffer0_rdata (buffer0_rdata),
    .buffer1_rdata (buffer1_rdata)
  );

  top_dsi_output u_dsi_output (
    .clk         (root_clk),
    .por_rst_n   (por_rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_pop    (word_pop),
    .word_data   (word_data),
    .word_last   (word_last),
    .dsi_tvalid  (dsi_tvalid),
    .dsi_tready  (dsi_tready),
    .dsi_tdata   (dsi_tdata),
    .dsi_tlast   (dsi_tlast),
    .packet_sent (packet_sent)
  );

  // One synchronizer takes mbist_mode for the start decision and for every
  // collar. It runs on reg_clk, so the register block reads it in its own
  // domain and the collars follow it on clk.
  sync_2ff u_mode_sync (
    .clk (reg_clk),
    .d   (mbist_mode),
    .q   (mode_sync)
  );

  top_bist_sequencer u_bist (
    .clk           (root_clk),
    .por_rst_n     (por_rst_n),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mbist_mode    (mode_sync),
    .start_request (start_request),
    .mode          (bist_mode),
    .start_pulse   (bist_start),
    .part_done     (part_done),
    .part_fail     (part_fail),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .buffer0_rdata (buffer0_rdata),
    .buffer1_rdata (buffer1_rdata),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  top_test_controller u_test (
    .scan_clk      (scan_clk),
    .rst_n         (test_domain_rst_n),
    .mbist_mode    (mbist_mode),
    .mbist_start   (mbist_start),
    .start_request (start_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // The top's own chains hold no flops here. The layout stitches them in
  // front of the scan_mode gates, which a constant would have removed.
  assign chain_out[TOP_CHAINS-1:0] = scan_in[TOP_CHAINS-1:0];

  // gate the chain outputs
  assign scan_out = chain_out & {SCAN_CHAINS{scan_mode}};

endmodule
