Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was raised against it later. Each finding below was
worked through the plan with a concrete failing case, and the plan was fixed
without easing a requirement. The last column names the testbench run
(``+test=NAME``) or the flow run that shows the case cannot happen. Runs are
described in the Verification chapter, and their results are in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two receives match one slot. The older is granted it, but its
       tombstone write waits behind walker hops, so the younger reads the
       slot live and is granted it too.
     - serious
     - The bank controller holds a granted slot until its tombstone is
       written and returns any read of it as a tombstone. Tombstone writes
       rank above hops.
     - ``order`` (equal-key receives offset by 1 to 6 cycles on a busy bank),
       pipeline model
   * - R2
     - The two old tails and the new slot share one pointer bank, so an
       append needs five accesses on one port and cannot finish in four
       cycles.
     - serious
     - Appends start every four cycles, their pointer accesses queue at the
       bank controllers, a tail still being written is forwarded, and two
       updates of one slot merge into one write.
     - ``append`` (same-bank tails, equal source and tag tails),
       ``workload`` append interval
   * - R3
     - The compactor empties a one-entry chain while an append links a new
       entry behind it, and the new entry is lost.
     - serious
     - Append, compactor and scrub lock the chain index. Emptiness is
       decided from the tail while the lock is held.
     - ``compact``, pipeline model
   * - R4
     - Appends at full rate rank above hops, so a lone receive's first hop
       waits and the 8-cycle latency is missed.
     - serious
     - Hops rank above append accesses, an append access that has waited two
       cycles at the front of its queue ranks first, and search starts rank
       first on the bucket memories.
     - ``latency`` with appends at full rate
   * - R5
     - A chain head read by dispatch is reclaimed and reused before it
       reaches a walker.
     - serious
     - The compactor's guard covers walker slots, heads in dispatch and hops
       queued at the bank controllers.
     - ``full`` (full log, all walkers busy, tombstoned oldest head),
       message model
   * - R6
     - A header waiting in the FIFO is invisible to a receive accepted after
       it, so both wait for ever.
     - serious
     - A search's snapshot is the header sequence number at its acceptance.
       At its chain end it waits for headers in its snapshot to be linked,
       or asks the ingress, which can claim a FIFO entry.
     - ``pending`` (full log with headers in the FIFO, header and receive in
       the same and adjacent cycles)
   * - R7
     - Ports accept transfers in the two edges before a reset reaches the
       ready registers.
     - serious
     - The reset synchronizer's output, which asserts at once, gates every
       ready, valid and acknowledge output.
     - ``reset_core``, ``reset_csr``
   * - R8
     - Head and tail in one bucket word need read-modify-writes, and the
       bucket memories cannot sustain one append every four cycles.
     - serious
     - Head and tail in separate words, emptiness from the live window,
       no read-modify-write (each tail is swapped in one access and heads
       are written unread), a scrub against sequence-number aliasing, and
       compactor head writes ahead of search starts when the log is three
       quarters full.
     - ``workload`` append interval over more than twice the log,
       ``compact`` (slot wrap), ``wrap`` (long run outside the sign-off
       list: dormant chain across the 20-bit sequence wrap)
   * - R9
     - The kit's SRAM models OR writes into the word and return X when
       disabled, which breaks the sweep and the first cycle after shift.
     - minor
     - The project's own macro models replace the word on a write and
       return the old word (read-first). Logic uses read data only after an
       enabled read or a tail swap's write.
     - every testbench run and the four-state simulation
   * - R10
     - The plan's SRAM timing left out the 10% derate on typical-only views
       and the hold buffers on SRAM inputs.
     - minor
     - Figures corrected in the Budgets section of the specification.
     - placed timing at SS of both walker loops, first placement run record
   * - R11
     - The ordering check was estimated at a third of its size.
     - minor
     - Estimate corrected. ``WALKERS`` is set from the first synthesis.
     - cell count by module in the first synthesis run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The compactor decides, without a lock, that a one-entry chain empties.
       An append links a new header behind that entry before the oldest end
       advances, and the chain's head then points outside the window, so the
       new header is never found.
     - serious
     - The compactor locks both chains of the oldest entry before reading its
       pointer word and holds the locks until the oldest end has advanced.
       If a search holds the slot it releases them and retries.
     - ``compact``, pipeline model
   * - S2
     - With a full log, a pending header shares its slot with a live logged
       entry. A younger search claims the pending header ahead of an older
       one, or the claim's tombstone lands on the logged entry.
     - serious
     - Pending claims pass the ordering check by full sequence number and
       are applied to the FIFO or append-stage entry. Bank controllers act
       only on entries already in the log.
     - ``full``, message model
   * - S3
     - A stream of probes takes every bank and bucket cycle, so the
       compactor and appends never run and the block livelocks.
     - serious
     - Once an append, compactor or scrub access has waited 16 cycles,
       ``req_ready`` stays low until it is served.
     - ``full`` (probe stream at a full log), ``append`` (bucket starvation)
   * - S4
     - A search follows a new link to a slot whose own words are not yet
       written and reads the previous occupant.
     - serious
     - An append writes the new slot's log and pointer words before any
       link or head write. Its tail swap may come first, because only the
       next append on the chain reads the tail row, and that append enters
       the prepare stage after the slot is written.
     - ``append``, pipeline model
   * - S5
     - The append ageing rule lets a second queued append access jump ahead
       of a lone walker, so one hop takes three cycles.
     - serious
     - An append access ages only while it is at the front of its bank's
       queue, and only in cycles in which a hop takes its bank. Tombstone
       accesses rank below hops (Protocol models, rules M9 and M10).
     - ``latency`` (lone walker on one bank with same-bank append tails,
       ``R4-claimed-bank``), pipeline model

