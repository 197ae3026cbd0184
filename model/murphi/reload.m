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
  -- ring_landing ends by itself after a pulse that the ring side never saw
  LANDING_BOUNDED: true;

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
    stage_value: value_t;
    stage_current: boolean;
    commit_wait: boolean;
    load_request: boolean;
    core_state: core_state_t;
    core_value: value_t;
    -- the host's commit of the rewrite was dropped at a running node
    rewrite_dropped: boolean;
    -- the reload found no current stage or a ring reset under way at the
    -- end of its wait, or lost its copy to ring_hold, and is retried at a
    -- stage load once ring_busy clears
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
  -- the pulse was narrower than the ring_clk synchronizer takes, so only
  -- ring_hold shows it and no ring side is reset
  core_side_only: boolean;
  ring_rst_n_low: boolean;
  ring_hold: boolean;
  hold_rose: boolean;
  hold_fell: boolean;
  ring_out_ready: boolean;

function ring_busy(n: node_t): boolean;
begin
  return ring_hold | node[n].ring_landing | !node[n].live_sync;
end;

function reload_blocked(n: node_t): boolean;
begin
  return RELOAD_WAITS_FOR_LANDING ? ring_busy(n) : ring_hold;
end;

function commit_blocked(n: node_t): boolean;
begin
  return COMMIT_GATED_BY_RING_BUSY ? ring_busy(n) : ring_hold;
end;

function ring_finished(): boolean;
begin
  return ring_started & ring_out_ready;
end;

function words_out(): boolean;
begin
  return (!write_word.alive | write_word.position = NODES)
         & (!commit_word.alive | commit_word.position = NODES);
end;

-- copy of the stage into the core side

procedure copy(n: node_t; reload: boolean);
var value: value_t;
begin
  if node[n].ring_in_reset then
    error "copy while the ring-side registers are in reset";
  end;
  value := node[n].stage_value;
  node[n].core_value := value;

  if reload then
    if node[n].retry & !core_side_only & value != RESET_VALUE then
      error "a retried reload copies other than the reset values";
    end;
    node[n].retry := false;
    node[n].core_state := core_running;
    if hold_rose & core_side_only then
      if value = RESET_VALUE then
        error "reload loads reset values although no ring side was reset";
      end;
    elsif hold_rose then
      if value != RESET_VALUE & value != REWRITTEN_VALUE then
        error "reload keeps the committed values although a ring reset reached the node first";
      end;
    else
      if value = RESET_VALUE | value = REWRITTEN_VALUE then
        error "reload loads other than the committed values with no ring reset before it";
      end;
    end;
  elsif value = RESET_VALUE then
    error "commit loads reset values into a core side";
  end;
end;

procedure drop_commit(n: node_t);
begin
  if host_step = host_recommitted then node[n].rewrite_dropped := true; end;
end;

-- ring_busy rises
procedure busy_clears(n: node_t);
begin
  node[n].stage_current := false;
  if node[n].commit_wait & (COMMIT_GATED_BY_RING_BUSY | ring_hold) then
    node[n].commit_wait := false;
    drop_commit(n);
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
    node[n].stage_value := COMMITTED_VALUE;
    node[n].stage_current := true;
    node[n].commit_wait := false;
    node[n].load_request := false;
    node[n].core_state := core_running;
    node[n].core_value := COMMITTED_VALUE;
    node[n].retry := false;
    node[n].rewrite_dropped := false;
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
  core_side_only := false;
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

-- Every word of the first write and commit has left the ring or been
-- dropped by the time that every ring side has left reset. After a pulse
-- that reset no ring side the words come out, and the host waits for them.
-- ring_hold rises two core edges after the fall, and a commit crosses and
-- is copied within a few core cycles, both before the rewrite reaches a
-- node.
rule "host rewrites after the ring reset"
  ring_finished() & hold_rose
  & (host_step = host_idle | host_step = host_wrote | host_step = host_committed)
  & (!core_side_only | words_out())
  & forall n: node_t do !node[n].commit_crossing & !node[n].commit_wait end
==>
begin
  assert words_out() "word of the first write or commit left in the ring";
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
  -- The stage samples the ring side between two ring edges, so it has taken
  -- the last change at a node before the next word passes the node.
  -- After a ring reset the core side sees ring_live high two core cycles
  -- after it rises and the stage loads at the next ring edge, and a retried
  -- reload copies then, while the host's first write reaches a node two ring
  -- edges after ring_out_ready rises at the earliest. So all three come first.
  rule "write passes a node"
    write_word.alive & write_word.position = n
    & node[n].stage_value = node[n].ring_value
    & !(write_value = REWRITTEN_VALUE & !core_side_only
        & (!node[n].live_sync | !node[n].stage_current
           | (node[n].retry & node[n].core_state = core_reload_pending)))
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
    & node[n].stage_value = node[n].ring_value
  ==>
  begin
    assert !node[n].ring_in_reset "word taken by a node in ring reset";
    assert !node[n].commit_crossing "second commit while the first is crossing";
    node[n].commit_crossing := true;
    node[n].crossing_in_wait := node[n].core_state = core_waiting;
    commit_word.position := n + 1;
  end;

  -- The toggle changes a ring cycle after ring_live, so the core side sees
  -- ring_live high before a commit that follows a ring reset. The copy waits
  -- in commit_wait for the stage that samples the ring edge of the commit.
  rule "commit reaches the core side"
    node[n].commit_crossing & node[n].live_sync
  ==>
  begin
    node[n].commit_crossing := false;
    node[n].crossing_in_wait := false;
    if node[n].core_state = core_in_reset | node[n].core_state = core_waiting then
      -- the reload copies the stage later
    elsif !commit_blocked(n) then
      node[n].commit_wait := true;
    else
      drop_commit(n);
    end;
  end;
