// Scan shift through every chain

module scan_chains_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;

  // Cycles that fill a chain of twice the length limit, so that a long chain still shows its length
  localparam int DEPTH = 2 * `SCAN_LIMIT + 8;
  localparam int PATTERN_BITS = 256;
  localparam time PERIOD = 10000ps;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Hold the top in shift mode with every reset released
`ifdef SCAN_AT_TOP
  dsc_top dut (
    .clk         (1'b0),
    .por_n       (1'b1),
    .rst_n       (1'b1),
    .reg_rst_n   (1'b1),
    .scan_clk    (clock),
    .test_rst_n  (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0)
  );
`else
  `SCAN_DUT dut (
    .clk      (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int length [CHAINS];
  bit flushed [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int unknown [CHAINS];
  bit pattern [CHAINS][];

  // Shift one bit into every chain and sample the outputs after the edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clock);
    scan_in = bits;
    @(posedge clock);
    #(PERIOD / 4);
  endtask

  // Give each chain its own bits from a 32-bit xorshift
  function automatic void make_patterns(int bits);
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[bits];
      state = 32'h9E37_79B9 ^ (c * 32'h0101_0101 + 1);
      for (int i = 0; i < bits; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][i] = state[0];
      end
    end
  endfunction

  initial begin
    logic [CHAINS-1:0] idle;
    int longest;
    int cycles;

    // Flush zeros until every output settles
    $display("scan chains: %0d chains, flushing %0d cycles", CHAINS, DEPTH);
    repeat (DEPTH) shift('0);
    idle = scan_out;
    for (int c = 0; c < CHAINS; c++) begin
      flushed[c] = !$isunknown(idle[c]);
      length[c] = 0;
      if (!flushed[c]) begin
        $display("scan chains: chain %0d output unknown after the flush", c);
      end
    end

    // Shift a single one and count the cycles until it arrives
    $display("scan chains: shifting a marker");
    shift('1);
    for (int k = 1; k <= DEPTH; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (flushed[c] && length[c] == 0 && scan_out[c] !== idle[c]) begin
          length[c] = k;
          if ($isunknown(scan_out[c])) begin
            $display("scan chains: chain %0d output unknown after %0d cycles", c, k);
          end
        end
      end
      if (k < DEPTH) shift('0);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) longest = length[c];
      if (flushed[c] && length[c] == 0) begin
        $display("scan chains: chain %0d lost the marker in %0d cycles", c, DEPTH);
      end
    end

    // Shift a pattern and compare what leaves each chain
    $display("scan chains: shifting %0d pattern bits through chains of up to %0d flops", PATTERN_BITS, longest);
    cycles = longest + PATTERN_BITS;
    make_patterns(cycles);
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      first_error[c] = -1;
      unknown[c] = 0;
    end
    for (int k = 1; k <= cycles; k++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) bits[c] = pattern[c][k - 1];
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        int index = k - length[c];
        if (length[c] > 0 && index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[c] !== (pattern[c][index] ^ idle[c])) begin
            if (errors[c] == 0) first_error[c] = index;
            errors[c]++;
          end
          if ($isunknown(scan_out[c])) unknown[c]++;
        end
      end
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("scan chains: chain %0d length unknown", c);
      end else begin
        $display("scan chains: chain %0d length %0d inverting %0d errors %0d first %0d unknown %0d",
                 c, length[c], idle[c], errors[c], first_error[c], unknown[c]);
      end
    end
    $display("scan chains: done");
    $finish;
  end

endmodule
