// Clock gate hold probe

module gate_hold_probe #(
  parameter int FLOPS = 1,
  parameter int SRAMS = 1,
  parameter int SHOWN = 5
) (
  input logic             clk,
  input logic             enable,
  input logic             test_enable,
  input logic [FLOPS-1:0] next_state,
  input logic [FLOPS-1:0] state,
  input logic [SRAMS-1:0] sram_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  longint closed = 0;
  longint open = 0;
  longint unknown = 0;
  longint missed_edges = 0;
  longint flop_misses = 0;
  longint unknown_misses = 0;
  longint sram_misses = 0;
  longint flop_edges [FLOPS] = '{default: 0};
  longint sram_edges [SRAMS] = '{default: 0};
  int shown = 0;

  // Sample every input just before the edge, where the gate's latch takes its enable
  clocking before_edge @(posedge clk);
    input enable, test_enable, next_state, state, sram_enable;
  endclocking

  // Count the edges, and at a closed one find every flop or SRAM that would have acted
  always @(before_edge) begin
    if (before_edge.enable === 1'b0 && before_edge.test_enable === 1'b0) begin
      closed++;
      if (before_edge.next_state !== before_edge.state || before_edge.sram_enable !== '0) begin
        missed_edges++;
        for (int i = 0; i < FLOPS; i++) begin
          if (before_edge.next_state[i] !== before_edge.state[i]) begin
            flop_misses++;
            flop_edges[i]++;
            if ($isunknown(before_edge.state[i])) unknown_misses++;
            if (shown < SHOWN) begin
              shown++;
              $display("gate hold: miss %m flop %0d at %0.3f ns next %b state %b", i, $realtime,
                       before_edge.next_state[i], before_edge.state[i]);
            end
          end
        end
        for (int i = 0; i < SRAMS; i++) begin
          if (before_edge.sram_enable[i] !== 1'b0) begin
            sram_misses++;
            sram_edges[i]++;
            if (shown < SHOWN) begin
              shown++;
              $display("gate hold: miss %m sram %0d at %0.3f ns ce_in %b", i, $realtime, before_edge.sram_enable[i]);
            end
          end
        end
      end
    end else if (before_edge.enable === 1'b1 || before_edge.test_enable === 1'b1) begin
      open++;
    end else begin
      unknown++;
    end
  end

  // Report the edges, then every flop and SRAM that a closed edge would have changed
  final begin
    $display("gate hold: count %m closed %0d open %0d unknown %0d missed %0d flops %0d srams %0d unknown state %0d",
             closed, open, unknown, missed_edges, flop_misses, sram_misses, unknown_misses);
    for (int i = 0; i < FLOPS; i++) begin
      if (flop_edges[i] != 0) $display("gate hold: lost %m flop %0d edges %0d", i, flop_edges[i]);
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (sram_edges[i] != 0) $display("gate hold: lost %m sram %0d edges %0d", i, sram_edges[i]);
    end
  end

endmodule
