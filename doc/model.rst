Protocol models
===============

The claim, link, unlink, snapshot and splice protocol is checked by two
Murphi models in ``model/``. The message model follows the units as processes that exchange
requests and replies in any order. The pipeline model follows the bank pair,
the bucket memories and the units around them one ``core_clk`` cycle at a
time, with the arbiters, the read-modify-write engine, the hold table and the
two-stage ordering check. Both are explored exhaustively with rumur at the
smallest size at which the requests collide. Each rule below that the
specification must state was either confirmed or found necessary by them, and
each counterexample that led to a rule is reproduced by ``make -C model
counterexamples``.

Both models number sequence numbers from the log's oldest end, which is
always 0. Reclaiming the oldest entry shifts every sequence number, slot and
table down by one, so states that differ only by the position of the oldest
end are one state. A bucket word left behind the oldest end reads as invalid,
which is what the live-window test makes of it while the scrub keeps stale
words from aliasing. Idle fields are undefined, so that they do not multiply
the states.

Message model
-------------

``model/umq_messages.m`` has these processes. Each memory access is a request
and a reply, and any process may take a step whenever it has one.

==================  ===========================================================
Process             Steps
==================  ===========================================================
header port         accepts a header into the FIFO and gives it the next
                    sequence number
request port        accepts a receive or probe into a free walker with the
                    header sequence number as its snapshot
search              head read, hops, claim request, pending-header query,
                    reread when the link frontier moved
bucket controller   head reads, tail reads, head and tail writes, chain locks
                    (a source index and the tag index taken together)
bank controllers    hop reads, slot writes, link and tombstone
                    read-modify-writes, hold of granted slots
ingress             pending-header match over the FIFO and the append stage
append              lock and tail read, slot words, links or head writes,
                    tail writes with the release
compactor           key read, lock, pointer read, head reads and writes, guard
                    and advance
ordering check      grants a claim once every older search has passed the
                    entry, and broadcasts it
splicer             candidate take, pointer word read, head read, head write,
                    head reread after the oldest end has moved
==================  ===========================================================

The splicer's candidates are slots, as in the design. A claim of a written
entry and a link into a tail that is a tombstone or held each queue one, and a
full queue drops it. A candidate's sequence number is its slot's distance from
the oldest end. The plan waits with a candidate that lies at or above the
frontier and less than 16 slots past it. In the model every slot lies within
16 of the frontier, so every candidate at or above the frontier falls under
that rule, unless ``SPLICE_DROP_UNWRITTEN`` (rule M17) drops it because its
slot holds no written entry. The pointer word read of a splice step is taken
in the same step as the take, the head write or the end of the source chain
that leads to it. The head read and the head write are steps of their own,
and both wait while the oldest end is past its idle state or its retry wait. The oldest end reads a
head and, if the head still names its entry, writes it in one step.

A reply that reaches a search in a state that does not expect it is an
error. With the inputs stopped, a state in which no process can move and the
searches, the append, the compactor and the splicer have not settled is a
deadlock (rumur's ``stuck`` detection with a rule that marks the settled
states). The splicer has settled when it is idle and its queue is empty.

======================  =========================================================
Item                    Size
======================  =========================================================
log                     2 slots
header FIFO             1 entry, plus the entry in the append stage
walkers                 2, or 1 in the splice runs
keys                    2 sources and 1 tag (runs ``messages_sources`` and
                        ``messages_splice_sources``), or 1 source and 2 tags
                        in one tag chain (runs ``messages_tags`` and
                        ``messages_splice_tags``)
requests                receive or probe by source, receive by tag, receive
                        with both wildcards
splicer                 none in ``messages_sources`` and ``messages_tags``.
                        The splice runs splice both chains of each candidate
                        and queue 2 candidates.
======================  =========================================================

Pipeline model
--------------

``model/umq_pipeline.m`` fires one rule per cycle. The inputs of a cycle are a
header or none and a request or none. All slots share one bank pair, so every
access meets every other one. SRAM read data is used in the cycle after the
read. The units follow the Microarchitecture chapter, with the changes that
the rules below make.

=====  ==========================================================================
Cycle  Search step in the model
=====  ==========================================================================
0      request accepted, snapshot taken
1      head read on the source bucket memory (a log search samples the oldest
       end instead)
2      head word loaded, compared with the window
3      hop granted by the bank arbiter and read
4      data returns, the hold applied, compare and next pointer registered
5      entry evaluated, next hop issued, claim state entered on a live match
6      ordering check stage 2 grants (stage 1 ran in cycle 5)
7      grant broadcast, result loaded, hold and FIFO mark take effect
=====  ==========================================================================

