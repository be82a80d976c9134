-- Sequence numbers are held relative to the oldest end, which is always 0.
-- Reclaiming an entry shifts every number, slot and table down by one.

const
  SLOTS: 2;
  SEQS: 4;
  FIFO_DEPTH: 1;
  WALKERS: 2;
  SOURCES: 2;
  TAGS: 1;
  PROBE_ANY_WALK: false;
  SOURCE_REQUESTS: true;
  SOURCE_PROBES: true;
  WILDCARDS: true;
  HEADER_BUDGET: 0;
  REQUEST_BUDGET: 0;
  SEEDED: false;
  NIL: 2;

  -- protocol rules, each true as specified
  LOCK_BEFORE_POINTER_READ: true;
  SLOT_WORDS_BEFORE_LINKS: true;
  HOLD_GRANTED_SLOT: true;
  HOLD_BLOCKS_RECLAIM: true;
  GUARD_DISPATCH_HEADS: true;
  GUARD_AFTER_HEAD_WRITES: true;
  CLAMP_AGES: true;
  PENDING_MATCH_AT_END: true;
  KEEP_READ_AHEAD: true;
  READ_AHEAD_IN_SNAPSHOT: true;

  -- splicer: claim queue size, and its rules, each true as built
  SPLICE: true;
  CANDIDATES: 2;
  RECENT_CLAIMS: true;
  HEAD_WRITE_IF_NAMED: false;
  SPLICE_WALKED_NEEDS_FLAG: true;
  SPLICE_COMPARE_OTHER: true;
  SPLICE_DROP_PASSED: true;
  SPLICE_FORWARD_KEPT: true;
  SPLICE_REREAD_ON_CONFLICT: true;
  HOLD_CLAIMS_AT_FULL_QUEUE: true;
  NO_PRED_ONLY_WHEN_UNSET: true;

  -- inner splice and its rules, each true as built
  INNER_SPLICE: true;
  PRED_SKIPS_TOMBS: true;
  PRED_IN_LOG_CHECK: true;
  PRED_MARGIN: 1;
  REWRITE_READS_WORD: true;
  REWRITE_RESTARTS: true;
  REWRITE_UPDATES_RECENT_WORDS: true;
  INNER_PRED_ABOVE_OLDEST: true;

  -- pending claims: 0 taken by the ingress at once, 1 granted and held by slot, 2 granted by sequence number
  PENDING_CLAIM_RULE: 2;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  next_t: 0..SLOTS;
  source_t: scalarset(SOURCES);
  tag_t: scalarset(TAGS);
  kind_t: enum { SOURCE_CHAIN, TAG_CHAIN };
  walker_t: 0..WALKERS-1;

  entry_t: record
    source: source_t;
    tag: tag_t;
    owner: seq_t;
    next: array [kind_t] of next_t;
    tomb: boolean;
    unlinked: array [kind_t] of boolean;
  end;

  bucket_word_t: record
    valid: boolean;
    seq: seq_t;
  end;

  lock_t: enum { UNLOCKED, APPEND_LOCK, COMPACT_LOCK };

  chain_rec_t: record
    head: bucket_word_t;
    tail: bucket_word_t;
    lock: lock_t;
  end;

  header_t: record
    source: source_t;
    tag: tag_t;
    claimed: boolean;
  end;

  -- a predecessor keeps its slot after the oldest end passes it, for the relaxed check
  pred_rec_t: record
    set: boolean;
    seq: seq_t;
    passed: 0..2;
    slot: slot_t;
    word: array [kind_t] of next_t;
  end;

  pointer_word_t: record
    next: array [kind_t] of next_t;
    tomb: boolean;
    unlinked: array [kind_t] of boolean;
  end;

  walk_t: enum { WALK_SOURCE, WALK_TAG, WALK_LOG };
  walker_state_t: enum { W_IDLE, W_HEAD, W_HOP, W_END, W_PENDING, W_CLAIM };
  walker_message_t: enum { NO_MESSAGE, HEAD_DATA, HOP_DATA, PENDING_ANSWER };

  -- walkers are kept in acceptance order, so index 0 is the oldest search
  walker_rec_t: record
    state: walker_state_t;
    probe: boolean;
    any_source: boolean;
    any_tag: boolean;
    source: source_t;
    tag: tag_t;
    walk: walk_t;
    snap: seq_t;
    pos: seq_t;
    cur: seq_t;
    next: next_t;
    target: seq_t;
    from_chain: boolean;
    at_head: boolean;
    word: array [kind_t] of next_t;
    lend: seq_t;
    asked: boolean;
    inbox: walker_message_t;
    in_found: boolean;
    in_seq: seq_t;
    in_next: next_t;
    in_word: array [kind_t] of next_t;
    in_lend: seq_t;
    in_tomb: boolean;
    ahead: seq_t;
    ahead_found: boolean;
    ahead_next: next_t;
    ahead_word: array [kind_t] of next_t;
    ahead_tomb: boolean;
    ahead_lend: seq_t;
    pred: pred_rec_t;
    expect_found: boolean;
    expect: seq_t;
  end;

  append_state_t: enum { A_IDLE, A_LOCK, A_SLOT, A_LINKS, A_DONE };

  append_rec_t: record
    state: append_state_t;
    seq: seq_t;
    source: source_t;
    tag: tag_t;
    written: boolean;
    tail_live: array [kind_t] of boolean;
    tail_seq: array [kind_t] of seq_t;
    link_due: array [kind_t] of boolean;
  end;

  compact_state_t: enum { C_IDLE, C_LOCK, C_POINTER, C_LOCK_HEADS, C_HEADS, C_WAIT };

  -- a claim as the splicer gets it, with the pointer word that its walker read
  claim_rec_t: record
    seq: seq_t;
    gone: boolean;
    source: source_t;
    next_set: array [kind_t] of boolean;
    next: array [kind_t] of seq_t;
    next_gone: array [kind_t] of boolean;
    at_head: array [kind_t] of boolean;
    walked: array [kind_t] of boolean;
    pred: pred_rec_t;
  end;

  job_state_t: enum { J_NONE, J_READ, J_WRITE, J_INNER_READ, J_INNER_WRITE };

  job_rec_t: record
    busy: boolean;
    seq: seq_t;
    gone: boolean;
    source: source_t;
    state: array [kind_t] of job_state_t;
    target: array [kind_t] of seq_t;
    target_gone: array [kind_t] of boolean;
    pred: pred_rec_t;
    word: pointer_word_t;
    advanced: boolean;
  end;

  last_head_t: record
    valid: boolean;
    source: source_t;
    seq: seq_t;
  end;

  candidate_t: 0..CANDIDATES;

  compact_rec_t: record
    state: compact_state_t;
    locked: boolean;
    source: source_t;
    head_due: array [kind_t] of boolean;
    head_seq: array [kind_t] of seq_t;
  end;

var
  log: array [slot_t] of entry_t;
  source_chain: array [source_t] of chain_rec_t;
  tag_chain: chain_rec_t;
  header: array [seq_t] of header_t;
  tomb_due: array [slot_t] of boolean;
  tomb_seq: array [slot_t] of seq_t;
  linked_end: seq_t;
  next_seq: seq_t;
  walker: array [walker_t] of walker_rec_t;
  append: append_rec_t;
  compactor: compact_rec_t;
  job: job_rec_t;
  queue: array [0..CANDIDATES-1] of claim_rec_t;
  queued: candidate_t;
  recent_valid: array [seq_t] of boolean;
  recent_next: array [seq_t] of array [kind_t] of next_t;
  last_head: array [kind_t] of last_head_t;
  granted: array [seq_t] of boolean;
  ref_live: array [seq_t] of boolean;
  drain: boolean;
  headers_left: 0..HEADER_BUDGET;
  requests_left: 0..REQUEST_BUDGET;
  ahead_valid: boolean;
  ahead_seq: 0..1;
  ahead_next: array [kind_t] of next_t;
  stale_word: array [slot_t] of boolean;
  stale_kind: array [slot_t] of kind_t;
  stale_next: array [slot_t] of next_t;

