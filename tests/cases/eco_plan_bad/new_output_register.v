/* hand-written case for the ECO plan's fault test: an output port driven by a register straight */
module tiny(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  AND2x2_ASAP7_75t_L g1 (
    .Y(n1),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .QN(n2),
    .CLK(clk),
    .D(n1)
  );
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (
    .QN(y),
    .CLK(clk),
    .D(n2)
  );
endmodule
