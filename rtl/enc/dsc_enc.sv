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

  localparam int RESETS = 4;
  localparam int LINE_QUEUE_BITS = 3;
  localparam int LINE_QUEUE_DEPTH = 1 << LINE_QUEUE_BITS;
  localparam int RATE_WORDS = 256;

  // Stop with eight words free. Four groups in flight, the packer's 176 bits and a
  // line's padded tail take at most seven words once the input stops.
  localparam int RATE_RESERVE = 8;

  // Keep the partition clock running four cycles after the last activity. This covers the
  // stages whose valid flags are not brought out and the BIST's done delay of three cycles.
  localparam int LINGER = 4;

  // partition clock
  logic                     core_clk;
  logic                     core_active;
  logic                     core_enable;
  logic [LINGER-1:0]        linger;
  logic                     settings_busy;
  logic                     word_waiting;
  logic                     line_open;
  logic [SLICES-1:0]        size_busy;
  logic [SLICES-1:0]        field_busy;
  logic                     drain_active;

  // reset and modes
  logic                     reset_input_n;
  logic [RESETS-1:0]        reset_n;
  logic                     bist_mode;
  logic                     bist_start;

  // settings
  logic [4:0]               bits_per_pixel;
  logic [5:0]               group_budget;
  logic [12:0]              skip_limit;
  logic [9:0]               chunk_bytes;
  logic [6:0]               chunk_words;

  // input and loop
  logic                     throttle;
  logic                     issue_valid;
  logic                     issue_slice;
  logic [8:0]               issue_x;
  logic [1:0]               issue_phase;
  logic [3:0]               issue_line;
  logic [29:0]              issue_rgb;
  logic                     pixel_stage_valid;
  logic                     pixel_slice;
  logic [8:0]               pixel_x;
  logic [1:0]               pixel_phase;
  logic [3:0]               pixel_line;
  logic [31:0]              pixel_color;
  logic [SLICES-1:0][7:0]   slice_row;
  logic [SLICES-1:0][3:0]   slice_column;
  logic                     value_valid;
  logic                     value_slice;
  logic [8:0]               value_x;
  logic [1:0]               value_phase;
  logic [3:0]               value_line;
  logic                     value_skip;
  logic [2:0][10:0]         value_magnitude;
  logic [2:0]               value_negative;

  // line buffers
  logic [SLICES-1:0]        line_read;
  logic [SLICES-1:0][7:0]   line_read_address;
  logic [SLICES-1:0]        line_write;
  logic [7:0]               line_write_address;
  logic [63:0]              line_write_data;
  logic [SLICES-1:0]        line_request;
  logic [SLICES-1:0][7:0]   line_address;
  logic [SLICES-1:0][63:0]  line_rdata;

  // rate control
  logic [SLICES-1:0][3:0]   level_head;
  logic [SLICES-1:0]        skip_head;
  logic [SLICES-1:0]        level_pop;

  // rate buffers
  logic [SLICES-1:0]        rate_write;
  logic [SLICES-1:0][7:0]   rate_write_address;
  logic [SLICES-1:0][127:0] rate_write_data;
  logic [SLICES-1:0][8:0]   rate_written;
  logic [SLICES-1:0]        rate_read;
  logic [SLICES-1:0][8:0]   rate_read_address;
  logic [SLICES-1:0]        rate_request;
  logic [SLICES-1:0][7:0]   rate_address;
  logic [SLICES-1:0][127:0] rate_rdata;
  logic [SLICES-1:0][8:0]   rate_buffered;

  // completed lines
  logic [SLICES-1:0]        line_done;
  logic [SLICES-1:0][21:0]  line_done_entry;
  logic [SLICES-1:0]        line_ready;
  logic [SLICES-1:0][21:0]  line_entry;
  logic [SLICES-1:0]        line_pop;
  logic [SLICES-1:0][LINE_QUEUE_BITS:0] line_count;
  logic [SLICES-1:0]        crowded;

  // BIST
  logic                     bist_req;
  logic                     bist_write;
  logic [7:0]               bist_addr;
  logic                     bist_data;
  logic                     bist_compare;
  logic                     bist_expect;
  logic                     bist_clear;
  logic [3:0]               bist_fail;

  // Fan the core reset out from one input flop
  // Copy 0 serves the input and loop, 1 the coding, 2 the queues and drain, 3 the BIST.
  always_ff @(posedge clk) begin
    reset_input_n <= rst_n;
    reset_n <= {RESETS{reset_input_n}};
  end

  // Register the test inputs
  always_ff @(posedge clk) begin
    bist_mode <= mbist_mode;
    bist_start <= mbist_start;
  end

  // Wake the partition for a reset, BIST mode, a word or setting taken, or work in flight
  // The enable comes from flops alone, since the inputs arrive too late for the gate's early clock pin.
  assign core_active = !reset_input_n | !(&reset_n) | bist_mode | bist_req | settings_busy | word_waiting | line_open
                     | issue_valid | pixel_stage_valid | value_valid | (|size_busy) | (|field_busy)
                     | (|rate_write) | (|line_done) | (|line_ready) | drain_active;

  // Hold the enable for the last four cycles of activity
  // A shift register rather than a counter, so that an unknown activity in simulation clears after
  // four cycles. bist_mode samples the top's mode synchronizer, which is unknown in the first cycle
  // after the reset, and a counter held that value until the first setting arrived.
  always_ff @(posedge clk) begin
    linger <= {linger[LINGER-2:0], core_active};
  end

  assign core_enable = core_active | (|linger);

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Settings
  enc_config u_config (
    .clk            (clk),
    .core_clk       (core_clk),
    .rst_n          (reset_n[1]),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_addr    (config_addr),
    .config_data    (config_data),
    .settings_busy  (settings_busy),
    .bits_per_pixel (bits_per_pixel),
    .group_budget   (group_budget),
    .skip_limit     (skip_limit),
    .chunk_bytes    (chunk_bytes),
    .chunk_words    (chunk_words)
  );

  // Input and issue
  enc_input u_input (
    .clk               (clk),
    .core_clk          (core_clk),
    .rst_n             (reset_n[0]),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_data        (pixel_data),
    .throttle          (throttle),
    .line_read         (line_read),
    .line_read_address (line_read_address),
    .issue_valid       (issue_valid),
    .issue_slice       (issue_slice),
    .issue_x           (issue_x),
    .issue_phase       (issue_phase),
    .issue_line        (issue_line),
    .issue_rgb         (issue_rgb),
    .slice_row         (slice_row),
    .slice_column      (slice_column),
    .word_waiting      (word_waiting),
    .line_open         (line_open)
  );

  enc_color u_color (
    .clk         (core_clk),
    .rst_n       (reset_n[0]),
    .issue_valid (issue_valid),
    .issue_slice (issue_slice),
    .issue_x     (issue_x),
    .issue_phase (issue_phase),
    .issue_line  (issue_line),
    .issue_rgb   (issue_rgb),
    .pixel_valid (pixel_stage_valid),
    .pixel_slice (pixel_slice),
    .pixel_x     (pixel_x),
    .pixel_phase (pixel_phase),
    .pixel_line  (pixel_line),
    .pixel_color (pixel_color)
  );

  // Prediction and reconstruction
  enc_loop u_loop (
    .clk                (clk),
    .core_clk           (core_clk),
    .rst_n              (reset_n[0]),
    .pixel_valid        (pixel_stage_valid),
    .pixel_slice        (pixel_slice),
    .pixel_x            (pixel_x),
    .pixel_phase        (pixel_phase),
    .pixel_line         (pixel_line),
    .pixel_color        (pixel_color),
    .line_rdata         (line_rdata),
    .line_write         (line_write),
    .line_write_address (line_write_address),
    .line_write_data    (line_write_data),
    .level_head         (level_head),
    .skip_head          (skip_head),
    .level_pop          (level_pop),
    .value_valid        (value_valid),
    .value_slice        (value_slice),
    .value_x            (value_x),
    .value_phase        (value_phase),
    .value_line         (value_line),
    .value_skip         (value_skip),
    .value_magnitude    (value_magnitude),
    .value_negative     (value_negative)
  );

  // Share each line buffer port, whose reads and writes fall in opposite cycles
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_request[s] = line_read[s] | line_write[s];
      line_address[s] = line_write[s] ? line_write_address : line_read_address[s];
    end
  end

  // Coding of each slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam logic SLICE = 1'(s);

    logic [2:0][2:0][11:0] group_value;
    logic                  size_valid;
    logic [2:0][3:0]       size_used;
    logic [2:0][3:0]       size_excess;
    logic [2:0][5:0]       size_length;
    logic [7:0]            size_bits;
    logic                  size_first;
    logic                  size_line_start;
    logic                  size_line_end;
    logic                  size_schedule;
    logic                  size_same_line;
    logic                  size_skip;
    logic [3:0]            size_line;
    logic                  field_valid;
    logic [48:0]           field_data;
    logic [5:0]            field_length;
    logic                  field_first;
    logic                  field_line_end;
    logic [3:0]            field_line;

    enc_group u_group (
      .clk             (core_clk),
      .rst_n           (reset_n[1]),
      .scan_en         (scan_en),
      .pixel_valid     (value_valid & (value_slice == SLICE)),
      .pixel_x         (value_x),
      .pixel_phase     (value_phase),
      .pixel_line      (value_line),
      .pixel_skip      (value_skip),
      .pixel_magnitude (value_magnitude),
      .pixel_negative  (value_negative),
      .group_value     (group_value),
      .size_valid      (size_valid),
      .size_used       (size_used),
      .size_excess     (size_excess),
      .size_length     (size_length),
      .size_bits       (size_bits),
      .size_first      (size_first),
      .size_line_start (size_line_start),
      .size_line_end   (size_line_end),
      .size_schedule   (size_schedule),
      .size_same_line  (size_same_line),
      .size_skip       (size_skip),
      .size_line       (size_line)
    );

    enc_rate u_control (
      .clk             (core_clk),
      .rst_n           (reset_n[1]),
      .scan_en         (scan_en),
      .group_budget    (group_budget),
      .skip_limit      (skip_limit),
      .size_valid      (size_valid),
      .size_bits       (size_bits),
      .size_first      (size_first),
      .size_line_start (size_line_start),
      .size_schedule   (size_schedule),
      .size_same_line  (size_same_line),
      .level_pop       (level_pop[s]),
      .level_head      (level_head[s]),
      .skip_head       (skip_head[s])
    );

    enc_field u_field (
      .clk            (core_clk),
      .rst_n          (reset_n[1]),
      .group_value    (group_value),
      .size_valid     (size_valid),
      .size_used      (size_used),
      .size_excess    (size_excess),
      .size_length    (size_length),
      .size_first     (size_first),
      .size_line_end  (size_line_end),
      .size_skip      (size_skip),
      .size_line      (size_line),
      .field_valid    (field_valid),
      .field_data     (field_data),
      .field_length   (field_length),
      .field_first    (field_first),
      .field_line_end (field_line_end),
      .field_line     (field_line)
    );

    enc_packer u_packer (
      .clk            (core_clk),
      .rst_n          (reset_n[1]),
      .scan_en        (scan_en),
      .field_valid    (field_valid),
      .field_data     (field_data),
      .field_length   (field_length),
      .field_first    (field_first),
      .field_line_end (field_line_end),
      .field_line     (field_line),
      .slice_row      (slice_row[s]),
      .slice_column   (slice_column[s]),
      .write          (rate_write[s]),
      .write_address  (rate_write_address[s]),
      .write_data     (rate_write_data[s]),
      .written        (rate_written[s]),
      .line_done      (line_done[s]),
      .line_entry     (line_done_entry[s])
    );

    enc_line_queue #(
      .INDEX_BITS (LINE_QUEUE_BITS),
      .WIDTH      (22)
    ) u_line_queue (
      .clk        (core_clk),
      .rst_n      (reset_n[2]),
      .scan_en    (scan_en),
      .push       (line_done[s]),
      .push_entry (line_done_entry[s]),
      .pop        (line_pop[s]),
      .ready      (line_ready[s]),
      .head       (line_entry[s]),
      .count      (line_count[s])
    );

    assign size_busy[s] = size_valid;
    assign field_busy[s] = field_valid;
  end

  // Give each rate buffer port to the packer's write first
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rate_request[s] = rate_write[s] | rate_read[s];
      rate_address[s] = rate_write[s] ? rate_write_address[s] : rate_read_address[s][7:0];
    end
  end

  // Stop taking pixels before a rate buffer or line queue can overflow
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rate_buffered[s] = rate_written[s] - rate_read_address[s];
      crowded[s] = (rate_buffered[s] > 9'(RATE_WORDS - RATE_RESERVE)) | (line_count[s] >= (LINE_QUEUE_BITS+1)'(LINE_QUEUE_DEPTH - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n[2]) begin
      throttle <= 1'b0;
    end else begin
      throttle <= |crowded;
    end
  end

  // Drain
  enc_drain u_drain (
    .clk            (core_clk),
    .rst_n          (reset_n[2]),
    .scan_en        (scan_en),
    .bits_per_pixel (bits_per_pixel),
    .chunk_bytes    (chunk_bytes),
    .chunk_words    (chunk_words),
    .line_ready     (line_ready),
    .line_entry     (line_entry),
    .line_pop       (line_pop),
    .buffer_busy    (rate_write),
    .buffer_read    (rate_read),
    .buffer_address (rate_read_address),
    .buffer_rdata   (rate_rdata),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .active         (drain_active)
  );

  // SRAMs of slice A
  sram_256x64 u_line_a (
    .clk        (core_clk),
    .req        (line_request[0]),
    .write      (line_write[0]),
    .addr       (line_address[0]),
    .wdata      (line_write_data),
    .rdata      (line_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  sram_256x128 u_rate_a (
    .clk        (core_clk),
    .req        (rate_request[0]),
    .write      (rate_write[0]),
    .addr       (rate_address[0]),
    .wdata      (rate_write_data[0]),
    .rdata      (rate_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // Memory BIST
  mbist_march u_march (
    .clk         (core_clk),
    .rst_n       (reset_n[3]),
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
    .WIDTH (64)
  ) u_check_line_a (
    .clk         (core_clk),
    .rst_n       (reset_n[3]),
    .clear       (bist_clear),
    .compare     (bist_compare),
    .expect_data (bist_expect),
    .rdata       (line_rdata[0]),
    .fail        (bist_fail[0])
  );

  mbist_check #(
    .WIDTH (128)
  ) u_check_rate_a (
    .clk         (core_clk),
    .rst_n       (reset_n[3]),
    .clear       (bist_clear),
    .compare     (bist_compare),
    .expect_data (bist_expect),
    .rdata       (rate_rdata[0]),
    .fail        (bist_fail[2])
  );

  // SRAMs of slice B
  if (SLICES > 1) begin : g_slice_b
    sram_256x64 u_line_b (
      .clk        (core_clk),
      .req        (line_request[1]),
      .write      (line_write[1]),
      .addr       (line_address[1]),
      .wdata      (line_write_data),
      .rdata      (line_rdata[1]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    sram_256x128 u_rate_b (
      .clk        (core_clk),
      .req        (rate_request[1]),
      .write      (rate_write[1]),
      .addr       (rate_address[1]),
      .wdata      (rate_write_data[1]),
      .rdata      (rate_rdata[1]),
      .bist_mode  (bist_mode),
      .bist_req   (bist_req),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    mbist_check #(
      .WIDTH (64)
    ) u_check_line_b (
      .clk         (core_clk),
      .rst_n       (reset_n[3]),
      .clear       (bist_clear),
      .compare     (bist_compare),
      .expect_data (bist_expect),
      .rdata       (line_rdata[1]),
      .fail        (bist_fail[1])
    );

    mbist_check #(
      .WIDTH (128)
    ) u_check_rate_b (
      .clk         (core_clk),
      .rst_n       (reset_n[3]),
      .clear       (bist_clear),
      .compare     (bist_compare),
      .expect_data (bist_expect),
      .rdata       (rate_rdata[1]),
      .fail        (bist_fail[3])
    );
  end else begin : g_single
    assign bist_fail[1] = 1'b0;
    assign bist_fail[3] = 1'b0;
  end

  assign mbist_fail = bist_fail;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Check that the partition sleeps only at rest
  // A word or a setting may arrive at a closed edge. It lands in its input register ahead of the
  // gate, and the gate must then open at the next edge. The first eight edges see the power-up state.
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !(drain_valid && drain_ready));
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable && pixel_valid && pixel_ready |=> core_enable);
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable && config_valid && (config_addr == CFG_BPP) |=> core_enable);
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !drain_valid && !throttle && !issue_valid && !pixel_stage_valid && !value_valid);
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !u_loop.predict_valid && !u_loop.quantize_valid && !u_loop.code_valid);
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !u_march.running && (u_march.read_delay == 2'b00) && (u_march.finish_delay == 3'b000));
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !u_line_a.read_pending && !u_rate_a.read_pending);
  assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !u_drain.busy && (u_drain.count == 4'd0) && (u_drain.committed == 4'd0));

  for (genvar s = 0; s < SLICES; s++) begin : g_rest
    assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !g_slice[s].u_group.group_valid && !g_slice[s].u_group.request_valid && !g_slice[s].size_valid);
    assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !g_slice[s].u_control.delta_valid && !g_slice[s].u_control.level_valid);
    assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !g_slice[s].u_field.second_step && !g_slice[s].u_field.third_step && !g_slice[s].u_field.body_valid && !g_slice[s].field_valid);
    assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !g_slice[s].u_packer.pending && !g_slice[s].u_packer.fill[7] && (line_count[s] == '0));
  end

  if (SLICES > 1) begin : g_rest_b
    assert property (@(posedge clk) $past(1'b1, 8) && !core_enable |-> !g_slice_b.u_line_b.read_pending && !g_slice_b.u_rate_b.read_pending);
  end

endmodule
