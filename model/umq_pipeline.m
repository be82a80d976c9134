-- One rule firing is one core_clk cycle. Sequence numbers are relative to the
-- oldest end, and reclaiming an entry shifts every number and slot down by one.
-- All slots share one bank pair, so every access meets every other.

const
  SLOTS: 2;
  SEQS: 4;
  NIL: 2;
  WALKERS: 2;
  SOURCES: 2;
  TAGS: 1;
  FIFO_DEPTH: 1;
  START_INTERVAL: 4;
  APPEND_AGE: 2;
  COMPACT_AGE: 4;
  STARVE_LIMIT: 4;
  WAIT_BOUND: 40;
  FIRST_HIT_SLACK: 0;
  PROBES: true;
  EMPTY_CHAIN_REREAD: false;
  CHECK_LATENCY: true;
  CHECK_SETTLING: false;
  CHECK_CHAINS: false;
  SOURCE_REQUESTS: true;
  LOG_REQUESTS: true;
  HEADER_BUDGET: 0;
  REQUEST_BUDGET: 0;
  SEEDED: false;
  READ_AHEAD: false;
  LINKS_EITHER_ORDER: false;
  CHOICES: 0;

  -- arbitration and protocol rules, each true as specified
  TOMB_BELOW_HOPS: true;
  AGE_ONLY_ON_HOP_LOSS: true;
  HOLD_GRANTED_SLOT: true;
  HOLD_UNTIL_WRITE_EDGE: true;
  SNOOP_HEAD_WRITES: true;
  WATCH_FROM_HEAD_LOAD: true;
  REREAD_BEFORE_QUERY: true;
  QUERY_WHEN_FROZEN: true;
  QUERY_SEES_BROADCAST: true;
  KILL_ON_BROADCAST: true;
  KEEP_READ_AHEAD: true;
  READ_AHEAD_IN_SNAPSHOT: true;
  SLOT_WORDS_BEFORE_LINKS: true;
  LOCK_BEFORE_POINTER_READ: true;
  GUARD_HEAD_READS: true;
  REREAD_AFTER_RETRY: true;
  COMPACTOR_FIRST_AT_LOCK: true;
  STARVE_HOLDS_REQUESTS: true;

  -- splicer: claim queue size, and its rules, each true as built
  SPLICE: true;
  TAG_SEARCHES: false;
  CANDIDATES: 2;
  RECENT_CLAIMS: true;
  HEAD_WRITE_IF_NAMED: true;
  SPLICE_WALKED_NEEDS_FLAG: true;
  SPLICE_COMPARE_OTHER: true;
  SPLICE_REREAD_ON_CONFLICT: true;
  SPLICE_FORWARD_NEEDS_MATCH: true;
  HOLD_CLAIMS_AT_FULL_QUEUE: true;
  ROOM_COUNTS_BROADCAST: true;
  NO_PRED_ONLY_WHEN_UNSET: true;
  LOG_CLAIMS_READ_HEADS: true;

  -- inner splice and its rules, each true as built
  INNER_SPLICE: true;
  REWRITES: 2;
  PRED_IN_LOG_CHECK: true;
  PRED_MARGIN: 1;
  REWRITE_READS_WORD: true;
  REWRITE_RESTARTS: true;
  REWRITE_IDLE_CYCLES: true;
  REWRITE_RECENT_WORDS: true;
  REWRITE_GIVE_UP: true;
  REWRITE_WAITS_FOR_REGISTER: true;
  INNER_PRED_ABOVE_OLDEST: true;

type
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  next_t: 0..SLOTS;
  source_t: scalarset(SOURCES);
  tag_t: scalarset(TAGS);
  request_t: enum { NO_REQUEST, RECEIVE, PROBE, LOG_RECEIVE, TAG_RECEIVE };
  kind_t: enum { SOURCE_CHAIN, TAG_CHAIN };
  walker_t: 0..WALKERS-1;
  choice_t: 0..CHOICES;
  age_t: 0..COMPACT_AGE;
  wait_t: 0..WAIT_BOUND;

  entry_t: record
    source: source_t;
    tag: tag_t;
    owner: seq_t;
    next: array [kind_t] of next_t;
    tomb: boolean;
    unlinked: array [kind_t] of boolean;
  end;

  word_t: record
    valid: boolean;
    seq: seq_t;
  end;

  lock_t: enum { FREE, APPEND_LOCK, COMPACT_LOCK };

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
  end;

  pointer_word_t: record
    next: array [kind_t] of next_t;
    tomb: boolean;
    unlinked: array [kind_t] of boolean;
  end;

  walk_t: enum { WALK_SOURCE, WALK_TAG, WALK_LOG };
  walker_state_t: enum { W_IDLE, W_START, W_HEAD, W_HOP, W_DATA, W_EVAL,
                         W_CLAIM, W_GRANTED, W_END };

  -- walkers are kept in acceptance order, so index 0 is the oldest search
  walker_rec_t: record
    state: walker_state_t;
    probe: boolean;
    walk: walk_t;
    source: source_t;
    tag: tag_t;
    snap: seq_t;
    cur: seq_t;
    head: word_t;
    data: entry_t;
    live: boolean;
    next: next_t;
    frontier: seq_t;
    killed: boolean;
    gone: boolean;
    target: seq_t;
    ahead_seq: seq_t;
    ahead_data: entry_t;
    pending: boolean;
    pos: seq_t;
    held_back: boolean;
    at_head: boolean;
    word: array [kind_t] of next_t;
    passing: boolean;
    pred: pred_rec_t;
    lone: boolean;
    hopped: boolean;
    late: 0..1;
    expect_found: boolean;
    expect: seq_t;
  end;

  engine_op_t: enum { E_IDLE, E_TOMB, E_LINK, E_SPLICE };
  phase_t: enum { P_READ, P_CAPTURE, P_WRITE };

  -- one read-modify-write at a time: read, merge in the next cycle, then write
  engine_rec_t: record
    op: engine_op_t;
    merged: boolean;
    slot: slot_t;
    kinds: array [kind_t] of boolean;
    target: slot_t;
    phase: phase_t;
    word: pointer_word_t;
  end;

  -- a rewrite waiting at the bank, with its registered in-log flag
  rewrite_rec_t: record
    valid: boolean;
    kept: boolean;
    waited: boolean;
    kind: kind_t;
    pred: pred_rec_t;
    seq: seq_t;
    gone: boolean;
    target: slot_t;
    saved: boolean;
    word: pointer_word_t;
  end;

  append_state_t: enum { A_IDLE, A_PREPARE, A_TAIL, A_WRITE };

  append_rec_t: record
    state: append_state_t;
    seq: seq_t;
    source: source_t;
    claimed: boolean;
    written: boolean;
    locked: boolean;
    tail_read: array [kind_t] of boolean;
    tail_live: array [kind_t] of boolean;
    tail_seq: array [kind_t] of seq_t;
    link_due: array [kind_t] of boolean;
    link_busy: boolean;
    word_due: array [kind_t] of boolean;
    head_due: array [kind_t] of boolean;
    age: age_t;
    wait: wait_t;
  end;

  compact_state_t: enum { C_IDLE, C_READ, C_LOCK, C_REREAD, C_HEADS, C_ADVANCE, C_RETRY };

  compact_rec_t: record
    state: compact_state_t;
    source: source_t;
    word: entry_t;
    fresh: boolean;
    locked: boolean;
    head_read: array [kind_t] of boolean;
    head_loaded: array [kind_t] of boolean;
    head_due: array [kind_t] of boolean;
    age: age_t;
    wait: wait_t;
    ahead_valid: boolean;
    ahead_seq: 0..1;
    ahead: entry_t;
  end;

  -- a claim as the splicer gets it, with the pointer word that its walker read
  claim_rec_t: record
    seq: seq_t;
    gone: boolean;
    source: source_t;
    next_set: array [kind_t] of boolean;
    next: array [kind_t] of seq_t;
    at_head: array [kind_t] of boolean;
    walked: array [kind_t] of boolean;
    pred: pred_rec_t;
  end;

  chain_state_t: enum { J_NONE, J_LOOKUP, J_RETURN, J_CHECK, J_PENDING };

  job_rec_t: record
    busy: boolean;
    gone: boolean;
    seq: seq_t;
    source: source_t;
    state: array [kind_t] of chain_state_t;
    found: array [kind_t] of boolean;
    target: array [kind_t] of seq_t;
    wait: wait_t;
    inner: array [kind_t] of boolean;
    pred: pred_rec_t;
  end;

  last_head_t: record
    valid: boolean;
    source: source_t;
    seq: seq_t;
  end;

  candidate_t: 0..CANDIDATES;

var
  log: array [slot_t] of entry_t;
  held: array [slot_t] of boolean;
  engine: engine_rec_t;
  rewrite: array [0..REWRITES-1] of rewrite_rec_t;
  tomb_age: age_t;
  source_head: array [source_t] of word_t;
  source_tail: array [source_t] of word_t;
  source_lock: array [source_t] of lock_t;
  tag_head: word_t;
  tag_tail: word_t;
  tag_lock: lock_t;
  header: array [seq_t] of header_t;
  written_end: seq_t;
  frontier: seq_t;
  next_seq: seq_t;
  start_timer: 0..START_INTERVAL;
  walker: array [walker_t] of walker_rec_t;
  round_robin: walker_t;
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
  headers_left: 0..HEADER_BUDGET;
  requests_left: 0..REQUEST_BUDGET;

-- helpers

function slot_of(e: seq_t): slot_t;
begin
  return e % SLOTS;
end;

function written(e: seq_t): boolean;
begin
  return !isundefined(log[e % SLOTS].owner) & log[e % SLOTS].owner = e;
end;

function header_source(e: seq_t): source_t;
begin
  if written(e) then return log[e % SLOTS].source; else return header[e].source; end;
end;

function header_tag(e: seq_t): tag_t;
begin
  if written(e) then return log[e % SLOTS].tag; else return header[e].tag; end;
end;

