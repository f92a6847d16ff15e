const
  SLOTS: 2;
  SHARD_IDS: 2;
  CAPACITY: 2;
  RESULTS: 2;
  CANDIDATES: 2;
  QUERIES: 2;
  BEATS: 2;
  EMPTY: 2;
  QUEUE_DEPTH: 2;
  PATH_DEPTH: 3;
  STRAYS: 1;
  TOGGLES: 1;

  -- design rules, each 1 as specified; the broken targets set one to 0
  LATE_DROP: 1;
  COPY_GATE: 1;
  IDLE_WAITS_CLEAR: 1;
  COPY_WAITS_LOADER: 1;

type
  slot_t: scalarset(SLOTS);
  shard_t: 0..SHARD_IDS-1;
  shards_t: 1..SHARD_IDS;
  dist_t: 0..EMPTY;
  tag_t: 0..QUERIES;
  fill_t: 0..CAPACITY;
  leaf_t: 0..CAPACITY-1;
  beat_t: 0..BEATS-1;
  index_t: 0..CANDIDATES+STRAYS;

  -- ghost identity of a candidate: its query and its order within the query
  vid_t: record
    tag: tag_t;
    index: index_t;
  end;

  kind_t: enum { OP_INIT, OP_CAND, OP_DONE, OP_BOTH };

  op_t: record
    kind: kind_t;
    slot: slot_t;
    shard: shard_t;
    dist: dist_t;
    vid: vid_t;
    shards: shards_t;
    tag: tag_t;
  end;

  leaf_entry_t: record
    dist: dist_t;
    vid: vid_t;
  end;

  engine_state_t: enum { FREE, ACTIVE, COMPLETE };

  engine_slot_t: record
    state: engine_state_t;
    leaf: array [leaf_t] of leaf_entry_t;
    fill: fill_t;
    done: array [shard_t] of boolean;
    shards: shards_t;
    tag: tag_t;
  end;

  path_kind_t: enum { PATH_BOUND, PATH_COMPLETE };

  path_entry_t: record
    kind: path_kind_t;
    slot: slot_t;
    bound: dist_t;
    tag: tag_t;
  end;

  job_t: record
    slot: slot_t;
    fill: fill_t;
    tag: tag_t;
  end;

  buffer_t: record
    slot: slot_t;
    tag: tag_t;
    kept: 0..RESULTS;
    sent: 0..RESULTS;
    vid: array [0..RESULTS-1] of vid_t;
  end;

var
  -- host registers and synchronizer
  host_enable: boolean;
  host_shards: shards_t;
  toggles: 0..TOGGLES;
  sync_enable: boolean;
  copy_taken: boolean;
  copy_shards: shards_t;

  -- query source
  next_tag: 1..QUERIES+1;
  query_active: boolean;
  query_slot: slot_t;
  query_beat: beat_t;
  query_tag: tag_t;

  -- loader
  hold_valid: boolean;
  hold_slot: slot_t;
  hold_beat: beat_t;
  hold_tag: tag_t;
  partial: boolean;
  query_vector: array [slot_t] of array [beat_t] of tag_t;

  -- ingress filter
  active: array [slot_t] of boolean;
  bound: array [slot_t] of dist_t;
  filter_tag: array [slot_t] of tag_t;

  -- shards
  shard_live: array [slot_t] of boolean;
  shard_tag: array [slot_t] of tag_t;
  shard_count: array [slot_t] of shards_t;
  shard_sent: array [slot_t] of index_t;
  shard_done: array [slot_t] of array [shard_t] of boolean;
  strays: 0..STRAYS;

  -- candidate queue
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  queue_count: 0..QUEUE_DEPTH;

  -- insertion engine and the bound path to the west edge
  engine: array [slot_t] of engine_slot_t;
  path: array [0..PATH_DEPTH-1] of path_entry_t;
  path_count: 0..PATH_DEPTH;

  -- bound broadcaster and bound port
  last_sent: array [slot_t] of dist_t;
  current: array [slot_t] of dist_t;
  pending: array [slot_t] of boolean;
  broadcaster_tag: array [slot_t] of tag_t;
  bound_valid: boolean;
  bound_slot: slot_t;
  bound_value: dist_t;
  bound_tag: tag_t;

  -- re-rank and sorter
  jobs: array [0..SLOTS-1] of job_t;
  job_count: 0..SLOTS;
  buffers: array [0..1] of buffer_t;
  buffer_count: 0..2;

  -- result port
  result_valid: boolean;
  result_slot: slot_t;
  result_tag: tag_t;
  result_vid: vid_t;
  result_empty: boolean;
  result_last: boolean;

  -- ghost state for the checks
  owner: array [slot_t] of tag_t;
  results_done: array [slot_t] of boolean;
  snapshot: array [slot_t] of array [leaf_t] of vid_t;
  snapshot_fill: array [slot_t] of fill_t;
  query_shards: array [1..QUERIES] of shards_t;
  query_records: array [1..QUERIES] of 0..RESULTS;
  query_last: array [1..QUERIES] of boolean;


