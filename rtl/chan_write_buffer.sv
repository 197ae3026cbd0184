module chan_write_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         xb_wdata_valid,
  input  logic [127:0] xb_wdata,

  input  logic         alloc,
  input  logic [5:0]   alloc_entry,
  output logic [4:0]   next_line_q,

  input  logic         line_read,
  input  logic [6:0]   line_read_address,
  output logic [127:0] line_read_data,
  input  logic         line_free,
  input  logic [4:0]   line_free_index,

  output logic         data_done,
  output logic [5:0]   data_done_index
);

  logic         wdata_valid_q;
  logic [127:0] wdata_q;
  logic         wdata_clk;
  logic [31:0]  free_q;
  logic [31:0]  next_onehot_q;
  logic [31:0]  free_all;
  logic [31:0]  free_other;
  logic [31:0]  below_all;
  logic [31:0]  below_other;
  logic [31:0]  lowest_all;
  logic [31:0]  lowest_other;
  logic [4:0]   index_all;
  logic [4:0]   index_other;
  logic [4:0]   push_q;
  logic [4:0]   pop_q;
  logic [31:0][4:0] fill_line_q;
  logic [31:0][5:0] fill_entry_q;
  logic [1:0]   beat_q;
  logic [4:0]   fill_line;
  logic         fill_last;
  logic [6:0]   write_address;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      wdata_valid_q <= 1'b0;
    end else begin
      wdata_valid_q <= xb_wdata_valid;
    end
  end

  dmc_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (xb_wdata_valid),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= xb_wdata;
  end

  // line allocation
  always_comb begin
    free_all = free_q;
    free_other = free_q & ~next_onehot_q;
    below_all = free_all;
    below_other = free_other;
    for (int step = 1; step < 32; step = step * 2) begin
      below_all = below_all | (below_all << step);
      below_other = below_other | (below_other << step);
    end
    lowest_all = free_all & ~(below_all << 1);
    lowest_other = free_other & ~(below_other << 1);
    index_all = '0;
    index_other = '0;
    for (int k = 0; k < 32; k++) begin
      if (lowest_all[k]) begin
        index_all = index_all | 5'(k);
      end
      if (lowest_other[k]) begin
        index_other = index_other | 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      next_onehot_q <= '0;
      next_line_q <= '0;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (alloc && next_onehot_q[k]) begin
          free_q[k] <= 1'b0;
        end else if (line_free && (line_free_index == 5'(k))) begin
          free_q[k] <= 1'b1;
        end
      end
      next_onehot_q <= alloc ? lowest_other : lowest_all;
      next_line_q <= alloc ? index_other : index_all;
    end
  end

  // fill order
  for (genvar k = 0; k < 32; k++) begin : g_fill
    logic       slot_clk;
    logic [4:0] line_r;
    logic [5:0] entry_r;

    dmc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (alloc && (push_q == 5'(k))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_r <= next_line_q;
      entry_r <= alloc_entry;
    end

    assign fill_line_q[k] = line_r;
    assign fill_entry_q[k] = entry_r;
  end

  assign fill_line = fill_line_q[pop_q];
  assign fill_last = wdata_valid_q && (beat_q == 2'd3);
  assign write_address = {fill_line, beat_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= '0;
      pop_q <= '0;
      beat_q <= '0;
    end else begin
      if (alloc) begin
        push_q <= push_q + 5'd1;
      end
      if (wdata_valid_q) begin
        beat_q <= beat_q + 2'd1;
      end
      if (fill_last) begin
        pop_q <= pop_q + 5'd1;
      end
    end
  end

  assign data_done = fill_last;
  assign data_done_index = fill_entry_q[pop_q];

  // low and high halves
  dmc_rf128x64 u_wbuf_lo (
    .clk   (clk),
    .wen   (wdata_valid_q),
    .waddr (write_address),
    .wdata (wdata_q[63:0]),
    .ren   (line_read),
    .raddr (line_read_address),
    .rdata (line_read_data[63:0])
  );

  dmc_rf128x64 u_wbuf_hi (
    .clk   (clk),
    .wen   (wdata_valid_q),
    .waddr (write_address),
    .wdata (wdata_q[127:64]),
    .ren   (line_read),
    .raddr (line_read_address),
    .rdata (line_read_data[127:64])
  );

endmodule