function active(w: walker_t): boolean;
begin
  return walker[w].state != W_IDLE;
end;

function chain_word(k: kind_t; source: source_t; tail: boolean): word_t;
begin
  if k = SOURCE_CHAIN & tail then return source_tail[source];
  elsif k = SOURCE_CHAIN then return source_head[source];
  elsif tail then return tag_tail;
  else return tag_head;
  end;
end;

procedure write_word(k: kind_t; source: source_t; tail: boolean; e: seq_t);
begin
  if k = SOURCE_CHAIN & tail then
    source_tail[source].valid := true;
    source_tail[source].seq := e;
  elsif k = SOURCE_CHAIN then
    source_head[source].valid := true;
    source_head[source].seq := e;
  elsif tail then
    tag_tail.valid := true;
    tag_tail.seq := e;
  else
    tag_head.valid := true;
    tag_head.seq := e;
  end;
end;

function head_names(k: kind_t; source: source_t; e: seq_t): boolean;
var word: word_t;
begin
  if k = SOURCE_CHAIN then word := source_head[source]; else word := tag_head; end;
  return word.valid & word.seq = e;
end;

function seq_after(e: seq_t; n: next_t): seq_t;
begin
  return e + (n + SLOTS - e % SLOTS) % SLOTS;
end;

function walked_kind(w: walker_t; k: kind_t): boolean;
begin
  return walker[w].walk = WALK_SOURCE & k = SOURCE_CHAIN | walker[w].walk = WALK_TAG & k = TAG_CHAIN;
end;

function same_row(k: kind_t; a: source_t; b: source_t): boolean;
begin
  return k = TAG_CHAIN | a = b;
end;

-- every claim of a written entry is recorded and queued
procedure enqueue(c: claim_rec_t);
begin
  if RECENT_CLAIMS & c.seq != 0 then
    recent_valid[c.seq] := true;
    for k: kind_t do
      if c.next_set[k] then
        recent_next[c.seq][k] := c.next[k] % SLOTS;
      else
        recent_next[c.seq][k] := NIL;
      end;
    end;
  end;
  if queued < CANDIDATES then
    queue[queued] := c;
    queued := queued + 1;
  else
    error "claim dropped by a full queue";
  end;
end;

-- from its lock request until its head writes are done, the oldest end owns the head rows of the oldest entry
function oldest_section(): boolean;
begin
  switch compactor.state
  case C_LOCK, C_REREAD: return true;
  case C_HEADS:
    return exists k: kind_t do
      compactor.head_due[k] | compactor.head_read[k] | compactor.head_loaded[k]
    end;
  else return false;
  end;
end;

function splice_conflict(k: kind_t; section: boolean): boolean;
begin
  return section & same_row(k, compactor.source, job.source);
end;

function inner(): boolean;
begin
  return SPLICE & INNER_SPLICE;
end;

function inner_chain(k: kind_t): boolean;
begin
  return inner() & !isundefined(job.inner[k]) & job.inner[k];
end;

procedure no_pred(w: walker_t);
begin
  if SPLICE then
    undefine walker[w].pred;
    walker[w].pred.set := false;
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
    end;
  end;
end;

-- registered in-log flag, with one entry of margin above the oldest end
function rewrite_in_log(r: rewrite_rec_t): boolean;
begin
  if !PRED_IN_LOG_CHECK then
    return true;
  elsif r.gone | r.pred.passed != 0 then
    return false;
  else
    return PRED_MARGIN = 0 | r.pred.seq > 0;
  end;
end;

function rewrite_due(s: slot_t): boolean;
begin
  return inner() & exists i: 0..REWRITES-1 do rewrite[i].valid & rewrite[i].pred.slot = s end;
end;

function splice_valid(): boolean;
begin
  return inner() & rewrite[0].valid & rewrite[0].kept;
end;

function link_waits(): boolean;
begin
  return append.state = A_WRITE & !append.link_busy & exists k: kind_t do append.link_due[k] end;
end;

-- the engine takes a rewrite in a cycle that starts idle with no tombstone or link waiting
function rewrite_pick(): boolean;
begin
  return splice_valid() & engine.op = E_IDLE & !link_waits() & !exists s: slot_t do held[s] end;
end;

procedure rewrite_clear(i: 0..REWRITES-1);
begin
  undefine rewrite[i];
  rewrite[i].valid := false;
end;

-- the head that a pending move of the chain will write, registered in the search start's cycle
function forward_hit(k: kind_t; w: walker_t; section: boolean): boolean;
var hit: boolean;
begin
  if job.busy & !job.gone & (k = TAG_CHAIN | job.source = walker[w].source) then
    switch job.state[k]
    case J_RETURN:
      return !SPLICE_FORWARD_NEEDS_MATCH | job.found[k] & !splice_conflict(k, section);
    case J_CHECK, J_PENDING:
      if !inner_chain(k) then return true; end;
    else
    end;
  end;
  hit := false;
  for i := 0 to CANDIDATES - 1 do
    if i < queued then
      if !queue[i].gone then
        if queue[i].at_head[k] & queue[i].next_set[k] & (k = TAG_CHAIN | queue[i].source = walker[w].source) then
          hit := true;
        end;
      end;
    end;
  end;
  return hit;
end;

function forward_seq(k: kind_t; w: walker_t): seq_t;
var e: seq_t;
begin
  if job.busy & !job.gone & (k = TAG_CHAIN | job.source = walker[w].source)
     & (job.state[k] = J_RETURN | job.state[k] = J_CHECK | job.state[k] = J_PENDING) & !inner_chain(k) then
    cover "search start takes the head of a pending job" true;
    return job.target[k];
  end;
  for i := 0 to CANDIDATES - 1 do
    if i < queued then
      if !queue[i].gone then
        if queue[i].at_head[k] & queue[i].next_set[k] & (k = TAG_CHAIN | queue[i].source = walker[w].source) then
          e := queue[i].next[k];
        end;
      end;
    end;
  end;
  cover "search start takes the head of a queued claim" true;
  return e;
end;

procedure job_idle();
begin
  undefine job;
  job.busy := false;
  for k: kind_t do job.state[k] := J_NONE; end;
end;

function locks_free(source: source_t): boolean;
begin
  return source_lock[source] = FREE & tag_lock = FREE;
end;

procedure set_locks(source: source_t; owner: lock_t);
begin
  source_lock[source] := owner;
  tag_lock := owner;
end;

procedure release(owner: lock_t);
begin
  for s: source_t do
    if source_lock[s] = owner then source_lock[s] := FREE; end;
  end;
  if tag_lock = owner then tag_lock := FREE; end;
end;

function matches(w: walker_t; source: source_t; tag: tag_t): boolean;
begin
  return walker[w].walk = WALK_LOG
       | walker[w].walk = WALK_SOURCE & walker[w].source = source
       | walker[w].walk = WALK_TAG & walker[w].tag = tag;
end;

function pending_claim_open(): boolean;
begin
  return exists w: walker_t do
    (walker[w].state = W_CLAIM | walker[w].state = W_GRANTED) & walker[w].pending
  end;
end;

-- an empty-chain walker follows the append's head write for its own chain
function snooped(w: walker_t; head_written: array [kind_t] of boolean; head_source: source_t): boolean;
begin
  if walker[w].walk = WALK_SOURCE then
    return head_written[SOURCE_CHAIN] & walker[w].source = head_source;
  elsif walker[w].walk = WALK_TAG then
    return head_written[TAG_CHAIN];
  else
    return false;
  end;
end;

-- entries below a search's position are judged by it
function has_position(w: walker_t): boolean;
begin
  return walker[w].state = W_HOP | walker[w].state = W_DATA | walker[w].state = W_EVAL
       | walker[w].state = W_CLAIM | walker[w].state = W_END;
end;

function position(w: walker_t): seq_t;
begin
  switch walker[w].state
  case W_HOP, W_DATA, W_EVAL: return walker[w].cur;
  case W_CLAIM: return walker[w].target;
  else return walker[w].pos;
  end;
end;

function held_back(w: walker_t; e: seq_t): boolean;
begin
  for v: walker_t do
    if v < w & active(v) & walker[v].state != W_GRANTED & walker[v].snap > e then
      if !has_position(v) then return true; end;
      if position(v) <= e then return true; end;
    end;
  end;
  return false;
end;

-- the compactor may not free slot 0 while a search can still read it
function search_holds_oldest(): boolean;
var settled: boolean;
begin
  settled := log[0].next[SOURCE_CHAIN] != NIL & log[0].next[TAG_CHAIN] != NIL;
  for w: walker_t do
    switch walker[w].state
    case W_START:
      if walker[w].walk = WALK_LOG then return true; end;
    case W_HEAD:
      if walker[w].walk = WALK_LOG then return true; end;
      if GUARD_HEAD_READS & walker[w].head.valid & walker[w].head.seq = 0 then return true; end;
    case W_HOP:
      if walker[w].cur = 0 then return true; end;
    case W_DATA, W_EVAL:
      if walker[w].cur = 0 & !settled then return true; end;
    case W_CLAIM, W_GRANTED:
      if !walker[w].pending & walker[w].target = 0 then return true; end;
    case W_END:
      if !isundefined(walker[w].cur) & walker[w].cur = 0 then return true; end;
      if walker[w].walk = WALK_LOG & walker[w].pos = 0 then return true; end;
    else
    end;
  end;
  return false;
end;

-- search steps

procedure finish(w: walker_t; found: boolean; e: seq_t);
begin
  assert (found = walker[w].expect_found) & (!found | e = walker[w].expect)
    "search result is not the oldest live match in acceptance order";
  undefine walker[w];
  walker[w].state := W_IDLE;
end;

procedure close_ranks();
begin
  for w: walker_t do
    if w < WALKERS - 1 then
      if walker[w].state = W_IDLE & walker[w + 1].state != W_IDLE then
        walker[w] := walker[w + 1];
        undefine walker[w + 1];
        walker[w + 1].state := W_IDLE;
      end;
    end;
  end;
  if walker[round_robin].state = W_IDLE then round_robin := 0; end;