Splice review
-------------

These cases were raised against the first splice plan, which queued claims
and slot candidates, read pointer words for runs and links, and read heads at
the oldest end. The second splice design, described in the Microarchitecture
chapter, answers P1, P2, P3 and part of P5. P4 is answered for the chain
that the claim's search walked, and from the cycle after the transfer for
the other chain, by forwarding pending splices to search starts. The figures
are from ``make bench`` on commit d17497a, whose RTL is that of 1fd0f0a,
unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With 16 source ranks sending in turn, the source bucket memory serves
       a tail read, a tail write, a search start, the oldest end's head read
       and its head write for each append, five accesses in four cycles. The
       log fills and appends fall to the reclaim rate. With 4 ranks the
       splicer's head read and write turn four accesses into five.
     - serious
     - The oldest end writes heads unread and keeps no chain flags. The
       splicer reads only the head of the chain that the claim's walker did
       not walk, and its accesses take only idle slots. With one search start
       per append on one memory, appends and the oldest end needed four
       accesses on that RTL where chains do not recur within 8 appends and
       three where they do. The present count is in the Specification
       (Append rate).
     - ``append`` (R2 3.896 cycles), ``workload`` (append interval 3.687),
       sign-off bench of run ``m_func`` (16 of 16)
   * - P2
     - A candidate for a slot that was reclaimed and not yet reused maps to
       the append tail, waits for the frontier to pass it, and blocks the
       queue for good once headers stop.
     - serious
     - The slot queue is removed. The splicer queues claims only, and a claim
       whose entry the oldest end has passed is dropped, so no job waits on
       the frontier.
     - ``full``, ``random``; no directed check, because the waiting rule no
       longer exists
   * - P3
     - The splicer reads a claimed row after the engine's read and before the
       tombstone write, sees no tombstone and no hold, and ends the run.
     - serious
     - The splicer reads no pointer bank. A claim brings the next pointers
       that its walker read, and a run of claimed entries is stepped over
       through the recent claims.
     - ``compact``, ``splice-behind-claimed-live`` (claimed entries behind a
       live entry, 8 of 8 rounds without traffic), ``splice``,
       ``splice-behind-claimed-live-traffic`` (8 of 8 with seeds 1 to 8)
   * - P4
     - The plan held the latency target for the first entry, not the first
       live entry. A search accepted just after a claim at its chain's front
       reads the old head, steps over the claimed entry and answers after
       10 edges. A dropped splice leaves the extra hop on every later search.
     - serious
     - A search start whose chain has a pending move takes the moved head
       from the splicer, either from a queued claim whose walker loaded the
       entry from that head or from the job once it knows that its entry is
       the head. The forwarded head's sequence number is formed in the
       search start's cycle, because one formed a cycle later lost matches
       when the oldest end passed the claim in between (run record of the
       splice attempts). A search on the claimed entry's other chain is
       forwarded from the cycle in which the splicer's head read returns a
       word naming the entry, so one accepted a cycle after the transfer
       answers in 8 edges (10 on b9d675f). One accepted in the transfer's
       cycle still takes 10 edges (Microarchitecture, Open items).
     - ``P4-front-claim`` and ``P4-front-claim-tag`` in the ``compact`` run
       (receives 0 to 9 edges after the transfer on the walked chain, worst
       8 edges, 10 on d124516); ``random`` with seeds 1 to 64 (run record of
       the splice attempts); the other chain by a scratch probe only, with no
       check
   * - P5
     - A link that loses to a lower bank, or a candidate that meets a full
       queue, is dropped with no retry. ``WALKERS`` is 16 in the
       Specification and 10 elsewhere.
     - minor
     - Links are no longer candidates, and a claimed tail is listed as not
       spliced. A claim that meets a full claim queue is still dropped. The
       queue is 8 entries, a claim that moves no head leaves it without a
       job, and a job's last cycle takes the next claim, so the traffic
       rounds no longer miss, although other claims are still dropped
       beside them. The Specification gives ``WALKERS`` as 10.
     - traffic rounds of the ``splice`` run, 0 of 128 missed with seeds 1
       to 8 (7 of 128 on b9d675f, run record of the splice attempts)

