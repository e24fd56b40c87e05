// Rate control of one slice

module enc_rate
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
  logic [1:0]         count;
  logic [1:0]         push_index;

  // Compare the group's bits with its target and add up the line
  always_ff @(posedge clk) begin
    if (size_valid) begin
      delta <= 9'(size_bits) - 9'(group_budget);
      line_bits <= (size_line_start ? 13'd0 : line_bits) + {5'd0, size_bits};
      delta_first <= size_first;
      delta_schedule <= size_schedule;
      delta_same_line <= size_same_line;
    end
  end

  // Update the modelled fullness and decide the skip three groups ahead
  assign fullness_previous = delta_first ? INITIAL_FULLNESS : fullness;
  assign fullness_sum = 16'(fullness_previous) + 16'(delta);

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      fullness <= (fullness_sum < FLOOR) ? 15'(FLOOR) : fullness_sum[14:0];
      level_schedule <= delta_schedule;
      level_skip <= delta_same_line & (line_bits > skip_limit);
    end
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

  always_ff @(posedge clk) begin
    if (push && (push_index == 2'd0)) begin
      entry[0] <= {level_skip, level_next};
    end else if (level_pop) begin
      entry[0] <= entry[1];
    end
    if (push && (push_index == 2'd1)) begin
      entry[1] <= {level_skip, level_next};
    end else if (level_pop) begin
      entry[1] <= entry[2];
    end
    if (push && (push_index == 2'd2)) begin
      entry[2] <= {level_skip, level_next};
    end
  end

  assign level_head = entry[0][3:0];
  assign skip_head = entry[0][4];

endmodule