end;

procedure lose(w: walker_t);
begin
  if walker[w].lone & CHECK_LATENCY then
    assert !walker[w].hopped & walker[w].late < FIRST_HIT_SLACK
      "a lone search lost a cycle beyond its latency limit";
    walker[w].late := walker[w].late + 1;
  end;
end;

procedure to_end(w: walker_t; pos: seq_t);
begin
  walker[w].state := W_END;
  walker[w].pos := pos;
  walker[w].lone := false;
  undefine walker[w].passing;
  undefine walker[w].data;
  undefine walker[w].live;
  undefine walker[w].next;
  undefine walker[w].killed;
  undefine walker[w].gone;
  undefine walker[w].head;
  undefine walker[w].frontier;
  undefine walker[w].held_back;
  undefine walker[w].late;
  undefine walker[w].hopped;
  undefine walker[w].at_head;
  undefine walker[w].word;
end;

procedure hop_to(w: walker_t; e: seq_t; issued: boolean);
begin
  undefine walker[w].passing;
  walker[w].cur := e;
  if issued then
    assert written(e) "search read a freed slot";
    walker[w].state := W_DATA;
    walker[w].data := log[e % SLOTS];
  else
    walker[w].state := W_HOP;
    undefine walker[w].data;
  end;
  walker[w].killed := false;
  walker[w].gone := false;
  undefine walker[w].live;
  undefine walker[w].next;
  undefine walker[w].head;
  undefine walker[w].frontier;
  undefine walker[w].pos;
  undefine walker[w].at_head;
  undefine walker[w].word;
end;

-- a read that returns in this cycle is evaluated in the next; the walker tests the snapshot only
-- before a hop, so an entry from a read ahead is taken as inside it
procedure take_return(v: walker_t; hold: boolean; snapshot_test: boolean);
var inside: boolean;
begin
  inside := !snapshot_test | walker[v].cur < walker[v].snap;
  walker[v].live := !walker[v].data.tomb
                    & !(HOLD_GRANTED_SLOT & hold)
                    & matches(v, walker[v].data.source, walker[v].data.tag)
                    & inside;
  if walker[v].walk = WALK_SOURCE then
    walker[v].next := walker[v].data.next[SOURCE_CHAIN];
  elsif walker[v].walk = WALK_TAG then
    walker[v].next := walker[v].data.next[TAG_CHAIN];
  end;
  if SPLICE then walker[v].word := walker[v].data.next; end;
  -- an entry read neither claimed nor matching is passed as live
  if SPLICE & walker[v].walk != WALK_LOG & !walker[v].data.tomb & !hold
     & !matches(v, walker[v].data.source, walker[v].data.tag) & inside then
    walker[v].passing := true;
  end;
  walker[v].frontier := frontier;
  walker[v].hopped := true;
  undefine walker[v].data;
  walker[v].state := W_EVAL;
end;

-- reclaiming the oldest entry renumbers everything

function down(e: seq_t): seq_t;
begin
  return (e + SEQS - 1) % SEQS;
end;

procedure shift_seq(var e: seq_t);
begin
  if !isundefined(e) then e := down(e); end;
end;

-- a snapshot, position or frontier behind the oldest end compares as the oldest end
procedure shift_age(var e: seq_t);
begin
  if !isundefined(e) & e > 0 then e := e - 1; end;
end;

procedure shift_slot(var n: next_t);
begin
  if !isundefined(n) & n != NIL then n := (n + SLOTS - 1) % SLOTS; end;
end;

procedure shift_entry(var entry: entry_t);
begin
  shift_seq(entry.owner);
  shift_slot(entry.next[SOURCE_CHAIN]);
  shift_slot(entry.next[TAG_CHAIN]);
end;

procedure shift_word(var word: word_t);
begin
  if !isundefined(word.valid) & word.valid then
    if word.seq = 0 then
      -- a word left behind the oldest end reads as empty; the scrub keeps it from aliasing
      undefine word;
      word.valid := false;
    else
      word.seq := word.seq - 1;
    end;
  end;
end;

procedure reclaim();
var ahead_valid: boolean;
    ahead: entry_t;
begin
  assert granted[0] "live entry reclaimed";
  assert !held[0] "slot reclaimed before its tombstone was written";
  assert engine.op = E_IDLE | engine.op = E_SPLICE | engine.slot != 0 "slot reclaimed during a read-modify-write";

  for s := 0 to SLOTS - 2 do
    log[s] := log[s + 1];
    held[s] := held[s + 1];
  end;
  undefine log[SLOTS - 1];
  held[SLOTS - 1] := false;
  for s: slot_t do
    shift_entry(log[s]);
  end;
  if engine.op != E_IDLE then
    engine.slot := (engine.slot + SLOTS - 1) % SLOTS;
    if engine.op = E_LINK | engine.op = E_SPLICE then engine.target := (engine.target + SLOTS - 1) % SLOTS; end;
    if engine.op = E_SPLICE & !isundefined(engine.word.tomb) then
      for k: kind_t do shift_slot(engine.word.next[k]); end;
    end;
  end;
  if inner() then
    for i := 0 to REWRITES - 1 do
      if rewrite[i].valid then
        if rewrite[i].gone | rewrite[i].seq = 0 then
          undefine rewrite[i].seq;
          rewrite[i].gone := true;
        else
          rewrite[i].seq := rewrite[i].seq - 1;
        end;
        shift_pred(rewrite[i].pred);
        rewrite[i].target := (rewrite[i].target + SLOTS - 1) % SLOTS;
        if rewrite[i].saved then
          for k: kind_t do shift_slot(rewrite[i].word.next[k]); end;
        end;
      end;
    end;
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

  for s: source_t do
    shift_word(source_head[s]);
    shift_word(source_tail[s]);
  end;
  shift_word(tag_head);
  shift_word(tag_tail);
  written_end := written_end - 1;
  frontier := frontier - 1;
  next_seq := next_seq - 1;

  shift_seq(append.seq);
  for k: kind_t do
    shift_seq(append.tail_seq[k]);
  end;

  -- a job or claim whose entry has left the log is marked gone, and its targets go with it
  if job.busy & !job.gone then
    if job.seq = 0 then
      undefine job;
      job.busy := true;
      job.gone := true;
      for k: kind_t do job.state[k] := J_NONE; end;
    else
      job.seq := job.seq - 1;
      for k: kind_t do
        if job.state[k] != J_NONE then job.target[k] := job.target[k] - 1; end;
      end;
      if SPLICE then shift_pred(job.pred); end;
    end;
  end;
  for i := 0 to CANDIDATES - 1 do
    if i < queued then
      if queue[i].gone then
      elsif queue[i].seq = 0 then
        undefine queue[i];
        queue[i].gone := true;
      else
        queue[i].seq := queue[i].seq - 1;
        for k: kind_t do
          if queue[i].next_set[k] then queue[i].next[k] := queue[i].next[k] - 1; end;
        end;
        if SPLICE then shift_pred(queue[i].pred); end;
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

  for w: walker_t do
    if active(w) then
      shift_age(walker[w].snap);
      shift_age(walker[w].pos);
      shift_age(walker[w].frontier);
      -- a read of a settled slot may finish after the slot is reclaimed
      if (walker[w].state = W_DATA | walker[w].state = W_EVAL) & walker[w].cur = 0 then
        walker[w].gone := true;
      else
        shift_seq(walker[w].cur);
      end;
      shift_seq(walker[w].target);
      shift_seq(walker[w].ahead_seq);
      shift_entry(walker[w].ahead_data);
      shift_seq(walker[w].expect);
      shift_word(walker[w].head);
      shift_entry(walker[w].data);
      shift_slot(walker[w].next);
      shift_slot(walker[w].word[SOURCE_CHAIN]);
      shift_slot(walker[w].word[TAG_CHAIN]);
      if SPLICE then shift_pred(walker[w].pred); end;
    end;
  end;

  -- the word read ahead of entry 1 is the new oldest entry's
  ahead_valid := READ_AHEAD & !isundefined(compactor.ahead_valid) & compactor.ahead_valid & compactor.ahead_seq = 1;
  if ahead_valid then
    ahead := compactor.ahead;
    shift_entry(ahead);
  end;
  release(COMPACT_LOCK);
  undefine compactor;
  compactor.state := C_IDLE;
  compactor.age := 0;
  compactor.wait := 0;
  if READ_AHEAD then
    compactor.ahead_valid := ahead_valid;
    if ahead_valid then
      compactor.ahead_seq := 0;
      compactor.ahead := ahead;
    end;
  end;
end;

-- inner splice rewrite in the bank's engine

procedure rewrite_merge();
var s: slot_t;
begin
  s := engine.slot;
  undefine engine.word;
  if !REWRITE_READS_WORD then
    -- merged into a zero word, as in the RTL's relaxed copy of M26
    for k: kind_t do
      engine.word.next[k] := NIL;
      engine.word.unlinked[k] := false;
    end;
    engine.word.tomb := false;
  elsif !isundefined(log[s].owner) then
    engine.word.next := log[s].next;
    engine.word.tomb := log[s].tomb;
    engine.word.unlinked := log[s].unlinked;
  end;
  if !isundefined(engine.word.tomb) then
    for k: kind_t do
      if engine.kinds[k] then engine.word.next[k] := engine.target; end;
    end;
  end;
end;

procedure rewrite_write();
var s: slot_t;
begin
  s := engine.slot;
  assert rewrite[0].pred.passed = 0 & written(rewrite[0].pred.seq) & slot_of(rewrite[0].pred.seq) = s
    "rewrite written to a freed or reused slot";
  cover "rewrite after the read-ahead of its predecessor" READ_AHEAD & compactor.ahead_valid & compactor.ahead_seq = rewrite[0].pred.seq;
  cover "rewrite while its predecessor is the oldest entry" rewrite[0].pred.seq = 0;
  cover "rewrite of a claimed predecessor" log[s].tomb | held[s];
  log[s].next := engine.word.next;
  log[s].tomb := engine.word.tomb;
  log[s].unlinked := engine.word.unlinked;
  cover "inner splice rewrites a next pointer" true;
