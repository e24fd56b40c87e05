// Coded magnitude of one component

module enc_value #(
  parameter int WIDTH = 10
) (
  input  logic           clk,

  input  logic [WIDTH:0] magnitude,
  input  logic           negative,
  input  logic [3:0]     level,

  output logic [10:0]    scaled,
  output logic           scaled_negative
);

  // Drop the zero bits below the step
  always_ff @(posedge clk) begin
    scaled <= 11'(magnitude >> level);
    scaled_negative <= negative & (magnitude != '0);
  end

endmodule
