module tick_lemma (
  input wire          clk,
  input wire          rst,
  input wire          output_rst,
  input wire          cold_rst,
  input wire [35:0]   column_grant_q,
  input wire [35:0]   head_q,
  input wire          pick_read_q,
  input wire          pick_write_q,
  input wire          pick_act_q,
  input wire          pick_pre_q,
  input wire          pick_sequence_q,
  input wire          sequence_prea_q,
  input wire          sequence_ref_q,
  input wire          sequence_mrs_q,
  input wire          sequence_cke_high_q,
  input wire          sequence_cke_low_q,
  input wire [1:0]    select_bank,
  input wire [13:0]   select_row,
  input wire [6:0]    select_column,
  input wire [5:0]    select_run,
  input wire [4:0]    payload_line,
  input wire [3:0]    t_rl,
  input wire [3:0]    t_wl,
  input wire [15:0]   mode,
  input wire [127:0]  line_read_data
);

  wire tick;
  reg  tick_last = 1'b0;

  command u_command (
    .clk (clk), .rst (rst), .output_rst (output_rst), .cold_rst (cold_rst), .scan_en (1'b0),
    .tick (tick), .column_grant_q (column_grant_q), .head_q (head_q),
    .pick_read_q (pick_read_q), .pick_write_q (pick_write_q), .pick_act_q (pick_act_q),
    .pick_pre_q (pick_pre_q), .pick_sequence_q (pick_sequence_q), .sequence_prea_q (sequence_prea_q),
    .sequence_ref_q (sequence_ref_q), .sequence_mrs_q (sequence_mrs_q),
    .sequence_cke_high_q (sequence_cke_high_q), .sequence_cke_low_q (sequence_cke_low_q),
    .select (), .select_bank (select_bank), .select_row (select_row), .select_column (select_column),
    .select_run (select_run), .payload_read (), .payload_address (), .payload_line (payload_line),
    .event_act (), .event_pre (), .event_prea (), .event_read (), .event_write (), .event_ref (),
    .event_mrs (), .event_cke_high (), .event_bank (), .event_row (), .event_run (),
    .command_this_clock (), .t_rl (t_rl), .t_wl (t_wl), .mode (mode),
    .line_read (), .line_read_address (), .line_read_data (line_read_data), .line_free (),
    .line_free_index (), .read_issue (), .cke_next_q (), .bus_busy (),
    .phy_phase (), .phy_cke (), .phy_cs_n (), .phy_ras_n (), .phy_cas_n (), .phy_we_n (),
    .phy_ba (), .phy_addr (), .phy_wrdata (), .phy_wrdata_en (), .phy_rddata_en ()
  );

  // tick never comes in two cycles in a row, from any start
  always @(posedge clk) tick_last <= tick;

  always @(*) assert (!(tick && tick_last));

endmodule