end;

-- rewrite registers, where a newer rewrite of the same word and chain replaces the one waiting
function rewrite_leaves(written_now: boolean; give_up: boolean): boolean;
begin
  return rewrite[0].valid & (written_now | give_up | rewrite[0].waited & !rewrite[0].kept);
end;

-- a register is free for the offer, or holds the same word and chain, once the first has left
function rewrite_room(written_now: boolean; give_up: boolean; s: slot_t; k: kind_t): boolean;
begin
  return rewrite_leaves(written_now, give_up)
       | exists i: 0..REWRITES-1 do
           !rewrite[i].valid | rewrite[i].pred.slot = s & rewrite[i].kind = k
         end;
end;

procedure rewrite_update(written_now: boolean; give_up: boolean; offered: boolean; offer: rewrite_rec_t);
var leave, placed: boolean;
begin
  leave := rewrite_leaves(written_now, give_up);
  cover "rewrite withdrawn by the oldest end" rewrite[0].valid & rewrite[0].waited & !rewrite[0].kept & !written_now & !give_up;
  if rewrite[0].valid then
    rewrite[0].kept := rewrite_in_log(rewrite[0]);
    rewrite[0].waited := true;
  end;
  if leave then
    for i: 0..REWRITES-1 do
      if i + 1 < REWRITES then rewrite[i] := rewrite[i + 1]; end;
    end;
    rewrite_clear(REWRITES - 1);
    if rewrite[0].valid then
      rewrite[0].kept := false;
      rewrite[0].waited := false;
    end;
  end;
  if offered then
    placed := false;
    for i := 0 to REWRITES - 1 do
      if !placed then
        if !rewrite[i].valid then
          placed := true;
          rewrite[i] := offer;
        elsif rewrite[i].pred.slot = offer.pred.slot & rewrite[i].kind = offer.kind then
          cover "rewrite replaces a waiting one" true;
          placed := true;
          rewrite[i] := offer;
        end;
      end;
    end;
    if !placed then error "rewrite dropped with its bank's registers taken"; end;
  end;
end;

function chosen_source(): source_t;
var any: source_t;
begin
  for s: source_t do any := s; end;
  return any;
end;

function chosen_tag(): tag_t;
var any: tag_t;
begin
  for t: tag_t do any := t; end;
  return any;
end;

-- free choices, one bit each, open only where they can matter: a rewrite taken from the recent words, a
-- rewrite given up (the 255-cycle limit, taken at any cycle), and the order of an append's two links,
-- which go to different banks in the design. Runs without rewrites keep CHOICES at 0.
function recent_choice(choice: choice_t): boolean;
begin
  return choice % 2 = 1;
end;

function give_up_choice(choice: choice_t): boolean;
begin
  return choice / 2 % 2 = 1;
end;

function tag_first_choice(choice: choice_t): boolean;
begin
  return choice / 4 % 2 = 1;
end;

-- every live linked entry is reached from the head of each chain that holds it
function on_chain(k: kind_t; source: source_t; e: seq_t): boolean;
var word: word_t;
    at: seq_t;
    s: slot_t;
begin
  if k = SOURCE_CHAIN then word := source_head[source]; else word := tag_head; end;
  if !word.valid then return false; end;
  at := word.seq;
  for step: slot_t do
    if at = e then return true; end;
    if at > e | !written(at) then return false; end;
    s := slot_of(at);
    if log[s].unlinked[k] | log[s].next[k] = NIL then return false; end;
    at := seq_after(at, log[s].next[k]);
  end;
  return at = e;
end;

-- a head write may pass claimed entries only
function head_passes_live(k: kind_t; source: source_t; e: seq_t): boolean;
begin
  return exists d: seq_t do
    d < e & written(d) & !granted[d]
    & (k = TAG_CHAIN | log[slot_of(d)].source = source) & on_chain(k, source, d)
  end;
end;

-- one clock cycle

procedure cycle(header_on: boolean; header_in: source_t; header_tag_in: tag_t;
                request: request_t; request_in: source_t; request_tag: tag_t; choice: choice_t);
var
  held_before: array [slot_t] of boolean;
  holds_oldest: boolean;
  back: array [walker_t] of boolean;
  hop_wants: array [walker_t] of boolean;
  hop_slot: array [walker_t] of seq_t;
  any_hop: boolean;
  hop_walker: walker_t;
  append_waiting, append_ready, compact_ready, tomb_ready: boolean;
  bank_tomb, bank_append, bank_hop, bank_compact: boolean;
  engine_started: boolean;
  start_grant: boolean;
  head_written: array [kind_t] of boolean;
  head_source: source_t;
  head_seq: seq_t;
  start_walker: walker_t;
  source_bucket_free, tag_bucket_free: boolean;
  grant: boolean;
  grant_walker: walker_t;
  broadcast, broadcast_receive: boolean;
  broadcast_seq: seq_t;
  append_state: append_state_t;
  compact_state: compact_state_t;
  append_served, compact_served: boolean;
  advance, done, found: boolean;
  req_ready, hdr_ready: boolean;
  w: walker_t;
  e: seq_t;
  word: word_t;
  link_slot: slot_t;
  tag_start_grant: boolean;
  tag_start_walker: walker_t;
  forward: array [kind_t] of boolean;
  forward_head: array [kind_t] of seq_t;
  section: boolean;
  conflict: boolean;
  bucket_free: boolean;
  claim: claim_rec_t;
  c: claim_rec_t;
  known: boolean;
  pred_above: boolean;
  room: boolean;
  picked, splice_wants, bank_splice, splice_read, rewrite_written: boolean;
  recent, give_up, tag_first: boolean;
  ahead_wants: boolean;
  offered: boolean;
  offer: rewrite_rec_t;
  link_kind: kind_t;
  link_kinds: array [0..1] of kind_t;
