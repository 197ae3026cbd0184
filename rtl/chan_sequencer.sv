module chan_sequencer #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cold_rst,
  input  logic        tick,

  input  logic        load_done,
  input  logic        init_rise,
  input  logic        init,
  input  logic        power_down_enable,
  input  logic [7:0]  power_down_idle,
  input  logic [15:0] t_init,
  input  logic [11:0] t_refi,
  input  logic [6:0]  recover_wait,

  input  logic        queue_empty,
  input  logic [3:0]  bank_open,
  input  logic        bus_busy,
  input  logic        command_this_clock,
  input  logic        cke,
  input  logic        command_ok,
  input  logic        refresh_ok,
  input  logic [3:0]  precharge_ok,
  input  logic [3:0]  closed_ok,

  output logic        sequence_take_q,
  output logic        sequence_prea_q,
  output logic        sequence_ref_q,
  output logic        sequence_mrs_q,
  output logic        sequence_cke_high_q,
  output logic        sequence_cke_low_q,
  output logic        queue_go,
  output logic        running,
  output logic        queue_credit,
  output logic        line_credit
);

  typedef enum logic [3:0] {
    RELOAD,
    UNINITIALIZED,
    INIT_LOW,
    INIT_WAIT,
    RECOVER,
    CKE_UP,
    PRECHARGE,
    REFRESH,
    MODE_SET,
    FINISH,
    CREDIT,
    RUN
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        recovery_q;
  logic [15:0] wait_q;
  logic [3:0]  refresh_left_q;
  logic        credits_given_q;
  logic [5:0]  queue_credits_q;
  logic [5:0]  line_credits_q;
  logic [3:0]  owed_q;
  logic [11:0] interval_q;
  logic [7:0]  idle_q;

  logic        forced;
  logic        forced_q;
  logic        initialized_q;
  logic        start_up;
  logic        refresh_due;
  logic        idle_now;
  logic        all_precharge_ok;
  logic        all_closed_ok;
  logic        want_prea;
  logic        want_ref;
  logic        want_mrs;
  logic        want_cke_high;
  logic        want_cke_low;
  logic        take_next;
  logic        taken;

  assign all_precharge_ok = &precharge_ok;
  assign all_closed_ok = &closed_ok;
  assign taken = sequence_take_q;

  // refresh bookkeeping
  // Once eight are owed, refreshes go on until four remain owed, so one
  // precharge serves four of them and the stall stays near four tRFC.
  assign forced = owed_q[3] || forced_q;
  assign refresh_due = (owed_q != 4'd0) && (queue_empty || forced);
  assign idle_now = queue_empty && !(|bank_open) && (owed_q == 4'd0) && !bus_busy && refresh_ok && cke
                    && !command_this_clock;

  // requested commands
  always_comb begin
    want_prea = 1'b0;
    want_ref = 1'b0;
    want_mrs = 1'b0;
    want_cke_high = 1'b0;
    want_cke_low = 1'b0;
    case (state_q)
      INIT_LOW: begin
        want_cke_low = 1'b1;
      end
      CKE_UP: begin
        want_cke_high = 1'b1;
      end
      PRECHARGE: begin
        want_prea = command_ok && all_precharge_ok;
      end
      REFRESH: begin
        want_ref = command_ok && refresh_ok && all_closed_ok;
      end
      MODE_SET: begin
        want_mrs = command_ok && refresh_ok;
      end
      RUN: begin
        if (!cke) begin
          want_cke_high = !queue_empty || (owed_q != 4'd0);
        end else if (refresh_due) begin
          if (|bank_open) begin
            want_prea = command_ok && all_precharge_ok;
          end else begin
            want_ref = command_ok && refresh_ok && all_closed_ok;
          end
        end else begin
          want_cke_low = power_down_enable && idle_now && (idle_q >= power_down_idle);
        end
      end
      default: begin
      end
    endcase
  end

  assign take_next = tick && (want_prea || want_ref || want_mrs || want_cke_high || want_cke_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_take_q <= 1'b0;
      sequence_prea_q <= 1'b0;
      sequence_ref_q <= 1'b0;
      sequence_mrs_q <= 1'b0;
      sequence_cke_high_q <= 1'b0;
      sequence_cke_low_q <= 1'b0;
    end else begin
      sequence_take_q <= take_next;
      if (take_next) begin
        sequence_prea_q <= want_prea;
        sequence_ref_q <= want_ref;
        sequence_mrs_q <= want_mrs;
        sequence_cke_high_q <= want_cke_high;
        sequence_cke_low_q <= want_cke_low;
      end
    end
  end

  // queue commands
  assign queue_go = (state_q == RUN) && cke && command_ok && !forced && !take_next;
  assign running = (state_q == RUN);

  // sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      RELOAD: begin
        if (load_done) begin
          state_next = init ? RECOVER : UNINITIALIZED;
        end
      end
      INIT_LOW: begin
        if (taken) begin
          state_next = INIT_WAIT;
        end
      end
      INIT_WAIT: begin
        if (tick && (wait_q == 16'd0)) begin
          state_next = CKE_UP;
        end
      end
      RECOVER: begin
        if (tick && (wait_q == 16'd0)) begin
          state_next = CKE_UP;
        end
      end
      CKE_UP: begin
        if (taken) begin
          state_next = PRECHARGE;
        end
      end
      PRECHARGE: begin
        if (taken) begin
          state_next = REFRESH;
        end
      end
      REFRESH: begin
        if (taken && (refresh_left_q == 4'd1)) begin
          state_next = recovery_q ? FINISH : MODE_SET;
        end
      end
      MODE_SET: begin
        if (taken) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (tick && command_ok && refresh_ok) begin
          state_next = credits_given_q ? RUN : CREDIT;
        end
      end
      CREDIT: begin
        if ((queue_credits_q == 6'd0) && (line_credits_q == 6'd0)) begin
          state_next = RUN;
        end
      end
      default: begin
      end
    endcase
    if (start_up) begin
      state_next = INIT_LOW;
    end else if (init_rise && (state_q == UNINITIALIZED)) begin
      state_next = RECOVER;
    end
  end

  // start-up guard
  // Start-up runs only while the DRAM has not finished one since the last cold
  // reset, so a later rise of init, such as after a ring reset and its rewrite,
  // leaves an initialized DRAM alone. After a core reset that reloads init low,
  // the rise runs the recovery instead, because the DRAM kept its contents.
  assign start_up = init_rise && (state_q != RELOAD) && !initialized_q;

  always_ff @(posedge clk) begin
    if (cold_rst) begin
      initialized_q <= 1'b0;
    end else if (start_up) begin
      initialized_q <= 1'b0;
    end else if ((state_q == FINISH) && !recovery_q && (state_next != FINISH)) begin
      initialized_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RELOAD;
      recovery_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (((state_q == RELOAD) && load_done) || (state_next == RECOVER)) begin
        recovery_q <= 1'b1;
      end else if (state_next == INIT_LOW) begin
        recovery_q <= 1'b0;
      end
    end
  end

  // wait counter
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_q <= '0;
    end else if (((state_q == RELOAD) && load_done) || ((state_q == UNINITIALIZED) && (state_next == RECOVER))) begin
      wait_q <= 16'(recover_wait);
    end else if ((state_q == INIT_LOW) && taken) begin
      wait_q <= t_init;
    end else if (tick && (wait_q != 16'd0)) begin
      wait_q <= wait_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_left_q <= '0;
    end else if ((state_q == PRECHARGE) && taken) begin
      refresh_left_q <= recovery_q ? 4'd8 : 4'd2;
    end else if ((state_q == REFRESH) && taken) begin
      refresh_left_q <= refresh_left_q - 4'd1;
    end
  end

  // Credits go back once after each core reset, so a second start-up returns none.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_given_q <= 1'b0;
      queue_credits_q <= '0;
      line_credits_q <= '0;
    end else if ((state_q == FINISH) && (state_next == CREDIT)) begin
      credits_given_q <= 1'b1;
      queue_credits_q <= 6'(DEPTH);
      line_credits_q <= 6'd32;
    end else begin
      if (queue_credits_q != 6'd0) begin
        queue_credits_q <= queue_credits_q - 6'd1;
      end
      if (line_credits_q != 6'd0) begin
        line_credits_q <= line_credits_q - 6'd1;
      end
    end
  end

  assign queue_credit = (queue_credits_q != 6'd0);
  assign line_credit = (line_credits_q != 6'd0);

  // refresh interval and owed count
  always_ff @(posedge clk) begin
    if (rst || (state_q != RUN)) begin
      forced_q <= 1'b0;
    end else if (owed_q[3]) begin
      forced_q <= 1'b1;
    end else if (owed_q <= 4'd4) begin
      forced_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state_q != RUN)) begin
      owed_q <= '0;
      interval_q <= t_refi - 12'd1;
    end else begin
      if (tick) begin
        if (interval_q == 12'd0) begin
          interval_q <= t_refi - 12'd1;
        end else begin
          interval_q <= interval_q - 12'd1;
        end
      end
      if (tick && (interval_q == 12'd0) && (owed_q != 4'hf)) begin
        owed_q <= owed_q + 4'd1;
      end else if (taken && sequence_ref_q) begin
        owed_q <= owed_q - 4'd1;
      end
    end
  end

  // idle count
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= '0;
    end else if (tick) begin
      if (!idle_now || (state_q != RUN)) begin
        idle_q <= '0;
      end else if (idle_q != 8'hff) begin
        idle_q <= idle_q + 8'd1;
      end
    end
  end

endmodule