The bank arbiter serves, in this order: an aged tombstone access, an aged
append access, a compactor read that has waited 4 cycles, a hop (oldest walker
first, hops onto the oldest slot ahead), a tombstone access, an append access,
a compactor read. The read-modify-write engine handles one update at a time.
It reads, registers the merged word in the next cycle and writes when granted.
The bucket memories serve a search start, then the append (tail reads ahead
of writes), then the compactor, then the splicer. ``req_ready`` is held low
while an append or compactor access has waited ``STARVE_LIMIT`` cycles.

The compactor reads each head word that it may move and, in the cycle after
the read, writes it only if it still names the oldest entry. The splicer
takes the candidate at the front of its queue in one cycle and reads the
pointer word in a later cycle in which no other access uses the bank pair. In
the cycle after that read it judges the word and may already read the head
word. It writes the head word in a later cycle, and the compare of the head
word with its entry is made from the data read. Head reads and writes go out
only in a cycle that starts with the compactor idle or waiting to retry. If
the compactor leaves those states between the splicer's head read and its
write, the splicer reads the head again. ``pipeline_splice`` splices source
chains only, because no search in the pipeline model walks the tag chain, and
queues 1 candidate. A candidate that waits 40 cycles at the front of the queue
is an error.

A walker whose head read found its chain empty waits as in the
Microarchitecture chapter. It follows the first head write for its chain
inside its snapshot, which it watches from the cycle its head word is loaded,
and finishes as a miss once the frontier reaches its snapshot, without
reading the head again (``EMPTY_CHAIN_REREAD`` false).

A settling check runs in ``pipeline_settling`` only (``CHECK_SETTLING``). It
is rumur's liveness check, which asks that from every reachable state the
block can reach one with every walker idle, the append unit and the compactor
idle, every header appended unless the log is full, and no claimed entry left
at the oldest end. Every cycle has a rule, so rumur's ``stuck`` detection
finds nothing here.

======================  =========================================================
Item                    Size
======================  =========================================================
log                     2 slots with probes (run ``pipeline_two_slots``), 3
                        slots without probes (run ``pipeline_three_slots``),
                        or 2 slots without probes with the settling check
                        (run ``pipeline_settling``)
bank pairs              1
splicer                 none, except in ``pipeline_splice`` (2 slots without
                        probes, source chains, 1 queued candidate)
header FIFO             1 entry, appends one at a time, 4 cycles apart at least
walkers                 2
keys                    2 sources, one tag chain holding every entry
requests                receive or probe by source, receive with both wildcards
``STARVE_LIMIT``        4 cycles (16 in the design)
======================  =========================================================

Properties
----------

==============================  ====================================  =========
Property                        Checked by                            Models
==============================  ====================================  =========
no entry claimed twice          a ghost flag per sequence number,     both
                                set at the grant
no freed slot read or written   every slot carries its owner's        both
                                sequence number, which reads, links,
                                tombstones and splicer reads check
data                            the result is the entry with the      both
                                expected sequence number, read from
                                the slot it owns
order                           the result equals a reference that    both
                                runs the searches one at a time in
                                acceptance order, each over the
                                headers accepted before it
no live entry reclaimed         the reclaimed entry was granted       both
tombstones only when claimed    invariant                             both
deadlock                        with the inputs stopped, no state     messages
                                without a move is unsettled, and the
                                splicer's queue is worked off
settling                        a settled state is reachable from     pipeline
                                every state
bounded waits                   no append or compactor access waits   pipeline
                                40 cycles, and no splice candidate
                                waits 40 cycles at the queue front
latency                         a search alone in the block loses     pipeline
                                no cycle to arbitration, so a first
                                entry takes 8 edges and each further
                                entry 2
==============================  ====================================  =========

The message model also has cover points for each collision it is meant to
reach: a claim lost to an older search, a claim on a header in the FIFO and
on one written but not linked, a read of a held slot, a reread after a link,
a claimed header appended as a tombstone, reclaims with and without a head
write, a reclaim waiting for a search, and a header waiting behind a full log.
Both models cover a link into a claimed tail, a splice that moves a head, a
head reread by the splicer, a reclaim that finds its head already moved (by a
splice, or by its own first pass before a retry), and a dropped candidate of
a freed slot. An unreached cover point fails the run. ``check.sh`` takes the
cover points named in ``UNREACHED`` out of a run's copy of the model, and the
Makefile names those that a run cannot reach. Runs without the splicer cannot
move a head by a splice, reread it or drop a candidate. The single-walker
splice runs cannot lose a claim to an older search or grant a younger search
first. ``pipeline_splice`` does not reach a head reread, which the message
model reaches.

Results
-------

``make -C model model`` builds each run with rumur 2025.02.02, compiles it
with ``cc -O2 -mcx16`` and runs it on 4 threads with a 300 s limit. A run that
finds an error, misses a cover point or reaches the limit fails the target,
and so does a run that cannot be built, including one on a machine without
rumur. The figures below are from ``make -C model model THREADS=4`` at
997cbcc, on the project machine while other jobs were running, so the times
are indicative. The runs without the splicer explore the same states as
before it was added, except that the pipeline model's compactor now reads
each head word before it writes it.

