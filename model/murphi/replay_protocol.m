-- Replay protocol, message level

const
  CONTEXTS: 2;
  SLOTS: 3;
  ENTRIES: 2;
  QUEUE: 3;
  CENTROIDS: 2;
  TAGS: 4;
  EPOCHS: 3;
  TILE_QUERIES: 4;

  -- a looked-up hit keeps its slot pinned until it is queued
  LOOKUP_PIN: true;

  -- tile start and configuration wait for an empty admission stage
  FLUSH_WAITS: true;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  centroid_t: 0..CENTROIDS-1;
  tag_t: 0..TAGS-1;
  epoch_t: 0..EPOCHS-1;
  admitted_t: 0..TILE_QUERIES;
  pin_count_t: 0..ENTRIES+1;

  -- what a group depends on: the centroid, the tile and the configuration
  group_t: record
    centroid: centroid_t;
    epoch: epoch_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_COMPUTING, SLOT_COMPLETE };

  slot_record_t: record
    state: slot_state_t;
    refs: queue_count_t;
    pins: pin_count_t;
    data: group_t;
  end;

  query_t: record
    valid: boolean;
    looked: boolean;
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

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_READING, CONTEXT_COMPUTED };

  context_record_t: record
    state: context_state_t;
    slot: slot_t;
    result: group_t;
  end;

  group_message_t: record
    valid: boolean;
    slot: slot_t;
    data: group_t;
  end;

  queue_entry_t: record
    tag: tag_t;
    slot: slot_t;
    expect: group_t;
  end;

  offer_t: record
    valid: boolean;
    slot: slot_t;
  end;

  phase_t: enum { PHASE_GROUPING, PHASE_BINNING };

var
  incoming: query_t;
  waiting: query_t;
  admitted: admitted_t;
  next_tag: tag_t;
  offer: offer_t;
  scoreboard: array [entry_t] of entry_record_t;
  oldest: entry_t;
  slots: array [slot_t] of slot_record_t;
  contexts: array [context_t] of context_record_t;
  groups: array [context_t] of group_message_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;
  expect_tag: tag_t;
  epoch: epoch_t;
  phase: phase_t;

-- slot bookkeeping, one procedure per message the result buffer takes

procedure release_if_unused(s: slot_t);
begin
  if slots[s].refs = 0 & slots[s].pins = 0 then
    if slots[s].state = SLOT_COMPUTING then
      error "computing slot lost its last reference";
    end;
    slots[s].state := SLOT_FREE;
    undefine slots[s].data;
  end;
end;

procedure take_pin(s: slot_t);
begin
  if slots[s].state = SLOT_FREE then
    error "pin taken on a free slot";
  end;
  slots[s].pins := slots[s].pins + 1;
end;

procedure drop_pin(s: slot_t);
begin
  if slots[s].pins = 0 then
    error "pin released on an unpinned slot";
  end;
  slots[s].pins := slots[s].pins - 1;
  release_if_unused(s);
end;

procedure take_reference(s: slot_t);
begin
  if slots[s].state = SLOT_FREE then
    error "replay queued on a free slot";
  end;
  slots[s].refs := slots[s].refs + 1;
end;

procedure allocate(s: slot_t);
begin
  if slots[s].state != SLOT_FREE | slots[s].refs != 0 | slots[s].pins != 0 then
    error "slot allocated while in use";
  end;
  slots[s].state := SLOT_COMPUTING;
  slots[s].refs := 1;
end;

procedure complete(s: slot_t; data: group_t);
begin
  if slots[s].state != SLOT_COMPUTING then
    error "group written to a slot that is not computing";
  end;
  slots[s].state := SLOT_COMPLETE;
  slots[s].data := data;
end;

procedure push(tag: tag_t; s: slot_t; expect: group_t);
begin
  queue[queue_count].tag := tag;
  queue[queue_count].slot := s;
  queue[queue_count].expect := expect;
  queue_count := queue_count + 1;
end;

