// Component code fields

module enc_field (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0][2:0][11:0] group_value,
  input  logic                  size_valid,
  input  logic [2:0][3:0]       size_used,
  input  logic [2:0][3:0]       size_excess,
  input  logic [2:0][5:0]       size_length,
  input  logic                  size_first,
  input  logic                  size_line_end,
  input  logic                  size_skip,
  input  logic [3:0]            size_line,

  output logic                  field_valid,
  output logic [48:0]           field_data,
  output logic [5:0]            field_length,
  output logic                  field_first,
  output logic                  field_line_end,
  output logic [3:0]            field_line
);

  logic             second_step;
  logic             third_step;
  logic             active;
  logic [1:0]       component;
  logic [3:0]       used;
  logic [3:0]       excess;
  logic [5:0]       length;
  logic [2:0][11:0] masked;
  logic [12:0]      prefix;
  logic [5:0]       double_used;
  logic [5:0]       triple_used;
  logic [48:0]      body;
  logic             body_valid;
  logic             body_first;
  logic             body_line_end;
  logic [48:0]      body_data;
  logic [5:0]       body_length;
  logic [3:0]       body_line;

  // Send Y, Co and Cg on three consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_step <= 1'b0;
      third_step <= 1'b0;
    end else begin
      second_step <= size_valid;
      third_step <= second_step;
    end
  end

  assign active = size_valid | second_step | third_step;
  assign component = size_valid ? 2'd0 : (second_step ? 2'd1 : 2'd2);

  always_comb begin
    used = size_used[component];
    excess = size_excess[component];
    length = size_length[component];
    for (int i = 0; i < 3; i++) begin
      masked[i] = group_value[i][component] & ~(12'hfff << used);
    end
  end

  // Build the prefix of ones and a zero, then the three values
  assign prefix = {~(12'hfff << excess), 1'b0};
  assign double_used = {1'b0, used, 1'b0};
  assign triple_used = {2'b00, used} + double_used;
  assign body = ({36'd0, prefix} << triple_used) | ({37'd0, masked[0]} << double_used) | ({37'd0, masked[1]} << used) | {37'd0, masked[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_valid <= 1'b0;
      body_first <= 1'b0;
      body_line_end <= 1'b0;
    end else begin
      body_valid <= active & !size_skip;
      body_first <= size_valid & size_first;
      body_line_end <= third_step & size_line_end;
    end
  end

  always_ff @(posedge clk) begin
    body_data <= body;
    body_length <= length;
    body_line <= size_line;
  end

  // Align the first bit to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_first <= 1'b0;
      field_line_end <= 1'b0;
    end else begin
      field_valid <= body_valid;
      field_first <= body_first;
      field_line_end <= body_line_end;
    end
  end

  always_ff @(posedge clk) begin
    field_data <= body_data << (6'd49 - body_length);
    field_length <= body_length;
    field_line <= body_line;
  end

endmodule
