// Packetizer

module top_packetizer
  import dsc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    drain_valid,
  output logic [LANES-1:0]    drain_ready,
  input  logic [64*LANES-1:0] drain_data,
  input  logic [LANES-1:0]    drain_last,

  output logic                word_valid,
  input  logic                word_pop,
  output logic [63:0]         word_data,
  output logic                word_last,

  input  logic                bist_mode,
  input  logic                bist_req,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [63:0]         buffer0_rdata,
  output logic [63:0]         buffer1_rdata
);

  localparam int PREFETCH_DEPTH = 4;

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_pop;
  logic [63:0]      lane_data [LANES];
  logic [LANES-1:0] lane_last;

  logic             fill_busy;
  logic [LANES-1:0] fill_select;
  logic [1:0]       last_lane;
  logic             fill_buffer;
  logic [7:0]       fill_addr;
  logic             fill_pop;
  logic [63:0]      fill_data;
  logic             fill_last;
  logic             select_found;
  logic [1:0]       select_lane;
  logic             select;

  logic             write_valid;
  logic             write_buffer;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;
  logic             write_last;

  logic [1:0]       buffer_full;
  logic [1:0][7:0]  buffer_length;
  logic [1:0][7:0]  length_next;
  logic             length_enable;
  logic             length_clk;

  logic             send_buffer;
  logic [7:0]       read_addr;
  logic             read_issue;
  logic             read_last;
  logic [2:0]       reserved;
  logic [1:0]       read_pipe_valid;
  logic [1:0]       read_pipe_buffer;
  logic [1:0]       read_pipe_last;

  logic             buffer0_req;
  logic             buffer0_write;
  logic [7:0]       buffer0_addr;
  logic             buffer1_req;
  logic             buffer1_write;
  logic [7:0]       buffer1_addr;

  logic             fifo_push;
  logic [64:0]      fifo_push_data;
  logic [64:0]      fifo_out_data;

  // drain skid registers
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    top_lane_buffer u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (drain_valid[lane]),
      .in_ready  (drain_ready[lane]),
      .in_data   (drain_data[64*lane +: 64]),
      .in_last   (drain_last[lane]),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_pop[lane]),
      .out_data  (lane_data[lane]),
      .out_last  (lane_last[lane])
    );
  end

  // pick the next lane after the last one served
  always_comb begin
    select_found = 1'b0;
    select_lane = last_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!select_found && lane_valid[last_lane + 2'(offset)]) begin
        select_found = 1'b1;
        select_lane = last_lane + 2'(offset);
      end
    end
  end

  assign select = !fill_busy && select_found && !buffer_full[fill_buffer];

  // Move one chunk into the free buffer. The lane is held one-hot so that
  // each skid's pop is a single gate from the registers.
  assign fill_busy = |fill_select;
  assign lane_pop = fill_select & lane_valid;
  assign fill_pop = |lane_pop;

  always_comb begin
    fill_data = 64'd0;
    fill_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      fill_data = fill_data | (lane_data[lane] & {64{fill_select[lane]}});
      fill_last = fill_last | (lane_last[lane] & fill_select[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= '0;
      last_lane <= 2'(LANES - 1);
      fill_buffer <= 1'b0;
      fill_addr <= 8'd0;
    end else if (select) begin
      fill_select <= LANES'(1) << select_lane;
      last_lane <= select_lane;
      fill_addr <= 8'd0;
    end else if (fill_pop) begin
      fill_addr <= fill_addr + 8'd1;
      if (fill_last) begin
        fill_select <= '0;
        fill_buffer <= !fill_buffer;
      end
    end
  end

  // register the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_pop;
    end
  end

  // Load the write stage every cycle; only write_valid needs the pop.
  always_ff @(posedge clk) begin
    write_buffer <= fill_buffer;
    write_addr <= fill_addr;
    write_data <= fill_data;
    write_last <= fill_last;
  end

  // Mark a buffer full once its last word is written, and free it once its
  // last word is read, so a buffer is never written and read in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      if (write_valid && write_last) begin
        buffer_full[write_buffer] <= 1'b1;
      end
      if (read_issue && read_last) begin
        buffer_full[send_buffer] <= 1'b0;
      end
    end
  end

  // gate the chunk lengths
  assign length_enable = write_valid && write_last;
  assign length_next[0] = (length_enable && !write_buffer) ? write_addr : buffer_length[0];
  assign length_next[1] = (length_enable && write_buffer) ? write_addr : buffer_length[1];

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    buffer_length[0] <= length_next[0];
    buffer_length[1] <= length_next[1];
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !length_enable |-> {length_next[0], length_next[1]} === {buffer_length[0], buffer_length[1]});

  // Read ahead while the FIFO and the two reads in flight leave room.
  assign read_issue = buffer_full[send_buffer] && (reserved < 3'(PREFETCH_DEPTH));
  assign read_last = (read_addr == buffer_length[send_buffer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_buffer <= 1'b0;
      read_addr <= 8'd0;
      reserved <= 3'd0;
      read_pipe_valid <= 2'b00;
    end else begin
      if (read_issue) begin
        read_addr <= read_last ? 8'd0 : read_addr + 8'd1;
        if (read_last) begin
          send_buffer <= !send_buffer;
        end
      end
      reserved <= reserved + 3'(read_issue) - 3'(word_pop);
      read_pipe_valid <= {read_pipe_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_buffer <= {read_pipe_buffer[0], send_buffer};
    read_pipe_last <= {read_pipe_last[0], read_last};
  end

  // packet buffers
  assign buffer0_write = write_valid && !write_buffer;
  assign buffer0_req = buffer0_write || (read_issue && !send_buffer);
  assign buffer0_addr = buffer0_write ? write_addr : read_addr;
  assign buffer1_write = write_valid && write_buffer;
  assign buffer1_req = buffer1_write || (read_issue && send_buffer);
  assign buffer1_addr = buffer1_write ? write_addr : read_addr;

  sram_256x64 u_packet_buf0 (
    .clk        (clk),
    .req        (buffer0_req),
    .write      (buffer0_write),
    .addr       (buffer0_addr),
    .wdata      (write_data),
    .rdata      (buffer0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  sram_256x64 u_packet_buf1 (
    .clk        (clk),
    .req        (buffer1_req),
    .write      (buffer1_write),
    .addr       (buffer1_addr),
    .wdata      (write_data),
    .rdata      (buffer1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  // prefetch
  assign fifo_push = read_pipe_valid[1];
  assign fifo_push_data = {read_pipe_last[1], read_pipe_buffer[1] ? buffer1_rdata : buffer0_rdata};

  top_prefetch_fifo #(
    .WIDTH (65),
    .DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .out_valid (word_valid),
    .pop       (word_pop),
    .out_data  (fifo_out_data)
  );

  assign word_last = fifo_out_data[64];
  assign word_data = fifo_out_data[63:0];

endmodule
