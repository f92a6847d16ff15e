const
  SLOTS: 2;
  LEAVES: 4;
  EMPTY: 3;
  CANDIDATES: 6;
  LATES: 1;
  IDS: 4;
  WAIT_LIMIT: 2;
  WAIT_BOUND: WAIT_LIMIT + 2;
  COPIES: 2;

  -- design rules, changed one at a time by the broken targets: FORWARD 1
  -- takes the forward register when the operation in cycle 3 is on the same
  -- slot, 0 never and 2 whatever its slot, and BUBBLE 0 drops the bubble
  FORWARD: 1;
  BUBBLE: 1;

  -- COPY_WRITE 0 leaves a word's own copy unchanged on a write, COPY_MATCH 0
  -- matches a copy on its slot without the macro, and COPY_EVICT 0 retags an
  -- evicted copy but keeps the data of the word it held. COPY_READ 0 never
  -- takes a copy, as when a stream writes more words than there are copies.
  COPY_WRITE: 1;
  COPY_MATCH: 1;
  COPY_EVICT: 1;
  COPY_READ: 1;

type
  slot_t: scalarset(SLOTS);
  leaf_t: 0..LEAVES-1;
  node_t: 0..LEAVES-2;
  dist_t: 0..EMPTY;
  vid_t: 0..IDS;
  macro_t: 0..1;
  position_t: 0..1;

  kind_t: enum { OP_INIT, OP_CAND, OP_DONE, OP_BOTH };

  op_t: record
    kind: kind_t;
    slot: slot_t;
    dist: dist_t;
    vid: vid_t;
  end;

  -- one tree row: the leaf distance macros and the node/bitmap macro
  leaves_t: array [leaf_t] of dist_t;
  nodes_t: record
    winner: array [node_t] of leaf_t;
    fill: 0..LEAVES;
    done: boolean;
  end;
  row_t: record
    leaf: leaves_t;
    node: nodes_t;
  end;

  word_t: array [position_t] of vid_t;
  words_t: array [macro_t] of word_t;

  -- copies of the ID words written last, order[0] the newest
  entry_t: scalarset(COPIES);
  rank_t: 0..COPIES-1;
  copy_t: record
    valid: boolean;
    macro: macro_t;
    slot: slot_t;
    word: word_t;
  end;

  stage_t: record
    op: op_t;
    row: row_t;
    worst: leaf_t;
    accept: boolean;
    send: boolean;
    complete: boolean;
    bound: dist_t;
    before: row_t;
    after: row_t;
    words: words_t;
  end;

  job_t: record
    slot: slot_t;
    next: 0..2;
    need: 0..2;
  end;

var
  even: boolean;

  -- macros
  leaf_macro: array [slot_t] of leaves_t;
  node_macro: array [slot_t] of nodes_t;
  leaf_out: leaves_t;
  node_out: nodes_t;
  id_macro: array [macro_t] of array [slot_t] of word_t;
  id_out: array [macro_t] of word_t;
  copy: array [entry_t] of copy_t;
  order: array [rank_t] of entry_t;
  copy_read_valid: boolean;
  copy_read: entry_t;

  -- engine stages, forward register and bound path
  stage1_valid: boolean;
  stage1: stage_t;
  stage2_valid: boolean;
  stage2: stage_t;
  stage3_valid: boolean;
  stage3: stage_t;
  forward: row_t;
  bound4_valid: boolean;
  bound4_slot: slot_t;
  bound4: dist_t;
  bound5_valid: boolean;
  bound5_slot: slot_t;
  bound5: dist_t;
  filter_bound: array [slot_t] of dist_t;

  -- re-rank ID reads
  jobs: array [0..SLOTS-1] of job_t;
  job_count: 0..SLOTS;
  wait: 0..WAIT_BOUND;
  check_valid: boolean;
  check_slot: slot_t;
  check_macro: macro_t;

  -- operation source
  initialized: array [slot_t] of boolean;
  done_sent: array [slot_t] of boolean;
  candidates: 0..CANDIDATES;
  lates: 0..LATES;
  next_vid: 1..IDS;

  -- reference, one operation at a time
  reference_row: array [slot_t] of row_t;
  reference_words: array [slot_t] of words_t;


