module chan_countdown #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             tick,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic             done
);

  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] count_next;

  // A load keeps the longer of the running wait and the new one.
  always_comb begin
    count_next = count_q;
    if (tick && (count_q != '0)) begin
      count_next = count_q - 1'b1;
    end
    if (load && (value > count_next)) begin
      count_next = value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // Done means that the count is zero after the coming edge.
  assign done = (count_q == '0) || ((count_q == WIDTH'(1)) && tick);

endmodule
