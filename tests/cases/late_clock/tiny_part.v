// Partition with one buffered clock leaf

module tiny_part(clk, d, q);
  input clk;
  input d;
  output q;
  wire clock_leaf;
  wire capture_qn;
  BUFx2_ASAP7_75t_R b_clock (
    .A(clk),
    .Y(clock_leaf)
  );
  DFFHQNx1_ASAP7_75t_R r_capture (
    .CLK(clock_leaf),
    .D(d),
    .QN(capture_qn)
  );
  INVx1_ASAP7_75t_R i_out (
    .A(capture_qn),
    .Y(q)
  );
endmodule