function worse(row: row_t; a: leaf_t; b: leaf_t): leaf_t;
begin
  if row.leaf[b] > row.leaf[a] then
    return b;
  endif;
  return a;
end;

function empty_row(): row_t;
var row: row_t;
begin
  for l: leaf_t do
    row.leaf[l] := EMPTY;
  endfor;
  row.node.winner[0] := 0;
  row.node.winner[1] := 2;
  row.node.winner[2] := 0;
  row.node.fill := 0;
  row.node.done := false;
  return row;
end;

-- reference: scan every leaf and rebuild every node
function reference_apply(row: row_t; op: op_t): row_t;
var next: row_t; w: leaf_t;
begin
  if op.kind = OP_INIT then
    return empty_row();
  endif;
  next := row;
  if row.node.done then
    return next;
  endif;
  if op.kind = OP_CAND | op.kind = OP_BOTH then
    w := 0;
    for l: leaf_t do
      if row.leaf[l] > row.leaf[w] then
        w := l;
      endif;
    endfor;
    if op.dist < row.leaf[w] then
      if row.leaf[w] = EMPTY then
        next.node.fill := row.node.fill + 1;
      endif;
      next.leaf[w] := op.dist;
    endif;
    next.node.winner[0] := worse(next, 0, 1);
    next.node.winner[1] := worse(next, 2, 3);
    next.node.winner[2] := worse(next, next.node.winner[0], next.node.winner[1]);
  endif;
  if op.kind = OP_DONE | op.kind = OP_BOTH then
    next.node.done := true;
  endif;
  return next;
end;

function reference_write(words: words_t; before: row_t; after: row_t; op: op_t): words_t;
var next: words_t;
begin
  next := words;
  for l: leaf_t do
    if before.leaf[l] != after.leaf[l] then
      next[l / 2][l % 2] := op.vid;
    endif;
  endfor;
  return next;
end;

-- engine: replay only the path from the replaced leaf
function replay(row: row_t; w: leaf_t; d: dist_t): row_t;
var next: row_t; pair: 0..1;
begin
  next := row;
  if row.leaf[w] = EMPTY then
    next.node.fill := row.node.fill + 1;
  endif;
  next.leaf[w] := d;
  pair := w / 2;
  next.node.winner[pair] := worse(next, 2 * pair, 2 * pair + 1);
  next.node.winner[2] := worse(next, next.node.winner[0], next.node.winner[1]);
  return next;
end;

function row_bound(row: row_t): dist_t;
begin
  return row.leaf[row.node.winner[2]];
end;

procedure use_port(var count: 0..2);
begin
  count := count + 1;
  assert count <= 1 "macro port used twice in a cycle";
end;

-- engine write: the word's own copy, else the copy written longest ago
procedure write_copy(m: macro_t; s: slot_t; word: word_t);
var written: entry_t; rank: rank_t; own: boolean;
begin
  written := order[COPIES-1];
  rank := COPIES-1;
  own := false;
  for r: rank_t do
    if copy[order[r]].valid & copy[order[r]].macro = m & copy[order[r]].slot = s then
      written := order[r];
      rank := r;
      own := true;
    endif;
  endfor;

  cover "write to the copy next to be replaced" own & rank = COPIES-1;
  cover "copy replaced" !own & copy[written].valid;
  if own then
    if COPY_WRITE = 1 then
      copy[written].word := word;
    endif;
  elsif copy[written].valid & COPY_EVICT = 0 then
    copy[written].macro := m;
    copy[written].slot := s;
  else
    copy[written].valid := true;
    copy[written].macro := m;
    copy[written].slot := s;
    copy[written].word := word;
  endif;

  while rank > 0 do
    order[rank] := order[rank-1];
    rank := rank - 1;
  endwhile;
  order[0] := written;
end;