function lawful(s: slot_t; h: shard_t; kind: kind_t): boolean;
begin
  return h < shard_count[s] & !shard_done[s][h]
       & (kind = OP_DONE | shard_sent[s] < CANDIDATES);
end;

-- the records a shard may send against the rules: a candidate after its own
-- shard-done, a repeated shard-done, or a shard-done from a shard outside SHARDS
function stray(s: slot_t; h: shard_t; kind: kind_t): boolean;
begin
  return (kind = OP_CAND & h < shard_count[s] & shard_done[s][h])
       | (kind = OP_DONE & (h >= shard_count[s] | shard_done[s][h]));
end;

function slot_idle(s: slot_t): boolean;
begin
  return results_done[s]
       & !pending[s]
       & !(bound_valid & bound_slot = s)
       & (IDLE_WAITS_CLEAR = 0 | !active[s]);
end;

function all_idle(): boolean;
begin
  return forall s: slot_t do slot_idle(s) endforall;
end;

function worst_leaf(s: slot_t): leaf_t;
var w: leaf_t;
begin
  if engine[s].fill < CAPACITY then
    return engine[s].fill;
  endif;
  w := 0;
  for l: leaf_t do
    if engine[s].leaf[l].dist > engine[s].leaf[w].dist then
      w := l;
    endif;
  endfor;
  return w;
end;

function tree_bound(s: slot_t): dist_t;
begin
  if engine[s].fill < CAPACITY then
    return EMPTY;
  endif;
  return engine[s].leaf[worst_leaf(s)].dist;
end;

function done_count(s: slot_t): 0..SHARD_IDS;
var n: 0..SHARD_IDS;
begin
  n := 0;
  for h: shard_t do
    if engine[s].done[h] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure queue_push(op: op_t);
begin
  assert queue_count < QUEUE_DEPTH "candidate queue overflow";
  queue[queue_count] := op;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure path_push(kind: path_kind_t; s: slot_t; b: dist_t; tag: tag_t);
begin
  path[path_count].kind := kind;
  path[path_count].slot := s;
  if kind = PATH_BOUND then
    path[path_count].bound := b;
  endif;
  path[path_count].tag := tag;
  path_count := path_count + 1;
end;

procedure buffer_pop();
begin
  buffers[0] := buffers[1];
  undefine buffers[1];
  buffer_count := buffer_count - 1;
end;

-- candidate insertion and the bound it leaves
procedure insert(s: slot_t; d: dist_t; v: vid_t);
var w: leaf_t; before: dist_t; after: dist_t;
begin
  before := tree_bound(s);
  w := worst_leaf(s);
  if engine[s].fill < CAPACITY then
    engine[s].leaf[w].dist := d;
    engine[s].leaf[w].vid := v;
    engine[s].fill := engine[s].fill + 1;
  elsif d < engine[s].leaf[w].dist then
    engine[s].leaf[w].dist := d;
    engine[s].leaf[w].vid := v;
  endif;
  after := tree_bound(s);
  if after < before then
    path_push(PATH_BOUND, s, after, engine[s].tag);
  endif;
