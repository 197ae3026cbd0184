module chan_pick #(
  parameter int DEPTH = 48
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        tick,

  input  logic [DEPTH-1:0]            ready_read_q,
  input  logic [DEPTH-1:0]            ready_write_q,
  input  logic                        any_read_q,
  input  logic                        any_write_q,
  input  logic [DEPTH-1:0][DEPTH-1:0] older,
  input  logic                        head_act_q,
  input  logic                        head_pre_q,
  input  logic [3:0]                  batch,

  input  logic                        queue_go,
  input  logic                        read_room,
  input  logic                        read_ok,
  input  logic                        write_ok,
  input  logic                        act_ok,
  input  logic                        sequence_take_q,

  output logic [DEPTH-1:0]            column_grant,
  output logic [DEPTH-1:0]            column_grant_q,
  output logic                        pick_read_q,
  output logic                        pick_write_q,
  output logic                        pick_act_q,
  output logic                        pick_pre_q,
  output logic                        pick_sequence_q
);

  logic             column_enable_q;
  logic             read_room_q;
  logic             read_enable_q;
  logic             write_enable_q;
  logic             act_enable_q;
  logic             pre_enable_q;
  logic             direction_q;
  logic [3:0]       count_q;
  logic             limit_q;

  logic             any_read;
  logic             any_write;
  logic             stay;
  logic             other;
  logic             turn;
  logic             want_read;
  logic             want_write;
  logic             take_read;
  logic             take_write;
  logic             take_column;
  logic [DEPTH-1:0] eligible;
  logic [3:0]       count_next;

  // permissions for the coming pick
  always_ff @(posedge clk) begin
    if (rst) begin
      column_enable_q <= 1'b0;
      read_room_q <= 1'b0;
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      act_enable_q <= 1'b0;
      pre_enable_q <= 1'b0;
    end else begin
      column_enable_q <= tick && queue_go;
      read_room_q <= read_room;
      read_enable_q <= read_ok;
      write_enable_q <= write_ok;
      act_enable_q <= tick && queue_go && act_ok;
      pre_enable_q <= tick && queue_go;
    end
  end

  // direction with batching
  // Readiness for the batch decision leaves out the bus turnaround. Otherwise
  // a stream of reads keeps tRTW running and no write ever counts as ready.
  // A turn therefore can cost a DRAM clock or two in which no column command goes.
  assign any_read = any_read_q && column_enable_q && read_room_q;
  assign any_write = any_write_q && column_enable_q;
  assign stay = direction_q ? any_write : any_read;
  assign other = direction_q ? any_read : any_write;
  assign turn = other && (!stay || limit_q);
  assign want_write = direction_q ? (any_write && !turn) : turn;
  assign want_read = direction_q ? turn : (any_read && !turn);
  assign take_read = want_read && read_enable_q;
  assign take_write = want_write && write_enable_q;
  assign take_column = take_read || take_write;

  // oldest ready column command
  assign eligible = (ready_read_q & {DEPTH{take_read}}) | (ready_write_q & {DEPTH{take_write}});

  chan_oldest #(.DEPTH(DEPTH)) u_oldest (
    .members (eligible),
    .older   (older),
    .oldest  (column_grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      column_grant_q <= '0;
      pick_read_q <= 1'b0;
      pick_write_q <= 1'b0;
      pick_act_q <= 1'b0;
      pick_pre_q <= 1'b0;
      pick_sequence_q <= 1'b0;
    end else begin
      column_grant_q <= column_grant;
      pick_read_q <= take_read;
      pick_write_q <= take_write;
      pick_act_q <= head_act_q && act_enable_q && !take_column;
      pick_pre_q <= head_pre_q && pre_enable_q && !take_column;
      pick_sequence_q <= sequence_take_q;
    end
  end

  // batch count
  // It counts column commands of one direction issued while the other
  // direction had a ready one.
  always_comb begin
    count_next = count_q;
    if (take_column) begin
      if (turn) begin
        count_next = stay ? 4'd1 : 4'd0;
      end else if (other && (count_q != 4'hf)) begin
        count_next = count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direction_q <= 1'b0;
      count_q <= '0;
      limit_q <= 1'b0;
    end else begin
      direction_q <= direction_q ^ (take_column && turn);
      count_q <= count_next;
      limit_q <= (count_q >= batch);
    end
  end

endmodule