function later(a: seq_t; b: seq_t): seq_t;
begin
  if a > b then return a; else return b; end;
end;

function chain(k: kind_t; source: source_t): chain_rec_t;
begin
  if k = SOURCE_CHAIN then return source_chain[source]; else return tag_chain; end;
end;

function head_names(k: kind_t; source: source_t; e: seq_t): boolean;
var word: bucket_word_t;
begin
  if k = SOURCE_CHAIN then word := source_chain[source].head; else word := tag_chain.head; end;
  return word.valid & word.seq = e;
end;

procedure write_word(k: kind_t; source: source_t; is_head: boolean; e: seq_t);
begin
  if k = SOURCE_CHAIN & is_head then
    source_chain[source].head.valid := true;
    source_chain[source].head.seq := e;
  elsif k = SOURCE_CHAIN then
    source_chain[source].tail.valid := true;
    source_chain[source].tail.seq := e;
  elsif is_head then
    tag_chain.head.valid := true;
    tag_chain.head.seq := e;
  else
    tag_chain.tail.valid := true;
    tag_chain.tail.seq := e;
  end;
end;

function both_unlocked(source: source_t): boolean;
begin
  return source_chain[source].lock = UNLOCKED & tag_chain.lock = UNLOCKED;
end;

procedure lock_both(source: source_t; owner: lock_t);
begin
  source_chain[source].lock := owner;
  tag_chain.lock := owner;
end;

function written(e: seq_t): boolean;
begin
  return !isundefined(log[e % SLOTS].owner) & log[e % SLOTS].owner = e;
end;

function pending(e: seq_t): boolean;
begin
  return e >= linked_end & e < next_seq;
end;

function source_of(e: seq_t): source_t;
begin
  if written(e) then return log[e % SLOTS].source; else return header[e].source; end;
end;

function tag_of(e: seq_t): tag_t;
begin
  if written(e) then return log[e % SLOTS].tag; else return header[e].tag; end;
end;

function matches(w: walker_t; source: source_t; tag: tag_t): boolean;
begin
  return (walker[w].any_source | walker[w].source = source)
       & (walker[w].any_tag | walker[w].tag = tag);
end;

function walk_kind(w: walker_t): kind_t;
begin
  if walker[w].walk = WALK_SOURCE then return SOURCE_CHAIN; else return TAG_CHAIN; end;
end;

function search_holds(e: seq_t): boolean;
begin
  for w: walker_t do
    if walker[w].state != W_IDLE & !isundefined(walker[w].cur) & walker[w].cur = e then
      return true;
    end;
    if GUARD_DISPATCH_HEADS & walker[w].state = W_HEAD & walker[w].inbox = HEAD_DATA
       & walker[w].in_found & walker[w].in_seq = e then
      return true;
    end;
  end;
  return false;
end;

-- entries below a search's position are judged by it
function position(w: walker_t): seq_t;
begin
  switch walker[w].state
  case W_HOP: return walker[w].cur;
  case W_CLAIM: return walker[w].target;
  case W_PENDING, W_END: return walker[w].pos;
  else return 0;
  end;
end;

procedure release(owner: lock_t);
begin
  for c: source_t do
    if source_chain[c].lock = owner then source_chain[c].lock := UNLOCKED; end;
  end;
  if tag_chain.lock = owner then tag_chain.lock := UNLOCKED; end;
end;

function seq_after(e: seq_t; n: next_t): seq_t;
begin
  return e + (n + SLOTS - e % SLOTS) % SLOTS;
end;

function inner(): boolean;
begin
  return SPLICE & INNER_SPLICE;
end;

function rewriting(k: kind_t): boolean;
begin
  return job.busy & (job.state[k] = J_INNER_READ | job.state[k] = J_INNER_WRITE);
end;

function rewrite_due(s: slot_t): boolean;
begin
  return exists k: kind_t do rewriting(k) end & job.pred.slot = s;
end;

procedure no_pred(w: walker_t);
begin
  if SPLICE then
    undefine walker[w].pred;
    walker[w].pred.set := false;
  end;
end;

-- the last entry that the walker read and moved on from, live as read unless relaxed
procedure take_pred(w: walker_t);
begin
  if SPLICE & walker[w].walk != WALK_LOG & (!walker[w].in_tomb | !PRED_SKIPS_TOMBS) then
    undefine walker[w].pred;
    walker[w].pred.set := true;
    walker[w].pred.seq := walker[w].cur;
    walker[w].pred.passed := 0;
    walker[w].pred.slot := walker[w].cur % SLOTS;
    if REWRITE_READS_WORD then
    elsif !isundefined(walker[w].in_word[SOURCE_CHAIN]) then
      walker[w].pred.word := walker[w].in_word;
    else
      walker[w].pred.word := walker[w].word;
    end;
  end;
end;

-- every claim from a pointer word read is recorded, and queued while the queue has room
procedure enqueue(w: walker_t; e: seq_t);
var c: claim_rec_t;
begin
  if SPLICE & walker[w].from_chain then
    if RECENT_CLAIMS & e != 0 then
      recent_valid[e] := true;
      recent_next[e] := walker[w].word;
    end;
    c.seq := e;
    c.gone := false;
    c.source := log[e % SLOTS].source;
    for k: kind_t do
      c.next_set[k] := walker[w].word[k] != NIL;
      if c.next_set[k] then
        c.next[k] := seq_after(e, walker[w].word[k]);
        c.next_gone[k] := false;
      end;
      c.at_head[k] := walker[w].at_head & walk_kind(w) = k & walker[w].walk != WALK_LOG;
      c.walked[k] := walk_kind(w) = k & walker[w].walk != WALK_LOG;
    end;
    if walker[w].walk != WALK_LOG & walker[w].pred.set then
      c.pred := walker[w].pred;
    else
      c.pred.set := false;
    end;
    if queued < CANDIDATES then
      queue[queued] := c;
      queued := queued + 1;
    else
      error "claim dropped by a full queue";
    end;
  end;
end;

-- search steps

procedure finish(w: walker_t; found: boolean; e: seq_t);
begin
  assert (found = walker[w].expect_found) & (!found | e = walker[w].expect)
    "search result is not the oldest live match in acceptance order";
  undefine walker[w];
  walker[w].state := W_IDLE;
  walker[w].inbox := NO_MESSAGE;
end;

procedure close_ranks();
begin
  for pass: walker_t do
    for w: walker_t do
      if w < WALKERS - 1 & walker[w].state = W_IDLE then
        walker[w] := walker[w + 1];
        undefine walker[w + 1];
        walker[w + 1].state := W_IDLE;
        walker[w + 1].inbox := NO_MESSAGE;
      end;
    end;
  end;
end;

procedure hop(w: walker_t);
begin
  if SPLICE & isundefined(walker[w].at_head) then walker[w].at_head := false; end;
  walker[w].state := W_HOP;
  walker[w].asked := true;
  undefine walker[w].pos;
  undefine walker[w].lend;
  undefine walker[w].target;
  undefine walker[w].next;
  undefine walker[w].from_chain;
  undefine walker[w].word;
end;

procedure chain_end(w: walker_t);
begin
  undefine walker[w].target;
  undefine walker[w].next;
  undefine walker[w].from_chain;
  undefine walker[w].word;
  if isundefined(walker[w].cur) then undefine walker[w].at_head; end;
  if walker[w].snap <= walker[w].lend then
    finish(w, false, 0);
  elsif PENDING_MATCH_AT_END then
    walker[w].state := W_PENDING;
    walker[w].asked := true;
    walker[w].pos := walker[w].lend;
  else
    walker[w].state := W_END;
    walker[w].asked := false;
    walker[w].pos := walker[w].lend;
  end;
end;

