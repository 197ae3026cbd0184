module miter (
  input wire        clk,
  input wire        rst,
  input wire        cold_rst,
  input wire        tick,
  input wire        load_done,
  input wire        init_rise,
  input wire        init,
  input wire        power_down_enable,
  input wire [7:0]  power_down_idle,
  input wire [15:0] t_init,
  input wire [11:0] t_refi,
  input wire [6:0]  recover_wait,
  input wire        queue_empty,
  input wire [3:0]  bank_open,
  input wire        bus_busy,
  input wire        command_this_clock,
  input wire        cke,
  input wire        command_ok,
  input wire        refresh_ok,
  input wire [3:0]  precharge_ok,
  input wire [3:0]  closed_ok
);

  wire original_take, original_prea, original_ref, original_mrs, original_cke_high, original_cke_low;
  wire original_go, original_running, original_queue_credit, original_line_credit;
  wire mutant_take, mutant_prea, mutant_ref, mutant_mrs, mutant_cke_high, mutant_cke_low;
  wire mutant_go, mutant_running, mutant_queue_credit, mutant_line_credit;

  original u_original (
    .clk (clk), .rst (rst), .cold_rst (cold_rst), .tick (tick),
    .load_done (load_done), .init_rise (init_rise), .init (init),
    .power_down_enable (power_down_enable), .power_down_idle (power_down_idle),
    .t_init (t_init), .t_refi (t_refi), .recover_wait (recover_wait),
    .queue_empty (queue_empty), .bank_open (bank_open), .bus_busy (bus_busy),
    .command_this_clock (command_this_clock), .cke (cke), .command_ok (command_ok),
    .refresh_ok (refresh_ok), .precharge_ok (precharge_ok), .closed_ok (closed_ok),
    .sequence_take_q (original_take), .sequence_prea_q (original_prea), .sequence_ref_q (original_ref),
    .sequence_mrs_q (original_mrs), .sequence_cke_high_q (original_cke_high),
    .sequence_cke_low_q (original_cke_low), .queue_go (original_go), .running (original_running),
    .queue_credit (original_queue_credit), .line_credit (original_line_credit)
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .cold_rst (cold_rst), .tick (tick),
    .load_done (load_done), .init_rise (init_rise), .init (init),
    .power_down_enable (power_down_enable), .power_down_idle (power_down_idle),
    .t_init (t_init), .t_refi (t_refi), .recover_wait (recover_wait),
    .queue_empty (queue_empty), .bank_open (bank_open), .bus_busy (bus_busy),
    .command_this_clock (command_this_clock), .cke (cke), .command_ok (command_ok),
    .refresh_ok (refresh_ok), .precharge_ok (precharge_ok), .closed_ok (closed_ok),
    .sequence_take_q (mutant_take), .sequence_prea_q (mutant_prea), .sequence_ref_q (mutant_ref),
    .sequence_mrs_q (mutant_mrs), .sequence_cke_high_q (mutant_cke_high),
    .sequence_cke_low_q (mutant_cke_low), .queue_go (mutant_go), .running (mutant_running),
    .queue_credit (mutant_queue_credit), .line_credit (mutant_line_credit)
  );

  // pick_sequence_q of chan_pick for each copy
  reg original_pick = 1'b0;
  reg mutant_pick = 1'b0;
  reg started = 1'b0;
  reg tick_last = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    tick_last <= tick;
    original_pick <= rst ? 1'b0 : original_take;
    mutant_pick <= rst ? 1'b0 : mutant_take;
  end

  always @(*) begin
    if (!started) assume (rst && cold_rst);
`ifndef ANY_TICK
    assume (!(tick && tick_last));
`endif
    if (started) begin
      assert (mutant_take == original_take);
      assert (mutant_prea == original_prea);
      assert (mutant_ref == original_ref);
      assert (mutant_mrs == original_mrs);
      assert (mutant_cke_low == original_cke_low);
      assert (mutant_go == original_go);
      assert (mutant_running == original_running);
      assert (mutant_queue_credit == original_queue_credit);
      assert (mutant_line_credit == original_line_credit);
      assert ((mutant_pick && mutant_cke_high) == (original_pick && original_cke_high));
    end
  end

endmodule
