Microarchitecture
=================

This chapter describes the pipeline of ``pleat_umq`` as built in ``rtl/``. All
logic runs on ``core_clk`` except the register port. Every flip-flop has a
synchronous reset from the core reset synchronizer (``u_core_reset_sync``),
except data registers whose contents are never read before they are written.
Such registers load through a clock gate (``umq_gated_register``), and a
valid bit, count or state that keeps its reset guards every read of them.
Cycle numbers below count from the edge that accepts a request, which ends
cycle 0.

Words and sequence numbers
--------------------------

Every header accepted at the header port gets the next 20-bit sequence number.
Its slot is the sequence number modulo 1,024, its bank is ``slot[1:0]`` and its
row is ``slot[9:2]``. The log keeps the entries from the oldest end
(``oldest_seq``, owned by the compactor) up to the append tail. The link
frontier (``frontier``, owned by the append unit) is one past the newest
entry whose log word, pointer word, bucket words and links are all written.
Entries below the frontier are complete in every chain that holds them.

============  =========  ===============================================
Word          Bits       Content
============  =========  ===============================================
log           127:0      the header as received
pointer       9:0        next slot in the source chain
pointer       10         source next valid
pointer       20:11      next slot in the tag chain
pointer       21         tag next valid
pointer       22         tombstone
pointer       23         not linked into the source chain
pointer       24         not linked into the tag chain
pointer       31:25      zero
bucket        19:0       sequence number of the chain's head or tail
bucket        20         valid
bucket        31:21      zero
============  =========  ===============================================

Bucket rows 0 to 127 hold chain heads and rows 128 to 255 hold chain tails,
so the head of chain ``i`` is row ``i`` and its tail is row ``128 + i``. A
bucket word names a live entry only if its sequence number lies in
``[oldest_seq, append tail)``, so a chain empties without a bucket write when
its tail is reclaimed.

Sequence numbers that the ordering check and the walkers compare all lie
within the log, the FIFO and the pin register, at most 1,033 apart, so they
are compared as 12-bit differences. Bucket words can be arbitrarily stale and
are compared over all 20 bits.

Search pipeline
---------------

A search whose match is the first entry of its chain takes the following
path. A log search (both wildcards) loads the oldest sequence number in
cycle 1 instead of reading a head word, and joins at cycle 3.

=====  ====================================================================
Cycle  Action
=====  ====================================================================
0      ``req_data`` and the header sequence number (the snapshot) are
       registered at the pins
1      hashes are formed; the search start reads the head word from the
       source or tag bucket memory, and the splicer looks up a pending move
       of that head; the lowest free walker is loaded with the key, the
       snapshot and the chain index
2      the head word from the bucket memory, or the pending move's head,
       is loaded into the walker's hop register
3      the walker requests its bank; the bank arbiter grants and the log and
       pointer words are read
4      the words return through the crossbar; the key compare runs on the
       crossbar output and is registered; the next pointer is loaded into
       the hop register
5      the walker evaluates the entry and, on a live match, enters the claim
       state; the ordering check computes from registered walker state
       whether any older search is short of the entry; the next hop is
       issued in the same cycle
6      the ordering check grants one claim and registers the grant
7      the grant is broadcast; the result unit loads the granted walker's
       header into the result register
8      ``res_valid`` is high; the transfer ends cycle 8
=====  ====================================================================

A first-entry match therefore takes 8 cycles from acceptance to transfer.
Each further chain entry adds exactly 2 cycles when the bank grants at once,
because the hop of entry k+1 is issued speculatively while entry k is
evaluated.

When entry k matches and entry k+1 lies inside the search's snapshot, the
speculative read is kept as a read ahead. The snapshot test cannot be left to
the evaluation of entry k+1, which tests only that the entry is live, so a
read ahead of a header accepted after the search would let the search claim
it. Its words
return in the first cycle of the claim state, while the registers still hold
entry k for the claim, and the crossbar takes the bank from the hop register.
They are captured at once if the claim is killed in that cycle, and the
walker then evaluates entry k+1 in the next cycle with entry k's predecessor.
Otherwise a chain walker holds them while the claim waits (the held read
ahead), and a kill in any later cycle of the claim state evaluates entry k+1
from the held words in the next cycle. A claim of entry k+1 broadcast while
its words are held makes the walker step over it as claimed. A log walk does
not hold its read ahead. A later kill finds the words dropped, and the
walker evaluates entry k again as dead and hops to entry k+1 from there, so
entry k+1 is evaluated three cycles later. A log walk whose entry k+1 does
not match takes its next hop from the log wait state.

A claim is killed by the broadcast of an older search's claim of the entry,
and also once the ordering check has found an older receive (not a probe) in
the claim state on the same slot (Ordering check). A kill of the second kind
can come in the cycle that broadcasts a claim of entry k+1, which neither the
words captured in that cycle nor the held words show yet. The walker then
sets entry k+1's dead bit from that broadcast and steps over it as claimed.

An entry is live when it lies inside the search's snapshot, its tombstone bit
is clear, it is not held by its bank as claimed, no claim of it has been
broadcast since the walker's read was issued, and the ordering check has not
found an older receive in the claim state on it.

Walker states
-------------

=================  ==========================================================
State              Meaning
=================  ==========================================================
free               no search
head               waiting one cycle for the head word
walk               a hop pending, in flight or under evaluation
log wait           log search waiting for the next entry to pass the frontier
end wait           at a chain end, before all snapshot headers were linked
empty wait         chain was empty, before all snapshot headers were linked
query              asking the FIFO for a pending header
claim              live match on a log entry, waiting for the ordering check
pending claim      live match on a FIFO entry, waiting for the ordering check
done               result waiting for the result port
=================  ==========================================================

A walker at a chain end whose read saw a frontier below its snapshot waits.
When the frontier reaches the snapshot it rereads the chain end, because the
link of every snapshot header is then written. A walker whose head read found
an empty chain watches the append unit's head writes for its chain and index
and follows the first one inside its snapshot. When no append can proceed
(the append unit is idle, the FIFO holds a header, and the log is full or a
pending claim freezes the FIFO), a waiting walker queries the FIFO instead.
Before it queries, a walker in end wait rereads its chain end if the frontier
has moved since its read, because an entry linked since then may match. A
walker in empty wait needs no reread, because its watch runs from
the cycle after it is loaded and so also catches a head write in the cycle
its head word is loaded. A query answered in the cycle in which a pending
grant of the same header is broadcast is repeated, because the FIFO marks
the header claimed only at the end of that cycle.

