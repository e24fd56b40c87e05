// Register block

module top_registers
  import dsc_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  input  logic        frame_busy,
  input  logic        copy_sending,
  input  logic        copy_sent,
  input  logic        done_event,
  input  logic        slices_event,
  input  logic [11:0] frame_slices,
  input  logic        axi_error_event,
  input  logic        abort_event,
  input  logic        bist_mode,

  output logic        copy_request,
  input  logic [5:0]  copy_index,
  output logic [31:0] copy_word
);

  localparam logic [31:0] ID_VALUE = 32'h4d44_5331;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BASE_LO = 10'h003;
  localparam logic [9:0] ADDR_BASE_HI = 10'h004;
  localparam logic [9:0] ADDR_STRIDE = 10'h005;
  localparam logic [9:0] ADDR_GEOMETRY = 10'h006;
  localparam logic [9:0] ADDR_BPP = 10'h007;
  localparam logic [9:0] ADDR_RECT_ENABLE = 10'h008;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h009;
  localparam logic [9:0] ADDR_SLICE_COUNT = 10'h00a;

  // width of the settings and of their copy
  localparam int SETTINGS_BITS = 32 + 8 + 20 + 4 + 8 + 5 + 16 + 4 * 12 * RECTANGLES;

  // software view
  logic        irq_done_enable;
  logic        irq_error_enable;
  logic        status_done;
  logic        status_axi_error;
  logic        status_start_refused;
  logic        status_config_error;
  logic        status_aborted;
  logic [31:0] base_lo;
  logic [7:0]  base_hi;
  logic [19:0] stride;
  logic [3:0]  slice_columns;
  logic [7:0]  slice_rows;
  logic [4:0]  bits_per_pixel;
  logic [15:0] rect_enable;
  logic [31:0] frame_count;
  logic [11:0] slice_count;
  logic [RECTANGLES-1:0][11:0] rect_x0;
  logic [RECTANGLES-1:0][11:0] rect_x1;
  logic [RECTANGLES-1:0][11:0] rect_y0;
  logic [RECTANGLES-1:0][11:0] rect_y1;

  // settings of the started frame
  logic [31:0] frame_base_lo;
  logic [7:0]  frame_base_hi;
  logic [19:0] frame_stride;
  logic [3:0]  frame_columns;
  logic [7:0]  frame_rows;
  logic [4:0]  frame_bpp;
  logic [15:0] frame_rect_enable;
  logic [RECTANGLES-1:0][11:0] frame_x0;
  logic [RECTANGLES-1:0][11:0] frame_x1;
  logic [RECTANGLES-1:0][11:0] frame_y0;
  logic [RECTANGLES-1:0][11:0] frame_y1;

  logic        write_ready;
  logic        write_response_valid;
  logic        read_ready;
  logic        read_data_valid;
  logic        interrupt;
  logic        hold;
  logic        write_accept;
  logic        write_fire;
  logic        write_pending;
  logic        write_commit;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic        read_accept;
  logic        read_fire;
  logic        read_pending;
  logic [9:0]  read_address;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_mapped;
  logic        read_mapped;
  logic        write_rect;
  logic [3:0]  write_rect_index;
  logic        start_write;
  logic [5:1]  status_clear;
  logic        busy;
  logic        start_blocked;
  logic        bist_mode_last;
  logic        bist_overlap;
  logic        copy_requested;
  logic        settings_valid;
  logic [15:0] stride_minimum;
  logic        start_refused;
  logic        start_invalid;
  logic        start_accepted;
  logic [31:0] read_value;
  logic        port_open;
  logic        port_enable;

  // clock gates
  logic [9:0]  write_address_next;
  logic [31:0] write_data_next;
  logic [3:0]  write_strobes_next;
  logic        capture_enable;
  logic        capture_clk;
  logic [9:0]  read_address_next;
  logic        read_address_enable;
  logic        read_address_clk;
  logic [31:0] read_data_next;
  logic [1:0]  read_response_next;
  logic        read_data_enable;
  logic        read_data_clk;
  logic [31:0] base_lo_next;
  logic [7:0]  base_hi_next;
  logic [19:0] stride_next;
  logic [3:0]  slice_columns_next;
  logic [7:0]  slice_rows_next;
  logic [4:0]  bits_per_pixel_next;
  logic [15:0] rect_enable_next;
  logic        settings_enable;
  logic        settings_clk;
  logic [SETTINGS_BITS-1:0] settings_word;
  logic [SETTINGS_BITS-1:0] frame_word;
  logic [SETTINGS_BITS-1:0] frame_next;
  logic        frame_enable;
  logic        frame_clk;

  function automatic logic address_mapped(input logic [9:0] word);
    return (word <= ADDR_SLICE_COUNT) || (word[9:5] == 5'b00010);
  endfunction

  // Open the port one register clock cycle after the reset ends
  // The reset is released from a clk flop after power-on, and that flop is
  // clocked well after reg_clk. Taking the release through this reg_clk flop
  // times the opening in the register domain. The reset itself stays in the
  // gate, since port_open holds anything until reg_clk first runs.
  always_ff @(posedge reg_clk) begin
    port_open <= reg_rst_n;
  end

  assign port_enable = reg_rst_n && port_open;

  // Show the request, the port's handshakes and the interrupt only out of
  // reset. reg_clk stands still in power-on reset, so these flops take their
  // reset values only once it runs, and until then they may hold anything.
  assign copy_request = copy_requested && reg_rst_n;
  assign s_axil_awready = write_ready && port_enable;
  assign s_axil_wready = write_ready && port_enable;
  assign s_axil_bvalid = write_response_valid && port_enable;
  assign s_axil_arready = read_ready && port_enable;
  assign s_axil_rvalid = read_data_valid && port_enable;
  assign irq = interrupt && port_enable;

  // hold the port while the settings copy runs
  assign hold = copy_request || copy_sending;

  // Take address and data together, writes before reads. Writes and reads
  // are done one cycle after their handshakes, from registered addresses,
  // and never handshake on one edge, so each sees the other in their order.
  assign write_accept = s_axil_awvalid && s_axil_wvalid && !write_ready && !write_pending
                     && !write_response_valid && !hold;
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_accept = s_axil_arvalid && !read_ready && !read_pending && !read_data_valid && !hold
                    && !write_accept && !write_ready;
  assign read_fire = read_ready && s_axil_arvalid;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      write_pending <= write_fire;
      if (write_fire) begin
        write_ready <= 1'b0;
      end else if (write_accept) begin
        write_ready <= 1'b1;
      end
      if (write_pending) begin
        write_response_valid <= 1'b1;
      end else if (s_axil_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // Open the capture gate on write_ready alone. The port's valids then
  // reach only the data muxes, not the gate's enable.
  assign capture_enable = write_ready;
  assign write_address_next = write_fire ? s_axil_awaddr[11:2] : write_address;
  assign write_data_next = write_fire ? s_axil_wdata : write_data;
  assign write_strobes_next = write_fire ? s_axil_wstrb : write_strobes;

  clock_gate u_capture_gate (
    .clk         (reg_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_address <= write_address_next;
    write_data <= write_data_next;
    write_strobes <= write_strobes_next;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge reg_clk) $past(1'b1, 8) && !capture_enable
                   |-> {write_address_next, write_data_next, write_strobes_next} === {write_address, write_data, write_strobes});

  always_ff @(posedge reg_clk) begin
    if (write_pending) begin
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pending <= read_fire;
      if (read_fire) begin
        read_ready <= 1'b0;
      end else if (read_accept) begin
        read_ready <= 1'b1;
      end
      if (read_pending) begin
        read_data_valid <= 1'b1;
      end else if (s_axil_rready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  // gate the read address on read_ready
  assign read_address_enable = read_ready;
  assign read_address_next = read_fire ? s_axil_araddr[11:2] : read_address;

  clock_gate u_read_address_gate (
    .clk         (reg_clk),
    .enable      (read_address_enable),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= read_address_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge reg_clk) $past(1'b1, 8) && !read_address_enable |-> read_address_next === read_address);

  // gate the read data
  assign read_data_enable = read_pending;
  assign read_data_next = read_pending ? read_value : s_axil_rdata;
  assign read_response_next = !read_pending ? s_axil_rresp
                            : read_mapped ? RESP_OKAY
                            : RESP_SLVERR;

  clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= read_data_next;
    s_axil_rresp <= read_response_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge reg_clk) $past(1'b1, 8) && !read_data_enable
                   |-> {read_data_next, read_response_next} === {s_axil_rdata, s_axil_rresp});

  // decode the write
  assign write_word = write_address;
  assign write_mapped = address_mapped(write_word);
  assign write_rect = (write_word[9:5] == 5'b00010);
  assign write_rect_index = write_word[4:1];
  assign write_commit = write_pending && write_mapped;
  assign start_write = write_commit && (write_word == ADDR_CTRL) && write_strobes[0] && write_data[0];
  assign status_clear = (write_commit && (write_word == ADDR_STATUS) && write_strobes[0]) ? write_data[5:1] : 5'd0;

  // check the settings
  assign stride_minimum = ({12'd0, slice_columns} << 10) + ({12'd0, slice_columns} << 8)
                        + ({12'd0, slice_columns} << 7) + ({12'd0, slice_columns} << 5);
  assign settings_valid = (bits_per_pixel >= 5'(BPP_MIN)) && (bits_per_pixel <= 5'(BPP_MAX))
                        && (slice_columns != 4'd0) && (slice_columns <= 4'(MAX_SLICE_COLUMNS))
                        && (slice_rows != 8'd0)
                        && (base_lo[3:0] == 4'd0) && (stride[3:0] == 4'd0)
                        && ({4'd0, stride_minimum} <= stride);

  // Keep refusing for one more reg_clk cycle after the synchronized mode
  // falls. The partitions' collars return to the functions one clk cycle
  // after the top's, on the next reg_clk edge, so no start is taken on an
  // edge at which any SRAM still belongs to the BIST.
  always_ff @(posedge reg_clk) begin
    bist_mode_last <= bist_mode;
  end

  // decide on a start
  assign busy = copy_request || frame_busy;
  assign start_blocked = busy || bist_mode || bist_mode_last;

  // A frame that the BIST takes the SRAMs from has undefined output, so flag
  // it as aborted when the synchronized mode rises while busy. This covers the
  // START decided on the edge at which the mode rises, too.
  assign bist_overlap = bist_mode && !bist_mode_last && busy;
  assign start_refused = start_write && start_blocked;
  assign start_invalid = start_write && !start_blocked && !settings_valid;
  assign start_accepted = start_write && !start_blocked && settings_valid;

  // frame settings, byte by byte
  always_comb begin
    base_lo_next = base_lo;
    base_hi_next = base_hi;
    stride_next = stride;
    slice_columns_next = slice_columns;
    slice_rows_next = slice_rows;
    bits_per_pixel_next = bits_per_pixel;
    rect_enable_next = rect_enable;
    if (!reg_rst_n) begin
      base_lo_next = 32'd0;
      base_hi_next = 8'd0;
      stride_next = 20'd0;
      slice_columns_next = 4'd0;
      slice_rows_next = 8'd0;
      bits_per_pixel_next = 5'd0;
      rect_enable_next = 16'd0;
    end else if (write_commit) begin
      case (write_word)
        ADDR_BASE_LO: begin
          for (int i = 0; i < 4; i++) begin
            if (write_strobes[i]) begin
              base_lo_next[8*i +: 8] = write_data[8*i +: 8];
            end
          end
        end
        ADDR_BASE_HI: begin
          if (write_strobes[0]) begin
            base_hi_next = write_data[7:0];
          end
        end
        ADDR_STRIDE: begin
          if (write_strobes[0]) begin
            stride_next[7:0] = write_data[7:0];
          end
          if (write_strobes[1]) begin
            stride_next[15:8] = write_data[15:8];
          end
          if (write_strobes[2]) begin
            stride_next[19:16] = write_data[19:16];
          end
        end
        ADDR_GEOMETRY: begin
          if (write_strobes[0]) begin
            slice_columns_next = write_data[3:0];
          end
          if (write_strobes[1]) begin
            slice_rows_next = write_data[15:8];
          end
        end
        ADDR_BPP: begin
          if (write_strobes[0]) begin
            bits_per_pixel_next = write_data[4:0];
          end
        end
        ADDR_RECT_ENABLE: begin
          if (write_strobes[0]) begin
            rect_enable_next[7:0] = write_data[7:0];
          end
          if (write_strobes[1]) begin
            rect_enable_next[15:8] = write_data[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // gate the settings
  assign settings_enable = !reg_rst_n || (write_commit && !write_rect);

  clock_gate u_settings_gate (
    .clk         (reg_clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    base_lo <= base_lo_next;
    base_hi <= base_hi_next;
    stride <= stride_next;
    slice_columns <= slice_columns_next;
    slice_rows <= slice_rows_next;
    bits_per_pixel <= bits_per_pixel_next;
    rect_enable <= rect_enable_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge reg_clk) $past(1'b1, 8) && !settings_enable
                   |-> {base_lo_next, base_hi_next, stride_next, slice_columns_next, slice_rows_next, bits_per_pixel_next, rect_enable_next}
                       === {base_lo, base_hi, stride, slice_columns, slice_rows, bits_per_pixel, rect_enable});

  // rectangles, one gate each, x0 or y0 in the low half and x1 or y1 in the high half
  for (genvar index = 0; index < RECTANGLES; index++) begin : gen_rectangle
    logic        rectangle_write;
    logic        rectangle_enable;
    logic        rectangle_clk;
    logic [11:0] x0_next;
    logic [11:0] x1_next;
    logic [11:0] y0_next;
    logic [11:0] y1_next;

    assign rectangle_write = write_commit && write_rect && (write_rect_index == 4'(index));

    always_comb begin
      x0_next = rect_x0[index];
      x1_next = rect_x1[index];
      y0_next = rect_y0[index];
      y1_next = rect_y1[index];
      if (!reg_rst_n) begin
        x0_next = 12'd0;
        x1_next = 12'd0;
        y0_next = 12'd0;
        y1_next = 12'd0;
      end else if (rectangle_write) begin
        if (write_word[0]) begin
          if (write_strobes[0]) begin
            y0_next[7:0] = write_data[7:0];
          end
          if (write_strobes[1]) begin
            y0_next[11:8] = write_data[11:8];
          end
          if (write_strobes[2]) begin
            y1_next[7:0] = write_data[23:16];
          end
          if (write_strobes[3]) begin
            y1_next[11:8] = write_data[27:24];
          end
        end else begin
          if (write_strobes[0]) begin
            x0_next[7:0] = write_data[7:0];
          end
          if (write_strobes[1]) begin
            x0_next[11:8] = write_data[11:8];
          end
          if (write_strobes[2]) begin
            x1_next[7:0] = write_data[23:16];
          end
          if (write_strobes[3]) begin
            x1_next[11:8] = write_data[27:24];
          end
        end
      end
    end

    assign rectangle_enable = !reg_rst_n || rectangle_write;

    clock_gate u_rectangle_gate (
      .clk         (reg_clk),
      .enable      (rectangle_enable),
      .test_enable (scan_en),
      .gated_clk   (rectangle_clk)
    );

    always_ff @(posedge rectangle_clk) begin
      rect_x0[index] <= x0_next;
      rect_x1[index] <= x1_next;
      rect_y0[index] <= y0_next;
      rect_y1[index] <= y1_next;
    end

    // check that a closed gate never stops a write
    assert property (@(posedge reg_clk) $past(1'b1, 8) && !rectangle_enable
                     |-> {x0_next, x1_next, y0_next, y1_next} === {rect_x0[index], rect_x1[index], rect_y0[index], rect_y1[index]});
  end

  // Copy the settings at an accepted start. The core reads this copy, so a
  // register reset during the settings copy leaves the frame intact. The
  // gate opens on every START write, because the accept decision also reads
  // the frame monitor's busy flag, a clk flop that stays out of the enable.
  assign settings_word = {base_lo, base_hi, stride, slice_columns, slice_rows, bits_per_pixel, rect_enable,
                          rect_x0, rect_x1, rect_y0, rect_y1};
  assign frame_word = {frame_base_lo, frame_base_hi, frame_stride, frame_columns, frame_rows, frame_bpp, frame_rect_enable,
                       frame_x0, frame_x1, frame_y0, frame_y1};
  assign frame_next = start_accepted ? settings_word : frame_word;
  assign frame_enable = start_write;

  clock_gate u_frame_gate (
    .clk         (reg_clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    {frame_base_lo, frame_base_hi, frame_stride, frame_columns, frame_rows, frame_bpp, frame_rect_enable,
     frame_x0, frame_x1, frame_y0, frame_y1} <= frame_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge reg_clk) $past(1'b1, 8) && !frame_enable |-> frame_next === frame_word);

  // select the word to copy
  always_comb begin
    copy_word = 32'd0;
    if (!copy_index[5]) begin
      if (copy_index[0]) begin
        copy_word = {4'd0, frame_y1[copy_index[4:1]], 4'd0, frame_y0[copy_index[4:1]]};
      end else begin
        copy_word = {4'd0, frame_x1[copy_index[4:1]], 4'd0, frame_x0[copy_index[4:1]]};
      end
    end else begin
      case (copy_index[2:0])
        3'd0: copy_word = {16'd0, frame_rect_enable};
        3'd1: copy_word = frame_base_lo;
        3'd2: copy_word = {24'd0, frame_base_hi};
        3'd3: copy_word = {12'd0, frame_stride};
        3'd4: copy_word = {16'd0, frame_rows, 4'd0, frame_columns};
        3'd5: copy_word = {27'd0, frame_bpp};
        default: copy_word = 32'd0;
      endcase
    end
  end

  // control, status and counters
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq_done_enable <= 1'b0;
      irq_error_enable <= 1'b0;
      status_done <= 1'b0;
      status_axi_error <= 1'b0;
      status_start_refused <= 1'b0;
      status_config_error <= 1'b0;
      status_aborted <= 1'b0;
      copy_requested <= 1'b0;
      frame_count <= 32'd0;
      slice_count <= 12'd0;
      interrupt <= 1'b0;
    end else begin
      if (write_commit && (write_word == ADDR_CTRL) && write_strobes[1]) begin
        irq_done_enable <= write_data[8];
        irq_error_enable <= write_data[9];
      end

      status_done <= (status_done && !status_clear[1]) || done_event;
      status_axi_error <= (status_axi_error && !status_clear[2]) || axi_error_event;
      status_start_refused <= (status_start_refused && !status_clear[3]) || start_refused;
      status_config_error <= (status_config_error && !status_clear[4]) || start_invalid;
      status_aborted <= (status_aborted && !status_clear[5]) || abort_event || bist_overlap;

      if (start_accepted) begin
        copy_requested <= 1'b1;
      end else if (copy_sent || abort_event) begin
        copy_requested <= 1'b0;
      end

      if (done_event) begin
        frame_count <= frame_count + 32'd1;
      end
      if (slices_event) begin
        slice_count <= frame_slices;
      end

      interrupt <= (status_done && irq_done_enable)
          || ((status_axi_error || status_start_refused || status_config_error || status_aborted) && irq_error_enable);
    end
  end

  // Read back. BUSY stays set while a frame's outcome is on its way to
  // DONE or ABORTED, so that no STATUS read shows neither.
  assign read_word = read_address;
  assign read_mapped = address_mapped(read_word);

  always_comb begin
    read_value = 32'd0;
    if (read_word[9:5] == 5'b00010) begin
      if (read_word[0]) begin
        read_value = {4'd0, rect_y1[read_word[4:1]], 4'd0, rect_y0[read_word[4:1]]};
      end else begin
        read_value = {4'd0, rect_x1[read_word[4:1]], 4'd0, rect_x0[read_word[4:1]]};
      end
    end else begin
      case (read_word)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {22'd0, irq_error_enable, irq_done_enable, 8'd0};
        ADDR_STATUS: read_value = {26'd0, status_aborted, status_config_error, status_start_refused,
                                   status_axi_error, status_done, busy || done_event || abort_event};
        ADDR_BASE_LO: read_value = base_lo;
        ADDR_BASE_HI: read_value = {24'd0, base_hi};
        ADDR_STRIDE: read_value = {12'd0, stride};
        ADDR_GEOMETRY: read_value = {16'd0, slice_rows, 4'd0, slice_columns};
        ADDR_BPP: read_value = {27'd0, bits_per_pixel};
        ADDR_RECT_ENABLE: read_value = {16'd0, rect_enable};
        ADDR_FRAME_COUNT: read_value = frame_count;
        ADDR_SLICE_COUNT: read_value = {20'd0, slice_count};
        default: read_value = 32'd0;
      endcase
    end
  end

endmodule
