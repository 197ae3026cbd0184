const
  QUEUE_DEPTH: 3;
  WB_LINES: 2;
  BEATS: 2;
  LINES: 3;
  BANKS: 2;
  BATCH: 2;
  MAX_OWED: 2;
  REFI: 8;
  REFRESH: true;
  BEAT_LAG: 1;
  DRAIN_LAG: 1;
  WAIT_BOUND: 11;

  T_RCD: 1;
  T_RAS: 2;
  T_RP: 1;
  T_WR: 2;
  T_RTP: 1;
  T_CCD: 2;
  T_WTR: 2;
  T_RTW: 2;
  T_RRD: 1;
  T_RFC: 2;

  -- each switch holds a rule that the model needs, and make model-bad
  -- clears them one at a time and expects the checker to fail
  PICK_BYPASS: true;
  HIT_HOLD: true;
  PRECHARGE_WAITS_FOR_OLDER_ONLY: true;
  RRB_STALL: true;
  REFRESH_CLEARS_ROW_OPENED: true;
  FORCED_REFRESH_STOPS_COLUMNS: true;

type
  slot_t: 0..QUEUE_DEPTH-1;
  wb_t: 0..WB_LINES-1;
  line_t: 0..LINES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..1;
  beat_t: 0..BEATS-1;
  beats_t: 0..BEATS;
  bit_t: 0..1;
  timer_t: 0..2;
  arrival_t: 0..2 * LINES + 1;

  entry_t: record
    valid: boolean;
    issued: boolean;
    write: boolean;
    line: line_t;
    row_opened: boolean;
    wb: wb_t;
    dep_valid: boolean;
    dep: slot_t;
    value: bit_t;
  end;

  wb_line_t: record
    used: boolean;
    draining: boolean;
    got: beats_t;
    data: array [beat_t] of bit_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    col_wait: timer_t;
    pre_wait: timer_t;
    act_wait: timer_t;
  end;

var
  phase: 0..1;
  entry: array [slot_t] of entry_t;
  age: array [slot_t] of slot_t;
  count: 0..QUEUE_DEPTH;
  wb: array [wb_t] of wb_line_t;
  bank: array [bank_t] of bank_state_t;
  rd_wait: timer_t;
  wr_wait: timer_t;
  rrd_wait: timer_t;
  rfc_wait: timer_t;
  last_write: boolean;
  batch_count: 0..BATCH;
  owed: 0..MAX_OWED;
  refi: 0..REFI-1;

  rrb_used: boolean;
  rrb_got: beats_t;
  rrb_sent: beats_t;
  rrb_data: array [beat_t] of bit_t;
  rrb_expect: bit_t;

  mem: array [line_t] of array [beat_t] of bit_t;
  expect_last: array [line_t] of bit_t;
  pending_values: array [wb_t] of bit_t;
  pending_count: 0..WB_LINES;
  pending_sent: beats_t;
  beat_wait: 0..BEAT_LAG;
  drain_wait: 0..DRAIN_LAG;
  watched: slot_t;
  watched_wait: 0..WAIT_BOUND;

-- lines 0 and 1 are two rows of bank 0, line 2 is in bank 1

function bank_of(l: line_t): bank_t;
begin
  return (l = 2) ? 1 : 0;
end;

function row_of(l: line_t): row_t;
begin
  return (l = 1) ? 1 : 0;
end;

-- age[0] is the oldest slot in use

function older(a: slot_t; b: slot_t): boolean;
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < count do
    if age[i] = a then return true; end;
    if age[i] = b then return false; end;
    i := i + 1;
  end;
  error "age order lost";
  return false;
end;

function waiting(s: slot_t): boolean;
begin
  return entry[s].valid & !entry[s].issued;
end;

function row_open_for(s: slot_t): boolean;
begin
  return bank[bank_of(entry[s].line)].open
         & bank[bank_of(entry[s].line)].row = row_of(entry[s].line);
end;

function held(s: slot_t): boolean;
begin
  return exists t: slot_t do
    waiting(t) & t != s & older(t, s)
    & bank_of(entry[t].line) = bank_of(entry[s].line)
    & row_of(entry[t].line) != row_of(entry[s].line)
  end;
end;

function refresh_forced(): boolean;
begin
  return owed = MAX_OWED;
end;

function column_ready(s: slot_t): boolean;
begin
  if !waiting(s) | !row_open_for(s) | entry[s].dep_valid then return false; end;
  if bank[bank_of(entry[s].line)].col_wait != 0 then return false; end;
  if HIT_HOLD & held(s) then return false; end;
  if FORCED_REFRESH_STOPS_COLUMNS & refresh_forced() then return false; end;
  if entry[s].write then
    return wb[entry[s].wb].got = BEATS & wr_wait = 0;
  else
    return rd_wait = 0 & (!RRB_STALL | !rrb_used);
  end;
