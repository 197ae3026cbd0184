module chan_queue #(
  parameter int DEPTH = 48
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        arrive,
  input  logic [22:0]                 arrive_address,
  input  logic                        arrive_write,
  input  logic [20:0]                 shift_below,
  input  logic [21:0]                 shift_at,
  output logic [5:0]                  alloc_index_q,

  input  logic [DEPTH-1:0]            column_grant,
  input  logic [DEPTH-1:0]            column_grant_q,
  input  logic [DEPTH-1:0]            select,
  output logic [1:0]                  select_bank,
  output logic [13:0]                 select_row,
  output logic [6:0]                  select_column,
  output logic [5:0]                  select_run,

  input  logic                        update_act,
  input  logic                        update_pre,
  input  logic                        update_prea,
  input  logic [1:0]                  update_bank,
  input  logic [13:0]                 update_row,
  input  logic [5:0]                  update_run,

  input  logic                        data_done,
  input  logic [5:0]                  data_done_index,

  input  logic [3:0]                  column_ok,
  input  logic [3:0]                  activate_ok,
  input  logic [3:0]                  precharge_ok,

  output logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0]            ready_read_q,
  output logic [DEPTH-1:0]            ready_write_q,
  output logic                        any_read_q,
  output logic                        any_write_q,
  output logic [DEPTH-1:0]            head_q,
  output logic                        head_act_q,
  output logic                        head_pre_q,
  output logic [3:0]                  bank_open_q,
  output logic                        queue_empty
);

  logic [DEPTH-1:0]        valid_q;
  logic [DEPTH-1:0]        write_q;
  logic [DEPTH-1:0][1:0]   bank_q;
  logic [DEPTH-1:0][13:0]  row_q;
  logic [DEPTH-1:0][6:0]   column_q;
  logic [DEPTH-1:0][5:0]   run_q;
  logic [DEPTH-1:0]        opened_q;
  logic [DEPTH-1:0]        data_q;
  logic [DEPTH-1:0]        wait_q;
  logic [DEPTH-1:0]        tail_q;
  logic [DEPTH-1:0]        linked_q;
  logic [DEPTH-1:0][5:0]   follower_q;
  logic [DEPTH-1:0]        alloc_q;
  logic [3:0][13:0]        open_row_q;
  logic [3:0][13:0]        tail_row_q;
  logic [3:0][5:0]         run_count_q;

  logic [1:0]              new_bank;
  logic [20:0]             new_rest;
  logic [13:0]             new_row;
  logic [6:0]              new_column;
  logic [5:0]              new_run;
  logic [3:0]              bank_same_run;
  logic [3:0][5:0]         bank_run;
  logic [3:0]              bank_hit;
  logic [3:0]              bank_ready;
  logic                    hit;
  logic                    wait_new;
  logic                    ready_new;
  logic [DEPTH-1:0]        alloc;
  logic [DEPTH-1:0]        same_line;
  logic [DEPTH-1:0]        follow;
  logic [3:0][DEPTH-1:0]   in_bank;
  logic [3:0]              has_opened;
  logic [3:0]              has_unopened;
  logic [DEPTH-1:0]        act_match;
  logic [DEPTH-1:0]        data_set;
  logic                    linked_any;
  logic [5:0]              follower_index;
  logic [DEPTH-1:0]        wait_clear;
  logic [DEPTH-1:0]        candidate;
  logic [DEPTH-1:0]        unopened;
  logic                    any_unopened;
  logic [DEPTH-1:0]        oldest_unopened;
  logic [1:0]              oldest_bank;
  logic [1:0]              head_bank;
  logic                    head_valid;
  logic [DEPTH-1:0]        free_all;
  logic [DEPTH-1:0]        free_other;
  logic [DEPTH-1:0]        below_all;
  logic [DEPTH-1:0]        below_other;
  logic [DEPTH-1:0]        lowest_all;
  logic [DEPTH-1:0]        lowest_other;
  logic [5:0]              index_all;
  logic [5:0]              index_other;

  // address split
  assign new_bank[0] = |(shift_at & arrive_address[21:0]);
  assign new_bank[1] = |(shift_at & arrive_address[22:1]);

  for (genvar i = 0; i < 21; i++) begin : g_rest
    assign new_rest[i] = shift_below[i] ? arrive_address[i] : arrive_address[i+2];
  end

  assign new_column = new_rest[6:0];
  assign new_row = new_rest[20:7];

  // per-bank summaries
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < DEPTH; k++) begin
        in_bank[b][k] = (bank_q[k] == 2'(b));
      end
      has_opened[b] = |(valid_q & opened_q & in_bank[b]);
      has_unopened[b] = |(valid_q & ~opened_q & in_bank[b]);
    end
  end

  assign queue_empty = !(|valid_q);

  // same-line dependency
  // Only the youngest queued request to a line has its tail bit set, so at most
  // one entry matches and becomes the new request's predecessor.
  for (genvar k = 0; k < DEPTH; k++) begin : g_match
    assign same_line[k] = valid_q[k] && tail_q[k] && (bank_q[k] == new_bank) && (row_q[k] == new_row)
                          && (column_q[k] == new_column);
  end

  assign wait_new = |same_line;
  assign follow = same_line & {DEPTH{arrive}};

  // row runs and row hit
  // Requests to one bank are grouped in runs of one row in arrival order. Only
  // the oldest run of a bank may use its open row, so a new request is a hit
  // only when no request of its bank waits for a row command. Every bank is
  // worked out in parallel and the request's bank selects at the end, which
  // keeps the address split off the long path.
  for (genvar b = 0; b < 4; b++) begin : g_bank_hit
    logic       tail_match;
    logic       run_next_equal;
    logic       run_same_equal;
    logic       act_here;

    assign tail_match = (tail_row_q[b] == new_row);
    assign bank_same_run[b] = (has_opened[b] || has_unopened[b]) && tail_match;
    assign bank_run[b] = bank_same_run[b] ? run_count_q[b] : run_count_q[b] + 6'd1;
    assign run_same_equal = (run_count_q[b] == update_run);
    assign run_next_equal = (run_count_q[b] + 6'd1 == update_run);
    assign act_here = update_act && (update_bank == 2'(b));
    assign bank_hit[b] = (bank_open_q[b] && (open_row_q[b] == new_row) && !has_unopened[b] && !update_prea)
                         || (act_here && (bank_same_run[b] ? run_same_equal : run_next_equal));
    assign bank_ready[b] = bank_hit[b] && column_ok[b];
  end

  assign new_run = bank_run[new_bank];
  assign hit = bank_hit[new_bank];
  assign ready_new = bank_ready[new_bank] && !wait_new && !arrive_write;

  // allocation
  // Two candidates are worked out from registers alone, the lowest free entry
  // and the lowest apart from the current one, and the arrival picks between
  // them at the end, so the request valid does not run through the search.
  assign alloc = alloc_q & {DEPTH{arrive}};

  always_comb begin
    free_all = ~valid_q;
    free_other = ~valid_q & ~alloc_q;
    below_all = free_all;
    below_other = free_other;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below_all = below_all | (below_all << step);
      below_other = below_other | (below_other << step);
    end
    lowest_all = free_all & ~(below_all << 1);
    lowest_other = free_other & ~(below_other << 1);
    index_all = '0;
    index_other = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (lowest_all[k]) begin
        index_all = index_all | 6'(k);
      end
      if (lowest_other[k]) begin
        index_other = index_other | 6'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      alloc_index_q <= '0;
    end else if (arrive) begin
      alloc_q <= lowest_other;
      alloc_index_q <= index_other;
    end else begin
      alloc_q <= lowest_all;
      alloc_index_q <= index_all;
    end
  end

  chan_age_matrix #(.DEPTH(DEPTH)) u_age (
    .clk   (clk),
    .alloc (alloc),
    .older (older)
  );

  // entry fields, written only at arrival
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic        follower_clk;
    logic        write_r;
    logic [1:0]  bank_r;
    logic [13:0] row_r;
    logic [6:0]  column_r;
    logic [5:0]  run_r;
    logic [5:0]  follower_r;

    dmc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_r <= arrive_write;
      bank_r <= new_bank;
      row_r <= new_row;
      column_r <= new_column;
      run_r <= new_run;
    end

    assign write_q[k] = write_r;
    assign bank_q[k] = bank_r;
    assign row_q[k] = row_r;
    assign column_q[k] = column_r;
    assign run_q[k] = run_r;

    dmc_clock_gate u_follower_gate (
      .clk       (clk),
      .enable    (follow[k]),
      .scan_en   (scan_en),
      .gated_clk (follower_clk)
    );

    always_ff @(posedge follower_clk) begin
      follower_r <= alloc_index_q;
    end

    assign follower_q[k] = follower_r;
  end

  // entry flags
  always_comb begin
    linked_any = |(column_grant_q & linked_q);
    follower_index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (column_grant_q[k]) begin
        follower_index = follower_index | follower_q[k];
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      act_match[k] = update_act && (bank_q[k] == update_bank) && (run_q[k] == update_run);
      data_set[k] = data_done && (data_done_index == 6'(k));
      wait_clear[k] = linked_any && (follower_index == 6'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= alloc | (valid_q & ~column_grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (alloc[k]) begin
        opened_q[k] <= hit;
        wait_q[k] <= wait_new;
        data_q[k] <= 1'b0;
        tail_q[k] <= 1'b1;
        linked_q[k] <= 1'b0;
      end else begin
        opened_q[k] <= !update_prea && (opened_q[k] || act_match[k]);
        wait_q[k] <= wait_q[k] && !wait_clear[k];
        data_q[k] <= data_q[k] || data_set[k];
        tail_q[k] <= tail_q[k] && !follow[k];
        linked_q[k] <= linked_q[k] || follow[k];
      end
    end
  end

  // column readiness
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      candidate[k] = valid_q[k] && opened_q[k] && !wait_q[k] && column_ok[bank_q[k]];
    end
  end

  // The two summaries spare the pick a wide OR ahead of the batch decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_read_q <= '0;
      ready_write_q <= '0;
      any_read_q <= 1'b0;
      any_write_q <= 1'b0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        ready_read_q[k] <= alloc[k] ? ready_new : (candidate[k] && !write_q[k]);
        ready_write_q[k] <= !alloc[k] && candidate[k] && write_q[k] && data_q[k];
      end
      any_read_q <= (|(candidate & ~write_q & ~alloc)) || (arrive && ready_new);
      any_write_q <= |(candidate & write_q & data_q & ~alloc);
    end
  end

  // row head
  // The head is the oldest request whose row is not open. An arrival into a
  // queue without one becomes the head at once.
  assign unopened = valid_q & ~opened_q;
  assign any_unopened = |unopened;

  chan_oldest #(.DEPTH(DEPTH)) u_head (
    .members (unopened),
    .older   (older),
    .oldest  (oldest_unopened)
  );

  always_comb begin
    oldest_bank = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (oldest_unopened[k]) begin
        oldest_bank = oldest_bank | bank_q[k];
      end
    end
  end

  assign head_bank = any_unopened ? oldest_bank : new_bank;
  assign head_valid = any_unopened || (arrive && !hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      head_act_q <= 1'b0;
      head_pre_q <= 1'b0;
    end else begin
      head_q <= any_unopened ? oldest_unopened : (alloc & {DEPTH{!hit}});
      head_act_q <= head_valid && !bank_open_q[head_bank] && activate_ok[head_bank];
      head_pre_q <= head_valid && bank_open_q[head_bank] && !has_opened[head_bank] && precharge_ok[head_bank];
    end
  end

  // open rows and run counters
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_open_q[b] <= 1'b0;
      end else if (update_prea || (update_pre && (update_bank == 2'(b)))) begin
        bank_open_q[b] <= 1'b0;
      end else if (update_act && (update_bank == 2'(b))) begin
        bank_open_q[b] <= 1'b1;
      end
      if (update_act && (update_bank == 2'(b))) begin
        open_row_q[b] <= update_row;
      end
      if (arrive && (new_bank == 2'(b))) begin
        tail_row_q[b] <= new_row;
      end
      if (rst) begin
        run_count_q[b] <= '0;
      end else if (arrive && (new_bank == 2'(b))) begin
        run_count_q[b] <= new_run;
      end
    end
  end

  // fields of the selected entry
  always_comb begin
    select_bank = '0;
    select_row = '0;
    select_column = '0;
    select_run = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (select[k]) begin
        select_bank = select_bank | bank_q[k];
        select_row = select_row | row_q[k];
        select_column = select_column | column_q[k];
        select_run = select_run | run_q[k];
      end
    end
  end

endmodule