procedure advance(w: walker_t; pointer: next_t);
var n: seq_t;
begin
  if SPLICE then walker[w].at_head := false; end;
  if walker[w].walk = WALK_LOG then
    n := walker[w].cur + 1;
    if n < walker[w].lend then
      walker[w].cur := n;
      hop(w);
    else
      chain_end(w);
    end;
  elsif pointer = NIL then
    chain_end(w);
  else
    walker[w].cur := pointer;
    hop(w);
  end;
end;

procedure reread(w: walker_t);
begin
  if !isundefined(walker[w].cur) then
    hop(w);
  elsif walker[w].walk != WALK_LOG then
    walker[w].state := W_HEAD;
    walker[w].asked := true;
    undefine walker[w].pos;
    undefine walker[w].lend;
    no_pred(w);
  elsif linked_end != 0 then
    walker[w].cur := 0;
    hop(w);
  else
    walker[w].lend := linked_end;
    chain_end(w);
  end;
end;

procedure broadcast(e: seq_t; winner: walker_t);
var ahead: boolean;
begin
  -- the broadcast retires every read of the entry that a walker holds
  for v: walker_t do
    if v != winner & walker[v].state = W_HOP & walker[v].inbox = HOP_DATA & walker[v].cur = e then
      walker[v].in_found := false;
      if SPLICE then walker[v].in_tomb := true; end;
    end;
    if v != winner & walker[v].state = W_CLAIM & !isundefined(walker[v].ahead) then
      if walker[v].ahead = e then
        walker[v].ahead_found := false;
        if SPLICE then walker[v].ahead_tomb := true; end;
      end;
    end;
  end;

  for v: walker_t do
    if v != winner & walker[v].state = W_CLAIM & walker[v].asked & walker[v].target = e then
      cover "claim lost to an older search" true;
      if walker[v].from_chain then
        if SPLICE then walker[v].in_tomb := false; end;
        walker[v].cur := walker[v].target;
        take_pred(v);
        undefine walker[v].in_tomb;
        ahead := !isundefined(walker[v].ahead);
        if ahead then
          -- the walk goes on from the read ahead, whose reply is then delivered
          cover "claim lost with a read ahead" true;
          if SPLICE then walker[v].at_head := false; end;
          walker[v].cur := walker[v].ahead;
          hop(v);
          walker[v].asked := false;
          walker[v].inbox := HOP_DATA;
          walker[v].in_found := walker[v].ahead_found;
          if walker[v].walk != WALK_LOG then walker[v].in_next := walker[v].ahead_next; end;
          if SPLICE then
            walker[v].in_word := walker[v].ahead_word;
            walker[v].in_tomb := walker[v].ahead_tomb;
          end;
          walker[v].in_lend := walker[v].ahead_lend;
          undefine walker[v].ahead_found;
          undefine walker[v].ahead_next;
          undefine walker[v].ahead_word;
          undefine walker[v].ahead_tomb;
          undefine walker[v].ahead_lend;
        else
          advance(v, walker[v].next);
        end;
      else
        walker[v].pos := e + 1;
        walker[v].state := W_PENDING;
        walker[v].asked := true;
        undefine walker[v].target;
        undefine walker[v].from_chain;
      end;
    end;
  end;
end;

procedure claim(w: walker_t; e: seq_t);
begin
  assert !granted[e] "entry claimed twice";
  cover "claim on a header in the fifo or append stage" !written(e);
  cover "claim on a written header that is not yet linked" written(e) & pending(e);
  granted[e] := true;
  if PENDING_CLAIM_RULE = 1 then
    assert !tomb_due[e % SLOTS] "two tombstones due on one slot";
    tomb_due[e % SLOTS] := true;
    tomb_seq[e % SLOTS] := e;
  else
    if pending(e) then header[e].claimed := true; end;
    if written(e) then
      assert !tomb_due[e % SLOTS] "two tombstones due on one slot";
      tomb_due[e % SLOTS] := true;
      tomb_seq[e % SLOTS] := e;
      enqueue(w, e);
    end;
  end;
  broadcast(e, w);
end;

-- search replies

procedure deliver(w: walker_t);
var message: walker_message_t;
begin
  message := walker[w].inbox;
  walker[w].inbox := NO_MESSAGE;

  if walker[w].state = W_HEAD & message = HEAD_DATA then
    walker[w].lend := walker[w].in_lend;
    if walker[w].in_found then
      walker[w].cur := walker[w].in_seq;
      walker[w].at_head := SPLICE & walker[w].walk != WALK_LOG;
      no_pred(w);
      hop(w);
    else
      chain_end(w);
    end;

  elsif walker[w].state = W_HOP & message = HOP_DATA then
    walker[w].lend := walker[w].in_lend;
    -- the walker tests the snapshot before a hop, so a read ahead is taken as inside it
    if walker[w].cur >= walker[w].snap & isundefined(walker[w].ahead) then
      finish(w, false, 0);
    elsif walker[w].in_found then
      walker[w].state := W_CLAIM;
      walker[w].asked := true;
      walker[w].target := walker[w].cur;
      walker[w].from_chain := true;
      if SPLICE then walker[w].word := walker[w].in_word; end;
      if walker[w].walk = WALK_LOG then
        walker[w].next := NIL;
      else
        walker[w].next := walker[w].in_next;
      end;
    elsif walker[w].walk = WALK_LOG then
      advance(w, NIL);
    else
      take_pred(w);
      advance(w, walker[w].in_next);
    end;

  elsif walker[w].state = W_PENDING & message = PENDING_ANSWER then
    if walker[w].in_found & PENDING_CLAIM_RULE = 0 & !walker[w].probe then
      finish(w, true, walker[w].in_seq);
    elsif walker[w].in_lend != walker[w].lend then
      cover "search rereads after a link" true;
      reread(w);
    elsif walker[w].in_found then
      walker[w].state := W_CLAIM;
      walker[w].asked := true;
      walker[w].target := walker[w].in_seq;
      walker[w].from_chain := false;
      undefine walker[w].pos;
    else
      finish(w, false, 0);
    end;

  else
    error "unexpected message at a search";
  end;

  if walker[w].state != W_IDLE then
    undefine walker[w].in_found;
    undefine walker[w].in_seq;
    undefine walker[w].in_next;
    undefine walker[w].in_word;
    undefine walker[w].in_lend;
    undefine walker[w].in_tomb;
    undefine walker[w].ahead;
  end;
end;

-- header port

ruleset source: source_t; tag: tag_t do
  rule "header accepted"
    !drain & (HEADER_BUDGET = 0 | headers_left > 0)
    & (next_seq - linked_end < FIFO_DEPTH
              | (append.state != A_IDLE & next_seq - linked_end = FIFO_DEPTH))
  ==>
  begin
    cover "header waits behind a full log" linked_end = SLOTS;
    header[next_seq].source := source;
    header[next_seq].tag := tag;
    header[next_seq].claimed := false;
    ref_live[next_seq] := true;
    granted[next_seq] := false;
    next_seq := next_seq + 1;
    if HEADER_BUDGET > 0 then headers_left := headers_left - 1; end;
  end;
end;

-- request port

function free_walker(): walker_t;
var w: walker_t;
begin
  w := WALKERS - 1;
  for v: walker_t do
    if walker[WALKERS - 1 - v].state = W_IDLE then w := WALKERS - 1 - v; end;
  end;
  return w;
end;

procedure start_search(w: walker_t; probe: boolean);
var found: boolean;
begin
  if REQUEST_BUDGET > 0 then requests_left := requests_left - 1; end;
  walker[w].probe := probe;
  walker[w].snap := next_seq;
  walker[w].inbox := NO_MESSAGE;
  no_pred(w);

  -- reference result in acceptance order
  found := false;
  for e := 0 to SEQS - 1 do
    if !found & e < next_seq then
      if ref_live[e] & matches(w, source_of(e), tag_of(e)) then
        found := true;
        walker[w].expect := e;
      end;
    end;
  end;
  walker[w].expect_found := found;
  if found & !probe then ref_live[walker[w].expect] := false; end;

  if walker[w].walk != WALK_LOG then
    walker[w].state := W_HEAD;
    walker[w].asked := true;
  elsif linked_end != 0 then
    walker[w].cur := 0;
    if SPLICE then walker[w].at_head := false; end;
    hop(w);
  else
    walker[w].lend := linked_end;
    chain_end(w);
  end;
  close_ranks();