Walker registers
----------------

A walker keeps the hop, current, position, snoop and frontier sequence
numbers in 12 bits, since every such number lies within the live window. The
upper 8 bits of a pending match's sequence number are kept in a register of
their own, because only the FIFO takes a claim by its full sequence number.
A log claim leaves those bits stale, and the FIFO reads them only for a
pending claim. The snapshot keeps 20 bits for the head check against bucket
words.

The header register holds the low 56 bits of the entry under evaluation. A
found entry matched the key, so the result header takes its context, source
and tag from the key. Where the key has a wildcard source or tag, that field
of the key register loads the field of every captured header, which the
compare ignores.

The held read ahead is a 112-bit register loaded in the first cycle of the
claim state of a chain walk: the registered key match, the 23 pointer bits,
header bits 55:0 and the 32-bit field that a wildcard would take (the source,
widened, or the tag). A kill loads the walker's match, pointer, header and
key registers from it as from a crossbar return. Its valid bit clears when
the claim ends, and a second bit collects claims of the held entry broadcast
meanwhile.

Walker position
---------------

Each walker reports a position to the ordering check: every entry of its
chain below the position has been evaluated. The position is the entry under
evaluation or being hopped to, one past the chain end (and at least the
frontier seen at that read) in end wait, the frontier seen by the head read in
empty wait, the next entry in log wait, and the pending entry in pending
claim. A walker whose head has not yet been evaluated has no position and
holds back every younger claim. Positions only increase while a search runs.

Ordering check
--------------

``umq_order`` keeps an age matrix of one bit per ordered pair of walkers. A
walker that is loaded becomes younger than every busy walker. The check has
two registered stages.

* Stage 1 compares, for every walker i and every older active walker j,
  walker i's target with j's position and snapshot. Walker i is held back if
  some older j has not passed the target and its snapshot covers the target.
  This is 90 pairs at 10 walkers, each with two 12-bit comparisons.
* Stage 2 takes the walkers that request a claim, are not held back, and
  whose target bank has room in its hold table, and grants one of them by
  round robin. The grant is registered and broadcast in the next cycle.

Stage 1 registers which older walkers hold each walker back. A granted
search ends, so stage 2 ignores a walker whose grant is broadcast in the
current or the previous cycle, which stage 1 still sees active. A receive
accepted one cycle after a probe of the same entry is then granted in the
cycle after the probe, and not two cycles later.

A walker requests only one cycle after entering a claim state, so stage 1
has always seen the same target. A walker drops its request in the cycle it
sees a broadcast of its own entry from another walker, and in the cycle of
its own grant. Probes pass the check in the same way and claim nothing.

A walker whose current slot is the slot of an older walker in the claim
state, other than a probe, gives the entry up (``doomed``). At evaluation the
entry is stepped over as claimed and its predecessor is passed on, and in the
claim state the claim is killed. An entry that an older search is claiming is
claimed in the end, by that search or by an older one, so no match is lost,
even when the older walker has left the claim state since. Equal receives
then take successive entries of their chain instead of each waiting on the
first and walking on behind it. The test is a 10-bit slot compare per ordered
pair of walkers, and its result is registered to keep the compare off the
walkers' evaluation paths. It therefore names the slots of the cycle before,
and a walker ignores it in the cycle after its current entry changes.

A granted receive on a log entry is sent to the entry's bank, which holds the
row until the tombstone is written. It is granted only while the splicer's
claim queue has room for it, counting the claim granted in the previous
cycle, which the queue takes in the current one. A walker whose claim waits
keeps its entry live and its result unsent, so a burst of claims beside
traffic is slowed to the splicer's pace and no claim is lost. Probes and
claims of FIFO entries do not wait for the splicer. A granted receive on a FIFO entry marks
that entry claimed. It is then appended with the tombstone set and with
both "not linked" bits set, and it is linked into no chain.

Bank controller
---------------

Each ``umq_bank`` owns one log macro and one pointer macro, addressed
together. One access per cycle is chosen in this order:

1. a read or write of the read-modify-write engine for a tombstone that has
   lost the bank to a hop twice
2. an append access that has lost the bank to a hop twice at the front of the
   bank's append queue
3. a compactor read that has waited 4 cycles (``COMPACT_AGE``)
4. a walker hop, oldest walker first, with hops onto the oldest log slot
   ahead of other hops, shared by every walker that asks for the same row
5. a compactor read that has waited 2 cycles (``COMPACT_BEFORE_APPEND``)
6. a read or write of the engine for a tombstone, while no compactor read
   has waited a cycle (``COMPACT_BEFORE_TOMB``)
7. a read or write of the engine for an inner splice that has waited 8
   cycles (``SPLICE_AGE``), while no tombstone is held and no compactor read
   waits
8. an append access (a new-slot write ahead of a link read-modify-write)
9. a compactor read
10. any other read or write of the engine for a tombstone
11. a read or write of the engine for any other inner splice, only in a cycle
    in which no hop, append access, link, tombstone or compactor read asks
    for the bank

A tombstone or append access ages only in a cycle in which a hop takes its
bank. A compactor read and an inner splice age in every cycle until they are
served. A lone walker uses a bank at most every other cycle, so no tombstone
or append access that it delays can age above its next hop, and the 8-cycle
and 2-cycle bounds hold with appends, tombstones and reclaims at any rate. An aged splice still ranks
below hops. Without the age, back-to-back appends leave a busy bank no idle
cycle, and the searches keep stepping over the entries that the rewrite
would take out.

The oldest end advances at most once per compactor read, and the compactor
has one read in flight at a time. A compactor read goes ahead of tombstones
after one cycle and ahead of appends after two, because where receives claim
the oldest entries of chains that recur only every 128 appends, hops,
tombstones and links would otherwise hold each read for several cycles. The
oldest end would then pace the appends, and the log would fill with claimed
entries that every search steps over. Appends that have room in the log give
up a few bank cycles to the compactor in exchange. Ranked behind the
compactor from its first waiting cycle, the appends of the workload's
dense-chain pattern would take 4.2 cycles each at 24 walkers.