begin
  advance := false;
  held_before := held;
  section := SPLICE & oldest_section();
  undefine claim;

  -- the claim queue's room as registered, with the claim granted in the last cycle
  room := !SPLICE | !HOLD_CLAIMS_AT_FULL_QUEUE | queued < CANDIDATES;
  recent := recent_choice(choice);
  give_up := give_up_choice(choice);
  tag_first := tag_first_choice(choice);
  offered := false;
  rewrite_written := false;
  splice_read := false;

  -- a tombstone or link that waits takes the engine over from a rewrite, and a withdrawn rewrite leaves it
  picked := rewrite_pick();
  if engine.op = E_SPLICE then
    if link_waits() | exists s: slot_t do held[s] end then
      cover "rewrite restarted by a tombstone or link" engine.phase != P_READ;
      if !REWRITE_RESTARTS & engine.phase = P_WRITE then
        rewrite[0].saved := true;
        rewrite[0].word := engine.word;
      end;
      undefine engine;
      engine.op := E_IDLE;
    elsif !splice_valid() then
      undefine engine;
      engine.op := E_IDLE;
    end;
  end;

  -- the guard and ordering stage 1 see the registers at the start of the cycle
  holds_oldest := written(0) & search_holds_oldest();
  for v: walker_t do
    if walker[v].state = W_EVAL then
      back[v] := held_back(v, walker[v].cur);
    elsif walker[v].state = W_CLAIM then
      back[v] := held_back(v, walker[v].target);
    else
      back[v] := true;
    end;
  end;
  append_state := append.state;
  compact_state := compactor.state;
  append_served := false;
  compact_served := false;

  -- the grant of the last cycle is broadcast in this one
  broadcast := false;
  broadcast_receive := false;
  for v: walker_t do
    if walker[v].state = W_GRANTED then
      broadcast := true;
      broadcast_seq := walker[v].target;
      broadcast_receive := !walker[v].probe;
      if SPLICE & !walker[v].probe & !walker[v].pending then
        if HOLD_CLAIMS_AT_FULL_QUEUE & ROOM_COUNTS_BROADCAST & queued + 1 >= CANDIDATES then room := false; end;
        -- the claim carries the pointer word that the walker read and how it reached the entry
        claim.seq := walker[v].target;
        claim.gone := false;
        claim.source := log[slot_of(claim.seq)].source;
        for k: kind_t do
          claim.next_set[k] := walker[v].word[k] != NIL;
          if claim.next_set[k] then
            claim.next[k] := seq_after(claim.seq, walker[v].word[k]);
          else
            undefine claim.next[k];
          end;
          claim.walked[k] := walked_kind(v, k);
          claim.at_head[k] := claim.walked[k] & !isundefined(walker[v].at_head);
        end;
        if walker[v].walk != WALK_LOG & walker[v].pred.set then
          claim.pred := walker[v].pred;
        else
          claim.pred.set := false;
        end;
      end;
    end;
  end;

  -- requests at the bank pair
  any_hop := false;
  for v: walker_t do
    hop_wants[v] := false;
    if walker[v].state = W_HOP then
      hop_wants[v] := true;
      hop_slot[v] := walker[v].cur;
    elsif walker[v].state = W_EVAL & walker[v].walk != WALK_LOG then
      if walker[v].next != NIL then
        hop_wants[v] := true;
        hop_slot[v] := walker[v].next;
      end;
    elsif walker[v].state = W_EVAL then
      if walker[v].gone then e := 0; else e := walker[v].cur + 1; end;
      if e < walker[v].frontier & e < walker[v].snap then
        hop_wants[v] := true;
        hop_slot[v] := e;
      end;
    end;
    if hop_wants[v] then any_hop := true; end;
  end;

  append_waiting := false;
  append_ready := false;
  if append.state = A_PREPARE & SLOT_WORDS_BEFORE_LINKS & !append.written then
    append_waiting := true;
    append_ready := true;
  elsif append.state = A_WRITE & append.link_busy then
    append_waiting := true;
    append_ready := engine.op = E_LINK & engine.merged;
  elsif append.state = A_WRITE & exists k: kind_t do append.link_due[k] end then
    append_waiting := true;
    append_ready := engine.op = E_IDLE;
  elsif append.state = A_WRITE & !append.written then
    append_waiting := true;
    append_ready := true;
  end;
  ahead_wants := READ_AHEAD & !compactor.ahead_valid & written(1) & 1 < frontier;
  compact_ready := (compactor.state = C_READ | compactor.state = C_REREAD) & !compactor.fresh | ahead_wants;
  splice_wants := engine.op = E_SPLICE & engine.phase != P_CAPTURE & splice_valid();

  -- bank pair arbiter
  bank_tomb := false;
  bank_append := false;
  bank_hop := false;
  bank_compact := false;
  bank_splice := false;
  tomb_ready := engine.op = E_TOMB & engine.merged
                | engine.op = E_IDLE & exists s: slot_t do held[s] end;
  if tomb_ready & (!TOMB_BELOW_HOPS | tomb_age >= APPEND_AGE) then
    bank_tomb := true;
  elsif append_ready & append.age >= APPEND_AGE then
    bank_append := true;
  elsif compact_ready & compactor.age >= COMPACT_AGE then
    bank_compact := true;
  elsif splice_wants & !REWRITE_IDLE_CYCLES then
    bank_splice := true;
  elsif any_hop then
    bank_hop := true;
    hop_walker := WALKERS - 1;
    for v: walker_t do
      if hop_wants[WALKERS - 1 - v] then hop_walker := WALKERS - 1 - v; end;
    end;
    -- hops onto the oldest slot go first
    for v: walker_t do
      if hop_wants[WALKERS - 1 - v] & hop_slot[WALKERS - 1 - v] = 0 then
        hop_walker := WALKERS - 1 - v;
      end;
    end;
  elsif tomb_ready then
    bank_tomb := true;
  elsif append_ready then
    bank_append := true;
  elsif compact_ready then
    bank_compact := true;
  elsif splice_wants then
    -- a rewrite takes only cycles that nothing else asks for
    bank_splice := true;
  end;

  engine_started := false;
  if bank_tomb then
    if engine.op = E_TOMB then
      assert !isundefined(log[engine.slot].owner) "tombstone written to a freed slot";
      log[engine.slot].tomb := true;
      held[engine.slot] := false;
      undefine engine;
      engine.op := E_IDLE;
    else
      for s: slot_t do
        if engine.op = E_IDLE & held[s] then
          engine.op := E_TOMB;
          engine.merged := false;
          engine.slot := s;
          engine_started := true;
        end;
      end;
    end;
  elsif bank_append then
    append_served := true;
    if append.link_busy then
      assert !isundefined(log[engine.slot].owner) "link written to a freed slot";
      for k: kind_t do
        if engine.kinds[k] then log[engine.slot].next[k] := engine.target; end;
      end;
      cover "link into a claimed tail" log[engine.slot].tomb | held[engine.slot];
      cover "link into a predecessor with a rewrite due" rewrite_due(engine.slot);
      append.link_busy := false;
      undefine engine;
      engine.op := E_IDLE;
    elsif exists k: kind_t do append.link_due[k] end then
      if tag_first then
        link_kinds[0] := TAG_CHAIN;
        link_kinds[1] := SOURCE_CHAIN;
      else
        link_kinds[0] := SOURCE_CHAIN;
        link_kinds[1] := TAG_CHAIN;
      end;
      for i := 0 to 1 do
        link_kind := link_kinds[i];
        if engine.op = E_IDLE & append.link_due[link_kind] then
          link_slot := slot_of(append.tail_seq[link_kind]);
          assert written(append.tail_seq[link_kind]) "link read from a freed slot";
          engine.op := E_LINK;
          engine.merged := false;
          engine.slot := link_slot;
          engine.target := slot_of(append.seq);
          for j: kind_t do
            engine.kinds[j] := append.link_due[j] & slot_of(append.tail_seq[j]) = link_slot;
            if engine.kinds[j] then append.link_due[j] := false; end;
          end;
          append.link_busy := true;
          engine_started := true;
        end;
      end;
    else
      e := append.seq;
      assert isundefined(log[slot_of(e)].owner) "slot written while still in use";
      log[slot_of(e)].source := append.source;
      log[slot_of(e)].tag := header[e].tag;
      log[slot_of(e)].owner := e;
      log[slot_of(e)].tomb := header[e].claimed;
      for k: kind_t do
        log[slot_of(e)].next[k] := NIL;
        log[slot_of(e)].unlinked[k] := header[e].claimed & SLOT_WORDS_BEFORE_LINKS;
      end;
      append.written := true;
      append.claimed := header[e].claimed;
    end;
  elsif bank_compact then
    compact_served := true;
    if (compactor.state = C_READ | compactor.state = C_REREAD) & !compactor.fresh then
      assert written(0) "compactor read a freed slot";
      compactor.word := log[0];
      compactor.fresh := true;
    else
      compactor.ahead_valid := true;
      compactor.ahead_seq := 1;
      compactor.ahead := log[1];
    end;
  elsif bank_splice & engine.phase = P_READ then
    -- the predecessor's word is read and its walked chain's next pointer replaced
    splice_read := true;
    rewrite_merge();
    engine.phase := P_CAPTURE;
  elsif bank_splice then
    rewrite_write();
    rewrite_written := true;
    undefine engine;
    engine.op := E_IDLE;
  end;
  if (engine.op = E_TOMB | engine.op = E_LINK) & !engine_started then
    engine.merged := true;
  end;
  if engine.op = E_SPLICE & engine.phase = P_CAPTURE & !splice_read then
    engine.phase := P_WRITE;
  end;

  -- the engine registers the rewrite, from the memory or from its last eight writes
  if picked & engine.op = E_IDLE then
    engine.op := E_SPLICE;
    engine.slot := rewrite[0].pred.slot;
    engine.target := rewrite[0].target;
    for j: kind_t do engine.kinds[j] := j = rewrite[0].kind; end;
    if rewrite[0].saved then
      engine.word := rewrite[0].word;
      engine.phase := P_WRITE;
    elsif recent then
      cover "rewrite takes a recent word" true;
      rewrite_merge();
      engine.phase := P_WRITE;
    else
      engine.phase := P_READ;
    end;
  end;

  -- ageing
  if tomb_ready & !bank_tomb then
    if !AGE_ONLY_ON_HOP_LOSS | bank_hop then
      if tomb_age < APPEND_AGE then tomb_age := tomb_age + 1; end;
    end;
  else
    tomb_age := 0;
  end;
  if append_waiting & !append_served then
    if !AGE_ONLY_ON_HOP_LOSS | (bank_hop & append_ready) then
      if append.age < APPEND_AGE then append.age := append.age + 1; end;
    end;
  else
    append.age := 0;
  end;
  if compact_ready & !compact_served then
    if !AGE_ONLY_ON_HOP_LOSS | bank_hop then
      if compactor.age < COMPACT_AGE then compactor.age := compactor.age + 1; end;
    end;
  else
    compactor.age := 0;
  end;

  -- bucket memories: search start, then append, then compactor
  start_grant := false;
  for v: walker_t do
    if walker[WALKERS - 1 - v].state = W_START & walker[WALKERS - 1 - v].walk = WALK_SOURCE then
      start_grant := true;
      start_walker := WALKERS - 1 - v;
    end;
  end;
  tag_start_grant := false;
  for v: walker_t do
    if walker[WALKERS - 1 - v].state = W_START & walker[WALKERS - 1 - v].walk = WALK_TAG then
      tag_start_grant := true;
      tag_start_walker := WALKERS - 1 - v;
    end;
  end;
  source_bucket_free := !start_grant;
  tag_bucket_free := !tag_start_grant;

  -- a search start takes the head that a pending move of its chain will write
  for k: kind_t do forward[k] := false; end;
  if SPLICE & start_grant then
    forward[SOURCE_CHAIN] := forward_hit(SOURCE_CHAIN, start_walker, section);
    if forward[SOURCE_CHAIN] then
      forward_head[SOURCE_CHAIN] := forward_seq(SOURCE_CHAIN, start_walker);
    end;
  end;
  if SPLICE & tag_start_grant then
    forward[TAG_CHAIN] := forward_hit(TAG_CHAIN, tag_start_walker, section);
    if forward[TAG_CHAIN] then
      forward_head[TAG_CHAIN] := forward_seq(TAG_CHAIN, tag_start_walker);
    end;
  end;

  for k: kind_t do head_written[k] := false; end;
  if append.state = A_TAIL & append.locked then
    for k: kind_t do
      if !append.tail_read[k] & (k = TAG_CHAIN & tag_bucket_free | k = SOURCE_CHAIN & source_bucket_free) then
        word := chain_word(k, append.source, true);
        append.tail_live[k] := word.valid & word.seq < append.seq;
        if append.tail_live[k] then append.tail_seq[k] := word.seq; end;
        append.tail_read[k] := true;
        append_served := true;
        if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
      end;
    end;
  elsif append.state = A_WRITE then
    for k: kind_t do
      if append.word_due[k] & (k = TAG_CHAIN & tag_bucket_free | k = SOURCE_CHAIN & source_bucket_free) then
        write_word(k, append.source, !append.head_due[k], append.seq);
        if append.head_due[k] then
          head_written[k] := true;
          head_source := append.source;
          head_seq := append.seq;
        end;
        if append.head_due[k] then
          append.head_due[k] := false;
        else
          append.word_due[k] := false;
        end;
        append_served := true;
        if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
      end;
    end;
  end;
  if compactor.state = C_HEADS then
    for k: kind_t do
      compactor.head_loaded[k] := false;
      if compactor.head_read[k] & (k = TAG_CHAIN & tag_bucket_free | k = SOURCE_CHAIN & source_bucket_free) then
        cover "reclaim finds its head spliced" !head_names(k, compactor.source, 0);
        compactor.head_due[k] := head_names(k, compactor.source, 0);
        compactor.head_read[k] := false;
        compactor.head_loaded[k] := true;
        compact_served := true;
        if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
      elsif compactor.head_due[k] & !compactor.head_read[k] & !compactor.head_loaded[k]
            & (k = TAG_CHAIN & tag_bucket_free | k = SOURCE_CHAIN & source_bucket_free) then
        cover "reclaim writes over a moved head" !HEAD_WRITE_IF_NAMED & !head_names(k, compactor.source, 0);
        assert !head_passes_live(k, compactor.source, compactor.word.next[k]) "head write passes a live entry";
        write_word(k, compactor.source, false, compactor.word.next[k]);
        compactor.head_due[k] := false;
        compact_served := true;
        if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
      end;
    end;
  end;

  -- splicer: each chain reads and compares, or steps over claims, then writes; bucket slots after the oldest end
  if SPLICE & job.busy & job.gone then
    -- the oldest end passed the entry, so the job is cleared and writes nothing
    cover "job passed by the oldest end dropped" true;
    job_idle();
  elsif SPLICE & job.busy then
    for k: kind_t do
      conflict := splice_conflict(k, section);
      if k = TAG_CHAIN then bucket_free := tag_bucket_free; else bucket_free := source_bucket_free; end;
      if conflict & SPLICE_REREAD_ON_CONFLICT & !inner_chain(k)
         & (job.state[k] = J_RETURN | job.state[k] = J_CHECK | job.state[k] = J_PENDING) then
        cover "splice rereads its head" true;
        job.state[k] := J_LOOKUP;
        undefine job.found[k];
      else
        switch job.state[k]
        case J_LOOKUP:
          if !conflict & bucket_free then
            job.found[k] := head_names(k, job.source, job.seq);
            job.state[k] := J_RETURN;
            if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
          end;
        case J_RETURN:
          if job.found[k] then
            job.state[k] := J_CHECK;
          else
            cover "splice finds another head" true;
            job.state[k] := J_NONE;
            undefine job.target[k];
          end;
          undefine job.found[k];
        case J_CHECK:
          e := job.target[k];
          if !RECENT_CLAIMS then
            job.state[k] := J_PENDING;
          elsif isundefined(recent_valid[e]) then
            job.state[k] := J_PENDING;
          elsif recent_next[e][k] = NIL then
            job.state[k] := J_PENDING;
          else
            cover "splice steps over a recent claim" true;
            job.target[k] := seq_after(e, recent_next[e][k]);
          end;
          if job.state[k] = J_PENDING & inner_chain(k) & REWRITE_WAITS_FOR_REGISTER
             & !rewrite_room(rewrite_written, give_up, job.pred.slot, k) then
            cover "inner job waits for a rewrite register" true;
            job.state[k] := J_CHECK;
          elsif job.state[k] = J_PENDING & inner_chain(k) then
            -- the job leaves its rewrite with the predecessor's bank and is done with the chain
            offered := true;
            offer.valid := true;
            offer.kept := false;
            offer.waited := false;
            offer.kind := k;
            offer.pred := job.pred;
            offer.seq := job.seq;
            offer.gone := false;
            offer.target := slot_of(job.target[k]);
            offer.saved := false;
            job.state[k] := J_NONE;
            undefine job.target[k];
          end;
        case J_PENDING:
          if !conflict & bucket_free then
            cover "splice moves a head" true;
            assert !head_passes_live(k, job.source, job.target[k]) "head write passes a live entry";
            write_word(k, job.source, false, job.target[k]);
            last_head[k].valid := true;
            if k = SOURCE_CHAIN then last_head[k].source := job.source; end;
            last_head[k].seq := job.target[k];
            job.state[k] := J_NONE;
            undefine job.target[k];
            if k = TAG_CHAIN then tag_bucket_free := false; else source_bucket_free := false; end;
          end;
        else
        end;
      end;
    end;
    if forall k: kind_t do job.state[k] = J_NONE end then
      job_idle();
    elsif job.wait < WAIT_BOUND then
      job.wait := job.wait + 1;
      assert job.wait < WAIT_BOUND "a splice job waited without bound";
    end;
  elsif SPLICE & queued > 0 then
    -- take the claim at the front, or drop it if the oldest end has passed it
    c := queue[0];
    for i := 0 to CANDIDATES - 1 do
      if i + 1 < queued then queue[i] := queue[i + 1]; end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    if c.gone then
      cover "claim passed by the oldest end dropped" true;
    else
      job.busy := true;
      job.gone := false;
      job.seq := c.seq;
      job.source := c.source;
      job.wait := 0;
      -- a predecessor at or behind the oldest end gets no rewrite
      pred_above := c.pred.set & c.pred.passed = 0 & c.pred.seq > 0;
      for k: kind_t do
        if inner() then job.inner[k] := false; end;
        known := c.at_head[k];
        if last_head[k].valid then
          if last_head[k].seq = c.seq & (k = TAG_CHAIN | last_head[k].source = c.source) then known := true; end;
        end;
        -- a walker that passed no live entry of its chain left only claimed entries ahead of the claim
        if c.walked[k] & (!c.pred.set | !NO_PRED_ONLY_WHEN_UNSET & !pred_above) then known := true; end;
        if !c.next_set[k] then
          job.state[k] := J_NONE;
        elsif known | !SPLICE_WALKED_NEEDS_FLAG & c.walked[k]
              | !SPLICE_COMPARE_OTHER & !c.walked[k] & exists j: kind_t do c.walked[j] end then
          job.state[k] := J_CHECK;
        elsif !c.walked[k] & exists j: kind_t do c.walked[j] end then
          job.state[k] := J_LOOKUP;
        elsif LOG_CLAIMS_READ_HEADS & !exists j: kind_t do c.walked[j] end & c.seq != 0 then
          -- a log claim reads both heads, except that of the oldest entry, whose heads the oldest end writes
          cover "log claim reads a head" true;
          job.state[k] := J_LOOKUP;
        elsif inner() & c.walked[k] & c.pred.set & (pred_above | !INNER_PRED_ABOVE_OLDEST) then
          job.state[k] := J_CHECK;
          job.inner[k] := true;
          job.pred := c.pred;
        else
          cover "claim behind a passed predecessor starts no rewrite" inner() & c.walked[k] & c.pred.set;
          job.state[k] := J_NONE;
        end;
        if job.state[k] = J_NONE then
          undefine job.target[k];
        else
          job.target[k] := c.next[k];
        end;
      end;
      if forall k: kind_t do job.state[k] = J_NONE end then
        cover "claim moves no head" true;
        job_idle();
      end;
    end;
  end;

  -- ordering check, stage 2 grants one claim that stage 1 did not hold back
  grant := false;
  for i: walker_t do
    w := (round_robin + i) % WALKERS;
    if !grant & walker[w].state = W_CLAIM & !walker[w].held_back then
      if broadcast & broadcast_receive & broadcast_seq = walker[w].target then
      elsif room | walker[w].probe | walker[w].pending then
        grant := true;
        grant_walker := w;
      else
        cover "claim waits for room in the claim queue" true;
      end;
    end;
  end;

  -- walkers
  for v: walker_t do
    if active(v) & exists u: walker_t do u != v & active(u) end then
      walker[v].lone := false;
    end;

    -- the broadcast retires every copy of the claimed entry
    if broadcast & broadcast_receive & KILL_ON_BROADCAST then
      if (walker[v].state = W_DATA | walker[v].state = W_EVAL) & walker[v].cur = broadcast_seq then
        walker[v].killed := true;
      end;
    end;

    switch walker[v].state
    case W_START:
      if walker[v].walk = WALK_LOG then
        walker[v].state := W_HEAD;
        walker[v].head.valid := 0 < frontier;
        if walker[v].head.valid then walker[v].head.seq := 0; end;
        walker[v].frontier := frontier;
      elsif start_grant & start_walker = v then
        walker[v].state := W_HEAD;
        walker[v].head := source_head[walker[v].source];
        if forward[SOURCE_CHAIN] then
          walker[v].head.valid := true;
          walker[v].head.seq := forward_head[SOURCE_CHAIN];
        end;
        walker[v].frontier := frontier;
      elsif tag_start_grant & tag_start_walker = v then
        walker[v].state := W_HEAD;
        walker[v].head := tag_head;
        if forward[TAG_CHAIN] then
          walker[v].head.valid := true;
          walker[v].head.seq := forward_head[TAG_CHAIN];
        end;
        walker[v].frontier := frontier;
      else
        lose(v);
      end;

    case W_HEAD:
      if walker[v].head.valid & walker[v].head.seq < written_end then
        hop_to(v, walker[v].head.seq, false);
        no_pred(v);
        if SPLICE & walker[v].walk != WALK_LOG then walker[v].at_head := true; end;
      elsif SNOOP_HEAD_WRITES & WATCH_FROM_HEAD_LOAD & snooped(v, head_written, head_source)
            & head_seq < walker[v].snap then
        hop_to(v, head_seq, false);
        no_pred(v);
      else
        e := walker[v].frontier;
        to_end(v, e);
        undefine walker[v].cur;
      end;

    case W_HOP:
      if bank_hop & hop_walker = v then
        cover "search stands on a rewritten predecessor" rewrite_due(slot_of(walker[v].cur));
        found := !isundefined(walker[v].at_head);
        hop_to(v, walker[v].cur, true);
        if found then walker[v].at_head := true; end;
      else
        lose(v);
      end;

    case W_DATA:
      if !HOLD_UNTIL_WRITE_EDGE then held_before := held; end;
      take_return(v, held_before[slot_of(walker[v].cur)], true);

    case W_EVAL:
      assert !(walker[v].gone & walker[v].live & !walker[v].killed)
        "search claimed a reclaimed entry";
      if walker[v].live & !walker[v].killed then
        -- the next entry's hop granted in this cycle is kept as a read ahead
        if KEEP_READ_AHEAD & bank_hop & hop_walker = v
           & (!READ_AHEAD_IN_SNAPSHOT | hop_slot[v] < walker[v].snap) then
          assert written(hop_slot[v]) "search read a freed slot";
          walker[v].ahead_seq := hop_slot[v];
          walker[v].ahead_data := log[slot_of(hop_slot[v])];
        end;
        walker[v].state := W_CLAIM;
        walker[v].target := walker[v].cur;
        walker[v].pending := false;
        walker[v].held_back := true;
        undefine walker[v].live;
        undefine walker[v].killed;
        undefine walker[v].frontier;
        undefine walker[v].next;
      elsif walker[v].cur >= walker[v].snap then
        finish(v, false, 0);
      elsif hop_wants[v] then
        if !isundefined(walker[v].passing) & !walker[v].killed & !walker[v].gone then
          walker[v].pred.seq := walker[v].cur;
          walker[v].pred.passed := 0;
          walker[v].pred.slot := slot_of(walker[v].cur);
          walker[v].pred.set := true;
        end;
        hop_to(v, hop_slot[v], bank_hop & hop_walker = v);
        if walker[v].state = W_HOP then lose(v); end;
      elsif walker[v].walk = WALK_LOG then
        if walker[v].gone then e := 0; else e := walker[v].cur + 1; end;
        to_end(v, e);
        undefine walker[v].cur;
      else
        assert !walker[v].gone "search stands on a reclaimed entry";
        e := walker[v].frontier;
        if e < walker[v].cur + 1 then e := walker[v].cur + 1; end;
        to_end(v, e);
      end;

    case W_CLAIM:
      if broadcast & broadcast_receive & broadcast_seq = walker[v].target then
        -- an older search took the entry: carry on from it
        if walker[v].pending then
          e := walker[v].target + 1;
          to_end(v, e);
          undefine walker[v].cur;
        elsif !isundefined(walker[v].ahead_seq) then
          -- the read ahead returns in this cycle, so the walk goes on from the next entry
          cover "claim lost with a read ahead" true;
          hop_to(v, walker[v].ahead_seq, true);
          walker[v].data := walker[v].ahead_data;
          if !HOLD_UNTIL_WRITE_EDGE then held_before := held; end;
          take_return(v, held_before[slot_of(walker[v].cur)], false);
        else
          hop_to(v, walker[v].target, false);
        end;
        undefine walker[v].target;
        undefine walker[v].pending;
      elsif grant & grant_walker = v then
        walker[v].state := W_GRANTED;
        round_robin := (v + 1) % WALKERS;
        if !walker[v].probe then
          assert !granted[walker[v].target] "entry claimed twice";
          granted[walker[v].target] := true;
        end;
      elsif !walker[v].pending then
        lose(v);
      end;
      -- a read ahead is used only in its return cycle
      undefine walker[v].ahead_seq;
      undefine walker[v].ahead_data;

    case W_GRANTED:
      finish(v, true, broadcast_seq);

    case W_END:
      if walker[v].snap <= walker[v].pos then
        finish(v, false, 0);
      elsif SNOOP_HEAD_WRITES & isundefined(walker[v].cur)
            & snooped(v, head_written, head_source) & head_seq < walker[v].snap then
        -- an empty-chain walker follows the append's head write for its chain
        hop_to(v, head_seq, false);
      elsif frontier >= walker[v].snap then
        -- every snapshot header is linked, so read the chain end again
        if walker[v].walk = WALK_LOG then
          hop_to(v, walker[v].pos, false);
        elsif isundefined(walker[v].cur) & !EMPTY_CHAIN_REREAD then
          -- an empty-chain walker relies on its head-write watch
          finish(v, false, 0);
        elsif isundefined(walker[v].cur) then
          walker[v].state := W_START;
          undefine walker[v].pos;
        else
          hop_to(v, walker[v].cur, false);
        end;
      elsif REREAD_BEFORE_QUERY & frontier > walker[v].pos & append.state = A_IDLE
            & (EMPTY_CHAIN_REREAD | walker[v].walk = WALK_LOG | !isundefined(walker[v].cur))
            & written_end < next_seq
            & (written_end = SLOTS | QUERY_WHEN_FROZEN & pending_claim_open()) then
        -- entries were linked since the read, so read the chain end again first
        if walker[v].walk = WALK_LOG then
          hop_to(v, walker[v].pos, false);
        elsif isundefined(walker[v].cur) then
          walker[v].state := W_START;
          undefine walker[v].pos;
        else
          hop_to(v, walker[v].cur, false);
        end;
      elsif append.state = A_IDLE & written_end < next_seq
            & (written_end = SLOTS | QUERY_WHEN_FROZEN & pending_claim_open()) then
        -- no append can proceed, so ask the fifo
        found := false;
        for i := 0 to SEQS - 1 do
          if !found & i >= walker[v].pos & i >= written_end & i < walker[v].snap then
            if !header[i].claimed & matches(v, header[i].source, header[i].tag)
               & !(QUERY_SEES_BROADCAST & broadcast & broadcast_receive & broadcast_seq = i) then
              found := true;
              e := i;
            end;
          end;
        end;
        if found then
          walker[v].state := W_CLAIM;
          walker[v].target := e;
          walker[v].pending := true;
          walker[v].held_back := true;
          undefine walker[v].pos;
        else
          finish(v, false, 0);
        end;
      end;

    else
    end;
  end;

  -- the grant reaches the bank or the fifo at the end of the broadcast cycle
  if broadcast & broadcast_receive then
    if written(broadcast_seq) then
      held[slot_of(broadcast_seq)] := true;
      if SPLICE & !isundefined(claim.seq) then enqueue(claim); end;
    else
      header[broadcast_seq].claimed := true;
    end;
  end;

  -- ordering check, stage 1 for the next cycle
  for v: walker_t do
    if walker[v].state = W_CLAIM then
      walker[v].held_back := back[v];
    end;
  end;

  -- append
  done := false;
  switch append.state
  case A_PREPARE:
    if !SLOT_WORDS_BEFORE_LINKS then
      append.state := A_TAIL;
    elsif append.written & append.claimed then
      done := true;
    elsif append.written then
      append.state := A_TAIL;
    end;
  case A_TAIL:
    if !append.locked & locks_free(append.source)
       & !(COMPACTOR_FIRST_AT_LOCK
           & (compactor.state = C_LOCK
              | compactor.state = C_RETRY & !search_holds_oldest())) then
      set_locks(append.source, APPEND_LOCK);
      append.locked := true;
      append_served := true;
    elsif append.locked & append.tail_read[SOURCE_CHAIN] & append.tail_read[TAG_CHAIN] then
      append.state := A_WRITE;
      for k: kind_t do
        append.link_due[k] := append.tail_live[k];
        append.head_due[k] := !append.tail_live[k];
        append.word_due[k] := true;
      end;
      append.link_busy := false;
    end;
  case A_WRITE:
    if append.written & !append.link_busy
       & forall k: kind_t do !append.link_due[k] & !append.word_due[k] end then
      done := true;
    end;
  else
  end;
  if done then
    release(APPEND_LOCK);
    undefine header[append.seq];
    frontier := append.seq + 1;
    undefine append;
    append.state := A_IDLE;
    append.age := 0;
    append.wait := 0;
  elsif append.state = A_IDLE | append_served | append.state != append_state then
    append.wait := 0;
  elsif append.wait < WAIT_BOUND then
    append.wait := append.wait + 1;
  end;

  if start_timer > 0 then start_timer := start_timer - 1; end;
  if append.state = A_IDLE & written_end < next_seq & written_end < SLOTS
     & !pending_claim_open() & start_timer = 0 then
    append.state := A_PREPARE;
    append.seq := written_end;
    append.source := header[written_end].source;
    append.written := false;
    append.claimed := false;
    append.locked := false;
    append.link_busy := false;
    written_end := written_end + 1;
    start_timer := START_INTERVAL - 1;
    for k: kind_t do
      append.tail_read[k] := false;
      append.link_due[k] := false;
      append.word_due[k] := false;
      append.head_due[k] := false;
    end;
  end;

  -- compactor
  switch compactor.state
  case C_IDLE:
    if 0 < frontier & granted[0] then
      compactor.state := C_READ;
      compactor.locked := false;
      compactor.fresh := false;
      if READ_AHEAD & compactor.ahead_valid & compactor.ahead_seq = 0 then
        compactor.word := compactor.ahead;
        compactor.fresh := true;
        compactor.ahead_valid := false;
        undefine compactor.ahead_seq;
        undefine compactor.ahead;
      end;
    end;
  case C_READ:
    if compactor.fresh then
      compactor.source := compactor.word.source;
      compactor.state := C_LOCK;
      compactor.fresh := false;
    end;
  case C_LOCK:
    if !LOCK_BEFORE_POINTER_READ
       & compactor.word.next[SOURCE_CHAIN] = NIL & compactor.word.next[TAG_CHAIN] = NIL then
      compactor.state := C_HEADS;
      for k: kind_t do
        compactor.head_due[k] := false;
        compactor.head_read[k] := false;
        compactor.head_loaded[k] := false;
      end;
    elsif locks_free(compactor.source) then
      set_locks(compactor.source, COMPACT_LOCK);
      compactor.locked := true;
      if compactor.word.next[SOURCE_CHAIN] = NIL | compactor.word.next[TAG_CHAIN] = NIL then
        compactor.state := C_REREAD;
      else
        -- a set next pointer is not read again, and a rewrite may since have moved it
        cover "reclaim uses a stale read-ahead" exists k: kind_t do compactor.word.next[k] != log[0].next[k] end;
        compactor.state := C_HEADS;
        for k: kind_t do
          compactor.head_due[k] := !compactor.word.unlinked[k];
          compactor.head_read[k] := compactor.head_due[k] & HEAD_WRITE_IF_NAMED;
          compactor.head_loaded[k] := false;
        end;
      end;
    end;
  case C_REREAD:
    if compactor.fresh then
      compactor.fresh := false;
      compactor.state := C_HEADS;
      for k: kind_t do
        compactor.head_due[k] := !compactor.word.unlinked[k] & compactor.word.next[k] != NIL;
        compactor.head_read[k] := compactor.head_due[k] & HEAD_WRITE_IF_NAMED;
        compactor.head_loaded[k] := false;
      end;
    end;
  case C_HEADS:
    if forall k: kind_t do
         !compactor.head_due[k] & !compactor.head_read[k] & !compactor.head_loaded[k]
       end then
      compactor.state := C_ADVANCE;
    end;
  case C_ADVANCE:
    if held[0] | !log[0].tomb then
      -- a pending tombstone write is waited out with the locks kept
    elsif holds_oldest then
      release(COMPACT_LOCK);
      compactor.locked := false;
      compactor.state := C_RETRY;
    else
      advance := true;
    end;
  case C_RETRY:
    if !holds_oldest & locks_free(compactor.source) then
      set_locks(compactor.source, COMPACT_LOCK);
      compactor.locked := true;
      if REREAD_AFTER_RETRY then
        compactor.state := C_REREAD;
      else
        compactor.state := C_ADVANCE;
      end;
    end;
  else
  end;
  if compactor.state = C_IDLE | compact_served | compactor.state != compact_state then
    compactor.wait := 0;
  elsif compactor.wait < WAIT_BOUND then
    compactor.wait := compactor.wait + 1;
  end;

  assert append.wait < WAIT_BOUND "an append access waited without bound";
  assert compactor.wait < WAIT_BOUND "the compactor waited without bound";

  -- ports
  hdr_ready := next_seq - written_end < FIFO_DEPTH;
  req_ready := walker[WALKERS - 1].state = W_IDLE;
  if STARVE_HOLDS_REQUESTS then
    req_ready := req_ready & append.wait < STARVE_LIMIT & compactor.wait < STARVE_LIMIT;
  end;

  if header_on & hdr_ready then
    if HEADER_BUDGET > 0 then headers_left := headers_left - 1; end;
    header[next_seq].source := header_in;
    header[next_seq].tag := header_tag_in;
    header[next_seq].claimed := false;
    ref_live[next_seq] := true;
    granted[next_seq] := false;
    next_seq := next_seq + 1;
  end;

  if request != NO_REQUEST & req_ready then
    w := WALKERS - 1;
    for v: walker_t do
      if walker[WALKERS - 1 - v].state = W_IDLE then w := WALKERS - 1 - v; end;
    end;
    if REQUEST_BUDGET > 0 then requests_left := requests_left - 1; end;
    walker[w].state := W_START;
    walker[w].probe := request = PROBE;
    no_pred(w);
    if request = LOG_RECEIVE then
      walker[w].walk := WALK_LOG;
    elsif request = TAG_RECEIVE then
      walker[w].walk := WALK_TAG;
      walker[w].tag := request_tag;
    else
      walker[w].walk := WALK_SOURCE;
      walker[w].source := request_in;
    end;
    walker[w].snap := next_seq;
    walker[w].lone := !exists v: walker_t do v != w & active(v) end;
    walker[w].hopped := false;
    walker[w].late := 0;

    -- reference result in acceptance order
    found := false;
    for i := 0 to SEQS - 1 do
      if !found & i < next_seq then
        if ref_live[i] & matches(w, header_source(i), header_tag(i)) then
          found := true;
          walker[w].expect := i;
        end;
      end;
    end;
    walker[w].expect_found := found;
    if found & !walker[w].probe then ref_live[walker[w].expect] := false; end;
  end;

  if inner() then rewrite_update(rewrite_written, give_up, offered, offer); end;
  if advance then reclaim(); end;
  close_ranks();
