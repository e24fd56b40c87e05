// Clocks and resets

module top_clock_reset (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       por_n,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_rst_n,

  output logic       root_clk,
  output logic       reg_clk,
  output logic       reg_clk_phase,
  output logic       reg_edge,

  output logic       por_rst_n,
  output logic       core_rst_n,
  output logic       reg_domain_rst_n,
  output logic       test_domain_rst_n,

  output logic       fetch_por_n,
  output logic       fetch_rst_n,
  output logic [3:0] enc_rst_n
);

  logic       por_sync_n;
  logic       core_sync_n;
  logic       reg_sync_n;
  logic [2:0] reg_clock_started;
  logic       divider;
  logic       divided_clk;

  // root clock
  clock_mux u_root_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (root_clk)
  );

  // power-on reset
  reset_sync u_por_sync (
    .clk    (root_clk),
    .arst_n (por_n),
    .rst_n  (por_sync_n)
  );

  // Divide by two. The divider idles high in power-on reset, so the first
  // rising edge of reg_clk comes two root clock edges after the release.
  always_ff @(posedge root_clk) begin
    if (!por_sync_n) begin
      divider <= 1'b1;
    end else begin
      divider <= ~divider;
    end
  end

  // The library's flops have only an inverted output, so an inverter drives
  // divided_clk. Define the generated clock on that cell, not on the flop.
  assign divided_clk = divider;

  clock_mux u_reg_clock_mux (
    .clk0    (divided_clk),
    .clk1    (root_clk),
    .sel     (scan_mode),
    .clk_out (reg_clk)
  );

  // mark cycles that end on a reg_clk rising edge
  always_ff @(posedge root_clk) begin
    if (!por_sync_n) begin
      reg_clk_phase <= 1'b0;
      reg_edge <= 1'b0;
    end else begin
      reg_clk_phase <= divider;
      reg_edge <= divider;
    end
  end

  // core reset, also asserted by power-on
  reset_sync u_core_sync (
    .clk    (root_clk),
    .arst_n (rst_n & por_n),
    .rst_n  (core_sync_n)
  );

  // register reset, also asserted by power-on
  reset_sync u_reg_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n & por_n),
    .rst_n  (reg_sync_n)
  );

  // reg_clk stands still in power-on reset, so the register block's flops
  // may see no edge while it is asserted. Hold their reset from the root
  // clock until reg_clk has risen twice, changing it between reg_clk edges.
  always_ff @(posedge root_clk) begin
    if (!por_sync_n) begin
      reg_clock_started <= 3'b000;
    end else if (!reg_edge) begin
      reg_clock_started <= {reg_clock_started[1:0], 1'b1};
    end
  end

  assign reg_domain_rst_n = reg_sync_n && reg_clock_started[2];

  // test controller reset, also asserted by power-on
  reset_sync u_test_sync (
    .clk    (scan_clk),
    .arst_n (test_rst_n & por_n),
    .rst_n  (test_domain_rst_n)
  );

  // register the resets for each partition and the top
  always_ff @(posedge root_clk) begin
    por_rst_n <= por_sync_n;
    core_rst_n <= core_sync_n;
    fetch_por_n <= por_sync_n;
    fetch_rst_n <= core_sync_n;
    enc_rst_n <= {4{core_sync_n}};
  end

endmodule