end;

procedure shard_done_op(s: slot_t; h: shard_t; tag: tag_t);
begin
  if h >= engine[s].shards | engine[s].done[h] then
    cover "shard-done error ignored" true;
    return;
  endif;
  engine[s].done[h] := true;
  if done_count(s) = engine[s].shards then
    for i: shard_t do
      assert i >= shard_count[s] | shard_done[s][i] "completion before every shard of the query reported";
    endfor;
    cover "query completed with fill 0" engine[s].fill = 0;
    engine[s].state := COMPLETE;
    undefine snapshot[s];
    for l: leaf_t do
      if l < engine[s].fill then
        snapshot[s][l] := engine[s].leaf[l].vid;
      endif;
    endfor;
    snapshot_fill[s] := engine[s].fill;
    path_push(PATH_COMPLETE, s, 0, tag);
    jobs[job_count].slot := s;
    jobs[job_count].fill := engine[s].fill;
    jobs[job_count].tag := tag;
    job_count := job_count + 1;
  endif;
end;

startstate "reset"
begin
  host_enable := true;
  host_shards := 1;
  toggles := TOGGLES;
  sync_enable := true;
  copy_taken := true;
  copy_shards := 1;

  next_tag := 1;
  query_active := false;
  undefine query_slot;
  undefine query_beat;
  undefine query_tag;

  hold_valid := false;
  undefine hold_slot;
  undefine hold_beat;
  undefine hold_tag;
  partial := false;
  for s: slot_t do
    for b: beat_t do
      query_vector[s][b] := 0;
    endfor;
  endfor;

  for s: slot_t do
    active[s] := false;
    bound[s] := EMPTY;
    filter_tag[s] := 0;
    shard_live[s] := false;
    undefine shard_tag[s];
    undefine shard_count[s];
    undefine shard_sent[s];
    undefine shard_done[s];
    engine[s].state := FREE;
    undefine engine[s].leaf;
    undefine engine[s].fill;
    undefine engine[s].done;
    undefine engine[s].shards;
    undefine engine[s].tag;
    last_sent[s] := EMPTY;
    current[s] := EMPTY;
    pending[s] := false;
    broadcaster_tag[s] := 0;
    owner[s] := 0;
    results_done[s] := true;
    undefine snapshot[s];
    undefine snapshot_fill[s];
  endfor;
  strays := STRAYS;

  undefine queue;
  queue_count := 0;
  undefine path;
  path_count := 0;

  bound_valid := false;
  undefine bound_slot;
  undefine bound_value;
  undefine bound_tag;

  undefine jobs;
  job_count := 0;
  undefine buffers;
  buffer_count := 0;

  result_valid := false;
  undefine result_slot;
  undefine result_tag;
  undefine result_vid;
  undefine result_empty;
  undefine result_last;

  undefine query_shards;
  for t := 1 to QUERIES do
    query_records[t] := 0;
    query_last[t] := false;
  endfor;
end;

-- configuration

rule "host clears ENABLE"
  host_enable & toggles > 0 & !(query_active & query_beat = 0)
==>
begin
  host_enable := false;
  toggles := toggles - 1;
end;

rule "host writes SHARDS"
  !host_enable & !sync_enable
==>
begin
  cover "SHARDS written with a query live" exists s: slot_t do !results_done[s] endexists;
  host_shards := SHARD_IDS + 1 - host_shards;
end;

rule "host sets ENABLE"
  !host_enable
==>
begin
  host_enable := true;
end;

rule "enable synchronizer"
  sync_enable != host_enable
==>
begin
  sync_enable := host_enable;
  if sync_enable then
    copy_taken := false;
  endif;