procedure flush();
begin
  for e: entry_t do
    if scoreboard[e].valid then
      drop_pin(scoreboard[e].slot);
    end;
    scoreboard[e].valid := false;
    undefine scoreboard[e].centroid;
    undefine scoreboard[e].slot;
  end;
  epoch := (epoch + 1) % EPOCHS;
end;

procedure clear_query(var q: query_t);
begin
  q.valid := false;
  q.looked := false;
  q.hit := false;
  undefine q.slot;
  undefine q.tag;
  undefine q.expect;
end;

function admission_empty(): boolean;
begin
  return !incoming.valid & !waiting.valid;
end;

function grouping_drained(): boolean;
begin
  return forall c: context_t do
    contexts[c].state = CONTEXT_IDLE & !groups[c].valid
  end;
end;

function pins_expected(s: slot_t): pin_count_t;
var n: pin_count_t;
begin
  n := 0;
  for e: entry_t do
    if scoreboard[e].valid & scoreboard[e].slot = s then
      n := n + 1;
    end;
  end;
  if LOOKUP_PIN & incoming.valid & incoming.hit & incoming.slot = s then
    n := n + 1;
  end;
  if LOOKUP_PIN & waiting.valid & waiting.hit & waiting.slot = s then
    n := n + 1;
  end;
  return n;
end;

function refs_expected(s: slot_t): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count & queue[i].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  clear_query(incoming);
  clear_query(waiting);
  admitted := 0;
  next_tag := 0;
  offer.valid := false;
  undefine offer.slot;
  for e: entry_t do
    scoreboard[e].valid := false;
    undefine scoreboard[e].centroid;
    undefine scoreboard[e].slot;
  end;
  oldest := 0;
  for s: slot_t do
    slots[s].state := SLOT_FREE;
    slots[s].refs := 0;
    slots[s].pins := 0;
    undefine slots[s].data;
  end;
  for c: context_t do
    contexts[c].state := CONTEXT_IDLE;
    undefine contexts[c].slot;
    undefine contexts[c].result;
    groups[c].valid := false;
    undefine groups[c].slot;
    undefine groups[c].data;
  end;
  for i: queue_index_t do
    undefine queue[i];
  end;
  queue_count := 0;
  expect_tag := 0;
  epoch := 0;
  phase := PHASE_GROUPING;
end;

-- centroid arrives
ruleset centroid: centroid_t do
  rule "arrive"
    phase = PHASE_GROUPING & !incoming.valid & admitted < TILE_QUERIES
  ==>
  begin
    incoming.valid := true;
    incoming.looked := false;
    incoming.hit := false;
    incoming.tag := next_tag;
    incoming.expect.centroid := centroid;
    incoming.expect.epoch := epoch;
    next_tag := (next_tag + 1) % TAGS;
    admitted := admitted + 1;
  end;
end;

-- scoreboard lookup, possibly ahead of the dispatch of the centroid before it
rule "lookup miss"
  incoming.valid & !incoming.looked
  & !exists e: entry_t do
       scoreboard[e].valid & scoreboard[e].centroid = incoming.expect.centroid
     end
==>
begin
  incoming.looked := true;
end;

-- any matching entry may answer, since duplicates hold equal groups
ruleset e: entry_t do
  rule "lookup hit"
    incoming.valid & !incoming.looked
    & scoreboard[e].valid & scoreboard[e].centroid = incoming.expect.centroid
  ==>
  begin
    incoming.looked := true;
    incoming.hit := true;
    incoming.slot := scoreboard[e].slot;
    if LOOKUP_PIN then
      take_pin(incoming.slot);
    end;
  end;
end;

-- looked-up centroid enters the waiting register
rule "wait"
  incoming.valid & incoming.looked & !waiting.valid
==>
begin
  waiting := incoming;
  clear_query(incoming);
end;

-- hit: queue a replay of the pinned slot
rule "dispatch hit"
  waiting.valid & waiting.hit & queue_count < QUEUE
==>
begin
  take_reference(waiting.slot);
  push(waiting.tag, waiting.slot, waiting.expect);
  if LOOKUP_PIN then
    drop_pin(waiting.slot);
  end;
  clear_query(waiting);
