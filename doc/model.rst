Protocol models
===============

The claim, link, unlink, snapshot and splice protocol is checked by two
Murphi models in ``model/``. The message model follows the units as processes that exchange
requests and replies in any order. The pipeline model follows the bank pair,
the bucket memories and the units around them one ``core_clk`` cycle at a
time, with the arbiters, the read-modify-write engine, the hold table and the
two-stage ordering check. Both are explored exhaustively with rumur at the
smallest size at which the requests collide, except the inner splice runs of
both models, which start from a seeded log and take a bounded number of
headers and requests. Each rule below that the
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
search              head read, hops, claim request, read ahead of the next
                    entry while it claims, pending-header query, reread
                    when the link frontier moved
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
splicer             claim take, head read of each chain the walker did not
                    walk, head write, reread when the oldest end comes to
                    the row, inner splice request to the predecessor's bank
update engine       the inner splice's read of the predecessor's pointer
                    word and its write, taken over by tombstones and links
==================  ===========================================================

A search in its claim state may read the next entry ahead once, if that
entry lies inside its snapshot (``READ_AHEAD_IN_SNAPSHOT``), which is the
read that the RTL's walker keeps from the hop it issued while it evaluated
the claimed entry. A claim lost to an older search goes on from that read,
and without one it hops to the next entry as before. The reply of a read
ahead is evaluated without the snapshot compare that every other hop reply
gets, because the RTL tests the snapshot only before it issues a hop. A claim
broadcast retires a read ahead of the claimed entry and a reply still in
flight, as the hold and the walker's broadcast compare do in the RTL. The
read may be taken at any step before the claim is decided, where the RTL
keeps a log walk's read for one cycle only and holds a chain walk's while
the claim waits.

The splicer follows the Splicer section of the Microarchitecture chapter as
built. It reads no pointer word. Every claim of a written entry whose walker
read its pointer word brings that word's two next pointers, which chain the
walker walked, and whether the walker loaded the entry from that chain's head
word or from a forwarded head, and the walker's predecessor. A claim enters
the recent claims and the claim queue. The ordering check grants no claim of
a written entry while the queue is full, so the search waits in its claim
state, and a claim that finds the queue full is an error. For each chain with
a set next pointer the splicer takes the entry as the head when the walker's
flag says so, when the walker walked that chain and has no predecessor, or
when its own last head write on that chain named the entry, and then writes
the head unread. It reads the head of a chain that the walker did
not walk and writes only if the head names the entry. A log walk walks
neither chain, so both heads of its claim are read, except for a claim of the
oldest entry, whose heads the oldest end writes. A claim that moves no
head leaves the queue in the step that takes it. Before the write the target
steps over claimed entries through the recent claims. A claim or job whose
entry the oldest end has reclaimed is dropped, and no write is made for it.

The inner splice follows the same section. A walker's predecessor is the last
entry that it read as live (neither a tombstone nor held) and moved on from on
its chain. A head read, a head reread and a log walk clear it, and a claim
carries it. Predecessors are kept in every splice run, since the head test
above needs them. For the walked chain, a claim that is not known to be at
the head and whose predecessor lies above the oldest entry when the claim is
taken becomes an inner splice. A predecessor at or behind the oldest end
starts none, and the chain is left alone. The job holds the splicer until its
rewrite is written, withdrawn or given up, which is the RTL's wait for a free
rewrite register with a single register. The bank's update engine reads
the predecessor's pointer word, replaces the walked chain's next pointer with
the target's slot, and writes the whole word back. A tombstone write or a link
on the same bank while the merged word waits takes the engine over, and the
rewrite starts again from its read. The rewrite may also be given up at any
step (the 255-cycle limit), and it is withdrawn when the check below fails.

The check that the predecessor is in the log is a registered flag in the RTL,
made a cycle before the write, and the oldest end advances at most one entry a
cycle. The message model has no cycles, so the engine's read and write are
allowed when the predecessor is not the oldest entry, or when it is the oldest
entry and the oldest end has advanced since the engine's last step, which is
the value that the flag may still hold. The compactor reads the next entry's
pointer word ahead while it works on the oldest entry, and it uses a next
pointer that was set at the read-ahead without reading it again, so a rewrite
that lands after the read-ahead leaves it a stale value. Links and tombstone
writes are single steps of the engine, as before.

A walker's head read takes the head that a pending move of its chain will
write, from the current job once it knows its entry is the head or else from
a queued claim with the head flag, while the oldest end has not passed that
claim. From the compactor's key read until its head writes, the oldest end
owns the head rows of the oldest entry. The splicer makes no access to those
rows then, and a job that holds a write for such a row turns it into a read
and compare. The oldest end writes its heads unread, so it can move a head
back onto an entry that a splice had passed, which costs hops only.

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
                        The splice runs queue 1 claim and splice both chains
                        of each. They keep no recent claims
                        (``RECENT_CLAIMS`` false), because at 2 slots a
                        target never has a set next pointer of its own.
                        They have no inner splice (``INNER_SPLICE`` false),
                        which needs a predecessor, the claimed entry and its
                        target in the log at once.
inner splice run        ``messages_inner_links``: 4 slots, 2 sources and 2
                        tags in one tag chain, 1 walker, 1 queued claim, no
                        recent claims. It starts from a log that holds three
                        linked entries of any keys, the oldest of them
                        claimed (``SEEDED``), and then accepts 1 more header
                        and 2 tag receives (``HEADER_BUDGET``,
                        ``REQUEST_BUDGET``). The inputs stop only once both
                        budgets are spent.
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
1      head read on the source or tag bucket memory, and the splicer's
       pending moves compared (a log search samples the oldest end instead)
2      head word loaded, compared with the window
3      hop granted by the bank arbiter and read
4      data returns, the hold applied, compare and next pointer registered
5      entry evaluated, next hop issued, claim state entered on a live match
6      ordering check stage 2 grants (stage 1 ran in cycle 5)
7      grant broadcast, result loaded, hold and FIFO mark take effect
=====  ==========================================================================

A walker that enters its claim state in cycle 5 keeps the hop of the next
entry as a read ahead when the bank grants it in that cycle and the next
entry lies inside the snapshot (``KEEP_READ_AHEAD``,
``READ_AHEAD_IN_SNAPSHOT``). The read returns in cycle 6. If an older
search's claim of the entry is broadcast in that cycle, the walker takes the
read as its return and evaluates the next entry in cycle 7, keeping the
claimed entry's predecessor. Otherwise the read is dropped, and a later
broadcast sends the walker back to the claimed entry, which it reads again as
a tombstone. The RTL evaluates it again without a read, so that path costs
the model a hop that the RTL does not make. The model tests the snapshot when
it evaluates an entry, except for an entry from a read ahead, which it takes
as inside the snapshot as the RTL does. The RTL's walker tests the snapshot
only before it issues a hop.

The bank arbiter serves, in this order: an aged tombstone access, an aged
append access, a compactor read that has waited 4 cycles, a hop (oldest walker
first, hops onto the oldest slot ahead), a tombstone access, an append access,
a compactor read, and last an inner splice rewrite. The read-modify-write
engine handles one update at a time.
It reads, registers the merged word in the next cycle and writes when granted.
The bucket memories serve a search start, then the append (tail reads ahead
of writes), then the compactor, then the splicer. ``req_ready`` is held low
while an append or compactor access has waited ``STARVE_LIMIT`` cycles.

The splicer follows the Splicer section of the Microarchitecture chapter as
built, cycle by cycle. The grant broadcast of a receive on a written entry
brings the walker's pointer word, the chain it walked and whether it loaded
the entry from that chain's head word or a forwarded head, and the walker's
predecessor. The claim enters the recent claims and the claim queue. The
ordering check's second stage grants no receive on a written entry while the
queue, counted as registered at the start of the cycle and with the claim
broadcast in the cycle, is full, and a claim that finds the queue full is an
error. In a cycle in which no
job is busy, the claim at the queue front is taken, or dropped if the oldest
end has passed it. Each chain with a set next pointer then works as follows,
and a claim that gives no chain any work leaves the queue in the cycle it is
taken.

=========  ==================================================================
State      Work in the cycle
=========  ==================================================================
lookup     the chain that the walker did not walk reads its head word when
           the bucket memory is free and the row is not the oldest end's
return     the word read is compared with the claimed entry, and a
           mismatch ends the chain's work
check      the target steps to its own next entry when it is a recent claim
           with a set next pointer on the chain, one step a cycle, and the
           chain is otherwise pending
pending    the head word is written unread with the target, on the same
           terms as the read
=========  ==================================================================

The walked chain starts in check when the walker's head flag is set, when
the walker has no predecessor, or when the splicer's last head write on that
chain named the entry, and is left alone otherwise. A log search walks no
chain, so both chains of its claim start in lookup, except for a claim of the
oldest entry, whose heads the oldest end writes (``LOG_CLAIMS_READ_HEADS``).
The splicer's bucket accesses rank after search starts, the append and the
oldest end's head writes. From its lock request until its head writes are
done, the oldest end owns the head rows of the oldest entry (the tag row, and
the source row of its source). A chain in return, check or pending on such a
row goes back to lookup, and no access is made to the row. A job whose entry
the oldest end passes is cleared in the next cycle without a write, and the
next claim is taken in the cycle after.

In a search start's cycle the walker's head word is replaced by the head that
a pending move of its chain will write. The current job gives its target when
that chain is in check or pending, or in return with a word that names the
entry and no conflict with the oldest end. A job whose chain is in return
with another head gives no forward at all. Otherwise the newest queued claim
with the head flag and a set next pointer on that chain, which the oldest end
has not passed, gives its next entry. A walker that loads the entry from a
head word or a forwarded head sets its head flag.

The oldest end writes heads unread in the splice runs (``HEAD_WRITE_IF_NAMED``
false), as in the RTL. In the runs without the splicer it reads each head word
first and writes it only if it still names the oldest entry. Its write
decision is then the RTL's, because every head it may move names the oldest
entry or, after a retry, that entry's next entry, but the read takes a bucket
memory cycle that the RTL does not spend.