end;

rule "configuration copy"
  sync_enable & !copy_taken & all_idle()
  & (COPY_WAITS_LOADER = 0 | (!hold_valid & !partial))
==>
begin
  copy_shards := host_shards;
  copy_taken := true;
end;

-- query source and loader

ruleset s: slot_t do
  rule "host presents a query"
    !query_active & host_enable & next_tag <= QUERIES
  ==>
  begin
    query_active := true;
    query_slot := s;
    query_beat := 0;
    query_tag := next_tag;
    query_shards[next_tag] := host_shards;
    next_tag := next_tag + 1;
  end;
endruleset;

rule "loader accepts a beat"
  query_active & !hold_valid
  & (query_beat > 0 | (sync_enable & (copy_taken | COPY_GATE = 0)))
==>
begin
  hold_valid := true;
  hold_slot := query_slot;
  hold_beat := query_beat;
  hold_tag := query_tag;
  if query_beat = BEATS-1 then
    query_active := false;
    undefine query_slot;
    undefine query_beat;
    undefine query_tag;
  else
    query_beat := query_beat + 1;
  endif;
end;

rule "loader writes a beat"
  hold_valid & slot_idle(hold_slot)
  & (hold_beat < BEATS-1 | queue_count < QUEUE_DEPTH)
==>
var s: slot_t; op: op_t;
begin
  s := hold_slot;
  assert results_done[s] "query vector written while the slot is owned";
  query_vector[s][hold_beat] := hold_tag;

  if hold_beat < BEATS-1 then
    partial := true;
  else
    -- slot init: filter and broadcaster reset and the init enters the queue in this step
    partial := false;
    active[s] := true;
    bound[s] := EMPTY;
    filter_tag[s] := hold_tag;
    last_sent[s] := EMPTY;
    current[s] := EMPTY;
    pending[s] := false;
    broadcaster_tag[s] := hold_tag;
    undefine op;
    op.kind := OP_INIT;
    op.slot := s;
    op.shards := copy_shards;
    op.tag := hold_tag;
    queue_push(op);
    owner[s] := hold_tag;
    results_done[s] := false;
    undefine snapshot[s];
    undefine snapshot_fill[s];
    shard_live[s] := true;
    shard_tag[s] := hold_tag;
    shard_count[s] := query_shards[hold_tag];
    shard_sent[s] := 0;
    for h: shard_t do
      shard_done[s][h] := false;
    endfor;
  endif;

  hold_valid := false;
  undefine hold_slot;
  undefine hold_beat;
  undefine hold_tag;
end;

-- shards and ingress filter

ruleset s: slot_t; h: shard_t; kind: kind_t; d: 0..EMPTY-1 do
  rule "shard sends a record"
    shard_live[s] & kind != OP_INIT & queue_count < QUEUE_DEPTH
    & (kind = OP_DONE -> d = 0)
    & (lawful(s, h, kind) | (strays > 0 & stray(s, h, kind)))
  ==>
  var op: op_t; has_cand: boolean; has_done: boolean;
  begin
    has_cand := kind = OP_CAND | kind = OP_BOTH;
    has_done := kind = OP_DONE | kind = OP_BOTH;
    if !lawful(s, h, kind) then
      strays := strays - 1;
    endif;

    undefine op;
    op.kind := kind;
    op.slot := s;
    op.shard := h;
    op.tag := shard_tag[s];
    if has_cand then
      op.dist := d;
      op.vid.tag := shard_tag[s];
      op.vid.index := shard_sent[s];
      shard_sent[s] := shard_sent[s] + 1;
    endif;
    if has_done & h < shard_count[s] then
      shard_done[s][h] := true;
    endif;

    if !active[s] then
      cover "record for an inactive slot dropped" true;
      return;
    endif;
    assert filter_tag[s] = op.tag "record accepted for another query";
    if has_cand & d >= bound[s] then
      if kind = OP_CAND then
        cover "candidate dropped by the bound" true;
        return;
      endif;
      op.kind := OP_DONE;
      undefine op.dist;
      undefine op.vid;
    endif;
    queue_push(op);
  end;
