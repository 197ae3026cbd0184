module dmc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_hold,
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        stage_load,
  output logic        core_load
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [2:0] NODE_ALL = 3'd7;

  // settle time after a core reset, see the reload below
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;
  // ring-side reset after ring_hold, see ring_landing below
  localparam logic [5:0] LANDING_CYCLES = 6'd63;

  logic [1:0]  operation;
  logic [2:0]  target;
  logic        addressed;
  logic        do_write;
  logic        do_read;
  logic        do_commit;
  logic [47:0] next_data;
  logic        ring_live;
  logic        commit_toggle;
  logic        ring_tick;
  logic [2:0]  ring_state_sync;
  logic        live_sync;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        toggle_change;
  logic        tick_sync;
  logic        tick_seen;
  logic        stage_current;
  logic        commit_wait;
  logic [5:0]  landing_count;
  logic [4:0]  settle_count;
  logic        reload_pending;
  logic        load_request;
  logic        ring_landing;
  logic        ring_busy;

  // word decode
  assign operation = ring_in_data[44:43];
  assign target = ring_in_data[42:40];
  assign addressed = (target == node_id) || (target == NODE_ALL);
  assign do_write = ring_in_valid && (operation == OP_WRITE) && addressed;
  assign do_read = ring_in_valid && (operation == OP_READ) && addressed;
  assign do_commit = ring_in_valid && (operation == OP_COMMIT);

  assign reg_write = do_write;
  assign reg_index = ring_in_data[39:32];
  assign reg_wdata = ring_in_data[31:0];

  always_comb begin
    next_data = ring_in_data;
    if (do_read) begin
      next_data[31:0] = reg_rdata;
    end
    if (do_write || do_read || do_commit) begin
      next_data[45] = 1'b1;
    end
  end

  // ring stage
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

  // commit toggle
  // The toggle is cleared one cycle after ring_live falls and moves on a
  // commit only while ring_live is set, so the core side sees ring_live low
  // around every change that a ring reset makes and never takes it for a commit.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_live <= 1'b0;
    end else begin
      ring_live <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst && !ring_live) begin
      commit_toggle <= 1'b0;
    end else if (do_commit && ring_live && !ring_rst) begin
      commit_toggle <= !commit_toggle;
    end
  end

  // ring edge marker
  // The ring-side registers change only at a ring edge, and the marker moves
  // at every ring edge outside a ring reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_tick <= 1'b0;
    end else begin
      ring_tick <= !ring_tick;
    end
  end

  // crossing into core_clk
  dmc_sync #(.WIDTH(3)) u_sync (
    .clk (core_clk),
    .d   ({ring_live, commit_toggle, ring_tick}),
    .q   (ring_state_sync)
  );

  assign live_sync = ring_state_sync[2];
  assign toggle_sync = ring_state_sync[1];
  assign tick_sync = ring_state_sync[0];
  assign toggle_change = toggle_sync != toggle_seen;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
    tick_seen <= tick_sync;
  end

  // core-side stage of the ring-side registers
  // The stage samples the ring side three core edges after the marker's move
  // is seen, at least two core periods after the ring edge and five before the
  // next at the slowest core_clk of 1.176 ns, so it always holds values that
  // the ring side kept stable. Every copy, for a commit or a reload, is taken
  // from the stage.
  always_ff @(posedge core_clk) begin
    stage_load <= tick_sync != tick_seen;
  end

  // ring reset under way at this node
  // ring_hold reaches the core side two core_clk edges after ring_rst_n falls,
  // but the ring-side registers are reset only at the fourth ring_clk edge (the
  // fifth in a channel), later than ring_hold falls after a short pulse.
  // ring_landing covers that gap: it lasts LANDING_CYCLES after ring_hold, or
  // until the synchronized ring_live shows the ring side in reset, and
  // ring_busy then lasts until ring_live is back. The count covers the fifth
  // ring edge at the fastest core_clk, and ends by itself after a pulse that
  // only the core side's synchronizer saw.
  always_ff @(posedge core_clk) begin
    if (ring_hold) begin
      landing_count <= LANDING_CYCLES;
    end else if (!live_sync) begin
      landing_count <= '0;
    end else if (landing_count != '0) begin
      landing_count <= landing_count - 6'd1;
    end
  end

  assign ring_landing = landing_count != '0;
  assign ring_busy = ring_hold || ring_landing || !live_sync;

  // the stage has been loaded since the last ring reset
  always_ff @(posedge core_clk) begin
    if (ring_busy) begin
      stage_current <= 1'b0;
    end else if (stage_load) begin
      stage_current <= 1'b1;
    end
  end

  // reload after core reset
  // A ring reset that starts with the core reset can reach this node up to
  // about one ring_clk cycle after the core reset ends. The reload therefore
  // waits SETTLE_CYCLES core cycles, so it copies settled ring-side values,
  // and commits are not looked at until then.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // Nothing is copied while a ring reset is under way. The reload after a
  // core reset waits until the ring side has left its reset and the stage has
  // sampled it, and then copies the ring side's reset values; a commit seen in
  // that time is dropped, and the host repeats it. A ring reset that reaches
  // this node before its first copy after a core reset therefore leaves the
  // core side at its reset values, whatever the pulse's width; one that comes
  // after it leaves the copied values.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reload_pending <= 1'b1;
    end else if (core_load) begin
      reload_pending <= 1'b0;
    end
  end

  // a commit is copied from the first stage sampled after its toggle is seen
  always_ff @(posedge core_clk) begin
    if (core_rst || ring_busy || (settle_count != 5'd0)) begin
      commit_wait <= 1'b0;
    end else if (toggle_change) begin
      commit_wait <= !stage_load;
    end else if (stage_load) begin
      commit_wait <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_request <= 1'b0;
    end else if (settle_count != 5'd0) begin
      load_request <= (settle_count == 5'd1) && !ring_busy && stage_current;
    end else begin
      load_request <= !ring_busy && stage_load && ((reload_pending && !core_load) || toggle_change || commit_wait);
    end
  end

  // hold during a ring reset
  // A commit word can pass this node just before the node's ring reset, and
  // its copy would then land after the ring-side registers were reset. The
  // copy is gated by ring_hold without a register, so no copy happens later
  // than two core_clk periods after ring_rst_n falls. The ring-side registers
  // are reset at the fourth ring_clk edge after the fall at the earliest (the
  // fifth in a channel), which leaves 10 ns (20 ns) at the 10 ns shift period.
  // A commit caught by the hold is lost.
  assign core_load = load_request && !ring_hold;

endmodule