The splice runs add receives by tag, which walk the tag chain, so that each
chain is spliced both as the walked chain and as the other chain. Each source
chain and the tag chain hold only entries that every search on them matches,
so a walker reaches a claimed entry by hops over tombstones only. A job that
stays busy for 40 cycles is an error. A scratch copy of
``pipeline_splice_three_slots`` whose pending writes never go out failed that
bound after 404,553 states. At 2 slots the same copy finds no error, because
the oldest end reclaims every job's entry before the bound.

The inner splice follows the Splicer and Bank controller sections of the
Microarchitecture chapter as built. A walker's predecessor is the last entry
of its chain that it read as neither a tombstone nor held, that did not match
its key, and whose grant broadcast did not reach the walker while it
evaluated the entry. A head load and a head taken from the append's head
write clear it, and a claim carries it. An entry whose claim the walker lost
to an older search is dead, as in the RTL, and does not become the
predecessor. A claim whose walked chain is not known to be at its head and
whose predecessor lies above the oldest entry when the claim is taken gives
an inner job. The job is taken in one cycle, checked in the next and then
handed to the bank as a rewrite, which frees the splicer. While neither
rewrite register is free for it, after the first one leaves in that cycle,
nor holds the same word and chain, the job stays in check, and a rewrite
that finds no register is an error.

The bank keeps two rewrites in order, and a rewrite of the same word and
chain replaces the one that waits. In every cycle the first rewrite registers
its in-log flag, which is set while the claimed entry is in the log and the
predecessor lies above the oldest entry. The engine sees the rewrite only
while the flag from the cycle before is set, and a rewrite whose flag is
clear after its first cycle is withdrawn. The engine takes a rewrite in a
cycle that starts idle with no tombstone or link waiting. It reads the
predecessor's pointer word, merges the new next pointer in the next cycle and
writes the word back, and the read and the write each take only a bank cycle
that nothing else asks for. A held slot or a waiting link takes the engine
over at once, and the rewrite starts again from its read. The model leaves
three choices free, because it does not hold the state that decides them:
whether the engine finds the word among the bank's last 8 writes and skips
the read, whether a waiting rewrite is given up (the 255-cycle limit), and
in which order an append's two links go out (``LINKS_EITHER_ORDER``), which
in the design go to different banks when their slots do.

In the inner splice runs the compactor reads entry 1's pointer word ahead at
its own rank (``READ_AHEAD``) and takes it as the oldest entry's word once the
oldest end advances. As in the RTL, a set next pointer of that word is not
read again, so a rewrite that lands after the read-ahead leaves the oldest
end a stale value. The read of a new oldest entry before its claim, which the
RTL also makes, is taken after the claim in the model. No rewrite can land on
that entry in between, because the flag lets a write through at most in the
cycle after the advance, and a read in that cycle takes the bank first.

The inner splice runs start from a log of three linked entries, each
appended whole, of any sources and tags, the first of them claimed or live
(``SEEDED``). They then accept a bounded number of headers and requests
(``HEADER_BUDGET``, ``REQUEST_BUDGET``). The first entry may be live, because
the oldest end reclaims a claimed first entry within about five cycles, long
before a search claims an entry behind a predecessor, and the margin then
withdraws every rewrite. A second tag shares the tag chain, so that a tag
receive passes a live entry and names it as its predecessor. The runs are
checked for the chain and tombstone invariants of the message model
(``CHECK_CHAINS``). The constants that the inner splice adds leave the other
pipeline runs as they were, since with one tag no walker has a predecessor.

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
splicer                 none, except in the splice runs. ``pipeline_splice``
                        has 2 slots without probes, 2 walkers, 1 queued claim
                        and no recent claims (at 2 slots a target never has a
                        next pointer of its own). ``pipeline_splice_three_slots``
                        has 3 slots without probes, 1 walker, 1 queued claim
                        and the recent claims.
header FIFO             1 entry, appends one at a time, 4 cycles apart at least
walkers                 2, or 1 in ``pipeline_splice_three_slots`` and the
                        inner splice runs
keys                    2 sources and one tag chain holding every entry, with
                        1 tag, or 2 tags in the inner splice runs
requests                receive or probe by source, receive with both
                        wildcards, and in the splice runs receive by tag. The
                        inner splice runs take no probes and no wildcard
                        receives.
inner splice runs       ``pipeline_inner``: 4 slots, 1 header and 3 receives
                        by source or by tag after the seeded log.
                        ``pipeline_inner_links``: 5 slots, 2 headers and 2
                        receives by tag. Both queue 1 claim, keep no recent
                        claims and have 2 rewrite registers. The inputs stop
                        once the budgets are spent.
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
                                sequence number, which reads, links
                                and tombstones check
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
                                40 cycles, and no splice job stays
                                busy for 40 cycles
live entries on their chains    every written and linked entry that   both
                                is not claimed is reached from the
                                head of each of its chains by next
                                pointers (inner splice runs only)
claimed entries stay            a claimed entry whose tombstone       both
tombstones                      write is done reads as a tombstone
                                (inner splice runs only)
rewrite only to its             the inner splice's write finds the    both
predecessor                     predecessor still the owner of its
                                slot
latency                         a search alone in the block loses     pipeline
                                no cycle to arbitration, so a first
                                entry takes 8 edges and each further
                                entry 2
no claim or rewrite dropped     a claim never finds the claim queue   both
                                full, and a rewrite never finds its
                                bank's registers taken (the second
                                in the pipeline model only)
head writes pass claimed        every entry that a splice or the      both
entries only                    oldest end takes off a chain by a
                                head write, reached from the head
                                before the write, is claimed
==============================  ====================================  =========

The message model also has cover points for each collision it is meant to
reach: a claim lost to an older search, a claim on a header in the FIFO and
on one written but not linked, a read of a held slot, a reread after a link,
a claimed header appended as a tombstone, reclaims with and without a head
write, a reclaim waiting for a search, and a header waiting behind a full log.
Both models cover a link into a claimed tail and a reclaim that finds its
head already moved (by a splice, or by its own first pass before a retry).
Both cover a claim lost to an older search with a read ahead, which only the
runs with two walkers can reach. The message model's splice runs cover a log
claim of the oldest entry that reads no head, and the pipeline model's a log
claim that reads a head, which ``pipeline_splice`` cannot reach because at 2
slots an entry above the oldest has no next entry.
The message model's splice runs cover a splice that moves a head, a claim
that moves no head, a compare that finds another head, a reread when the
oldest end comes to the row, a claim dropped because the oldest end passed
it, a claim that waits for room in the claim queue, and search starts that take the head of a pending job and of a queued
claim. The pipeline model's splice runs have the same cover points, and also
a job dropped because the oldest end passed its entry and a reclaim whose
unread write replaces a head that a splice or its own first pass had moved.
The inner splice run covers a rewrite of a next pointer, a rewrite after
the compactor's read-ahead of the predecessor, a reclaim that uses a stale
read-ahead, a rewrite while the predecessor is the oldest entry and one of a
claimed predecessor, a restart by a tombstone or link, a link into a
predecessor with a rewrite due, a walker that reads the predecessor while its
rewrite is due, and a rewrite withdrawn by the oldest end. The pipeline
model's inner splice runs have the same points, and also a rewrite whose
word the engine takes from the bank's recent writes and one that replaces a
waiting rewrite. Both cover a claim whose predecessor has reached the
oldest end and so starts no rewrite, and the pipeline model an inner job
that waits for a rewrite register, which no run reaches (What the models
leave out). There a rewrite meets its predecessor as the oldest entry
only in the cycle after the oldest end advances onto it, on the flag
registered before. ``pipeline_inner`` reaches every point but the link into
a predecessor with a rewrite due and the replacement, which need the
target's link and the predecessor's link from two headers.
``pipeline_inner_links`` reaches those two and every other point but a
rewrite of a claimed predecessor, which needs a receive by source, a reclaim
that uses a stale read-ahead, which needs a third receive, a claim held for
room, and a walker on a rewritten predecessor. The only rewrites that its
second receive could stand on were those of a predecessor at the oldest end,
which do not start (a scratch copy that starts them again,
``INNER_PRED_ABOVE_OLDEST`` false, reaches the point). An
unreached cover point fails the run. ``check.sh`` takes the cover points
named in ``UNREACHED`` out of a run's copy of the model, and the Makefile names those
that a run cannot reach. Runs without the splicer reach no splice point. The
message model's single-walker splice runs cannot lose a claim to an older search or grant a
younger search first, and at 2 slots with 1 queued claim they cannot step
over a recent claim or fill the queue.

Neither pipeline splice run drops a queued claim that the oldest end has
passed, because a claimed oldest entry is reclaimed within a few cycles and a
queued claim waits behind one job only. ``pipeline_splice`` keeps no recent
claims, and its two walkers meet a full queue at the grant.
``pipeline_splice_three_slots`` fills its queue but does not step over a
recent claim. At 3 slots the claimed entry
ahead of such a target is the oldest entry, whose rows the oldest end takes
before the job reaches its check, so the job reads the head again and finds
it moved. Only the variant without that reread reaches the step
(Effect on the decisions). With unread head writes, the splice runs reach no
reclaim that reads its head.

Results
-------

``make -C model model`` builds each run with rumur 2025.02.02, compiles it
with ``cc -O2 -mcx16`` and runs it with a 300 s limit. A run that finds an
error, misses a cover point or reaches the limit fails the target, and so
does a run that cannot be built, including one on a machine without rumur.
Every run is made, and the target fails at the end if any failed. It also
makes the five relaxed runs of M29, M31 and M32, each of which must find its
error. The figures below come from one ``make model THREADS=3`` with the
model files of 1340a93, and the last column from one on the same terms at
777952e, before the read ahead and the log claims' head reads. The runs went
one after another on the project machine beside other jobs, so the times are
indicative.