A hop grant goes to the winning walker and to every other walker whose hop
names the row being read, because the crossbar returns the bank's words to
every walker. Each walker compares its row with the winner's address. Equal
receives that step together over claimed entries then cost one read where
they meet, not one each. Tombstone accesses rank below hops
because the hold already makes a granted slot read as a tombstone. With
tombstones first, the tombstone write of a claim took the first hop of a
search accepted just after it, and that search returned its first entry after
9 cycles (rules M9 and M10 of the Protocol models chapter).

The read-modify-write engine handles one pointer update at a time: a
tombstone from the hold table first, then links in request order, then the
splicer's inner splice (see Splicer). An inner splice gives the engine up in
the cycle in which a tombstone or a link asks for it, and the engine starts
that update at once. The splice starts again from its read later. Once it has
waited 8 cycles, only a tombstone takes the engine from it, and it starts
ahead of waiting links. It also ends when the splicer withdraws it.

From idle the engine picks the update in one cycle and asks for the port from
the next. In every cycle of a write it picks the next update, leaving out the
one waiting to be written, so that the pick does not wait for the port grant,
and it starts that update in the cycle in which the write is granted. Updates
so follow each other without an idle cycle. An update takes the engine 3
cycles with a read and 1 without, when the port is granted at once. The bank
keeps the row and word of its last 8 pointer writes. When the update's row is
among them, the engine merges the update into the newest such word as it
picks it and goes straight to the write. The word waiting to be written is
not yet in that list, so an update picked for the same row as it takes that
word as its base. Otherwise the
engine reads the pointer word, registers the merged word in the cycle after
the read, and writes it when granted.

Only the engine and the new-slot write write pointer words, and both pass
through the recent-word list, so the list always agrees with the macro for
the rows it holds. An inner splice's write updates a row already in the list
in place and adds none, so that it evicts no tail's word. A new-slot write goes to a free slot, and a tail cannot be
reclaimed while a link into it is pending, so no other write can make the
engine's word stale. A tail's word was written a few appends earlier by its
own new-slot write or by an earlier link or tombstone. With chains that recur
within a few appends, each link and most tombstones therefore cost one bank
cycle instead of two.

The hold table has 4 entries. A claim grant reaches the bank 2 cycles after
stage 2 saw the table, so the table reports itself full at 3 entries. A hop
or compactor read of a held row returns the tombstone bit set. A row is
released by the edge that writes its tombstone, so a read granted in the
cycle before still sees the hold although its data is the old word. The
lookup compares the hop address and the compactor address with the table
apart from the arbitration, which then picks one of the two results.

Append
------

``umq_append`` has four stages and a link table.

=================  ==========================================================
Stage              Work
=================  ==========================================================
prepare            takes a header from the FIFO, or from a spare register
                   that the FIFO fills behind it, when a slot is free and no
                   pending claim is open; writes the new slot's log word and
                   pointer word; swaps both tail rows
tail               takes the old tail words and decides which tails are live
write              writes the head word of each chain that was empty
drain              finishes head writes that the write stage handed on
link table         up to 8 appends whose tail pointer links are being written
                   by the bank engines
=================  ==========================================================

The tail stage starts only after the new slot's log and pointer words are in
the SRAMs, so a link or head write can never expose an unwritten slot. An
append moves from the tail stage to the write stage once it holds both tail
words and the write stage is free, and any head write still open then passes
to the drain stage, which must be empty at that point. The move depends on
registered state only, and a head write granted in the same cycle is not
passed on, so each append costs its bucket memory no idle cycle. The write
stage writes a head only while the drain stage is empty, and drain writes rank
ahead of it, so head writes reach each memory in sequence order and the
walkers' head snoop carries one sequence number. When both tails are the same
slot the two links are merged into one read-modify-write. Entries leave the
link table in sequence order, and the frontier moves past an append when its
head writes and links are done, including a head write in the drain stage.

An unclaimed append swaps row ``128 + i`` of each bucket memory, where ``i``
is its chain index on that memory. The swap is one write of the append's
sequence number and the valid bit, and the macro returns the row's old word in
the next cycle, because a write is read-first (Simulation models). A header
enters the prepare stage only after the one before it has left, so the swaps
reach each memory in append order, and the old word names the chain's last
unclaimed append before this one, unless the sweep or the scrub has cleared
it. The tail so needs no read of its own and no forward. A claimed append
makes no swap and links into no chain. A swap can be granted before the new
slot's words are written, because only the next append on the chain reads the
row, and that append enters the prepare stage after this one has left it with
its slot written.

An append leaves the prepare stage once its slot's words are written and both
swaps are granted, which can be in the cycle of the last grant. The tail
stage then takes that swap's old word from the memory's read data in the
next cycle. A swap waits while the scrub holds its chain index on that memory
(Chain-index locks).

A tail is live if it is valid and lies in ``[oldest_seq, new sequence
number)``, compared over all 20 bits. The tail stage decides against the
oldest end of the cycle in which the append moves on. A tail found not live
stays so, because the oldest end only moves forward, and a link to a live
tail that is the oldest entry is kept from the compactor by the chain-index
locks.

Bucket controller
-----------------

