const
  PORTS: 2;
  CHANNELS: 2;
  BEATS: 2;
  CREDITS: 2;
  OPS: 2;
  QUEUE_CREDITS: 2;
  WB_CREDITS: 1;
  RSP_CREDITS: 2;
  RESETS: 1;
  DISABLES: 0;
  LINK_DEPTH: 4;

  -- each switch holds a rule that the model needs, and make model-bad
  -- clears them one at a time and expects the checker to fail
  DRAIN_BEFORE_DISABLE: true;
  CUT_WRITE_UNDEFINED: true;
  RECOVERY_WAIT: true;
  DISABLED_CHANNEL_TAKES_LINK: true;

type
  port_t: scalarset(PORTS);
  -- line l lives on channel l, so one scalarset serves both
  chan_t: scalarset(CHANNELS);
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  op_t: 0..OPS-1;
  ops_t: 0..OPS;
  value_kind_t: enum { v_initial, v_write, v_unknown };
  value_t: record
    kind: value_kind_t;
    port: port_t;
    op: op_t;
  end;
  line_data_t: array [beat_t] of value_t;

  op_state_t: enum { op_reading, op_writing, op_finished, op_lost };

  host_op_t: record
    state: op_state_t;
    write: boolean;
    line: chan_t;
    expect: value_t;
    own_last: value_t;
    beats: beats_t;
  end;

  host_t: record
    credits: 0..CREDITS;
    issued: ops_t;
    op: array [op_t] of host_op_t;
    pending: array [0..CREDITS-1] of op_t;
    pending_count: 0..CREDITS;
    pending_beat: beats_t;
    last_write: array [chan_t] of value_t;
  end;

  request_t: record
    port: port_t;
    op: op_t;
    write: boolean;
    line: chan_t;
  end;

  wdata_entry_t: record
    op: op_t;
    got: beats_t;
    sent: beats_t;
  end;

  grant_t: record
    port: port_t;
    op: op_t;
  end;

  response_t: record
    port: port_t;
    op: op_t;
    beat: beat_t;
    data: value_t;
  end;

  message_kind_t: enum { msg_request, msg_beat };

  message_t: record
    kind: message_kind_t;
    port: port_t;
    op: op_t;
    write: boolean;
    line: chan_t;
    beat: beat_t;
    data: value_t;
  end;

  port_part_t: record
    in_reset: boolean;
    enabled: boolean;
    ready: boolean;
    ingress: array [port_t] of array [0..CREDITS-1] of request_t;
    ingress_count: array [port_t] of 0..CREDITS;
    wdata: array [port_t] of array [0..CREDITS-1] of wdata_entry_t;
    wdata_count: array [port_t] of 0..CREDITS;
    credit_due: array [port_t] of 0..CREDITS;
    queue_credits: array [chan_t] of 0..QUEUE_CREDITS;
    wb_credits: array [chan_t] of 0..WB_CREDITS;
    granted: array [chan_t] of array [0..WB_CREDITS-1] of grant_t;
    granted_count: array [chan_t] of 0..WB_CREDITS;
    rsp: array [chan_t] of array [0..RSP_CREDITS-1] of response_t;
    rsp_count: array [chan_t] of 0..RSP_CREDITS;
  end;

  chan_state_t: enum { ch_reset, ch_recovering, ch_ready, ch_disabled };

  entry_t: record
    port: port_t;
    op: op_t;
    write: boolean;
    wb: 0..WB_CREDITS-1;
  end;

  wb_chan_t: record
    used: boolean;
    got: beats_t;
    data: line_data_t;
  end;

  channel_t: record
    state: chan_state_t;
    link: array [0..LINK_DEPTH-1] of message_t;
    link_count: 0..LINK_DEPTH;
    queue: array [0..QUEUE_CREDITS-1] of entry_t;
    queue_count: 0..QUEUE_CREDITS;
    wb: array [0..WB_CREDITS-1] of wb_chan_t;
    burst_active: boolean;
    burst_wb: 0..WB_CREDITS-1;
    burst_old: line_data_t;
    rrb_used: boolean;
    rrb_port: port_t;
    rrb_op: op_t;
    rrb_filled: boolean;
    rrb_sent: beats_t;
    rrb_data: line_data_t;
    rsp_credits: 0..RSP_CREDITS;
  end;

  -- the DRAM keeps running through a core reset
  dram_t: record
    mem: line_data_t;
    read_active: boolean;
    read_data: line_data_t;
  end;

