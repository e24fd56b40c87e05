// Slice scheduler

module fetch_scheduler
  import dsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [7:0]       rows,
  output logic [7:0]       walk_row,
  input  logic [7:0]       row_columns,

  input  logic             drain_busy,
  input  logic [LANES-1:0] lane_free,

  output logic             handout,
  output logic [1:0]       handout_lane,
  output logic [7:0]       first_row,
  output logic [2:0]       first_column,
  output logic [7:0]       second_row,
  output logic [2:0]       second_column,
  output logic             second_present,

  output logic             status_frame_end,
  output logic [11:0]      status_slices,

  output logic             idle,
  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ROW,
    COLUMNS,
    FLUSH
  } state_t;

  state_t      state;
  logic [7:0]  pending_columns;
  logic [2:0]  column;
  logic        take;
  logic        row_done;
  logic        last_row;
  logic        frame_done;

  logic        half_valid;
  logic [7:0]  half_row;
  logic [2:0]  half_column;
  logic        pair_valid;
  logic [1:0]  lane;
  logic [11:0] slices;

  logic        flush_pair;
  logic [7:0]  half_row_next;
  logic [2:0]  half_column_next;
  logic [7:0]  first_row_next;
  logic [2:0]  first_column_next;
  logic [7:0]  second_row_next;
  logic [2:0]  second_column_next;
  logic        second_present_next;
  logic        pair_enable;
  logic        pair_clk;
  logic [1:0]  lane_next;
  logic [11:0] slices_next;
  logic        count_enable;
  logic        count_clk;

  // Find the lowest touched column
  always_comb begin
    column = 3'd0;
    for (int index = MAX_SLICE_COLUMNS - 1; index >= 0; index--) begin
      if (pending_columns[index]) begin
        column = 3'(index);
      end
    end
  end

  assign row_done = (pending_columns == 8'h00);
  assign last_row = (walk_row == rows - 8'd1);
  assign take = (state == COLUMNS) && !row_done && !(half_valid && pair_valid);
  assign frame_done = (state == FLUSH) && !half_valid && !pair_valid;
  assign flush_pair = (state == FLUSH) && half_valid && !pair_valid;

  // Hand a pair to its lane
  assign handout = pair_valid && lane_free[lane];
  assign handout_lane = lane;

  // Walk the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!drain_busy) begin
            state <= ROW;
          end
        end
        ROW: begin
          state <= COLUMNS;
        end
        COLUMNS: begin
          if (row_done) begin
            state <= last_row ? FLUSH : ROW;
          end
        end
        FLUSH: begin
          if (frame_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == DRAIN)) begin
      walk_row <= 8'd0;
    end else if ((state == COLUMNS) && row_done) begin
      walk_row <= walk_row + 8'd1;
    end
  end

  // Take the touched columns one by one
  always_ff @(posedge clk) begin
    if (state == ROW) begin
      pending_columns <= row_columns;
    end else if (take) begin
      pending_columns <= pending_columns & (pending_columns - 8'd1);
    end
  end

  // Form pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (take) begin
        half_valid <= !half_valid;
      end else if (flush_pair) begin
        half_valid <= 1'b0;
      end
      if ((take && half_valid) || flush_pair) begin
        pair_valid <= 1'b1;
      end else if (handout) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    half_row_next = half_row;
    half_column_next = half_column;
    first_row_next = first_row;
    first_column_next = first_column;
    second_row_next = second_row;
    second_column_next = second_column;
    second_present_next = second_present;
    if (take && !half_valid) begin
      half_row_next = walk_row;
      half_column_next = column;
    end
    if (take && half_valid) begin
      first_row_next = half_row;
      first_column_next = half_column;
      second_row_next = walk_row;
      second_column_next = column;
      second_present_next = 1'b1;
    end else if (flush_pair) begin
      first_row_next = half_row;
      first_column_next = half_column;
      second_row_next = 8'd0;
      second_column_next = 3'd0;
      second_present_next = 1'b0;
    end
  end

  assign pair_enable = take || flush_pair;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    half_row <= half_row_next;
    half_column <= half_column_next;
    first_row <= first_row_next;
    first_column <= first_column_next;
    second_row <= second_row_next;
    second_column <= second_column_next;
    second_present <= second_present_next;
  end

  // Count slices and lanes
  always_comb begin
    lane_next = lane;
    slices_next = slices;
    if (!rst_n || (state == DRAIN)) begin
      lane_next = 2'd0;
      slices_next = 12'd0;
    end else begin
      if (handout) begin
        lane_next = lane + 2'd1;
      end
      if (take) begin
        slices_next = slices + 12'd1;
      end
    end
  end

  assign count_enable = !rst_n || (state == DRAIN) || handout || take;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    lane <= lane_next;
    slices <= slices_next;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // Check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !pair_enable |-> {half_row_next, half_column_next, first_row_next, first_column_next,
                                                    second_row_next, second_column_next, second_present_next}
                                                   === {half_row, half_column, first_row, first_column,
                                                        second_row, second_column, second_present});
  assert property (@(posedge clk) $past(1'b1, 8) && !count_enable |-> {lane_next, slices_next} === {lane, slices});

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_frame_end <= 1'b0;
    end else begin
      status_frame_end <= frame_done;
    end
  end

  assign status_slices = slices;

  // Report activity to the partition gate
  assign idle = (state == IDLE);
  assign busy = (state != IDLE) || status_frame_end;

endmodule
