// AXI4 read master

module fetch_read_master
  import dsc_pkg::*;
(
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               por_n,
  input  logic               scan_en,

  input  logic [35:0]        base,
  input  logic [15:0]        stride,

  input  logic               handout,
  input  logic [1:0]         handout_lane,
  input  logic [7:0]         first_row,
  input  logic [2:0]         first_column,
  input  logic [7:0]         second_row,
  input  logic [2:0]         second_column,
  input  logic               second_present,
  output logic [7:0][7:0]    slot_row,
  output logic [7:0][2:0]    slot_column,

  input  logic [7:0][6:0]    ring_read_pointer,
  input  logic               queue_space,
  output logic               beat_valid,
  output logic [2:0]         beat_ring,
  output logic [119:0]       beat_data,
  output logic               drain_busy,
  output logic               status_axi_error,
  output logic               idle,
  output logic               busy,

  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [39:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [127:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast
);

  localparam int BURSTS = 32;
  localparam int RING_LIMIT = RING_WORDS - BURST_BEATS;

  typedef enum logic [1:0] {
    SCAN,
    MULTIPLY,
    ISSUE,
    UPDATE
  } state_t;

  logic [7:0][3:0]  slot_line;
  logic [7:0][6:0]  slot_offset;
  logic [7:0]       slot_active;

  state_t           state;
  logic [2:0]       scan_slot;
  logic [2:0]       selected;
  logic [7:0]       selected_row;
  logic [2:0]       selected_column;
  logic [3:0]       selected_line;
  logic [6:0]       selected_offset;
  logic [6:0]       line_words;
  logic [6:0]       issued_words;
  logic [6:0]       held_words;
  logic             eligible;
  logic [27:0]      product;
  logic [9:0]       column_offset;
  logic [35:0]      address;
  logic [4:0]       nominal_length;
  logic [4:0]       boundary_length;
  logic [4:0]       length;
  logic [4:0]       burst_length;
  logic [6:0]       next_offset;
  logic             issue;

  logic [35:0]      request_address;
  logic [3:0]       request_length;

  logic [2:0]       burst_slot [BURSTS];
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [5:0]       outstanding;
  logic [5:0]       outstanding_next;
  logic             discard;
  logic             discard_next;

  logic             read_valid;
  logic             read_accepted;
  logic [119:0]     read_data;
  logic [1:0]       read_response;
  logic             read_last;
  logic             beat;
  logic             beat_error;
  logic             capture_enable;
  logic             capture_clk;

  logic [7:0][7:0]  slot_row_next;
  logic [7:0][2:0]  slot_column_next;
  logic             position_enable;
  logic             position_clk;
  logic [7:0][3:0]  slot_line_next;
  logic [7:0][6:0]  slot_offset_next;
  logic             progress_enable;
  logic             progress_clk;
  logic [27:0]      product_value;
  logic [27:0]      product_next;
  logic             product_enable;
  logic             product_clk;
  logic [35:0]      request_address_next;
  logic [3:0]       request_length_next;
  logic [4:0]       burst_length_next;
  logic [2:0]       burst_slot_next [BURSTS];
  logic             issue_enable;
  logic             issue_clk;

  // Load slots at handout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 8'h00;
    end else begin
      if (handout) begin
        slot_active[{handout_lane, 1'b0}] <= 1'b1;
        slot_active[{handout_lane, 1'b1}] <= second_present;
      end
      if ((state == UPDATE) && (next_offset == 7'(BEATS_PER_LINE)) && (selected_line == 4'(SLICE_HEIGHT - 1))) begin
        slot_active[selected] <= 1'b0;
      end
    end
  end

  always_comb begin
    slot_row_next = slot_row;
    slot_column_next = slot_column;
    if (handout) begin
      slot_row_next[{handout_lane, 1'b0}] = first_row;
      slot_column_next[{handout_lane, 1'b0}] = first_column;
      slot_row_next[{handout_lane, 1'b1}] = second_row;
      slot_column_next[{handout_lane, 1'b1}] = second_column;
    end
  end

  assign position_enable = handout;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    slot_row <= slot_row_next;
    slot_column <= slot_column_next;
  end

  // Step through the lines of each slice
  always_comb begin
    slot_line_next = slot_line;
    slot_offset_next = slot_offset;
    if (!rst_n) begin
      slot_line_next = '0;
      slot_offset_next = '0;
    end else begin
      if (state == UPDATE) begin
        if (next_offset == 7'(BEATS_PER_LINE)) begin
          slot_line_next[selected] = selected_line + 4'd1;
          slot_offset_next[selected] = 7'd0;
        end else begin
          slot_offset_next[selected] = next_offset;
        end
      end
      if (handout) begin
        slot_line_next[{handout_lane, 1'b0}] = 4'd0;
        slot_offset_next[{handout_lane, 1'b0}] = 7'd0;
        slot_line_next[{handout_lane, 1'b1}] = 4'd0;
        slot_offset_next[{handout_lane, 1'b1}] = 7'd0;
      end
    end
  end

  assign progress_enable = !rst_n || (state == UPDATE) || handout;

  clock_gate u_progress_gate (
    .clk         (clk),
    .enable      (progress_enable),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    slot_line <= slot_line_next;
    slot_offset <= slot_offset_next;
  end

  // Check ring space of the scanned slot
  // Words issued so far are 90 per line plus the offset, taken modulo 128 like the ring pointers.
  assign line_words = 7'(BEATS_PER_LINE * int'(slot_line[scan_slot]));

  assign issued_words = line_words + slot_offset[scan_slot];
  assign held_words = issued_words - ring_read_pointer[scan_slot];
  assign eligible = slot_active[scan_slot] && (held_words <= 7'(RING_LIMIT)) && !outstanding[5];

  // Form the next burst
  assign column_offset = 10'(BEATS_PER_LINE) * 10'(selected_column) + 10'(selected_offset);
  assign address = base + 36'(product) + 36'(column_offset);
  assign nominal_length = ((selected_offset >= 7'(BEATS_PER_LINE - 10)) ? 5'd10 : 5'd16) - 5'(selected_offset[3:0]);
  assign boundary_length = 5'd16 - 5'(address[3:0]);
  assign length = ((address[7:4] == 4'hf) && (boundary_length < nominal_length)) ? boundary_length : nominal_length;
  assign issue = (state == ISSUE) && !m_axi_arvalid;
  assign next_offset = selected_offset + 7'(burst_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN;
    end else begin
      case (state)
        SCAN: begin
          if (eligible) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (issue) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          state <= SCAN;
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // The scan keeps stepping while no slot is active, so it runs on the ungated clock. A frame then
  // finds the scan where an ungated fetch would have it, and its first burst leaves in the same cycle.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      scan_slot <= 3'd0;
    end else if (state == SCAN) begin
      if (!eligible) begin
        scan_slot <= scan_slot + 3'd1;
      end
    end else if (state == UPDATE) begin
      scan_slot <= selected + 3'd1;
    end
  end

  always_ff @(posedge free_clk) begin
    if (state == SCAN) begin
      selected <= scan_slot;
      selected_row <= slot_row[scan_slot];
      selected_column <= slot_column[scan_slot];
      selected_line <= slot_line[scan_slot];
      selected_offset <= slot_offset[scan_slot];
    end
  end

  assign product_value = {selected_row, selected_line} * stride;
  assign product_next = (state == MULTIPLY) ? product_value : product;
  assign product_enable = (state == MULTIPLY);

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // Offer the address
  // The valid bit resets only on por_n, so an address offered before a core reset stays offered.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (m_axi_arvalid) begin
      m_axi_arvalid <= !m_axi_arready;
    end else begin
      m_axi_arvalid <= issue;
    end
  end

  assign m_axi_araddr = {request_address, 4'h0};
  assign m_axi_arlen = {4'h0, request_length};

  // Keep the issued bursts
  // The request, its length and its slot load together at issue, behind one gate.
  always_comb begin
    request_address_next = request_address;
    request_length_next = request_length;
    burst_length_next = burst_length;
    burst_slot_next = burst_slot;
    if (issue) begin
      request_address_next = address;
      request_length_next = 4'(length - 5'd1);
      burst_length_next = length;
      burst_slot_next[write_pointer[4:0]] = selected;
    end
  end

  assign issue_enable = issue;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    request_address <= request_address_next;
    request_length <= request_length_next;
    burst_length <= burst_length_next;
    burst_slot <= burst_slot_next;
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      if (issue) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (beat && read_last) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  assign outstanding = write_pointer - read_pointer;
  assign outstanding_next = outstanding + 6'(issue) - 6'(beat && read_last);

  // Take read data
  // Beats arrive only while bursts are outstanding, so the capture sleeps otherwise. Power-on
  // opens it too, which clears the unknown start values.
  assign capture_enable = !por_n || (outstanding != 6'd0);

  clock_gate u_capture_gate (
    .clk         (free_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_valid <= m_axi_rvalid;
    read_last <= m_axi_rlast;
    read_response <= m_axi_rresp;
    for (int pixel = 0; pixel < 4; pixel++) begin
      read_data[30*pixel +: 30] <= m_axi_rdata[32*pixel +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (!por_n) begin
      read_accepted <= 1'b0;
    end else begin
      read_accepted <= m_axi_rready;
    end
  end

  assign beat = read_valid && read_accepted;
  assign beat_error = (read_response != 2'b00);

  // Drop beats of bursts issued before a core reset
  assign discard_next = (discard || !rst_n) && (outstanding_next != 6'd0);

  always_ff @(posedge clk) begin
    if (!por_n) begin
      discard <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      discard <= discard_next;
      m_axi_rready <= !rst_n || discard_next || queue_space;
    end
  end

  // Report the drain from the first reset cycle on, before the flag is set
  assign drain_busy = discard || (!rst_n && (outstanding != 6'd0));

  // Pass beats to the staging store
  assign beat_valid = beat && !discard;
  assign beat_ring = burst_slot[read_pointer[4:0]];
  assign beat_data = beat_error ? 120'd0 : read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_axi_error <= 1'b0;
    end else begin
      status_axi_error <= beat_valid && beat_error;
    end
  end

  // Report activity to the partition gate
  assign idle = (state == SCAN);
  assign busy = (state != SCAN)
                || (slot_active != 8'h00)
                || m_axi_arvalid
                || (outstanding != 6'd0)
                || status_axi_error
                || !m_axi_rready
                || !read_accepted;

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // Check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !position_enable |-> {slot_row_next, slot_column_next} === {slot_row, slot_column});
  assert property (@(posedge clk) $past(1'b1, 8) && !progress_enable |-> {slot_line_next, slot_offset_next} === {slot_line, slot_offset});
  assert property (@(posedge clk) $past(1'b1, 8) && !product_enable |-> product_next === product);
  assert property (@(posedge clk) $past(1'b1, 8) && !issue_enable |-> {request_address_next, request_length_next, burst_length_next}
                                                    === {request_address, request_length, burst_length});
  for (genvar burst = 0; burst < BURSTS; burst++) begin : g_issue_check
    assert property (@(posedge clk) $past(1'b1, 8) && !issue_enable |-> burst_slot_next[burst] === burst_slot[burst]);
  end

  // Check that a closed capture gate loses no beat. RLAST, RRESP and RDATA
  // are undefined while RVALID is low, so the held copies may differ.
  assert property (@(posedge free_clk) $past(1'b1, 8) && !capture_enable |-> (m_axi_rvalid === 1'b0) && (read_valid === 1'b0));

endmodule
