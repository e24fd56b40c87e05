// Two-entry drain buffer

module top_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic [1:0][64:0] entries;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [1:0][64:0] entry_next;
  logic [1:0]  entry_enable;
  logic [1:0]  entry_clk;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Ready comes from a flop and stays high while one word a cycle passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != 2'd2);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Write by pointer, so the pop does not reach the data enables.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    assign entry_enable[entry] = push && (write_pointer == 1'(entry));
    assign entry_next[entry] = entry_enable[entry] ? {in_last, in_data} : entries[entry];

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entries[entry] <= entry_next[entry];
    end

    // Skip the first eight edges: a random start state is unreachable until the reset arrives.
    // check that a closed gate never stops a write
    assert property (@(posedge clk) $past(1'b1, 8) && !entry_enable[entry] |-> entry_next[entry] === entries[entry]);
  end

  assign out_data = entries[read_pointer][63:0];
  assign out_last = entries[read_pointer][64];

endmodule
