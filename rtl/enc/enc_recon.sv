// Reconstruction loop of one component

module enc_recon #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             core_clk,

  input  logic [WIDTH-1:0] sample,
  input  logic [WIDTH-1:0] above,
  input  logic [WIDTH-1:0] above_left,

  input  logic             force_left,
  input  logic             force_above,
  input  logic             zero_residual,

  input  logic [9:0]       half,
  input  logic [9:0]       mask,

  output logic [WIDTH-1:0] recon,
  output logic [WIDTH:0]   magnitude,
  output logic             negative
);

  localparam logic [WIDTH-1:0] MAXIMUM = '1;

  logic [WIDTH:0]   gradient;
  logic [WIDTH:0]   above_error;
  logic [WIDTH-1:0] above_error_negated;
  logic [WIDTH+1:0] plane_sample;

  logic [WIDTH-1:0] predict_sample;
  logic [WIDTH-1:0] predict_above;
  logic [WIDTH-1:0] predict_above_left;
  logic [WIDTH:0]   predict_gradient;
  logic [WIDTH-1:0] predict_above_magnitude;
  logic             predict_above_negative;
  logic [WIDTH+1:0] predict_plane_sample;

  logic [WIDTH-1:0] left;
  logic             left_below_above;
  logic             left_over_above;
  logic             left_below_corner;
  logic             left_over_corner;
  logic             median_left;
  logic             median_above;
  logic             pick_left;
  logic             pick_above;
  logic [WIDTH-1:0] plane;
  logic [WIDTH:0]   left_error;
  logic [WIDTH-1:0] left_error_negated;
  logic [WIDTH+1:0] plane_error;
  logic [WIDTH-1:0] plane_error_negated;
  logic [WIDTH-1:0] prediction;
  logic [WIDTH-1:0] error_magnitude;
  logic             error_negative;

  logic [WIDTH-1:0] quantize_prediction;
  logic [WIDTH-1:0] quantize_magnitude;
  logic             quantize_negative;
  logic [WIDTH:0]   half_wide;
  logic [WIDTH:0]   mask_wide;
  logic [WIDTH:0]   rounded;
  logic [WIDTH:0]   step;
  logic [WIDTH+2:0] total;
  logic [WIDTH-1:0] clamped;

  // Form in stage D the differences that do not need a
  assign gradient = {1'b0, above} - {1'b0, above_left};
  assign above_error = {1'b0, sample} - {1'b0, above};
  assign above_error_negated = above - sample;
  assign plane_sample = {2'b00, sample} - {gradient[WIDTH], gradient};

  always_ff @(posedge core_clk) begin
    predict_sample <= sample;
    predict_above <= above;
    predict_above_left <= above_left;
    predict_gradient <= gradient;
    predict_above_magnitude <= above_error[WIDTH] ? above_error_negated : above_error[WIDTH-1:0];
    predict_above_negative <= above_error[WIDTH];
    predict_plane_sample <= plane_sample;
  end

  // Order a against b and c in stage P
  assign left = recon;
  assign left_below_above = (left < predict_above);
  assign left_over_above = (left > predict_above);
  assign left_below_corner = (left < predict_above_left);
  assign left_over_corner = (left > predict_above_left);

  // Pick the median of a, b and a + b - c
  assign median_left = predict_gradient[WIDTH] ? !left_over_above : !left_below_above;
  assign median_above = predict_gradient[WIDTH] ? (left_over_above & !left_over_corner) : (left_below_above & !left_below_corner);
  assign pick_left = force_left | (!force_above & median_left);
  assign pick_above = force_above | (!force_left & median_above);

  // Form every candidate residual in both directions
  // A selected magnitude fits the component width, so the negated forms keep only those bits.
  assign plane = left + predict_gradient[WIDTH-1:0];
  assign left_error = {1'b0, predict_sample} - {1'b0, left};
  assign left_error_negated = left - predict_sample;
  assign plane_error = predict_plane_sample - {2'b00, left};
  assign plane_error_negated = left - predict_plane_sample[WIDTH-1:0];

  always_comb begin
    if (pick_left) begin
      prediction = left;
      error_negative = left_error[WIDTH];
      error_magnitude = left_error[WIDTH] ? left_error_negated : left_error[WIDTH-1:0];
    end else if (pick_above) begin
      prediction = predict_above;
      error_negative = predict_above_negative;
      error_magnitude = predict_above_magnitude;
    end else begin
      prediction = plane;
      error_negative = plane_error[WIDTH+1];
      error_magnitude = plane_error[WIDTH+1] ? plane_error_negated : plane_error[WIDTH-1:0];
    end
  end

  // Keep the loop pair on the free-running clock
  // On an idle slot the pair swaps the two slices' last values every cycle, so it never holds
  // behind the partition gate, and a hold mux would add logic to the two-cycle loop.
  always_ff @(posedge clk) begin
    quantize_prediction <= prediction;
  end

  always_ff @(posedge core_clk) begin
    quantize_magnitude <= zero_residual ? '0 : error_magnitude;
    quantize_negative <= !zero_residual & error_negative;
  end

  // Round the magnitude to the step in stage R
  assign half_wide = {{(WIDTH-9){1'b0}}, half};
  assign mask_wide = {{(WIDTH-9){1'b0}}, mask};
  assign rounded = {1'b0, quantize_magnitude} + half_wide;
  assign step = rounded & ~mask_wide;

  // Reconstruct and clamp to the component range
  assign total = quantize_negative ? ({3'b000, quantize_prediction} - {2'b00, step}) : ({3'b000, quantize_prediction} + {2'b00, step});

  always_comb begin
    if (total[WIDTH+2]) begin
      clamped = '0;
    end else if (total[WIDTH+1:WIDTH] != 2'b00) begin
      clamped = MAXIMUM;
    end else begin
      clamped = total[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    recon <= clamped;
  end

  always_ff @(posedge core_clk) begin
    magnitude <= step;
    negative <= quantize_negative;
  end

endmodule
