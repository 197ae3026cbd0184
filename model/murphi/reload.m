const
  NODES: 2;
  RESET_VALUE: 0;
  COMMITTED_VALUE: 1;
  WRITTEN_VALUE: 2;
  REWRITTEN_VALUE: 3;

  -- each switch holds a rule that the model needs, and make model-bad
  -- clears them one at a time and expects the checker to fail
  RELOAD_WAITS_FOR_LANDING: true;
  -- a commit is dropped while ring_busy, not only while ring_hold, so that a
  -- commit in flight at a short ring reset can't end the reload either
  COMMIT_GATED_BY_RING_BUSY: true;

type
  -- node 0 is the port partition, the others are channels in ring order
  node_t: 0..NODES-1;
  -- NODES once the word has come out of the ring
  position_t: 0..NODES;
  value_t: RESET_VALUE..REWRITTEN_VALUE;

  core_state_t: enum { core_running, core_in_reset, core_waiting, core_reload_pending };

  host_step_t: enum { host_idle, host_wrote, host_committed, host_rewrote, host_recommitted };

  word_t: record
    alive: boolean;
    position: position_t;
  end;

  node_state_t: record
    ring_value: value_t;
    ring_in_reset: boolean;
    ring_reset_done: boolean;
    commit_crossing: boolean;
    crossing_in_wait: boolean;
    live_sync: boolean;
    ring_landing: boolean;
    core_state: core_state_t;
    core_value: value_t;
    -- the reload found a ring reset under way at the end of its wait and
    -- is retried once ring_busy clears
    retry: boolean;
  end;

var
  node: array [node_t] of node_state_t;
  write_word: word_t;
  commit_word: word_t;
  write_value: value_t;
  host_step: host_step_t;

  core_resets: 0..1;
  core_rst_sync: boolean;

  ring_started: boolean;
  ring_rst_n_low: boolean;
  ring_hold: boolean;
  hold_rose: boolean;
  hold_fell: boolean;
  ring_out_ready: boolean;

function ring_busy(n: node_t): boolean;
begin
  return ring_hold | node[n].ring_landing | !node[n].live_sync;
end;

function ring_finished(): boolean;
begin
  return ring_started & ring_out_ready;
end;

-- copy of the ring side into the core side

procedure copy(n: node_t; reload: boolean; by_commit: boolean);
begin
  if node[n].ring_in_reset then
    error "copy while the ring-side registers are in reset";
  end;
  node[n].core_value := node[n].ring_value;

  if reload then
    if node[n].retry & node[n].ring_value != RESET_VALUE then
      error "a retried reload copies other than the reset values";
    end;
    node[n].retry := false;
    node[n].core_state := core_running;
    if hold_rose then
      if node[n].ring_value != RESET_VALUE & node[n].ring_value != REWRITTEN_VALUE then
        error "reload keeps the committed values although a ring reset reached the node first";
      end;
    else
      if node[n].ring_value = RESET_VALUE | node[n].ring_value = REWRITTEN_VALUE then
        error "reload loads other than the committed values with no ring reset before it";
      end;
    end;
  elsif node[n].ring_value = RESET_VALUE then
    error "commit loads reset values into a core side";
  end;
end;

startstate "committed"
begin
  for n: node_t do
    node[n].ring_value := COMMITTED_VALUE;
    node[n].ring_in_reset := false;
    node[n].ring_reset_done := false;
    node[n].commit_crossing := false;
    node[n].crossing_in_wait := false;
    node[n].live_sync := true;
    node[n].ring_landing := false;
    node[n].core_state := core_running;
    node[n].core_value := COMMITTED_VALUE;
    node[n].retry := false;
  end;
  write_word.alive := false;
  write_word.position := 0;
  write_value := WRITTEN_VALUE;
  commit_word.alive := false;
  commit_word.position := 0;
  host_step := host_idle;

  core_resets := 0;
  core_rst_sync := false;

  ring_started := false;
  ring_rst_n_low := false;
  ring_hold := false;
  hold_rose := false;
  hold_fell := false;
  ring_out_ready := true;
