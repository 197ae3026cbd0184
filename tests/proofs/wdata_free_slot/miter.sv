module miter (
  input wire        rst,
  input wire        ready,
  input wire [4:0]  ch_shift,
  input wire        req_valid,
  input wire [24:0] req_line,
  input wire [7:0]  req_tag,
  input wire        req_write,
  input wire        wdata_valid,
  input wire        wdata,
  input wire        head_pop,
  input wire        beat_pop
);

  wire         original_credit;
  wire         original_head_valid;
  wire [3:0]   original_head_channel;
  wire         original_head_write;
  wire [31:0]  original_head_payload;
  wire         original_beat_valid;
  wire [3:0]   original_beat_channel;
  wire         original_beat_last;
  wire [127:0] original_beat_data;
  wire [4:0]   original_count;
  wire [15:0]  original_read_slot;
  wire [15:0]  original_write_slot;
  wire [2:0]   original_credits_owed;
  wire [1:0]   original_beat_index;
  wire [127:0] original_entry [0:15];
  wire         original_request_valid;
  wire         original_request_write;
  wire [3:0]   original_control_valid;
  wire [19:0]  original_control_data;
  wire [2:0]   original_order_count;
  wire         mutant_credit;
  wire         mutant_head_valid;
  wire [3:0]   mutant_head_channel;
  wire         mutant_head_write;
  wire [31:0]  mutant_head_payload;
  wire         mutant_beat_valid;
  wire [3:0]   mutant_beat_channel;
  wire         mutant_beat_last;
  wire [127:0] mutant_beat_data;
  wire [4:0]   mutant_count;
  wire [15:0]  mutant_read_slot;
  wire [15:0]  mutant_write_slot;
  wire [2:0]   mutant_credits_owed;
  wire [1:0]   mutant_beat_index;
  wire [127:0] mutant_entry [0:15];
  wire         mutant_request_valid;
  wire         mutant_request_write;
  wire [3:0]   mutant_control_valid;
  wire [19:0]  mutant_control_data;
  wire [2:0]   mutant_order_count;

  // The clock is made here, so that phase abstraction folds its two
  // phases into one step.
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // lane 0 carries free data and the other lanes hold zero
  wire [127:0] host_wdata = {127'd0, wdata};

  original u_original (
    .clk (clk), .rst (rst), .scan_en (1'b0), .ready (ready), .ch_shift (ch_shift),
    .host_req_valid (req_valid), .host_req_line (req_line), .host_req_tag (req_tag),
    .host_req_write (req_write), .host_wdata_valid (wdata_valid), .host_wdata (host_wdata),
    .host_req_credit (original_credit),
    .head_valid (original_head_valid), .head_channel (original_head_channel),
    .head_write (original_head_write), .head_payload (original_head_payload),
    .head_pop (head_pop),
    .beat_valid (original_beat_valid), .beat_channel (original_beat_channel),
    .beat_last (original_beat_last), .beat_data (original_beat_data),
    .beat_pop (beat_pop),
    .\u_wdata.count (original_count), .\u_wdata.read_slot (original_read_slot),
    .\u_wdata.write_slot (original_write_slot), .credits_owed (original_credits_owed),
    .beat_index (original_beat_index), .request_valid (original_request_valid),
    .request_write (original_request_write), .\u_control.valid (original_control_valid),
    .\u_control.data (original_control_data), .\u_order.count (original_order_count),
    .\u_wdata.g_entry[0].value (original_entry[0]),
    .\u_wdata.g_entry[1].value (original_entry[1]),
    .\u_wdata.g_entry[2].value (original_entry[2]),
    .\u_wdata.g_entry[3].value (original_entry[3]),
    .\u_wdata.g_entry[4].value (original_entry[4]),
    .\u_wdata.g_entry[5].value (original_entry[5]),
    .\u_wdata.g_entry[6].value (original_entry[6]),
    .\u_wdata.g_entry[7].value (original_entry[7]),
    .\u_wdata.g_entry[8].value (original_entry[8]),
    .\u_wdata.g_entry[9].value (original_entry[9]),
    .\u_wdata.g_entry[10].value (original_entry[10]),
    .\u_wdata.g_entry[11].value (original_entry[11]),
    .\u_wdata.g_entry[12].value (original_entry[12]),
    .\u_wdata.g_entry[13].value (original_entry[13]),
    .\u_wdata.g_entry[14].value (original_entry[14]),
    .\u_wdata.g_entry[15].value (original_entry[15])
  );

  mutant u_mutant (
    .clk (clk), .rst (rst), .scan_en (1'b0), .ready (ready), .ch_shift (ch_shift),
    .host_req_valid (req_valid), .host_req_line (req_line), .host_req_tag (req_tag),
    .host_req_write (req_write), .host_wdata_valid (wdata_valid), .host_wdata (host_wdata),
    .host_req_credit (mutant_credit),
    .head_valid (mutant_head_valid), .head_channel (mutant_head_channel),
    .head_write (mutant_head_write), .head_payload (mutant_head_payload),
    .head_pop (head_pop),
    .beat_valid (mutant_beat_valid), .beat_channel (mutant_beat_channel),
    .beat_last (mutant_beat_last), .beat_data (mutant_beat_data),
    .beat_pop (beat_pop),
    .\u_wdata.count (mutant_count), .\u_wdata.read_slot (mutant_read_slot),
    .\u_wdata.write_slot (mutant_write_slot), .credits_owed (mutant_credits_owed),
    .beat_index (mutant_beat_index), .request_valid (mutant_request_valid),
    .request_write (mutant_request_write), .\u_control.valid (mutant_control_valid),
    .\u_control.data (mutant_control_data), .\u_order.count (mutant_order_count),
    .\u_wdata.g_entry[0].value (mutant_entry[0]),
    .\u_wdata.g_entry[1].value (mutant_entry[1]),
    .\u_wdata.g_entry[2].value (mutant_entry[2]),
    .\u_wdata.g_entry[3].value (mutant_entry[3]),
    .\u_wdata.g_entry[4].value (mutant_entry[4]),
    .\u_wdata.g_entry[5].value (mutant_entry[5]),
    .\u_wdata.g_entry[6].value (mutant_entry[6]),
    .\u_wdata.g_entry[7].value (mutant_entry[7]),
    .\u_wdata.g_entry[8].value (mutant_entry[8]),
    .\u_wdata.g_entry[9].value (mutant_entry[9]),
    .\u_wdata.g_entry[10].value (mutant_entry[10]),
    .\u_wdata.g_entry[11].value (mutant_entry[11]),
    .\u_wdata.g_entry[12].value (mutant_entry[12]),
    .\u_wdata.g_entry[13].value (mutant_entry[13]),
    .\u_wdata.g_entry[14].value (mutant_entry[14]),
    .\u_wdata.g_entry[15].value (mutant_entry[15])
  );

  // host side
  reg       last_clk = 1'b0;
  reg [2:0] edges = 3'd0;
  reg [2:0] outstanding = 3'd0;
  reg [4:0] owed = 5'd0;
  reg [2:0] writes_open = 3'd0;
  reg [2:0] reads_open = 3'd0;
  wire      powered_up = (edges == 3'd4);
  wire      request_taken = ready && req_valid;
  wire      write_taken = request_taken && req_write;
  wire      beat_taken = ready && wdata_valid;
  wire      read_done = head_pop && !original_head_write;
  wire      write_done = beat_pop && original_beat_last;

  always @($global_clock) begin
    last_clk <= clk;
    if (clk && !last_clk && !powered_up) edges <= edges + 3'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
      owed <= 5'd0;
      writes_open <= 3'd0;
      reads_open <= 3'd0;
    end else begin
      outstanding <= outstanding + request_taken - (original_credit && outstanding != 3'd0);
      owed <= owed + (write_taken ? 5'd4 : 5'd0) - beat_taken;
      writes_open <= writes_open + write_taken - write_done;
      reads_open <= reads_open + (request_taken && !req_write) - read_done;
    end
  end

  // requests in the request register and the control queue
  reg [4:0] reads_held;
  reg [4:0] writes_held;
  integer   k;

  always @(*) begin
    reads_held = {4'd0, original_request_valid && !original_request_write};
    writes_held = {4'd0, original_request_valid && original_request_write};
    for (k = 0; k < 4; k = k + 1) begin
      reads_held = reads_held + (original_control_valid[k] && !original_control_data[5*k]);
      writes_held = writes_held + (original_control_valid[k] && original_control_data[5*k]);
    end
  end

  // slots of the write-data queue that hold a beat
  reg [15:0] occupied = 16'd0;

  always @(posedge clk) begin
    if (rst) occupied <= 16'd0;
    else occupied <= (occupied & ~(beat_pop ? original_read_slot : 16'd0)) | (beat_taken ? original_write_slot : 16'd0);
  end

  integer i;

  always @(*) begin
    if (!powered_up) assume (rst);

    // host rules
    if (request_taken) assume (outstanding < 3'd4);
    if (beat_taken) assume (owed != 5'd0 || write_taken);

    // the egresses grant only a valid head and take only an offered beat (lemma egress)
    if (head_pop) assume (original_head_valid);
    if (beat_pop) assume (original_beat_valid);

    if (powered_up) begin
      assert (mutant_credit == original_credit);
      assert (mutant_head_valid == original_head_valid);
      assert (mutant_head_channel == original_head_channel);
      assert (mutant_head_write == original_head_write);
      assert (mutant_head_payload == original_head_payload);
      assert (mutant_beat_valid == original_beat_valid);
      assert (mutant_beat_channel == original_beat_channel);
      assert (mutant_beat_last == original_beat_last);
`ifdef ANY_TIME
      assert (mutant_beat_data == original_beat_data);
`else
      if (original_beat_valid) assert (mutant_beat_data == original_beat_data);
`endif

      // Every credit and every beat of an open write is accounted for, so
      // the queue never holds more than 16 beats and never takes a beat
      // while full. These make the proof inductive.
      assert (outstanding <= 3'd4);
      assert ({2'b00, outstanding} == {2'b00, writes_open} + {2'b00, reads_open} + {2'b00, original_credits_owed} + {4'b0000, original_credit});
      assert ({2'b00, reads_open} == reads_held);
      assert ({2'b00, writes_open} == writes_held + {2'b00, original_order_count});
      assert ((original_control_valid[3:1] & ~original_control_valid[2:0]) == 3'b000);
      assert ({1'b0, original_count} + {1'b0, owed} + {4'b0000, original_beat_index} == {1'b0, writes_open, 2'b00});
      assert (original_count <= 5'd16);
      assert ($onehot(original_read_slot));
      assert (original_write_slot == ((original_read_slot << original_count[3:0]) | (original_read_slot >> (5'd16 - original_count[3:0]))));

      // occupied slots run from the read slot up to the write slot
      if (original_count == 5'd0) assert (occupied == 16'h0000);
      if (original_count == 5'd16) assert (occupied == 16'hffff);
      for (i = 0; i < 16; i = i + 1) begin
        if (occupied[(i + 15) % 16] && !occupied[i]) assert (original_write_slot[i]);
        if (!occupied[(i + 15) % 16] && occupied[i]) assert (original_read_slot[i]);
        if (original_write_slot[i] && original_count != 5'd16) assert (!occupied[i]);
        if (original_read_slot[i] && original_count != 5'd0) assert (occupied[i]);
      end

      // both copies hold the same pointers and the same beat in every occupied slot
      assert (mutant_count == original_count);
      assert (mutant_read_slot == original_read_slot);
      assert (mutant_write_slot == original_write_slot);
      for (i = 0; i < 16; i = i + 1)
        if (occupied[i]) assert (mutant_entry[i] == original_entry[i]);
    end
  end

endmodule
