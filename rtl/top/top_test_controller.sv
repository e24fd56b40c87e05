// Test controller

module top_test_controller
  import dsc_pkg::*;
(
  input  logic             scan_clk,
  input  logic             rst_n,

  input  logic             mbist_mode,
  input  logic             mbist_start,
  output logic             start_request,

  input  logic             bist_done,
  input  logic [SRAMS-1:0] bist_fail,

  output logic             mbist_done,
  output logic [SRAMS-1:0] mbist_fail
);

  logic start_last;
  logic start_rise;
  logic done_sync;
  logic done_last;
  logic armed;
  logic capture;

  // register the start input
  always_ff @(posedge scan_clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_request <= mbist_start;
      start_last <= start_request;
    end
  end

  assign start_rise = start_request && !start_last && mbist_mode;

  // bring done back from the core clock
  sync_2ff u_done_sync (
    .clk (scan_clk),
    .d   (bist_done),
    .q   (done_sync)
  );

  // Capture the fail bits on the edge that sets mbist_done. They are held in
  // the core clock domain from before done rises until the next start.
  assign capture = armed && done_sync && !done_last;

  always_ff @(posedge scan_clk) begin
    if (!rst_n) begin
      done_last <= 1'b0;
      armed <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      done_last <= done_sync;
      if (start_rise) begin
        armed <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end else if (capture) begin
        armed <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= bist_fail;
      end
    end
  end

endmodule
