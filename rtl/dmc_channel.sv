module dmc_channel #(
  parameter int QUEUE_DEPTH = 37
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst,
  input  logic         cold_rst,
  input  logic         ring_rst,
  input  logic         ring_hold,
  input  logic [2:0]   node_id,

  input  logic         scan_en,
  // the chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,

  input  logic         xb_req_valid,
  input  logic [33:0]  xb_req,
  input  logic         xb_wdata_valid,
  input  logic [127:0] xb_wdata,
  input  logic         xb_rsp_credit,
  output logic         xb_rsp_valid,
  output logic [127:0] xb_rsp_data,
  output logic [7:0]   xb_rsp_tag,
  output logic [1:0]   xb_rsp_beat,
  output logic [1:0]   xb_rsp_port,
  output logic         xb_req_credit,
  output logic         xb_wb_credit,
  output logic         xb_ready,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  output logic [1:0]   phy_phase,
  output logic         phy_cke,
  output logic         phy_cs_n,
  output logic         phy_ras_n,
  output logic         phy_cas_n,
  output logic         phy_we_n,
  output logic [1:0]   phy_ba,
  output logic [13:0]  phy_addr,
  output logic [127:0] phy_wrdata,
  output logic         phy_wrdata_en,
  output logic         phy_rddata_en,
  input  logic [127:0] phy_rddata,
  input  logic         phy_rddata_valid
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic        core_reset;
  logic        cold_reset;
  logic        output_reset;

  // input register of the request link
  logic        request_valid_q;
  logic [22:0] request_address_q;
  logic [7:0]  request_tag_q;
  logic        request_write_q;
  logic [1:0]  request_port_q;
  logic        request_clk;

  // configuration
  logic        reg_write;
  logic [7:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        core_load;
  logic        stage_load;
  logic        load_done;
  logic        init_rise;
  logic        enable;
  logic        init;
  logic        power_down_enable;
  logic [3:0]  batch;
  logic [7:0]  power_down_idle;
  logic [20:0] shift_below;
  logic [21:0] shift_at;
  logic [3:0]  t_rl;
  logic [3:0]  t_wl;
  logic [3:0]  t_rcd;
  logic [3:0]  t_rp;
  logic [4:0]  t_ras;
  logic [4:0]  t_rc;
  logic [3:0]  t_wr;
  logic [3:0]  t_rtp;
  logic [3:0]  t_rrd;
  logic [3:0]  t_wtr;
  logic [3:0]  t_rtw;
  logic [3:0]  t_ccd;
  logic [6:0]  t_rfc;
  logic [11:0] t_refi;
  logic [3:0]  t_xp;
  logic [3:0]  t_mrd;
  logic [15:0] t_init;
  logic [15:0] mode;
  logic [6:0]  recover_wait;

  // queue and pick
  logic [5:0]                  alloc_index;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0]            ready_read;
  logic [DEPTH-1:0]            ready_write;
  logic                        any_read;
  logic                        any_write;
  logic [DEPTH-1:0]            head;
  logic                        head_act;
  logic                        head_pre;
  logic [3:0]                  bank_open;
  logic                        queue_empty;
  logic [DEPTH-1:0]            column_grant;
  logic [DEPTH-1:0]            column_grant_q;
  logic                        pick_read;
  logic                        pick_write;
  logic                        pick_act;
  logic                        pick_pre;
  logic                        pick_sequence;
  logic [DEPTH-1:0]            select;
  logic [1:0]                  select_bank;
  logic [13:0]                 select_row;
  logic [6:0]                  select_column;
  logic [5:0]                  select_run;

  // timers
  logic       tick;
  logic       event_act;
  logic       event_pre;
  logic       event_prea;
  logic       event_read;
  logic       event_write;
  logic       event_ref;
  logic       event_mrs;
  logic       event_cke_high;
  logic [1:0] event_bank;
  logic [13:0] event_row;
  logic [5:0] event_run;
  logic [3:0] column_ok;
  logic [3:0] activate_ok;
  logic [3:0] precharge_ok;
  logic [3:0] closed_ok;
  logic       act_channel_ok;
  logic       refresh_ok;
  logic       command_ok;
  logic       read_ok;
  logic       write_ok;

  // sequence
  logic       sequence_take;
  logic       sequence_prea;
  logic       sequence_ref;
  logic       sequence_mrs;
  logic       sequence_cke_high;
  logic       sequence_cke_low;
  logic       queue_go;
  logic       running;
  logic       queue_credit;
  logic       line_credit;
  logic       command_this_clock;
  logic       cke_next;
  logic       bus_busy;
  logic       beats_expected;

  // payload and buffers
  // the payload fills 15 of the 64 bits of a row
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  payload_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         payload_read;
  logic [5:0]   payload_address;
  logic [4:0]   next_line;
  logic         line_read;
  logic [6:0]   line_read_address;
  logic [127:0] line_read_data;
  logic         line_free;
  logic [4:0]   line_free_index;
  logic         data_done;
  logic [5:0]   data_done_index;
  logic         read_space;
  logic         read_issue;

  logic         req_credit_q;
  logic         wb_credit_q;
  logic         ready_q;

  assign scan_out = 3'b000;

  // reset registers
  // The registers at the link and PHY outputs also take the reset straight from
  // the port, so they drop in the same cycle as the port partition expects.
  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
    cold_reset <= cold_rst;
  end

  assign output_reset = core_rst || core_reset;

  // request input register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= xb_req_valid;
    end
  end

  dmc_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (xb_req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address_q <= xb_req[22:0];
    request_tag_q <= xb_req[30:23];
    request_write_q <= xb_req[31];
    request_port_q <= xb_req[33:32];
  end

  // configuration ring
  dmc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_reset),
    .ring_hold      (ring_hold),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .stage_load     (stage_load),
    .core_load      (core_load)
  );

  chan_regs u_regs (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_reset),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .stage_load        (stage_load),
    .core_load         (core_load),
    .load_done_q       (load_done),
    .init_rise         (init_rise),
    .enable            (enable),
    .init              (init),
    .power_down_enable (power_down_enable),
    .batch             (batch),
    .power_down_idle   (power_down_idle),
    .shift_below_q     (shift_below),
    .shift_at_q        (shift_at),
    .t_rl              (t_rl),
    .t_wl              (t_wl),
    .t_rcd             (t_rcd),
    .t_rp              (t_rp),
    .t_ras             (t_ras),
    .t_rc              (t_rc),
    .t_wr              (t_wr),
    .t_rtp             (t_rtp),
    .t_rrd             (t_rrd),
    .t_wtr             (t_wtr),
    .t_rtw             (t_rtw),
    .t_ccd             (t_ccd),
    .t_rfc             (t_rfc),
    .t_refi            (t_refi),
    .t_xp              (t_xp),
    .t_mrd             (t_mrd),
    .t_init            (t_init),
    .mode              (mode),
    .recover_wait      (recover_wait)
  );

  // request queue
  chan_queue #(.DEPTH(DEPTH)) u_queue (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .arrive          (request_valid_q),
    .arrive_address  (request_address_q),
    .arrive_write    (request_write_q),
    .shift_below     (shift_below),
    .shift_at        (shift_at),
    .alloc_index_q   (alloc_index),
    .column_grant    (column_grant),
    .column_grant_q  (column_grant_q),
    .select          (select),
    .select_bank     (select_bank),
    .select_row      (select_row),
    .select_column   (select_column),
    .select_run      (select_run),
    .update_act      (event_act),
    .update_pre      (event_pre),
    .update_prea     (event_prea),
    .update_bank     (event_bank),
    .update_row      (event_row),
    .update_run      (event_run),
    .data_done       (data_done),
    .data_done_index (data_done_index),
    .column_ok       (column_ok),
    .activate_ok     (activate_ok),
    .precharge_ok    (precharge_ok),
    .older           (older),
    .ready_read_q    (ready_read),
    .ready_write_q   (ready_write),
    .any_read_q      (any_read),
    .any_write_q     (any_write),
    .head_q          (head),
    .head_act_q      (head_act),
    .head_pre_q      (head_pre),
    .bank_open_q     (bank_open),
    .queue_empty     (queue_empty)
  );

  // entry payload
  dmc_rf64x64 u_queue_payload (
    .clk   (core_clk),
    .wen   (request_valid_q),
    .waddr (alloc_index),
    .wdata ({49'd0, next_line, request_port_q, request_tag_q}),
    .ren   (payload_read),
    .raddr (payload_address),
    .rdata (payload_rdata)
  );

  chan_pick #(.DEPTH(DEPTH)) u_pick (
    .clk             (core_clk),
    .rst             (core_reset),
    .tick            (tick),
    .ready_read_q    (ready_read),
    .ready_write_q   (ready_write),
    .any_read_q      (any_read),
    .any_write_q     (any_write),
    .older           (older),
    .head_act_q      (head_act),
    .head_pre_q      (head_pre),
    .batch           (batch),
    .queue_go        (queue_go),
    .read_room       (read_space),
    .read_ok         (read_ok),
    .write_ok        (write_ok),
    .act_ok          (act_channel_ok),
    .sequence_take_q (sequence_take),
    .column_grant    (column_grant),
    .column_grant_q  (column_grant_q),
    .pick_read_q     (pick_read),
    .pick_write_q    (pick_write),
    .pick_act_q      (pick_act),
    .pick_pre_q      (pick_pre),
    .pick_sequence_q (pick_sequence)
  );

  chan_timers u_timers (
    .clk            (core_clk),
    .rst            (core_reset),
    .tick           (tick),
    .event_act      (event_act),
    .event_pre      (event_pre),
    .event_prea     (event_prea),
    .event_read     (event_read),
    .event_write    (event_write),
    .event_ref      (event_ref),
    .event_mrs      (event_mrs),
    .event_cke_high (event_cke_high),
    .event_bank     (event_bank),
    .t_wl           (t_wl),
    .t_rcd          (t_rcd),
    .t_rp           (t_rp),
    .t_ras          (t_ras),
    .t_rc           (t_rc),
    .t_wr           (t_wr),
    .t_rtp          (t_rtp),
    .t_rrd          (t_rrd),
    .t_wtr          (t_wtr),
    .t_rtw          (t_rtw),
    .t_ccd          (t_ccd),
    .t_rfc          (t_rfc),
    .t_xp           (t_xp),
    .t_mrd          (t_mrd),
    .column_ok      (column_ok),
    .activate_ok    (activate_ok),
    .precharge_ok   (precharge_ok),
    .closed_ok      (closed_ok),
    .act_channel_ok (act_channel_ok),
    .refresh_ok     (refresh_ok),
    .command_ok     (command_ok),
    .read_ok        (read_ok),
    .write_ok       (write_ok)
  );

  chan_sequencer #(.DEPTH(DEPTH)) u_sequencer (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .cold_rst            (cold_reset),
    .tick                (tick),
    .load_done           (load_done),
    .init_rise           (init_rise),
    .init                (init),
    .power_down_enable   (power_down_enable),
    .power_down_idle     (power_down_idle),
    .t_init              (t_init),
    .t_refi              (t_refi),
    .recover_wait        (recover_wait),
    .queue_empty         (queue_empty),
    .bank_open           (bank_open),
    .bus_busy            (bus_busy || beats_expected),
    .command_this_clock  (command_this_clock),
    .cke                 (cke_next),
    .command_ok          (command_ok),
    .refresh_ok          (refresh_ok),
    .precharge_ok        (precharge_ok),
    .closed_ok           (closed_ok),
    .sequence_take_q     (sequence_take),
    .sequence_prea_q     (sequence_prea),
    .sequence_ref_q      (sequence_ref),
    .sequence_mrs_q      (sequence_mrs),
    .sequence_cke_high_q (sequence_cke_high),
    .sequence_cke_low_q  (sequence_cke_low),
    .queue_go            (queue_go),
    .running             (running),
    .queue_credit        (queue_credit),
    .line_credit         (line_credit)
  );

  chan_command #(.DEPTH(DEPTH)) u_command (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .output_rst          (output_reset),
    .cold_rst            (cold_reset),
    .scan_en             (scan_en),
    .tick                (tick),
    .column_grant_q      (column_grant_q),
    .head_q              (head),
    .pick_read_q         (pick_read),
    .pick_write_q        (pick_write),
    .pick_act_q          (pick_act),
    .pick_pre_q          (pick_pre),
    .pick_sequence_q     (pick_sequence),
    .sequence_prea_q     (sequence_prea),
    .sequence_ref_q      (sequence_ref),
    .sequence_mrs_q      (sequence_mrs),
    .sequence_cke_high_q (sequence_cke_high),
    .sequence_cke_low_q  (sequence_cke_low),
    .select              (select),
    .select_bank         (select_bank),
    .select_row          (select_row),
    .select_column       (select_column),
    .select_run          (select_run),
    .payload_read        (payload_read),
    .payload_address     (payload_address),
    .payload_line        (payload_rdata[14:10]),
    .event_act           (event_act),
    .event_pre           (event_pre),
    .event_prea          (event_prea),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_ref           (event_ref),
    .event_mrs           (event_mrs),
    .event_cke_high      (event_cke_high),
    .event_bank          (event_bank),
    .event_row           (event_row),
    .event_run           (event_run),
    .command_this_clock  (command_this_clock),
    .t_rl                (t_rl),
    .t_wl                (t_wl),
    .mode                (mode),
    .line_read           (line_read),
    .line_read_address   (line_read_address),
    .line_read_data      (line_read_data),
    .line_free           (line_free),
    .line_free_index     (line_free_index),
    .read_issue          (read_issue),
    .cke_next_q          (cke_next),
    .bus_busy            (bus_busy),
    .phy_phase           (phy_phase),
    .phy_cke             (phy_cke),
    .phy_cs_n            (phy_cs_n),
    .phy_ras_n           (phy_ras_n),
    .phy_cas_n           (phy_cas_n),
    .phy_we_n            (phy_we_n),
    .phy_ba              (phy_ba),
    .phy_addr            (phy_addr),
    .phy_wrdata          (phy_wrdata),
    .phy_wrdata_en       (phy_wrdata_en),
    .phy_rddata_en       (phy_rddata_en)
  );

  chan_write_buffer u_write_buffer (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .xb_wdata_valid    (xb_wdata_valid),
    .xb_wdata          (xb_wdata),
    .alloc             (request_valid_q && request_write_q),
    .alloc_entry       (alloc_index),
    .next_line_q       (next_line),
    .line_read         (line_read),
    .line_read_address (line_read_address),
    .line_read_data    (line_read_data),
    .line_free         (line_free),
    .line_free_index   (line_free_index),
    .data_done         (data_done),
    .data_done_index   (data_done_index)
  );

  chan_read_buffer u_read_buffer (
    .clk              (core_clk),
    .rst              (core_reset),
    .output_rst       (output_reset),
    .scan_en          (scan_en),
    .phy_rddata_valid (phy_rddata_valid),
    .phy_rddata       (phy_rddata),
    .reserve          (pick_read),
    .space            (read_space),
    .payload_tag      (payload_rdata[7:0]),
    .payload_port     (payload_rdata[9:8]),
    .read_issue       (read_issue),
    .beats_expected   (beats_expected),
    .xb_rsp_credit    (xb_rsp_credit),
    .xb_rsp_valid     (xb_rsp_valid),
    .xb_rsp_data      (xb_rsp_data),
    .xb_rsp_tag       (xb_rsp_tag),
    .xb_rsp_beat      (xb_rsp_beat),
    .xb_rsp_port      (xb_rsp_port)
  );

  // credits and ready
  always_ff @(posedge core_clk) begin
    if (output_reset) begin
      req_credit_q <= 1'b0;
      wb_credit_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      req_credit_q <= queue_credit || pick_read || pick_write;
      wb_credit_q <= line_credit || line_free;
      ready_q <= running && enable;
    end
  end

  assign xb_req_credit = req_credit_q;
  assign xb_wb_credit = wb_credit_q;
  assign xb_ready = ready_q;

endmodule