var
  host: array [port_t] of host_t;
  port: port_part_t;
  chan: array [chan_t] of channel_t;
  dram: array [chan_t] of dram_t;
  granted_last: array [chan_t] of value_t;
  resets: 0..RESETS;
  disables: 0..DISABLES;

function channel_of(line: chan_t): chan_t;
begin
  return line;
end;

function write_value(p: port_t; o: op_t): value_t;
var v: value_t;
begin
  v.kind := v_write;
  v.port := p;
  v.op := o;
  return v;
end;

function plain_value(k: value_kind_t): value_t;
var v: value_t;
begin
  v.kind := k;
  undefine v.port;
  undefine v.op;
  return v;
end;

function same_value(a: value_t; b: value_t): boolean;
begin
  if a.kind != b.kind then return false; end;
  return a.kind != v_write | (a.port = b.port & a.op = b.op);
end;

function host_idle(p: port_t): boolean;
begin
  if host[p].credits != CREDITS then return false; end;
  for o: op_t do
    if o < host[p].issued & host[p].op[o].state = op_reading then return false; end;
  end;
  return true;
end;

function all_done(): boolean;
begin
  if !port.ready then return false; end;
  for p: port_t do
    if host[p].issued != OPS | !host_idle(p) then return false; end;
  end;
  for c: chan_t do
    if chan[c].queue_count != 0 | chan[c].burst_active | chan[c].rrb_used
       | chan[c].link_count != 0 | dram[c].read_active then
      return false;
    end;
  end;
  return true;
end;

function ready_due(): boolean;
begin
  if port.in_reset | !port.enabled | port.ready then return false; end;
  for c: chan_t do
    if chan[c].state != ch_ready then return false; end;
  end;
  return true;
end;

-- queues

procedure link_push(c: chan_t; m: message_t);
begin
  if chan[c].link_count = LINK_DEPTH then error "link overflow"; end;
  chan[c].link[chan[c].link_count] := m;
  chan[c].link_count := chan[c].link_count + 1;
end;

