// DSI output stage

module top_dsi_output (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  output logic        word_pop,
  input  logic [63:0] word_data,
  input  logic        word_last,

  output logic        dsi_tvalid,
  input  logic        dsi_tready,
  output logic [63:0] dsi_tdata,
  output logic        dsi_tlast,

  output logic        packet_sent
);

  logic        stage_ready;
  logic        in_packet;
  logic        flushing;
  logic        flush_push;
  logic        flush_last;
  logic [15:0] bytes_left;
  logic        push;
  logic [64:0] push_data;
  logic        push_last;
  logic        output_flush;
  logic        count_next_in_packet;
  logic        count_next_flushing;
  logic [15:0] count_next_bytes;
  logic        count_enable;
  logic        count_clk;

  // This stage and its byte count see only the power-on reset, so that a
  // packet cut by a core reset is still completed to its byte count.
  assign word_pop = stage_ready && word_valid && core_rst_n && !flushing;
  assign flush_push = stage_ready && flushing;
  assign flush_last = (bytes_left <= 16'd8);

  assign push = word_pop || flush_push;
  assign push_data = flushing ? {1'b1, 64'd0} : {1'b0, word_data};
  assign push_last = flushing ? flush_last : word_last;

  // count the payload bytes still to come, from the header's byte count
  always_comb begin
    count_next_in_packet = in_packet;
    count_next_flushing = flushing;
    count_next_bytes = bytes_left;
    if (!por_rst_n) begin
      count_next_in_packet = 1'b0;
      count_next_flushing = 1'b0;
      count_next_bytes = 16'd0;
    end else begin
      if (word_pop) begin
        if (!in_packet) begin
          count_next_in_packet = !word_last;
          count_next_bytes = word_data[15:0];
        end else begin
          if (word_last) begin
            count_next_in_packet = 1'b0;
          end
          count_next_bytes = flush_last ? 16'd0 : bytes_left - 16'd8;
        end
      end else if (flush_push) begin
        count_next_bytes = flush_last ? 16'd0 : bytes_left - 16'd8;
        if (flush_last) begin
          count_next_in_packet = 1'b0;
          count_next_flushing = 1'b0;
        end
      end else if (!core_rst_n && in_packet) begin
        count_next_flushing = 1'b1;
      end
    end
  end

  // gate the byte count
  assign count_enable = !por_rst_n || word_pop || flush_push || (!core_rst_n && in_packet);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    in_packet <= count_next_in_packet;
    flushing <= count_next_flushing;
    bytes_left <= count_next_bytes;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !count_enable
                   |-> {count_next_in_packet, count_next_flushing, count_next_bytes} === {in_packet, flushing, bytes_left});

  // Complete a cut packet with zero words. Words that sit in the stage while
  // the core reset is asserted are marked as flush words too, so that a
  // packet queued before the reset is not counted for the next frame.
  top_skid_buffer #(
    .WIDTH (65)
  ) u_stage (
    .clk       (clk),
    .rst_n     (por_rst_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_ready  (stage_ready),
    .in_data   (push_data),
    .in_last   (push_last),
    .mark      (!core_rst_n),
    .out_valid (dsi_tvalid),
    .out_ready (dsi_tready),
    .out_data  ({output_flush, dsi_tdata}),
    .out_last  (dsi_tlast)
  );

  assign packet_sent = dsi_tvalid && dsi_tready && dsi_tlast && !output_flush;

endmodule
