module miter #(
  parameter DEPTH = 37
) (
  input wire             clk,
  input wire             rst,
  input wire             output_rst,
  input wire             cold_rst,
  input wire             scan_en,
  input wire [DEPTH-1:0] column_grant_q,
  input wire [DEPTH-1:0] head_q,
  input wire             pick_read_q,
  input wire             pick_write_q,
  input wire             pick_act_q,
  input wire             pick_pre_q,
  input wire             pick_sequence_q,
  input wire             sequence_prea_q,
  input wire             sequence_ref_q,
  input wire             sequence_mrs_q,
  input wire             sequence_cke_high_q,
  input wire             sequence_cke_low_q,
  input wire [1:0]       select_bank,
  input wire [13:0]      select_row,
  input wire [6:0]       select_column,
  input wire [5:0]       select_run,
  input wire [4:0]       payload_line,
  input wire [3:0]       t_rl,
  input wire [3:0]       t_wl,
  input wire [15:0]      mode,
  input wire [127:0]     row_data
);

  localparam WIDTH = DEPTH + 81;

  wire [WIDTH-1:0] original_outputs;
  wire [WIDTH-1:0] mutant_outputs;
  wire [127:0]     original_wrdata;
  wire [127:0]     mutant_wrdata;
  wire             original_line_read;
  wire [6:0]       original_line_read_address;
  wire [1:0]       mutant_phase;
  reg  [127:0]     line_read_data;

  // the write buffer's read port, whose rows may hold anything
  always @(posedge clk) begin
    if (original_line_read) line_read_data <= row_data;
  end

  original u_original (
    .clk (clk), .rst (rst), .output_rst (output_rst), .cold_rst (cold_rst), .scan_en (scan_en),
    .tick (original_outputs[0]),
    .column_grant_q (column_grant_q), .head_q (head_q),
    .pick_read_q (pick_read_q), .pick_write_q (pick_write_q), .pick_act_q (pick_act_q),
    .pick_pre_q (pick_pre_q), .pick_sequence_q (pick_sequence_q),
    .sequence_prea_q (sequence_prea_q), .sequence_ref_q (sequence_ref_q), .sequence_mrs_q (sequence_mrs_q),
    .sequence_cke_high_q (sequence_cke_high_q), .sequence_cke_low_q (sequence_cke_low_q),
    .select (original_outputs[DEPTH:1]),
    .select_bank (select_bank), .select_row (select_row), .select_column (select_column),
    .select_run (select_run),
    .payload_read (original_outputs[DEPTH+1]),
    .payload_address (original_outputs[DEPTH+7:DEPTH+2]),
    .payload_line (payload_line),
    .event_act (original_outputs[DEPTH+8]), .event_pre (original_outputs[DEPTH+9]),
    .event_prea (original_outputs[DEPTH+10]), .event_read (original_outputs[DEPTH+11]),
    .event_write (original_outputs[DEPTH+12]), .event_ref (original_outputs[DEPTH+13]),
    .event_mrs (original_outputs[DEPTH+14]), .event_cke_high (original_outputs[DEPTH+15]),
    .event_bank (original_outputs[DEPTH+17:DEPTH+16]),
    .event_row (original_outputs[DEPTH+31:DEPTH+18]),
    .event_run (original_outputs[DEPTH+37:DEPTH+32]),
    .command_this_clock (original_outputs[DEPTH+38]),
    .t_rl (t_rl), .t_wl (t_wl), .mode (mode),
    .line_read (original_outputs[DEPTH+39]),
    .line_read_address (original_outputs[DEPTH+46:DEPTH+40]),
    .line_read_data (line_read_data),
    .line_free (original_outputs[DEPTH+47]),
    .line_free_index (original_outputs[DEPTH+52:DEPTH+48]),
    .read_issue (original_outputs[DEPTH+53]),
    .cke_next_q (original_outputs[DEPTH+54]),
    .bus_busy (original_outputs[DEPTH+55]),
    .phy_phase (original_outputs[DEPTH+57:DEPTH+56]),
    .phy_cke (original_outputs[DEPTH+58]), .phy_cs_n (original_outputs[DEPTH+59]),
    .phy_ras_n (original_outputs[DEPTH+60]), .phy_cas_n (original_outputs[DEPTH+61]),
    .phy_we_n (original_outputs[DEPTH+62]),
    .phy_ba (original_outputs[DEPTH+64:DEPTH+63]),
    .phy_addr (original_outputs[DEPTH+78:DEPTH+65]),
    .phy_wrdata (original_wrdata),
    .phy_wrdata_en (original_outputs[DEPTH+79]),
    .phy_rddata_en (original_outputs[DEPTH+80])
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .output_rst (output_rst), .cold_rst (cold_rst), .scan_en (scan_en),
    .tick (mutant_outputs[0]),
    .column_grant_q (column_grant_q), .head_q (head_q),
    .pick_read_q (pick_read_q), .pick_write_q (pick_write_q), .pick_act_q (pick_act_q),
    .pick_pre_q (pick_pre_q), .pick_sequence_q (pick_sequence_q),
    .sequence_prea_q (sequence_prea_q), .sequence_ref_q (sequence_ref_q), .sequence_mrs_q (sequence_mrs_q),
    .sequence_cke_high_q (sequence_cke_high_q), .sequence_cke_low_q (sequence_cke_low_q),
    .select (mutant_outputs[DEPTH:1]),
    .select_bank (select_bank), .select_row (select_row), .select_column (select_column),
    .select_run (select_run),
    .payload_read (mutant_outputs[DEPTH+1]),
    .payload_address (mutant_outputs[DEPTH+7:DEPTH+2]),
    .payload_line (payload_line),
    .event_act (mutant_outputs[DEPTH+8]), .event_pre (mutant_outputs[DEPTH+9]),
    .event_prea (mutant_outputs[DEPTH+10]), .event_read (mutant_outputs[DEPTH+11]),
    .event_write (mutant_outputs[DEPTH+12]), .event_ref (mutant_outputs[DEPTH+13]),
    .event_mrs (mutant_outputs[DEPTH+14]), .event_cke_high (mutant_outputs[DEPTH+15]),
    .event_bank (mutant_outputs[DEPTH+17:DEPTH+16]),
    .event_row (mutant_outputs[DEPTH+31:DEPTH+18]),
    .event_run (mutant_outputs[DEPTH+37:DEPTH+32]),
    .command_this_clock (mutant_outputs[DEPTH+38]),
    .t_rl (t_rl), .t_wl (t_wl), .mode (mode),
    .line_read (mutant_outputs[DEPTH+39]),
    .line_read_address (mutant_outputs[DEPTH+46:DEPTH+40]),
    .line_read_data (line_read_data),
    .line_free (mutant_outputs[DEPTH+47]),
    .line_free_index (mutant_outputs[DEPTH+52:DEPTH+48]),
    .read_issue (mutant_outputs[DEPTH+53]),
    .cke_next_q (mutant_outputs[DEPTH+54]),
    .bus_busy (mutant_outputs[DEPTH+55]),
    .phy_phase (mutant_outputs[DEPTH+57:DEPTH+56]),
    .phy_cke (mutant_outputs[DEPTH+58]), .phy_cs_n (mutant_outputs[DEPTH+59]),
    .phy_ras_n (mutant_outputs[DEPTH+60]), .phy_cas_n (mutant_outputs[DEPTH+61]),
    .phy_we_n (mutant_outputs[DEPTH+62]),
    .phy_ba (mutant_outputs[DEPTH+64:DEPTH+63]),
    .phy_addr (mutant_outputs[DEPTH+78:DEPTH+65]),
    .phy_wrdata (mutant_wrdata),
    .phy_wrdata_en (mutant_outputs[DEPTH+79]),
    .phy_rddata_en (mutant_outputs[DEPTH+80])
  );

  assign original_line_read = original_outputs[DEPTH+39];
  assign mutant_phase = mutant_outputs[DEPTH+57:DEPTH+56];

  // power-up: every reset high for the first four rising edges
  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);
  reg       last_cold_rst = 1'b1;
  reg [2:0] cold_edges = 3'd0;
  reg [127:0] phase0_wrdata;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
    last_cold_rst <= cold_rst;
    if (clk && !last_clk) cold_edges <= !last_cold_rst ? 3'd0 : (cold_edges == 3'd4) ? 3'd4 : cold_edges + 3'd1;
    if (mutant_phase == 2'd0) phase0_wrdata <= mutant_wrdata;
  end

  // both resets are held for four cycles of each clock, so the cold reset is too
  always @(*) begin
    if (!powered_up) assume (rst && output_rst && cold_rst);
    if ((last_cold_rst || cold_edges != 3'd0) && cold_edges != 3'd4) assume (cold_rst);
    if (powered_up) begin
      assert (mutant_outputs == original_outputs);
`ifdef COMPARE_ALWAYS
      assert (mutant_wrdata == original_wrdata);
`else
      if (original_outputs[DEPTH+79]) assert (mutant_wrdata == original_wrdata);
`endif
    end
  end

  // phase rule: wrdata changes only at the edge after which phy_phase reads 0
  reg checked = 1'b0;
  always @($global_clock) begin
    if (powered_up) checked <= 1'b1;
    if (checked && mutant_phase != 2'd0) assert (mutant_wrdata == phase0_wrdata);
  end

endmodule
