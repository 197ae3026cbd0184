module chan_command #(
  parameter int DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             output_rst,
  input  logic             cold_rst,
  input  logic             scan_en,
  output logic             tick,

  input  logic [DEPTH-1:0] column_grant_q,
  input  logic [DEPTH-1:0] head_q,
  input  logic             pick_read_q,
  input  logic             pick_write_q,
  input  logic             pick_act_q,
  input  logic             pick_pre_q,
  input  logic             pick_sequence_q,
  input  logic             sequence_prea_q,
  input  logic             sequence_ref_q,
  input  logic             sequence_mrs_q,
  input  logic             sequence_cke_high_q,
  input  logic             sequence_cke_low_q,

  output logic [DEPTH-1:0] select,
  input  logic [1:0]       select_bank,
  input  logic [13:0]      select_row,
  input  logic [6:0]       select_column,
  input  logic [5:0]       select_run,

  output logic             payload_read,
  output logic [5:0]       payload_address,
  input  logic [4:0]       payload_line,

  output logic             event_act,
  output logic             event_pre,
  output logic             event_prea,
  output logic             event_read,
  output logic             event_write,
  output logic             event_ref,
  output logic             event_mrs,
  output logic             event_cke_high,
  output logic [1:0]       event_bank,
  output logic [13:0]      event_row,
  output logic [5:0]       event_run,
  output logic             command_this_clock,

  input  logic [3:0]       t_rl,
  input  logic [3:0]       t_wl,
  input  logic [15:0]      mode,

  output logic             line_read,
  output logic [6:0]       line_read_address,
  input  logic [127:0]     line_read_data,
  output logic             line_free,
  output logic [4:0]       line_free_index,
  output logic             read_issue,
  output logic             cke_next_q,
  output logic             bus_busy,

  output logic [1:0]       phy_phase,
  output logic             phy_cke,
  output logic             phy_cs_n,
  output logic             phy_ras_n,
  output logic             phy_cas_n,
  output logic             phy_we_n,
  output logic [1:0]       phy_ba,
  output logic [13:0]      phy_addr,
  output logic [127:0]     phy_wrdata,
  output logic             phy_wrdata_en,
  output logic             phy_rddata_en
);

  logic [1:0]   phase_q;
  logic         pick_any;
  logic         command_clk;
  logic         valid_q;
  logic         read_q;
  logic         write_q;
  logic         act_q;
  logic         pre_q;
  logic         prea_q;
  logic         ref_q;
  logic         mrs_q;
  logic         cke_high_q;
  logic [1:0]   bank_q;
  logic [13:0]  row_q;
  logic [6:0]   column_q;
  logic [5:0]   run_q;
  logic         event_phase;

  logic         history_clk;
  logic [15:1]  history_read_q;
  logic [15:1]  history_write_q;
  logic [15:1][4:0] history_line_q;
  logic [15:0]  all_read;
  logic [15:0]  all_write;
  logic [15:0][4:0] all_line;
  logic         read_tap;
  logic         write_tap;
  logic [4:0]   write_tap_line;
  logic         burst_start;
  logic         burst_more;
  logic [1:0]   burst_left_q;
  logic [4:0]   burst_line_q;
  logic [4:0]   beat_line;
  logic [1:0]   beat;
  logic         beat_out_q;
  logic [1:0]   read_left_q;
  logic         wrdata_clk;

  logic         cke_q;
  logic         cs_n_q;
  logic         ras_n_q;
  logic         cas_n_q;
  logic         we_n_q;
  logic [1:0]   ba_q;
  logic [13:0]  addr_q;
  logic         wrdata_en_q;
  logic         rddata_en_q;
  logic [127:0] wrdata_q;

  // DRAM clock phase
  always_ff @(posedge clk) begin
    if (cold_rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign tick = (phase_q == 2'd3);
  assign event_phase = (phase_q == 2'd2);

  // picked entry and payload read
  assign select = column_grant_q | (head_q & {DEPTH{pick_act_q || pick_pre_q}});
  assign payload_read = pick_read_q || pick_write_q;

  always_comb begin
    payload_address = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (column_grant_q[k]) begin
        payload_address = payload_address | 6'(k);
      end
    end
  end

  // command of this DRAM clock
  assign pick_any = pick_read_q || pick_write_q || pick_act_q || pick_pre_q || pick_sequence_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      act_q <= 1'b0;
      pre_q <= 1'b0;
      prea_q <= 1'b0;
      ref_q <= 1'b0;
      mrs_q <= 1'b0;
      cke_high_q <= 1'b0;
    end else if (pick_any) begin
      valid_q <= 1'b1;
      read_q <= pick_read_q;
      write_q <= pick_write_q;
      act_q <= pick_act_q;
      pre_q <= pick_pre_q;
      prea_q <= pick_sequence_q && sequence_prea_q;
      ref_q <= pick_sequence_q && sequence_ref_q;
      mrs_q <= pick_sequence_q && sequence_mrs_q;
      cke_high_q <= pick_sequence_q && sequence_cke_high_q;
    end else if (tick) begin
      valid_q <= 1'b0;
    end
  end

  dmc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (pick_any),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bank_q <= select_bank;
    row_q <= select_row;
    column_q <= select_column;
    run_q <= select_run;
  end

  assign command_this_clock = valid_q;

  // updates after phase 2
  assign event_act = valid_q && act_q && event_phase;
  assign event_pre = valid_q && pre_q && event_phase;
  assign event_prea = valid_q && prea_q && event_phase;
  assign event_read = valid_q && read_q && event_phase;
  assign event_write = valid_q && write_q && event_phase;
  assign event_ref = valid_q && ref_q && event_phase;
  assign event_mrs = valid_q && mrs_q && event_phase;
  assign event_cke_high = valid_q && cke_high_q && event_phase;
  assign event_bank = bank_q;
  assign event_row = row_q;
  assign event_run = run_q;

  // next clock enable
  always_ff @(posedge clk) begin
    if (cold_rst) begin
      cke_next_q <= 1'b0;
    end else if (output_rst) begin
      cke_next_q <= cke_q;
    end else if (pick_sequence_q && sequence_cke_high_q) begin
      cke_next_q <= 1'b1;
    end else if (pick_sequence_q && sequence_cke_low_q) begin
      cke_next_q <= 1'b0;
    end
  end

  // recent column commands
  // Entry 0 is the command of the current DRAM clock, so a latency of zero
  // needs no register.
  dmc_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (tick || rst),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  assign all_read = {history_read_q, valid_q && read_q};
  assign all_write = {history_write_q, valid_q && write_q};
  assign all_line = {history_line_q, payload_line};

  always_ff @(posedge history_clk) begin
    if (rst) begin
      history_read_q <= '0;
      history_write_q <= '0;
    end else begin
      history_read_q <= all_read[14:0];
      history_write_q <= all_write[14:0];
    end
    history_line_q <= all_line[14:0];
  end

  assign read_tap = all_read[t_rl];
  assign write_tap = all_write[t_wl];
  assign write_tap_line = all_line[t_wl];

  // write beats
  // The buffer is read at the edge after phase 2, one cycle ahead of the DRAM
  // clock that carries the beat.
  assign burst_start = event_phase && write_tap;
  assign burst_more = event_phase && (burst_left_q != 2'd0);
  assign beat_line = burst_start ? write_tap_line : burst_line_q;
  assign beat = burst_start ? 2'd0 : (2'd0 - burst_left_q);
  assign line_read = burst_start || burst_more;
  assign line_read_address = {beat_line, beat};
  assign line_free = line_read && (beat == 2'd3);
  assign line_free_index = beat_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_left_q <= '0;
      beat_out_q <= 1'b0;
    end else begin
      if (burst_start) begin
        burst_left_q <= 2'd3;
      end else if (burst_more) begin
        burst_left_q <= burst_left_q - 2'd1;
      end
      if (event_phase) begin
        beat_out_q <= line_read;
      end else if (tick) begin
        beat_out_q <= 1'b0;
      end
    end
    if (burst_start) begin
      burst_line_q <= write_tap_line;
    end
  end

  // read enable
  always_ff @(posedge clk) begin
    if (rst) begin
      read_left_q <= '0;
    end else if (tick) begin
      if (read_tap) begin
        read_left_q <= 2'd3;
      end else if (read_left_q != 2'd0) begin
        read_left_q <= read_left_q - 2'd1;
      end
    end
  end

  assign read_issue = tick && valid_q && read_q && !output_rst;

  assign bus_busy = (|all_read) || (|all_write) || (burst_left_q != 2'd0) || beat_out_q || (read_left_q != 2'd0)
                    || wrdata_en_q || rddata_en_q;

  // PHY output registers
  always_ff @(posedge clk) begin
    if (cold_rst) begin
      cke_q <= 1'b0;
      cs_n_q <= 1'b1;
      ras_n_q <= 1'b1;
      cas_n_q <= 1'b1;
      we_n_q <= 1'b1;
      ba_q <= '0;
      addr_q <= '0;
      wrdata_en_q <= 1'b0;
      rddata_en_q <= 1'b0;
    end else if (tick) begin
      if (!output_rst) begin
        cke_q <= cke_next_q;
      end
      cs_n_q <= 1'b1;
      ras_n_q <= 1'b1;
      cas_n_q <= 1'b1;
      we_n_q <= 1'b1;
      ba_q <= '0;
      addr_q <= '0;
      wrdata_en_q <= 1'b0;
      rddata_en_q <= 1'b0;
      if (!output_rst) begin
        wrdata_en_q <= beat_out_q;
        rddata_en_q <= read_tap || (read_left_q != 2'd0);
        if (valid_q && (read_q || write_q)) begin
          cs_n_q <= 1'b0;
          cas_n_q <= 1'b0;
          we_n_q <= read_q;
          ba_q <= bank_q;
          addr_q <= {5'd0, column_q, 2'b00};
        end
        if (valid_q && (act_q || pre_q || prea_q)) begin
          cs_n_q <= 1'b0;
          ras_n_q <= 1'b0;
          we_n_q <= act_q;
          ba_q <= bank_q;
          addr_q <= act_q ? row_q : {3'd0, prea_q, 10'd0};
        end
        if (valid_q && (ref_q || mrs_q)) begin
          cs_n_q <= 1'b0;
          ras_n_q <= 1'b0;
          cas_n_q <= 1'b0;
          we_n_q <= ref_q;
          ba_q <= mrs_q ? mode[15:14] : 2'd0;
          addr_q <= mrs_q ? mode[13:0] : 14'd0;
        end
      end
    end
  end

  dmc_clock_gate u_wrdata_gate (
    .clk       (clk),
    .enable    (tick && beat_out_q),
    .scan_en   (scan_en),
    .gated_clk (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    wrdata_q <= line_read_data;
  end

  // Shifting must never reach the DRAM, so scan_en holds cs_n high and cke low.
  assign phy_phase = phase_q;
  assign phy_cke = cke_q && !scan_en;
  assign phy_cs_n = cs_n_q || scan_en;
  assign phy_ras_n = ras_n_q;
  assign phy_cas_n = cas_n_q;
  assign phy_we_n = we_n_q;
  assign phy_ba = ba_q;
  assign phy_addr = addr_q;
  assign phy_wrdata = wrdata_q;
  assign phy_wrdata_en = wrdata_en_q;
  assign phy_rddata_en = rddata_en_q;

endmodule
