// two chains: chain 1 holds flops of both clocks, and the constraints
// put scan_out[0] on the wrong clock
module dmc_top (core_clk, ring_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input ring_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_leaf;
  wire ring_leaf;
  wire chain0_mid;
  wire chain1_mid;
  wire chain0_end;
  wire chain1_end;

  BUFx4_ASAP7_75t_L core_buffer (.A(core_clk), .Y(core_leaf));
  BUFx4_ASAP7_75t_L ring_buffer (.A(ring_clk), .Y(ring_leaf));
  SDFHx1_ASAP7_75t_L chain0_a (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_mid));
  SDFHx1_ASAP7_75t_L chain0_b (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(chain0_mid), .QN(chain0_end));
  SDFHx1_ASAP7_75t_L chain1_a (.CLK(core_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_mid));
  SDFHx1_ASAP7_75t_L chain1_b (.CLK(ring_leaf), .D(1'b0), .SE(scan_en), .SI(chain1_mid), .QN(chain1_end));
  assign scan_out[0] = chain0_end;
  assign scan_out[1] = chain1_end;
endmodule
