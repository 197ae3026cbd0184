module miter (
  input wire       clk,
  input wire       rst,
  input wire       tick,
  input wire       event_act,
  input wire       event_pre,
  input wire       event_prea,
  input wire       event_read,
  input wire       event_write,
  input wire       event_ref,
  input wire       event_mrs,
  input wire       event_cke_high,
  input wire [1:0] event_bank,
  input wire [3:0] t_wl,
  input wire [3:0] t_rcd,
  input wire [3:0] t_rp,
  input wire [4:0] t_ras,
  input wire [4:0] t_rc,
  input wire [3:0] t_wr,
  input wire [3:0] t_rtp,
  input wire [3:0] t_rrd,
  input wire [3:0] t_wtr,
  input wire [3:0] t_rtw,
  input wire [3:0] t_ccd,
  input wire [6:0] t_rfc,
  input wire [3:0] t_xp,
  input wire [3:0] t_mrd
);

  wire [3:0] original_column_ok, original_activate_ok, original_precharge_ok, original_closed_ok;
  wire       original_act_ok, original_refresh_ok, original_command_ok, original_read_ok, original_write_ok;
  wire [3:0] mutant_column_ok, mutant_activate_ok, mutant_precharge_ok, mutant_closed_ok;
  wire       mutant_act_ok, mutant_refresh_ok, mutant_command_ok, mutant_read_ok, mutant_write_ok;

  original u_original (
    .clk (clk), .rst (rst), .tick (tick),
    .event_act (event_act), .event_pre (event_pre), .event_prea (event_prea), .event_read (event_read),
    .event_write (event_write), .event_ref (event_ref), .event_mrs (event_mrs),
    .event_cke_high (event_cke_high), .event_bank (event_bank),
    .t_wl (t_wl), .t_rcd (t_rcd), .t_rp (t_rp), .t_ras (t_ras), .t_rc (t_rc), .t_wr (t_wr),
    .t_rtp (t_rtp), .t_rrd (t_rrd), .t_wtr (t_wtr), .t_rtw (t_rtw), .t_ccd (t_ccd), .t_rfc (t_rfc),
    .t_xp (t_xp), .t_mrd (t_mrd),
    .column_ok (original_column_ok), .activate_ok (original_activate_ok),
    .precharge_ok (original_precharge_ok), .closed_ok (original_closed_ok),
    .act_channel_ok (original_act_ok), .refresh_ok (original_refresh_ok),
    .command_ok (original_command_ok), .read_ok (original_read_ok), .write_ok (original_write_ok)
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .tick (tick),
    .event_act (event_act), .event_pre (event_pre), .event_prea (event_prea), .event_read (event_read),
    .event_write (event_write), .event_ref (event_ref), .event_mrs (event_mrs),
    .event_cke_high (event_cke_high), .event_bank (event_bank),
    .t_wl (t_wl), .t_rcd (t_rcd), .t_rp (t_rp), .t_ras (t_ras), .t_rc (t_rc), .t_wr (t_wr),
    .t_rtp (t_rtp), .t_rrd (t_rrd), .t_wtr (t_wtr), .t_rtw (t_rtw), .t_ccd (t_ccd), .t_rfc (t_rfc),
    .t_xp (t_xp), .t_mrd (t_mrd),
    .column_ok (mutant_column_ok), .activate_ok (mutant_activate_ok),
    .precharge_ok (mutant_precharge_ok), .closed_ok (mutant_closed_ok),
    .act_channel_ok (mutant_act_ok), .refresh_ok (mutant_refresh_ok),
    .command_ok (mutant_command_ok), .read_ok (mutant_read_ok), .write_ok (mutant_write_ok)
  );

  // ticks since the last reset, up to two
  reg [1:0] ticks = 2'd0;
  reg       started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst) ticks <= 2'd0;
    else if (tick && (ticks != 2'd2)) ticks <= ticks + 2'd1;
  end

  always @(*) begin
    if (!started) assume (rst);
    if (started) begin
      assert (mutant_column_ok == original_column_ok);
      assert (mutant_activate_ok == original_activate_ok);
      assert (mutant_precharge_ok == original_precharge_ok);
      assert (mutant_closed_ok == original_closed_ok);
      assert (mutant_refresh_ok == original_refresh_ok);
      assert (mutant_command_ok == original_command_ok);
      assert (mutant_read_ok == original_read_ok);
      assert (mutant_write_ok == original_write_ok);
      // chan_pick reads it only with queue_go, which lemma quiet holds low until then
`ifdef EVERY_CYCLE
      assert (mutant_act_ok == original_act_ok);
`else
      if (ticks == 2'd2) assert (mutant_act_ok == original_act_ok);
`endif
    end
  end

endmodule
