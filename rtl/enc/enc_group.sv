// Group collection and code lengths

module enc_group
  import dsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pixel_valid,
  input  logic [8:0]            pixel_x,
  input  logic [1:0]            pixel_phase,
  input  logic [3:0]            pixel_line,
  input  logic                  pixel_skip,
  input  logic [2:0][10:0]      pixel_magnitude,
  input  logic [2:0]            pixel_negative,

  output logic [2:0][2:0][11:0] group_value,
  output logic                  size_valid,
  output logic [2:0][3:0]       size_used,
  output logic [2:0][3:0]       size_excess,
  output logic [2:0][5:0]       size_length,
  output logic [7:0]            size_bits,
  output logic                  size_first,
  output logic                  size_line_start,
  output logic                  size_line_end,
  output logic                  size_schedule,
  output logic                  size_same_line,
  output logic                  size_skip,
  output logic [3:0]            size_line
);

  localparam logic [8:0] LAST_COLUMN = 9'(SLICE_WIDTH - 1);
  localparam logic [8:0] LAST_SCHEDULED = 9'(SLICE_WIDTH - 10);
  localparam logic [3:0] LAST_LINE = 4'(SLICE_HEIGHT - 1);

  logic [2:0][10:0] magnitude_less;
  logic [2:0][11:0] pixel_value;
  logic [2:0][10:0] folded;
  logic [2:0]       nonzero;
  logic [2:0][11:0] first_value;
  logic [2:0][11:0] second_value;
  logic [2:0][10:0] folded_any;
  logic [2:0]       nonzero_any;

  logic             first_load;
  logic             first_clk;
  logic [2:0][11:0] first_value_next;
  logic             second_load;
  logic             second_clk;
  logic [2:0][11:0] second_value_next;
  logic             any_load;
  logic             any_clk;
  logic [2:0][10:0] folded_any_next;
  logic [2:0]       nonzero_any_next;
  logic             group_load;
  logic             group_clk;
  logic [153:0]     group_next;

  logic             group_valid;
  logic [2:0][10:0] group_folded;
  logic [2:0]       group_nonzero;
  logic             group_first;
  logic             group_line_start;
  logic             group_line_end;
  logic             group_schedule;
  logic             group_same_line;
  logic             group_skip;
  logic [3:0]       group_line;

  logic             request_valid;
  logic [2:0][3:0]  request;
  logic             request_first;
  logic             request_line_start;
  logic             request_line_end;
  logic             request_schedule;
  logic             request_same_line;
  logic             request_skip;
  logic [3:0]       request_line;

  logic [2:0][3:0]  predecessor;
  logic [2:0][3:0]  previous;
  logic [2:0][3:0]  used;
  logic [2:0][3:0]  excess;
  logic [2:0][5:0]  length;
  logic [7:0]       total;

  function automatic logic [3:0] bit_length(input logic [10:0] bits);
    bit_length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (bits[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  // Negate as the complement of m - 1, which also gives the folded value
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      magnitude_less[k] = pixel_magnitude[k] - 11'd1;
      pixel_value[k] = pixel_negative[k] ? ~{1'b0, magnitude_less[k]} : {1'b0, pixel_magnitude[k]};
      folded[k] = pixel_negative[k] ? magnitude_less[k] : pixel_magnitude[k];
      nonzero[k] = (pixel_magnitude[k] != 11'd0);
    end
  end

  // Collect the three pixels of a group
  // Each phase's registers have a gate of their own. The group registers take phases 2 and 3.
  assign first_load = pixel_valid & (pixel_phase == 2'd0);
  assign second_load = pixel_valid & (pixel_phase == 2'd1);
  assign any_load = pixel_valid & !pixel_phase[1];
  assign group_load = pixel_valid & pixel_phase[1];

  assign first_value_next = first_load ? pixel_value : first_value;
  assign second_value_next = second_load ? pixel_value : second_value;
  assign folded_any_next = first_load ? folded : (second_load ? (folded_any | folded) : folded_any);
  assign nonzero_any_next = first_load ? nonzero : (second_load ? (nonzero_any | nonzero) : nonzero_any);

  assign group_next = group_load
                    ? {{pixel_value, second_value, first_value},
                       folded_any | folded,
                       nonzero_any | nonzero,
                       (pixel_line == 4'd0) & (pixel_x == 9'd2),
                       (pixel_x == 9'd2),
                       (pixel_x == LAST_COLUMN),
                       !((pixel_line == LAST_LINE) & (pixel_x > LAST_SCHEDULED)),
                       (pixel_x <= LAST_SCHEDULED),
                       pixel_skip,
                       pixel_line}
                    : {group_value, group_folded, group_nonzero, group_first, group_line_start, group_line_end,
                       group_schedule, group_same_line, group_skip, group_line};

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_any_gate (
    .clk         (clk),
    .enable      (any_load),
    .test_enable (scan_en),
    .gated_clk   (any_clk)
  );

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge first_clk) begin
    first_value <= first_value_next;
  end

  always_ff @(posedge second_clk) begin
    second_value <= second_value_next;
  end

  always_ff @(posedge any_clk) begin
    folded_any <= folded_any_next;
    nonzero_any <= nonzero_any_next;
  end

  always_ff @(posedge group_clk) begin
    {group_value, group_folded, group_nonzero, group_first, group_line_start, group_line_end,
     group_schedule, group_same_line, group_skip, group_line} <= group_next;
  end

  // Check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !first_load |-> first_value_next === first_value);
  assert property (@(posedge clk) $past(1'b1, 8) && !second_load |-> second_value_next === second_value);
  assert property (@(posedge clk) $past(1'b1, 8) && !any_load |-> {folded_any_next, nonzero_any_next} === {folded_any, nonzero_any});
  assert property (@(posedge clk) $past(1'b1, 8) && !group_load
                   |-> group_next === {group_value, group_folded, group_nonzero, group_first, group_line_start, group_line_end,
                                       group_schedule, group_same_line, group_skip, group_line});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pixel_valid & (pixel_phase == 2'd2);
    end
  end

  // Find req of each component from its widest value
  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int k = 0; k < 3; k++) begin
        request[k] <= group_nonzero[k] ? bit_length(group_folded[k]) + 4'd1 : 4'd0;
      end
      request_first <= group_first;
      request_line_start <= group_line_start;
      request_line_end <= group_line_end;
      request_schedule <= group_schedule;
      request_same_line <= group_same_line;
      request_skip <= group_skip;
      request_line <= group_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= group_valid;
    end
  end

  // Size each component from req and the previous group's req
  always_comb begin
    total = 8'd0;
    for (int k = 0; k < 3; k++) begin
      previous[k] = request_first ? 4'd0 : predecessor[k];
      used[k] = (request[k] > previous[k]) ? request[k] : previous[k];
      excess[k] = used[k] - previous[k];
      length[k] = {2'b00, excess[k]} + 6'd1 + {2'b00, used[k]} + {1'b0, used[k], 1'b0};
      total = total + {2'b00, length[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      predecessor <= request;
      size_used <= used;
      size_excess <= excess;
      size_length <= length;
      size_bits <= request_skip ? 8'd0 : total;
      size_first <= request_first;
      size_line_start <= request_line_start;
      size_line_end <= request_line_end;
      size_schedule <= request_schedule;
      size_same_line <= request_same_line;
      size_skip <= request_skip;
      size_line <= request_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= request_valid;
    end
  end

endmodule
