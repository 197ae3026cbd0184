module chan_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic [7:0]  reg_index,
  // no register is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  input  logic        stage_load,
  input  logic        core_load,

  output logic        load_done_q,
  output logic        init_rise,
  output logic        enable,
  output logic        init,
  output logic        power_down_enable,
  output logic [3:0]  batch,
  output logic [7:0]  power_down_idle,
  output logic [20:0] shift_below_q,
  output logic [21:0] shift_at_q,
  output logic [3:0]  t_rl,
  output logic [3:0]  t_wl,
  output logic [3:0]  t_rcd,
  output logic [3:0]  t_rp,
  output logic [4:0]  t_ras,
  output logic [4:0]  t_rc,
  output logic [3:0]  t_wr,
  output logic [3:0]  t_rtp,
  output logic [3:0]  t_rrd,
  output logic [3:0]  t_wtr,
  output logic [3:0]  t_rtw,
  output logic [3:0]  t_ccd,
  output logic [6:0]  t_rfc,
  output logic [11:0] t_refi,
  output logic [3:0]  t_xp,
  output logic [3:0]  t_mrd,
  output logic [15:0] t_init,
  output logic [15:0] mode,
  output logic [6:0]  recover_wait
);

  localparam int COUNT = 22;
  localparam int BITS = 129;

  localparam logic [7:0] INDEX [COUNT] = '{
    8'h00, 8'h01, 8'h02, 8'h03,
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
    8'h18, 8'h19, 8'h1a, 8'h1b, 8'h1c, 8'h1d, 8'h1e, 8'h1f,
    8'h20, 8'h21
  };

  localparam int WIDTH [COUNT] = '{
    3, 4, 8, 5,
    4, 4, 4, 4, 5, 5, 4, 4,
    4, 4, 4, 4, 7, 12, 4, 4,
    16, 16
  };

  localparam logic [15:0] RESET [COUNT] = '{
    16'd0, 16'd8, 16'd16, 16'd7,
    16'd3, 16'd1, 16'd4, 16'd4, 16'd9, 16'd13, 16'd4, 16'd2,
    16'd3, 16'd4, 16'd7, 16'd4, 16'd28, 16'd828, 16'd3, 16'd2,
    16'd42500, 16'h0032
  };

  localparam int BATCH_REGISTER = 1;

  function automatic int offset(input int position);
    int sum;
    sum = 0;
    for (int r = 0; r < position; r++) begin
      sum = sum + WIDTH[r];
    end
    return sum;
  endfunction

  logic [BITS-1:0] ring_q;
  logic [BITS-1:0] stage_q;
  logic [BITS-1:0] core_q;
  logic            stage_clk;
  logic [BITS-1:0] reset_value;
  logic            core_reg_clk;
  logic            init_before_q;
  logic [5:0]      write_wait;
  logic [4:0]      read_wait;
  logic [6:0]      longest_a;
  logic [5:0]      longest_b;

  // ring side
  for (genvar r = 0; r < COUNT; r++) begin : g_ring
    localparam int LOW = offset(r);
    logic            ring_reg_clk;
    logic [WIDTH[r]-1:0] value;
    logic [WIDTH[r]-1:0] stored_q;

    assign reset_value[LOW +: WIDTH[r]] = RESET[r][WIDTH[r]-1:0];

    if (r == BATCH_REGISTER) begin : g_batch
      // a batch of zero is kept as one
      assign value = (reg_wdata[3:0] == 4'd0) ? 4'd1 : reg_wdata[3:0];
    end else begin : g_plain
      assign value = reg_wdata[WIDTH[r]-1:0];
    end

    dmc_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (ring_rst || (reg_write && (reg_index == INDEX[r]))),
      .scan_en   (scan_en),
      .gated_clk (ring_reg_clk)
    );

    always_ff @(posedge ring_reg_clk) begin
      if (ring_rst) begin
        stored_q <= RESET[r][WIDTH[r]-1:0];
      end else begin
        stored_q <= value;
      end
    end

    assign ring_q[LOW +: WIDTH[r]] = stored_q;
  end

  // read back
  always_comb begin
    reg_rdata = '0;
    for (int r = 0; r < COUNT; r++) begin
      if (reg_index == INDEX[r]) begin
        for (int b = 0; b < 16; b++) begin
          if (b < WIDTH[r]) begin
            reg_rdata[b] = ring_q[offset(r) + b];
          end
        end
      end
    end
  end

  // core side
  dmc_clock_gate u_stage_gate (
    .clk       (core_clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_q <= ring_q;
  end

  dmc_clock_gate u_core_gate (
    .clk       (core_clk),
    .enable    (core_load || core_rst),
    .scan_en   (scan_en),
    .gated_clk (core_reg_clk)
  );

  always_ff @(posedge core_reg_clk) begin
    if (core_rst) begin
      core_q <= reset_value;
    end else begin
      core_q <= stage_q;
    end
  end

  assign enable = core_q[0];
  assign init = core_q[1];
  assign power_down_enable = core_q[2];
  assign batch = core_q[offset(1) +: 4];
  assign power_down_idle = core_q[offset(2) +: 8];
  assign t_rl = core_q[offset(4) +: 4];
  assign t_wl = core_q[offset(5) +: 4];
  assign t_rcd = core_q[offset(6) +: 4];
  assign t_rp = core_q[offset(7) +: 4];
  assign t_ras = core_q[offset(8) +: 5];
  assign t_rc = core_q[offset(9) +: 5];
  assign t_wr = core_q[offset(10) +: 4];
  assign t_rtp = core_q[offset(11) +: 4];
  assign t_rrd = core_q[offset(12) +: 4];
  assign t_wtr = core_q[offset(13) +: 4];
  assign t_rtw = core_q[offset(14) +: 4];
  assign t_ccd = core_q[offset(15) +: 4];
  assign t_rfc = core_q[offset(16) +: 7];
  assign t_refi = core_q[offset(17) +: 12];
  assign t_xp = core_q[offset(18) +: 4];
  assign t_mrd = core_q[offset(19) +: 4];
  assign t_init = core_q[offset(20) +: 16];
  assign mode = core_q[offset(21) +: 16];

  // start-up trigger
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      load_done_q <= 1'b0;
      init_before_q <= 1'b0;
    end else begin
      load_done_q <= core_load;
      if (core_load) begin
        init_before_q <= init;
      end
    end
  end

  assign init_rise = load_done_q && init && !init_before_q;

  // bank bit position
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 21; i++) begin
      shift_below_q[i] <= (5'(i) < core_q[offset(3) +: 5]);
    end
    for (int i = 0; i < 22; i++) begin
      shift_at_q[i] <= (core_q[offset(3) +: 5] == 5'(i));
    end
  end

  // recovery deselect time
  assign write_wait = 6'(t_wl) + 6'd4 + 6'(t_wr);
  assign read_wait = 5'(t_rl) + 5'd4;
  assign longest_a = (t_rfc > 7'(t_ras)) ? t_rfc : 7'(t_ras);
  assign longest_b = (write_wait > 6'(read_wait)) ? write_wait : 6'(read_wait);
  assign recover_wait = (longest_a > 7'(longest_b)) ? longest_a : 7'(longest_b);

endmodule
