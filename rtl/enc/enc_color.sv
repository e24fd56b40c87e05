// Color conversion

module enc_color (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic        issue_slice,
  input  logic [8:0]  issue_x,
  input  logic [1:0]  issue_phase,
  input  logic [3:0]  issue_line,
  input  logic [29:0] issue_rgb,

  output logic        pixel_valid,
  output logic        pixel_slice,
  output logic [8:0]  pixel_x,
  output logic [1:0]  pixel_phase,
  output logic [3:0]  pixel_line,
  output logic [31:0] pixel_color
);

  logic [9:0]  red;
  logic [9:0]  green;
  logic [9:0]  blue;
  logic [10:0] co;
  logic [9:0]  average;
  logic [10:0] cg;
  logic [9:0]  luma;

  assign red = issue_rgb[29:20];
  assign green = issue_rgb[19:10];
  assign blue = issue_rgb[9:0];

  // Form t as (R + B) >> 1, which equals B + (co >> 1)
  assign co = {1'b0, red} - {1'b0, blue};
  assign average = 10'(({1'b0, red} + {1'b0, blue}) >> 1);

  // Form Y as (t + G) >> 1, which equals t + (cg >> 1)
  assign cg = {1'b0, green} - {1'b0, average};
  assign luma = 10'(({1'b0, average} + {1'b0, green}) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= issue_valid;
    end
  end

  // Offset the chroma by 1024 with the sign bit inverted
  always_ff @(posedge clk) begin
    pixel_slice <= issue_slice;
    pixel_x <= issue_x;
    pixel_phase <= issue_phase;
    pixel_line <= issue_line;
    pixel_color <= {luma, ~co[10], co[9:0], ~cg[10], cg[9:0]};
  end

endmodule