end;

-- host

rule "host writes before the ring reset"
  ring_out_ready & !ring_started & host_step = host_idle
==>
begin
  write_word.alive := true;
  write_word.position := 0;
  write_value := WRITTEN_VALUE;
  host_step := host_wrote;
end;

rule "host commits before the ring reset"
  ring_out_ready & !ring_started & host_step = host_wrote
==>
begin
  commit_word.alive := true;
  commit_word.position := 0;
  host_step := host_committed;
end;

-- every word of the first write and commit has left the ring or been
-- dropped by the time that every ring side has left reset
rule "host rewrites after the ring reset"
  ring_finished()
  & (host_step = host_idle | host_step = host_wrote | host_step = host_committed)
==>
begin
  assert !write_word.alive | write_word.position = NODES "write word left in the ring";
  assert !commit_word.alive | commit_word.position = NODES "commit word left in the ring";
  write_word.alive := true;
  write_word.position := 0;
  write_value := REWRITTEN_VALUE;
  commit_word.alive := false;
  host_step := host_rewrote;
end;

rule "host commits the rewrite"
  ring_out_ready & host_step = host_rewrote
==>
begin
  commit_word.alive := true;
  commit_word.position := 0;
  host_step := host_recommitted;
end;

-- ring words

ruleset n: node_t do
  -- The core side sees ring_live high two core cycles after it rises, and
  -- a retried reload copies a few core cycles later, while the host's first
  -- write after the ring reset reaches a node two ring edges after
  -- ring_out_ready rises at the earliest. So both come first.
  rule "write passes a node"
    write_word.alive & write_word.position = n
    & !(write_value = REWRITTEN_VALUE
        & (!node[n].live_sync | (node[n].retry & node[n].core_state = core_reload_pending)))
  ==>
  begin
    assert !node[n].ring_in_reset "word taken by a node in ring reset";
    node[n].ring_value := write_value;
    write_word.position := n + 1;
  end;

  -- words keep their order on the ring
  rule "commit passes a node"
    commit_word.alive & commit_word.position = n
    & (!write_word.alive | write_word.position > n)
  ==>
  begin
    assert !node[n].ring_in_reset "word taken by a node in ring reset";
    assert !node[n].commit_crossing "second commit while the first is crossing";
    node[n].commit_crossing := true;
    node[n].crossing_in_wait := node[n].core_state = core_waiting;
    commit_word.position := n + 1;
  end;

  -- The toggle changes a ring cycle after ring_live, so the core side sees
  -- ring_live high before a commit that follows a ring reset.
  rule "commit reaches the core side"
    node[n].commit_crossing & node[n].live_sync
  ==>
  begin
    node[n].commit_crossing := false;
    node[n].crossing_in_wait := false;
    if node[n].core_state = core_in_reset | node[n].core_state = core_waiting then
      -- the reload copies the ring side later
    elsif !ring_hold & (!COMMIT_GATED_BY_RING_BUSY | !ring_busy(n)) then
      copy(n, node[n].core_state = core_reload_pending, true);
    end;
  end;
end;

-- core reset alone

-- A core reset that starts while ring_hold is high, or a ring_hold that
-- rises while core_rst_sync is high, is both resets and is left out.
rule "core_rst_n falls"
  core_resets = 0 & (!ring_started | hold_fell)
==>
begin
  core_resets := core_resets + 1;
  core_rst_sync := true;
  for n: node_t do
    node[n].core_state := core_in_reset;
    node[n].core_value := RESET_VALUE;
  end;
end;

rule "core_rst_n rises"
  core_rst_sync
==>
begin
  core_rst_sync := false;
end;