=============================================  ============  ==============  =======  ======================
Run                                            States        Rules fired     Time     777952e
=============================================  ============  ==============  =======  ======================
``messages_sources``                           32,076,274    142,485,002     198 s    31,042,382, 203 s
``messages_tags``                              29,011,496    127,353,587     181 s    27,003,160, 183 s
``messages_splice_sources``                    18,317,190    83,079,226      98 s     18,285,062, 101 s
``messages_splice_tags``                       12,434,080    55,332,809      70 s     12,402,616, 63 s
``messages_inner_links``                       16,166,152    69,496,396      205 s    15,141,534, 187 s
``pipeline_two_slots``                         953,132       17,156,376      67 s     952,074, 66 s
``pipeline_three_slots``                       4,472,169     53,666,028      228 s    4,429,135, 216 s
``pipeline_settling``                          411,018       4,932,216       170 s    410,558, 159 s
``pipeline_splice``                            862,049       15,516,882      65 s     861,117, 69 s
``pipeline_splice_three_slots``                fails after   4,721,724       17 s     fails after 286,379
                                               276,015
``pipeline_inner``                             fails after   3,852,276       40 s     fails after 664,456
                                               655,929
``pipeline_inner_links``                       1,765,934     4,469,994       84 s     same states, 90 s
``pipeline_splice_three_slots_no_latency``     440,625       7,931,250       27 s     426,929, 28 s
``pipeline_inner_no_latency``                  895,615       4,292,723       51 s     895,607, 59 s
``messages_read_ahead_outside_snapshot``       error after   21,927,698      26 s     new
                                               6,118,101
``messages_queue_no_hold``                     error after   447,037         1 s      169,458, 2 s
                                               172,621
``messages_splice_head_past_oldest_pred``      error after   3,456,467       4 s      4,238,447, 21 s
                                               1,048,848
``pipeline_splice_no_hold``                    error after   7,040,574       24 s     389,345, 25 s
                                               399,089
``pipeline_inner_head_past_oldest_pred``       error after   1,541,410       13 s     194,881, 14 s
                                               197,142
=============================================  ============  ==============  =======  ======================

The runs with two walkers grow by the read ahead, and the splice runs with
log requests by the log claims' head reads. The one-walker runs grow a
little, because a walker keeps its read ahead for its first claim cycle
even though no older claim can kill its claim. The states at which a failing
run stops depend on the threads. At 777952e the target failed on the same
two runs, for the same reason, and every other run passed.

With ``READ_AHEAD_IN_SNAPSHOT`` false the pipeline model found no error
(``sh check.sh``, 3 threads): in the settings of ``pipeline_two_slots``
953,132 states in 68 s, of ``pipeline_three_slots`` 4,472,169 states in
223 s, and from a seeded log of three entries at 4 slots with two walkers,
two tags, one header and two receives 1,302,760 states in 17 s. Each reached
a claim lost with a read ahead. The fault needs a header accepted after the
younger search to be linked behind the claimed entry before that search
reads it. The model's single append takes 6 cycles or more from the header
port to the link, and two walkers one cycle apart hold the bank pair in every
cycle, so at these sizes no walk is long enough. M32 therefore rests on the
message model, whose steps have no timing.

``pipeline_splice_three_slots`` and ``pipeline_inner`` fail the latency check
(a lone search lost a cycle beyond its latency limit). In both traces the job
of one receive's claim waits for the head read of the chain that its walker
did not walk, the claim of the next receive waits in the 1-entry queue, and a
third receive, accepted alone once the second has its result, reaches its
grant in the cycle in which the job ends. The queue as registered is still
full, so the grant waits a cycle and the result comes one edge late.
The Interface chapter states the limits for a search that meets no other
search at the ordering check, and the claims of finished searches are not
named there. In the design the same wait needs eight queued claims behind a
busy job, which a burst of claims beside traffic makes. Either the latency
statement or M29 has to give way, and the models do not settle which. Both
runs keep the latency check and fail the target, and the runs with the
suffix ``_no_latency`` check every other property in the same settings.
``pipeline_splice`` and ``pipeline_inner_links`` pass with the check,
although the first holds claims at its grant.

Four relaxed settings of the claim path found no error (``sh check.sh`` with
a run's settings and the constant changed, 4 threads, three runs at a time).

* With the room counted without the claim broadcast in the cycle
  (``ROOM_COUNTS_BROADCAST`` false), ``pipeline_splice`` explored 878,903
  states in 62 s and dropped no claim. At 2 slots two grants three cycles
  apart meet an idle job, and ``pipeline_splice_three_slots`` has one walker,
  which claims at most every 8 cycles.
* With the old drop of a rewrite that finds no register
  (``REWRITE_WAITS_FOR_REGISTER`` false), the settings of ``pipeline_inner``
  and ``pipeline_inner_links`` with 1 register explored 895,607 and 1,765,934
  states and dropped none (What the models leave out).
* With inner jobs started for a predecessor at or behind the oldest end
  (``INNER_PRED_ABOVE_OLDEST`` false), ``pipeline_inner_links`` explored
  1,794,600 states in 97 s and ``messages_inner_links`` 15,152,086 states
  in 147 s. Such a rewrite is only withdrawn, and with the wait of M30 it can
  only delay another one.

``make -C model counterexamples`` was run again with these model files, two
runs at a time on 4 threads each. The four splice counterexamples of M19,
M20 and M21 (``messages_splice_passed``, ``messages_splice_walked_no_flag``,
``messages_splice_other_no_compare`` and ``pipeline_splice_other_no_compare``)
now stop first at the head write invariant, which their Makefile lines
accept beside their former errors, and found it again when run alone.
``pipeline_lock_after_read`` once ended on the order check instead of its
link error, a trace of the same relaxed rule that the threads found first,
and found its link error when run again alone. Every other counterexample
was found as before.

The sizes of the pipeline model's inner splice runs were chosen from these
trials at 7fa7529, whose states and rules fired are those of 4d2225c.

==========================================  ==========  =====  ==================
Inputs after the seeded log                 States      Time   Cover points missed
==========================================  ==========  =====  ==================
4 slots, 1 header, 2 tag receives, first    52,891      3 s    every rewrite
entry claimed only
4 slots, 1 header, 2 receives by source or  399,777     21 s   link, replacement,
tag                                                            stale read-ahead
4 slots, 1 header, 3 receives by source or  952,545     65 s   link, replacement
tag (``pipeline_inner``)
5 slots, 2 headers, 1 tag receive           332,532     20 s   claimed
                                                               predecessor,
                                                               oldest entry,
                                                               search on the
                                                               predecessor,
                                                               replacement, stale
                                                               read-ahead
5 slots, 2 headers, 2 tag receives          1,829,951   104 s  claimed
(``pipeline_inner_links``)                                     predecessor, stale
                                                               read-ahead
5 slots, 2 headers, 2 receives by source    4,839,265   297 s  stale read-ahead
or tag
==========================================  ==========  =====  ==================

The last trial ended 3 s inside the limit and is not used. The last column
names the inner splice points that a trial did not reach, head splice points
aside.

The pipeline model's counterexamples of ``make -C model counterexamples``,
the two splice ones included, were run from their Makefile lines at 82329f4
with ``THREADS=2``, two at a time, and each found its error. All but two took
under 40 s, ``pipeline_retry_without_reread`` took 66 s and
``pipeline_requests_not_held`` 282 s, which is close to the limit on 2
threads (90 s on 4 threads at 997cbcc). ``pipeline_query_only_when_full``
stopped at the compactor's wait bound (404,989 states), which its Makefile
line accepts as well as the settling failure. ``pipeline_splice_other_no_compare``
found its error after 212,742 states in 22 s and
``pipeline_splice_forward_no_compare`` after 270,123 states in 31 s. The
message model's counterexamples are unchanged and were not run again. At
3ad8350 its four splice counterexamples found their errors in 13 to 85 s
(``messages_splice_passed`` 85 s, ``messages_splice_forward_passed`` 37 s,
``messages_splice_walked_no_flag`` 30 s and ``messages_splice_other_no_compare``
13 s), and at 997cbcc the others in under 15 s each.

The pipeline model's inner splice counterexamples were run from their
Makefile lines at 4d2225c on 4 threads, one at a time, and each found its
error: ``pipeline_inner_no_check`` after 736,149 states in 49 s,
``pipeline_inner_zero_margin`` after 727,583 states in 47 s,
``pipeline_inner_blind`` after 395,240 states in 27 s,
``pipeline_inner_no_restart`` after 756,503 states in 49 s and
``pipeline_inner_above_hops`` after 418,707 states in 29 s. The earlier
pipeline counterexamples were run again from their Makefile lines at
4d2225c in the same way, and each of the 18 found its error, in 89 s for
``pipeline_requests_not_held``, 63 s for ``pipeline_retry_without_reread``
and 22 s or less for the others.

Two relaxed settings of ``pipeline_splice_three_slots`` were also run at
82329f4 (``sh check.sh`` with that run's settings and the constant changed, 2
threads). Without the reread when the oldest end comes to a row
(``SPLICE_REREAD_ON_CONFLICT`` false) the run explored 684,891 states in 73 s,
and without the head flag test on the walked chain
(``SPLICE_WALKED_NEEDS_FLAG`` false) 428,044 states in 42 s. Neither found an
error other than the cover points that the settings cannot reach.

The inner splice's relaxed rules were run at 912d73d, each with the settings
of ``messages_inner_links`` and one constant changed (``sh check.sh``, the
four with counterexamples on 1 or 2 threads). ``messages_inner_no_check``
found its error after 8,199,097 states in 186 s and
``messages_inner_zero_margin`` after 8,320,498 states in 189 s, both on 2
threads, and ``messages_inner_blind`` and ``messages_inner_no_restart`` after
about 850,000 states in 34 s each on 1 thread. These were scratch runs with
the settings of the four new lines of ``make counterexamples``, whose own
names and expected messages were not run. The other two relaxed rules found
no error.

* With the predecessor taken as the last entry read even when it was a
  tombstone (``PRED_SKIPS_TOMBS`` false), the run explored 13,125,576 states
  in 179 s on 4 threads. Such a predecessor also lies on the chain ahead of
  the claimed entry with only tombstones between, so its rewrite still moves
  a next pointer forward past claimed entries, and the in-log check keeps the
  write on the slot's owner. At this size the model gives the rule no safety
  reason, and it only keeps rewrites off words that a splice may already have
  taken out of the chain.
* With the recent-word list not updated by the rewrite
  (``REWRITE_UPDATES_RECENT_WORDS`` false), the run explored 9,499,863 states
  in 239 s on 2 threads. A scratch copy with an assertion on that path showed
  that a link into the predecessor's other chain takes the stale word (after
  552,355 states). The link then writes the walked chain's next pointer back to
  the claimed entry, which stays in the log as long as the predecessor does.
  The splice is undone, which costs hops, but no entry is lost.

