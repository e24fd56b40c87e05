// BIST compare of one SRAM

module mbist_check #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             compare,
  input  logic             expect_data,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic mismatch;

  assign mismatch = |(rdata ^ {WIDTH{expect_data}});

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