end;

ruleset probe: boolean; source: source_t do
  rule "source request accepted"
    !drain & (REQUEST_BUDGET = 0 | requests_left > 0) & walker[WALKERS - 1].state = W_IDLE & SOURCE_REQUESTS & (SOURCE_PROBES | !probe)
  ==>
  var w: walker_t;
  begin
    w := free_walker();
    walker[w].walk := WALK_SOURCE;
    walker[w].any_source := false;
    walker[w].source := source;
    walker[w].any_tag := true;
    start_search(w, probe);
  end;
end;

ruleset probe: boolean; tag: tag_t do
  rule "tag request accepted"
    !drain & (REQUEST_BUDGET = 0 | requests_left > 0) & walker[WALKERS - 1].state = W_IDLE & (PROBE_ANY_WALK | !probe)
  ==>
  var w: walker_t;
  begin
    w := free_walker();
    walker[w].walk := WALK_TAG;
    walker[w].any_source := true;
    walker[w].any_tag := false;
    walker[w].tag := tag;
    start_search(w, probe);
  end;
end;

ruleset probe: boolean do
  rule "wildcard request accepted"
    !drain & (REQUEST_BUDGET = 0 | requests_left > 0) & walker[WALKERS - 1].state = W_IDLE & (PROBE_ANY_WALK | !probe) & WILDCARDS
  ==>
  var w: walker_t;
  begin
    w := free_walker();
    walker[w].walk := WALK_LOG;
    walker[w].any_source := true;
    walker[w].any_tag := true;
    start_search(w, probe);
  end;
end;

-- bucket controller serving searches

-- a search start takes the head that a pending splice of its chain will write
procedure forward_head(w: walker_t; var word: bucket_word_t);
var k: kind_t;
    hit: boolean;
begin
  k := walk_kind(w);
  hit := false;
  if job.busy & job.state[k] = J_WRITE then
    if k = TAG_CHAIN | job.source = walker[w].source then
      hit := true;
      cover "search start takes the head of a pending job" true;
      word.valid := !job.target_gone[k];
      if word.valid then word.seq := job.target[k]; else undefine word.seq; end;
    end;
  end;
  for i := 0 to CANDIDATES - 1 do
    if !hit & i < queued then
      if queue[i].at_head[k] & queue[i].next_set[k] & (!queue[i].gone | !SPLICE_FORWARD_KEPT)
         & (k = TAG_CHAIN | queue[i].source = walker[w].source) then
        cover "search start takes the head of a queued claim" true;
        word.valid := !queue[i].next_gone[k];
        if word.valid then word.seq := queue[i].next[k]; else undefine word.seq; end;
      end;
    end;
  end;
end;

ruleset w: walker_t do
  rule "head read"
    walker[w].state = W_HEAD & walker[w].asked & walker[w].inbox = NO_MESSAGE
  ==>
  var word: bucket_word_t;
  begin
    if walker[w].walk = WALK_SOURCE then
      word := source_chain[walker[w].source].head;
    else
      word := tag_chain.head;
    end;
    forward_head(w, word);
    walker[w].asked := false;
    walker[w].inbox := HEAD_DATA;
    walker[w].in_found := word.valid & word.seq < linked_end;
    if walker[w].in_found then walker[w].in_seq := word.seq; end;
    walker[w].in_lend := linked_end;
  end;
end;

-- bank controllers serving searches

ruleset w: walker_t do
  rule "hop read"
    walker[w].state = W_HOP & walker[w].asked & walker[w].inbox = NO_MESSAGE
  ==>
  var s: slot_t;
  begin
    s := walker[w].cur % SLOTS;
    assert written(walker[w].cur) "search read a freed slot";
    walker[w].asked := false;
    walker[w].inbox := HOP_DATA;
    walker[w].in_found := !log[s].tomb & !(HOLD_GRANTED_SLOT & tomb_due[s])
                          & matches(w, log[s].source, log[s].tag);
    cover "search reads a held slot" tomb_due[s] & !log[s].tomb;
    if SPLICE then
      walker[w].in_tomb := log[s].tomb | (HOLD_GRANTED_SLOT & tomb_due[s]);
    end;
    if inner() then
      cover "search stands on a rewritten predecessor" rewrite_due(walker[w].cur % SLOTS);
    end;
    if walker[w].walk != WALK_LOG then
      walker[w].in_next := log[s].next[walk_kind(w)];
    end;
    for k: kind_t do
      if !SPLICE then
      elsif log[s].unlinked[k] then
        walker[w].in_word[k] := NIL;
      else
        walker[w].in_word[k] := log[s].next[k];
      end;
    end;
    walker[w].in_lend := linked_end;
    deliver(w);
    close_ranks();
  end;
end;

-- a walker that enters its claim keeps the read of the next entry that its hop issued
function ahead_open(w: walker_t): boolean;
begin
  if !KEEP_READ_AHEAD | walker[w].state != W_CLAIM | !walker[w].asked | walker[w].inbox != NO_MESSAGE
     | !walker[w].from_chain | !isundefined(walker[w].ahead) then
    return false;
  elsif walker[w].walk = WALK_LOG then
    return walker[w].cur + 1 < walker[w].lend & (!READ_AHEAD_IN_SNAPSHOT | walker[w].cur + 1 < walker[w].snap);
  else
    return walker[w].next != NIL & (!READ_AHEAD_IN_SNAPSHOT | walker[w].next < walker[w].snap);
  end;
end;

ruleset w: walker_t do
  rule "read ahead"
    ahead_open(w)
  ==>
  var e: seq_t;
      s: slot_t;
  begin
    if walker[w].walk = WALK_LOG then e := walker[w].cur + 1; else e := walker[w].next; end;
    s := e % SLOTS;
    assert written(e) "search read a freed slot";
    walker[w].ahead := e;
    walker[w].ahead_found := !log[s].tomb & !(HOLD_GRANTED_SLOT & tomb_due[s])
                             & matches(w, log[s].source, log[s].tag);
    if SPLICE then
      walker[w].ahead_tomb := log[s].tomb | (HOLD_GRANTED_SLOT & tomb_due[s]);
    end;
    if walker[w].walk != WALK_LOG then
      walker[w].ahead_next := log[s].next[walk_kind(w)];
    end;
    for k: kind_t do
      if !SPLICE then
      elsif log[s].unlinked[k] then
        walker[w].ahead_word[k] := NIL;
      else
        walker[w].ahead_word[k] := log[s].next[k];
      end;
    end;
    walker[w].ahead_lend := linked_end;
  end;
end;

-- pending-header match in the ingress

ruleset w: walker_t do
  rule "pending match"
    walker[w].state = W_PENDING & walker[w].asked & walker[w].inbox = NO_MESSAGE
  ==>
  var found: boolean;
      start: seq_t;
  begin
    start := later(walker[w].pos, linked_end);
    found := false;
    for e := 0 to SEQS - 1 do
      if !found & e >= start & e < walker[w].snap & pending(e) then
        if !header[e].claimed & matches(w, header[e].source, header[e].tag) then
          found := true;
          walker[w].in_seq := e;
        end;
      end;
    end;
    if found & PENDING_CLAIM_RULE = 0 & !walker[w].probe then
      assert !granted[walker[w].in_seq] "entry claimed twice";
      granted[walker[w].in_seq] := true;
      header[walker[w].in_seq].claimed := true;
    end;
    walker[w].asked := false;
    walker[w].inbox := PENDING_ANSWER;
    walker[w].in_found := found;
    walker[w].in_lend := linked_end;
    deliver(w);
    close_ranks();
  end;
end;

-- ordering check