Inner splice review
-------------------

These cases were raised against the plan for inner splices (a claimed entry
taken out behind the predecessor that its search read), with the serial job
that waited on the bank for up to 16 cycles. The RTL of 646bdf6 and the
Microarchitecture chapter answer them as the table says. Figures are from
the simulator on that commit with ``+seed=1`` unless a row names other seeds.
The figures of ``inner-splice-back-to-back``, ``inner-splice-queued`` and
``inner-splice-passed`` are from its RTL with the testbench of 17e1482.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Eight receives claim entries behind live entries of their source
       chains, whose tag next pointers are unset, and a ninth claims the
       first entry of another chain. Each inner job holds the splicer until
       its rewrite is written, at least 4 cycles with an idle bank, so the
       ninth claim's head splice ends near cycle 43 against the 34 that the
       interface chapter gives, and a search on its other chain accepted a
       cycle after the transfer takes 10 edges. Under traffic the claim
       queue fills behind waiting inner jobs and head-splice claims are
       dropped.
     - serious
     - A job leaves its rewrite with the predecessor's bank, two rewrites
       per bank, and ends, so an inner claim holds the splicer for two
       cycles. The interface chapter counts the cycles that earlier claims
       still waiting in the splicer hold it.
     - ``splice-front-traffic`` and ``splice-behind-claimed-live-traffic``,
       8 of 8 with seeds 1 to 8 (7 of 8 at seeds 6 to 8 with the serial
       job); ``inner-splice-queued`` and ``inner-splice-queued-other``
       (``splice`` run), eight inner claims queued ahead of a head claim,
       8 edges from 0 and 8 cycles after its transfer against a bound of 24.
       The RTL of the serial job also meets that bound (from 16), so the
       checks fail only on a copy that holds the splicer 5 cycles a claim
   * - I2
     - The pipeline model's splice runs have at most 3 slots, where no
       inner splice can meet a second walker on the predecessor or a link
       into the predecessor's other chain, and the documents did not say
       so.
     - serious
     - The message model holds the inner splice (Protocol models chapter),
       and the chapter lists what the models leave out.
     - ``make model`` (Protocol models chapter)
   * - I2b
     - Claims on one chain a cycle or two apart name each other as
       predecessors, because each search read the entry ahead before its
       claim was broadcast. The first rewrite cannot step over the second
       claim, which is not yet in the recent claims, so one tombstone stays
       behind the live entry and later searches take 2 more edges.
     - serious
     - The job steps its predecessor back through the recent claims to the
       first predecessor that was not claimed.
     - ``inner-splice-back-to-back`` (``splice`` run), 1 to 4 claims 0 to
       12 idle cycles apart or one after another, on source and tag
       chains: 112 of 112 rounds at seeds 1 to 8, and 106 of 112 with the
       step-back held off (12 and 14 edges with claims on consecutive
       edges)
   * - I3
     - A claim waits in the queue while the oldest end passes the claimed
       entry and its predecessor on a full log, and the predecessor's slot is
       reused. The slot distances alone then still place the predecessor
       between the oldest end and the claimed entry.
     - minor
     - A claim that the oldest end has passed is dropped before its job
       starts, and the rewrite register also requires the claimed entry's
       11-bit sequence distance to be below 1,024.
     - ``full``, ``random`` with seeds 1 to 16; ``inner-splice-passed``
       (``splice`` run), a claim whose job starts after a FIFO header has
       taken its predecessor's slot on a full log: 456 of 456 probes at
       seeds 1 to 8, and a lost header with the rewrite register's log
       test removed. The case in which the oldest end passes the claimed
       entry as well ends in the dropped claim.
   * - I4
     - The chapters said both that a next pointer only moves forward and
       that a delayed rewrite can move it back.
     - minor
     - Rewrites of one word reach the bank in claim order, a later claim
       with the same predecessor lies after every entry an earlier rewrite
       passed, and links and tombstones merge into the word that already
       holds the rewrite, so a next pointer only moves forward. The chapters
       say so once.
     - ``inner-splice-unwalked`` (360 of 360 searches)
   * - I5
     - A tombstone or link picked in the cycle in which the rewrite's write
       is granted was not described.
     - minor
     - The engine never grants the rewrite a port cycle in which a
       tombstone or link waits. It takes that update over, and the rewrite
       starts again from its read, so a held tombstone is always written by
       its own update.
     - ``inner-splice-walked-traffic``, ``inner-splice-unwalked``
   * - I6
     - No inner splice is made behind the oldest entry, and the list of
       tombstones not spliced did not say so.
     - minor
     - Listed in the Microarchitecture chapter.
     - none
   * - I7
     - The safety row for a walker standing on the predecessor gave the
       wrong reason.
     - minor
     - The row now rests on the walker's pending hop, which the slot guard
       holds.
     - none
   * - I8
     - The interface chapter did not mention inner splices, and the
       chapters defined the predecessor in two ways.
     - minor
     - The interface chapter states what a search sees after an inner
       splice, and both chapters define the predecessor as the last entry
       before the claimed one that the walker read and did not find claimed.
     - ``inner-splice-walked``, ``inner-splice-walked-tag``
   * - I9
     - The cost under traffic was not measured.
     - minor
     - The run record of the splice attempts gives claims dropped, rewrites
       written and tombstones per search with and without inner splices.
     - ``workload``, ``splice``
   * - I10
     - Area and timing were not stated.
     - minor
     - The run record of the splice attempts gives cells by module and the
       slack after placement.
     - ``make synth``, ``make place``

