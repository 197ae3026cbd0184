`timescale 1ns/1ps

module latency_probe (
  input logic         core_clk,
  input logic         host_ready [4],
  input logic         host_rsp_valid [4],
  input logic [127:0] host_rsp_data [4],
  input logic         phy_rddata_valid [4],
  input logic [127:0] phy_rddata [4]
);

  typedef struct {
    longint       taken;
    logic [127:0] data;
  } beat_t;

  longint edge_count;
  beat_t  pending [4][$];
  int     beats [4];
  int     shortest [4];
  int     longest [4];
  int     unmatched;

  initial
    for (int c = 0; c < 4; c++) begin
      shortest[c] = 1000;
      longest[c] = -1;
    end

  function automatic void match(logic [127:0] data);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < pending[c].size(); i++)
        if (pending[c][i].data === data) begin
          int latency = int'(edge_count - 1 - pending[c][i].taken);
          if (latency < shortest[c]) shortest[c] = latency;
          if (latency > longest[c]) longest[c] = latency;
          beats[c]++;
          pending[c].delete(i);
          return;
        end
    unmatched++;
  endfunction

  // The channel registers a read beat at the edge that samples it, and a
  // response sampled here has been on the host port since the edge before.
  always @(posedge core_clk) begin
    edge_count++;
    for (int c = 0; c < 4; c++)
      if (phy_rddata_valid[c] === 1'b1) pending[c].push_back('{edge_count, phy_rddata[c]});
    for (int p = 0; p < 4; p++)
      if (host_ready[p] === 1'b1 && host_rsp_valid[p] === 1'b1) match(host_rsp_data[p]);
  end

  final begin
    for (int c = 0; c < 4; c++)
      $display("LATENCY ch%0d response %0d to %0d cycles, %0d beats, %0d not returned",
               c, shortest[c], longest[c], beats[c], pending[c].size());
    $display("LATENCY responses with no beat on rddata %0d", unmatched);
  end

endmodule

bind dmc_tb latency_probe probe (
  .core_clk         (core_clk),
  .host_ready       (host_ready),
  .host_rsp_valid   (host_rsp_valid),
  .host_rsp_data    (host_rsp_data),
  .phy_rddata_valid (phy_rddata_valid),
  .phy_rddata       (phy_rddata)
);