end;

-- miss: context, offered slot and queue entry, then replace the oldest entry
ruleset c: context_t do
  rule "dispatch miss"
    waiting.valid & !waiting.hit & queue_count < QUEUE & offer.valid
    & contexts[c].state = CONTEXT_IDLE
  ==>
  var s: slot_t;
  begin
    s := offer.slot;
    offer.valid := false;
    undefine offer.slot;
    allocate(s);
    push(waiting.tag, s, waiting.expect);
    contexts[c].state := CONTEXT_READING;
    contexts[c].slot := s;
    contexts[c].result := waiting.expect;
    contexts[c].result.epoch := epoch;
    if scoreboard[oldest].valid then
      drop_pin(scoreboard[oldest].slot);
    end;
    scoreboard[oldest].valid := true;
    scoreboard[oldest].centroid := waiting.expect.centroid;
    scoreboard[oldest].slot := s;
    take_pin(s);
    oldest := (oldest + 1) % ENTRIES;
    clear_query(waiting);
  end;
end;

-- result buffer offers a free slot
ruleset s: slot_t do
  rule "offer"
    !offer.valid & slots[s].state = SLOT_FREE
  ==>
  begin
    offer.valid := true;
    offer.slot := s;
  end;
end;

-- context issues its last table and bank read
ruleset c: context_t do
  rule "reads done"
    contexts[c].state = CONTEXT_READING
  ==>
  begin
    contexts[c].state := CONTEXT_COMPUTED;
  end;
end;

-- collector takes the finished group and frees the context
ruleset c: context_t do
  rule "finish"
    contexts[c].state = CONTEXT_COMPUTED & !groups[c].valid
  ==>
  begin
    groups[c].valid := true;
    groups[c].slot := contexts[c].slot;
    groups[c].data := contexts[c].result;
    contexts[c].state := CONTEXT_IDLE;
    undefine contexts[c].slot;
    undefine contexts[c].result;
  end;
end;

-- group written to its slot, in any order among contexts
ruleset c: context_t do
  rule "complete"
    groups[c].valid
  ==>
  begin
    complete(groups[c].slot, groups[c].data);
    groups[c].valid := false;
    undefine groups[c].slot;
    undefine groups[c].data;
  end;
end;

-- queue head leaves once its slot is complete
rule "send"
  queue_count > 0 & slots[queue[0].slot].state = SLOT_COMPLETE
==>
var s: slot_t;
begin
  s := queue[0].slot;
  assert queue[0].tag = expect_tag "group sent out of arrival order";
  assert slots[s].data = queue[0].expect "group sent with another centroid's data";
  expect_tag := (expect_tag + 1) % TAGS;
  slots[s].refs := slots[s].refs - 1;
  release_if_unused(s);
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- tile ends once every centroid is admitted and every read issued
rule "tile start"
  phase = PHASE_GROUPING & admitted = TILE_QUERIES
  & (admission_empty() | !FLUSH_WAITS)
  & forall c: context_t do contexts[c].state != CONTEXT_READING end
==>
begin
  flush();
  admitted := 0;
  phase := PHASE_BINNING;
end;

-- new configuration takes effect in IDLE once grouping has drained
rule "configuration"
  phase = PHASE_BINNING & grouping_drained()
==>
begin
  flush();
end;

-- next tile's grouping opens after its binning
rule "grouping open"
  phase = PHASE_BINNING & grouping_drained()
==>
begin
  phase := PHASE_GROUPING;
end;

invariant "one scoreboard entry per slot"
  forall e1: entry_t do forall e2: entry_t do
    e1 = e2 | !scoreboard[e1].valid | !scoreboard[e2].valid
    | scoreboard[e1].slot != scoreboard[e2].slot
  end end;

invariant "pins match the scoreboard and the lookups"
  forall s: slot_t do slots[s].pins = pins_expected(s) end;

invariant "references match the queue"
  forall s: slot_t do slots[s].refs = refs_expected(s) end;

liveness "everything drains"
  admission_empty() & queue_count = 0 & grouping_drained();
