module chan_age_matrix #(
  parameter int DEPTH = 48
) (
  input  logic                        clk,
  input  logic [DEPTH-1:0]            alloc,
  output logic [DEPTH-1:0][DEPTH-1:0] older
);

  // One register per pair (i < j) holds whether entry i arrived before entry j.
  // Row j of older lists the entries that arrived before entry j. The bits
  // need no reset because every pair is written when either entry is allocated.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic before_q;

      always_ff @(posedge clk) begin
        if (alloc[j]) begin
          before_q <= 1'b1;
        end else if (alloc[i]) begin
          before_q <= 1'b0;
        end
      end

      assign older[j][i] = before_q;
      assign older[i][j] = !before_q;
    end
  end

endmodule
