// Bit packer of one slice

module enc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         field_valid,
  input  logic [48:0]  field_data,
  input  logic [5:0]   field_length,
  input  logic         field_first,
  input  logic         field_line_end,
  input  logic [3:0]   field_line,

  input  logic [7:0]   slice_row,
  input  logic [3:0]   slice_column,

  output logic         write,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [8:0]   written,

  output logic         line_done,
  output logic [21:0]  line_entry
);

  logic [175:0] store;
  logic [7:0]   fill;
  logic         pending;
  logic [5:0]   words;
  logic [8:0]   address;
  logic [7:0]   row;
  logic [3:0]   column;
  logic [3:0]   line;
  logic         flush_full;
  logic         flush_tail;
  logic [7:0]   base_fill;
  logic [175:0] base_store;
  logic [175:0] placed;
  logic [175:0] store_next;
  logic         store_enable;
  logic         store_clk;

  // Write a full word, or the padded tail at the end of a line
  assign flush_full = fill[7];
  assign flush_tail = pending & !fill[7] & (fill != 8'd0);
  assign write = flush_full | flush_tail;
  assign write_address = address[7:0];
  assign write_data = store[175:48];
  assign written = address;
  assign line_done = pending & (fill == 8'd0);
  assign line_entry = {words, row, column, line};

  // Clear the store when it holds no bits, so that fields land on zeros
  always_comb begin
    if (flush_full) begin
      base_store = {store[47:0], 128'd0};
    end else if (flush_tail || (fill == 8'd0)) begin
      base_store = '0;
    end else begin
      base_store = store;
    end
  end

  // Place the field after the bits already held
  // No field arrives while a tail is flushed, so fill[6:0] is the shift after either flush.
  assign base_fill = flush_tail ? 8'd0 : {1'b0, fill[6:0]};
  assign placed = {field_data, 127'd0} >> fill[6:0];

  // Load the store only for a field, a flush or a reset
  // The store is all zeros whenever fill is zero, so the clear at fill zero needs no clock.
  assign store_next = field_valid ? (base_store | placed) : base_store;
  assign store_enable = field_valid | write | !rst_n;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store <= store_next;
  end

  // Check that a closed gate never stops a write
  // Skip the first eight edges, whose state is arbitrary until the reset has passed the synchronizer.
  assert property (@(posedge clk) $past(1'b1, 8) && !store_enable |-> store_next === store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 8'd0;
      pending <= 1'b0;
      words <= 6'd0;
      address <= 9'd0;
    end else begin
      fill <= base_fill + (field_valid ? {2'b00, field_length} : 8'd0);
      if (field_line_end) begin
        pending <= 1'b1;
      end else if (line_done) begin
        pending <= 1'b0;
      end
      if (line_done) begin
        words <= 6'd0;
      end else begin
        words <= words + {5'd0, write};
      end
      address <= address + {8'd0, write};
    end
  end

  // Latch the slice position and line for the packet header
  always_ff @(posedge clk) begin
    if (field_first) begin
      row <= slice_row;
      column <= slice_column;
    end
    if (field_line_end) begin
      line <= field_line;
    end
  end

endmodule
