module miter #(
  parameter DEPTH = 37
) (
  input wire                   clk,
  input wire                   rst,
  input wire                   tick,
  input wire [DEPTH-1:0]       ready_read,
  input wire [DEPTH-1:0]       ready_write,
  input wire                   any_read,
  input wire                   any_write,
  input wire [DEPTH*DEPTH-1:0] older,
  input wire                   head_act,
  input wire                   head_pre,
  input wire [3:0]             batch,
  input wire                   queue_go,
  input wire                   space,
  input wire                   read_ok,
  input wire                   write_ok,
  input wire                   act_ok,
  input wire                   sequence_take
);

  wire [DEPTH-1:0] original_grant;
  wire [DEPTH-1:0] original_grant_q;
  wire             original_read;
  wire             original_write;
  wire             original_act;
  wire             original_pre;
  wire             original_sequence;
  wire [DEPTH-1:0] mutant_grant;
  wire [DEPTH-1:0] mutant_grant_q;
  wire             mutant_read;
  wire             mutant_write;
  wire             mutant_act;
  wire             mutant_pre;
  wire             mutant_sequence;

  reg started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // Reset in the first cycle, and read_room high, are wired rather than
  // assumed, because induction is much weaker on assumed inputs.
  wire reset = rst || !started;

  // the read return buffer never fills (lemma fill of read_buffer_full), so space stays high
`ifdef ANY_ROOM
  wire read_room = space;
`else
  wire read_room = 1'b1;
`endif

  original u_original (
    .clk (clk), .rst (reset), .tick (tick),
    .ready_read_q (ready_read), .ready_write_q (ready_write), .any_read_q (any_read), .any_write_q (any_write),
    .older (older), .head_act_q (head_act), .head_pre_q (head_pre), .batch (batch),
    .queue_go (queue_go), .read_room (read_room), .read_ok (read_ok), .write_ok (write_ok),
    .act_ok (act_ok), .sequence_take_q (sequence_take),
    .column_grant (original_grant), .column_grant_q (original_grant_q),
    .pick_read_q (original_read), .pick_write_q (original_write), .pick_act_q (original_act),
    .pick_pre_q (original_pre), .pick_sequence_q (original_sequence)
  );

  mutant u_mutant (
    .clk (clk), .rst (reset), .tick (tick),
    .ready_read_q (ready_read), .ready_write_q (ready_write), .any_read_q (any_read), .any_write_q (any_write),
    .older (older), .head_act_q (head_act), .head_pre_q (head_pre), .batch (batch),
    .queue_go (queue_go), .read_room (read_room), .read_ok (read_ok), .write_ok (write_ok),
    .act_ok (act_ok), .sequence_take_q (sequence_take),
    .column_grant (mutant_grant), .column_grant_q (mutant_grant_q),
    .pick_read_q (mutant_read), .pick_write_q (mutant_write), .pick_act_q (mutant_act),
    .pick_pre_q (mutant_pre), .pick_sequence_q (mutant_sequence)
  );

  always @(*) begin
    assert (mutant_grant == original_grant);
    assert (mutant_grant_q == original_grant_q);
    assert (mutant_read == original_read);
    assert (mutant_write == original_write);
    assert (mutant_act == original_act);
    assert (mutant_pre == original_pre);
    assert (mutant_sequence == original_sequence);
  end

endmodule
