// Encoder settings

module enc_config
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_valid,
  input  logic [7:0]  config_addr,
  input  logic [31:0] config_data,

  output logic        settings_busy,
  output logic [4:0]  bits_per_pixel,
  output logic [5:0]  group_budget,
  output logic [12:0] skip_limit,
  output logic [9:0]  chunk_bytes,
  output logic [6:0]  chunk_words
);

  logic        write_valid;
  logic [7:0]  write_address;
  logic [4:0]  write_data;
  logic        bpp_write;
  logic        bpp_clk;
  logic [4:0]  bits_per_pixel_next;
  logic        fresh;
  logic        budget_enable;
  logic        budget_clk;
  logic [5:0]  group_budget_next;
  logic [12:0] skip_limit_next;
  logic [9:0]  chunk_bytes_next;
  logic [6:0]  chunk_words_next;

  // Register the bus on the free-running clock, ahead of the partition gate
  always_ff @(posedge clk) begin
    write_valid <= config_valid;
    write_address <= config_addr;
    write_data <= config_data[4:0];
  end

  // Take bits per pixel
  assign bpp_write = write_valid & (write_address == CFG_BPP);
  assign bits_per_pixel_next = bpp_write ? write_data : bits_per_pixel;

  clock_gate u_bpp_gate (
    .clk         (core_clk),
    .enable      (bpp_write),
    .test_enable (scan_en),
    .gated_clk   (bpp_clk)
  );

  always_ff @(posedge bpp_clk) begin
    bits_per_pixel <= bits_per_pixel_next;
  end

  // Derive the budgets in the cycle after a new setting
  // Reset opens the gate too, so that the budgets follow bits per pixel from any power-up state.
  assign group_budget_next = 6'(3 * bits_per_pixel - RC_GROUP_MARGIN);
  assign skip_limit_next = 13'(SLICE_WIDTH * bits_per_pixel - SKIP_RESERVE_BITS);
  assign chunk_bytes_next = 10'((SLICE_WIDTH / 8) * bits_per_pixel);
  assign chunk_words_next = 7'(((SLICE_WIDTH / 8) * bits_per_pixel + 7) / 8);
  assign budget_enable = fresh | !rst_n;

  always_ff @(posedge core_clk) begin
    fresh <= bpp_write;
  end

  clock_gate u_budget_gate (
    .clk         (core_clk),
    .enable      (budget_enable),
    .test_enable (scan_en),
    .gated_clk   (budget_clk)
  );

  always_ff @(posedge budget_clk) begin
    group_budget <= group_budget_next;
    skip_limit <= skip_limit_next;
    chunk_bytes <= chunk_bytes_next;
    chunk_words <= chunk_words_next;
  end

  assign settings_busy = bpp_write | fresh;

  // Check that a closed gate never stops a write
  // Skip the first eight edges, whose state is arbitrary until the reset has passed the synchronizer.
  assert property (@(posedge core_clk) $past(1'b1, 8) && !bpp_write |-> bits_per_pixel_next === bits_per_pixel);
  assert property (@(posedge core_clk) $past(1'b1, 8) && !budget_enable |-> {group_budget_next, skip_limit_next, chunk_bytes_next, chunk_words_next} === {group_budget, skip_limit, chunk_bytes, chunk_words});

endmodule