Tail filter review
------------------

These cases were raised against the RTL of 16bdf49, the append unit's tail
filter and the scrub hold, by working cases through ``umq_append``,
``umq_bucket`` and the compactor's lock. None was found to lose a live entry
or a head or tail: an entry of the block table always equals the block of
its chain's tail row, or the row is zero, or the tail is in the write stage
and forwarded, and a live tail's block lies 0 or 16 to 31 blocks from the
oldest entry's modulo 32, which the filter never skips. The cases worked
include the oldest end passing a tail between lookup and use, claimed
appends, a tail on the oldest entry under the compactor's lock, appends one
after another on a chain, the wrap of the sequence numbers and of the block,
a core reset in traffic, a chain dormant for over 2,048 appends, and the
splicer's head write beside a filtered append. A scratch testbench check
that compares every lookup with the bucket's tail row found no mismatch in
the ``append``, ``wrap``, ``full``, ``compact``, ``reset_core``,
``workload``, ``splice``, ``pending``, ``order``, ``latency`` and
``backpressure`` runs at seed 1. The present RTL has no tail filter. It
takes each tail from its tail row by one swap in the prepare stage
(Microarchitecture, Append).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The ``splice`` run ends in ``BENCH FAIL`` at five of the seeds 1 to
       8 (one traffic round each), against one seed before, because the
       faster appends bring the feeder's claims closer together and the
       claim queue overflows in the checked rounds.
     - moderate
     - Fixed in 9c7b296 to 767cdbf. The ordering check holds log claims
       back while the claim queue is full, an inner job waits for a free
       rewrite register, and a claim whose walker passed only claimed
       entries from the head is spliced at the front. No claim is dropped
       in the ``splice`` and ``workload`` runs at seeds 1 to 8, and every
       traffic round passes (Microarchitecture, Splicer; run record r14).
       Seeds 9 and 14 each miss one round, listed under Open items.
     - ``make check-splice``
   * - T2
     - ``scrub-holds-append`` reaches only source head rows, and on source
       tail rows a pending link can hide a lost tail from its probes. With
       the scrub hold taken out, a scratch run from scrub words 140, 300
       and 400 showed the race on source tail, tag head and tag tail rows
       too.
     - minor
     - The check's rounds are repeated on source tail, tag head and tag
       tail rows, with the scrub moved there by the testbench. M is
       appended after N has left the forward table, and a scrub race in a
       round fails the check as well as a missed probe.
     - ``scrub-holds-append`` (testbench of 27764c0), and the watch's scrub
       race check in every simulator run
   * - T3
     - ``stage_to_link`` now also drives the write enables of 1,280 table
       flops, at the end of the tail window compare.
     - low
     - Left as is: the routed base build of 16bdf49 closes with about
       40 ps of setup slack before sign-off. Writing the table a cycle
       later from the write stage's registers would take the load off.
     - sign-off timing
   * - T4
     - The chapters said that the filter drops the read where a chain
       emptied a block or more earlier. A tail one entry behind the oldest
       across a block boundary is filtered, and one 63 entries behind in
       the same block is read.
     - minor
     - The specification and the microarchitecture chapter state the rule
       as 1 to 15 blocks behind the oldest entry's block.
     - ``append-tail-filter-blocks``