``umq_bucket`` owns the source and the tag bucket memories. After a core
reset it writes every row of both memories to zero (256 cycles), and
``hdr_ready``, ``req_ready`` and STATUS ready stay low until that sweep ends.
Each memory then takes one access per cycle in this order: search start,
append (a drain head write, then the write stage's head write, then the
prepare stage's tail swap), compactor head read or write (the oldest end's,
else the splicer's), scrub. After the sweep, rows 128 to 255 take only tail
swaps and the scrub. An append's head writes go ahead of the next append's
swap, because a search can be waiting for the chain that such a write
starts. Three rules change the order.

* While the log held more than 16 entries in the previous cycle, a head write
  of the oldest end ranks above appends. Without the rule, appends at full
  rate leave the oldest end only the slots that they do not use, and the log
  grows to a few hundred claimed entries, each of which costs the searches
  hops.
* A splicer head access that has waited 8 cycles ranks above appends. Appends
  can run faster than one in four cycles. Where each of them starts a chain
  (random keys on a short log) their swaps and head writes otherwise take
  every slot, the splicer's claim queue fills, and the ordering check holds
  claims back until the receives run out of request IDs.
* A scrub access that has waited 8 cycles ranks above appends and the
  compactor, so that it does not reach the 16-cycle rule of ``req_ready``
  on a memory that appends and the oldest end keep busy. A ``req_ready``
  that falls for that reason bunches the receives of a sustained workload,
  which then pile up behind each other for good.

The scrub visits one word every 512 cycles or a few more, the 256 rows of the
source memory and then those of the tag memory (scrub word bit 8 selects the
memory and bits 7:0 the row), so each head and tail word is visited about
every 264,000 cycles. It rewrites a valid word whose sequence number lies
outside ``[oldest_seq, head_seq)`` as zero, where ``head_seq`` is the
sequence number of the next header that the append unit takes from the FIFO.
A tail that a swap has written in the prepare stage therefore lies inside
that window. While the scrub works on a row it holds the row's chain index
(row bits 6:0) on that memory, for a tail row as for a head row. Sequence
numbers advance at most once per cycle and wrap after 2^20, so a dormant word
is cleared long before it could alias into the log.

Chain-index locks
-----------------

The compactor and the scrub lock a source index and a tag index in the bucket
controller. An append holds its two indices from its tail stage until its
links are written. Its swaps in the prepare stage take no lock. Against the
compactor, the hold counts only while the append's tail may be the oldest
entry, because only then can its link meet the compactor's decision.

* The compactor's lock on an index is granted only when no append in the
  prepare or tail stage with that index has a tail equal to the oldest entry
  or a swap whose old word has not yet returned, no link in the link table
  for that index points at the oldest slot, and the scrub does not hold the
  index. The append then links ahead of the compactor's decision. Were the
  compactor to lock first, the append would wait for the reclaim, and on a
  short log, where every tail is the oldest entry, appends would fall into
  step with the claims that free it.
* While the compactor holds an index, an append whose tail for that index is
  the oldest entry waits in the tail stage. Once the compactor releases the
  index its tail is decided again against the oldest end, which has passed it
  if the compactor advanced.
* The scrub's lock is granted only when no append in the tail, write or drain
  stage uses the index and the compactor neither holds nor requests it.
  While the scrub holds an index on a memory, an append with that index
  makes no swap on that memory and stays in the tail stage, whatever its
  tail. The scrub writes zero over a word that it read as stale, so a swap
  or a head write between that read and the write would be lost.
  ``scrub-holds-append`` covers the hold in the tail stage on the head words
  of both memories (Verification, Runs).

The splicer takes no lock, for the reasons given under Splicer.

Compactor
---------

``umq_compact`` reclaims the oldest entry once it is a tombstone and lies
below the frontier.

1. The log word and pointer word of the next entry to reclaim are read ahead
   while the current entry is worked on. The log word gives the chain
   indices. A claim broadcast for that slot marks it claimed. An entry taken
   while the compactor is idle has the read ahead of the entry after it
   issued in the same cycle, on registered state only, so that the next
   words are back by the time the entry advances. The entry after the
   read-ahead one is read too, from the cycle in which the read-ahead words
   return, so that an advance usually finds its successor already read and
   takes it in the same edge. Each of
   the two entries keeps its own claim flag and write watch, and the second
   moves up when the first is taken. A claim broadcast in the cycle of a
   read is taken from the broadcast, because the bank holds its row only
   from the next cycle.
2. The compactor locks both chain indices.
3. If either next pointer of a chain that still holds the entry was unset at
   the read ahead, and a pointer write of a bank engine has reached the
   entry's row since, the pointer word is read again under the lock. The
   banks report every engine write, and the compactor compares its row with
   the two read-ahead entries and the oldest entry. An unset pointer that no write
   has reached is still current, because a link into the entry must finish
   before the lock is granted and none starts while it is held. A set next
   pointer changes only by an inner splice, which moves it forward past
   claimed entries, so the value read ahead still names an entry in the log
   with only claimed entries before it, and a settled word needs no second
   read.
4. For each chain that still holds the entry and has a next entry, the head
   word is written with the next entry's sequence number, unread, unless the
   last head write on that chain type (see Splicer) was to the same chain and
   names another entry. That head then already names a later entry of the
   chain, and it is left as it is. A chain whose next pointer is unset
   empties when the oldest end advances.
5. The oldest end advances and the locks are released in the same edge.

The oldest end advances only when no search can stand on the slot. The guard
covers a walker's pending hop, its current entry in end wait or claim, a log
search in log wait at that slot, a log search being loaded, a head word being
loaded that names the slot, and a tombstone write still pending in the bank.
A walker whose read of the slot has already been issued is counted only if
the entry's pointer word was not settled, because only such a walker can
return to the slot at its chain end. If a search holds the slot, the
compactor releases its locks and retries once the guard clears. It then
advances without rewriting heads that it has already written. This holds
only for a settled pointer word. An unsettled one is decided again after the
retry, and read again if a write has reached it, because an append may have
linked a new entry behind the oldest while the locks were free. A pending
tombstone write is waited out with the locks kept.

Where a splice has moved a head past the entry and a head write of another
chain of that type came after it, the oldest end's write moves the head back
to the entry's next entry. That entry is still in the log, and every entry
between it and the spliced head is a tombstone, so no entry is lost. It only
costs hops until the oldest end passes the run. Reading the head first, or
keeping a flag per chain to decide when to read it, cost the append rate more
than the hops it saved (see the run record of the splice attempts).

Splicer
-------

``umq_splice`` lies inside the compactor and splices in two ways, from claims
alone. A head splice moves a chain's head word past the claimed entries at
the front of the chain. An inner splice takes a claimed entry out of the chain
that the claim's walker walked, behind the entry that the walker came from, by
rewriting that entry's next pointer on that chain. The splicer reads no
pointer bank. An inner splice's rewrite is a read-modify-write that the
predecessor's bank controller makes in its update engine, in bank cycles that
hops, tombstones and compactor reads leave idle, and appends too until it has
waited 8 cycles (Bank controller).

Every claim broadcast for a log entry (not a probe) brings the entry's
sequence number, its two chain indices (hashed from the header that the
result unit takes from the granted walker), the two next pointers that the
walker read, which chain the walker walked, whether the walker loaded the
entry straight from that chain's head word, and the entry's predecessor on
the walked chain. The predecessor is the last entry before the claimed one
that the walker read and did not find claimed, by its tombstone bit or by a
claim broadcast seen while the read was in flight. Its next pointer led to
the claimed entry through claimed entries only. A walker that
loaded the entry from the head word, or reached it through tombstones only
from there, or restarted at a head given by an append, or walks the log, has
no predecessor. Each claim enters the claim queue and the recent claims.

==================  =======  =====================================================
Structure           Entries  Use
==================  =======  =====================================================
claim queue         8        claims waiting for the splicer, oldest first; while it
                             is full the ordering check grants no log claim
recent claims       16       sequence number, both next pointers, predecessor and
                             walked chain of the last 16 claims; an entry is
                             invalidated when the oldest end reaches it
waiting claims      8        sequence number and next pointer, per chain type, of
                             the last 8 claims whose head read named a live entry
                             ahead of them; invalidated as the recent claims are
last head written   2        chain index and sequence number of the last head
                             write of the splicer or the oldest end, one for
                             source and one for tag chains; the row holds that
                             value while the entry is in the log
==================  =======  =====================================================

For each claim taken from the queue the splicer decides, per chain with a set
next pointer, whether the entry is the chain's head.

* The walker loaded the entry straight from that chain's head word. The entry
  stayed live from that read to its claim, so no splice or reclaim moved the
  head past it, and an append writes only the head of an empty chain.
* The walker walked that chain and has no predecessor on it, because it
  passed only claimed entries from the head word (or from a head that an
  append or a forward gave it). Every entry ahead of the claimed one on the
  chain is then claimed, which is all that an unread head write needs.
* The walker walked that chain, and its predecessor is among the recent
  claims, walked on the same chain type with no predecessor of its own. Every
  entry before that predecessor and between the two is then claimed. The
  predecessor's own job may already have moved the head onto this entry,
  where an inner splice behind the predecessor would leave it at the head.
* The last head write on that chain type, by the splicer or the oldest end,
  was to this chain and named this entry.
* Otherwise, for a chain that the walker did not walk, the head word is read
  and compared with the entry. A log walk walks neither chain, so both head
  words of its claim are read, each when its bucket memory is free. The chain
  that a chain walker walked is not read, because such reads took bucket
  slots from the busy source memory and slowed the ``append`` run's R2
  pattern to 4.35 cycles an append.
* Otherwise, for the chain that the walker walked, if the walker has a
  predecessor, the job is an inner splice behind that predecessor.

A chain whose last head write names an entry after the claimed one needs no
work, because its head is already past the entry. In a run of claims at one
chain's front each job would otherwise step again over the claims behind it.
A log walk's claim of the oldest entry reads no head, because the oldest end
rewrites both heads when it reclaims the entry. Log walks claim the oldest
live entry of a context, which in the workload is the oldest entry about half
the time, and the reads would only hold the splicer meanwhile. A claim for
which none of these applies, for example because no next pointer is set,
leaves the queue in one cycle and starts no job. A job's last cycle, in which
both chains are idle, takes the next claim.

The target is the entry's next entry. Its sequence number is the entry's plus
the slot distance, modulo 1,024. Both numbers are selected from the oldest
end's upper bits and their increments by comparing the claim's 11 bits with
the oldest end's and the next slot with the entry's, so no add lies between
the claim queue and the targets. While the target is itself in the recent
claims or the waiting claims with a set next pointer on that chain, the
target moves on to that next entry, one step per cycle. The head is then
written with the target, unread. A run of claimed entries at the front of a
chain is so spliced out with one write, including entries that were claimed
while a live entry still stood ahead of them, once that live entry is claimed.

Claims can reach the splicer out of chain order, because a search that
starts later can claim an entry behind the one that an earlier search is
still reading. The job of a claim behind a live entry then reads a head that
names that entry and writes nothing. Such a claim becomes a waiting claim
when its head read returns a live entry ahead of it, with the next pointer of
the chain that was read. Beside traffic, claims of other chains can push it
out of the recent claims before the claim of the front entry is taken, and
the waiting claims still carry the step. A waiting claim needs no further
check, because a claimed entry stays claimed and its next pointer only moves
forward. A claim that the oldest end has passed is dropped when it
is taken. A head is written only while its target lies above the oldest
entry, so the oldest end, which decides on an entry's heads from the cycle in
which it reaches it, sees every head write to the entry's rows in the last
head written. Head reads and inner splices end once the oldest end passes the
claim. A head write that waits for its bucket slot goes on stepping over
claims that arrive meanwhile, so one write covers a run of claims that come
faster than the memory has slots, and their own jobs then find the head past
them. A splice write that waits on the row of a head write of the oldest end
goes with that write, which then carries the splice target. The target is a
later entry of the same chain with only claimed entries before it, so one
slot serves both.

An inner splice finds its target in the same way, from the claimed entry's
next pointer on the walked chain and the recent claims. In the same check
cycles it steps its predecessor back: while the predecessor is itself among
the recent claims, walked on the same chain type, the predecessor becomes
that claim's predecessor. Claims on one chain a cycle or two apart otherwise
name each other as predecessors, because each search read the entry ahead of
it before that entry's claim was broadcast, and one tombstone stayed behind
the live entry. A claim that needs only an inner splice holds the splicer
for two cycles, the take cycle and one check cycle, plus one for each step.

The job then leaves the rewrite with the bank that holds the predecessor
(slot bits 1 and 0) and ends, so a busy bank never holds up the claim queue.
Each bank keeps two rewrites in order. A rewrite of the same word and chain
as one that waits replaces it. A job whose rewrite finds both taken stays in
its check cycle until one leaves, and the claim queue's room holds the claims
back meanwhile. A claim whose predecessor lies at or behind the oldest end
starts no inner job, because the bank's register would only withdraw its
rewrite, and it would hold a register that a rewrite that lands needs. The first rewrite asks the bank to set the predecessor's next
pointer on that chain to the target's slot. The bank's engine reads the
predecessor's pointer word, or takes it from its last eight writes, replaces
that one field and writes the word back, so the other chain's next pointer,
the tombstone bit and the link flags are kept. The engine never grants the
rewrite a port cycle in which a tombstone waits for it, nor one in which a
link waits before the rewrite has aged. It takes that update over instead, so
a held tombstone is always written by its own update, and the rewrite starts
again from its read.

The request is withdrawn, and the rewrite dropped, when the predecessor
leaves the log or after 255 cycles without the write. The bank's rewrite
register checks both as a registered flag: the claimed entry's 11-bit
sequence distance from the oldest end must be below 1,024, so the claimed
entry is still in the log, and the predecessor's slot distance must be above
zero and below the claimed entry's, measured a cycle ahead. The oldest end
advances at most one entry a cycle. The write therefore lands while the
predecessor's slot still holds the predecessor. A new entry can take that
slot only after the oldest end has passed it, and the append that decides so
uses an oldest end of the same cycle or an earlier one. A claim that the
oldest end has passed is dropped before its job starts.

Every next pointer names an entry after its own on its chain, with only
claimed entries between, and a rewrite keeps that so. Between the
predecessor and the claimed entry lie only tombstones, by the walker's rule,
and between the claimed entry and the target only claimed entries, by the
recent claims. No entry is ever linked between two linked entries, because
appends link only behind a tail, and the claimed entry's next pointer was
set, so the predecessor is not a tail on that chain. Rewrites of one word
reach the bank in claim order, and a later claim with the same predecessor
lies after every entry that an earlier rewrite passed, because those were
claimed when its search read past them. A next pointer therefore only moves
forward. Links and tombstones merge into the word that the bank holds, which
already has the rewrite. A value read before a rewrite, by a walker or by the
compactor's read-ahead, names an entry between the predecessor and the
target, which is still in the log.

An unread write is safe because only the splicer moves the head of a chain
that holds an entry forward, and it passes only claimed entries. An append
writes only the head of an empty chain, which a chain holding the claimed
entry is not. The oldest end moves a head back at most to an entry that is
still in the log, with only tombstones between it and the spliced position.
The recent claims are cleared when the oldest end reaches their entry, and
the last-head registers in the cycle after the oldest end passes it, so no
11-bit sequence number can alias after a wrap. A last-head register keeps
naming the oldest entry, because that is the usual head where claims keep
pace with reclaim. A claim of it is then known to be at its chain's head
without a read.

A splice waits for an idle bucket slot, so a search can start on a chain
whose head move is still pending. In the search start's cycle the splicer
compares the search's chain type and index with its pending moves and
registers the head that the move will write, which replaces the bucket word
in the next cycle. Two moves are forwarded.

* A queued claim whose walker loaded the entry from that chain's head word,
  or walked that chain to it from the head through claimed entries only
  (no predecessor), with that chain's next pointer set, which the oldest end
  has not passed. The forwarded head is the claim's next entry on that chain.
  Of several such claims the newest is taken, because it names the furthest
  head, and it is taken ahead of the current job. On one chain with a
  receive every 4 cycles every receive walks past the entry that the older
  one is claiming, and without this forward the searches read a head that
  lagged the claims by the queue's depth.
* Otherwise the current job, once it knows that its entry is the chain's head (from
  the walker's flag, the last head write, or its head read from the cycle in
  which the read returns a word naming the entry) and while its target lies
  above the oldest entry. The forwarded head is the job's target.

