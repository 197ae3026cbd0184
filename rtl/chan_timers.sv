module chan_timers (
  input  logic       clk,
  input  logic       rst,
  input  logic       tick,

  input  logic       event_act,
  input  logic       event_pre,
  input  logic       event_prea,
  input  logic       event_read,
  input  logic       event_write,
  input  logic       event_ref,
  input  logic       event_mrs,
  input  logic       event_cke_high,
  input  logic [1:0] event_bank,

  input  logic [3:0] t_wl,
  input  logic [3:0] t_rcd,
  input  logic [3:0] t_rp,
  input  logic [4:0] t_ras,
  input  logic [4:0] t_rc,
  input  logic [3:0] t_wr,
  input  logic [3:0] t_rtp,
  input  logic [3:0] t_rrd,
  input  logic [3:0] t_wtr,
  input  logic [3:0] t_rtw,
  input  logic [3:0] t_ccd,
  input  logic [6:0] t_rfc,
  input  logic [3:0] t_xp,
  input  logic [3:0] t_mrd,

  output logic [3:0] column_ok,
  output logic [3:0] activate_ok,
  output logic [3:0] precharge_ok,
  output logic [3:0] closed_ok,
  output logic       act_channel_ok,
  output logic       refresh_ok,
  output logic       command_ok,
  output logic       read_ok,
  output logic       write_ok
);

  logic [3:0] ccd;
  logic [5:0] write_to_precharge;
  logic [5:0] write_to_read;
  logic [5:0] after_write_read;
  logic [3:0] after_read_write;
  logic [5:0] precharge_value;
  logic [5:0] read_value;
  logic [3:0] write_value;
  logic [3:0] command_value;
  logic       rrd_done;
  logic       rfc_done;

  // bursts of four never overlap on the data bus, whatever tCCD holds
  assign ccd = (t_ccd < 4'd4) ? 4'd4 : t_ccd;

  // waits after the last write beat
  assign write_to_precharge = 6'(t_wl) + 6'd3 + 6'(t_wr);
  assign write_to_read = 6'(t_wl) + 6'd3 + 6'(t_wtr);
  assign after_write_read = (write_to_read > 6'(ccd)) ? write_to_read : 6'(ccd);
  assign after_read_write = (t_rtw > ccd) ? t_rtw : ccd;

  always_comb begin
    precharge_value = 6'(t_ras);
    if (event_read) begin
      precharge_value = 6'(t_rtp);
    end
    if (event_write) begin
      precharge_value = write_to_precharge;
    end
  end

  // per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic selected;
    logic rcd_done;
    logic rp_done;
    logic rc_done;
    logic pre_done;

    assign selected = (event_bank == 2'(b));

    chan_countdown #(.WIDTH(4)) u_rcd (
      .clk   (clk),
      .rst   (rst),
      .tick  (tick),
      .load  (event_act && selected),
      .value (t_rcd),
      .done  (rcd_done)
    );

    chan_countdown #(.WIDTH(4)) u_rp (
      .clk   (clk),
      .rst   (rst),
      .tick  (tick),
      .load  ((event_pre && selected) || event_prea),
      .value (t_rp),
      .done  (rp_done)
    );

    chan_countdown #(.WIDTH(5)) u_rc (
      .clk   (clk),
      .rst   (rst),
      .tick  (tick),
      .load  (event_act && selected),
      .value (t_rc),
      .done  (rc_done)
    );

    chan_countdown #(.WIDTH(6)) u_pre (
      .clk   (clk),
      .rst   (rst),
      .tick  (tick),
      .load  ((event_act || event_read || event_write) && selected),
      .value (precharge_value),
      .done  (pre_done)
    );

    assign column_ok[b] = rcd_done;
    assign activate_ok[b] = rp_done && rc_done;
    assign precharge_ok[b] = pre_done;
    assign closed_ok[b] = rp_done;
  end

  // channel
  chan_countdown #(.WIDTH(4)) u_rrd (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (event_act),
    .value (t_rrd),
    .done  (rrd_done)
  );

  chan_countdown #(.WIDTH(7)) u_rfc (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (event_ref),
    .value (t_rfc),
    .done  (rfc_done)
  );

  assign command_value = event_mrs ? t_mrd : t_xp;

  chan_countdown #(.WIDTH(4)) u_command (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (event_mrs || event_cke_high),
    .value (command_value),
    .done  (command_ok)
  );

  assign read_value = event_write ? after_write_read : 6'(ccd);

  chan_countdown #(.WIDTH(6)) u_read (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (event_read || event_write),
    .value (read_value),
    .done  (read_ok)
  );

  assign write_value = event_read ? after_read_write : ccd;

  chan_countdown #(.WIDTH(4)) u_write (
    .clk   (clk),
    .rst   (rst),
    .tick  (tick),
    .load  (event_read || event_write),
    .value (write_value),
    .done  (write_ok)
  );

  assign act_channel_ok = rrd_done && rfc_done;
  assign refresh_ok = rfc_done;

endmodule