-- a log claim waits while the splicer's claim queue is full
function queue_room(w: walker_t): boolean;
begin
  return !SPLICE | !HOLD_CLAIMS_AT_FULL_QUEUE | walker[w].probe | !walker[w].from_chain
       | queued < CANDIDATES;
end;

function claim_held(): boolean;
begin
  return exists w: walker_t do
    walker[w].state = W_CLAIM & walker[w].asked & walker[w].inbox = NO_MESSAGE & !queue_room(w)
  end;
end;

ruleset w: walker_t do
  rule "claim granted"
    walker[w].state = W_CLAIM & walker[w].asked & walker[w].inbox = NO_MESSAGE & queue_room(w)
    & forall v: walker_t do
        v >= w
        | walker[v].snap <= walker[w].target
        | position(v) > walker[w].target
      end
  ==>
  begin
    cover "younger search granted ahead of an older one" w > 0;
    cover "probe returns an entry" walker[w].probe;
    if !walker[w].probe then claim(w, walker[w].target); end;
    finish(w, true, walker[w].target);
    close_ranks();
  end;
end;

ruleset w: walker_t do
  rule "search reply"
    walker[w].state != W_IDLE & walker[w].inbox != NO_MESSAGE
  ==>
  begin
    deliver(w);
    close_ranks();
  end;
end;

ruleset w: walker_t do
  rule "link awaited"
    walker[w].state = W_END
    & (linked_end != walker[w].lend | walker[w].snap <= walker[w].lend)
  ==>
  begin
    if walker[w].snap <= walker[w].lend then
      finish(w, false, 0);
    else
      reread(w);
    end;
    close_ranks();
  end;
end;

-- the bank's update engine: a tombstone or link takes it over from a rewrite, which starts again from its read
procedure engine_update(s: slot_t; cached: boolean);
begin
  if inner() & job.busy & REWRITE_RESTARTS then
    for k: kind_t do
      if job.state[k] = J_INNER_WRITE & job.pred.slot = s then
        cover "rewrite restarted by a tombstone or link" true;
        job.state[k] := J_INNER_READ;
      end;
    end;
  end;
  if cached then
    log[s].next[stale_kind[s]] := stale_next[s];
  end;
  stale_word[s] := false;
  undefine stale_kind[s];
  undefine stale_next[s];
end;

-- tombstone writes

ruleset s: slot_t; cached: boolean do
  rule "tombstone write"
    tomb_due[s] & (!cached | stale_word[s])
  ==>
  begin
    engine_update(s, cached);
    assert !isundefined(log[s].owner) & log[s].owner = tomb_seq[s]
      "tombstone written to a freed or reused slot";
    assert !log[s].tomb "entry tombstoned twice";
    log[s].tomb := true;
    tomb_due[s] := false;
    undefine tomb_seq[s];
  end;
end;

-- append

procedure append_done();
begin
  release(APPEND_LOCK);
  undefine header[append.seq];
  linked_end := linked_end + 1;
  undefine append;
  append.state := A_IDLE;
end;

procedure append_links();
begin
  append.state := A_LINKS;
  for k: kind_t do
    append.link_due[k] := true;
  end;
end;

rule "append start"
  append.state = A_IDLE & linked_end != next_seq & linked_end < SLOTS
==>
begin
  append.seq := linked_end;
  append.source := header[linked_end].source;
  append.tag := header[linked_end].tag;
  append.written := false;
  if header[linked_end].claimed then
    append.state := A_SLOT;
  else
    append.state := A_LOCK;
  end;
end;

rule "append lock and tail read"
  append.state = A_LOCK
  & both_unlocked(append.source)
==>
var found: chain_rec_t;
    word: bucket_word_t;
begin
  lock_both(append.source, APPEND_LOCK);
  for k: kind_t do
    found := chain(k, append.source);
    word := found.tail;
    append.tail_live[k] := word.valid & word.seq < linked_end;
    if append.tail_live[k] then append.tail_seq[k] := word.seq; end;
  end;
  if SLOT_WORDS_BEFORE_LINKS then
    append.state := A_SLOT;
  else
    append_links();
  end;
end;

rule "append slot write"
  append.state = A_SLOT
==>
var s: slot_t;
    claimed: boolean;
begin
  s := append.seq % SLOTS;
  assert isundefined(log[s].owner) "slot written while still in use";
  claimed := header[append.seq].claimed;
  log[s].source := append.source;
  log[s].tag := append.tag;
  log[s].owner := append.seq;
  log[s].tomb := claimed;
  for k: kind_t do
    log[s].next[k] := NIL;
    log[s].unlinked[k] := claimed & SLOT_WORDS_BEFORE_LINKS;
  end;
  append.written := true;
  if !SLOT_WORDS_BEFORE_LINKS then
    append.state := A_DONE;
  elsif claimed then
    cover "claimed header appended as a tombstone" true;
    release(APPEND_LOCK);
    append.state := A_DONE;
  else
    append_links();
  end;
end;

-- a link into a live tail, or the head word of an empty chain
ruleset k: kind_t; cached: boolean do
  rule "append link"
    append.state = A_LINKS & append.link_due[k]
    & (!cached | append.tail_live[k] & stale_word[append.tail_seq[k] % SLOTS])
  ==>
  var s: slot_t;
  begin
    if append.tail_live[k] then
      s := append.tail_seq[k] % SLOTS;
      assert written(append.tail_seq[k]) "link written to a freed slot";
      engine_update(s, cached);
      cover "link into a predecessor with a rewrite due" rewrite_due(s);
      log[s].next[k] := append.seq % SLOTS;
      cover "link into a claimed tail" log[s].tomb | tomb_due[s];
    else
      write_word(k, append.source, true, append.seq);
    end;
    append.link_due[k] := false;
    if forall j: kind_t do !append.link_due[j] end then
      if append.written then
        append.state := A_DONE;
      else
        append.state := A_SLOT;
      end;
    end;
  end;
end;

-- tail writes are seen only under the chain locks, so they go with the release
rule "append done"
  append.state = A_DONE
==>
begin
  if tag_chain.lock = APPEND_LOCK then
    for k: kind_t do
      write_word(k, append.source, false, append.seq);
    end;
  end;
  append_done();
end;

-- every live entry is reached from the head of each chain that holds it
function on_chain(k: kind_t; source: source_t; e: seq_t): boolean;
var word: bucket_word_t;
    at: seq_t;
    s: slot_t;
begin
  if k = SOURCE_CHAIN then word := source_chain[source].head; else word := tag_chain.head; end;
  if !word.valid then return false; end;
  at := word.seq;
  for step: slot_t do
    if at = e then return true; end;
    if at > e | !written(at) then return false; end;
    s := at % SLOTS;
    if log[s].unlinked[k] | log[s].next[k] = NIL then return false; end;
    at := seq_after(at, log[s].next[k]);
  end;
  return at = e;
end;

-- a head write may pass claimed entries only
function head_passes_live(k: kind_t; source: source_t; e: seq_t; to_end: boolean): boolean;
begin
  return exists d: seq_t do
    (to_end | d < e) & written(d) & !granted[d]
    & (k = TAG_CHAIN | log[d % SLOTS].source = source) & on_chain(k, source, d)
  end;
end;

-- splicer helpers

function row_matches(k: kind_t; a: source_t; b: source_t): boolean;
begin
  return k = TAG_CHAIN | a = b;
end;

-- from its lock request until its head writes, the oldest end owns the head rows of the oldest entry
function oldest_owns(k: kind_t; source: source_t): boolean;
begin
  return compactor.state != C_IDLE & compactor.state != C_WAIT
       & row_matches(k, compactor.source, source);
end;

-- the oldest end coming to a row that a job holds makes the job read and compare the head again
procedure splice_conflict();
begin
  if job.busy & SPLICE_REREAD_ON_CONFLICT then
    for k: kind_t do
      if job.state[k] = J_WRITE & row_matches(k, compactor.source, job.source) then
        cover "splice rereads its head" true;
        job.state[k] := J_READ;
      end;
    end;
  end;
end;

-- compactor

