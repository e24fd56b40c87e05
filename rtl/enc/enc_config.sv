// Encoder settings

module enc_config
  import dsc_pkg::*;
(
  input  logic        clk,

  input  logic        config_valid,
  input  logic [7:0]  config_addr,
  input  logic [31:0] config_data,

  output logic [4:0]  bits_per_pixel,
  output logic [5:0]  group_budget,
  output logic [12:0] skip_limit,
  output logic [9:0]  chunk_bytes,
  output logic [6:0]  chunk_words
);

  logic       write_valid;
  logic [7:0] write_address;
  logic [4:0] write_data;

  // Register the bus, then take bits per pixel
  always_ff @(posedge clk) begin
    write_valid <= config_valid;
    write_address <= config_addr;
    write_data <= config_data[4:0];
  end

  always_ff @(posedge clk) begin
    if (write_valid && (write_address == CFG_BPP)) begin
      bits_per_pixel <= write_data;
    end
  end

  // Derive the budgets once per setting
  always_ff @(posedge clk) begin
    group_budget <= 6'(3 * bits_per_pixel - RC_GROUP_MARGIN);
    skip_limit <= 13'(SLICE_WIDTH * bits_per_pixel - SKIP_RESERVE_BITS);
    chunk_bytes <= 10'((SLICE_WIDTH / 8) * bits_per_pixel);
    chunk_words <= 7'(((SLICE_WIDTH / 8) * bits_per_pixel + 7) / 8);
  end

endmodule
