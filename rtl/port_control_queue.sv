module port_control_queue #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][WIDTH-1:0]  data;
  logic [DEPTH-1:0]             shifted_valid;
  logic [DEPTH-1:0][WIDTH-1:0]  shifted_data;
  logic [DEPTH-1:0]             insert;

  // Entry 0 is always the head, so the fields that arbitration needs come
  // straight from registers. The queue moves up on a pop and a push fills
  // the first free entry after the move.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && (i < DEPTH - 1)) begin
        shifted_valid[i] = valid[i + 1];
        shifted_data[i] = data[i + 1];
      end else if (pop) begin
        shifted_valid[i] = 1'b0;
        shifted_data[i] = data[i];
      end else begin
        shifted_valid[i] = valid[i];
        shifted_data[i] = data[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        insert[i] = push && !shifted_valid[i];
      end else begin
        insert[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      data[i] <= insert[i] ? push_data : shifted_data[i];
    end
  end

  assign head_valid = valid[0];
  assign head_data = data[0];

endmodule