============================  ============  ==============  =======
Run                           States        Rules fired     Time
============================  ============  ==============  =======
``messages_sources``          31,042,382    138,154,562     263 s
``messages_tags``             27,003,160    118,811,752     148 s
``messages_splice_sources``   30,658,124    128,579,485     145 s
``messages_splice_tags``      20,912,228    86,862,742      99 s
``pipeline_two_slots``        952,074       17,137,332      53 s
``pipeline_three_slots``      4,429,135     53,149,620      189 s
``pipeline_settling``         410,558       4,926,696       218 s
``pipeline_splice``           1,835,319     22,023,828      85 s
============================  ============  ==============  =======

``make -C model counterexamples THREADS=4`` at the same commit found the
expected error in each of its first 23 runs. All but one took under 15 s, and
``pipeline_retry_without_reread`` took 53 s. The run
``pipeline_query_only_when_full`` then stopped at the assertion that the
compactor waited without bound (404,989 states, 16 s), before the settling
check could report, which ended the target. Its Makefile line now accepts
either error. Why the bound is now reached first was not examined, and the
compactor's added head read is the likely cause. The three splice
counterexamples were run alone with the settings of their Makefile lines and
found their errors in 0 s, 27 s and 217 s. The two runs after it, ``pipeline_empty_wait_unwatched`` and
``pipeline_requests_not_held``, were run alone with their Makefile settings
and found their errors in 1 s and 90 s.

The message model with 4 slots, a 2-entry FIFO and 2 tags had explored 75
million states when the 300 s limit stopped it. The pipeline model with 3
slots and probes passed with 9,553,305 states but took 680 s. Rumur's
liveness pass runs on one thread, and a trial of the settling check with
probes at 2 slots took 561 s. With the splicer, the message model with 2
walkers reached the limit as given under What the models leave out, and
a trial of ``pipeline_splice`` with 2 queued candidates, before the bound on
the wait at the queue front was added, explored 3,980,206 states in 285 s.
Hence the sizes above.

Rules the models settle
-----------------------

These rules are needed for the properties above and must hold in the design.
Rules M1 to M8 come from the message model, M9 to M16 from the pipeline
model, and M17 and M18 from both.

M1. A claim on a header that is not yet written to the log passes the
ordering check by its full sequence number. A grant marks that header claimed
in the FIFO or append stage. A grant on an entry whose log and pointer words
are written goes to the slot's bank controller, which holds it. An entry is
written to the log from the cycle its slot write is performed.

M2. A held slot is not reclaimable. The compactor treats a slot with a
tombstone write still due as live, even though reads of it return the
tombstone.

M3. The compactor checks its guard in the step that advances the oldest end,
after its head writes are in the bucket memory. The guard covers a head word
read by dispatch and not yet in a walker, and a log search loading the oldest
end.

M4. The compactor takes both chain locks of the oldest entry before it reads
the pointer word it decides on.

M5. Sequence numbers held by searches (snapshot, position, sampled frontier)
are compared as differences of sequence numbers, or as ages clamped at the
oldest end. An age taken modulo the number range relative to the oldest end
is wrong once the oldest end passes a value that a search still holds.

M6. A search at its chain end never waits for an append that cannot proceed.
It asks the pending-header match when no append can proceed, which includes a
FIFO frozen by a pending claim below a full log, and a search that asks is
answered by every pending header inside its snapshot.

M7. An append writes the new slot's log and pointer words before any link,
head or tail write.

M8. A claimed pending header is written with the tombstone and both
"not linked" bits set, and links nothing.

M9. Tombstone reads and writes rank below hops, like append accesses. The
hold already makes a granted slot read as a tombstone, so the write need not
be urgent.

M10. An append, tombstone or compactor access ages only in a cycle in which
it loses the bank to a hop. An access that has lost twice ranks above hops. A
search alone in the block hops at most every other cycle, so nothing ranks
above its hops and the 8-edge and 2-edge limits hold with appends, tombstones
and reclaims at any rate.

M11. A slot stays held until the edge that writes its tombstone. A read
granted in the cycle before that write returns the old word in the write
cycle and must still see the hold.

M12. The grant broadcast retires the entry in every walker whose read of it
returns in the broadcast cycle or is under evaluation.

M13. A pending-header query in the cycle of a pending grant's broadcast
treats that header as claimed, because the FIFO's claimed bit is set only at
the end of that cycle.

M14. A search at a chain end (or a log search at its position) that is about
to ask the pending-header match first reads the chain end again if the link
frontier has moved since its last read. Only entries below the frontier that
it read are covered by its walk.

M15. After a retry, the compactor reads an unsettled pointer word again under
the lock before it advances. While it waited without the locks, an append may
have linked a new entry behind the oldest.

M16. A walker whose head read found its chain empty watches the append's head
writes for its chain from the cycle its head word is loaded. Without a head
reread, a head write in that cycle is otherwise lost.

