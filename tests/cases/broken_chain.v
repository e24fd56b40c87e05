// Two scan chains, the second with a broken link

module chain_case(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a1;
  wire a2;
  wire b1;
  wire b2;
  SDFHx1_ASAP7_75t_R a_flop0 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a1)
  );
  SDFHx1_ASAP7_75t_R a_flop1 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(a1),
    .QN(a2)
  );
  SDFHx1_ASAP7_75t_L a_flop2 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(a2),
    .QN(scan_out[0])
  );
  SDFHx1_ASAP7_75t_R b_flop0 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b1)
  );
  SDFHx1_ASAP7_75t_R b_flop1 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(1'b0),
    .QN(b2)
  );
  SDFHx1_ASAP7_75t_R b_flop2 (
    .CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(b2),
    .QN(scan_out[1])
  );
endmodule
