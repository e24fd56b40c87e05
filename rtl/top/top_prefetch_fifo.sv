// Packet word prefetch FIFO

module top_prefetch_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS:0]        count;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [DEPTH-1:0]             entry_enable;
  logic [DEPTH-1:0]             entry_clk;

  assign out_valid = (count != '0);
  assign out_data = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // gate each entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    assign entry_enable[entry] = push && (write_pointer == POINTER_BITS'(entry));
    assign entry_next[entry] = entry_enable[entry] ? push_data : entries[entry];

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

endmodule
