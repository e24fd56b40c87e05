// Queue of completed lines

module enc_line_queue #(
  parameter int INDEX_BITS = 3,
  parameter int WIDTH = 22
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_entry,

  input  logic               pop,
  output logic               ready,
  output logic [WIDTH-1:0]   head,
  output logic [INDEX_BITS:0] count
);

  localparam int DEPTH = 1 << INDEX_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic                        entry_clk;

  assign ready = (count != '0);
  assign head = entry[read_index];

  // Write the entries on a clock of their own, which runs only for a push
  always_comb begin
    entry_next = entry;
    if (push) begin
      entry_next[write_index] = push_entry;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  // Check that a closed gate never stops a write
  // Skip the first eight edges, whose state is arbitrary until the reset has passed the synchronizer.
  assert property (@(posedge clk) $past(1'b1, 8) && !push |-> entry_next === entry);

endmodule