procedure compact_retry();
begin
  release(COMPACT_LOCK);
  undefine compactor;
  compactor.state := C_IDLE;
end;

function down(e: seq_t): seq_t;
begin
  return (e + SEQS - 1) % SEQS;
end;

function age_down(e: seq_t): seq_t;
begin
  if CLAMP_AGES & e = 0 then return 0; else return down(e); end;
end;

procedure shift_bucket(var word: bucket_word_t);
begin
  if word.valid then
    if word.seq = 0 then
      -- a word left behind the oldest end reads as empty, and the scrub keeps it from aliasing
      undefine word;
      word.valid := false;
    else
      word.seq := word.seq - 1;
    end;
  end;
end;

procedure shift_seq(var e: seq_t);
begin
  if !isundefined(e) then e := down(e); end;
end;

procedure shift_age(var e: seq_t);
begin
  if !isundefined(e) then e := age_down(e); end;
end;

procedure shift_slot(var n: next_t);
begin
  if !isundefined(n) & n != NIL then n := (n + SLOTS - 1) % SLOTS; end;
end;

procedure shift_splice(var e: seq_t; var gone: boolean);
begin
  if !isundefined(e) & !gone then
    if e = 0 then
      gone := true;
      undefine e;
    else
      e := e - 1;
    end;
  end;
end;

procedure shift_pred(var p: pred_rec_t);
begin
  if !isundefined(p.set) then
    if p.set then
      if p.passed = 0 & p.seq > 0 then
        p.seq := p.seq - 1;
      else
        undefine p.seq;
        if p.passed < 2 then p.passed := p.passed + 1; end;
      end;
      p.slot := (p.slot + SLOTS - 1) % SLOTS;
      for k: kind_t do
        if !isundefined(p.word[k]) then shift_slot(p.word[k]); end;
      end;
    end;
  end;
end;

procedure compact_advance();
begin
  assert granted[0] "live entry reclaimed";
  cover "reclaim with a head write"
    exists k: kind_t do !isundefined(compactor.head_due[k]) & compactor.head_due[k] end;
  cover "reclaim empties a chain" log[0].next[SOURCE_CHAIN] = NIL & !log[0].unlinked[SOURCE_CHAIN];
  assert !tomb_due[0] "slot reclaimed before its tombstone was written";

  -- rotate the log, pending headers and ghost tables down by one
  for s := 0 to SLOTS - 2 do
    log[s] := log[s + 1];
    tomb_due[s] := tomb_due[s + 1];
    if isundefined(tomb_seq[s + 1]) then
      undefine tomb_seq[s];
    else
      tomb_seq[s] := tomb_seq[s + 1];
    end;
  end;
  undefine log[SLOTS - 1];
  tomb_due[SLOTS - 1] := false;
  undefine tomb_seq[SLOTS - 1];
  for s := 0 to SLOTS - 2 do
    stale_word[s] := stale_word[s + 1];
    if isundefined(stale_kind[s + 1]) then
      undefine stale_kind[s];
      undefine stale_next[s];
    else
      stale_kind[s] := stale_kind[s + 1];
      stale_next[s] := stale_next[s + 1];
      shift_slot(stale_next[s]);
    end;
  end;
  stale_word[SLOTS - 1] := false;
  undefine stale_kind[SLOTS - 1];
  undefine stale_next[SLOTS - 1];
  if ahead_valid & ahead_seq = 1 then
    ahead_seq := 0;
    for k: kind_t do shift_slot(ahead_next[k]); end;
  else
    undefine ahead_seq;
    undefine ahead_next;
    ahead_valid := false;
  end;
  for s: slot_t do
    shift_seq(log[s].owner);
    shift_slot(log[s].next[SOURCE_CHAIN]);
    shift_slot(log[s].next[TAG_CHAIN]);
    shift_seq(tomb_seq[s]);
  end;
  for e := 0 to SEQS - 2 do
    header[e] := header[e + 1];
    if isundefined(granted[e + 1]) then
      undefine granted[e];
      undefine ref_live[e];
    else
      granted[e] := granted[e + 1];
      ref_live[e] := ref_live[e + 1];
    end;
  end;
  undefine header[SEQS - 1];
  undefine granted[SEQS - 1];
  undefine ref_live[SEQS - 1];
  for c: source_t do
    shift_bucket(source_chain[c].head);
    shift_bucket(source_chain[c].tail);
  end;
  shift_bucket(tag_chain.head);
  shift_bucket(tag_chain.tail);
  linked_end := linked_end - 1;
  next_seq := next_seq - 1;

  shift_seq(append.seq);
  for k: kind_t do
    shift_seq(append.tail_seq[k]);
  end;

  -- a job or claim whose entry has left the log is marked gone
  if job.busy then
    shift_splice(job.seq, job.gone);
    for k: kind_t do
      if job.state[k] != J_NONE then shift_splice(job.target[k], job.target_gone[k]); end;
    end;
    if job.gone & SPLICE_DROP_PASSED then
      undefine job;
      job.busy := false;
    elsif rewriting(SOURCE_CHAIN) | rewriting(TAG_CHAIN) then
      shift_pred(job.pred);
      job.advanced := true;
      if !isundefined(job.word.tomb) then
        for k: kind_t do shift_slot(job.word.next[k]); end;
      end;
    end;
  end;
  for i := 0 to CANDIDATES - 1 do
    if i < queued then
      shift_splice(queue[i].seq, queue[i].gone);
      shift_pred(queue[i].pred);
      for k: kind_t do
        if queue[i].next_set[k] then shift_splice(queue[i].next[k], queue[i].next_gone[k]); end;
      end;
    end;
  end;

  -- an entry leaves the recent claims, and a last head stops counting, when the oldest end reaches it
  for e := 0 to SEQS - 2 do
    if isundefined(recent_valid[e + 1]) | e = 0 then
      undefine recent_valid[e];
      undefine recent_next[e];
    else
      recent_valid[e] := true;
      recent_next[e] := recent_next[e + 1];
      for k: kind_t do shift_slot(recent_next[e][k]); end;
    end;
  end;
  undefine recent_valid[SEQS - 1];
  undefine recent_next[SEQS - 1];
  for k: kind_t do
    if last_head[k].valid & last_head[k].seq > 1 then
      last_head[k].seq := last_head[k].seq - 1;
    elsif last_head[k].valid then
      undefine last_head[k];
      last_head[k].valid := false;
    end;
  end;

  -- ages saturate at the oldest end
  for w: walker_t do
    if walker[w].state != W_IDLE then
      shift_age(walker[w].snap);
      shift_age(walker[w].pos);
      shift_age(walker[w].lend);
      shift_age(walker[w].in_lend);
      shift_seq(walker[w].cur);
      shift_seq(walker[w].target);
      shift_seq(walker[w].in_seq);
      shift_seq(walker[w].ahead);
      shift_age(walker[w].ahead_lend);
      shift_slot(walker[w].ahead_next);
      shift_seq(walker[w].expect);
      shift_pred(walker[w].pred);
      shift_slot(walker[w].next);
      shift_slot(walker[w].in_next);
      for k: kind_t do
        if !isundefined(walker[w].word[k]) then shift_slot(walker[w].word[k]); end;
        if !isundefined(walker[w].in_word[k]) then shift_slot(walker[w].in_word[k]); end;
        if !isundefined(walker[w].ahead_word[k]) then shift_slot(walker[w].ahead_word[k]); end;
      end;
    end;
  end;
  compact_retry();
end;

-- the compactor polls the oldest entry, modelled as waiting until it is claimed
rule "compact key read"
  compactor.state = C_IDLE & linked_end != 0 & granted[0]
==>
begin
  assert written(0) "compactor read a freed slot";
  compactor.source := log[0].source;
  splice_conflict();
  compactor.locked := false;
  if LOCK_BEFORE_POINTER_READ then
    compactor.state := C_LOCK;
  else
    compactor.state := C_POINTER;
  end;
end;