startstate "reset"
var rank: 0..COPIES;
begin
  even := true;

  for s: slot_t do
    for l: leaf_t do
      leaf_macro[s][l] := 0;
    endfor;
    for n: node_t do
      node_macro[s].winner[n] := 0;
    endfor;
    node_macro[s].fill := 0;
    node_macro[s].done := false;
    for m: macro_t do
      for p: position_t do
        id_macro[m][s][p] := 0;
      endfor;
    endfor;
    filter_bound[s] := EMPTY;
    initialized[s] := false;
    done_sent[s] := false;
    reference_row[s] := empty_row();
    for m: macro_t do
      for p: position_t do
        reference_words[s][m][p] := 0;
      endfor;
    endfor;
  endfor;
  undefine leaf_out;
  undefine node_out;
  undefine id_out;

  for e: entry_t do
    copy[e].valid := false;
    undefine copy[e].macro;
    undefine copy[e].slot;
    undefine copy[e].word;
  endfor;
  rank := 0;
  for e: entry_t do
    order[rank] := e;
    rank := rank + 1;
  endfor;
  copy_read_valid := false;
  undefine copy_read;

  stage1_valid := false;
  undefine stage1;
  stage2_valid := false;
  undefine stage2;
  stage3_valid := false;
  undefine stage3;
  undefine forward;
  bound4_valid := false;
  undefine bound4_slot;
  undefine bound4;
  bound5_valid := false;
  undefine bound5_slot;
  undefine bound5;

  undefine jobs;
  job_count := 0;
  wait := 0;
  check_valid := false;
  undefine check_slot;
  undefine check_macro;

  candidates := CANDIDATES;
  lates := LATES;
  next_vid := 1;
end;

-- one clock cycle; issue is only ever true in an even cycle
procedure clock(issue: boolean; op: op_t);
var
  tree_leaf_uses: 0..2;
  tree_node_uses: 0..2;
  id_uses: array [macro_t] of 0..2;
  read_leaf: boolean;
  read_id: array [macro_t] of boolean;
  next_leaf_out: leaves_t;
  next_node_out: nodes_t;
  next_id_out: array [macro_t] of word_t;
  hit: boolean;
  hit_macro: macro_t;
  next_copy_read: entry_t;
  row: row_t;
  next: row_t;
  word: word_t;
  m: macro_t;
  s: slot_t;
  need: 0..2;