The message model with 4 slots, a 2-entry FIFO and 2 tags had explored 75
million states when the 300 s limit stopped it. The pipeline model with 3
slots and probes passed with 9,553,305 states but took 680 s. Rumur's
liveness pass runs on one thread, and a trial of the settling check with
probes at 2 slots took 561 s. With the built splicer, the message model's
splice runs with 2 queued claims had passed 46 million states each, with over
a million states still queued, when the 300 s limit stopped them, and the
first design's message model with 2 walkers had reached the limit before. The
trial of the pipeline model's splicer at 3 slots with 2 walkers is given under
What the models leave out. Hence the sizes above.

Rules the models settle
-----------------------

These rules are needed for the properties above and must hold in the design.
Rules M1 to M8 come from the message model, M9 to M16 from the pipeline
model, M19 to M22 from the message model's splicer as built, M23 from the
pipeline model's splicer as built, M24 to M27 from the message model's
inner splice, M28 from the pipeline model's, M29 to M31 from the claim
path of both models, and M32 from the message model's read ahead. The pipeline model finds
M24 to M27 again at cycle level. M17 and M18
belonged to the first splice design, whose slot candidates and head reread
the built splicer does not have. They are kept below for the record only.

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

M17 (first design only). A slot candidate at or above the frontier waited at
the queue front only while its slot held a written entry. The built splicer
queues claims, not slots, and drops a claim that the oldest end has passed,
so no candidate waits and the rule does not apply.

M18 (first design only). The splicer read the head again when the oldest end
had moved between its head read and its write. The built splicer writes the
walked chain's head unread, and the trace of M18 is stopped by M21.

M19. The splicer writes the head of the chain that the claim's walker walked
without reading it only if the walker loaded the entry from that chain's head
word (or from a forwarded head), or if the splicer's own last head write on
that chain named the entry. A walker that reached the entry by a hop may have
passed a live entry of another tag in a shared chain, which the write would
skip.

M20. The splicer moves the head of the chain that the walker did not walk
only if a read of that head names the claimed entry. That chain can hold a
live entry ahead of the claimed one.

M21. No head is written for a claim whose entry the oldest end has passed.
The entry and its next entry may have been reclaimed, and an append into the
emptied chain may have written a new head, which the late write would
replace with a number behind the oldest end.

M22. A pending move is forwarded to a search start only while the oldest end
has not passed the claim. Otherwise the forwarded head can name an entry that
has left the log, and the search takes its chain as empty.

M23. A job's head read of the chain that its walker did not walk gives a
forward to a search start in the cycle it returns only if the word names the
claimed entry and the oldest end does not own the row. In that cycle the job
gives no other forward, not even a queued claim's. A search that took the
job's target from a read that found a live entry at the head would skip that
entry.

M24. An inner splice writes the predecessor's pointer word only while the
predecessor is in the log. Otherwise the predecessor may have been claimed and
reclaimed while the claim waited, and the write lands on a freed slot, or on
the entry that reuses it after the log wraps.

M25. The in-log check of M24 keeps one entry of margin: the predecessor must
not be the oldest entry when the flag is registered. The flag is used a cycle
later, and the oldest end may pass the predecessor in between.

M26. The rewrite replaces only the walked chain's next pointer, in a
read-modify-write of the predecessor's bank engine. The predecessor is usually
the tail of its other chain, and a link into that chain, or the predecessor's
own tombstone, can be written after its walker read the word.

M27. A tombstone write or a link that takes the engine over from a rewrite
makes the rewrite start again from its read. A merged word registered before
the other update would write the old field back over it.

M28. An inner splice's rewrite ranks below hops. A rewrite can be due when a
search is accepted alone, and a rewrite read that took the bank from the
search's first hop would cost it a cycle of its latency.

M29. The ordering check grants no claim of a written entry while the
splicer's claim queue, with the claim broadcast in the cycle, is full. The
queue then drops no claim, and neither model deadlocks or exceeds a wait
bound through the hold. The hold breaks the latency limit of a lone search
(Results), and the count of the claim in flight is not shown to be needed.

M30. An inner job whose bank has no free rewrite register waits in its check
cycle, and a claim whose predecessor is at or behind the oldest end starts no
inner job. Neither part is shown to be needed. No run reaches the wait, and a
rewrite started for such a predecessor is only withdrawn.

M31. A claim whose walker walked a chain and has no predecessor on it is at
that chain's head, and the head is written past it unread. The walker passed
only claimed entries since its head load, so the write passes only claimed
entries. The test is on the predecessor's valid bit. A predecessor at the
oldest end is still in the log and may be live, and a claim that takes such
a predecessor as none writes the head past it.

M32. A walker keeps the read of the next entry that its hop issued while it
evaluated a claimed entry only if that entry lies inside the search's
snapshot. The kept read is evaluated after an older claim of the entry kills
the walker's claim, and that evaluation tests only that the entry is live, so
a read ahead of a header accepted after the search lets the search claim it.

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
M19, M20            Microarchitecture, Splicer (the three head tests)
M21                 Microarchitecture, Splicer (no write once the oldest end
                    passes the claim)
