/* hand-written case for the ECO plan's fault test: r1 takes the same AND, drawn as NAND and inverter */
module tiny(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  NAND2x1_ASAP7_75t_L g7 (
    .Y(n4),
    .A(a),
    .B(b)
  );
  INVx1_ASAP7_75t_L g8 (
    .Y(n1),
    .A(n4)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .QN(n2),
    .CLK(clk),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (
    .QN(n3),
    .CLK(clk),
    .D(n2)
  );
  INVx1_ASAP7_75t_L g2 (
    .Y(y),
    .A(n3)
  );
endmodule
