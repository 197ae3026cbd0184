module miter (
  input wire       clk,
  input wire       rst,
  input wire       push,
  input wire [1:0] push_data,
  input wire       pop
);

  wire       original_valid;
  wire [1:0] original_data;
  wire       mutant_valid;
  wire [1:0] mutant_data;

  original u_original (
    .clk (clk), .rst (rst), .push (push), .push_data (push_data), .pop (pop),
    .head_valid (original_valid), .head_data (original_data)
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .push (push), .push_data (push_data), .pop (pop),
    .head_valid (mutant_valid), .head_data (mutant_data)
  );

  reg [2:0] edges = 3'd0;
  reg       last_rst = 1'b1;
  reg [1:0] last_data = 2'd0;
  reg [2:0] held = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd4) edges <= edges + 3'd1;
    last_rst <= rst;
    last_data <= push_data;
    held <= rst ? 3'd0 : held + push - pop;
  end

  always @(*) begin
    // power-up reset
    if (edges != 3'd4) assume (rst);
    // the channel's port register changes only with a beat, and the port's reset outlasts the channel's
`ifndef NO_HOLD
    if (edges == 3'd4 && !rst && !last_rst && !push) assume (push_data == last_data);
`endif
    // four response credits, so a beat never arrives at a full buffer
    if (push && !pop) assume (held < 3'd4);
    // the host arbiters take only a valid head
    if (pop) assume (original_valid);
    if (edges == 3'd4) begin
      assert (mutant_valid == original_valid);
      if (original_valid) assert (mutant_data == original_data);
    end
  end

endmodule