Append rate review
------------------

These cases are inputs of the sustained receive workload on which the RTL of
15a01b8 (A1 to A5) or of b33951c (A11 to A15) missed one append every four
cycles, and the faults and costs that their fixes brought. Each input is now
a part of the ``workload`` run (Verification, Sustained receive workload),
and the table gives the cycles an append over the part's measured appends.
The figures of 15a01b8 are from the testbench of 0562175 without the
internal watch, those of b33951c from the testbench of a0287cb, and those of
the present fix from the RTL of a17571c, all at ``+seed=1`` and 10 walkers
unless a row says otherwise. The causes found in the RTL: every receive in
flight walked each entry that older receives were claiming, about one hop per
older receive; an append whose chain did not recur within 8 appends cost the
busier bucket memory four accesses; the compactor's reads waited behind hops
and appends while the oldest end paced the appends; and an append whose tail
was the oldest entry waited for the compactor's reclaim, which on a short log
put the appends in step with the claims.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - One key from an idle block, with a receive by key owed by every
       header from the 21st on: 4.955 cycles an append and a result every
       4.955 cycles, with 643 receives still owed at the last header, and
       7.501 at 24 walkers. Each receive walks past every entry that the older ones
       are claiming.
     - serious
     - A younger search gives up an entry that an older receive is claiming
       (Microarchitecture, Ordering check), a hop read is granted to every
       walker on the same row (Bank controller), and a chain walk holds its
       read ahead while its claim waits (Search pipeline).
     - ``append-one-key`` and ``append-one-key-receives``: 3.058 cycles and
       a result every 3.253 cycles, and 3.058 at 24 walkers
   * - A2
     - 33 keys in turn, each receive by key naming the header 900 before it,
       the oldest live entry of the log: 4.383 cycles.
     - serious
     - Each tail is taken by one read-first swap in the prepare stage in
       place of a tail read and a tail write, which leaves three accesses
       per append (Microarchitecture, Append, and Specification, Append
       rate). The bank engine starts its next update in the
       cycle in which its write is granted, and an inner splice that has
       waited 8 cycles ranks above appends.
     - ``append-33-keys`` and ``append-33-keys-receives``: 3.082 cycles,
       a result every 3.362 cycles
   * - A3
     - The same by tag: 4.334 cycles.
     - serious
     - As A2.
     - ``append-33-keys-tag`` and ``append-33-keys-tag-receives``: 3.018
       and 3.304 cycles
   * - A4
     - A random key per header, each receive by key naming the header 900
       before it: 4.505 cycles.
     - serious
     - As A2.
     - ``append-random-keys-900`` and ``append-random-keys-900-receives``:
       3.485 and 3.485 cycles
   * - A5
     - 16 keys in turn, a receive by source of the oldest header not yet
       named every 4 cycles: 4.087 cycles with 65 receives held back, and on
       a second context once the first is claimed 4.727 with 415 held back.
     - serious
     - As A2.
     - ``append-16-keys``, ``append-16-keys-second-context`` and their
       ``-receives`` checks: 3.080 and 2.394 cycles, none held back
   * - A6
     - The second-context part of A5 measures exactly 4.000 cycles at
       ``+seed=6`` on commit 0562175, the pace of its receives, against
       2.623 and 2.624 at the other seeds 1 to 8.
     - moderate
     - The ordering check's finding on an older claim of a slot is
       registered (RTL of d77d49c). From that RTL on the part measured
       2.624 cycles at ``+seed=6``. How the earlier finding held the part
       at the receives' pace was not examined. See A15 for the same pace
       from another cause.
     - ``append-16-keys-second-context`` at ``+seed=1`` to 8
   * - A7
     - The tail table and the held read ahead raised the cells from 62,276
       and 7,866 um2 to 72,219 and 9,350 um2 (RTL of 03d0a3e), and the
       floorplan check counts 56.55% starting utilization in the frozen
       core on that RTL, against 51.27% on 15a01b8.
     - moderate
     - The tails are kept in the bucket memories again, taken by a swap.
       The RTL of a17571c has 62,614 cells and 7,865 um2 and starts at
       51.21%. The miss of the plan's 48% stays open, listed as
       ``floorplan_utilization`` in ``signoff/pending``.
     - ``make synth``, ``make place`` and ``make check-floorplan`` on
       03d0a3e, 15a01b8 and a17571c
   * - A8
     - After placement the worst setup slack at SS with ideal clocks is
       14.3 ps on the RTL of 479f2c1, within bank 0's engine, and was 7.9 ps
       on 0562175 from walker 5's state register to walker 8's ``dead``
       flag, against 63.1 ps on 15a01b8.
     - moderate
     - On the RTL of a17571c the placed worst is 1.7 ps, from the
       dispatch's wait register to the append unit's prepare header, and
       routing leaves the core clock's worst ends at the splicer's claim
       entries with 54.8 ps after the hold ECO stage. Open at placement.
     - ``make place`` and ``make timing`` on 479f2c1, 0562175, 15a01b8 and
       a17571c
   * - A9
     - The append unit's tail table kept 12 sequence bits per chain, and
       its test would take a tail 2,049 sequence numbers below the new entry
       as live if the oldest end reached the new entry while it waited in
       the tail stage. Such a tail was the first entry of an epoch, found
       valid in the cycle in which its row was dropped.
     - serious if reached
     - A lookup in the cycle of a drop took the dropped rows as dropped
       (RTL of 03d0a3e). The present RTL has no tail table. It compares
       each swapped tail with the oldest end over all 20 bits
       (Microarchitecture, Append), so the case cannot arise.
     - No check reached the case. The internal watch's check of every tail
       decision against full sequence numbers would fail on it.
   * - A10
     - With the give-up finding registered the ``workload`` run failed at
       ``+seed=8``: appends of one-entry chains, faster than one in four
       cycles, took every bucket slot, the splicer's claim queue filled,
       claims were held back and the receives ran out of request IDs.
     - serious
     - A splicer head access that has waited 8 cycles ranks above appends
       at the bucket memories. On commit 03d0a3e the run passes at
       ``+seed=1`` to 8, and the random-key part measures 3.581 cycles at
       ``+seed=8``. On the RTL of a17571c ``append-colliding-keys`` passes
       at 8 walkers, with room in 359 of 359 intervals.
     - ``workload`` at ``+seed=1`` to 8, ``make bench-walkers``
   * - A11
     - 128 keys in turn, each receive by key naming the header 60 before it,
       started on the tombstones of the new-key part: 4.499 cycles, the log
       full in most cycles with at most 61 headers unclaimed. The
       compactor's reads waited behind hops and appends, and every search
       stepped over about seven claimed entries of its chain.
     - serious
     - A compactor read ranks above tombstones after one waiting cycle and
       above appends after two, and reads the entry after its read-ahead
       one in the cycle in which the read-ahead words return
       (Microarchitecture, Bank controller and Compactor).
     - ``append-128-keys`` and its ``-receives`` check: 3.206 cycles, a
       result every 3.203 cycles
   * - A12
     - A new key for every header, each receive by tag naming the header 8
       before it: 4.331 cycles, and 4.883 run after the 128 keys; 4.539 and
       5.018 at 24 walkers. The link table was full in most cycles.
     - serious
     - As A11, with the tail swap (A2), which keeps the append unit's head
       writes ahead of the next swap.
     - ``append-new-keys-tag``, ``append-new-keys-tag-after-128-keys`` and
       their ``-receives`` checks: 3.335 and 3.299 cycles, 3.618 and 3.519
       at 24 walkers
   * - A13
     - 2 keys in turn, receives by tag 20 behind or by source 8 behind:
       4.623 and 4.619 cycles at 24 walkers. Twelve receives in flight on
       each chain stepped over the entries that the older ones claimed, at
       12.6 hop grants a claim.
     - serious
     - At most 6 searches walk one chain; a search beyond that waits in the
       dispatch's wait register and holds the requests behind it
       (Microarchitecture, Request and header flow control).
     - ``append-2-keys-tag`` and ``append-2-keys-source``: 3.334 and 3.334
       cycles at 24 walkers, 3.591 and 3.649 at 10; the watch's chain limit
       check
   * - A14
     - A claim given up to an older claim of its entry, killed in the cycle
       that broadcasts a claim of the next entry, took that next entry as
       live from its read ahead, so one header was returned to two receives
       (a probe of h1, a receive of h1 by tag, then receives of h0 and h2
       by source 1 to 4 edges apart).
     - serious
     - The kill folds that broadcast into the next entry's dead bit (RTL of
       b33951c, Microarchitecture, Search pipeline).
     - ``give-up-next-claimed`` in the ``order`` run, which fails on the
       walker of 970fb8b at 8, 10 and 24 walkers
   * - A15
     - With tails taken by a swap, 16 keys in turn ran at exactly 4.000
       cycles, and 4.001 at 16 walkers: on a short log every tail was the
       oldest entry, the compactor locked its chain first, and each append
       waited for the reclaim that the next receive allowed.
     - serious
     - The compactor's lock waits for appends in the prepare and tail
       stages whose tail is the oldest entry or has not yet returned
       (Microarchitecture, Chain-index locks).
     - ``append-16-keys`` and ``append-16-keys-second-context``: 3.080 and
       2.394 cycles at every walker count