end;

function choices(choice: choice_t): boolean;
begin
  return (!recent_choice(choice) | REWRITE_RECENT_WORDS & rewrite_pick() & !rewrite[0].saved)
       & (!give_up_choice(choice) | inner() & REWRITE_GIVE_UP & rewrite[0].valid & rewrite[0].waited)
       & (!tag_first_choice(choice) | LINKS_EITHER_ORDER & link_waits()
                       & append.link_due[SOURCE_CHAIN] & append.link_due[TAG_CHAIN]
                       & slot_of(append.tail_seq[SOURCE_CHAIN]) != slot_of(append.tail_seq[TAG_CHAIN]));
end;

function header_open(): boolean;
begin
  return HEADER_BUDGET = 0 | headers_left > 0;
end;

function request_open(request: request_t): boolean;
begin
  return (REQUEST_BUDGET = 0 | requests_left > 0)
       & (SOURCE_REQUESTS & request = RECEIVE | SOURCE_REQUESTS & PROBES & request = PROBE
          | TAG_SEARCHES & request = TAG_RECEIVE | LOG_REQUESTS & request = LOG_RECEIVE);
end;

-- inputs of the cycle: a header or none, and a request or none
ruleset log_request: boolean; choice: choice_t do
  rule "cycle, no header"
    (!log_request | request_open(LOG_RECEIVE)) & choices(choice)
  ==>
  var any: source_t;
      any_tag: tag_t;
  begin
    any := chosen_source();
    any_tag := chosen_tag();
    if log_request then
      cycle(false, any, any_tag, LOG_RECEIVE, any, any_tag, choice);
    else
      cycle(false, any, any_tag, NO_REQUEST, any, any_tag, choice);
    end;
  end;
