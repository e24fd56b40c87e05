// Two-entry skid buffer

module top_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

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
  logic [WIDTH-2:0] head_next;
  logic             head_enable;
  logic             head_clk;
  logic [WIDTH-2:0] tail_next;
  logic             tail_enable;
  logic             tail_clk;
  logic [3:0]       flag;
  logic [3:0]       flag_next;
  logic             flag_enable;
  logic             flag_clk;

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

  // Move the entries
  assign head_load = (push && ((count == 2'd0) || ((count == 2'd1) && pop))) || (pop && (count == 2'd2));
  assign tail_load = push && (((count == 2'd1) && !pop) || ((count == 2'd2) && pop));

  // gate the head entry's data bits
  assign head_enable = head_load;
  assign head_next = !head_load ? out_data[WIDTH-2:0]
                   : (count == 2'd2) ? tail_data[WIDTH-2:0]
                   : in_data[WIDTH-2:0];

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data[WIDTH-2:0] <= head_next;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !head_enable |-> head_next === out_data[WIDTH-2:0]);

  // gate the tail entry's data bits
  assign tail_enable = tail_load;
  assign tail_next = tail_load ? in_data[WIDTH-2:0] : tail_data[WIDTH-2:0];

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data[WIDTH-2:0] <= tail_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !tail_enable |-> tail_next === tail_data[WIDTH-2:0]);

  // Keep the flush bit and the last flag of both entries behind a gate of
  // their own. The mark sets the flush bits in core reset without a load, so
  // it opens this gate and never the data gates.
  assign flag = {out_data[WIDTH-1], tail_data[WIDTH-1], out_last, tail_last};

  always_comb begin
    flag_next = flag;
    if (head_load) begin
      flag_next[3] = (count == 2'd2) ? tail_data[WIDTH-1] : in_data[WIDTH-1];
      flag_next[1] = (count == 2'd2) ? tail_last : in_last;
    end
    if (tail_load) begin
      flag_next[2] = in_data[WIDTH-1];
      flag_next[0] = in_last;
    end
    if (mark) begin
      flag_next[3] = 1'b1;
      flag_next[2] = 1'b1;
    end

    // reset the last flags, since out_last is a control output of the block
    if (!rst_n) begin
      flag_next[1] = 1'b0;
      flag_next[0] = 1'b0;
    end
  end

  assign flag_enable = head_load || tail_load || mark || !rst_n;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    {out_data[WIDTH-1], tail_data[WIDTH-1], out_last, tail_last} <= flag_next;
  end

  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !flag_enable |-> flag_next === flag);

endmodule
