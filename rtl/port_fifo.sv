module port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]             write_slot;
  logic [DEPTH-1:0]             read_slot;
  logic [COUNT_WIDTH-1:0]       count;
  logic                         full;
  logic [DEPTH-1:0][WIDTH-1:0]  selected;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
    end else if (push) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= DEPTH'(1);
    end else if (pop) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + COUNT_WIDTH'(1);
    end else if (pop && !push) begin
      count <= count - COUNT_WIDTH'(1);
    end
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(DEPTH));

  // entries, each behind its own clock gate
  // A write without push fills the slot at write_slot and leaves it free,
  // which keeps late grants off the gate enables. When the queue is full that
  // slot is the head, so writes are blocked then.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    dmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && !full && write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign selected[i] = value & {WIDTH{read_slot[i]}};
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | selected[i];
    end
  end

endmodule
