// Two-level design whose partition clock is late

module tiny_top(clk, in, out);
  input clk;
  input in;
  output out;
  wire launch_qn;
  wire middle;
  wire last;
  DFFHQNx1_ASAP7_75t_R r_launch (
    .CLK(clk),
    .D(in),
    .QN(launch_qn)
  );
  tiny_part u_part0 (
    .clk(clk),
    .d(launch_qn),
    .q(middle)
  );
  tiny_part u_part1 (
    .clk(clk),
    .d(middle),
    .q(last)
  );
  BUFx2_ASAP7_75t_R b_out (
    .A(last),
    .Y(out)
  );
endmodule