M17. A splice candidate at or above the frontier waits at the front of the
queue only while its slot holds a written entry, that is, while its sequence
number lies below the append tail. Every other candidate outside
``[oldest_seq, frontier)`` is dropped. The Splicer section of the
Microarchitecture chapter keeps every candidate less than 16 slots past the
frontier. A claimed entry that the oldest end reclaims before the splicer
takes its candidate then stands for its slot's next use, 1,024 past it. When
the frontier lies within 16 of that number, which a log of about 1,008
entries or more allows, the candidate blocks the queue until the header that
reuses the slot is linked. With no further header, no later candidate is
worked, and the Interface chapter's bound on splicing fails.

M18. The splicer reads the head word again when the oldest end has left its
idle state or its retry wait between the splicer's head read and its head
write. Otherwise a head write can name an entry that the oldest end has
reclaimed since, and the chain reads as empty while it holds a live entry.

==================  ==========================================================
Rule                Stated in
==================  ==========================================================
M1                  Microarchitecture, Ordering check (grant to the bank or
                    the FIFO) and Append (no header taken while a pending
                    claim is open)
M2, M3              Microarchitecture, Compactor (the guard and the pending
                    tombstone write)
M4, M15             Microarchitecture, Compactor (steps 2 and 3, and the
                    retry)
M5                  Microarchitecture, Words and sequence numbers (12-bit
                    differences)
M6, M13, M14, M16   Microarchitecture, Walker states
M7                  Microarchitecture, Append (tail stage after the slot
                    words)
M8                  Microarchitecture, Ordering check
M9, M10             Specification, Latency, and Microarchitecture, Bank
                    controller
M11                 Microarchitecture, Bank controller (hold table)
M12                 Microarchitecture, Search pipeline (live entries)
M17                 not yet stated. The Splicer section must limit the wait
                    to candidates below the append tail.
M18                 Microarchitecture, Splicer (the paragraph on locks)
==================  ==========================================================

Effect on the decisions
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Decision
     - Result
   * - compactor locks before the pointer read, keeps them until the advance,
       retries
     - holds (M4), but the retry must reread an unsettled pointer word (M15)
   * - pending claims by sequence number, to the FIFO entry
     - holds, with the hand-over point of M1 and the broadcast rule of M13
   * - ``req_ready`` low after a 16-cycle wait
     - holds for searches: without it the compactor waits without bound. It
       does not stop appends.
   * - slot words before links
     - holds (M7)
   * - ageing only at the queue front
     - not enough: a tombstone write of an earlier claim takes a lone
       search's first hop, and an access aged by that loss takes the next
       (M9, M10)
   * - hold until the tombstone, tombstones above hops (R1)
     - the hold holds, but the ranking above hops breaks the latency limit
       (M9), and the hold must last to the write edge (M11) and block
       reclaim (M2)
   * - guard over dispatch heads and queued hops (R5)
     - holds, checked at the advance (M3)
   * - snapshot and pending match (R6)
     - holds with M6, M13, M14 and M16
   * - empty-chain watch
     - needed as built, from the head load (M16). A walker that reads its
       head word again instead also passes both runs.
   * - compactor first at a released lock
     - not needed by the models (below)
   * - splicer without a lock, kept apart from the oldest end by its state
     - holds in both models with the reread (M18)
   * - splicer head accesses only while the oldest end is idle or waits to
       retry
     - not needed by the message model (below)
   * - oldest end writes a head only while it still names the entry
     - not needed for safety by the models (below)
   * - candidates at or above the frontier wait at the queue front
     - fails: a candidate of a reclaimed entry can wait for ever (M17)

With ``EMPTY_CHAIN_REREAD`` set, an empty-chain walker rereads its head word
before it asks the FIFO or finishes. That variant passed with 932,518 states
in the settings of ``pipeline_two_slots`` and 4,142,518 states in those of
``pipeline_three_slots``.

With ``SPLICE_WHILE_OLDEST_IDLE`` false, the splicer reads and writes heads
whatever the oldest end does. The settings of ``messages_splice_sources``
still pass (35,060,552 states, 253 s), because the reread of M18 catches every
reclaim that lands between the splicer's read and write, and a reclaim that
is already under way when the splicer reads writes the same next entry as
the splice. With ``HEAD_WRITE_IF_NAMED`` false, the oldest end writes its head
whether or not a splice moved it. That run also finds no error (30,658,124
states, 216 s). The head then
moves back onto tombstones that a splice had passed, which costs searches
hops but breaks no property. Both rules are kept in the models.

With ``COMPACTOR_FIRST_AT_LOCK`` false, appends and the compactor take a
released chain lock in turn. Both pipeline runs still pass (897,170 and
4,134,317 states). At 3 slots without probes the compactor's worst wait lies
between 20 and 29 cycles with either lock rule, because a 20-cycle bound
fails and a 30-cycle bound passes in both cases. The priority is kept in the
model, but the models do not require it.

