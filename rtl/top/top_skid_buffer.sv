// Two-entry skid buffer

module top_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  input  logic             mark,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic [WIDTH-1:0] tail_data;
  logic             tail_last;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Ready comes from a flop: with two entries it can stay high while one
  // word a cycle passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  // Move the entries. Mark sets the top data bit of both.
  assign head_load = (push && ((count == 2'd0) || ((count == 2'd1) && pop))) || (pop && (count == 2'd2));
  assign tail_load = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= (count == 2'd2) ? tail_data : in_data;
    end
    if (tail_load) begin
      tail_data <= in_data;
    end
    if (mark) begin
      out_data[WIDTH-1] <= 1'b1;
      tail_data[WIDTH-1] <= 1'b1;
    end
  end

  // reset the last flags, since out_last is a control output of the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      tail_last <= 1'b0;
    end else begin
      if (head_load) begin
        out_last <= (count == 2'd2) ? tail_last : in_last;
      end
      if (tail_load) begin
        tail_last <= in_last;
      end
    end
  end

endmodule
