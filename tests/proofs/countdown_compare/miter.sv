module miter (
  input wire       clk,
  input wire       rst,
  input wire       tick,
  input wire       load,
  input wire [4:0] value
);

  wire original_done;
  wire mutant_done;
  reg  started = 1'b0;

  original u_original (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (load),
    .value (value),
    .done  (original_done)
  );

  mutant u_mutant (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (load),
    .value (value),
    .done  (mutant_done)
  );

  // both copies leave the first cycle in reset
  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (rst);
    if (started) assert (mutant_done == original_done);
  end

endmodule
