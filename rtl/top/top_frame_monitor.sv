// Frame monitor

module top_frame_monitor (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        core_rst_n,
  input  logic        reg_edge,
  input  logic        scan_en,

  input  logic        copy_request,
  input  logic        copy_begin,
  input  logic        packet_sent,
  input  logic        status_frame_end,
  input  logic [11:0] status_slices,
  input  logic        status_axi_error,

  output logic        frame_active,
  output logic [11:0] frame_slices,
  output logic        frame_busy,
  output logic        done_event,
  output logic        slices_event,
  output logic        axi_error_event,
  output logic        abort_event,
  output logic        request_aborted
);

  logic [3:0]  line_count;
  logic        slice_carry;
  logic [11:0] slice_count;
  logic        count_match;
  logic        frame_end_seen;
  logic        frame_end;
  logic        frame_done;
  logic        frame_abort;
  logic        frame_active_next;
  logic        done_pending;
  logic        slices_pending;
  logic        axi_error_pending;
  logic        abort_pending;
  logic [11:0] slice_count_next;
  logic        slice_count_enable;
  logic        slice_count_clk;
  logic [11:0] frame_slices_next;
  logic        frame_slices_enable;
  logic        frame_slices_clk;

  assign frame_end = status_frame_end && frame_active && core_rst_n;

  // Count the frame's packets, sixteen to a slice. The slice count takes
  // its carry a cycle late, which packets dozens of cycles apart allow.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_count <= 4'd0;
      slice_carry <= 1'b0;
      frame_end_seen <= 1'b0;
      count_match <= 1'b0;
    end else if (copy_begin) begin
      line_count <= 4'd0;
      slice_carry <= 1'b0;
      frame_end_seen <= 1'b0;
      count_match <= 1'b0;
    end else begin
      if (packet_sent) begin
        line_count <= line_count + 4'd1;
      end
      slice_carry <= packet_sent && (line_count == 4'd15);
      if (frame_end) begin
        frame_end_seen <= 1'b1;
      end
      count_match <= frame_end_seen && !slice_carry && (line_count == 4'd0) && (slice_count == frame_slices);
    end
  end

  // gate the slice count
  always_comb begin
    slice_count_next = slice_count;
    if (!core_rst_n || copy_begin) begin
      slice_count_next = 12'd0;
    end else if (slice_carry) begin
      slice_count_next = slice_count + 12'd1;
    end
  end

  assign slice_count_enable = !core_rst_n || copy_begin || slice_carry;

  clock_gate u_slice_count_gate (
    .clk         (clk),
    .enable      (slice_count_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_count_clk)
  );

  always_ff @(posedge slice_count_clk) begin
    slice_count <= slice_count_next;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !slice_count_enable |-> slice_count_next === slice_count);

  // gate the slice total
  assign frame_slices_enable = frame_end;
  assign frame_slices_next = frame_end ? status_slices : frame_slices;

  clock_gate u_frame_slices_gate (
    .clk         (clk),
    .enable      (frame_slices_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_slices_clk)
  );

  always_ff @(posedge frame_slices_clk) begin
    frame_slices <= frame_slices_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !frame_slices_enable |-> frame_slices_next === frame_slices);

  // End the frame when its last packet has left, or abort it. A frame runs
  // from its accepted start, so a core reset while the copy is still
  // requested aborts it too, and the register block then drops the request.
  assign frame_done = frame_active && count_match && core_rst_n;
  assign frame_abort = (frame_active || copy_request) && !core_rst_n;

  always_comb begin
    frame_active_next = frame_active;
    if (copy_begin) begin
      frame_active_next = 1'b1;
    end else if (frame_done || frame_abort) begin
      frame_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
    end
  end

  // Mark a request that a core reset aborted until the register block drops
  // it. The block drops it only on a later reg_clk edge, by which time the
  // core can be out of reset, and the settings copy must not start it then.
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      request_aborted <= 1'b0;
    end else begin
      request_aborted <= copy_request && (request_aborted || frame_abort);
    end
  end

  // In zero-delay simulation reg_clk rises after the clk flops have taken
  // their new values. Change what the register block reads only on clk edges
  // that are not reg_clk edges, and keep events that come meanwhile.
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      done_pending <= 1'b0;
      slices_pending <= 1'b0;
      axi_error_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else if (reg_edge) begin
      done_pending <= done_pending || frame_done;
      slices_pending <= slices_pending || frame_end;
      axi_error_pending <= axi_error_pending || status_axi_error;
      abort_pending <= abort_pending || frame_abort;
    end else begin
      done_pending <= 1'b0;
      slices_pending <= 1'b0;
      axi_error_pending <= 1'b0;
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      frame_busy <= 1'b0;
      done_event <= 1'b0;
      slices_event <= 1'b0;
      axi_error_event <= 1'b0;
      abort_event <= 1'b0;
    end else if (!reg_edge) begin
      frame_busy <= frame_active_next;
      done_event <= done_pending || frame_done;
      slices_event <= slices_pending || frame_end;
      axi_error_event <= axi_error_pending || status_axi_error;
      abort_event <= abort_pending || frame_abort;
    end
  end

endmodule