rule "compact lock"
  (compactor.state = C_LOCK | compactor.state = C_LOCK_HEADS)
  & both_unlocked(compactor.source)
==>
begin
  lock_both(compactor.source, COMPACT_LOCK);
  compactor.locked := true;
  if compactor.state = C_LOCK then
    compactor.state := C_POINTER;
  else
    compactor.state := C_HEADS;
  end;
end;

rule "compact pointer read"
  compactor.state = C_POINTER
==>
var tomb: boolean;
    any_head: boolean;
begin
  assert written(0) "compactor read a freed slot";
  tomb := log[0].tomb | (HOLD_GRANTED_SLOT & !HOLD_BLOCKS_RECLAIM & tomb_due[0]);
  if !tomb then
    compactor.state := C_WAIT;
  elsif !GUARD_AFTER_HEAD_WRITES & search_holds(0) then
    compactor.state := C_WAIT;
  else
    any_head := false;
    for k: kind_t do
      compactor.head_due[k] := !log[0].unlinked[k] & log[0].next[k] != NIL;
      if compactor.head_due[k] then
        compactor.head_seq[k] := log[0].next[k];
        any_head := true;
      end;
      -- a next pointer set at the read-ahead is not read again, and a rewrite may since have moved it
      if ahead_valid & ahead_seq = 0 & !log[0].unlinked[k] & ahead_next[k] != NIL then
        cover "reclaim uses a stale read-ahead" ahead_next[k] != log[0].next[k];
        compactor.head_seq[k] := ahead_next[k];
      end;
    end;
    if compactor.locked | !any_head then
      compactor.state := C_HEADS;
    else
      compactor.state := C_LOCK_HEADS;
    end;
  end;
  if compactor.state = C_WAIT then
    release(COMPACT_LOCK);
    compactor.locked := false;
  end;
end;

rule "compact heads and advance"
  compactor.state = C_HEADS
==>
begin
  for k: kind_t do
    if compactor.head_due[k] then
      cover "reclaim finds its head spliced" head_names(k, compactor.source, compactor.head_seq[k]);
    end;
    if compactor.head_due[k] & (!HEAD_WRITE_IF_NAMED | head_names(k, compactor.source, 0)) then
      assert !head_passes_live(k, compactor.source, compactor.head_seq[k], false) "head write passes a live entry";
      write_word(k, compactor.source, true, compactor.head_seq[k]);
    end;
  end;
  if GUARD_AFTER_HEAD_WRITES & search_holds(0) then
    cover "reclaim waits for a search" true;
    release(COMPACT_LOCK);
    undefine compactor;
    compactor.state := C_WAIT;
  else
    compact_advance();
    close_ranks();
  end;
end;

rule "compact read ahead"
  inner() & !ahead_valid & compactor.state != C_IDLE & written(1)
==>
begin
  ahead_valid := true;
  ahead_seq := 1;
  for k: kind_t do
    if log[1].unlinked[k] then ahead_next[k] := NIL; else ahead_next[k] := log[1].next[k]; end;
  end;
end;

-- a retry waits for a change rather than spinning
rule "compact retry"
  compactor.state = C_WAIT & !search_holds(0) & (log[0].tomb | tomb_due[0])
==>
begin
  compact_retry();
end;

-- splicer

procedure job_done();
begin
  if forall k: kind_t do job.state[k] = J_NONE end then
    undefine job;
    job.busy := false;
  end;
end;

rule "splice take"
  !job.busy & queued > 0
==>
var c: claim_rec_t;
    known: boolean;
    pred_above: boolean;
begin
  cover "claim waits for room in the claim queue" claim_held();
  c := queue[0];
  for i := 0 to CANDIDATES - 1 do
    if i + 1 < queued then queue[i] := queue[i + 1]; end;
  end;
  queued := queued - 1;
  undefine queue[queued];

  if c.gone & SPLICE_DROP_PASSED then
    cover "claim passed by the oldest end dropped" true;
  else
    job.busy := true;
    if !c.gone then job.seq := c.seq; end;
    job.gone := c.gone;
    job.source := c.source;
    -- a predecessor at or behind the oldest end gets no rewrite
    pred_above := c.pred.set & c.pred.passed = 0 & c.pred.seq > 0;
    for k: kind_t do
      known := c.at_head[k];
      if !c.gone & last_head[k].valid then
        if last_head[k].seq = c.seq & (k = TAG_CHAIN | last_head[k].source = c.source) then
          known := true;
        end;
      end;
      -- a walker that passed no live entry of its chain left only claimed entries ahead of the claim
      if c.walked[k] & (!c.pred.set | !NO_PRED_ONLY_WHEN_UNSET & !pred_above) then
        known := true;
      end;
      if !c.next_set[k] then
        job.state[k] := J_NONE;
      elsif known | !SPLICE_WALKED_NEEDS_FLAG & c.walked[k] | !SPLICE_COMPARE_OTHER & !c.walked[k] then
        job.state[k] := J_WRITE;
      elsif !c.walked[k] & (exists j: kind_t do c.walked[j] end | c.gone | c.seq != 0) then
        job.state[k] := J_READ;
      elsif !c.walked[k] then
        -- a log claim of the oldest entry leaves both heads to the oldest end
        cover "log claim of the oldest entry reads no head" true;
        job.state[k] := J_NONE;
      elsif inner() & c.pred.set & (pred_above | !INNER_PRED_ABOVE_OLDEST) then
        job.state[k] := J_INNER_READ;
        job.pred := c.pred;
        job.advanced := false;
      else
        cover "claim behind a passed predecessor starts no rewrite" inner() & c.pred.set;
        job.state[k] := J_NONE;
      end;
      if job.state[k] = J_NONE then
        undefine job.target[k];
        undefine job.target_gone[k];
      else
        if !c.next_gone[k] then job.target[k] := c.next[k]; else undefine job.target[k]; end;
        job.target_gone[k] := c.next_gone[k];
      end;
      if job.state[k] = J_WRITE & oldest_owns(k, c.source) & SPLICE_REREAD_ON_CONFLICT then
        job.state[k] := J_READ;
      end;
    end;
    cover "claim moves no head" forall k: kind_t do job.state[k] = J_NONE end;
    job_done();
  end;
end;

ruleset k: kind_t do
  rule "splice head read"
    job.busy & job.state[k] = J_READ & !oldest_owns(k, job.source)
  ==>
  begin
    if !job.gone & head_names(k, job.source, job.seq) then
      job.state[k] := J_WRITE;
    else
      cover "splice finds another head" true;
      job.state[k] := J_NONE;
      undefine job.target[k];
      undefine job.target_gone[k];
    end;
    job_done();
  end;
end;

procedure step_target(k: kind_t);
begin
  for pass: seq_t do
    if !job.target_gone[k] & !isundefined(recent_valid[job.target[k]]) then
      if recent_next[job.target[k]][k] != NIL then
        cover "splice steps over a recent claim" true;
        job.target[k] := seq_after(job.target[k], recent_next[job.target[k]][k]);
      end;
    end;
  end;
end;

-- the target steps over claimed entries through their recorded next pointers, and the head is written unread
ruleset k: kind_t do
  rule "splice head write"
    job.busy & job.state[k] = J_WRITE & !oldest_owns(k, job.source)
  ==>
  begin
    step_target(k);
    cover "splice moves a head" true;
    if job.target_gone[k] then
      assert !head_passes_live(k, job.source, 0, true) "head write passes a live entry";
    else
      assert !head_passes_live(k, job.source, job.target[k], false) "head write passes a live entry";
    end;
    if job.target_gone[k] then
      -- a head behind the oldest end reads as empty
      if k = SOURCE_CHAIN then
        undefine source_chain[job.source].head;
        source_chain[job.source].head.valid := false;
      else
        undefine tag_chain.head;
        tag_chain.head.valid := false;
      end;
    else
      write_word(k, job.source, true, job.target[k]);
      last_head[k].valid := true;
      if k = SOURCE_CHAIN then last_head[k].source := job.source; end;
      last_head[k].seq := job.target[k];
    end;
    job.state[k] := J_NONE;
    undefine job.target[k];
    undefine job.target_gone[k];
    job_done();
  end;
