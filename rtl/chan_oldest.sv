module chan_oldest #(
  parameter int DEPTH = 48
) (
  input  logic [DEPTH-1:0]            members,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0]            oldest
);

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    assign oldest[j] = members[j] && !(|(older[j] & members));
  end

endmodule