end;

ruleset source: source_t; tag: tag_t; log_request: boolean; choice: choice_t do
  rule "cycle, header"
    header_open() & (!log_request | request_open(LOG_RECEIVE)) & choices(choice)
  ==>
  begin
    if log_request then
      cycle(true, source, tag, LOG_RECEIVE, source, tag, choice);
    else
      cycle(true, source, tag, NO_REQUEST, source, tag, choice);
    end;
  end;
end;

ruleset request: request_t; target: source_t; tag: tag_t; choice: choice_t do
  rule "cycle, source request"
    request != LOG_RECEIVE & request_open(request) & choices(choice)
  ==>
  var any_tag: tag_t;
  begin
    any_tag := chosen_tag();
    cycle(false, target, any_tag, request, target, tag, choice);
  end;
end;

ruleset source: source_t; header_tag: tag_t; request: request_t; target: source_t; tag: tag_t; choice: choice_t do
  rule "cycle, header and source request"
    header_open() & request != LOG_RECEIVE & request_open(request) & choices(choice)
  ==>
  begin
    cycle(true, source, header_tag, request, target, tag, choice);
  end;
end;

-- a seeded run starts from a log that already holds three linked entries, each appended whole, the first
-- claimed or live
procedure seed(source: source_t; tag: tag_t; claimed: boolean);
var e: seq_t;
    word: word_t;
