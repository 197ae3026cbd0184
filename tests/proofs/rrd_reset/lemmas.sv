module quiet_lemma #(
  parameter DEPTH = 37
) (
  input wire                        clk,
  input wire                        core_rst,
  input wire                        cold_rst,
  input wire [DEPTH-1:0]            ready_read,
  input wire [DEPTH-1:0]            ready_write,
  input wire                        any_read,
  input wire                        any_write,
  input wire [DEPTH*DEPTH-1:0]      older,
  input wire [DEPTH-1:0]            head,
  input wire                        head_act,
  input wire                        head_pre,
  input wire [3:0]                  batch,
  input wire                        read_room,
  input wire                        load_done,
  input wire                        init_rise,
  input wire                        init,
  input wire                        power_down_enable,
  input wire [7:0]                  power_down_idle,
  input wire [15:0]                 t_init,
  input wire [11:0]                 t_refi,
  input wire [6:0]                  recover_wait,
  input wire                        queue_empty,
  input wire [3:0]                  bank_open,
  input wire                        beats_expected,
  input wire [1:0]                  select_bank,
  input wire [13:0]                 select_row,
  input wire [6:0]                  select_column,
  input wire [5:0]                  select_run,
  input wire [4:0]                  payload_line,
  input wire [127:0]                line_read_data,
  input wire [3:0]                  t_rl,
  input wire [3:0]                  t_wl,
  input wire [3:0]                  t_rcd,
  input wire [3:0]                  t_rp,
  input wire [4:0]                  t_ras,
  input wire [4:0]                  t_rc,
  input wire [3:0]                  t_wr,
  input wire [3:0]                  t_rtp,
  input wire [3:0]                  t_rrd,
  input wire [3:0]                  t_wtr,
  input wire [3:0]                  t_rtw,
  input wire [3:0]                  t_ccd,
  input wire [6:0]                  t_rfc,
  input wire [3:0]                  t_xp,
  input wire [3:0]                  t_mrd,
  input wire [15:0]                 mode
);

  reg  core_reset = 1'b1;
  reg  cold_reset = 1'b1;
  wire output_reset = core_rst || core_reset;

  always @(posedge clk) begin
    core_reset <= core_rst;
    cold_reset <= cold_rst;
  end

  wire [DEPTH-1:0] column_grant;
  wire [DEPTH-1:0] column_grant_q;
  wire pick_read, pick_write, pick_act, pick_pre, pick_sequence;
  wire tick;
  wire event_act, event_pre, event_prea, event_read, event_write, event_ref, event_mrs, event_cke_high;
  wire [1:0] event_bank;
  wire [3:0] column_ok, activate_ok, precharge_ok, closed_ok;
  wire act_channel_ok, refresh_ok, command_ok, read_ok, write_ok;
  wire sequence_take, sequence_prea, sequence_ref, sequence_mrs, sequence_cke_high, sequence_cke_low;
  wire queue_go, command_this_clock, cke_next, bus_busy, read_issue;
  wire [1:0] phy_phase;
  wire phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n;

  // the channel's pick, timers, sequencer and command stage, wired as in dmc_channel
  pick u_pick (
    .clk (clk), .rst (core_reset), .tick (tick),
    .ready_read_q (ready_read), .ready_write_q (ready_write), .any_read_q (any_read), .any_write_q (any_write),
    .older (older), .head_act_q (head_act), .head_pre_q (head_pre), .batch (batch),
    .queue_go (queue_go), .read_room (read_room), .read_ok (read_ok), .write_ok (write_ok),
    .act_ok (act_channel_ok), .sequence_take_q (sequence_take),
    .column_grant (column_grant), .column_grant_q (column_grant_q),
    .pick_read_q (pick_read), .pick_write_q (pick_write), .pick_act_q (pick_act),
    .pick_pre_q (pick_pre), .pick_sequence_q (pick_sequence)
  );

  timers u_timers (
    .clk (clk), .rst (core_reset), .tick (tick),
    .event_act (event_act), .event_pre (event_pre), .event_prea (event_prea), .event_read (event_read),
    .event_write (event_write), .event_ref (event_ref), .event_mrs (event_mrs),
    .event_cke_high (event_cke_high), .event_bank (event_bank),
    .t_wl (t_wl), .t_rcd (t_rcd), .t_rp (t_rp), .t_ras (t_ras), .t_rc (t_rc), .t_wr (t_wr),
    .t_rtp (t_rtp), .t_rrd (t_rrd), .t_wtr (t_wtr), .t_rtw (t_rtw), .t_ccd (t_ccd), .t_rfc (t_rfc),
    .t_xp (t_xp), .t_mrd (t_mrd),
    .column_ok (column_ok), .activate_ok (activate_ok), .precharge_ok (precharge_ok),
    .closed_ok (closed_ok), .act_channel_ok (act_channel_ok), .refresh_ok (refresh_ok),
    .command_ok (command_ok), .read_ok (read_ok), .write_ok (write_ok)
  );

  sequencer u_sequencer (
    .clk (clk), .rst (core_reset), .cold_rst (cold_reset), .tick (tick),
    .load_done (load_done), .init_rise (init_rise), .init (init),
    .power_down_enable (power_down_enable), .power_down_idle (power_down_idle),
    .t_init (t_init), .t_refi (t_refi), .recover_wait (recover_wait),
    .queue_empty (queue_empty), .bank_open (bank_open), .bus_busy (bus_busy || beats_expected),
    .command_this_clock (command_this_clock), .cke (cke_next), .command_ok (command_ok),
    .refresh_ok (refresh_ok), .precharge_ok (precharge_ok), .closed_ok (closed_ok),
    .sequence_take_q (sequence_take), .sequence_prea_q (sequence_prea), .sequence_ref_q (sequence_ref),
    .sequence_mrs_q (sequence_mrs), .sequence_cke_high_q (sequence_cke_high),
    .sequence_cke_low_q (sequence_cke_low), .queue_go (queue_go), .running (),
    .queue_credit (), .line_credit ()
  );

  command u_command (
    .clk (clk), .rst (core_reset), .output_rst (output_reset), .cold_rst (cold_reset), .scan_en (1'b0),
    .tick (tick), .column_grant_q (column_grant_q), .head_q (head),
    .pick_read_q (pick_read), .pick_write_q (pick_write), .pick_act_q (pick_act), .pick_pre_q (pick_pre),
    .pick_sequence_q (pick_sequence), .sequence_prea_q (sequence_prea), .sequence_ref_q (sequence_ref),
    .sequence_mrs_q (sequence_mrs), .sequence_cke_high_q (sequence_cke_high),
    .sequence_cke_low_q (sequence_cke_low),
    .select (), .select_bank (select_bank), .select_row (select_row), .select_column (select_column),
    .select_run (select_run), .payload_read (), .payload_address (), .payload_line (payload_line),
    .event_act (event_act), .event_pre (event_pre), .event_prea (event_prea), .event_read (event_read),
    .event_write (event_write), .event_ref (event_ref), .event_mrs (event_mrs),
    .event_cke_high (event_cke_high), .event_bank (event_bank), .event_row (), .event_run (),
    .command_this_clock (command_this_clock), .t_rl (t_rl), .t_wl (t_wl), .mode (mode),
    .line_read (), .line_read_address (), .line_read_data (line_read_data), .line_free (),
    .line_free_index (), .read_issue (read_issue), .cke_next_q (cke_next), .bus_busy (bus_busy),
    .phy_phase (phy_phase), .phy_cke (), .phy_cs_n (phy_cs_n), .phy_ras_n (phy_ras_n),
    .phy_cas_n (phy_cas_n), .phy_we_n (phy_we_n), .phy_ba (), .phy_addr (), .phy_wrdata (),
    .phy_wrdata_en (), .phy_rddata_en ()
  );

  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);
  reg [1:0] ticks = 2'd0;

  // ticks since the last core reset, up to two
  always @(posedge clk) begin
    if (!powered_up) edges <= edges + 3'd1;
    if (core_reset) ticks <= 2'd0;
    else if (tick && (ticks != 2'd2)) ticks <= ticks + 2'd1;
  end

  always @(*) begin
    // power-up: both resets for four edges, then either at any time
    if (!powered_up) assume (core_rst && cold_rst);
    if (powered_up && (ticks != 2'd2)) begin
      assert (!queue_go);
    end
  end

endmodule
