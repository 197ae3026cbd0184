module port_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] candidate;

  // first requester after the last grant
  always_comb begin
    grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (request[candidate] && (grant == 4'b0000)) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (grant[i]) begin
          last <= 2'(i);
        end
      end
    end
  end

endmodule
