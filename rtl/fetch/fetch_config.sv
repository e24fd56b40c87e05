// Fetch configuration

module fetch_config
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic [7:0]  config_addr,
  input  logic [31:0] config_data,

  input  logic [7:0]  walk_row,
  output logic [7:0]  row_columns,

  output logic        start,
  output logic [35:0] base,
  output logic [15:0] stride,
  output logic [7:0]  rows
);

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  logic [11:0] first_pixel;
  logic [11:0] last_pixel;
  logic [7:0]  span_columns;
  logic [11:0] first_line;
  logic [11:0] last_line;
  logic [7:0]  first_row;
  logic [7:0]  last_row;
  logic        rectangle_write;
  logic [3:0]  rectangle;

  logic [7:0]  rectangle_columns [RECTANGLES];
  logic [7:0]  rectangle_first_row [RECTANGLES];
  logic [7:0]  rectangle_last_row [RECTANGLES];
  logic [7:0]  rectangle_columns_next [RECTANGLES];
  logic [7:0]  rectangle_first_row_next [RECTANGLES];
  logic [7:0]  rectangle_last_row_next [RECTANGLES];
  logic        table_enable;
  logic        table_clk;

  logic [RECTANGLES-1:0] rectangle_enable;
  logic [3:0]  columns;
  logic [RECTANGLES-1:0] rectangle_enable_next;
  logic [35:0] base_next;
  logic [15:0] stride_next;
  logic [3:0]  columns_next;
  logic [7:0]  rows_next;
  logic        settings_write;
  logic        settings_enable;
  logic        settings_clk;

  logic [7:0]  frame_columns;
  logic [7:0]  touched_columns;

  // Register the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= config_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= config_addr;
    write_data <= config_data;
  end

  assign rectangle_write = write_valid && (write_addr[7:5] == 3'b000);
  assign rectangle = write_addr[4:1];
  assign start = write_valid && (write_addr == CFG_START);

  // Map x to slice columns
  assign first_pixel = write_data[11:0];
  assign last_pixel = write_data[27:16];

  always_comb begin
    for (int column = 0; column < MAX_SLICE_COLUMNS; column++) begin
      span_columns[column] = (first_pixel < 12'(SLICE_WIDTH * (column + 1)))
                             && (last_pixel >= 12'(SLICE_WIDTH * column))
                             && (first_pixel <= last_pixel);
    end
  end

  // Map y to slice rows
  // An inverted range is stored as rows 255 to 0, which matches no row of a frame.
  assign first_line = write_data[11:0];
  assign last_line = write_data[27:16];

  always_comb begin
    if (first_line <= last_line) begin
      first_row = first_line[11:4];
      last_row = last_line[11:4];
    end else begin
      first_row = 8'hff;
      last_row = 8'h00;
    end
  end

  // Store rectangles
  always_comb begin
    for (int index = 0; index < RECTANGLES; index++) begin
      rectangle_columns_next[index] = rectangle_columns[index];
      rectangle_first_row_next[index] = rectangle_first_row[index];
      rectangle_last_row_next[index] = rectangle_last_row[index];
    end
    if (rectangle_write && !write_addr[0]) begin
      rectangle_columns_next[rectangle] = span_columns;
    end
    if (rectangle_write && write_addr[0]) begin
      rectangle_first_row_next[rectangle] = first_row;
      rectangle_last_row_next[rectangle] = last_row;
    end
  end

  // The table sits on the ungated clock, so that the settings copy lands while the rest of the
  // partition sleeps. Its own gate opens only for a rectangle write.
  assign table_enable = rectangle_write;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    rectangle_columns <= rectangle_columns_next;
    rectangle_first_row <= rectangle_first_row_next;
    rectangle_last_row <= rectangle_last_row_next;
  end

  // Store frame settings
  always_comb begin
    rectangle_enable_next = rectangle_enable;
    base_next = base;
    stride_next = stride;
    columns_next = columns;
    rows_next = rows;
    if (write_valid) begin
      case (write_addr)
        CFG_RECT_ENABLE: rectangle_enable_next = write_data[15:0];
        CFG_BASE_LO: base_next[27:0] = write_data[31:4];
        CFG_BASE_HI: base_next[35:28] = write_data[7:0];
        CFG_STRIDE: stride_next = write_data[19:4];
        CFG_GEOMETRY: begin
          columns_next = write_data[3:0];
          rows_next = write_data[15:8];
        end
        default: ;
      endcase
    end
  end

  assign settings_write = (write_addr == CFG_RECT_ENABLE)
                          || (write_addr == CFG_BASE_LO)
                          || (write_addr == CFG_BASE_HI)
                          || (write_addr == CFG_STRIDE)
                          || (write_addr == CFG_GEOMETRY);
  assign settings_enable = write_valid && settings_write;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    rectangle_enable <= rectangle_enable_next;
    base <= base_next;
    stride <= stride_next;
    columns <= columns_next;
    rows <= rows_next;
  end

  // Check that a closed gate never stops a write
  for (genvar index = 0; index < RECTANGLES; index++) begin : g_table_check
    // Skip the first eight edges: a random start state is unreachable until the reset arrives.
    assert property (@(posedge clk) $past(1'b1, 8) && !table_enable |-> (rectangle_columns_next[index] === rectangle_columns[index])
                                                      && (rectangle_first_row_next[index] === rectangle_first_row[index])
                                                      && (rectangle_last_row_next[index] === rectangle_last_row[index]));
  end

  assert property (@(posedge clk) $past(1'b1, 8) && !settings_enable |-> {rectangle_enable_next, base_next, stride_next, columns_next, rows_next}
                                                       === {rectangle_enable, base, stride, columns, rows});

  // Select the columns of one row
  always_comb begin
    for (int column = 0; column < MAX_SLICE_COLUMNS; column++) begin
      frame_columns[column] = (4'(column) < columns);
    end
  end

  always_comb begin
    touched_columns = 8'h00;
    for (int index = 0; index < RECTANGLES; index++) begin
      if (rectangle_enable[index]
          && (walk_row >= rectangle_first_row[index])
          && (walk_row <= rectangle_last_row[index])) begin
        touched_columns = touched_columns | rectangle_columns[index];
      end
    end
  end

  assign row_columns = touched_columns & frame_columns;

endmodule