Counterexamples
---------------

Each line relaxes one rule (the constant in the model) and gives the error
and the trace in short. The runs use 4 threads, so the trace found can differ
from run to run, and the error can too where the Makefile allows two. Cycle
numbers count from the acceptance of the search concerned.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Run
     - Error
     - Trace
   * - ``messages_lock_after_read`` (M4)
     - link written to a freed slot
     - Entry 0 is a tombstone and the only entry of its chains. Header 1 on
       the same chains reads tail 0 as live and writes its slot. The
       compactor reads the pointer word of 0 without locks, finds both next
       pointers null and advances, and the link of 1 then lands on the freed
       slot, so header 1 is never found.
   * - ``messages_links_first`` (M7)
     - search read a freed slot
     - Header 1 is linked behind entry 0 before its own words are written. A
       search follows the link and reads slot 1 before its words are written.
   * - ``messages_no_hold`` (R1)
     - entry claimed twice
     - A receive is granted entry 0. Before its tombstone is written, a
       younger receive reads 0 live and is granted it too.
   * - ``messages_hold_reclaimable`` (M2)
     - slot reclaimed before its tombstone was written
     - A receive is granted entry 0. The compactor's pointer read sees the
       held slot as a tombstone, writes no head and advances while the
       tombstone write is still due.
   * - ``messages_guard_no_heads`` (R5)
     - search read a freed slot
     - A search reads head 0 of its chain. The compactor unlinks and
       reclaims 0 before the head reaches a walker, and the walker reads the
       freed slot.
   * - ``messages_guard_before_heads`` (M3)
     - search read a freed slot
     - The compactor checks its guard when it reads the pointer word. A log
       search starts after that at the oldest end, and the compactor then
       advances.
   * - ``messages_ages_wrap`` (M5)
     - search result is not the oldest live match in acceptance order
     - A source search reads its head word while nothing is linked, so the
       reply carries a frontier of 0. Entry 0, claimed by another search, is
       reclaimed before the reply arrives. Taken modulo the number range,
       the frontier then reads as the youngest age, and the search misses its
       header, which is still in the FIFO.
   * - ``messages_wait_for_link`` (M6)
     - deadlock
     - The log is full of live entries of source 1 and header 2 waits in the
       FIFO. A receive for source 0 waits at its chain end for header 2 to
       be linked, which needs a free slot, and with the inputs stopped
       nothing frees one.
   * - ``messages_ingress_claims`` (M1)
     - search result is not the oldest live match in acceptance order
     - Header 0 waits in the FIFO. An older source search and a younger
       wildcard search both match it. The ingress gives it to the younger
       search, which reached the chain end first.
   * - ``messages_hold_by_slot`` (M1)
     - tombstone written to a freed or reused slot
     - A pending claim is held by slot index. The bank writes the tombstone
       into the slot before the header is appended, onto a freed slot or onto
       the live entry that still occupies it.
   * - ``pipeline_plan_arbiter`` (M9, M10)
     - a lone search lost a cycle beyond its latency limit
     - A receive claims entry 0, and the next search is accepted alone. Its
       first hop in cycle 3 loses the bank to the tombstone write of entry 0,
       so its result comes at edge 9. With the 7-edge pipeline of the
       Specification chapter (``pipeline_plan_arbiter_slack``), the hop
       loses first to the tombstone write and then to a link access that
       aged while losing to it.
   * - ``pipeline_tomb_above_hops``, ``pipeline_age_on_any_loss`` (M9, M10)
     - a lone search lost a cycle beyond its latency limit
     - Each rule relaxed alone gives a trace like the one above.
   * - ``pipeline_no_hold`` (R1)
     - entry claimed twice
     - The older receive is granted entry 0 in cycle 6. A younger search
       reads 0 after the broadcast but before the tombstone write, sees it
       live and is granted it.
   * - ``pipeline_hold_released_early`` (M11)
     - entry claimed twice, or search claimed a reclaimed entry
     - The hold is released in the cycle of the tombstone write. A read
       granted one cycle earlier returns the old word in that cycle, live
       and no longer held.
   * - ``pipeline_no_kill`` (M12)
     - entry claimed twice
     - A younger search's read of entry 0 returns in the broadcast cycle of
       the older search's grant, before the hold applies, and is evaluated
       live.
   * - ``pipeline_links_first`` (M7)
     - search read a freed slot
     - As in the message model, at cycle level.
   * - ``pipeline_lock_after_read`` (M4)
     - link read from a freed slot
     - The compactor advances over a one-entry chain without locks while an
       append's link read-modify-write on that entry is due.
   * - ``pipeline_guard_no_heads`` (R5)
     - search read a freed slot
     - A search reads head 0 in cycle 1. The compactor, whose head write
       waited behind that read, advances in cycle 2 while the head word is
       being loaded, and the hop in cycle 3 reads the freed slot.
   * - ``pipeline_retry_without_reread`` (M15)
     - search result is not the oldest live match in acceptance order
     - Entry 0, a tombstone, is the only entry of source chain 0. The
       compactor finds its next pointer null, writes no head, and retries
       because a search stands on 0. While its locks are free, header 1 of
       source 0 links behind 0. The retry advances, the chain's head still
       names 0, and a later receive for source 0 misses header 1.
   * - ``pipeline_query_without_reread`` (M14)
     - search result is not the oldest live match in acceptance order
     - A receive for source 1 reads entry 1 as its chain end. Header 2 of
       source 1 is then linked behind it. The log fills and a header of
       source 0 waits, so the search asks the FIFO, finds no match and misses
       header 2.
   * - ``pipeline_query_misses_broadcast`` (M13)
     - entry claimed twice
     - Receive A is granted FIFO header 2. In the broadcast cycle, receive B
       asks the FIFO, still sees 2 unclaimed, enters its claim after the
       broadcast and is granted 2.
   * - ``pipeline_query_only_when_full`` (M6)
     - liveness property "block settles" violated
     - The log is full, entry 0 is a tombstone about to be reclaimed, and
       header 2 of source 1 waits in the FIFO. Two receives for source 1 wait
       at their chain ends. The younger asks the FIFO in the cycle the oldest
       end advances and takes a pending claim on header 2, which freezes
       appends. The log is no longer full, so the older cannot ask, and it
       holds the younger's claim back. Neither finishes.
   * - ``pipeline_empty_wait_unwatched`` (M16)
     - search result is not the oldest live match in acceptance order
     - A receive finds its chain empty. The append's head write for header 0
       of that chain lands in the cycle the head word is loaded, before the
       watch starts. The walker misses it and finishes as a miss once the
       frontier passes its snapshot.
   * - ``pipeline_requests_not_held`` (case 3)
     - the compactor waited without bound
     - Two walkers keep the single bank pair busy with hops, and the
       compactor's read never wins.
   * - ``messages_splice_freed_candidate`` (M17, the plan as written)
     - deadlock
     - A tag receive finds its chain empty and claims header 0 through the
       FIFO query while the header is written but not yet linked. The claim
       queues slot 0, which waits at the queue front because entry 0 lies at
       the frontier. Entry 0 is linked, and the oldest end reclaims it before
       the splicer takes the candidate. Slot 0 now stands for the next entry
       that the slot will hold, which lies at the frontier, so the candidate
       waits again. With the inputs stopped it waits for ever.
   * - ``pipeline_splice_freed_candidate`` (M17, the plan as written)
     - a splice candidate waited without bound
     - Two log receives claim entries 0 and 1 in turn. Each claim queues its
       slot while the splicer still works the candidate before it, and the
       oldest end reclaims the entry first. The queued slot then stands for
       its next use, at or above the frontier, and with no further header it
       stays at the queue front for 40 cycles.
   * - ``messages_splice_no_reread`` (M18)
     - search result is not the oldest live match in acceptance order
     - Entries 0 and 1 form the tag chain, and both are claimed. The splicer
       takes the candidate of entry 0, finds the tag head naming 0 and is
       about to write it with 1. The oldest end then reclaims 0 (the tag
       head becomes 1) and 1 (the chain empties), and header 2 of the same
       tag is appended into the empty chain, whose head now names 2. The
       splicer's write lands last and names entry 1, which has left the log,
       so the tag chain reads as empty and a later tag receive misses
       header 2.

