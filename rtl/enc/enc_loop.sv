// Prediction and reconstruction loop

module enc_loop
  import dsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic                    pixel_valid,
  input  logic                    pixel_slice,
  input  logic [8:0]              pixel_x,
  input  logic [1:0]              pixel_phase,
  input  logic [3:0]              pixel_line,
  input  logic [31:0]             pixel_color,

  input  logic [SLICES-1:0][63:0] line_rdata,
  output logic [SLICES-1:0]       line_write,
  output logic [7:0]              line_write_address,
  output logic [63:0]             line_write_data,

  input  logic [SLICES-1:0][3:0]  level_head,
  input  logic [SLICES-1:0]       skip_head,
  output logic [SLICES-1:0]       level_pop,

  output logic                    value_valid,
  output logic                    value_slice,
  output logic [8:0]              value_x,
  output logic [1:0]              value_phase,
  output logic [3:0]              value_line,
  output logic                    value_skip,
  output logic [2:0][10:0]        value_magnitude,
  output logic [2:0]              value_negative
);

  localparam logic [3:0] INITIAL_LEVEL = 4'(RC_INIT_FULLNESS >> RC_QLEVEL_SHIFT);
  localparam logic [31:0] MIDPOINT = {10'd512, 11'd1024, 11'd1024};

  // stage D
  logic [63:0]             word;
  logic [31:0]             corner;
  logic [3:0]              level;
  logic                    skip;
  logic [31:0]             above;
  logic [31:0]             above_left;
  logic                    first_column;
  logic                    first_line;
  logic                    early_group;
  logic [SLICES-1:0][31:0] corner_store;

  // stage P
  logic                    predict_valid;
  logic                    predict_slice;
  logic [8:0]              predict_x;
  logic [1:0]              predict_phase;
  logic [3:0]              predict_line;
  logic [3:0]              predict_level;
  logic                    predict_skip;
  logic                    predict_force_left;
  logic                    predict_force_above;
  logic                    predict_zero;

  // stage R
  logic                    quantize_valid;
  logic                    quantize_slice;
  logic [8:0]              quantize_x;
  logic [1:0]              quantize_phase;
  logic [3:0]              quantize_line;
  logic [3:0]              quantize_level;
  logic                    quantize_skip;
  logic [9:0]              quantize_half;
  logic [9:0]              quantize_mask;

  // stage E
  logic                    code_valid;
  logic                    code_slice;
  logic [8:0]              code_x;
  logic [1:0]              code_phase;
  logic [3:0]              code_line;
  logic [3:0]              code_level;
  logic                    code_skip;
  logic [31:0]             recon;
  logic [10:0]             luma_magnitude;
  logic [11:0]             orange_magnitude;
  logic [11:0]             green_magnitude;
  logic [2:0]              negative;
  logic [31:0]             held;
  logic [SLICES-1:0][31:0] held_store;

  // Select the slice's line word, corner and level
  always_comb begin
    word = line_rdata[0];
    corner = corner_store[0];
    level = level_head[0];
    skip = skip_head[0];
    for (int s = 1; s < SLICES; s++) begin
      if (pixel_slice == s[0]) begin
        word = line_rdata[s];
        corner = corner_store[s];
        level = level_head[s];
        skip = skip_head[s];
      end
    end
  end

  // Take b and c from the word, or the midpoint on line 0
  assign first_column = (pixel_x == 9'd0);
  assign first_line = (pixel_line == 4'd0);
  assign above = first_line ? MIDPOINT : (pixel_x[0] ? word[63:32] : word[31:0]);
  assign above_left = pixel_x[0] ? word[31:0] : corner;

  // Keep the word's odd pixel as the next pixel's c
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (pixel_valid && (pixel_slice == s[0]) && pixel_x[0]) begin
        corner_store[s] <= line_rdata[s][63:32];
      end
    end
  end

  // Use the starting level for the first three groups of a slice
  assign early_group = first_line & (pixel_x < 9'd9);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      level_pop[s] = pixel_valid & (pixel_slice == s[0]) & (pixel_phase == 2'd2) & !early_group;
    end
  end

  // Pass the left value through on a bubble
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= pixel_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    predict_slice <= pixel_slice;
    predict_x <= pixel_x;
    predict_phase <= pixel_phase;
    predict_line <= pixel_line;
    predict_level <= early_group ? INITIAL_LEVEL : level;
    predict_skip <= !early_group & skip;
    predict_force_left <= !pixel_valid | (first_line & !first_column);
    predict_force_above <= pixel_valid & first_column;
  end

  assign predict_zero = !predict_valid | predict_skip;

  // Decode the step for stage R
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quantize_valid <= 1'b0;
    end else begin
      quantize_valid <= predict_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    quantize_slice <= predict_slice;
    quantize_x <= predict_x;
    quantize_phase <= predict_phase;
    quantize_line <= predict_line;
    quantize_level <= predict_level;
    quantize_skip <= predict_skip;
    quantize_half <= (predict_level == 4'd0) ? 10'd0 : (10'd1 << (predict_level - 4'd1));
    quantize_mask <= ~(10'h3ff << predict_level);
  end

  // Components
  enc_recon #(
    .WIDTH (10)
  ) u_luma (
    .clk           (clk),
    .core_clk      (core_clk),
    .sample        (pixel_color[31:22]),
    .above         (above[31:22]),
    .above_left    (above_left[31:22]),
    .force_left    (predict_force_left),
    .force_above   (predict_force_above),
    .zero_residual (predict_zero),
    .half          (quantize_half),
    .mask          (quantize_mask),
    .recon         (recon[31:22]),
    .magnitude     (luma_magnitude),
    .negative      (negative[0])
  );

  enc_recon #(
    .WIDTH (11)
  ) u_orange (
    .clk           (clk),
    .core_clk      (core_clk),
    .sample        (pixel_color[21:11]),
    .above         (above[21:11]),
    .above_left    (above_left[21:11]),
    .force_left    (predict_force_left),
    .force_above   (predict_force_above),
    .zero_residual (predict_zero),
    .half          (quantize_half),
    .mask          (quantize_mask),
    .recon         (recon[21:11]),
    .magnitude     (orange_magnitude),
    .negative      (negative[1])
  );

  enc_recon #(
    .WIDTH (11)
  ) u_green (
    .clk           (clk),
    .core_clk      (core_clk),
    .sample        (pixel_color[10:0]),
    .above         (above[10:0]),
    .above_left    (above_left[10:0]),
    .force_left    (predict_force_left),
    .force_above   (predict_force_above),
    .zero_residual (predict_zero),
    .half          (quantize_half),
    .mask          (quantize_mask),
    .recon         (recon[10:0]),
    .magnitude     (green_magnitude),
    .negative      (negative[2])
  );

  // Stage E control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= quantize_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    code_slice <= quantize_slice;
    code_x <= quantize_x;
    code_phase <= quantize_phase;
    code_line <= quantize_line;
    code_level <= quantize_level;
    code_skip <= quantize_skip;
  end

  // Write the reconstructed pair after the odd pixel
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (code_valid && (code_slice == s[0]) && !code_x[0]) begin
        held_store[s] <= recon;
      end
    end
  end

  always_comb begin
    held = held_store[0];
    for (int s = 1; s < SLICES; s++) begin
      if (code_slice == s[0]) begin
        held = held_store[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_write[s] = code_valid & (code_slice == s[0]) & code_x[0];
    end
  end

  assign line_write_address = code_x[8:1];
  assign line_write_data = {recon, held};

  // Coded magnitudes
  enc_value #(
    .WIDTH (10)
  ) u_luma_value (
    .clk             (core_clk),
    .magnitude       (luma_magnitude),
    .negative        (negative[0]),
    .level           (code_level),
    .scaled          (value_magnitude[0]),
    .scaled_negative (value_negative[0])
  );

  enc_value #(
    .WIDTH (11)
  ) u_orange_value (
    .clk             (core_clk),
    .magnitude       (orange_magnitude),
    .negative        (negative[1]),
    .level           (code_level),
    .scaled          (value_magnitude[1]),
    .scaled_negative (value_negative[1])
  );

  enc_value #(
    .WIDTH (11)
  ) u_green_value (
    .clk             (core_clk),
    .magnitude       (green_magnitude),
    .negative        (negative[2]),
    .level           (code_level),
    .scaled          (value_magnitude[2]),
    .scaled_negative (value_negative[2])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= code_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    value_slice <= code_slice;
    value_x <= code_x;
    value_phase <= code_phase;
    value_line <= code_line;
    value_skip <= code_skip;
  end

endmodule