M22                 Microarchitecture, Splicer (forwarding, and the full
                    sequence number formed in the search start's cycle)
M23                 Microarchitecture, Splicer (the other chain forwarded
                    from the return of the head read, gated by the compare)
M24, M25            Microarchitecture, Splicer (the registered in-log check
                    of the predecessor, a cycle ahead)
M26, M27            Microarchitecture, Bank controller (the update engine and
                    its preemption by tombstones and links) and Splicer
                    (the table of safety cases)
M28                 Microarchitecture, Bank controller (the inner splice
                    last in the port order, and never aged)
M29, M30, M31       Microarchitecture, Splicer (no log claim granted while
                    the claim queue is full, an inner job that waits for a
                    rewrite register and none for a predecessor at or
                    behind the oldest end, and a walked chain without a
                    predecessor taken as at its head)
M32                 Microarchitecture, Search pipeline (the read ahead)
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
   * - splicer without a lock, kept apart from the oldest end by head row,
       with a reread and compare when the oldest end comes to the row
     - holds in both models. No run shows the reread to be needed. In the
       message model at 2 slots the oldest end can only come to the claimed
       entry itself, whose job M21 then drops. The pipeline model without
       the reread (``SPLICE_REREAD_ON_CONFLICT`` false) found no error in the
       settings of ``pipeline_splice_three_slots`` (684,891 states, Results).
       The RTL has since given up the exclusion and the reread, which the
       models do not follow (What the models leave out).
   * - walked chain's head written unread on the walker's head flag (M19),
       other chain's head compared (M20)
     - needed, and holds in both models. In the pipeline model every entry
       of a chain matches every search on it, so a walker passes only
       tombstones on its way to a claimed entry, and the variant without
       the head flag test (``SPLICE_WALKED_NEEDS_FLAG`` false) found no
       error in the settings of ``pipeline_splice_three_slots``
       (428,044 states, Results). M19 rests on the message model.
   * - oldest end writes heads unread
     - holds in both models. The head can move back onto tombstones that a
       splice had passed, which costs hops only.
   * - forwarding of pending moves to search starts
     - holds with M22 and M23. The pipeline model checks it in the search
       start's cycle, with the job's return cycle gated by the compare.
   * - inner splice behind the walker's predecessor, through the bank's
       update engine, with a registered in-log check of one entry of margin
     - holds in the inner splice runs of both models, including a stale
       read-ahead at the oldest end, links into the predecessor's other
       chain and tombstones on the predecessor during the rewrite, and
       walkers on the predecessor. The check (M24), its margin (M25), the
       read-modify-write (M26) and the restart (M27) are each needed, and
       the pipeline model shows the margin against the flag's one-cycle lag.
       The message model's run does not need the predecessor to be live when
       read, nor the rewrite's update of the recent-word list (Results).
   * - inner splice rewrite only in bank cycles that nothing else asks for,
       never aged
     - holds in the pipeline model. A rewrite ranked above hops breaks the
       latency limit (M28). No run shows that it must also rank below
       appends, tombstones and compactor reads.
   * - no claim dropped: log claims held at the ordering check while the
       claim queue is full (M29)
     - holds for the claim queue, without deadlock in the message model and
       within the wait bounds of the pipeline model, but a lone search can
       lose a cycle at the grant, against the latency limit (Results)
   * - no rewrite dropped: an inner job waits for a rewrite register, and a
       predecessor at or behind the oldest end starts no rewrite (M30)
     - holds, but the wait is reached by no run
   * - a walked chain with no predecessor taken as at its head (M31)
     - holds in both models, checked by the head write invariant. The test
       must be on the predecessor's valid bit (``NO_PRED_ONLY_WHEN_UNSET``).
   * - the next entry's read kept across a claim killed by an older claim
     - holds in both models, with the claim order, the oldest live match and
       the snapshot checked by the order property. The read must be kept
       only for a next entry inside the snapshot (M32).
   * - log claims read both heads, except for the oldest entry
     - holds in both models. No run shows the exception to be needed.

With ``EMPTY_CHAIN_REREAD`` set, an empty-chain walker rereads its head word
before it asks the FIFO or finishes. That variant passed with 932,518 states
in the settings of ``pipeline_two_slots`` and 4,142,518 states in those of
``pipeline_three_slots``.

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
   * - ``messages_splice_passed`` (M21)
     - search result is not the oldest live match in acceptance order
     - Entries 0 and 1 form the tag chain. A tag receive loads entry 0 from
       the tag head and claims it, and a wildcard receive claims entry 1.
       The oldest end reclaims both, and header 2 of the same tag is
       appended into the emptied chain, whose head now names 2. The splicer
       then takes the claim of entry 0 and writes the tag head with entry 1,
       which has left the log, so a later tag receive reads the chain as
       empty and misses header 2.
   * - ``messages_splice_forward_passed`` (M22)
     - search result is not the oldest live match in acceptance order
     - As above, but the claim of entry 0 still waits in the queue when the
       later tag receive starts. Its head read takes the claim's forwarded
       head, entry 1, which has left the log, and the receive misses
       header 2. In the RTL the same fault showed as an 11-bit claim number
       formed after the oldest end had passed it (run record of the splice
       attempts).
   * - ``messages_splice_walked_no_flag`` (M19, 3 slots)
     - search result is not the oldest live match in acceptance order
     - Entries 0 (tag T1), 1 and 2 (tag T0) share one tag chain. A T0
       receive reads entry 0 from the head, hops past it and claims entry 1.
       Without the head flag test the splicer writes the tag head with entry
       2 unread, and a T1 receive no longer finds the live entry 0.
   * - ``messages_splice_other_no_compare`` (M20, 3 slots)
     - search result is not the oldest live match in acceptance order
     - Entries 0 (source A), 1 (source B) and 2 (source A) form the tag
       chain. A receive for B loads entry 1 from B's head and claims it.
       Without the compare the splicer writes the tag head with entry 2,
       passing the live entry 0, and a tag receive returns entry 2.
   * - ``pipeline_splice_other_no_compare`` (M20, 3 slots, 1 walker)
     - search result is not the oldest live match in acceptance order
     - The trace of ``messages_splice_other_no_compare`` at cycle level.
       Headers 0 (source A), 1 and 2 (source B) are appended, a receive for
       B claims entry 1 from B's head, and the tag chain's job writes the
       tag head with entry 2 unread. A tag receive 8 cycles later returns
       entry 2.
   * - ``pipeline_splice_forward_no_compare`` (M23, 3 slots, 1 walker)
     - search result is not the oldest live match in acceptance order
     - The same log and claim. The tag chain's head read returns a word
       that names the live entry 0, not the claimed entry 1. A tag receive
       accepted 9 cycles after the receive for B, one cycle after its
       result transfer, starts its search in that return cycle, is
       forwarded the job's target, entry 2, and returns it.
   * - ``messages_inner_no_check`` (M24, inner splice run)
     - rewrite written to a freed or reused slot
     - Entry 0 is claimed, and entries 1 (tag T1) and 2 (tag T0) follow.
       Header 3 (tag T0, entry 1's source) is accepted, and the oldest end
       reclaims entry 0. A T0 receive reads entry 1 from the head as live,
       moves on and claims entry 2 with entry 1 as its predecessor. A T1
       receive then claims entry 1, its tombstone is written, and the oldest
       end reclaims it. The splicer takes the claim of entry 2 only now,
       reads the freed slot and writes it.
   * - ``messages_inner_zero_margin`` (M25, inner splice run)
     - rewrite written to a freed or reused slot
     - As above, but the splicer takes the claim of entry 2 while the oldest
       end works on entry 1. The engine reads entry 1's word, which the check
       allows at zero distance. The oldest end advances past entry 1, and the
       write goes out on the flag registered before the advance, onto the
       freed slot.
   * - ``messages_inner_blind`` (M26, inner splice run)
     - live entry lost from a chain
     - Entry 0 is claimed, and entries 1 (source A, tag T1) and 2 (source B,
       tag T0) follow. A T0 receive reads entry 1 as live, when its source
       next pointer is unset. Header 3 (source A, tag T0) is appended and
       linked behind entry 1 on source A and behind entry 2 on the tag
       chain. The receive claims entry 2, and the splicer writes entry 1's
       word from the walker's copy with the tag next pointer set to entry 3.
       The source link of entry 3 is lost.
   * - ``messages_inner_no_restart`` (M27, inner splice run)
     - live entry lost from a chain
     - As above, but the receive claims entry 2 once header 3's tag link is
       written and before its source link. The engine reads entry 1's word
       and registers the merged word. The link into entry 1's source next
       pointer takes the engine over and is written, and the rewrite then
       writes its merged word, with the source next pointer unset, without
       reading again.
   * - ``pipeline_inner_no_check`` (M24) and ``pipeline_inner_zero_margin``
       (M25, inner splice run)
     - rewrite written to a freed or reused slot
     - Entries 0 (tag T0), 1 and 2 (tag T1) are live. A T1 receive passes
       entry 0 while it is the oldest entry and claims entry 1, whose tag
       next pointer names entry 2, so entry 0's word is to be rewritten.
       Without the check, or without its margin, the flag is set with entry
       0 at the oldest end. A source receive claims entry 0, whose
       tombstone takes the engine over in the rewrite's write phase. In the
       cycle in which the oldest end advances past entry 0, the engine takes
       the rewrite again from its recent words, and the write goes out in
       the next cycle on the flag registered before the advance, to the
       freed slot. Both runs find this trace.
   * - ``pipeline_inner_blind`` (M26, inner splice run)
     - live entry lost from a chain
     - Entries 0 and 1 (tag T0) and 2 (tag T1) are live on source A, and
       header 3 of source A is linked behind entry 2. A T1 receive passes
       entries 0 and 1 and claims entry 2, so entry 1's tag next pointer is
       to be rewritten to entry 3. The relaxed engine merges that pointer
       into a zero word, as the RTL's relaxed copy of M26 does, and the
       write clears entry 1's source next pointer. Entry 3 is lost from
       source A.
   * - ``pipeline_inner_no_restart`` (M27, inner splice run)
     - claimed entry lost its tombstone
     - Entries 0 and 1 (tag T0, entry 1 of source B) and 2 (tag T1) are
       live, and header 3 (tag T0) is linked behind entry 2. A T1 receive
       passes entries 0 and 1 and claims entry 2, so entry 1's tag next
       pointer is to be rewritten to entry 3. A receive for source B claims
       entry 1 while the merged word waits for its write. The tombstone
       takes the engine over and is written, and the rewrite then writes its
       saved word, whose tombstone bit is clear.
   * - ``pipeline_inner_above_hops`` (M28, inner splice run)
     - a lone search lost a cycle beyond its latency limit
     - A T1 receive passes entries 0 and 1 (tag T0) and claims entry 2,
       whose tag next pointer is set. A source receive is accepted alone
       after its result, and the rewrite's read, ranked above hops, takes
       the bank from the receive's first hop.
   * - ``messages_queue_no_hold`` (M29, inner splice run)
     - claim dropped by a full queue
     - The claim queue holds the claim of one receive while the job of an
       earlier claim works, and the next receive is granted without the
       hold, so its claim finds the queue full.
   * - ``pipeline_splice_no_hold`` (M29, 3 slots, 1 walker)
     - claim dropped by a full queue
     - The same at cycle level. The oldest end comes to the rows of a job's
       two chains, which go back to their head reads, while the next claim
       waits in the queue, and the following receive's grant is broadcast
       into the full queue.
   * - ``messages_splice_head_past_oldest_pred`` (M31, 3 slots)
     - head write passes a live entry
     - Entries 0 (tag T0), 1 (T1) and 2 (T0) share one tag chain. A T1
       receive reads entry 0 from the head as live, so entry 0 is its
       predecessor, and claims entry 1. The splicer takes a predecessor at
       the oldest end as none, takes the claim as the chain's head and
       writes the tag head with entry 2, past the live entry 0.
   * - ``pipeline_inner_head_past_oldest_pred`` (M31, inner splice run)
     - head write passes a live entry
     - The seeded log holds entries 0 (T0, live), 1 (T1) and 2 (T0). A T1
       receive passes entry 0 and claims entry 1, and the tag head is
       written with entry 2 as above.
   * - ``messages_read_ahead_outside_snapshot`` (M32)
     - search result is not the oldest live match in acceptance order
     - A receive with both wildcards holds a pending claim of header 0 (source
       S) in the FIFO. A receive for S is accepted with header 0 in its
       snapshot, and header 1 of S follows. Header 0 is appended and header
       1 linked behind it on S. The receive for S reads entry 0 live, with
       its next pointer set, enters its claim and reads entry 1 ahead,
       outside its snapshot. The wildcard receive's claim of entry 0 is
       granted and kills that claim, and the receive takes the read ahead of
       entry 1 as live and claims it.

Neither model has the first design's slot candidates, and the message
model has no head reread, so M17 and M18 have no counterexample run. The
trace of M18 (a late head write after the oldest end has reclaimed the entry
and its next) is the trace of ``messages_splice_passed``.

The pipeline model's relaxed runs of M19 and of the reread when the oldest end
comes to a row find no error at their sizes (Effect on the decisions), and
M21 and M22 are not relaxed in it. Its splice faults are therefore seen to
fail only through M20 and M23.

What the models leave out
-------------------------

* More than one append in flight, the link table, and the Microarchitecture
  chapter's finer lock grant to the compactor. Appends in the models hold
  their locks from the tail read until their links and tail writes are done,
  and a unit's two chain locks are granted together.
* The tail swap. The models read a tail in the bucket memory under the
  append's locks and write it back with the release, where the RTL's
  prepare stage takes each tail by one read-first swap of its row, with no
  lock and ahead of the tail stage, so a later append can take the new tail
  before the earlier one has linked. The swap may also precede the new
  slot's words, which M7 places before every tail write. The swap order, the
  swap's wait on the scrub's lock and the slot words written before the next
  append's swap rest on the argument under Append in the Microarchitecture
  chapter and on the internal watch's checks of the tail decisions and of
  the tail rows (Verification).
* The chain limit. The models load a walker for every request as soon as
  one is free, where the RTL's dispatch holds a source or tag search while 6
  walkers search its chain, and the requests behind it with it. Requests
  still load in acceptance order, so the models' orders of loading include
  the RTL's. The limit rests on the internal watch's chain limit check.
* Shared hop reads. A bank in the pipeline model grants one hop a cycle,
  where the RTL grants every walker whose hop names the row being read.
* Giving an entry up to an older claim. A walker in the models keeps an
  entry that an older search is claiming until that claim is broadcast,
  where the RTL steps over it, or kills its own claim, a cycle after the
  ordering check has found an older receive in the claim state on the same
  slot.
* The held read ahead. The pipeline model takes its read ahead only when the
  kill comes in the first cycle of the claim state, and a later kill sends
  the walker back to the claimed entry, where the RTL holds a chain walk's
  read ahead while the claim waits and evaluates the next entry from it.
  The message model lets the read be taken at any step before the claim is
  decided, but neither model has the held register's own rule for a claim of
  the held entry broadcast meanwhile.
* Splicing with two walkers beyond 2 slots. The message model's splice runs
  have 1 walker, and ``pipeline_splice`` has 2 walkers at 2 slots only, where
  a target never has a next pointer of its own and a write without the
  compare of the other chain could not pass a live entry.
  ``pipeline_splice_three_slots`` has 1 walker, because the same run with 2
  walkers (4 threads, at 9a09bc0) had explored 5,240,000 states without an
  error, with 177,660 still queued, when the 300 s limit stopped it.
* The splicer's claim path since the oldest end shares its head rows. The RTL
  has no exclusion of the splicer from the oldest end's head rows and no
  reread when the oldest end comes to a row. It writes a head only with a
  target above the oldest entry, and its last head written also records the
  oldest end's head writes, whose rule leaves a head alone when that record
  names the entry's chain and another entry. It keeps up to eight waiting
  claims, whose head read found a live entry ahead of them, and steps
  targets over them as over the recent claims. It takes a claim as at its
  head when its predecessor is a recent claim at the head of the same chain,
  leaves a chain alone whose last head write is already past the claim,
  forwards a queued claim whose walker reached it through claimed entries
  only, lets a splice write that waits on the row of an oldest end's head
  write go with that write, and ranks the oldest end's head writes above
  appends while the log holds more than 16 entries. The compactor reads a
  second entry ahead, from the cycle in which the first one's words return,
  and reads an unset next pointer again only if an engine write has reached
  its row. Its reads age in every cycle that they wait and go ahead of
  tombstone accesses after one and of append accesses after two. Neither
  model has any of these. Both keep the
  exclusion, the reread, one read-ahead entry and the head tests of the
  claim path before them, so their splice results say nothing about these
  rules.
* The claim queue of 8. The splice runs queue 1 claim (``CANDIDATES``),
  because with 2 the message model's runs passed 46 million states without an
  end within the 300 s limit. With 1 queued claim a search is held at the
  grant behind one earlier claim, where the design holds it behind eight. No
  run drops a queued claim that the oldest end has passed (Properties).
* The wait of an inner job for a rewrite register (M30). It needs two
  rewrites of different words at one bank at once, and no run reaches it.
  Trials with the settings of ``pipeline_inner`` and of
  ``pipeline_inner_links`` with 1 rewrite register (895,607 and 1,765,934
  states), and of ``pipeline_inner`` with 2 walkers, 2 tag receives and 1
  register (517,034 states), missed the cover point, and their copies with
  the old drop found no dropped rewrite. A single walker claims at most
  every 8 cycles or so, and a rewrite lands in the bank's first idle cycles
  well before the next one.
* Stepping over a run of claimed entries. The message model keeps no recent
  claims, and ``pipeline_splice_three_slots`` keeps them but never steps
  (Properties), so the step is checked in no passing run. Only the variant
  without the reread when the oldest end comes to a row steps, and it
  found no error.
* The last head written is modelled in both models, but no cover point shows
  that a run takes a claim as its chain's head through it. The reread when the
  oldest end comes to a row is reached in both pipeline splice runs, but no
  run needs it (Effect on the decisions).
* The forward from the queue takes the newest queued claim that names the
  chain, where the RTL takes the one at the highest queue position. With 1
  queued claim the two are the same.
* After a retry the pipeline model's compactor reads the pointer word again
  and writes its heads again. The RTL does so only for an unsettled pointer
  word and otherwise advances without a head write. The extra unread write
  moves a head back to the oldest entry's next entry, which the splice runs
  allow anyway.
* Sequence-number wrap and the 11-bit claim numbers. Numbers in the model
  are relative to the oldest end, so the forwarding fault of the run record,
  which came from aliasing, appears only as its cause (M22).
* A check that every leading tombstone is eventually spliced. Claims that
  move no head, drops, and tombstones behind live entries are left until the
  oldest end passes them, which the Splicer section accepts.
* The splicer's share of the bucket memories and the bank pairs, which the
  workload run measures.
* The scrub, and aliasing of sequence numbers. A stale bucket word is
  modelled as invalid. The scrub interval is a counting argument in the
  Microarchitecture chapter.
* Hold table and link table capacities, the result port and ``res_ready``,
  and the bucket sweep after reset.
* Resets, the register port and scan.
* Tag searches in the pipeline runs without the splicer, and tag mismatches
  inside a source chain in the message model (the ``messages_tags`` run has
  them in the tag chain). The pipeline model's tag chain holds every entry,
  so its tag searches pass a mismatch only in the inner splice runs, which
  have 2 tags.
* Cycles of states that never settle in the message model, whose deadlock
  check finds only states without a move. The pipeline model checks settling
  at 2 slots without probes only.
* Throughput. The models check bounded waits and the latency of a lone search,
  not the append interval or the hop rate, which the workload run measures.
* More than one bank pair in the pipeline model, and ``WALKERS`` other than 2,
  except the single walker of ``pipeline_splice_three_slots`` and of the
  inner splice runs. Every rewrite there meets the one engine and the one
  pair of rewrite registers, and an append's two links go out one after the
  other, in either order.
* The step back through the recent claims, in which an inner job whose
  predecessor is itself a recent claim on the same chain type takes that
  claim's predecessor. It is not in the pipeline model, whose inner splice
  runs keep no recent claims. Without it the rewrite is made behind the
  claimed predecessor, which leaves a tombstone in the chain but loses no
  entry (cover point ``rewrite of a claimed predecessor``).
* The cycle in which the engine picks a tombstone or link update. The
  pipeline model starts those with their read, a cycle ahead of the RTL, and
  has the pick cycle for rewrites only. The RTL picks its next update in
  every cycle of a write and starts it in the cycle in which the write is
  granted, with the word being written as the merge base when the rows are
  equal, which the model does not have. The
  bank's last 8 writes and the 255-cycle limit are not counted, and each is a
  free choice instead.
* The splice age. In the models a rewrite takes only bank cycles that
  nothing else asks for. The RTL ranks a rewrite that has waited 8 cycles
  above append accesses and lets only a tombstone take the engine from it.
* A predecessor taken from a lost claim. The message model names an entry
  whose claim its walker lost to an older search as the predecessor, where
  the RTL marks the entry dead and keeps the predecessor before it, as the
  pipeline model does. The message model's inner splice run has one walker,
  so it never takes that step.
* Slot reuse in a passing inner splice run. ``messages_inner_links`` accepts
  one header after its seeded log, which fills the 4 slots, so no slot is
  written twice. The pipeline model's inner splice runs fill 4 and 5 slots
  in the same way. With 2 headers (2 threads, at 912d73d) it had explored 12.4
  million states, with 1.7 million still queued, when the 300 s limit stopped
  it. A write into a freed slot is an error in the run all the same, which is
  how M24 and M25 show.
* Inner splices from reset. The inner splice runs of both models start from
  seeded logs. ``messages_inner_links`` does, because runs from an empty log at 3 and 4 slots, with the header and
  request budgets and without source requests, probes and wildcards, had
  explored 9 to 45 million states without an end within 240 to 300 s. At 3
  slots the predecessor is always the oldest entry, which M25 keeps from being
  rewritten, so no run at 3 slots splices inside a chain.
* Source receives, probes and wildcard receives in the message model's inner
  splice run, and a second walker in either model's. That run's two tag
  receives walk the shared tag chain, claim the predecessor or the claimed
  entry, and leave the source chains to the chain invariant.
  ``pipeline_inner`` takes receives by source as well.
* Inner splices that step over recent claims. The inner splice runs keep no
  recent claims, since a target with a set next pointer of its own needs a
  further entry.
* The upper bound of the in-log check (the predecessor's distance below the
  claimed entry's), which guards against sequence-number wrap, not modelled.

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
   * - ``messages_splice_walked_no_flag`` (M19)
     - ``compact``, ``splice-walked-flag``
     - offsets 0 to 20 after the claim's transfer (below)
   * - ``messages_splice_other_no_compare`` (M20)
     - ``compact``, ``splice-other-compare``
     - offsets 0 to 20 after the claim's transfer (below)
   * - ``messages_splice_passed`` (M21)
     - ``compact``, ``splice-passed``
     - 0 to 7 claims queued ahead (below)
   * - ``messages_splice_forward_passed`` (M22)
     - ``compact``, ``splice-forward-passed``
     - receive 1 to 24 edges after the second claim (below)
   * - ``pipeline_splice_forward_no_compare`` (M23)
     - ``compact``, ``splice-forward-compare``
     - receive -2 to 6 edges from the claim's transfer (Checks for the
       pipeline model's splicer)
   * - ``messages_inner_no_check`` (M24), ``messages_inner_zero_margin``
       (M25)
     - ``compact``, ``inner-splice-in-log``
     - one full-log round in which L's slot is reused while C's rewrite
       waits (Checks for the inner splice). Relaxed copy without the in-log
       test: a probe of the header linked behind the reused slot misses.
       The copy without the margin passes, and no port sequence shows it.
   * - ``pipeline_inner_no_check`` (M24), ``pipeline_inner_zero_margin``
       (M25)
     - ``compact``, ``inner-splice-in-log``
     - the write on the flag registered before the advance, which no port
       sequence shows (Checks for the inner splice)
   * - ``pipeline_inner_blind`` (M26)
     - ``compact``, ``inner-splice-link-merge``
     - the zero word clears L's other next pointer, as in the relaxed copy
       of the RTL that the check fails
   * - ``pipeline_inner_no_restart`` (M27)
     - ``compact``, ``inner-splice-restart``
     - L claimed by key 2 to 10 edges after the receive that walks past it,
       with L's word recent and evicted (Checks for the inner splice).
       Relaxed copy (merged word kept through a tombstone's takeover): L is
       returned again at offset 6. The copy without the takeover passes.
   * - ``pipeline_inner_above_hops`` (M28)
     - ``compact``, ``inner-splice-below-hops``
     - a lone probe of L 0 to 8 edges after the receive's result (Checks
       for the inner splice). Relaxed copy (rewrite above hops): 9 edges at
       1 edge after the result.
   * - ``messages_inner_blind`` (M26), ``messages_inner_no_restart`` (M27)
     - ``compact``, ``inner-splice-link-merge``
     - N offered 2 to 8 edges after the receive that walks past L, beside
       probes of L (Checks for the inner splice). Relaxed copies (blind
       word, merged word written after a takeover): N is lost from L's
       other chain.
   * - ``messages_read_ahead_outside_snapshot`` (M32)
     - ``latency``, ``snapshot-behind-older``
     - 12 rounds, each with a header of the target's key 0 to 2 cycles
       after the younger search (below)

The trace of ``messages_read_ahead_outside_snapshot`` (M32) is the fault that
the check ``snapshot-behind-older`` sets up (Verification chapter): a key
probe or receive one edge behind a key receive of the same target, behind two
or three tombstones, with a header of the same key accepted 0 to 2 cycles
after the younger search. The RTL of 7ed1489, which
kept the read ahead without the snapshot test, fails that check with 16
scoreboard errors at seed 1.

The relaxed runs of M29 and M31 (``messages_queue_no_hold``,
``pipeline_splice_no_hold``, ``messages_splice_head_past_oldest_pred`` and
``pipeline_inner_head_past_oldest_pred``) have no directed check yet, and
neither has the latency trace of M29 (Results).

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

Each of the four splice counterexamples applies to the built splicer, whose
RTL has the rule that each relaxes: the head flags of the claim word and the
last head written (M19), the head read and compare of the other chain (M20),
the drop of a claim and a job that the oldest end has passed (M21), and the
distance check of a queued claim against the oldest end of the search start's
cycle (M22). Each has a directed check in the ``compact`` run, defined at the
ports as below. The chains named share a bucket row with no other chain in
the sequence, and the two tags of M19 share one (chosen through the hash).
``+check=NAME`` runs one check alone in the ``compact`` run, which is how each
was run on its relaxed copy. A relaxed copy fails earlier checks too
(``interior-splice`` for M19 and M20), and a lost header then keeps the log
from emptying, so the full run would not reach the check.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Counterexample and check
     - Sequence at the ports
     - Expected outcome
   * - ``messages_splice_walked_no_flag`` (M19), check
       ``splice-walked-flag`` in run ``compact``
     - Headers 0 (tag T1, source A), 1 (tag T0, source B) and 2 (tag T0,
       source C), where T0 and T1 share a tag chain. A receive for tag T0
       walks past header 0 and claims header 1. A receive for tag T1
       follows 0 to 20 cycles after the claim's result transfer, one round
       for each offset.
     - The T1 receive returns header 0. Relaxed copy (walked chain's head
       written unread for a claim loaded by a hop): the receive at offset
       0 misses.
   * - ``messages_splice_other_no_compare`` (M20), check
       ``splice-other-compare`` in run ``compact``
     - Headers 0 (source A, tag T), 1 (source B, tag T) and 2 (source A,
       tag T). A receive for source B claims header 1 from B's head. A
       receive for tag T follows 0 to 20 cycles after the transfer.
     - The tag receive returns header 0. Relaxed copy (the other chain's
       head written without the compare): offsets 0 and 1 pass, because the
       head read has not returned, and at offset 2 the receive returns
       header 2.
   * - ``messages_splice_passed`` (M21), check ``splice-passed`` in run
       ``compact``
     - Headers 0, 1 and 2 form tag chain T, each on a source chain of its
       own, behind an empty log and ahead of the first entries of 0 to 7
       other source chains with set next pointers. Receives claim those
       first entries on consecutive edges, then header 0 through T's head
       and header 1 through its source head, so the claim of header 0
       waits in the claim queue while the oldest end reclaims headers 0 and
       1 and writes T's head with header 2. Once the block is quiet, a
       receive for T follows. One round for each number of claims ahead.
     - The receive for T returns header 2. Relaxed copy (no drop and no
       job end once the oldest end passes the claim): the rounds with 0 to
       4 claims ahead pass, because the job is taken before the oldest end
       comes to the row and is restarted by it, and with 5 the late write
       names header 1, which has left the log, and the receive misses.
   * - ``messages_splice_forward_passed`` (M22), check
       ``splice-forward-passed`` in run ``compact``
     - As ``splice-passed`` with 7 claims ahead, but the receive for T is
       accepted 1 to 24 edges after the receive that claims header 1, one
       round for each edge, so that it starts while the claim of header 0
       still waits in the queue before and after the oldest end passes it.
     - The receive for T returns header 2. Relaxed copy (queued claims
       forwarded without the distance check): offsets 1 to 15 pass and
       the receive at 16 misses. Sweeps started at 17, 18, 19 and 20 on
       that copy missed at their first offset, and one started at 21
       passed every offset to 30.

A first sweep for ``messages_ages_wrap`` (M5), with 1 to 4 claimed headers
ahead of the match, 0 to 8 source probes beside it and the tag receive 0 to
11 cycles behind, did not fail the relaxed copy that compares positions as
ages from the oldest end. The check ``ages-wrap`` in the ``order`` run
places the probes behind the tag receive instead, which holds the source
head write back, and reaches the case (above).

Checks for the pipeline model's splicer
---------------------------------------

The pipeline model's splice runs found no fault of the splicer as built. Its
two splice counterexamples come from rules relaxed on purpose. The trace of
``pipeline_splice_other_no_compare`` is that of M20, whose check
``splice-other-compare`` is defined above. M23 is stated in the Splicer
section and built in the RTL (the compare gates ``forward_hit`` in
``umq_splice``), and the RTL was not changed. Its check
``splice-forward-compare`` is part of the ``compact`` run and is defined at
the ports as below. ``+check=splice-forward-compare`` runs it alone. The
chains named share a bucket row with no other chain in the sequence.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Counterexample and check
     - Sequence at the ports
     - Expected outcome
   * - ``pipeline_splice_forward_no_compare`` (M23), check
       ``splice-forward-compare`` in run ``compact``
     - Headers 0 (source A, tag T), 1 (source B, tag T) and 2 (source B,
       tag T), with no other traffic. A receive for source B claims header
       1 from B's head, and the splicer reads T's head, which names header
       0. A first round measures the claim's latency (8 edges). A receive
       for tag T then follows -2 to 6 edges from the claim's result
       transfer, one offset a round, which is every edge from the claim's
       grant (cycle 6 of the search pipeline) to 6 cycles after the
       transfer. In the model's trace that receive is accepted one cycle
       after the transfer.
     - The tag receive returns header 0 in every round. Relaxed copy
       (``forward_hit`` set from the returning head read without the
       compare): offsets -2 to 0 pass, and the receive at offset 1, whose
       search starts in the cycle the read returns, is forwarded the job's
       target and returns header 2.

On the RTL of 09eaf8d the check passes all 9 rounds. On the relaxed copy of
that RTL it ends the run in ``BENCH FAIL`` at offset 1 (Verification
record, Inner splice checks), which is the model's trace at the same offset. Printouts added to
the splicer of a second scratch copy showed T's head read returning header 0
in the cycle in which that receive starts its search, and the forward of
header 2. The sweep stops at its first miss, so offsets 2 to 6 were not run
on the relaxed copy. The relaxed forward lasts only the return cycle,
because a read that does not name the claimed entry ends the job on that
chain, so no other offset is expected to fail. The sweep covers 3 edges
before that offset and 5 after it, so a shift of the return cycle by that
much stays inside it.

The check overlaps with ``splice-other-compare``, whose sequence differs only
in the source of header 2. Run alone on the relaxed copy above,
``splice-other-compare`` also fails, at its offset 1, and
``splice-forward-compare`` fails the relaxed copy of M20 (Verification
record, Inner splice checks) at offset 2. Both copies were made from the RTL of 09eaf8d.

Checks for the inner splice
---------------------------

The four inner splice counterexamples (M24 to M27) come from rules relaxed on
purpose in the message model. The RTL has each rule (the registered in-log
test ``head_in_log`` and ``head_kept`` of the ``rewrite_port`` block in
``umq_splice``, and the ``KIND_SPLICE`` engine update with its preemption in
``umq_bank``). Two directed checks of the ``compact`` run cover them, defined
at the ports as below. ``+check=NAME`` runs either alone. They replace the
sequences first planned here, which no simulation had run. M24 needs a
predecessor slot reused while its rewrite waits, which a round of
``inner-splice-passed`` already reaches, and for M26 and M27 the linking
header is kept off the walked chain, so that the claimed entry's next pointer
is set before the receive and a rewrite is made in every round.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Counterexample and check
     - Sequence at the ports
     - Expected outcome
   * - ``messages_inner_no_check`` (M24) and ``messages_inner_zero_margin``
       (M25), check ``inner-splice-in-log`` in run ``compact``
     - One round of ``inner-splice-passed`` (Verification chapter) on source
       chains, with the live entry X behind the claimed entries P, and L
       claimed 2 edges after C. The log holds O, L, the two P, X, C, D,
       eight chain heads with their followers, and fillers up to 1,024
       entries, with eight headers in the FIFO. Receives claim the P and O,
       then the eight heads on consecutive edges, C through L, and L. The
       oldest end passes L and the P, FIFO header 1 takes L's slot and FIFO
       header 2 is linked behind it, while C's claim waits behind the
       heads' jobs.
     - FIFO headers 1 and 2, D and X are each found by source and by tag,
       and D by context. Relaxed copy without the in-log test: the rewrite
       lands in L's reused slot, and the source probe of FIFO header 2
       finds nothing.
   * - ``messages_inner_blind`` (M26) and ``messages_inner_no_restart``
       (M27), check ``inner-splice-link-merge`` in run ``compact``
     - A live anchor on chains of its own, then L, C and E on the walked
       chain, each with a key of its own. N lies on L's other chain and on
       a walked chain of its own. A receive walks past L and claims C, so
       the splicer rewrites L's walked next pointer to E. N is offered 2 to
       8 edges after that receive, one offset a round, so that its link
       into L's word meets the rewrite's read, capture and write. Four key
       probes of L, accepted 6 to 9 edges after the receive, hop L's bank
       and hold the rewrite's write back. At odd offsets 32 spacers stand
       between L and C, so that L's word has left the bank's recent words
       and the rewrite reads it from the memory. 7 rounds on source chains
       and 7 on tag chains.
     - A probe of E on the walked chain answers within 10 edges (L and E in
       its way), and the anchor, L, E and N are each found by source and by
       tag. A rewrite that drops N's link loses N from L's other chain.

Each check was run alone (``+test=compact +seed=1 +check=NAME``) on copies of
``rtl/`` in the build folder, made from the RTL of 646bdf6 (unchanged at
6f68708) and never committed, from a copy of ``tb/bench.f`` whose library
folder names the copy, with the testbench of 6f68708.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - ``inner-splice-in-log``
     - ``inner-splice-link-merge``
   * - M24: ``head_in_log`` tied to 1
     - fails, 8 of 9 probes: the source probe of FIFO header 2 finds
       nothing, and the log never empties
     - passes, 112 of 112
   * - M25: the term ``pred_distance != 10'd0`` removed from
       ``head_in_log``
     - passes, 9 of 9
     - passes, 112 of 112
   * - M26: a ``KIND_SPLICE`` update merges its field into a zero word at
       the start and at the capture, in place of the recent or read word
     - not run
     - fails in round 0 (source chains, offset 2): the tag probe of N
       finds nothing
   * - M27, first form: no takeover in the write phase, and
       ``select_splice`` ignores waiting tombstones and links
     - not run
     - passes, 112 of 112
   * - M27, second form: a rewrite taken over in its write phase keeps its
       merged word and, when it starts again on the same row, writes that
       word without a read
     - not run
     - fails in round 1 (source chains, offset 3, L's word evicted): the
       tag probe of N finds nothing
   * - RTL
     - 9 of 9
     - 112 of 112, E within 10 edges in 14 of 14 rounds

A trial of ``inner-splice-link-merge`` with offsets -2 to 14, without probes
and with them, one round a run, placed the windows. On the M26 copy N was
lost at every offset from -2 to 7 and at none from 8 on, since a link
written after the rewrite is not touched by it. On the second M27 copy it
was lost at offset 7 without probes, and with probes at offsets 3 to 7 on
source chains and at 3, 5 and 7 on tag chains. The sweep of 2 to 8 so has
one offset on each side of the widest window, and a shift of the rewrite's
timing by more than that can move the case out of it without any check
failing.

Two relaxed copies pass, and neither fault can be seen at the ports. Without
the margin (M25) a stale flag lets one write through in the cycle after the
oldest end passes the predecessor. That write lands in the freed slot, and
the append that reuses the slot writes its whole pointer word later, because
a new-slot write in the bank blocks the rewrite in the same cycle. Nothing
reads a freed slot in between, so the margin protects against no sequence
that the testbench can make. M25 stays a rule of the message model, where a
write into a freed slot is an error, and ``inner-splice-in-log`` is the check
that comes closest. In the first form of M27 the rewrite writes its merged
word before the waiting link reads the word, so the link merges into the
rewritten word and only the order of the two updates changes. The model's
fault needs a merged word registered before the other update and written
after it, which the second form builds with a saved word that the RTL does
not have.

The pipeline model's inner splice counterexamples give M24 to M27 again at
cycle level, and M28. Both ``pipeline_inner_no_check`` and
``pipeline_inner_zero_margin`` find the lag of M25, whose write into a freed
slot the ports cannot show, so ``inner-splice-in-log`` stays the closest
check. ``pipeline_inner_blind`` merges into a zero word, as the RTL's
relaxed copy of M26 does, which ``inner-splice-link-merge`` fails. In
``pipeline_inner_no_restart`` a tombstone, not a link, takes the engine over
while the merged word waits, which needs L claimed in the rewrite's write
phase. In ``pipeline_inner_above_hops`` a rewrite is due when a search is
accepted alone. The RTL has both rules (the takeover by a waiting hold in
``umq_bank`` and ``select_splice`` after every other access). Each has a
check of its own in the ``compact`` run, defined at the ports as below, on
the chains of ``inner-splice-link-merge`` without N.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Counterexample and check
     - Sequence at the ports
     - Expected outcome
   * - ``pipeline_inner_no_restart`` (M27), check ``inner-splice-restart``
       in run ``compact``
     - A live anchor on chains of its own, then L, C and E on the walked
       chain, each with a key of its own. A receive walks past L and claims
       C, so the splicer rewrites L's walked next pointer to E, and four key
       probes of L, accepted 6 to 9 edges after it, hold the rewrite's write
       back. A receive for L's key is accepted 2 to 10 edges after the
       first, one offset a round, so that L's tombstone asks for the engine
       before, during and after the rewrite's read and write. Each offset
       is run with L's word among the bank's recent words and with 32
       spacers between L and C, which push it out. 18 rounds on source
       chains and 18 on tag chains.
     - Both receives return their entries. Probes of L by key, by context
       (a walk of the log, since the head splice can take L off both
       chains) and on L's other chain find nothing, and the anchor and E
       are each found by source and by tag.
   * - ``pipeline_inner_above_hops`` (M28), check
       ``inner-splice-below-hops`` in run ``compact``
     - The same chains, without probes. A receive walks past L and claims
       C in 10 edges, so a rewrite of L's word is due in L's bank. A probe
       of L on its other chain, whose first hop reads L's row, is accepted
       10 to 18 edges after the receive, which is 0 to 8 edges after its
       result, one offset a round. Each offset is run with L's word recent
       and evicted, 18 rounds on each kind of chain.
     - The probe is accepted no earlier than the receive's result and
       returns L within 8 edges.

Both checks were run alone (``+test=compact +check=NAME``) at seeds 1 to 4
on copies of ``rtl/`` in the build folder, made from the RTL of 5356ff4
(``umq_bank`` and ``umq_splice`` unchanged since 646bdf6) and never
committed, with the testbench of 5356ff4, and on the RTL at seeds 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Copy
     - ``inner-splice-restart``
     - ``inner-splice-below-hops``
   * - M27, takeover kept: a rewrite taken over by a tombstone in its write
       phase keeps its merged word and, when it starts again on the same
       row, writes that word without a read
     - fails in round 8 (source chains, offset 6, L's word recent): the
       context probe and the probe on L's other chain return L
     - not run
   * - M27, no takeover: a waiting tombstone does not take the engine over
       from a rewrite, and ``select_splice`` no longer waits for tombstones
     - passes, 252 of 252
     - not run
   * - M28: the term ``!hop_wants`` removed from ``select_splice``, and
       hops granted only when no rewrite is selected
     - not run
     - fails in 4 of 36 rounds, each at 1 edge after the receive's result
       (both kinds of chain, L's word recent and evicted): L after 9 edges
   * - RTL
     - 252 of 252
     - 36 of 36

Each relaxed copy failed in the same round and cycle at every seed. The
restart sweep stops at its first failing round, because the returned L keeps
the log from emptying. A trial on the takeover-kept copy with the rounds of
each kind of chain in a run of their own passed offsets 0 to 5 and failed
first at 6 on both kinds, so the sweep has 4 offsets ahead of the window.
Where the window ends was not measured.

The M28 copy fails only where the probe is accepted one edge after the
receive's result. In a trial on a copy of the RTL with printouts added, the
rewrite of L was written in the first cycle in which nothing else asked for
the bank, and at that offset the probe's first hop took the bank in the cycle
before the write. Ranked above hops, the rewrite takes that cycle, and the
probe loses one. A rewrite due later would move the meeting within the sweep,
and one due earlier meets no lone search. In the same trial a probe accepted
8 edges before the receive's result answered after 9 edges, because its
result was due on the receive's edge at the result port, which the latency
limit excludes. The sweep therefore starts at the result.

The copy without the takeover passes, as the first form of M27 does in
``inner-splice-link-merge``. Its rewrite writes the merged word before the
waiting tombstone reads the word, so the tombstone is merged into the
rewritten word, and the hold makes hops read L as claimed in between. The
model's fault needs a merged word registered before the tombstone and written
after it, which only the takeover-kept copy builds, so the check covers M27
as the model relaxes it and cannot show that the takeover itself is
needed.