end;

-- inner splice: the predecessor's next pointer on the walked chain, rewritten by its bank's engine

-- a registered check, so the oldest end may have advanced once since it was made
function pred_kept(): boolean;
begin
  if !PRED_IN_LOG_CHECK then
    return true;
  elsif PRED_MARGIN > 0 then
    return job.pred.passed = 0 & (job.pred.seq > 0 | job.advanced);
  else
    return job.pred.passed = 0 | job.pred.passed = 1 & job.advanced;
  end;
end;

function pred_kept_now(): boolean;
begin
  if !PRED_IN_LOG_CHECK then
    return true;
  elsif PRED_MARGIN > 0 then
    return job.pred.passed = 0 & job.pred.seq > 0;
  else
    return job.pred.passed = 0;
  end;
end;

procedure rewrite_end(k: kind_t);
begin
  job.state[k] := J_NONE;
  undefine job.target[k];
  undefine job.target_gone[k];
  if !rewriting(SOURCE_CHAIN) & !rewriting(TAG_CHAIN) then
    undefine job.pred;
    undefine job.word;
    undefine job.advanced;
  end;
  job_done();
end;

ruleset k: kind_t do
  rule "splice rewrite read"
    job.busy & job.state[k] = J_INNER_READ & pred_kept()
  ==>
  var s: slot_t;
  begin
    step_target(k);
    s := job.pred.slot;
    undefine job.word;
    if !REWRITE_READS_WORD then
      -- written blind from the walker's copy of the word
      job.word.next := job.pred.word;
      job.word.tomb := false;
      job.word.unlinked[SOURCE_CHAIN] := false;
      job.word.unlinked[TAG_CHAIN] := false;
    elsif !isundefined(log[s].owner) then
      job.word.next := log[s].next;
      job.word.tomb := log[s].tomb;
      job.word.unlinked := log[s].unlinked;
    end;
    if !job.target_gone[k] & !isundefined(job.word.tomb) then
      job.word.next[k] := job.target[k] % SLOTS;
    end;
    job.state[k] := J_INNER_WRITE;
    job.advanced := false;
  end;
end;

ruleset k: kind_t do
  rule "splice rewrite write"
    job.busy & job.state[k] = J_INNER_WRITE & pred_kept()
  ==>
  var s: slot_t;
  begin
    s := job.pred.slot;
    assert job.pred.passed = 0 & !isundefined(log[s].owner) & log[s].owner = job.pred.seq
      "rewrite written to a freed or reused slot";
    cover "rewrite after the read-ahead of its predecessor" ahead_valid & job.pred.seq = ahead_seq;
    cover "rewrite while its predecessor is the oldest entry" job.pred.seq = 0;
    cover "rewrite of a claimed predecessor" log[s].tomb | tomb_due[s];
    if !REWRITE_UPDATES_RECENT_WORDS then
      stale_word[s] := true;
      stale_kind[s] := k;
      stale_next[s] := log[s].next[k];
    end;
    log[s].next := job.word.next;
    log[s].tomb := job.word.tomb;
    log[s].unlinked := job.word.unlinked;
    cover "inner splice rewrites a next pointer" true;
    rewrite_end(k);
  end;
end;

ruleset k: kind_t do
  rule "splice rewrite withdrawn"
    rewriting(k) & !pred_kept_now()
  ==>
  begin
    cover "rewrite withdrawn by the oldest end" true;
    rewrite_end(k);
  end;
end;

-- after 255 cycles without the write
ruleset k: kind_t do
  rule "splice rewrite given up"
    rewriting(k)
  ==>
  begin
    rewrite_end(k);
  end;
end;

-- a run with budgets stops its inputs only once both are spent
rule "inputs stop"
  !drain
  & (HEADER_BUDGET = 0 | headers_left = 0)
  & (REQUEST_BUDGET = 0 | requests_left = 0)
==>
begin
  drain := true;
end;

procedure reset();
begin
  undefine log;
  undefine header;
  undefine granted;
  undefine ref_live;
  undefine tomb_seq;
  for c: source_t do
    undefine source_chain[c];
    source_chain[c].head.valid := false;
    source_chain[c].tail.valid := false;
    source_chain[c].lock := UNLOCKED;
  end;
  undefine tag_chain;
  tag_chain.head.valid := false;
  tag_chain.tail.valid := false;
  tag_chain.lock := UNLOCKED;
  for s: slot_t do
    tomb_due[s] := false;
  end;
  linked_end := 0;
  next_seq := 0;
  for w: walker_t do
    undefine walker[w];
    walker[w].state := W_IDLE;
    walker[w].inbox := NO_MESSAGE;
  end;
  undefine append;
  append.state := A_IDLE;
  undefine compactor;
  compactor.state := C_IDLE;
  undefine job;
  job.busy := false;
  undefine queue;
  queued := 0;
  undefine recent_valid;
  undefine recent_next;
  for k: kind_t do
    undefine last_head[k];
    last_head[k].valid := false;
  end;
  drain := false;
  headers_left := HEADER_BUDGET;
  requests_left := REQUEST_BUDGET;
  undefine ahead_seq;
  undefine ahead_next;
  ahead_valid := false;
  undefine stale_kind;
  undefine stale_next;
  for s: slot_t do
    stale_word[s] := false;
  end;
end;

-- a seeded run starts from a log that already holds three linked entries, each appended whole, the first claimed
procedure seed(source: source_t; tag: tag_t; claimed: boolean);
var e: seq_t;
    word: bucket_word_t;
    found: chain_rec_t;
begin
  e := next_seq;
  log[e % SLOTS].source := source;
  log[e % SLOTS].tag := tag;
  log[e % SLOTS].owner := e;
  log[e % SLOTS].tomb := claimed;
  for k: kind_t do
    log[e % SLOTS].next[k] := NIL;
    log[e % SLOTS].unlinked[k] := false;
    found := chain(k, source);
    word := found.tail;
    if word.valid then
      log[word.seq % SLOTS].next[k] := e % SLOTS;
    else
      write_word(k, source, true, e);
    end;
    write_word(k, source, false, e);
  end;
  granted[e] := claimed;
  ref_live[e] := !claimed;
  next_seq := next_seq + 1;
  linked_end := linked_end + 1;
end;

ruleset first_source: source_t; first_tag: tag_t; second_source: source_t; second_tag: tag_t;
        third_source: source_t; third_tag: tag_t do
  startstate "seeded"
  begin
    reset();
    if SEEDED then
      seed(first_source, first_tag, true);
      seed(second_source, second_tag, false);
      seed(third_source, third_tag, false);
    end;
  end;
end;

invariant "tombstones only on claimed entries"
  forall s: slot_t do
    isundefined(log[s].owner) | !log[s].tomb | granted[log[s].owner]
  end;

invariant "live entry lost from a chain"
  !inner()
  | forall e: seq_t do
      e >= linked_end | !written(e) | granted[e]
      | on_chain(SOURCE_CHAIN, log[e % SLOTS].source, e) & on_chain(TAG_CHAIN, log[e % SLOTS].source, e)
    end;

invariant "claimed entry lost its tombstone"
  !inner()
  | forall s: slot_t do
      isundefined(log[s].owner) | !granted[log[s].owner] | tomb_due[s] | log[s].tomb
    end;

invariant "log and fifo within their sizes"
  linked_end <= SLOTS & next_seq <= SLOTS + FIFO_DEPTH;

-- with inputs stopped, a state with no enabled rule that is not settled is a deadlock
rule "settled"
  drain
  & forall w: walker_t do walker[w].state = W_IDLE end
  & append.state = A_IDLE
  & (compactor.state = C_IDLE | compactor.state = C_WAIT)
  & !job.busy & queued = 0
  & (linked_end = next_seq | linked_end = SLOTS)
  & (linked_end = 0 | !granted[0])
==>
begin
end;