begin
  tree_leaf_uses := 0;
  tree_node_uses := 0;
  read_leaf := false;
  hit := false;
  undefine hit_macro;
  undefine next_copy_read;
  undefine next_leaf_out;
  undefine next_node_out;
  undefine next_id_out;
  for i: macro_t do
    id_uses[i] := 0;
    read_id[i] := false;
  endfor;

  -- re-rank data read in the previous cycle
  if check_valid then
    assert id_out[check_macro] = reference_words[check_slot][check_macro]
      "re-rank ID read misses an earlier ID write";
    check_valid := false;
    undefine check_slot;
    undefine check_macro;
  endif;

  if even then
    -- cycle 2: replay into the forward register, ID word merged and written
    if stage2_valid then
      if stage2.op.kind = OP_INIT then
        next := empty_row();
      else
        next := stage2.row;
        if stage2.accept then
          next := replay(stage2.row, stage2.worst, stage2.op.dist);
          m := stage2.worst / 2;
          if copy_read_valid then
            word := copy[copy_read].word;
          else
            word := id_out[m];
          endif;
          word[stage2.worst % 2] := stage2.op.vid;
          assert word = stage2.words[m] "ID word differs from the reference";
          id_macro[m][stage2.op.slot] := word;
          use_port(id_uses[m]);
          write_copy(m, stage2.op.slot, word);
        endif;
        if (stage2.op.kind = OP_DONE | stage2.op.kind = OP_BOTH) & !stage2.row.node.done then
          next.node.done := true;
          stage2.complete := true;
        endif;
      endif;
      forward := next;
      stage2.bound := row_bound(next);
      stage2.send := stage2.op.kind != OP_INIT & stage2.bound < row_bound(stage2.row);
      assert !stage3_valid "two operations in cycle 3";
      stage3 := stage2;
      stage3_valid := true;
      undefine stage3.row;
      undefine stage3.worst;
      undefine stage3.before;
      undefine stage3.words;
      stage2_valid := false;
      undefine stage2;
    endif;

    -- cycle 0: row address presented to the tree macros
    if issue then
      undefine stage1;
      stage1.op := op;
      stage1.before := reference_row[op.slot];
      stage1.after := reference_apply(stage1.before, op);
      stage1.words := reference_write(reference_words[op.slot], stage1.before, stage1.after, op);
      stage1.complete := false;
      stage1_valid := true;
      reference_row[op.slot] := stage1.after;
      reference_words[op.slot] := stage1.words;
      if op.kind != OP_INIT then
        next_leaf_out := leaf_macro[op.slot];
        next_node_out := node_macro[op.slot];
        use_port(tree_leaf_uses);
        use_port(tree_node_uses);
        read_leaf := true;
      endif;
    endif;

    -- cycle 4 of the bound path
    if bound4_valid then
      bound5_valid := true;
      bound5_slot := bound4_slot;
      bound5 := bound4;
      bound4_valid := false;
      undefine bound4_slot;
      undefine bound4;
    endif;

  else
    -- cycle 1: row from the macros or the forward register, compare, ID read
    if stage1_valid then
      if stage1.op.kind != OP_INIT then
        if stage3_valid & (FORWARD = 2 | (FORWARD = 1 & stage3.op.slot = stage1.op.slot)) then
          row := forward;
        else
          row.leaf := leaf_out;
          row.node := node_out;
        endif;
        assert row = stage1.before "row taken in cycle 1 differs from the reference";
        stage1.row := row;
        stage1.worst := row.node.winner[2];
        stage1.accept := (stage1.op.kind = OP_CAND | stage1.op.kind = OP_BOTH)
                       & !row.node.done
                       & stage1.op.dist < row.leaf[stage1.worst];
        if stage1.op.kind = OP_CAND | stage1.op.kind = OP_BOTH then
          m := stage1.worst / 2;
          for r: rank_t do
            if COPY_READ = 1 & !hit & copy[order[r]].valid & copy[order[r]].slot = stage1.op.slot
               & (COPY_MATCH = 0 | copy[order[r]].macro = m) then
              hit := true;
              hit_macro := m;
              next_copy_read := order[r];
            endif;
          endfor;
          if !hit then
            next_id_out[m] := id_macro[m][stage1.op.slot];
            use_port(id_uses[m]);
            read_id[m] := true;
          endif;
        endif;
      endif;
      stage2 := stage1;
      stage2_valid := true;
      stage1_valid := false;
      undefine stage1;
    endif;

    -- cycle 3: row written back, bound and completion sent
    if stage3_valid then
      assert forward = stage3.after "row written differs from the reference";
      leaf_macro[stage3.op.slot] := forward.leaf;
      node_macro[stage3.op.slot] := forward.node;
      use_port(tree_leaf_uses);
      use_port(tree_node_uses);
      if stage3.send then
        bound4_valid := true;
        bound4_slot := stage3.op.slot;
        bound4 := stage3.bound;
      endif;
      if stage3.complete then
        need := (forward.node.fill + 1) / 2;
        cover "completion while a re-rank job waits" need > 0 & job_count > 0;
        jobs[job_count].slot := stage3.op.slot;
        jobs[job_count].next := 0;
        jobs[job_count].need := need;
        job_count := job_count + 1;
      endif;
      stage3_valid := false;
      undefine stage3;
    endif;
    undefine forward;

    -- cycle 5: bound written into the filter's table
    if bound5_valid then
      filter_bound[bound5_slot] := bound5;
      bound5_valid := false;
      undefine bound5_slot;
      undefine bound5;
    endif;
  endif;

  -- re-rank ID read on a macro the engine leaves free this cycle
  while job_count > 0 & jobs[0].next = jobs[0].need do
    for i := 0 to SLOTS-2 do
      jobs[i] := jobs[i+1];
    endfor;
    job_count := job_count - 1;
    undefine jobs[job_count];
  endwhile;
  if job_count > 0 then
    m := jobs[0].next;
    s := jobs[0].slot;
    if id_uses[m] = 0 then
      next_id_out[m] := id_macro[m][s];
      use_port(id_uses[m]);
      read_id[m] := true;
      check_valid := true;
      check_slot := s;
      check_macro := m;
      cover "re-rank read after a wait" wait > 0;
      cover "re-rank read after a bubble" wait >= WAIT_LIMIT;
      cover "re-rank read after a wait past the threshold" wait > WAIT_LIMIT;
      cover "re-rank read beside an engine read from a copy" hit & hit_macro = m;
      wait := 0;
      jobs[0].next := jobs[0].next + 1;
      if jobs[0].next = jobs[0].need then
        for i := 0 to SLOTS-2 do
          jobs[i] := jobs[i+1];
        endfor;
        job_count := job_count - 1;
        undefine jobs[job_count];
      endif;
    else
      assert wait < WAIT_BOUND "re-rank ID read starved";
      wait := wait + 1;
    endif;
  endif;

  -- read data is valid only in the cycle after the read
  if read_leaf then
    leaf_out := next_leaf_out;
    node_out := next_node_out;
  else
    undefine leaf_out;
    undefine node_out;
  endif;
  for i: macro_t do
    if read_id[i] then
      id_out[i] := next_id_out[i];
    else
      undefine id_out[i];
    endif;
  endfor;
  copy_read_valid := hit;
  if hit then
    copy_read := next_copy_read;
  else
    undefine copy_read;
  endif;

  even := !even;
