module fill_lemma (
  input wire        clk,
  input wire        core_rst,
  input wire [1:0]  first_phase,
  input wire        reserve,
  input wire        rddata_valid,
  input wire [3:0]  read_latency,
  input wire        rsp_credit,
  input wire [7:0]  payload_tag,
  input wire [1:0]  payload_port,
  input wire [63:0] rdata_lo,
  input wire [63:0] rdata_hi
);

  reg        core_reset = 1'b1;
  wire       output_reset = core_rst || core_reset;
  reg  [1:0] issue_delay = 2'b00;
  wire       read_issue = issue_delay[1];
  wire [4:0] lines_used;
  wire [6:0] expected;
  wire [6:0] held;
  wire [1:0] issue_q;
  wire       captured;
  wire [5:0] read_pointer;

  always @(posedge clk) core_reset <= core_rst;

  buffer u_buffer (
    .clk (clk), .rst (core_reset), .output_rst (output_reset), .scan_en (1'b0),
    .phy_rddata_valid (rddata_valid), .phy_rddata (128'd0),
    .reserve (reserve), .space (), .payload_tag (payload_tag), .payload_port (payload_port),
    .read_issue (read_issue), .beats_expected (),
    .xb_rsp_credit (rsp_credit), .xb_rsp_valid (), .xb_rsp_data (), .xb_rsp_tag (),
    .xb_rsp_beat (), .xb_rsp_port (),
    .lines_used_q (lines_used), .expected_q (expected), .held_q (held), .issue_q (issue_q),
    .capture_valid_q (captured), .read_pointer_q (read_pointer),
    .\u_rbuf_lo.clk (), .\u_rbuf_lo.wen (), .\u_rbuf_lo.waddr (), .\u_rbuf_lo.wdata (),
    .\u_rbuf_lo.ren (), .\u_rbuf_lo.raddr (), .\u_rbuf_lo.rdata (rdata_lo),
    .\u_rbuf_hi.clk (), .\u_rbuf_hi.wen (), .\u_rbuf_hi.waddr (), .\u_rbuf_hi.wdata (),
    .\u_rbuf_hi.ren (), .\u_rbuf_hi.raddr (), .\u_rbuf_hi.rdata (rdata_hi)
  );

  // DRAM clocks, reads and beats
  reg  [2:0]  edges = 3'd0;
  wire        powered_up = (edges == 3'd4);
  reg  [1:0]  phase = 2'd0;
  reg  [3:0]  since_reserve = 4'd15;
  reg  [18:0] read_history = 19'd0;
  reg         beat_given = 1'b0;
  reg  [4:0]  owed = 5'd0;
  wire [18:0] beat_window = read_history >> read_latency;
  wire        beat_due = |beat_window[3:0];

  always @(posedge clk) begin
    if (!powered_up) edges <= edges + 3'd1;
    phase <= powered_up ? phase + 2'd1 : first_phase;
    since_reserve <= reserve ? 4'd0 : (since_reserve == 4'd15) ? 4'd15 : since_reserve + 4'd1;
    issue_delay <= {issue_delay[0], reserve};
    if (phase == 2'd3) read_history <= {read_history[17:0], read_issue};
    beat_given <= (phase == 2'd3) ? 1'b0 : beat_given || rddata_valid;
    owed <= owed + (read_issue ? 5'd4 : 5'd0) - (rddata_valid ? 5'd1 : 5'd0);
  end

  // beats still owed, from the ages of the reads
  reg [4:0] owed_by_age;
  integer   age, beat;

  always @(*) begin
    owed_by_age = 5'd0;
    for (age = 0; age < 19; age = age + 1)
      for (beat = 0; beat < 4; beat = beat + 1)
        if (read_history[age] && (age < read_latency + beat || (age == read_latency + beat && !beat_given)))
          owed_by_age = owed_by_age + 5'd1;
  end

  // reads on the PHY at least four DRAM clocks apart
  reg     spaced;
  integer older, newer;

  always @(*) begin
    spaced = 1'b1;
    for (older = 1; older < 19; older = older + 1)
      for (newer = 0; newer < older; newer = newer + 1)
        if (older - newer < 4 && read_history[older] && read_history[newer]) spaced = 1'b0;
  end

  // beats not yet sent, line by line
  wire [8:0] beats_reserved = (issue_delay[0] ? 9'd4 : 9'd0) + (issue_delay[1] ? 9'd4 : 9'd0)
                              + (issue_q[0] ? 9'd4 : 9'd0) + (issue_q[1] ? 9'd4 : 9'd0)
                              + {2'd0, expected} + {2'd0, held};

  reg       latency_seen = 1'b0;
  reg [3:0] latency_last = 4'd0;

  always @(posedge clk) begin
    latency_seen <= 1'b1;
    latency_last <= read_latency;
  end

  always @(*) begin
    if (!powered_up) assume (core_rst);
    if (powered_up) assume (!core_rst);
    // RL changes only with every queue empty and every credit back
    if (latency_seen) assume (read_latency == latency_last);
    // RL is at least 1 (Interface, Timing parameters)
    assume (read_latency != 4'd0);
    // lemma issue: picks in phase 1, at least four DRAM clocks apart, RD two cycles later
    if (reserve) assume (powered_up && !core_reset && phase == 2'd1 && since_reserve == 4'd15);
    // data timing: one beat in each of DRAM clocks n + RL to n + RL + 3 after an RD at n
    if (rddata_valid) assume (beat_due && !beat_given);
    if (phase == 2'd3 && beat_due && !beat_given) assume (rddata_valid);
    // lemma held
    if (powered_up) assume (held <= 7'd1);
    // helper invariants, which make the bound inductive
    if (powered_up) begin
      assert (spaced);
      assert (owed == owed_by_age);
      assert ({2'd0, expected} + (issue_q[0] ? 9'd4 : 9'd0) + (issue_q[1] ? 9'd4 : 9'd0)
              == {4'd0, owed} + {8'd0, captured});
      assert ({2'd0, lines_used, 2'b00} == beats_reserved + {7'd0, read_pointer[1:0]});
    end
    // never 16 lines in use
    assert (lines_used < 5'd16);
  end

endmodule

module held_lemma (
  input wire        clk,
  input wire        core_rst,
  input wire [1:0]  first_phase,
  input wire        reserve,
  input wire        read_issue,
  input wire        rddata_valid,
  input wire [1:0]  beat_host,
  input wire [11:0] other_request,
  input wire [7:0]  payload_tag,
  input wire [1:0]  payload_port,
  input wire [63:0] rdata_lo,
  input wire [63:0] rdata_hi
);

  reg        core_reset = 1'b1;
  wire       output_reset = core_rst || core_reset;
  wire [6:0] held;
  wire       rsp_valid;
  wire       port_valid;
  wire       port_credit;
  wire       channel_credit;
  wire [1:0] unused_port;
  wire [1:0] unused_bits;
  wire       head_valid;
  wire [1:0] head_port;
  wire [3:0] head_take;

  always @(posedge clk) core_reset <= core_rst;

  buffer u_buffer (
    .clk (clk), .rst (core_reset), .output_rst (output_reset), .scan_en (1'b0),
    .phy_rddata_valid (rddata_valid), .phy_rddata (128'd0),
    .reserve (reserve), .space (), .payload_tag (payload_tag), .payload_port (payload_port),
    .read_issue (read_issue), .beats_expected (),
    .xb_rsp_credit (channel_credit), .xb_rsp_valid (rsp_valid), .xb_rsp_data (), .xb_rsp_tag (),
    .xb_rsp_beat (), .xb_rsp_port (),
    .lines_used_q (), .expected_q (), .held_q (held), .issue_q (), .capture_valid_q (),
    .read_pointer_q (),
    .\u_rbuf_lo.clk (), .\u_rbuf_lo.wen (), .\u_rbuf_lo.waddr (), .\u_rbuf_lo.wdata (),
    .\u_rbuf_lo.ren (), .\u_rbuf_lo.raddr (), .\u_rbuf_lo.rdata (rdata_lo),
    .\u_rbuf_hi.clk (), .\u_rbuf_hi.wen (), .\u_rbuf_hi.waddr (), .\u_rbuf_hi.wdata (),
    .\u_rbuf_hi.ren (), .\u_rbuf_hi.raddr (), .\u_rbuf_hi.rdata (rdata_hi)
  );

  // link stations
  station u_to_port (.clk (clk), .d ({rsp_valid, 2'b00}), .q ({port_valid, unused_port}));
  station u_to_channel (.clk (clk), .d ({port_credit, 2'b00}), .q ({channel_credit, unused_bits}));

  // Each beat may name any host, so the buffer's gated port register stays out of the model.
  response u_response (
    .clk (clk), .rst (core_reset), .scan_en (1'b0),
    .xb_rsp_valid (port_valid), .xb_rsp_data (128'd0), .xb_rsp_tag (8'd0), .xb_rsp_beat (2'd0),
    .xb_rsp_port (beat_host), .xb_rsp_credit (port_credit),
    .head_valid (head_valid), .head_port (head_port), .head_beat (), .head_take (|head_take)
  );

  // host response arbiters, channels 0 to 2 requesting at will
  genvar host;

  for (host = 0; host < 4; host = host + 1) begin : g_host
    wire [3:0] grant;

    arbiter u_arbiter (
      .clk (clk), .rst (core_reset),
      .request ({head_valid && (head_port == host), other_request[3*host+2:3*host]}),
      .grant (grant)
    );

    assign head_take[host] = grant[3];
  end

  reg [2:0] edges = 3'd0;
  wire      powered_up = (edges == 3'd4);
  reg [1:0] phase = 2'd0;
  reg       beat_given = 1'b0;

  always @(posedge clk) begin
    if (!powered_up) edges <= edges + 3'd1;
    phase <= powered_up ? phase + 2'd1 : first_phase;
    beat_given <= (phase == 2'd3) ? 1'b0 : beat_given || rddata_valid;
  end

  always @(*) begin
    if (!powered_up) assume (core_rst);
    if (powered_up) assume (!core_rst);
    // at most one beat in a DRAM clock
`ifdef TWO_BEATS
    if (rddata_valid) assume (powered_up);
`else
    if (rddata_valid) assume (powered_up && !beat_given);
`endif
    if (powered_up) assert (held <= 7'd1);
  end

endmodule

module issue_lemma #(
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
  reg [3:0] since_pick = 4'd15;
  reg [1:0] pick_delay = 2'b00;
  reg       read_on_phy = 1'b0;
  wire      phy_read = !phy_cs_n && phy_ras_n && !phy_cas_n && phy_we_n;

  always @(posedge clk) begin
    if (!powered_up) edges <= edges + 3'd1;
    since_pick <= pick_read ? 4'd0 : (since_pick == 4'd15) ? 4'd15 : since_pick + 4'd1;
    pick_delay <= {pick_delay[0], pick_read};
    if (tick) read_on_phy <= read_issue;
  end

  always @(*) begin
    // power-up: both resets for four edges, then none
    if (!powered_up) assume (core_rst && cold_rst);
    if (powered_up) assume (!core_rst && !cold_rst);
    if (powered_up) begin
      // a read is picked only in phase 1, and at least four DRAM clocks after the last
      if (pick_read) assert (phy_phase == 2'd1 && since_pick == 4'd15);
      // its RD is issued two cycles later, in phase 3
      assert (read_issue == pick_delay[1]);
      // and is on the PHY in the DRAM clock that follows
      assert (phy_read == read_on_phy);
    end
  end

endmodule
