// Memory BIST sequencer

module top_bist_sequencer
  import dsc_pkg::*;
(
  input  logic              clk,
  input  logic              por_rst_n,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              mbist_mode,
  input  logic              start_request,
  output logic              mode,
  output logic              start_pulse,

  input  logic [LANES:0]    part_done,
  input  logic [SRAMS-3:0]  part_fail,

  output logic              bist_req,
  output logic              bist_write,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  input  logic [63:0]       buffer0_rdata,
  input  logic [63:0]       buffer1_rdata,

  output logic              bist_done,
  output logic [SRAMS-1:0]  bist_fail
);

  logic             start_sync;
  logic             start_last;
  logic             compare;
  logic             expect_data;
  logic             clear;
  logic             march_done;
  logic [1:0]       buffer_fail;
  logic [LANES+1:0] done_sample;
  logic [LANES+1:0] low_seen;
  logic             running;
  logic             all_done;
  logic             result_next_done;
  logic [SRAMS-1:0] result_next_fail;
  logic             result_enable;
  logic             result_clk;

  // follow the synchronized mode, one flop for every collar
  always_ff @(posedge clk) begin
    mode <= mbist_mode;
  end

  // start on a rising edge of the test controller's request
  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_last <= start_sync;
      start_pulse <= start_sync && !start_last && mode;
    end
  end

  // march over the packet buffers
  mbist_march u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_mode  (mode),
    .start       (start_pulse),
    .bist_req    (bist_req),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .compare     (compare),
    .expect_data (expect_data),
    .clear       (clear),
    .done        (march_done)
  );

  mbist_check #(
    .WIDTH (64)
  ) u_check0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .compare     (compare),
    .expect_data (expect_data),
    .rdata       (buffer0_rdata),
    .fail        (buffer_fail[0])
  );

  mbist_check #(
    .WIDTH (64)
  ) u_check1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .compare     (compare),
    .expect_data (expect_data),
    .rdata       (buffer1_rdata),
    .fail        (buffer_fail[1])
  );

  // Collect the done bits. Each must be seen low after the start, since a
  // partition clears its done only some cycles after the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sample <= '0;
      low_seen <= '0;
      running <= 1'b0;
    end else begin
      done_sample <= {march_done, part_done};
      if (start_pulse) begin
        low_seen <= '0;
        running <= 1'b1;
      end else begin
        low_seen <= low_seen | ~done_sample;
        if (all_done) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign all_done = running && (&(done_sample & low_seen));

  // Hold the result until the next start. A core reset ends a run without
  // a result but keeps one already shown, which the test controller may be
  // about to capture, so only power-on clears these.
  always_comb begin
    result_next_done = bist_done;
    result_next_fail = bist_fail;
    if (!por_rst_n || start_pulse) begin
      result_next_done = 1'b0;
      result_next_fail = '0;
    end else if (all_done) begin
      result_next_done = 1'b1;
      result_next_fail = {buffer_fail, part_fail};
    end
  end

  // gate the result
  assign result_enable = !por_rst_n || start_pulse || all_done;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    bist_done <= result_next_done;
    bist_fail <= result_next_fail;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !result_enable |-> {result_next_done, result_next_fail} === {bist_done, bist_fail});

endmodule