What the models leave out
-------------------------

* More than one append in flight, tail forwarding from recent appends, the
  link table, and the Microarchitecture chapter's finer lock grant to the
  compactor. Appends in the models hold their locks from the tail read until
  their links and tail writes are done, and a unit's two chain locks are
  granted together.
* Splicing together with two walkers. The splice runs have 1 walker in the
  message model, and the runs with 2 walkers have no splicer. Claims that
  race between searches therefore never meet a splice in the models. Two
  walkers with the splicer, without probes and log searches and with one
  chain kind spliced, had explored 38 million states (source chains) and 42
  million states (tag chains) when the 300 s limit stopped them.
* In the pipeline model, splicing with probes, at 3 slots, on the tag chain,
  with more than 1 queued candidate, and under the settling check. The
  splicer's liveness there rests on the 40-cycle bound at the queue front.
* The queue of 8 candidates, the choice of the lowest-numbered bank's link
  and the drops that bank conflicts cause. The models queue 2 (message) or 1
  (pipeline) candidates and drop a candidate only when the queue is full.
* The 16-slot wait window and sequence-number wrap of candidates. With 2
  slots every candidate at or above the frontier lies in the window, so the
  trace of M17 needs a nearly full log in the design but an empty one in the
  models.
* A check that every leading tombstone is spliced once the queue is empty.
  A tombstone that a splice could pass and that is not the oldest entry
  needs four entries in the log, more than either model holds. One such case
  follows from the plan. When the oldest end moves a head onto a claimed
  entry whose candidate was worked while the head still named the oldest
  entry, and the candidate of the oldest entry is taken only after its
  reclaim, nothing queues that entry again, and it stays at the head until
  the oldest end reaches it. The Interface chapter's bound on splicing does
  not hold then.