endruleset;

-- insertion engine

rule "engine takes an operation"
  queue_count > 0 & path_count <= PATH_DEPTH - 2
  & job_count < SLOTS
==>
var op: op_t; s: slot_t;
begin
  op := queue[0];
  queue_pop();
  s := op.slot;

  switch engine[s].state
  case FREE:
    if op.kind != OP_INIT then
      error "record for a slot that was never initialized";
    endif;
  case ACTIVE:
    if op.kind = OP_INIT then
      error "slot init while a query is active";
    endif;
    assert op.tag = engine[s].tag "record of another query reached the engine";
  case COMPLETE:
    if op.kind != OP_INIT then
      assert op.tag = engine[s].tag "late record of another query";
      if LATE_DROP = 1 then
        cover "late record dropped" true;
        return;
      endif;
    endif;
  endswitch;

  switch op.kind
  case OP_INIT:
    engine[s].state := ACTIVE;
    undefine engine[s].leaf;
    for l: leaf_t do
      engine[s].leaf[l].dist := EMPTY;
    endfor;
    engine[s].fill := 0;
    for h: shard_t do
      engine[s].done[h] := false;
    endfor;
    engine[s].shards := op.shards;
    engine[s].tag := op.tag;
  case OP_CAND:
    insert(s, op.dist, op.vid);
  case OP_DONE:
    shard_done_op(s, op.shard, op.tag);
  case OP_BOTH:
    insert(s, op.dist, op.vid);
    shard_done_op(s, op.shard, op.tag);
  endswitch;
end;

-- west edge: filter table and broadcaster take each bound and completion together

rule "west edge takes a bound or a completion"
  path_count > 0
==>
var p: path_entry_t; s: slot_t;
begin
  p := path[0];
  for i := 0 to PATH_DEPTH-2 do
    path[i] := path[i+1];
  endfor;
  path_count := path_count - 1;
  undefine path[path_count];
  s := p.slot;

  if !active[s] then
    error "bound path message for an inactive slot";
  endif;
  assert filter_tag[s] = p.tag & broadcaster_tag[s] = p.tag "bound path message of an earlier query";
  if p.kind = PATH_BOUND then
    bound[s] := p.bound;
    current[s] := p.bound;
    if p.bound < last_sent[s] then
      pending[s] := true;
    endif;
  else
    active[s] := false;
    bound[s] := EMPTY;
    pending[s] := false;
    undefine current[s];
    undefine last_sent[s];
  endif;
end;

ruleset s: slot_t do
  rule "broadcaster presents a bound"
    pending[s] & !bound_valid
  ==>
  begin
    bound_valid := true;
    bound_slot := s;
    bound_value := current[s];
    bound_tag := broadcaster_tag[s];
    last_sent[s] := current[s];
    pending[s] := false;
  end;
endruleset;

rule "bound port takes the message"
  bound_valid
==>
begin
  assert bound_tag = owner[bound_slot] "bound of an earlier query sent for a later one";
  cover "bound taken after the query completed" !active[bound_slot];
  bound_valid := false;
  undefine bound_slot;
  undefine bound_value;
  undefine bound_tag;
end;

-- re-rank controller, fabric and dot product