end;

-- oldest ready column command of one direction, QUEUE_DEPTH if none
function oldest_ready(write: boolean): 0..QUEUE_DEPTH;
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < count do
    if column_ready(age[i]) & entry[age[i]].write = write then return age[i]; end;
    i := i + 1;
  end;
  return QUEUE_DEPTH;
end;

-- oldest request whose row has not been opened for it, QUEUE_DEPTH if none
function row_head(): 0..QUEUE_DEPTH;
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < count do
    if waiting(age[i]) & !entry[age[i]].row_opened then return age[i]; end;
    i := i + 1;
  end;
  return QUEUE_DEPTH;
end;

function precharge_allowed(h: slot_t): boolean;
var b: bank_t;
begin
  b := bank_of(entry[h].line);
  if bank[b].pre_wait != 0 then return false; end;
  return !exists t: slot_t do
    waiting(t) & t != h
    & (older(t, h) | !PRECHARGE_WAITS_FOR_OLDER_ONLY)
    & bank_of(entry[t].line) = b & row_of(entry[t].line) = bank[b].row
  end;
end;

function any_open(): boolean;
begin
  return exists b: bank_t do bank[b].open end;
end;

-- pick

procedure issue_column(s: slot_t);
var l: line_t;
    b: bank_t;
begin
  l := entry[s].line;
  b := bank_of(l);
  entry[s].issued := true;
  for t: slot_t do
    if entry[t].valid & entry[t].dep_valid then
      if entry[t].dep = s then
        entry[t].dep_valid := false;
        undefine entry[t].dep;
      end;
    end;
  end;

  if entry[s].write then
    for k: beat_t do mem[l][k] := wb[entry[s].wb].data[k]; end;
    wb[entry[s].wb].draining := true;
    wr_wait := T_CCD;
    rd_wait := T_WTR;
    if bank[b].pre_wait < T_WR then bank[b].pre_wait := T_WR; end;
  else
    if rrb_used then error "read return buffer overflow"; end;
    rrb_used := true;
    rrb_got := 0;
    rrb_sent := 0;
    for k: beat_t do rrb_data[k] := mem[l][k]; end;
    rrb_expect := entry[s].value;
    rd_wait := T_CCD;
    wr_wait := T_RTW;
    if bank[b].pre_wait < T_RTP then bank[b].pre_wait := T_RTP; end;
  end;

  if entry[s].write != last_write then
    last_write := entry[s].write;
    batch_count := 0;
  end;
end;

procedure pick();
var rd: 0..QUEUE_DEPTH;
    wr: 0..QUEUE_DEPTH;
    same: 0..QUEUE_DEPTH;
    other: 0..QUEUE_DEPTH;
    h: 0..QUEUE_DEPTH;
    b: bank_t;
begin
  -- rows already open need no command
  h := row_head();
  while h != QUEUE_DEPTH & row_open_for(h) do
    entry[h].row_opened := true;
    h := row_head();
  end;

  -- column command, oldest ready, batched by direction
  rd := oldest_ready(false);
  wr := oldest_ready(true);
  same := last_write ? wr : rd;
  other := last_write ? rd : wr;
  if same != QUEUE_DEPTH & (other = QUEUE_DEPTH | batch_count < BATCH) then
    issue_column(same);
    if other != QUEUE_DEPTH & batch_count < BATCH then batch_count := batch_count + 1; end;
    return;
  end;
  if other != QUEUE_DEPTH then
    issue_column(other);
    if same != QUEUE_DEPTH then batch_count := 1; end;
    return;
  end;

  -- refresh, forced or with the queue empty
  if owed > 0 & (refresh_forced() | count = 0) then
    if any_open() then
      if forall x: bank_t do !bank[x].open | bank[x].pre_wait = 0 end then
        for x: bank_t do
          if bank[x].open then
            bank[x].open := false;
            undefine bank[x].row;
            bank[x].act_wait := T_RP;
          end;
        end;
      end;
    elsif rfc_wait = 0 & forall x: bank_t do bank[x].act_wait = 0 end then
      owed := owed - 1;
      rfc_wait := T_RFC;
      if REFRESH_CLEARS_ROW_OPENED then
        for t: slot_t do
          if waiting(t) then entry[t].row_opened := false; end;
        end;
      end;
    end;
    return;
  end;

  -- row command for the oldest request without its row
  if h = QUEUE_DEPTH then return; end;
  b := bank_of(entry[h].line);
  if bank[b].open then
    if precharge_allowed(h) then
      bank[b].open := false;
      undefine bank[b].row;
      bank[b].act_wait := T_RP;
    end;
  elsif bank[b].act_wait = 0 & rrd_wait = 0 & rfc_wait = 0 then
    bank[b].open := true;
    bank[b].row := row_of(entry[h].line);
    bank[b].col_wait := T_RCD;
    bank[b].pre_wait := T_RAS;
    rrd_wait := T_RRD;
    entry[h].row_opened := true;
  end;