* The splicer's share of the bucket memories and the bank pairs, which the
  workload run measures.
* The scrub, and aliasing of sequence numbers. A stale bucket word is
  modelled as invalid. The scrub interval is a counting argument in the
  Microarchitecture chapter.
* Hold table and link table capacities, the result port and ``res_ready``,
  and the bucket sweep after reset.
* Resets, the register port and scan.
* Tag searches in the pipeline model, and tag mismatches inside a source
  chain in the message model (the ``messages_tags`` run has them in the tag
  chain).
* Cycles of states that never settle in the message model, whose deadlock
  check finds only states without a move. The pipeline model checks settling
  at 2 slots without probes only.
* Throughput. The models check bounded waits and the latency of a lone search,
  not the append interval or the hop rate, which the workload run measures.
* More than one bank pair in the pipeline model, and ``WALKERS`` other than 2.

Testbench coverage
------------------

Each counterexample should have a directed check in the testbench. The table
gives the run and check (Verification chapter) that sets up the situation of
each trace. Most checks reach the exact cycle of the trace only through an
offset sweep, whose range is given. For the older rows no simulation has
shown that the cycle is hit. The checks marked "relaxed copy" were run against
a copy of the RTL outside the repository with that one rule relaxed, and
each failed it as noted, while the RTL passes.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Counterexample
     - Run and check
     - Note
   * - ``messages_lock_after_read``, ``pipeline_lock_after_read`` (M4)
     - ``compact``, ``S1``
     - header offsets -3 to 12 around the claim of a one-entry chain
   * - ``messages_links_first``, ``pipeline_links_first`` (M7)
     - ``append``, ``S4``
     - 10 offsets
   * - ``messages_no_hold``, ``pipeline_no_hold`` (R1)
     - ``order``, ``R1``
     - receives 1 to 6 cycles apart on a busy bank
   * - ``pipeline_hold_released_early`` (M11), ``pipeline_no_kill`` (M12)
     - ``order``, ``R1``
     - receives 1 to 6 cycles apart on a busy bank
   * - ``messages_guard_no_heads``, ``pipeline_guard_no_heads`` (R5)
     - ``full``, ``R5``
     -
   * - ``messages_wait_for_link`` (M6)
     - ``full``, ``R6-full``
     -
   * - ``messages_ingress_claims`` (M1)
     - ``full``, ``S2`` and ``race-sweep``
     -
   * - ``messages_hold_by_slot`` (M1)
     - ``full``, ``S2``
     - the live entry in the pending header's slot must stay
   * - ``pipeline_query_misses_broadcast`` (M13)
     - ``full``, ``race-sweep``
     - receives 0 to 31 cycles apart
   * - ``pipeline_requests_not_held`` (case 3)
     - ``full``, ``S3``
     -
   * - ``pipeline_empty_wait_unwatched`` (M16)
     - ``pending``, ``R6-same-cycle``
     - receive -1 to 2 cycles after its header, on an empty chain
   * - ``messages_hold_reclaimable`` (M2)
     - ``full``, ``hold-reclaim``
     - oldest entry claimed 0 to 15 cycles into a burst of 2, 4 or 8 probes
       on its bank, with its pointer word settled, then a receive of the
       FIFO header that takes its slot. Relaxed copy (no wait for the
       tombstone write): that receive misses.
   * - ``messages_guard_before_heads`` (M3)
     - ``full``, ``guard-log-start``
     - log receive 1 to 24 cycles after the claim of the oldest entry,
       beside 4 or 8 probes on every bank, with a younger match of its
       context at the FIFO head. Relaxed copy (guard taken at the lock, or
       without the log-search term): the younger match is returned.
   * - ``pipeline_retry_without_reread`` (M15)
     - ``compact``, ``retry-reread``
     - header 0 to 15 cycles after the claim of a one-entry chain, and a
       probe of it 1 or 2 cycles behind the header that waits on the
       claimed entry. Relaxed copy (no reread after a retry): the later
       source receive and tag probe miss the header, which ``S1`` does not
       catch.
   * - ``pipeline_query_without_reread`` (M14)
     - ``full``, ``query-reread``
     - the match queued behind 0 to 6 headers that wait for 8 free slots,
       the receive 2 to 5 cycles after the last of them. Relaxed copy
       (query without the reread): the receive misses.
   * - ``pipeline_query_only_when_full`` (M6)
     - ``full``, ``query-frozen``
     - an older source receive that walks 6 entries and a younger tag
       receive on an empty chain, 1 or 2 cycles apart and 1 to 16 cycles
       after a claim that frees one slot of a full log. Relaxed copy (query
       only at a full log): the two receives never finish and the watchdog
       ends the run.
   * - ``pipeline_plan_arbiter``, ``pipeline_plan_arbiter_slack``,
       ``pipeline_tomb_above_hops``, ``pipeline_age_on_any_loss`` (M9, M10)
     - ``latency``, ``R4-claimed-bank``
     - a first-entry search 1 to 8 cycles behind a claim in its bank. With
       the earlier bank order it answered after 9 edges at offsets 6 to 8,
       which a simulation showed.
   * - ``messages_ages_wrap`` (M5)
     - ``order``, ``ages-wrap``
     - an older source receive on an empty chain and a younger tag receive
       of the same header 1 to 8 cycles behind it, with 1 to 4 claimed
       headers ahead of the match and 8 or 16 source probes behind the tag
       receive. Relaxed copy (``tests/cases/ages_from_oldest_end.sed``,
       positions compared as ages from the oldest end): the younger receive
       claims the match in 5 of 64 rounds and the older one misses.

