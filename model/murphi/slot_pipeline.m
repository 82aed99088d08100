-- Admission and slot pipeline, cycle by cycle

const
  CONTEXTS: 2;
  SLOTS: 3;
  ENTRIES: 2;
  QUEUE: 3;
  CENTROIDS: 2;
  TAGS: 2;
  EPOCHS: 2;
  TILE_QUERIES: 4;

  -- a centroid equal to the miss being dispatched takes its new slot
  LOOKUP_BYPASS: true;

  -- the waiting register pins the slot of its hit
  WAIT_PIN: true;

  -- the free slot pipeline drops the slot allocated in the same cycle
  ALLOCATION_MASK: true;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  refs_t: 0..QUEUE+1;
  centroid_t: 0..CENTROIDS-1;
  tag_t: 0..TAGS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..TILE_QUERIES;

  -- a group is fixed by its centroid, the tile and the configuration
  group_t: record
    centroid: centroid_t;
    epoch: epoch_t;
  end;

  incoming_t: record
    valid: boolean;
    tag: tag_t;
    expect: group_t;
  end;

  waiting_t: record
    valid: boolean;
    hit: boolean;
    slot: slot_t;
    tag: tag_t;
    expect: group_t;
  end;

  entry_record_t: record
    valid: boolean;
    centroid: centroid_t;
    slot: slot_t;
  end;

  queue_entry_t: record
    tag: tag_t;
    slot: slot_t;
    expect: group_t;
  end;

  head_t: record
    valid: boolean;
    done: boolean;
    tag: tag_t;
    slot: slot_t;
    expect: group_t;
  end;

  pending_t: record
    valid: boolean;
    tag: tag_t;
    slot: slot_t;
    expect: group_t;
    data: group_t;
  end;

  output_entry_t: record
    valid: boolean;
    tag: tag_t;
    expect: group_t;
    data: group_t;
  end;

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_READING, CONTEXT_DRAINING, CONTEXT_WRITING };

  context_record_t: record
    state: context_state_t;
    slot: slot_t;
    result: group_t;
  end;

  phase_t: enum { PHASE_GROUPING, PHASE_BINNING };

  state_t: record
    -- admission
    qry_ready: boolean;
    incoming: incoming_t;
    waiting: waiting_t;
    count: count_t;
    queries_done: boolean;
    -- scoreboard, of one or two entries
    capacity: 1..ENTRIES;
    scoreboard: array [entry_t] of entry_record_t;
    oldest: entry_t;
    -- result buffer
    fifo: array [queue_index_t] of queue_entry_t;
    fifo_count: queue_count_t;
    occupancy: queue_count_t;
    head: head_t;
    pending: pending_t;
    refs: array [slot_t] of refs_t;
    complete: array [slot_t] of boolean;
    memory: array [slot_t] of group_t;
    free_vector: array [slot_t] of boolean;
    free_valid: boolean;
    free_slot: slot_t;
    -- output skid buffer
    grp: output_entry_t;
    spare: output_entry_t;
    in_ready: boolean;
    -- sequencer and collector, abstracted
    contexts: array [context_t] of context_record_t;
    -- binning
    phase: phase_t;
    flush_next: boolean;
    -- references for the checks
    epoch: epoch_t;
    next_tag: tag_t;
    expect_tag: tag_t;
  end;

var
  s: state_t;

function first_free_context(): context_t;
var c: context_t;
begin
  c := 0;
  for i: context_t do
    if s.contexts[CONTEXTS - 1 - i].state = CONTEXT_IDLE then
      c := CONTEXTS - 1 - i;
    end;
  end;
  return c;
end;

function first_writer(): context_t;
var c: context_t;
begin
  c := 0;
  for i: context_t do
    if s.contexts[CONTEXTS - 1 - i].state = CONTEXT_WRITING then
      c := CONTEXTS - 1 - i;
    end;
  end;
  return c;
end;

function table_pins(x: slot_t): boolean;
begin
  return exists e: entry_t do s.scoreboard[e].valid & s.scoreboard[e].slot = x end;
end;

function pinned(x: slot_t): boolean;
begin
  return table_pins(x)
    | (WAIT_PIN & s.waiting.valid & s.waiting.hit & s.waiting.slot = x);
end;

-- slot in use by anything that can still read or write it
function slot_live(x: slot_t): boolean;
begin
  return s.refs[x] != 0
    | table_pins(x)
    | (s.waiting.valid & s.waiting.hit & s.waiting.slot = x)
    | (s.pending.valid & s.pending.slot = x)
    | exists c: context_t do s.contexts[c].state != CONTEXT_IDLE & s.contexts[c].slot = x end;