end;

function busy(): boolean;
begin
  return stage1_valid | stage2_valid | stage3_valid | bound4_valid | bound5_valid
       | job_count > 0 | check_valid;
end;

function bubble(): boolean;
begin
  return BUBBLE = 1 & job_count > 0 & wait >= WAIT_LIMIT;
end;

function source_empty(): boolean;
begin
  return candidates = 0 & lates = 0
       & forall s: slot_t do initialized[s] & done_sent[s] endforall;
end;

rule "odd cycle"
  !even
==>
var none: op_t;
begin
  undefine none;
  clock(false, none);
end;

rule "even cycle, no operation"
  even & (busy() | !source_empty())
==>
var none: op_t;
begin
  undefine none;
  clock(false, none);
end;

ruleset s: slot_t; kind: kind_t; d: 0..EMPTY-1 do
  rule "even cycle, operation issued"
    even & !bubble()
    & (kind = OP_INIT | kind = OP_DONE -> d = 0)
    & (kind = OP_INIT -> !initialized[s])
    & (kind != OP_INIT -> initialized[s])
    & ((kind = OP_CAND | kind = OP_BOTH)
       -> ((!done_sent[s] & candidates > 0) | (done_sent[s] & lates > 0)))
    & (kind = OP_DONE -> (!done_sent[s] | lates > 0))
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := kind;
    op.slot := s;
    if kind = OP_CAND | kind = OP_BOTH then
      op.dist := d;
      op.vid := next_vid;
      next_vid := next_vid % IDS + 1;
    endif;

    switch kind
    case OP_INIT:
      initialized[s] := true;
    case OP_CAND, OP_BOTH:
      if done_sent[s] then
        lates := lates - 1;
        cover "late candidate" true;
      else
        candidates := candidates - 1;
        if kind = OP_BOTH then
          done_sent[s] := true;
        endif;
      endif;
    case OP_DONE:
      if done_sent[s] then
        lates := lates - 1;
      endif;
      done_sent[s] := true;
    endswitch;
    clock(true, op);
  end;
endruleset;

rule "finished"
  even & !busy() & source_empty()
==>
begin
end;

invariant "filter bound never below the true bound"
  forall s: slot_t do
    filter_bound[s] >= row_bound(reference_row[s])
  endforall;