ruleset failed: 0..(1 << CAPACITY) - 1 do
  rule "re-rank reads a completed slot"
    job_count > 0 & buffer_count < 2
    & failed < (1 << jobs[0].fill)
  ==>
  var j: job_t; s: slot_t; v: vid_t; b: 0..1;
  begin
    j := jobs[0];
    for i := 0 to SLOTS-2 do
      jobs[i] := jobs[i+1];
    endfor;
    job_count := job_count - 1;
    undefine jobs[job_count];
    s := j.slot;
    assert owner[s] = j.tag "re-rank of a slot owned by another query";

    b := buffer_count;
    buffers[b].slot := s;
    buffers[b].tag := j.tag;
    buffers[b].kept := 0;
    buffers[b].sent := 0;
    buffer_count := buffer_count + 1;

    for i: leaf_t do
      if i < j.fill then
        v := engine[s].leaf[i].vid;
        assert v = snapshot[s][i] "ID read differs from the survivor at completion";
        if ((failed >> i) & 1) = 0 then
          for k: beat_t do
            assert query_vector[s][k] = j.tag "query vector of another query";
          endfor;
          if buffers[b].kept < RESULTS then
            buffers[b].vid[buffers[b].kept] := v;
            buffers[b].kept := buffers[b].kept + 1;
          endif;
        endif;
      endif;
    endfor;
    cover "every vector read failed" j.fill > 0 & buffers[b].kept = 0;
  end;
endruleset;

-- sorter and result port

rule "sorter presents a result"
  buffer_count > 0 & !result_valid
==>
begin
  result_valid := true;
  result_slot := buffers[0].slot;
  result_tag := buffers[0].tag;
  if buffers[0].kept = 0 then
    result_empty := true;
    result_last := true;
    undefine result_vid;
  else
    result_empty := false;
    result_vid := buffers[0].vid[buffers[0].sent];
    buffers[0].sent := buffers[0].sent + 1;
    result_last := buffers[0].sent = buffers[0].kept;
  endif;
  if result_last then
    buffer_pop();
  endif;
end;

rule "result port takes a record"
  result_valid
==>
var s: slot_t; t: tag_t;
begin
  s := result_slot;
  t := result_tag;
  assert t = owner[s] "result of another query";
  assert !results_done[s] "record after the last record";
  assert query_records[t] < RESULTS "too many result records";
  if result_empty then
    assert query_records[t] = 0 "empty record after a result";
    cover "empty record for a query with survivors" snapshot_fill[s] > 0;
  else
    assert result_vid.tag = t "result holds a candidate of another query";
    assert exists l: leaf_t do
      l < snapshot_fill[s] & snapshot[s][l] = result_vid
    endexists "result is not a survivor of its query";
  endif;
  query_records[t] := query_records[t] + 1;
  if result_last then
    cover "query finished after SHARDS was changed" query_shards[t] != host_shards;
    results_done[s] := true;
    query_last[t] := true;

    -- nothing reads these again before the next init
    undefine query_shards[t];
    undefine snapshot[s];
    undefine snapshot_fill[s];
    for b: beat_t do
      query_vector[s][b] := 0;
    endfor;
    shard_live[s] := false;
    undefine shard_tag[s];
    undefine shard_count[s];
    undefine shard_sent[s];
    undefine shard_done[s];
    undefine engine[s].leaf;
    undefine engine[s].fill;
    undefine engine[s].done;
    undefine engine[s].shards;
  endif;

  result_valid := false;
  undefine result_slot;
  undefine result_tag;
  undefine result_vid;
  undefine result_empty;
  undefine result_last;
end;

-- every query finished and nothing left in flight
rule "finished"
  next_tag = QUERIES + 1 & !query_active & !hold_valid
  & queue_count = 0 & path_count = 0
  & job_count = 0 & buffer_count = 0
  & !result_valid & !bound_valid
  & forall s: slot_t do results_done[s] & !pending[s] endforall
==>
begin
  for t := 1 to QUERIES do
    assert query_last[t] "query ended without a last record";
  endfor;
end;

invariant "filter bound never below the tree bound"
  forall s: slot_t do
    (active[s] & engine[s].state = ACTIVE & engine[s].tag = filter_tag[s])
      -> bound[s] >= tree_bound(s)
  endforall;

invariant "one owner per slot"
  forall s: slot_t do
    engine[s].state = ACTIVE -> (owner[s] = engine[s].tag & !results_done[s])
  endforall;