Either head differs from the bucket word only by claimed entries, the same
ones that the unread write passes, so a search that takes it skips only
tombstones. A walker that claims the forwarded head's entry reports it as
loaded from the head, and its claim queues behind the claim that moved the
head. The oldest-slot guard checks both the bucket word and the forwarded
head. A queued claim carries an 11-bit sequence number, and its next entry
lies less than 2,048 entries above the oldest end, so the full sequence
number is formed from the oldest end of the search start's cycle: its upper
bits, or their increment where the 11-bit value lies below the oldest end's.
Formed a cycle later, after the oldest end had passed the claim, it would
name an entry 2,048 ahead, which the walker would take as an empty chain
(run record of the splice attempts).

A chain that a claim's walker did not walk, which is either chain for a log
walk's claim, is forwarded only from the cycle in which the job's head read
returns, because nothing before it says that the entry is that chain's head.
In that cycle the job's state alone selects the forwarded head, and the
compare of the returned word gates only the forward flag. The memory's read
data so reaches one flip-flop and no multiplexer select, and a job whose read
finds another head gives no forward in that cycle unless a queued claim
does.

The splicer's head accesses take the bucket memories' compactor rank, below
search starts and appends, and the oldest end's own head accesses go first.
None of the splicer's waits counts toward the 16-cycle rule or the 768-entry
rule of ``req_ready``, so it uses only slots that appends and searches leave
idle.