end;

-- inputs

-- youngest older request to the same line whose column command is not
-- picked, QUEUE_DEPTH if none
function line_of(a: arrival_t): line_t;
begin
  return (a > 2 * LINES) ? 0 : (a - 1) % LINES;
end;

function same_line_dep(a: arrival_t): 0..QUEUE_DEPTH;
var d: 0..QUEUE_DEPTH;
begin
  d := QUEUE_DEPTH;
  for i: slot_t do
    if i < count then
      if waiting(age[i]) & entry[age[i]].line = line_of(a) then d := age[i]; end;
    end;
  end;
  return d;
end;

procedure arrive(a: arrival_t; d: 0..QUEUE_DEPTH);
var s: 0..QUEUE_DEPTH;
    l: line_t;
    w: 0..WB_LINES;
begin
  s := 0;
  while s < QUEUE_DEPTH & entry[s].valid do s := s + 1; end;
  if s = QUEUE_DEPTH then error "request queue overflow"; end;

  l := line_of(a);
  entry[s].valid := true;
  entry[s].issued := false;
  entry[s].write := a > LINES;
  entry[s].line := l;
  entry[s].row_opened := false;
  if d = QUEUE_DEPTH then
    entry[s].dep_valid := false;
    undefine entry[s].dep;
  else
    entry[s].dep_valid := true;
    entry[s].dep := d;
  end;

  age[count] := s;
  count := count + 1;

  if entry[s].write then
    entry[s].value := (a > 2 * LINES) ? 1 : 0;
    if l != 0 then undefine entry[s].value; end;
    if l = 0 then expect_last[l] := entry[s].value; end;
    w := 0;
    while w < WB_LINES & wb[w].used do w := w + 1; end;
    if w = WB_LINES then error "write buffer overflow"; end;
    wb[w].used := true;
    wb[w].draining := false;
    wb[w].got := 0;
    undefine wb[w].data;
    entry[s].wb := w;
    if pending_count = 0 then pending_sent := 0; end;
    pending_values[pending_count] := (l = 0) ? entry[s].value : 0;
    pending_count := pending_count + 1;
  else
    entry[s].value := expect_last[l];
    undefine entry[s].wb;
  end;
end;

-- beats fill the oldest write without all its data
procedure take_beat();
var i: 0..QUEUE_DEPTH;
    s: slot_t;
begin
  i := 0;
  while i < count & !(waiting(age[i]) & entry[age[i]].write & wb[entry[age[i]].wb].got < BEATS) do
    i := i + 1;
  end;
  if i = count then error "write beat with no write waiting for data"; end;
  s := age[i];
  wb[entry[s].wb].data[wb[entry[s].wb].got] := pending_values[0];
  wb[entry[s].wb].got := wb[entry[s].wb].got + 1;

  pending_sent := pending_sent + 1;
  if pending_sent = BEATS then
    for k: wb_t do
      if k + 1 < pending_count then pending_values[k] := pending_values[k + 1]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending_values[pending_count];
    if pending_count = 0 then undefine pending_sent; else pending_sent := 0; end;
  end;
end;

procedure drain_beat();
begin
  if rrb_data[rrb_sent] != rrb_expect then error "read returns data other than the last write in arrival order"; end;
  rrb_sent := rrb_sent + 1;
  if rrb_sent = BEATS then
    rrb_used := false;
    undefine rrb_got;
    undefine rrb_sent;
    undefine rrb_data;
    undefine rrb_expect;
  end;
end;

-- end of a DRAM clock

procedure free_issued();
var i: 0..QUEUE_DEPTH;
    j: 0..QUEUE_DEPTH;
begin
  i := 0;
  j := 0;
  while i < count do
    if entry[age[i]].issued then
      undefine entry[age[i]];
      entry[age[i]].valid := false;
    else
      age[j] := age[i];
      j := j + 1;
    end;
    i := i + 1;
  end;
  while j < count do
    count := count - 1;
    undefine age[count];
  end;
end;