-- the port partition leaves core reset a cycle after the channels
ruleset n: node_t do
  rule "node leaves core reset"
    node[n].core_state = core_in_reset & !core_rst_sync
    & (n != 0 | forall m: node_t do m = 0 | node[m].core_state != core_in_reset end)
  ==>
  begin
    node[n].core_state := core_waiting;
  end;

  -- A commit crosses in at most six core cycles, so only one that passed
  -- the node during the 16-cycle wait can still be crossing at its end.
  rule "reload wait ends"
    node[n].core_state = core_waiting
    & (n != 0 | forall m: node_t do m = 0 | node[m].core_state = core_reload_pending | node[m].core_state = core_running end)
    & (!node[n].commit_crossing | node[n].crossing_in_wait)
  ==>
  begin
    node[n].core_state := core_reload_pending;
    node[n].retry := ring_busy(n);
  end;

  rule "reload"
    node[n].core_state = core_reload_pending & !ring_hold
    & (!RELOAD_WAITS_FOR_LANDING | !ring_busy(n))
  ==>
  begin
    copy(n, true, false);
  end;
end;

-- ring reset alone, of any width

rule "ring_rst_n falls"
  !ring_started & !core_rst_sync
==>
begin
  ring_started := true;
  ring_rst_n_low := true;
  ring_out_ready := false;
end;

rule "ring_rst_n rises"
  ring_rst_n_low
==>
begin
  ring_rst_n_low := false;
end;

rule "ring_hold rises"
  ring_started & !hold_rose
==>
begin
  assert !core_rst_sync "ring_hold rises during core_rst_sync";
  ring_hold := true;
  hold_rose := true;
  for n: node_t do node[n].ring_landing := true; end;
end;

rule "ring_hold falls"
  ring_hold & !ring_rst_n_low
==>
begin
  ring_hold := false;
  hold_fell := true;
  for n: node_t do
    if !node[n].live_sync then node[n].ring_landing := false; end;
  end;
end;

-- The ring side is reset at the fourth ring_clk edge after the fall at the
-- port and the fifth in a channel, well after ring_hold rises and after the
-- copy of any commit that passed the node before its reset.
ruleset n: node_t do
  rule "ring reset lands"
    hold_rose & !node[n].ring_reset_done & !node[n].ring_in_reset
    & !node[n].commit_crossing
    & (n = 0 | node[n = 0 ? 0 : n - 1].ring_reset_done | node[n = 0 ? 0 : n - 1].ring_in_reset)
  ==>
  begin
    node[n].ring_in_reset := true;
    node[n].ring_value := RESET_VALUE;
    if write_word.alive & write_word.position <= n then write_word.alive := false; end;
    if commit_word.alive & commit_word.position <= n then commit_word.alive := false; end;
  end;

  rule "synchronizer sees ring_live low"
    node[n].ring_in_reset & node[n].live_sync
  ==>
  begin
    node[n].live_sync := false;
    if !ring_hold then node[n].ring_landing := false; end;
  end;

  -- ring_live stays low for at least two ring cycles, and ring_hold falls
  -- four core edges after the rise, before any ring side leaves reset
  rule "ring side leaves reset"
    node[n].ring_in_reset & !node[n].live_sync & !ring_rst_n_low & !ring_hold
  ==>
  begin
    node[n].ring_in_reset := false;
    node[n].ring_reset_done := true;
  end;

  rule "synchronizer sees ring_live high"
    node[n].ring_reset_done & !node[n].live_sync
  ==>
  begin
    node[n].live_sync := true;
  end;
end;

rule "ring_out_ready rises"
  ring_started & !ring_out_ready & forall n: node_t do node[n].ring_reset_done end
==>
begin
  ring_out_ready := true;
end;

-- end of the run

rule "rewrite committed everywhere"
  host_step = host_recommitted & commit_word.position = NODES & core_resets = 1
  & forall n: node_t do
      node[n].core_state = core_running & !node[n].commit_crossing & node[n].live_sync
    end
==>
begin
  for n: node_t do
    assert node[n].ring_value = REWRITTEN_VALUE "rewrite lost in a ring side";
    assert node[n].core_value = REWRITTEN_VALUE "rewrite not in a core side";
  end;
end;

invariant "a ring_landing flag outlives its ring reset"
  forall n: node_t do
    node[n].ring_landing -> (ring_started & !(node[n].ring_reset_done & node[n].live_sync))
  end;
