// Netlist with too many SLVT cells

module part(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL g1 (
    .Y(n1),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_SL g2 (
    .Y(n2),
    .A(n1)
  );
  BUFx2_ASAP7_75t_R g3 (
    .Y(y),
    .A(n2)
  );
endmodule

module heavy_top(a, b, y);
  input a;
  input b;
  output y;
  wire p0;
  wire p1;
  wire n1;
  part u_part0 (
    .a(a),
    .b(b),
    .y(p0)
  );
  part u_part1 (
    .a(b),
    .b(a),
    .y(p1)
  );
  AND2x2_ASAP7_75t_R g1 (
    .Y(n1),
    .A(p0),
    .B(p1)
  );
  INVx1_ASAP7_75t_L g2 (
    .Y(y),
    .A(n1)
  );
  TAPCELL_ASAP7_75t_R tap0 ();
  fakeram_256x64 u_ram (
    .clk(a)
  );
endmodule