begin
  e := next_seq;
  log[slot_of(e)].source := source;
  log[slot_of(e)].tag := tag;
  log[slot_of(e)].owner := e;
  log[slot_of(e)].tomb := claimed;
  for k: kind_t do
    log[slot_of(e)].next[k] := NIL;
    log[slot_of(e)].unlinked[k] := false;
    word := chain_word(k, source, true);
    if word.valid then
      log[slot_of(word.seq)].next[k] := slot_of(e);
    else
      write_word(k, source, false, e);
    end;
    write_word(k, source, true, e);
  end;
  granted[e] := claimed;
  ref_live[e] := !claimed;
  next_seq := next_seq + 1;
  written_end := written_end + 1;
  frontier := frontier + 1;
end;

procedure reset();
begin
  undefine log;
  for s: slot_t do held[s] := false; end;
  undefine engine;
  engine.op := E_IDLE;
  undefine rewrite;
  if inner() then
    for i := 0 to REWRITES - 1 do rewrite_clear(i); end;
  end;
  tomb_age := 0;
  for s: source_t do
    undefine source_head[s];
    undefine source_tail[s];
    source_head[s].valid := false;
    source_tail[s].valid := false;
    source_lock[s] := FREE;
  end;
  undefine tag_head;
  undefine tag_tail;
  tag_head.valid := false;
  tag_tail.valid := false;
  tag_lock := FREE;
  undefine header;
  written_end := 0;
  frontier := 0;
  next_seq := 0;
  start_timer := 0;
  for w: walker_t do
    undefine walker[w];
    walker[w].state := W_IDLE;
  end;
  round_robin := 0;
  undefine append;
  append.state := A_IDLE;
  append.age := 0;
  append.wait := 0;
  undefine compactor;
  compactor.state := C_IDLE;
  compactor.age := 0;
  compactor.wait := 0;
  if READ_AHEAD then compactor.ahead_valid := false; end;
  job_idle();
  undefine queue;
  queued := 0;
  undefine recent_valid;
  undefine recent_next;
  for k: kind_t do
    undefine last_head[k];
    last_head[k].valid := false;
  end;
  undefine granted;
  undefine ref_live;
  headers_left := HEADER_BUDGET;
  requests_left := REQUEST_BUDGET;
end;

ruleset first_source: source_t; first_tag: tag_t; first_claimed: boolean; second_source: source_t; second_tag: tag_t;
        third_source: source_t; third_tag: tag_t do
  startstate "reset"
  begin
    reset();
    if SEEDED then
      seed(first_source, first_tag, first_claimed);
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
  !CHECK_CHAINS
  | forall e: seq_t do
      e >= frontier | !written(e) | granted[e]
      | on_chain(SOURCE_CHAIN, log[slot_of(e)].source, e) & on_chain(TAG_CHAIN, log[slot_of(e)].source, e)
    end;

invariant "claimed entry lost its tombstone"
  !CHECK_CHAINS
  | forall s: slot_t do
      isundefined(log[s].owner) | !granted[log[s].owner] | held[s] | log[s].tomb
      | exists w: walker_t do walker[w].state = W_GRANTED & walker[w].target = log[s].owner end
    end;

-- from every state the block can go idle with nothing left to append or reclaim
liveness "block settles"
  !CHECK_SETTLING
  | forall w: walker_t do walker[w].state = W_IDLE end
    & append.state = A_IDLE
    & compactor.state = C_IDLE
    & !job.busy & queued = 0
    & (written_end = next_seq | written_end = SLOTS)
    & (frontier = 0 | !granted[0]);
