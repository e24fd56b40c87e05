// Rate control of one slice

module enc_rate
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  group_budget,
  input  logic [12:0] skip_limit,

  input  logic        size_valid,
  input  logic [7:0]  size_bits,
  input  logic        size_first,
  input  logic        size_line_start,
  input  logic        size_schedule,
  input  logic        size_same_line,

  input  logic        level_pop,
  output logic [3:0]  level_head,
  output logic        skip_head
);

  localparam logic signed [14:0] INITIAL_FULLNESS = 15'(RC_INIT_FULLNESS);
  localparam logic signed [15:0] FLOOR = 16'(RC_FULLNESS_FLOOR);
  localparam logic signed [14:0] TOP_LEVEL = 15'(QLEVEL_MAX);

  logic signed [14:0] fullness;
  logic signed [14:0] fullness_previous;
  logic signed [15:0] fullness_sum;
  logic signed [14:0] fullness_level;
  logic signed [8:0]  delta;
  logic [12:0]        line_bits;
  logic [3:0]         level_next;
  logic               delta_valid;
  logic               delta_first;
  logic               delta_schedule;
  logic               delta_same_line;
  logic               level_valid;
  logic               level_schedule;
  logic               level_skip;
  logic               push;

  logic [2:0][4:0]    entry;
  logic [2:0][4:0]    entry_next;
  logic               entry_enable;
  logic               entry_clk;

  logic               delta_clk;
  logic [8:0]         delta_next;
  logic [12:0]        line_bits_next;
  logic [2:0]         delta_flags_next;
  logic               level_clk;
  logic signed [14:0] fullness_next;
  logic [1:0]         level_flags_next;
  logic [1:0]         count;
  logic [1:0]         push_index;

  // Compare the group's bits with its target and add up the line
  assign delta_next = size_valid ? 9'(size_bits) - 9'(group_budget) : delta;
  assign line_bits_next = size_valid ? (size_line_start ? 13'd0 : line_bits) + {5'd0, size_bits} : line_bits;
  assign delta_flags_next = size_valid ? {size_first, size_schedule, size_same_line}
                                       : {delta_first, delta_schedule, delta_same_line};

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (size_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= delta_next;
    line_bits <= line_bits_next;
    {delta_first, delta_schedule, delta_same_line} <= delta_flags_next;
  end

  // Update the modelled fullness and decide the skip three groups ahead
  assign fullness_previous = delta_first ? INITIAL_FULLNESS : fullness;
  assign fullness_sum = 16'(fullness_previous) + 16'(delta);
  assign fullness_next = delta_valid ? ((fullness_sum < FLOOR) ? 15'(FLOOR) : fullness_sum[14:0]) : fullness;
  assign level_flags_next = delta_valid ? {delta_schedule, delta_same_line & (line_bits > skip_limit)}
                                        : {level_schedule, level_skip};

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    fullness <= fullness_next;
    {level_schedule, level_skip} <= level_flags_next;
  end

  // Derive the level three groups ahead
  assign fullness_level = fullness >>> RC_QLEVEL_SHIFT;

  always_comb begin
    if (fullness_level < 0) begin
      level_next = 4'd0;
    end else if (fullness_level > TOP_LEVEL) begin
      level_next = 4'(QLEVEL_MAX);
    end else begin
      level_next = fullness_level[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      delta_valid <= size_valid;
      level_valid <= delta_valid;
    end
  end

  // Queue the levels until their groups reach the loop
  assign push = level_valid & level_schedule;
  assign push_index = count - {1'b0, level_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, level_pop};
    end
  end

  always_comb begin
    entry_next = entry;
    if (push && (push_index == 2'd0)) begin
      entry_next[0] = {level_skip, level_next};
    end else if (level_pop) begin
      entry_next[0] = entry[1];
    end
    if (push && (push_index == 2'd1)) begin
      entry_next[1] = {level_skip, level_next};
    end else if (level_pop) begin
      entry_next[1] = entry[2];
    end
    if (push && (push_index == 2'd2)) begin
      entry_next[2] = {level_skip, level_next};
    end
  end

  assign entry_enable = push | level_pop;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // Check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !size_valid
                   |-> {delta_next, line_bits_next, delta_flags_next} === {delta, line_bits, delta_first, delta_schedule, delta_same_line});
  assert property (@(posedge clk) $past(1'b1, 8) && !delta_valid |-> {fullness_next, level_flags_next} === {fullness, level_schedule, level_skip});
  assert property (@(posedge clk) $past(1'b1, 8) && !entry_enable |-> entry_next === entry);

  assign level_head = entry[0][3:0];
  assign skip_head = entry[0][4];

endmodule