No chain-index lock is needed, and the splicer and the oldest end may work on
one head row in any order. Only the oldest end and the splicer write a head
word that names a live entry with a set next pointer. The scrub writes only a
word whose sequence number has left the log. Every head write moves the head
over claimed entries only. A splice write names an entry above the oldest
end, after claimed entries only, and an oldest-end write names the next entry
of the reclaimed one, so either order of two writes leaves a head in the log
with only tombstones ahead of its chain's first live entry. Both update the
last head written, so a row that it names holds its value. The oldest end
leaves a head alone only on that register, and a splice write that lands
after the oldest end reached an entry names an entry above it. Holding the
bucket lock instead would hold appends on the locked indices in the tail
stage, also while the splicer waits for a bucket slot.

==================================  ==============================================
Case                                Rule that keeps it safe
==================================  ==============================================
walker that loaded the old head     follows the tombstone's pointer word and
                                    steps over it; the word names an entry in the
                                    log, which the slot guard keeps there
walker standing on the tombstone    keeps its pointer word and goes on; a splice
                                    frees no slot
walker standing on the predecessor  its pointer word names the claimed entry, a
of an inner splice                  tombstone before it or an earlier target; the
                                    walker's pending hop to that entry holds it in
                                    the log through the slot guard, and the walk
                                    steps over it
walker in end wait on a tail        a tail is never spliced, because the target
                                    is always a next entry; an inner splice
                                    rewrites only a set next pointer
walker that loads the new head      skips only tombstones; a head beyond its
                                    snapshot means no entry of the chain in the
                                    snapshot is live; the same holds for a
                                    forwarded head and a rewritten next pointer
append linking behind a claimed     the claim's next pointer was unset, so the
tail                                chain is not spliced past it
link into the predecessor's other   links and inner splices are read-modify-writes
chain                               of the one engine, so neither loses the
                                    other's field