end;

-- progress choice of one context, three values per context
function context_step(c: context_t; progress: 0..8): 0..2;
begin
  return (c = 0 ? progress % 3 : progress / 3);
end;

procedure clear_incoming(var x: incoming_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.expect;
end;

procedure clear_waiting(var x: waiting_t);
begin
  x.valid := false;
  undefine x.hit;
  undefine x.slot;
  undefine x.tag;
  undefine x.expect;
end;

procedure clear_output(var x: output_entry_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.expect;
  undefine x.data;
end;

procedure clear_head(var x: head_t);
begin
  x.valid := false;
  undefine x.done;
  undefine x.tag;
  undefine x.slot;
  undefine x.expect;
end;

procedure clear_pending(var x: pending_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.slot;
  undefine x.expect;
  undefine x.data;
end;

-- with two centroids only a one-entry scoreboard evicts an entry that is still
-- wanted, and only a two-entry one can hold a centroid twice, so both are run
ruleset capacity: 1..ENTRIES do
startstate
begin
  s.capacity := capacity;
  s.qry_ready := false;
  clear_incoming(s.incoming);
  clear_waiting(s.waiting);
  s.count := 0;
  s.queries_done := false;
  for e: entry_t do
    s.scoreboard[e].valid := false;
    undefine s.scoreboard[e].centroid;
    undefine s.scoreboard[e].slot;
  end;
  s.oldest := 0;
  for i: queue_index_t do
    undefine s.fifo[i];
  end;
  s.fifo_count := 0;
  s.occupancy := 0;
  clear_head(s.head);
  clear_pending(s.pending);
  for x: slot_t do
    s.refs[x] := 0;
    s.complete[x] := false;
    undefine s.memory[x];
    s.free_vector[x] := false;
  end;
  s.free_valid := false;
  undefine s.free_slot;
  clear_output(s.grp);
  clear_output(s.spare);
  s.in_ready := false;
  for c: context_t do
    s.contexts[c].state := CONTEXT_IDLE;
    undefine s.contexts[c].slot;
    undefine s.contexts[c].result;
  end;
  s.phase := PHASE_BINNING;
  s.flush_next := false;
  s.epoch := 0;
  s.next_tag := 0;
  s.expect_tag := 0;
end;
end;

-- one clock cycle: query offers a centroid when below CENTROIDS, grp_ready, the
-- progress of each context (0 hold, 1 next step, 2 straight to the group write)
-- and the binning event (0 none, 1 tile end with the flush in the same cycle,
-- 2 grouping opens, 3 tile end with the flush in the next cycle, as binning
-- registers it); choices that cannot change the next state are left out
ruleset query: 0..CENTROIDS do
ruleset grp_ready: boolean do
ruleset progress: 0..8 do
ruleset event: 0..3 do
  rule "cycle"
    (query = CENTROIDS | s.qry_ready)
    & (!grp_ready | s.grp.valid)
    & forall c: context_t do
        context_step(c, progress) = 0
        | s.contexts[c].state = CONTEXT_READING
        | (s.contexts[c].state = CONTEXT_DRAINING & context_step(c, progress) = 1)
      end
    & ((event = 0)
    | ((event = 1 | event = 3) & s.phase = PHASE_GROUPING & s.queries_done
       & forall c: context_t do s.contexts[c].state != CONTEXT_READING end)
    | (event = 2 & s.phase = PHASE_BINNING & !s.flush_next
       & forall c: context_t do s.contexts[c].state = CONTEXT_IDLE end))
  ==>
  var
    n: state_t;
    grouping_open: boolean;
    tile_start: boolean;
    flush: boolean;
    accept: boolean;
    any_free: boolean;
    free_context: context_t;
    queue_full: boolean;
    dispatch: boolean;
    start: boolean;
    push_slot: slot_t;
    advance: boolean;
    table_hit: boolean;
    table_slot: slot_t;
    bypass: boolean;
    group_valid: boolean;
    writer: context_t;
    issue: boolean;
    head_open: boolean;
    deliver: boolean;
    head_load: boolean;
    in_fire: boolean;
    step: 0..2;
    next_free: array [slot_t] of boolean;
    found: boolean;
  begin
    n := s;

    -- binning
    grouping_open := s.phase = PHASE_GROUPING;
    tile_start := event = 1 | s.flush_next;
    flush := tile_start;

    -- admission
    accept := query < CENTROIDS & s.qry_ready;
    any_free := exists c: context_t do s.contexts[c].state = CONTEXT_IDLE end;
    free_context := first_free_context();
    queue_full := s.occupancy = QUEUE;
    dispatch := s.waiting.valid & !queue_full
      & (s.waiting.hit | (any_free & s.free_valid));
    start := dispatch & !s.waiting.hit;
    advance := s.incoming.valid & (!s.waiting.valid | dispatch);
    if s.waiting.valid & s.waiting.hit then
      push_slot := s.waiting.slot;
    elsif s.free_valid then
      push_slot := s.free_slot;
    else
      undefine push_slot;
    end;

    -- lookup of the input register
    table_hit := false;
    undefine table_slot;
    bypass := false;
    if s.incoming.valid then
      for e: entry_t do
        if s.scoreboard[e].valid & s.scoreboard[e].centroid = s.incoming.expect.centroid then
          assert !table_hit "two scoreboard entries match one centroid";
          table_hit := true;
          table_slot := s.scoreboard[e].slot;
        end;
      end;
      bypass := LOOKUP_BYPASS & start
        & s.waiting.expect.centroid = s.incoming.expect.centroid;
    end;

    -- collector and result memory port
    group_valid := exists c: context_t do s.contexts[c].state = CONTEXT_WRITING end;
    writer := first_writer();
    issue := s.head.valid & s.head.done & !s.pending.valid & s.in_ready & !group_valid;
    head_open := !s.head.valid | issue;
    deliver := s.pending.valid;

    -- output skid buffer
    head_load := !s.grp.valid | grp_ready;
    in_fire := deliver & s.in_ready;
    assert !deliver | s.in_ready "group read while the output cannot take it";

    -- checks on the allocation
    if start then
      assert !slot_live(s.free_slot) "slot allocated while in use";
    end;
    if group_valid then
      assert s.refs[s.contexts[writer].slot] != 0 "group written to an unreferenced slot";
      assert !s.complete[s.contexts[writer].slot] "group written twice";
    end;

    -- checks on the group sent
    if s.grp.valid & grp_ready then
      assert s.grp.tag = s.expect_tag "group sent out of arrival order";
      assert s.grp.data = s.grp.expect "group sent with another centroid's data";
      n.expect_tag := (s.expect_tag + 1) % TAGS;
    end;

    -- input register
    if accept then
      assert !s.incoming.valid | advance "centroid accepted over a full input register";
      n.incoming.valid := true;
      n.incoming.tag := s.next_tag;
      n.incoming.expect.centroid := query;
      n.incoming.expect.epoch := s.epoch;
      n.next_tag := (s.next_tag + 1) % TAGS;
    elsif advance then
      clear_incoming(n.incoming);
    end;

    -- waiting register
    if advance then
      n.waiting.valid := true;
      n.waiting.tag := s.incoming.tag;
      n.waiting.expect := s.incoming.expect;
      if bypass then
        n.waiting.hit := true;
        n.waiting.slot := s.free_slot;
      elsif table_hit then
        n.waiting.hit := true;
        n.waiting.slot := table_slot;
      else
        n.waiting.hit := false;
        undefine n.waiting.slot;
      end;
    elsif dispatch then
      clear_waiting(n.waiting);
    end;

    -- tile query counter and ready
    if !grouping_open then
      n.count := 0;
    elsif accept then
      n.count := s.count + 1;
    end;
    n.qry_ready := grouping_open & !flush & n.count != TILE_QUERIES
      & !(n.incoming.valid & n.waiting.valid);
    n.queries_done := grouping_open & !flush & s.count = TILE_QUERIES
      & !s.incoming.valid & !s.waiting.valid;

    -- scoreboard
    if flush then
      for e: entry_t do
        n.scoreboard[e].valid := false;
        undefine n.scoreboard[e].centroid;
        undefine n.scoreboard[e].slot;
      end;
    elsif start then
      n.scoreboard[s.oldest].valid := true;
      n.scoreboard[s.oldest].centroid := s.waiting.expect.centroid;
      n.scoreboard[s.oldest].slot := s.free_slot;
      n.oldest := (s.oldest + 1) % s.capacity;
    end;

    -- contexts and collector
    for c: context_t do
      step := context_step(c, progress);
      switch s.contexts[c].state
      case CONTEXT_IDLE:
        if start & c = free_context then
          n.contexts[c].state := CONTEXT_READING;
          n.contexts[c].slot := s.free_slot;
          n.contexts[c].result.centroid := s.waiting.expect.centroid;
          n.contexts[c].result.epoch := s.epoch;
        end;
      case CONTEXT_READING:
        if step = 1 then
          n.contexts[c].state := CONTEXT_DRAINING;
        elsif step = 2 then
          n.contexts[c].state := CONTEXT_WRITING;
        end;
      case CONTEXT_DRAINING:
        if step != 0 then
          n.contexts[c].state := CONTEXT_WRITING;
        end;
      case CONTEXT_WRITING:
        if c = writer then
          n.contexts[c].state := CONTEXT_IDLE;
          undefine n.contexts[c].slot;
          undefine n.contexts[c].result;
        end;
      end;
    end;

    -- result memory
    if group_valid then
      n.memory[s.contexts[writer].slot] := s.contexts[writer].result;
      n.complete[s.contexts[writer].slot] := true;
    end;
    if start then
      n.complete[s.free_slot] := false;
    end;

    -- reference counts
    for x: slot_t do
      n.refs[x] := s.refs[x]
        + (dispatch & push_slot = x ? 1 : 0)
        - (deliver & s.pending.slot = x ? 1 : 0);
    end;

    -- output queue, head and read
    if dispatch then
      n.fifo[s.fifo_count].tag := s.waiting.tag;
      n.fifo[s.fifo_count].slot := push_slot;
      n.fifo[s.fifo_count].expect := s.waiting.expect;
      n.fifo_count := s.fifo_count + 1;
    end;
    n.occupancy := s.occupancy + (dispatch ? 1 : 0) - (issue ? 1 : 0);
    if head_open then
      if s.fifo_count > 0 then
        n.head.valid := true;
        n.head.done := false;
        n.head.tag := s.fifo[0].tag;
        n.head.slot := s.fifo[0].slot;
        n.head.expect := s.fifo[0].expect;
        for i: queue_index_t do
          if i + 1 < QUEUE then
            n.fifo[i] := n.fifo[i + 1];
          end;
        end;
        n.fifo_count := n.fifo_count - 1;
        undefine n.fifo[n.fifo_count];
      else
        clear_head(n.head);
      end;
    else
      n.head.done := s.complete[s.head.slot];
    end;
    if issue then
      n.pending.valid := true;
      n.pending.tag := s.head.tag;
      n.pending.slot := s.head.slot;
      n.pending.expect := s.head.expect;
      n.pending.data := s.memory[s.head.slot];
    else
      clear_pending(n.pending);
    end;

    -- free slot pipeline
    for x: slot_t do
      next_free[x] := s.refs[x] = 0 & !pinned(x)
        & !(ALLOCATION_MASK & start & s.free_slot = x);
    end;
    found := false;
    for x: slot_t do
      if !found & s.free_vector[x] & !(ALLOCATION_MASK & start & s.free_slot = x) then
        found := true;
        n.free_slot := x;
      end;
    end;
    n.free_valid := found;
    if !found then
      undefine n.free_slot;
    end;
    for x: slot_t do
      n.free_vector[x] := next_free[x];
    end;

    -- skid buffer
    if head_load then
      if s.spare.valid then
        n.grp := s.spare;
      elsif in_fire then
        n.grp.valid := true;
        n.grp.tag := s.pending.tag;
        n.grp.expect := s.pending.expect;
        n.grp.data := s.pending.data;
      else
        clear_output(n.grp);
      end;
      clear_output(n.spare);
    elsif in_fire then
      n.spare.valid := true;
      n.spare.tag := s.pending.tag;
      n.spare.expect := s.pending.expect;
      n.spare.data := s.pending.data;
    end;
    n.in_ready := !n.spare.valid;

    -- tile and configuration
    n.flush_next := event = 3;
    if event = 1 | event = 3 then
      n.phase := PHASE_BINNING;
    elsif event = 2 then
      n.phase := PHASE_GROUPING;
    end;
    if flush then
      n.epoch := (s.epoch + 1) % EPOCHS;
    end;

    -- forget what an unused slot holds, so equal states merge
    s := n;
    for x: slot_t do
      if !slot_live(x) then
        s.complete[x] := false;
        undefine s.memory[x];
      end;
    end;
  end;
end;
end;
end;
end;

invariant "one scoreboard entry per centroid"
  forall e1: entry_t do forall e2: entry_t do
    e1 = e2 | !s.scoreboard[e1].valid | !s.scoreboard[e2].valid
    | s.scoreboard[e1].centroid != s.scoreboard[e2].centroid
  end end;

invariant "one scoreboard entry per slot"
  forall e1: entry_t do forall e2: entry_t do
    e1 = e2 | !s.scoreboard[e1].valid | !s.scoreboard[e2].valid
    | s.scoreboard[e1].slot != s.scoreboard[e2].slot
  end end;

invariant "offered slot is unused"
  !s.free_valid | !slot_live(s.free_slot);
