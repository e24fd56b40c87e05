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

  output logic         status_frame_end,
  output logic [11:0]  status_slices,
  output logic         status_axi_error,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:4]  m_axi_araddr,
  output logic [3:0]   m_axi_arlen,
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

  logic              core_reset_sample;
  logic              power_reset_sample;
  logic [3:0]        core_reset_n;
  logic              power_reset_n;

  logic              partition_enable;
  logic              partition_clk;
  logic              reset_active;
  logic              scheduler_idle;
  logic              scheduler_busy;
  logic              master_idle;
  logic              master_busy;
  logic              staging_busy;
  logic [LANES-1:0]  lane_busy;
  logic              bist_busy;

  logic              start;
  logic [35:0]       base;
  logic [15:0]       stride;
  logic [7:0]        rows;
  logic [7:0]        walk_row;
  logic [7:0]        row_columns;

  logic              drain_busy;
  logic [LANES-1:0]  lane_free;
  logic              handout;
  logic [1:0]        handout_lane;
  logic [7:0]        first_row;
  logic [2:0]        first_column;
  logic [7:0]        second_row;
  logic [2:0]        second_column;
  logic              second_present;
  logic [7:0][7:0]   slot_row;
  logic [7:0][2:0]   slot_column;

  logic [7:0][6:0]   ring_read_pointer;
  logic              queue_space;
  logic              beat_valid;
  logic [2:0]        beat_ring;
  logic [119:0]      beat_data;
  logic [7:0]        ring_room;
  logic [7:0]        ring_grant;
  logic [7:0]        ring_return;
  logic [119:0]      return_data;

  logic [39:0]       request_address;
  logic [7:0]        request_length;

  logic [1:0]        bank_request;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [127:0]      bank_write_data;
  logic [1:0][127:0] bank_read_data;

  logic              bist_mode;
  logic              bist_start;
  logic              bist_req;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic              bist_clear;

  // Distribute the resets
  // Each copy drives one unit, so that no single flop fans out to the whole partition.
  always_ff @(posedge clk) begin
    core_reset_sample <= rst_n;
    power_reset_sample <= por_n;
  end

  always_ff @(posedge clk) begin
    core_reset_n <= {4{core_reset_sample && power_reset_sample}};
    power_reset_n <= power_reset_sample;
  end

  // Gate the partition clock
  // The front stays on clk: the reset pipeline, the mbist_mode and mbist_start flops, the
  // configuration store, the read data capture, the burst scan and the bank phase. Every other
  // flop and both staging banks sit behind the gate.
  assign reset_active = (core_reset_n != 4'hf) || !power_reset_n;
  assign lane_busy = ~lane_free | pixel_valid;

  // The BIST controller raises done three cycles after its last access, with its address resting
  // at 255. Keep the gate open until then, even where mbist_mode fell during the run.
  assign bist_busy = bist_mode || bist_req || (!mbist_done && (bist_addr == 8'hff));

  assign partition_enable = reset_active
                            || start
                            || scheduler_busy
                            || master_busy
                            || staging_busy
                            || (lane_busy != '0)
                            || bist_busy;

  clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (partition_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // Check that the partition sleeps only at rest
  assert property (@(posedge clk) $past(1'b1, 8) && !partition_enable |-> !(m_axi_arvalid && m_axi_arready));
  assert property (@(posedge clk) $past(1'b1, 8) && !partition_enable |-> !(m_axi_rvalid && m_axi_rready));
  assert property (@(posedge clk) $past(1'b1, 8) && !partition_enable |-> ((pixel_valid & pixel_ready) == '0));
  assert property (@(posedge clk) $past(1'b1, 8) && !partition_enable |-> scheduler_idle && master_idle && (lane_free == '1) && !bist_req);

  // Configuration and scheduling
  fetch_config u_config (
    .clk          (clk),
    .rst_n        (core_reset_n[0]),
    .scan_en      (scan_en),
    .config_valid (config_valid),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .walk_row     (walk_row),
    .row_columns  (row_columns),
    .start        (start),
    .base         (base),
    .stride       (stride),
    .rows         (rows)
  );

  fetch_scheduler u_scheduler (
    .clk              (partition_clk),
    .rst_n            (core_reset_n[0]),
    .scan_en          (scan_en),
    .start            (start),
    .rows             (rows),
    .walk_row         (walk_row),
    .row_columns      (row_columns),
    .drain_busy       (drain_busy),
    .lane_free        (lane_free),
    .handout          (handout),
    .handout_lane     (handout_lane),
    .first_row        (first_row),
    .first_column     (first_column),
    .second_row       (second_row),
    .second_column    (second_column),
    .second_present   (second_present),
    .status_frame_end (status_frame_end),
    .status_slices    (status_slices),
    .idle             (scheduler_idle),
    .busy             (scheduler_busy)
  );

  // Read master
  fetch_read_master u_read_master (
    .clk               (partition_clk),
    .free_clk          (clk),
    .rst_n             (core_reset_n[1]),
    .por_n             (power_reset_n),
    .scan_en           (scan_en),
    .base              (base),
    .stride            (stride),
    .handout           (handout),
    .handout_lane      (handout_lane),
    .first_row         (first_row),
    .first_column      (first_column),
    .second_row        (second_row),
    .second_column     (second_column),
    .second_present    (second_present),
    .slot_row          (slot_row),
    .slot_column       (slot_column),
    .ring_read_pointer (ring_read_pointer),
    .queue_space       (queue_space),
    .beat_valid        (beat_valid),
    .beat_ring         (beat_ring),
    .beat_data         (beat_data),
    .drain_busy        (drain_busy),
    .status_axi_error  (status_axi_error),
    .idle              (master_idle),
    .busy              (master_busy),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (request_address),
    .m_axi_arlen       (request_length),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast)
  );

  // Bursts start on 16-byte beats and hold at most 16 beats, so the low
  // address bits and the high length bits are always 0. The top ties them.
  assign m_axi_araddr = request_address[39:4];
  assign m_axi_arlen = request_length[3:0];

  // Staging store
  fetch_staging u_staging (
    .clk               (partition_clk),
    .free_clk          (clk),
    .rst_n             (core_reset_n[2]),
    .scan_en           (scan_en),
    .handout           (handout),
    .handout_lane      (handout_lane),
    .beat_valid        (beat_valid),
    .beat_ring         (beat_ring),
    .beat_data         (beat_data),
    .read_ready        (m_axi_rready),
    .queue_space       (queue_space),
    .ring_read_pointer (ring_read_pointer),
    .ring_room         (ring_room),
    .ring_grant        (ring_grant),
    .ring_return       (ring_return),
    .return_data       (return_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .busy              (staging_busy)
  );

  sram_256x128 u_bank0 (
    .clk        (partition_clk),
    .req        (bank_request[0]),
    .write      (bank_write[0]),
    .addr       (bank_address[0]),
    .wdata      (bank_write_data),
    .rdata      (bank_read_data[0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  sram_256x128 u_bank1 (
    .clk        (partition_clk),
    .req        (bank_request[1]),
    .write      (bank_write[1]),
    .addr       (bank_address[1]),
    .wdata      (bank_write_data),
    .rdata      (bank_read_data[1]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fetch_lane u_lane (
      .clk            (partition_clk),
      .rst_n          (core_reset_n[3]),
      .scan_en        (scan_en),
      .start          (handout && (handout_lane == 2'(lane))),
      .second_present (second_present),
      .first_row      (slot_row[2*lane]),
      .first_column   (slot_column[2*lane]),
      .second_row     (slot_row[2*lane+1]),
      .second_column  (slot_column[2*lane+1]),
      .lane_free      (lane_free[lane]),
      .room           (ring_room[2*lane +: 2]),
      .grant          (ring_grant[2*lane +: 2]),
      .ring_return    (ring_return[2*lane +: 2]),
      .return_data    (return_data),
      .pixel_valid    (pixel_valid[lane]),
      .pixel_ready    (pixel_ready[lane]),
      .pixel_data     (pixel_data[32*lane +: 32])
    );
  end

  // Memory BIST
  always_ff @(posedge clk) begin
    bist_mode <= mbist_mode;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n[2]) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= mbist_start;
    end
  end

  mbist_march u_bist (
    .clk         (partition_clk),
    .rst_n       (core_reset_n[2]),
    .mbist_mode  (bist_mode),
    .start       (bist_start),
    .bist_req    (bist_req),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .compare     (bist_compare),
    .expect_data (bist_expect),
    .clear       (bist_clear),
    .done        (mbist_done)
  );

  mbist_check #(
    .WIDTH (AXI_DATA_WIDTH)
  ) u_check0 (
    .clk         (partition_clk),
    .rst_n       (core_reset_n[2]),
    .clear       (bist_clear),
    .compare     (bist_compare),
    .expect_data (bist_expect),
    .rdata       (bank_read_data[0]),
    .fail        (mbist_fail[0])
  );

  mbist_check #(
    .WIDTH (AXI_DATA_WIDTH)
  ) u_check1 (
    .clk         (partition_clk),
    .rst_n       (core_reset_n[2]),
    .clear       (bist_clear),
    .compare     (bist_compare),
    .expect_data (bist_expect),
    .rdata       (bank_read_data[1]),
    .fail        (mbist_fail[1])
  );

  // Tie the scan outputs low, since the chains are stitched in the layout
  assign scan_out = '0;

endmodule