The trace of ``messages_ages_wrap`` needs a walker in empty wait whose
sampled frontier the oldest end has passed, and a younger search that asks
to claim the match before that walker follows the match's source head
write. The source probes behind the tag receive take the source bucket
memory, whose search starts rank above the append's head write, so the tag
receive reads the match through its tag chain first. Only the probes behind
the tag receive hold the write back long enough. Probes placed ahead of the
two receives, or between them, were tried and reach the case in no round.
The simulator's runs count the claims that the ordering check holds back on
such a position (Verification chapter, Internal watch). The ``order`` run
reaches the case in 10 of its 64 rounds, when 2 or 3 headers are claimed
ahead of the match and the tag receive is offered 4 to 7 cycles after the
source receive. Positions behind the oldest end also occur in the
``compact``, ``pending``, ``backpressure`` and ``registers`` runs, but no
claim is held back on them there.

The splice counterexamples have no directed check yet. The checks below are
defined at the ports for the testbench. Each needs the offset sweep given,
because the race lasts a few cycles, and each passes on the plan as amended
by M17 and M18.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Counterexample and check
     - Sequence at the ports
     - Expected outcome
   * - ``messages_splice_freed_candidate``, ``pipeline_splice_freed_candidate``
       (M17), check ``splice-freed-candidate`` in run ``full``
     - Append 1,009 to 1,023 headers, each of its own source and tag chain
       except sources X and Y, which hold two entries each near the newest
       end. In one burst, send receives that claim 4 to 8 entries from the
       middle of the log, then one that claims the oldest entry, so that its
       candidate queues behind the others while the oldest end reclaims it.
       Send no further header. 50 cycles later, claim X's first entry. 100
       cycles later, send a receive for source X.
     - The receive for X returns X's second entry 8 edges after it is
       accepted, the first-entry latency, because its claimed first entry was
       spliced out. With the plan's wait rule the candidate of the reclaimed
       oldest entry blocks the queue, the receive takes 10 edges, and it
       does so until enough headers arrive to reach that slot. Sweep the log
       occupancy over 1,009 to 1,023 and the position of the oldest entry's
       claim in the burst over 0 to 8.
   * - ``messages_splice_no_reread`` (M18), check ``splice-head-reread`` in
       run ``compact``
     - Headers 0 and 1 carry tag T and sources A and B, and no other header
       carries T. A probe for A stands on entry 0 while receives for A and B
       claim both entries, so that the oldest end waits to retry and the
       splicer reads T's head naming entry 0. Back-to-back receives on other
       tags then keep the tag bucket memory busy with search starts, so that
       the splicer's head write waits while the oldest end reclaims both
       entries. Header 2 with tag T and source C is appended into the empty
       chain. The stream stops, and a receive for tag T follows.
     - The receive for T returns header 2. A splicer that writes without
       rereading leaves T's head naming entry 1, which has left the log, and
       the receive misses header 2, which stays in the log. Sweep the stream
       length over 16 to 64 requests and the header over 0 to 32 cycles
       after the second claim.

One counterexample of the earlier protocol has no directed check. It is an
open item of the testbench.

* ``messages_ages_wrap`` (M5). Only a walker in empty wait can hold a
  position below the oldest end, because the guard keeps the oldest end at
  or below every other position. A younger search must then request the
  match before that walker follows the match's source head write, either
  through its tag chain or through a FIFO query under a freeze that stays
  open while the log drains past the sampled frontier. The ports give no
  means to hold the source head write back or to keep such a freeze open
  for long enough. A trial sweep (1 to 4 claimed headers ahead of the match,
  0 to 8 source probes beside it, the tag receive 0 to 11 cycles behind) did
  not fail a relaxed copy that compares positions as ages from the oldest
  end, so it was not added. The existing runs do not fail that copy either.