end;

-- core-side stage

-- A stage load that changes nothing and serves no copy is left out. The
-- ring-side reset clears the marker, which moves at that edge only if it
-- was set, so the stage may take the reset values once.
ruleset n: node_t do
  rule "stage samples the ring side"
    node[n].stage_value != node[n].ring_value
    | (!node[n].ring_in_reset
       & ((!ring_busy(n) & !node[n].stage_current)
          | node[n].commit_wait
          | (node[n].core_state = core_reload_pending & !node[n].load_request
             & !reload_blocked(n))))
  ==>
  begin
    node[n].stage_value := node[n].ring_value;
    if node[n].ring_in_reset then
      -- the marker stops
    else
      if !ring_busy(n) then
        node[n].stage_current := true;
      end;
      if node[n].core_state = core_reload_pending & !reload_blocked(n) then
        node[n].load_request := true;
      end;
      if node[n].commit_wait then
        node[n].commit_wait := false;
        if commit_blocked(n) then
          drop_commit(n);
        else
          node[n].load_request := true;
        end;
      end;
    end;
  end;

  -- the copy comes at the edge after the request unless ring_hold has risen
  rule "core_load"
    node[n].load_request
  ==>
  begin
    node[n].load_request := false;
    copy(n, node[n].core_state = core_reload_pending);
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
    node[n].commit_wait := false;
    node[n].load_request := false;
    node[n].retry := false;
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
  -- At the end the reload copies the stage if it is current and the node
  -- is not busy, and otherwise waits for a later stage load.
  rule "reload wait ends"
    node[n].core_state = core_waiting
    & (n != 0 | forall m: node_t do m = 0 | node[m].core_state = core_reload_pending | node[m].core_state = core_running end)
    & (!node[n].commit_crossing | node[n].crossing_in_wait)
  ==>
  begin
    node[n].core_state := core_reload_pending;
    if !reload_blocked(n) & node[n].stage_current then
      node[n].load_request := true;
    else
      node[n].retry := true;
    end;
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

rule "ring_rst_n gives a pulse that only the core side sees"
  !ring_started & !core_rst_sync
==>
begin
  ring_started := true;
  core_side_only := true;
  ring_rst_n_low := true;
end;

rule "ring_rst_n rises"
  ring_rst_n_low
==>
begin
  ring_rst_n_low := false;
end;

-- a copy requested before the rise is dropped
rule "ring_hold rises"
  ring_started & !hold_rose
==>
begin
  assert !core_rst_sync "ring_hold rises during core_rst_sync";
  ring_hold := true;
  hold_rose := true;
  for n: node_t do
    node[n].ring_landing := true;
    busy_clears(n);
    if node[n].load_request then
      node[n].load_request := false;
      if node[n].core_state = core_reload_pending then
        node[n].retry := true;
      else
        drop_commit(n);
      end;
    end;
  end;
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

-- The count of ring_landing runs from the fall of ring_hold and covers the
-- ring-side reset at the fifth ring_clk edge after the fall of ring_rst_n at
-- the fastest core_clk, so it runs out only where no ring-side reset is to
-- come. Where one comes, ring_live seen low clears it first.
ruleset n: node_t do
  rule "ring_landing runs out"
    LANDING_BOUNDED & node[n].ring_landing & !ring_hold
    & (core_side_only | node[n].ring_reset_done)
  ==>
  begin
    node[n].ring_landing := false;
  end;
end;

-- The ring side is reset at the fourth ring_clk edge after the fall at the
-- port and the fifth in a channel, well after ring_hold rises and after the
-- copy of any commit that passed the node before its reset.
ruleset n: node_t do
  rule "ring reset lands"
    hold_rose & !core_side_only
    & !node[n].ring_reset_done & !node[n].ring_in_reset
    & !node[n].commit_crossing & !node[n].commit_wait & !node[n].load_request
    & node[n].stage_value = node[n].ring_value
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
    busy_clears(n);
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
      node[n].core_state = core_running & !node[n].commit_crossing
      & !node[n].commit_wait & !node[n].load_request & node[n].live_sync
    end
==>
begin
  for n: node_t do
    assert node[n].ring_value = REWRITTEN_VALUE "rewrite lost in a ring side";
    assert node[n].core_value = REWRITTEN_VALUE | (core_side_only & node[n].rewrite_dropped)
      "rewrite not in a core side";
  end;
end;

invariant "a ring_landing flag outlives its ring reset"
  forall n: node_t do
    node[n].ring_landing -> (ring_started & !(node[n].ring_reset_done & node[n].live_sync))
  end;