tombstone write on the predecessor  the same engine; a tombstone takes the engine
                                    over and the splice reads the word again
oldest end reaching a spliced       leaves the head alone if the last head written
entry                               names a later entry of its chain, else writes
                                    it unread; a move back is to an entry still in
                                    the log (Compactor)
oldest end reaching the             the rewrite is withdrawn once the predecessor
predecessor                         is the oldest entry, a cycle ahead; a
                                    read-ahead value taken before the rewrite
                                    names the claimed entry, which is still in
                                    the log
compactor's read-ahead              a set next pointer may since have moved
                                    forward past claimed entries; the old value
                                    names an entry after the reclaimed one, so
                                    the head write is a move back at worst
snapshot rule                       a head word is taken only inside
                                    ``[oldest_seq, snapshot)``, as before
ordering check                      positions skip only tombstones, which no
                                    search can claim
==================================  ==============================================

The following tombstones are not spliced.

* On a chain that the claim's walker did not walk, which is either chain for
  a claim from a log walk, a tombstone behind a live entry stays until every
  live entry ahead of it is claimed. It is then spliced out only while it is
  among the last 16 claims. Its predecessor on that chain is not known, and
  finding it would take pointer-bank reads along the chain, at a cost to
  the append rate.
* A log walk's claim of the oldest entry is left to the oldest end, which
  reclaims it next unless a search holds its slot.
* A chain's tail stays while it is a tombstone, and so does a claimed entry
  whose walker read an unset next pointer, because finding the entry linked
  behind it later would take a pointer-bank read. With appends running, the
  link behind a claimed entry can still be waiting when its search reads the
  entry, so the entry stays.
* No inner splice is made behind the oldest entry, because the predecessor
  must lie above the oldest end by one entry of margin. Claimed entries
  directly behind a live oldest entry stay until it is claimed.
* Rewrites that are not written within 255 cycles are given up, and
  a run of claimed entries longer than the recent and waiting claims can
  follow stops at the first entry that has left them. These stay until the oldest end passes
  them or a later splice runs through them.

The number of tombstones that a search steps over in the sustained workload
is given in the run record of the splice attempts.

Request and header flow control
-------------------------------

``hdr_ready`` is registered and is high when the FIFO and the pin register
together will hold at most 7 headers after the current edge, so a header in
the pin register always moves into the FIFO in the next cycle.

``req_ready`` is registered and is high when all of these hold:

* the bucket sweep has finished;
* the number of free walkers is at least 1 plus the requests already in the
  pin and wait registers and being accepted in this cycle;
* the pin and wait registers will not both hold a request after the edge;
* no append access at a bank or bucket memory, no compactor access, and no
  scrub access has waited 16 cycles (splicer accesses do not count);
* the compactor has not waited 16 cycles for a search to leave the oldest
  slot;
* no compactor head write is waiting while the log holds more than 768
  entries (head reads and splicer accesses do not count).

Searches already accepted go on in every case. Both ready outputs and
``res_valid`` are ANDed with the reset synchronizer's output.

A source or tag search loads a walker only while fewer than 6 walkers
(``CHAIN_WALKERS``) outside the free and done states search the same chain.
Walkers beyond that on one chain would only step over the entries that the
older searches are claiming, at a hop each, and take the pointer banks from
the links and the compactor. A search that must wait moves from the pin
register into the wait register, and the requests behind it wait in the pin
register, so requests still load in acceptance order. The limit is checked
against registered state only, because the ECO revision's request budget
leaves no room for a compare of ``req_data`` with the walkers' chains.

Results
-------

``umq_result`` holds the result register (``res_data``, ``res_valid``) and a
spare entry. A walker granted in this cycle is loaded first, otherwise the
finished walkers take turns. The header field is zero on a miss. Requests
with op 2 or 3 finish as a miss at once. The match and miss counters count
transfers, and the reclaim counter counts advances of the oldest end.

Sizes
-----

==================================  ========  ===================================
Structure                           Size      Reason
==================================  ========  ===================================
walkers (``WALKERS``)               10        cell count; 8 to 24 allowed
ordering comparisons                180       2 per ordered pair of walkers
ordering hold-back bits             100       1 per ordered pair, stage 1
age matrix                          100 bits  1 per ordered pair
header FIFO                         8         plan
prepare stage and spare             2         a pop every cycle from registers
bank hold table                     4         2-cycle grant pipeline plus one
recent pointer words per bank       8         tails written within a few appends
link table                          8         two appends' links in each bank
held read ahead per walker          112 bits  a kill after the claim's first
                                              cycle
splice age                          8         back-to-back appends leave a
                                              busy bank no idle cycle
splice claim queue                  8         a full queue holds log claims back
recent claims in the splicer        16        a live entry's claim and up to 15
                                              claimed entries behind it
waiting claims in the splicer       8         claims behind a front entry whose
                                              claim comes later, beside traffic
                                              claims that also wait
inner splice rewrite registers      8         two per bank, so a busy bank holds
                                              only its own rewrites
inner splice wait                   255       cycles before a rewrite is given up
sequence comparison width           12 bits   live span at most 1,033
scrub interval                      512       every head and tail word in
                                              about 264,000 cycles
==================================  ========  ===================================

Timing loops
------------

Two single-cycle loops set the walker's hop rate. The hop register drives the
bank arbiter, whose winner selects the SRAM address. The SRAM output passes
the bank's hold bit and a 4-to-1 crossbar to the walker's hop, data and
compare registers. The ordering check's inputs and outputs are registers. A
shared hop grant adds a row compare per walker after the bank arbiter's
winner. After
placement at SS with ideal clocks (``make place`` and ``make timing`` on the
RTL of a17571c), the worst setup path runs from the dispatch's wait register
through the chain limit, the search start's grant at the bucket memory and
the append unit's swap grant to the load enable of its prepare header
register, with 1.7 ps of slack. After routing and the hold ECO stage the
ten worst setup ends of the core clock are the splicer's claim entries, at
54.8 ps and more on sign-off's extraction.

Bank and bucket grants stay off the paths into the FIFO. The append unit pops
the FIFO into its spare register on registered state only and moves a header
out of its write stage on registered state only, and the compactor issues its
locked pointer read from a register. The banks look up their hold tables with
hop and compactor addresses only. The snapshot is formed from the registered
header transfer (the count of earlier transfers plus the one in the pin
register).