procedure link_pop(c: chan_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < chan[c].link_count do
    chan[c].link[i] := chan[c].link[i + 1];
    i := i + 1;
  end;
  chan[c].link_count := chan[c].link_count - 1;
  undefine chan[c].link[chan[c].link_count];
end;

procedure ingress_pop(p: port_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < port.ingress_count[p] do
    port.ingress[p][i] := port.ingress[p][i + 1];
    i := i + 1;
  end;
  port.ingress_count[p] := port.ingress_count[p] - 1;
  undefine port.ingress[p][port.ingress_count[p]];
end;

procedure wdata_pop(p: port_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < port.wdata_count[p] do
    port.wdata[p][i] := port.wdata[p][i + 1];
    i := i + 1;
  end;
  port.wdata_count[p] := port.wdata_count[p] - 1;
  undefine port.wdata[p][port.wdata_count[p]];
end;

procedure granted_pop(c: chan_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < port.granted_count[c] do
    port.granted[c][i] := port.granted[c][i + 1];
    i := i + 1;
  end;
  port.granted_count[c] := port.granted_count[c] - 1;
  undefine port.granted[c][port.granted_count[c]];
end;

procedure rsp_pop(c: chan_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < port.rsp_count[c] do
    port.rsp[c][i] := port.rsp[c][i + 1];
    i := i + 1;
  end;
  port.rsp_count[c] := port.rsp_count[c] - 1;
  undefine port.rsp[c][port.rsp_count[c]];
end;

procedure queue_pop(c: chan_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < chan[c].queue_count do
    chan[c].queue[i] := chan[c].queue[i + 1];
    i := i + 1;
  end;
  chan[c].queue_count := chan[c].queue_count - 1;
  undefine chan[c].queue[chan[c].queue_count];
end;

procedure pending_pop(p: port_t);
var i: 0..LINK_DEPTH;
begin
  i := 0;
  while i + 1 < host[p].pending_count do
    host[p].pending[i] := host[p].pending[i + 1];
    i := i + 1;
  end;
  host[p].pending_count := host[p].pending_count - 1;
  undefine host[p].pending[host[p].pending_count];
end;

-- host side of ready falling

procedure host_discard(p: port_t);
begin
  host[p].credits := 0;
  for o: op_t do
    if o < host[p].issued & host[p].op[o].state != op_finished then
      host[p].op[o].state := op_lost;
      undefine host[p].op[o].write;
      undefine host[p].op[o].line;
      undefine host[p].op[o].expect;
      undefine host[p].op[o].own_last;
      undefine host[p].op[o].beats;
    end;
  end;
  host[p].pending_count := 0;
  undefine host[p].pending;
  undefine host[p].pending_beat;
end;

procedure port_drop(p: port_t);
begin
  port.ingress_count[p] := 0;
  undefine port.ingress[p];
  port.wdata_count[p] := 0;
  undefine port.wdata[p];
  port.credit_due[p] := 0;
end;

startstate "power-up"
begin
  for p: port_t do
    host[p].credits := 0;
    host[p].issued := 0;
    undefine host[p].op;
    undefine host[p].pending;
    host[p].pending_count := 0;
    undefine host[p].pending_beat;
    for l: chan_t do host[p].last_write[l] := plain_value(v_initial); end;
  end;

  port.in_reset := false;
  port.enabled := true;
  port.ready := false;
  undefine port.ingress;
  undefine port.wdata;
  undefine port.granted;
  undefine port.rsp;
  for p: port_t do
    port.ingress_count[p] := 0;
    port.wdata_count[p] := 0;
    port.credit_due[p] := 0;
  end;
  for c: chan_t do
    port.queue_credits[c] := 0;
    port.wb_credits[c] := 0;
    port.granted_count[c] := 0;
    port.rsp_count[c] := 0;
  end;

  for c: chan_t do
    undefine chan[c];
    chan[c].state := ch_recovering;
    chan[c].link_count := 0;
    chan[c].queue_count := 0;
    for w := 0 to WB_CREDITS - 1 do chan[c].wb[w].used := false; end;
    chan[c].burst_active := false;
    chan[c].rrb_used := false;
    chan[c].rsp_credits := RSP_CREDITS;
    for b: beat_t do dram[c].mem[b] := plain_value(v_initial); end;
    dram[c].read_active := false;
    undefine dram[c].read_data;
  end;

  for l: chan_t do granted_last[l] := plain_value(v_initial); end;
  resets := 0;
  disables := 0;
end;

-- host

ruleset p: port_t; write: boolean; l: chan_t do
  rule "host presents a request"
    port.ready & host[p].credits > 0 & host[p].issued < OPS
  ==>
  var o: op_t;
  begin
    o := host[p].issued;
    host[p].issued := host[p].issued + 1;
    host[p].credits := host[p].credits - 1;
    host[p].op[o].write := write;
    host[p].op[o].line := l;

    if port.ingress_count[p] = CREDITS then error "ingress queue overflow"; end;
    port.ingress[p][port.ingress_count[p]].port := p;
    port.ingress[p][port.ingress_count[p]].op := o;
    port.ingress[p][port.ingress_count[p]].write := write;
    port.ingress[p][port.ingress_count[p]].line := l;
    port.ingress_count[p] := port.ingress_count[p] + 1;

    if write then
      host[p].op[o].state := op_writing;
      host[p].last_write[l] := write_value(p, o);
      if host[p].pending_count = 0 then host[p].pending_beat := 0; end;
      host[p].pending[host[p].pending_count] := o;
      host[p].pending_count := host[p].pending_count + 1;
      if port.wdata_count[p] = CREDITS then error "write-data queue overflow"; end;
      port.wdata[p][port.wdata_count[p]].op := o;
      port.wdata[p][port.wdata_count[p]].got := 0;
      port.wdata[p][port.wdata_count[p]].sent := 0;
      port.wdata_count[p] := port.wdata_count[p] + 1;
    else
      host[p].op[o].state := op_reading;
      host[p].op[o].own_last := host[p].last_write[l];
      host[p].op[o].beats := 0;
    end;
  end;
end;

ruleset p: port_t do
  rule "host presents a write beat"
    port.ready & host[p].pending_count > 0
  ==>
  var o: op_t;
      i: 0..CREDITS;
  begin
    o := host[p].pending[0];
    i := 0;
    while i < port.wdata_count[p] & port.wdata[p][i].got = BEATS do i := i + 1; end;
    if i = port.wdata_count[p] then error "write beat with no write in the port"; end;
    if port.wdata[p][i].op != o then error "write beat out of request order"; end;
    port.wdata[p][i].got := port.wdata[p][i].got + 1;

    host[p].pending_beat := host[p].pending_beat + 1;
    if host[p].pending_beat = BEATS then
      host[p].op[o].state := op_finished;
      undefine host[p].op[o].write;
      undefine host[p].op[o].line;
      pending_pop(p);
      if host[p].pending_count = 0 then
        undefine host[p].pending_beat;
      else
        host[p].pending_beat := 0;
      end;
    end;
  end;
end;

-- port partition

ruleset c: chan_t; p: port_t do
  rule "port grants a request toward a channel"
    port.ingress_count[p] > 0
    & channel_of(port.ingress[p][0].line) = c
    & port.queue_credits[c] > 0
    & (!port.ingress[p][0].write | port.wb_credits[c] > 0)
  ==>
  var r: request_t;
      m: message_t;
  begin
    r := port.ingress[p][0];
    ingress_pop(p);
    port.queue_credits[c] := port.queue_credits[c] - 1;

    m.kind := msg_request;
    m.port := p;
    m.op := r.op;
    m.write := r.write;
    m.line := r.line;
    undefine m.beat;
    undefine m.data;
    link_push(c, m);

    if r.write then
      port.wb_credits[c] := port.wb_credits[c] - 1;
      if port.granted_count[c] = WB_CREDITS then error "more writes granted than write-buffer credits"; end;
      port.granted[c][port.granted_count[c]].port := p;
      port.granted[c][port.granted_count[c]].op := r.op;
      port.granted_count[c] := port.granted_count[c] + 1;
      granted_last[r.line] := write_value(p, r.op);
    else
      port.credit_due[p] := port.credit_due[p] + 1;
      host[p].op[r.op].expect := granted_last[r.line];
    end;
  end;
end;

ruleset c: chan_t do
  rule "port forwards a write beat"
    port.granted_count[c] > 0
    & port.wdata_count[port.granted[c][0].port] > 0
    & port.wdata[port.granted[c][0].port][0].op = port.granted[c][0].op
    & port.wdata[port.granted[c][0].port][0].sent
      < port.wdata[port.granted[c][0].port][0].got
  ==>
  var p: port_t;
      m: message_t;
  begin
    p := port.granted[c][0].port;
    m.kind := msg_beat;
    m.port := p;
    m.op := port.granted[c][0].op;
    undefine m.write;
    undefine m.line;
    m.beat := port.wdata[p][0].sent;
    m.data := write_value(p, m.op);
    link_push(c, m);

    port.wdata[p][0].sent := port.wdata[p][0].sent + 1;
    if port.wdata[p][0].sent = BEATS then
      wdata_pop(p);
      granted_pop(c);
      port.credit_due[p] := port.credit_due[p] + 1;
    end;
  end;
end;

ruleset p: port_t do
  rule "port returns a request credit"
    port.credit_due[p] > 0
  ==>
  begin
    port.credit_due[p] := port.credit_due[p] - 1;
    if !port.ready then error "credit pulse while ready is low"; end;
    if host[p].credits = CREDITS then error "credit returned to a host that holds all its credits"; end;
    host[p].credits := host[p].credits + 1;
  end;
end;

ruleset c: chan_t do
  rule "port sends a response beat to its host"
    port.rsp_count[c] > 0
  ==>
  var r: response_t;
  begin
    r := port.rsp[c][0];
    rsp_pop(c);
    if chan[c].rsp_credits = RSP_CREDITS then error "response credit overflow"; end;
    chan[c].rsp_credits := chan[c].rsp_credits + 1;

    alias h: host[r.port].op[r.op] do
      if r.op >= host[r.port].issued | h.state != op_reading then
        error "response beat for a tag the host does not hold";
      end;
      if r.beat != h.beats then error "response beats out of order"; end;
      if h.expect.kind != v_unknown then
        if !same_value(r.data, h.expect) then
          if r.beat = 0 then
            error "read does not return the last write in grant order";
          else
            error "read returns a mix of two lines";
          end;
        end;
        if h.own_last.kind != v_unknown & !same_value(r.data, h.own_last) then
          if r.data.kind = v_initial | r.data.port = r.port then
            error "read overtakes an earlier write of its own port";
          end;
        end;
      end;
      h.beats := h.beats + 1;

      if h.beats = BEATS then
        h.state := op_finished;
        undefine h.write;
        undefine h.line;
        undefine h.expect;
        undefine h.own_last;
        undefine h.beats;
      end;
    end;
  end;
end;

rule "ready rises"
  ready_due()
==>
begin
  port.ready := true;
  for p: port_t do
    if port.ingress_count[p] != 0 | port.wdata_count[p] != 0 | port.credit_due[p] != 0 then
      error "ready rises with host transfers still in the port";
    end;
    host[p].credits := CREDITS;
  end;
end;

-- channel

ruleset c: chan_t do
  rule "channel takes a message from its link"
    chan[c].link_count > 0
  ==>
  var m: message_t;
      i: 0..QUEUE_CREDITS;
      w: 0..WB_CREDITS;
  begin
    m := chan[c].link[0];
    link_pop(c);
    if m.kind = msg_request then
      if chan[c].state != ch_ready & (chan[c].state != ch_disabled | !DISABLED_CHANNEL_TAKES_LINK) then
        error "request to a channel that does not take requests";
      end;
      if chan[c].queue_count = QUEUE_CREDITS then error "request queue overflow"; end;
      i := chan[c].queue_count;
      chan[c].queue[i].port := m.port;
      chan[c].queue[i].op := m.op;
      chan[c].queue[i].write := m.write;
      chan[c].queue_count := i + 1;
      if m.write then
        w := 0;
        while w < WB_CREDITS & chan[c].wb[w].used do w := w + 1; end;
        if w = WB_CREDITS then error "write buffer overflow"; end;
        chan[c].wb[w].used := true;
        chan[c].wb[w].got := 0;
        undefine chan[c].wb[w].data;
        chan[c].queue[i].wb := w;
      end;
    else
      i := 0;
      while i < chan[c].queue_count
            & !(chan[c].queue[i].write & chan[c].wb[chan[c].queue[i].wb].got < BEATS) do
        i := i + 1;
      end;
      if i = chan[c].queue_count then error "write beat with no write waiting for data"; end;
      if chan[c].queue[i].port != m.port | chan[c].queue[i].op != m.op then
        error "write beat out of the channel's grant order";
      end;
      alias line: chan[c].wb[chan[c].queue[i].wb] do
        if m.beat != line.got then error "write beats out of order"; end;
        line.data[m.beat] := m.data;
        line.got := line.got + 1;
      end;
    end;
  end;
end;

-- every request in a channel names its one line, so column commands go in
-- arrival order, each after the previous write burst
ruleset c: chan_t do
  rule "channel issues a write"
    chan[c].queue_count > 0 & chan[c].queue[0].write
    & chan[c].wb[chan[c].queue[0].wb].got = BEATS
    & !chan[c].burst_active
  ==>
  begin
    chan[c].burst_active := true;
    chan[c].burst_wb := chan[c].queue[0].wb;
    chan[c].burst_old := dram[c].mem;
    dram[c].mem := chan[c].wb[chan[c].queue[0].wb].data;
    queue_pop(c);
    port.queue_credits[c] := port.queue_credits[c] + 1;
  end;

  rule "write burst leaves the write buffer"
    chan[c].burst_active
  ==>
  begin
    chan[c].wb[chan[c].burst_wb].used := false;
    undefine chan[c].wb[chan[c].burst_wb].got;
    undefine chan[c].wb[chan[c].burst_wb].data;
    chan[c].burst_active := false;
    undefine chan[c].burst_wb;
    undefine chan[c].burst_old;
    if port.wb_credits[c] = WB_CREDITS then error "write-buffer credit overflow"; end;
    port.wb_credits[c] := port.wb_credits[c] + 1;
  end;

  -- a read issued while an older read is still in the DRAM takes the older
  -- beats, as the PHY gives them in command order
  rule "channel issues a read"
    chan[c].queue_count > 0 & !chan[c].queue[0].write
    & !chan[c].rrb_used & !chan[c].burst_active
  ==>
  begin
    chan[c].rrb_used := true;
    chan[c].rrb_port := chan[c].queue[0].port;
    chan[c].rrb_op := chan[c].queue[0].op;
    chan[c].rrb_filled := false;
    chan[c].rrb_sent := 0;
    undefine chan[c].rrb_data;
    if !dram[c].read_active then
      dram[c].read_active := true;
      dram[c].read_data := dram[c].mem;
    end;
    queue_pop(c);
    port.queue_credits[c] := port.queue_credits[c] + 1;
  end;

  -- beats with no read outstanding are ignored
  rule "read beats come back from the DRAM"
    dram[c].read_active
  ==>
  begin
    if chan[c].rrb_used & !chan[c].rrb_filled then
      chan[c].rrb_data := dram[c].read_data;
      chan[c].rrb_filled := true;
    end;
    dram[c].read_active := false;
    undefine dram[c].read_data;
  end;

  rule "channel sends a response beat"
    chan[c].rrb_used & chan[c].rrb_filled & chan[c].rsp_credits > 0
  ==>
  var i: 0..RSP_CREDITS;
  begin
    chan[c].rsp_credits := chan[c].rsp_credits - 1;
    if port.rsp_count[c] = RSP_CREDITS then error "response buffer overflow"; end;
    i := port.rsp_count[c];
    port.rsp[c][i].port := chan[c].rrb_port;
    port.rsp[c][i].op := chan[c].rrb_op;
    port.rsp[c][i].beat := chan[c].rrb_sent;
    port.rsp[c][i].data := chan[c].rrb_data[chan[c].rrb_sent];
    port.rsp_count[c] := i + 1;
    chan[c].rrb_sent := chan[c].rrb_sent + 1;
    if chan[c].rrb_sent = BEATS then
      chan[c].rrb_used := false;
      undefine chan[c].rrb_port;
      undefine chan[c].rrb_op;
      undefine chan[c].rrb_filled;
      undefine chan[c].rrb_sent;
      undefine chan[c].rrb_data;
    end;
  end;

  -- the recovery wait W covers every read and write burst left in the DRAM
  rule "channel finishes start-up or recovery"
    chan[c].state = ch_recovering & !port.in_reset
    & (!RECOVERY_WAIT | (!dram[c].read_active))
  ==>
  begin
    chan[c].state := ch_ready;
    port.queue_credits[c] := QUEUE_CREDITS;
    port.wb_credits[c] := WB_CREDITS;
  end;

  rule "channel leaves core reset"
    chan[c].state = ch_reset
  ==>
  begin
    if !port.in_reset then error "port partition left reset before a channel"; end;
    chan[c].state := ch_recovering;
  end;
end;

rule "port partition leaves core reset"
  port.in_reset & forall c: chan_t do chan[c].state != ch_reset end
==>
begin
  port.in_reset := false;
end;

-- core reset alone

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;

  for p: port_t do
    host_discard(p);
    port_drop(p);
    for l: chan_t do host[p].last_write[l] := plain_value(v_unknown); end;
  end;
  port.in_reset := true;
  port.ready := false;
  undefine port.granted;
  undefine port.rsp;
  for c: chan_t do
    port.queue_credits[c] := 0;
    port.wb_credits[c] := 0;
    port.granted_count[c] := 0;
    port.rsp_count[c] := 0;
  end;

  for c: chan_t do
    if chan[c].burst_active then
      for b: beat_t do
        if b > 0 then dram[c].mem[b] := chan[c].burst_old[b]; end;
      end;
    end;
    if chan[c].burst_active & CUT_WRITE_UNDEFINED then
      granted_last[c] := plain_value(v_unknown);
    else
      granted_last[c] := dram[c].mem[0];
    end;
    undefine chan[c];
    chan[c].state := ch_reset;
    chan[c].link_count := 0;
    chan[c].queue_count := 0;
    for w := 0 to WB_CREDITS - 1 do chan[c].wb[w].used := false; end;
    chan[c].burst_active := false;
    chan[c].rrb_used := false;
    chan[c].rsp_credits := RSP_CREDITS;
  end;
end;

-- CTRL.enable cleared and set again over the ring

rule "commit clears enable"
  port.ready & disables < DISABLES
  & (!DRAIN_BEFORE_DISABLE | forall p: port_t do host_idle(p) end)
==>
begin
  disables := disables + 1;
  port.enabled := false;
  port.ready := false;
  for p: port_t do
    host_discard(p);
    port_drop(p);
  end;
  for c: chan_t do
    chan[c].state := ch_disabled;
  end;
end;

rule "commit sets enable"
  !port.enabled
==>
begin
  port.enabled := true;
  for c: chan_t do
    if chan[c].state = ch_disabled then chan[c].state := ch_ready; end;
  end;
end;

-- ownership

function wb_used(c: chan_t): 0..WB_CREDITS;
var n: 0..WB_CREDITS;
begin
  n := 0;
  for w := 0 to WB_CREDITS - 1 do
    if chan[c].wb[w].used then n := n + 1; end;
  end;
  return n;
end;

-- every credit is home once the hosts are done, and no receiver ever took
-- more than it can hold
rule "every request complete"
  all_done()
==>
begin
  for p: port_t do
    assert host[p].credits = CREDITS "host credit lost";
  end;
  for c: chan_t do
    assert port.queue_credits[c] = QUEUE_CREDITS "queue credit lost";
    assert port.wb_credits[c] = WB_CREDITS "write-buffer credit lost";
    assert chan[c].rsp_credits = RSP_CREDITS "response credit lost";
    assert wb_used(c) = 0 "write-buffer line lost";
  end;
end;