procedure dram_clock_end();
var oldest: 0..QUEUE_DEPTH;
begin
  free_issued();

  for w: wb_t do
    if wb[w].used & wb[w].draining then
      wb[w].used := false;
      undefine wb[w].draining;
      undefine wb[w].got;
      undefine wb[w].data;
    end;
  end;

  if rrb_used & rrb_got < BEATS then rrb_got := rrb_got + 1; end;

  for b: bank_t do
    if bank[b].col_wait > 0 then bank[b].col_wait := bank[b].col_wait - 1; end;
    if bank[b].pre_wait > 0 then bank[b].pre_wait := bank[b].pre_wait - 1; end;
    if bank[b].act_wait > 0 then bank[b].act_wait := bank[b].act_wait - 1; end;
  end;
  if rd_wait > 0 then rd_wait := rd_wait - 1; end;
  if wr_wait > 0 then wr_wait := wr_wait - 1; end;
  if rrd_wait > 0 then rrd_wait := rrd_wait - 1; end;
  if rfc_wait > 0 then rfc_wait := rfc_wait - 1; end;

  if REFRESH then
    if refi = REFI - 1 then
      refi := 0;
      if owed = MAX_OWED then error "refresh owed beyond the forced limit"; end;
      owed := owed + 1;
    else
      refi := refi + 1;
    end;
  end;

  -- bounded wait of the oldest request
  oldest := (count > 0) ? age[0] : QUEUE_DEPTH;
  if oldest = QUEUE_DEPTH then
    undefine watched;
    watched_wait := 0;
  elsif isundefined(watched) then
    watched := oldest;
    watched_wait := 0;
  elsif watched != oldest then
    watched := oldest;
    watched_wait := 0;
  else
    if watched_wait = WAIT_BOUND then error "oldest request waits without bound"; end;
    watched_wait := watched_wait + 1;
  end;
end;

startstate
begin
  phase := 0;
  for s: slot_t do
    undefine entry[s];
    entry[s].valid := false;
  end;
  undefine age;
  count := 0;
  for w: wb_t do
    undefine wb[w];
    wb[w].used := false;
  end;
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].col_wait := 0;
    bank[b].pre_wait := 0;
    bank[b].act_wait := 0;
  end;
  rd_wait := 0;
  wr_wait := 0;
  rrd_wait := 0;
  rfc_wait := 0;
  last_write := false;
  batch_count := 0;
  owed := 0;
  refi := 0;
  rrb_used := false;
  undefine rrb_got;
  undefine rrb_sent;
  undefine rrb_data;
  undefine rrb_expect;
  for l: line_t do
    for k: beat_t do mem[l][k] := 0; end;
    expect_last[l] := 0;
  end;
  undefine pending_values;
  pending_count := 0;
  undefine pending_sent;
  beat_wait := 0;
  drain_wait := 0;
  undefine watched;
  watched_wait := 0;
end;

-- arrival 0 is none, 1 to 3 a read of line a-1, 4 to 6 a write of 0 to
-- line a-4 and 7 a write of 1 to line 0. Only line 0 carries data.
ruleset a: arrival_t; beat: boolean; drain: boolean do
  rule "core cycle"
    (a = 0 | count < QUEUE_DEPTH)
    & (a <= LINES | exists w: wb_t do !wb[w].used end)
    & (beat -> pending_count > 0)
    & (pending_count > 0 & beat_wait = BEAT_LAG -> beat)
    & (drain -> rrb_used & rrb_sent < rrb_got)
    & (rrb_used & rrb_sent < rrb_got & drain_wait = DRAIN_LAG -> drain)
  ==>
  var beats_waiting: boolean;
      drain_due: boolean;
      d: 0..QUEUE_DEPTH;
  begin
    beats_waiting := pending_count > 0;
    drain_due := rrb_used & rrb_sent < rrb_got;

    -- an arrival in the pick cycle sees the pick as issued
    if a != 0 then d := same_line_dep(a); end;
    if phase = 0 then
      pick();
      if a != 0 & PICK_BYPASS then d := same_line_dep(a); end;
    end;
    if a != 0 then arrive(a, d); end;

    if drain then drain_beat(); end;

    if beat then take_beat(); end;

    if beats_waiting & !beat then beat_wait := beat_wait + 1; else beat_wait := 0; end;
    if drain_due & !drain then
      drain_wait := drain_wait + 1;
    else
      drain_wait := 0;
    end;

    if phase = 1 then
      dram_clock_end();
      phase := 0;
    else
      phase := 1;
    end;
  end;
end;

function wb_owners(w: wb_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for s: slot_t do
    if entry[s].valid then
      if entry[s].write then
        if entry[s].wb = w then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "each write-buffer line has one owner"
  forall w: wb_t do
    wb_owners(w) = (wb[w].used ? 1 : 0)
  end;