The compactor keeps the oldest end in four equal registers, one for the
walkers, one for dispatch, banks and buckets, one for the append unit and one
for its own use, and the next value in a fifth. Its increment therefore starts from
a lightly loaded register and never passes the walkers' fanout.

``hdr_data`` and ``req_data`` go straight into registers. ``hdr_valid`` and
``req_valid`` also reach the ready registers and the header sequence counter
through a few gates, and ``res_ready`` reaches the result register's load
enable. ``res_data`` and ``res_valid`` leave from the result register.

Open items
----------

A search whose start reads a head in or before the cycle in which a claim at
the front of its chain is broadcast steps over the claimed entry, because the
claim is not yet known to the splicer. For a search on a chain that the
claim's walker did not walk (either chain after a log walk's claim), the move
is forwarded only from the return of the splicer's head read, and a scratch
probe measured 10 edges for such a search accepted in the cycle of the claim's
result transfer (8 edges from the next cycle). Taking a claim in its own cycle
would close that case, but a claim reaches the splicer late in the cycle, and
the tried bypass gave -170 ps before repair (run record of the splice
attempts). No check covers the other chain's case at the claim's transfer
(Verification, Not covered).

Claims come in bursts of one a cycle beside traffic, while a job with a head
read or write holds the splicer for 3 to 6 cycles. The ordering check
holds log claims back while the claim queue is full, so none is lost, and
the splice and workload runs at seeds 1 to 8 drop none (``make
check-splice``).
The splicer is then the pace of claims in such bursts, and the queue is full
in about 9% of the cycles of the ``splice`` run. A walker that waits keeps its
result, and no latency figure of the testbench is affected, because every one is
taken on a search that meets no burst of claims (run record r14).

Claimed entries behind a live entry of a chain that the claim's search did
not walk (either chain for a search with both wildcards) are not spliced.
Finding their predecessor would take pointer-bank reads along the chain. With
the head splice for entries that the walker reached from the head through
claimed entries only, searches step over 0.55 to 0.68 tombstones per chain
search in the workload's five patterns at ``+seed=1`` to 8, and 0.61 to 0.69
(head rounds) and 1.24 to 1.31 (inner rounds) in the ``splice`` run (commit
03d0a3e). On the RTL of d04176c, which had no such head splice, the figures
were 3.30 to 3.78, 2.08 to 2.21 and 2.82 to 2.94.

A run of claimed entries behind a live front entry is stepped over only
while its claims are among the recent or the waiting claims. More than eight
claims of any chains that find a live entry ahead of them, with more than 16
other claims, between such a claim and the front entry's own claim still
leave tombstones. ``make check-splice`` passes at seeds 1 to 8, where round
31 of the ``splice`` run (a tag chain with 5 claimed entries, whose front
entry's claim reaches the splicer last) meets four such claims of its own
chain beside traffic.

The oldest end moves a spliced head back to the next entry of the entry that
it reclaims where the last head write of that chain type went to another
chain since the splice, so a run of claims ahead of the oldest end can be
walked again when several chains are claimed in turn. On one chain the last
head write names that chain and the oldest end leaves the head alone.

In the sustained receive workload (Verification, Sustained receive workload)
on the RTL of a17571c, the worst of the workload's 22 append interval parts
is 3.488 to 3.708 cycles an append over ``+seed=1`` to 4 at 10 and 24 walkers
and the seeds run at 8 and 16. That rate rests on the tail swap, on the
compactor's ranks at the banks and its second read-ahead entry, on the chain
limit, on the backlog rule of the bucket controller and on the splicer's rank
above appends after 8 cycles. The patterns with room in the log run at 2.6 to
3.1 cycles an append, because each append takes a swap on both bucket
memories and the compactor's reads rank above appends once they have waited.

The chains' tails take rows 128 to 255 of both bucket macros, so the append
unit holds only the old tail words of the appends in its prepare and tail
stages. ``make synth`` on the RTL of a17571c gives 62,614 cells and 7,865 um2
of cells. The floorplan check counts 51.21% starting utilization in the
frozen core, against the 48% of the plan (``floorplan_utilization`` in
``signoff/pending``).

Both protocol models contain the splicer with its exclusion from the oldest
end's head rows and the reread that went with it, which the RTL does not
have. Both hold the walkers' read ahead inside the snapshot and the head
reads of log claims. The message model's splice runs have one walker, queue one
claim and keep no recent claims. The pipeline model's splice runs queue one
claim, with 2 walkers at 2 slots or one walker and the recent claims at 3
slots, and no passing run steps over a recent claim or drops a queued claim
that the oldest end has passed. With the reread on the oldest end's head rows
left out, the 3-slot run finds no error (Protocol models chapter). Neither
model holds the last head written as the oldest end uses it, the target rule
for head writes, the passed-claim rule, the compactor's write watch, its
early read ahead or its second read-ahead entry, the splicer's waiting
claims, nor the backlog rule at the shared head rows. These, a full claim queue of 8
and the steps over recent claims rest on the arguments under Search pipeline,
Compactor and Splicer and on the testbench. The check
``P4-front-claim-reclaim`` of the testbench places a splice job beside the
oldest end's section on other rows and fails when the compactor's row
compare is inverted (Verification record, Draws rel1, r10, fn6, rel2 and
fn9).

Both protocol models hold the inner splice, each from a prepared log with one
walker and one queued claim (runs ``messages_inner_links``,
``pipeline_inner`` and ``pipeline_inner_links``). The pipeline model checks
the engine's ranking and takeover, the registered in-log flag's lag and the
two rewrite registers at cycle level, with one bank pair. Rewrites waiting
in several banks at once, the step back through recent claims and a second
walker on the predecessor rest on the argument under Splicer and on the
testbench's inner splice checks (Protocol models chapter, Verification).

Neither protocol model holds the tail swap, the chain limit, the shared hop reads, the
give-up to an older claim with its kill in the cycle of a claim of the next
entry, the held read ahead, the engine's pick in the cycle of its write or
the splice age (Protocol models chapter, What the models leave out). These
rest on the arguments under Append, Bank controller, Ordering check and
Search pipeline and on the testbench, whose internal watch checks every
append's tail decision against full sequence numbers and fails on any access
to a tail row other than a swap or the scrub (Verification, Internal watch).
