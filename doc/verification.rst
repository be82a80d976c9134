Verification
============

The block is verified at its top level by one self-checking testbench,
``pleat_umq_tb``. It drives the four interfaces as a host and a receive
pipeline would, and it checks every result, every port rule and every
register read against a transaction-level reference model. Both are written
from the Interface and Register port chapters alone. The testbench overrides
no parameter, uses no DPI and writes no file. The block takes ``WALKERS``
from the define ``UMQ_WALKERS``, 10 unless it is given, and the testbench
reads the same define for its own walker count. As the sign-off command builds it, it reads no signal inside
``dut``. The simulator's runs add the internal watch described below.

==============================  ====================================================
File                            Content
==============================  ====================================================
``tb/umq_model.sv``             package ``umq_model_pkg``: field layout, chain
                                indices and the reference model class ``umq_model``
``tb/pleat_umq_tb.sv``          clocks, sources, result sink, scoreboard, port and
                                reset checks, register driver, watchdog
``tb/umq_tests.svh``            the runs, included into the testbench module
``tb/umq_pending_checks.svh``   the claimed-append sweep of ``pending`` and the
                                revival probes of ``wrap``, included after it
``tb/umq_rate_tests.svh``       the append interval parts and the sustained receive
                                workload of ``workload``, and the receives behind an
                                older receive of ``latency``, included after it
``tb/umq_crossing_tests.svh``   the log-walk splice rounds of ``compact``, the
                                register reads across a core reset of ``reset_core``
                                and the read hold check of the watch, included after it
``tb/umq_snapshot_checks.svh``  ``snapshot-behind-older`` of ``latency``, included
                                after it
``tb/umq_append_checks.svh``    the dense-chain append rate check of ``append``,
                                included after it
``tb/umq_waiting_checks.svh``   the waiting-tail sweep of ``compact``, included last
``tb/umq_watch.svh``            internal watch, included with ``UMQ_WATCH``
``tb/bench.f``                  file list for running the testbench by hand, with
                                ``UMQ_WATCH`` defined
``sim/*.v``                     macro and clock-gate models
``tests/cases/link_pending*``   proof of the link table's pending invariant
==============================  ====================================================

Reference model
---------------

The model keeps every live header by sequence number. At each rising edge
of ``core_clk`` the testbench first hands the model the request accepted on
that edge, then the header accepted on it, so a request never sees a header
from its own edge. A receive or probe scans the live headers from the oldest
and takes the first that matches (equal context, and equal source and tag
unless wildcarded). A receive removes it. Ops 2 and 3 are misses. The
expected result is fixed at acceptance and held by request ID until the
result appears, in any order. The model also counts headers, requests and
results with and without a match, which the register checks compare with
HEADERS, REQUESTS, MATCHES and MISSES.

A core reset empties the model. Results of requests accepted before it are
then errors, since the bench keeps IDs unique among requests in flight.

Checks in every run
-------------------

==================================  ==========================================================
Check                               Fails when
==================================  ==========================================================
scoreboard                          a result differs from the model, has an unknown ID, or
                                    a request is still unanswered at the end of the run
result port                         ``res_valid`` falls or ``res_data`` changes before the
                                    transfer
reset gating                        ``hdr_ready``, ``req_ready`` or ``res_valid`` is high
                                    1 ps after ``core_rst_n`` falls or on any edge while it
                                    is low; ``csr_ack`` likewise for ``csr_rst_n``
unknown values                      a ready, valid or acknowledge output is X or Z after its
                                    reset, or ``res_data`` or ``csr_rdata`` has an X bit
                                    while qualified
register protocol                   ``csr_ack`` is high with ``csr_req`` low, ``csr_rdata`` is
                                    not 0 outside an acknowledge or in a write's acknowledge,
                                    or an access waits 2,000 ``csr_clk`` cycles
capacity                            more than 1,032 headers are accepted from the oldest live
                                    one onwards
ready after reset                   ``hdr_ready`` and ``req_ready`` are not both high within
                                    400 cycles of a core reset release
watchdog                            the run passes its cycle limit, or nothing is transferred
                                    for 20,000 cycles while work is pending
==================================  ==========================================================

Stimulus respects the port rules as a source: valid never waits for ready,
data holds until the transfer, and inputs change 100 ps after the clock edge
so that no register behind a clock gate can take a value from the wrong
cycle. Request IDs are reused only after their result. Data on an idle port
is random. Random choices come from the testbench's own generator, seeded by
``+seed``. Every draw is made in a statement of its own and never as one of
several arguments of a call, because simulators evaluate arguments in
different orders. A seed therefore gives the same run in Verilator and in the
simulator.

A run prints ``CHECK name pass`` or an error for each directed check, and
ends with ``BENCH PASS`` only when no error was counted.

Internal watch
--------------

``tb/bench.f`` defines ``UMQ_WATCH``, which includes ``tb/umq_watch.svh``
into the testbench. The watch reads signals inside ``dut`` by hierarchical
name. The sign-off command builds the testbench from ``design.json`` without
that define, for the RTL and the netlists alike, so its runs see the ports
alone. Every run in the simulator has the watch (``make bench`` and the wrap
run of ``make signoff``), and prints a ``watch:`` line with its counts before
its last lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signals watched
     - Use
   * - ``log_full``
     - marks each interval between two header acceptances in which the log
       was full on some edge, so that append intervals can leave it out
   * - tail decision of ``u_append`` (``stage_to_link``, ``source_live``,
       ``tag_live``)
     - counts appends that start a new chain in both memories
   * - walker evaluation (``evaluate``, ``pointer_tomb``, ``entry_ok``)
     - counts tombstones stepped over: chain entries evaluated with the
       tombstone bit set, by searches with a source or with only a tag
   * - walker positions against ``oldest_seq``, ordering check hold-backs
     - the M5 check (below), and a count of the claims that the ordering
       check holds back on a position behind the oldest end
   * - tail swap and link decision of ``u_append`` (``prepare_to_stage``,
       ``source_swap``, ``prepare_seq``, ``stage_to_link``, ``source_live``,
       ``source_tail``, ``source_scrubbed``, and the same for tags) and the
       addresses, write data and grants of both bucket memories
     - the tail check (below), a count of the decisions checked, and a
       record of each append's tail decision by sequence number for
       ``append-tail-table-blocks`` and ``scrub-holds-append``
   * - ``walker_active`` and ``walker_chain`` of every walker
     - the chain limit check (below) and the most walkers seen on one chain
   * - walker sequence compares (``snap``, ``current_seq``, ``next_seq``,
       ``frontier_read``, ``position``, and the compare results
       ``log_next_ready``, ``next_in_snap``, ``snapshot_linked``,
       ``end_position`` and ``log_wait_hop``), ``oldest_seq`` and
       ``header_seq``
     - the live window check (below)
   * - scrub state of ``u_bucket`` (``scrub_locked``, ``scrub_tag``,
       ``scrub_index``, ``scrub_state``, ``scrub_stale``, ``scrub_word``,
       ``scrub_row``, ``scrub_served``, ``scrub_first``), the append holds
       that it checks, the tail swaps of ``u_append`` (``prepare_source_state``,
       ``source_swap``, and the same for tags), its tail stage
       (``source_state``, ``tag_state``, ``stage_to_link``), and both
       memories' write ports
     - the scrub race check (below), a count of the scrub's zero writes and
       the word of the last one, a count of the races, counts of the cycles
       that the scrub waits in its lock state on an append and of its reads
       that rank first, and for each append the cycles in which the scrub
       holds its index while its swap is not offered or while it stays in the
       tail stage with both tails, which ``scrub-holds-append`` reads
   * - ``read_hold``, ``finish``, ``hold_write`` and ``csr_reset`` of
       ``u_csr``, and ``u_acknowledge_sync``
     - the read hold check (below), and the placement of the core reset in
       ``reset-core-read-reload``

The M5 check fails when a walker that is active holds a position behind the
oldest end in any state but empty wait and the FIFO query or pending claim
that follow it, or holds one 1,024 entries or more behind. Only there can the
oldest end pass a position (Protocol models chapter). The check was seen to
fail once on a forced case: ``+force=position_behind`` moves walker 0's
position two entries behind the oldest end during its first walk, and the
``order`` run then ends in ``BENCH FAIL`` with::

   M5: walker 0 in state 2 holds position 4094, 2 behind the oldest end

The live window check covers the walker's 12-bit sequence numbers. The live
window runs from the oldest end (``oldest_seq``) to the next sequence number
(``header_seq``), at most 1,033 numbers, so a 12-bit difference of two
numbers inside it has the sign of their 20-bit difference. On every edge the
check takes each pair that a busy walker compares and whose result it uses:
the next log entry against the snapshot and the frontier when a log read is
in flight, the next entry against the snapshot, the frontier seen at the read
against the snapshot and the chain end against that frontier in an
evaluation, the position against the snapshot and the frontier in log wait,
and the frontier against the snapshot in end wait and empty wait. Numbers
that the walker holds in 20 bits (snapshot, frontier) are taken whole, and a
12-bit number is widened to the 20-bit number with those low bits nearest
the oldest end, so a number outside the window by less than 2,048 shows. The
check fails when an operand lies outside the window or when the walker's
answer differs from the 20-bit one. A position that M5 lets fall behind the
oldest end is not compared by the walker in those states, and the ordering
check's compares are not covered. The watch prints the number of compares
checked. On the RTL of a17571c none fails in the thirteen runs at seeds 1 to
4 (559,320 compares over the thirteen at seed 1) or in ``wrap`` at seed 1
(13,229,920 compares across the 20-bit wrap).

It is part of the watch, because the sign-off command's bench may not reach
inside ``dut`` and is also built against the netlists, which have no walker
signals. It runs in every run in the simulator, ``wrap`` included. Verilator
accepts it in a lint of ``tb/bench.f``.

The tail check keeps its own copy of every chain's tail, the full sequence
number of its last linked entry, from the append unit's moves of unclaimed
appends out of the tail stage. At every such move it computes the liveness
of both tails from that copy: a tail is live when it is valid and lies less
than ``stage_seq - oldest_seq`` above ``oldest_seq`` (modulo 2^20). The check
fails when the append takes a tail as live or not live against that answer,
when a live tail's slot differs from the copy's, or when a bucket memory row
of 128 to 255 takes an access after the sweep other than the scrub's or a
swap that writes the prepare stage's own sequence number. The copy is cleared
while the core reset and the sweep last. The check was seen to fire on two
forced cases. ``+force=tail_table`` forces ``source_live`` low at one move
whose source tail is live, and ``+force=tail_table_tag`` does the same with
``tag_live``. The ``append`` run with ``+check=append-tail-table-blocks``
then ends in ``BENCH FAIL`` at seed 1 with::

   tail rows: append 16 takes source tail 7 as live 0, last linked entry 7 live 1
   tail rows: append 2 takes tag tail 1 as live 0, last linked entry 1 live 1

The chain limit check counts, on every edge, the walkers outside the free and
done states that search each source or tag chain, and fails when one chain
has more than 6. ``+force=chain_limit`` holds the dispatch's count of walkers
on the chain of the next request at zero, so the limit never applies. The
``full`` run then ends in ``BENCH FAIL`` at seed 1 with::

   chain limit: 7 walkers search one chain at cycle 8911

The scrub race check fails when a memory takes a write to the row that the
scrub holds, other than the scrub's own, from the cycle in which the scrub
checks a word that it has read as stale until its zero write is served. The
zero write would erase that write. It fires on no run of the RTL.

The read hold check fails when ``read_hold`` changes less than one
``core_clk`` period before a ``csr_clk`` edge that loads ``read_data`` from
it (``finish`` high for a read, outside a port reset), or in that edge's own
time step, which the simulator may order after the edge. The path from
``read_hold`` to ``read_data`` is held to one core period with hold cut,
which is safe only for a word launched more than a period before the
capture. The watch prints the loading edges checked.

Runs
----

Each run starts with both resets and is selected by ``+test=NAME``.
Cycle counts are for ``core_clk``, rounded, at seed 1 (``FIGURE cycles``).
They are from the thirteen runs on the RTL of a17571c. Without
``UMQ_WATCH`` the ``append`` run leaves out ``scrub-holds-append``.

================  ========  ===================================================================
Run               Cycles    Content
================  ========  ===================================================================
``workload``      179,000   2,600 headers offered back to back in five patterns of 400
                            (sparse chains, dense chains, both old tails in the new slot's
                            bank with different slots, equal source and tag tails, colliding
                            keys), each claimed by a receive 4 to 40 cycles after acceptance
                            with a random search kind, plus probes of recent headers and
                            reserved ops. Counter reads during traffic, exact counters and an
                            empty log at rest. Then three rounds of 128 headers into an empty
                            log with the same searches, each header on a source chain and a
                            tag chain of its own (one-entry chains), the hop phase (below),
                            and the thirteen parts of the sustained receive workload
                            (below), in checks ``append-one-chain``, ``append-random-keys``,
                            ``append-16-keys``, ``append-16-keys-second-context``,
                            ``append-one-key``, ``append-33-keys``, ``append-33-keys-tag``,
                            ``append-random-keys-900``, ``append-new-keys-tag``,
                            ``append-128-keys``, ``append-new-keys-tag-after-128-keys``,
                            ``append-2-keys-tag`` and ``append-2-keys-source``, each but
                            ``append-random-keys`` with a ``-receives`` check. Prints
                            ``append_interval_cycles``, its parts, ``hop_rate_per_bank`` and, in the simulator, the
                            append interval of each pattern with room in the log and the
                            tombstones stepped over. ``make bench-walkers`` runs it at 8, 16
                            and 24 walkers.
``latency``       15,800    Appends at one every 4 cycles on chains 112 to 127, of fillers
                            that are never claimed, while single searches run on other
                            chains: 54 first-entry matches on fresh source and tag chains and
                            on the log's oldest entry, then probes at depths 0 to 7 of six
                            chains, then a lone walker on a chain held in bank 0 beside 40
                            appends with both tails in bank 0.
                            Then the log is emptied and refilled behind a live anchor with 48
                            pairs of chain heads in bank 2. A receive claims one head, and a
                            receive or probe of the other is accepted 1 to 8 cycles later,
                            alone, beside appends at full rate, and one cycle behind a probe
                            of the claimed head. The probe, the claiming receive and the
                            other search are each held to 8 edges, except the search
                            accepted one cycle after a claim behind a probe, which is held
                            to 9. Then the receives behind an older receive of the same
                            entry (below), in checks ``claim-behind-older`` and
                            ``claim-behind-older-pile``, then ``snapshot-behind-older``. Prints
                            ``first_hit_latency_cycles`` and ``extra_hop_cycles``.
``order``         81,000    Two receives on one key 1 to 6 cycles apart on a busy bank, in
                            three pairings of search kinds, then a probe; a probe ahead of
                            a receive; a source search and a younger tag search on one entry;
                            the ``ages-wrap`` sweep of 64 rounds (Protocol models chapter);
                            the ``give-up-next-claimed`` sweep of 512 rounds (below).
``append``        52,500    300 appends with both tails in the new slot's bank, 300 with
                            equal tails, 300 beside a source probe every cycle, and a
                            search through a bank-0 tail to a new slot in bank 1 while bank 2
                            takes tombstone writes, at 10 offsets. Prints the append interval
                            of each of the three patterns in the simulator. Then
                            ``empty-chain-head-write`` (below). Then the tail
                            table check ``append-tail-table-blocks`` and, in the
                            simulator, ``scrub-holds-append`` (below). Then 400 appends on
                            dense random chains beside searches, ``R2-dense-chains``
                            (below).
                            ``+test=append +check=NAME`` runs either alone.
``compact``       103,100   A receive emptying a one-entry chain and a header extending it at
                            offsets -3 to 12 cycles, and again at 0 to 15 with a probe of the
                            header 1 or 2 cycles behind it that waits on the claimed entry
                            (``retry-reread``); interior claims in a chain of ten; a chain
                            left idle for 1,100 appends. Then the 16 splice rounds without
                            traffic (below), in checks ``splice-front`` and
                            ``splice-behind-claimed-live``, the front-claim sweep
                            (below), in checks ``P4-front-claim`` and ``P4-front-claim-tag``,
                            the splice rule checks ``splice-walked-flag``,
                            ``splice-other-compare``, ``splice-forward-compare``,
                            ``splice-passed`` and ``splice-forward-passed`` (Protocol
                            models chapter), the front claim beside a reclaim
                            (below), in check ``P4-front-claim-reclaim``, the inner
                            splice rounds without traffic (below), in checks
                            ``inner-splice-walked`` and ``inner-splice-walked-tag``,
                            and the inner splice rule checks ``inner-splice-in-log``,
                            ``inner-splice-link-merge``, ``inner-splice-restart``
                            and ``inner-splice-below-hops``, and the claim path
                            checks ``claim-queue-burst``,
                            ``claim-queue-lone-receive``,
                            ``splice-front-claimed-path`` and
                            ``inner-splice-bank-rewrites`` (below),
                            ``splice-log-walk-front`` (below), and
                            ``waiting-tail`` (below).
``pending``       14,300    A header and its receive a cycle apart either way and in the same
                            cycle, for three search kinds; receives of headers waiting behind
                            a FIFO backlog. Then the claimed-append sweep (below).
``full``          155,400   The log filled behind a live oldest header: 1,032 headers
                            accepted and STATUS at 1,024 and 8; requests served from the FIFO;
                            an older source search and a younger tag search meeting on a
                            pending header; the oldest claimed while every walker is busy
                            (STATUS shows exactly ``WALKERS`` busy); a probe stream while the oldest
                            is reclaimed; a tag receive of a younger header on the tag chain
                            of a header claimed in the FIFO, once the oldest end has passed
                            it. Then the walker ladder (below) on a log of 44 headers, the
                            frontier ladder (below), and the log filled again from sequence
                            1,624, so that the FIFO headers and the snapshots that reach them
                            have bit 9 set. There each walker probes FIFO headers, and two
                            receives meet on one FIFO header 0 to 3 cycles apart on walkers 4
                            and 5 or 5 and 6, where the older must claim it. Last, the race
                            sweep fills the log behind 64 live anchors and runs such a pair
                            at every offset from 0 to 31 cycles, on walkers 4 and 5 and then
                            5 and 6, claiming one anchor after each race so that exactly one
                            header leaves the FIFO. Then four sweeps, each on a log filled
                            again behind live anchors, the empty-log query stream
                            (below) and ``log-walk-fifo`` (below).
``reset_core``    97,000    A core reset alone, with STATUS read during the bucket sweep
                            (ready bit clear), then in traffic at nine phases (each port
                            offered and ready, just transferred, and offered but not ready),
                            with a header and its receive offered from the first cycle after
                            release. For a header offered but not ready, the log is first
                            filled with fillers that are never claimed. Register accesses
                            across a core reset at six points.
                            Then a SCRATCH read across a core reset of 13 to 16 ns, in
                            check ``reset-core-read-reload``, and an ID read with a HEADERS
                            read behind it at ``csr_clk`` 2,630 ps across a one-cycle core
                            reset, in check ``reset-core-stale-acknowledge`` (both below).
``reset_csr``     2,000     A register reset alone with an access in the first cycle after
                            release and one offered during the reset, then during an access
                            (waiting, in the acknowledge cycle, just after), with core traffic
                            running.
``backpressure``  5,400     ``res_valid`` rising with ``res_ready`` low, requests stopping
                            while results are held (at most ``WALKERS`` + 2 accepted), then
                            random and long stalls in traffic.
``registers``     9,200     ID, STATUS, CONTROL, SCRATCH, unmapped addresses, writes to
                            read-only registers, five accesses back to back, counter bounds
                            during traffic, exact counters at rest and the counter clear.
``random``        16,300    Random headers and requests on a small key pool, up to four
                            requests queued, ``res_ready`` random and held low for long
                            stretches (so that every walker fills up), one core reset at a
                            random phase; ``+seed=N``.
``splice``        254,900   The 16 splice rounds beside traffic, in checks
                            ``splice-front-traffic`` and ``splice-behind-claimed-live-traffic``,
                            then the inner splice rounds (below) without and with traffic, the
                            unwalked-chain rounds, the back-to-back claims, the head claim
                            queued behind inner claims, the claims queued past their
                            predecessor and the claim bursts beside traffic, in check
                            ``claim-queue-burst-traffic`` (all below). Prints the tombstones
                            stepped over in the traffic rounds. Not in the sign-off list.
                            ``make bench`` runs it.
================  ========  ===================================================================

``give-up-next-claimed`` (in ``order``) has four searches meet on one source
chain. Each round starts from an empty log and appends 0 to 3 entries of
another context on the chain of source S, then headers h0, h1 and h2 of S with
three tags. No other entry of the context has h1's tag T1, and h1 is the first
entry of T1's tag chain. A key probe D of h1, a receive C of T1 with any source,
a receive A of S with any tag and a search B like A are offered in that order,
1 to 4 edges apart in all 64 combinations, with B a receive in half the rounds
and a probe in the other half. D must return h1, C must claim h1, A must claim
h0 and B must return h2. A source probe after them must then miss, or find h2
when B is a probe. Every result is also compared with the reference model. The
sweep stops at its first failing round, because after such a fault the block
holds a live header that the model has claimed, so the log never empties.

Walkers are allocated lowest free first, so most runs seldom reach the
upper walkers. The walker ladder places one search on walker ``p`` for each
``p`` from 0 to 9. It holds ``res_ready`` low, sends two quick misses whose
results fill the output register and its spare and free their walkers, then
``p`` misses that stay on walkers 0 to ``p - 1``, and then the search. STATUS
must show ``p + 1`` busy walkers before ``res_ready`` returns. At each
position it runs a log walk past 24 to 42 older headers to a receive hit, a
log walk that misses, a key probe, a tag receive and a source receive. The
log walk that hits is held to ``8 + 2k`` edges with ``k`` entries walked,
plus two edges for each result held ahead of it. Where the first result
transfer after ``res_ready`` returns comes later than edge ``8 + 2k``, the
limit is counted from that transfer instead (Verification record, Walker
ladder).

The frontier ladder holds the walkers below ``p`` in the same way and sends
eight headers back to back into an empty log, the last with a context of its
own. A log receive for that context is accepted two cycles after the last
header. Its walk overtakes the appends, so it must wait for the frontier
between entries, and it must still return the last header.

The four sweeps at the end of the full run each claim one anchor per round,
which frees a known number of slots for the FIFO headers behind it. A round
counts as placed when its requests are accepted at the planned cycles, and at
least half of the rounds of each sweep must be placed, because ``req_ready``
may fall while an append or compactor access waits.

=====================  =============================================================
Check                  Round
=====================  =============================================================
``hold-reclaim``       the oldest entry, in bank 0 with a settled pointer word, is
                       claimed 0 to 15 cycles into a burst of 2, 4 or 8 probes that
                       hop bank 0, and a receive of the FIFO header appended into
                       its slot must find it
``guard-log-start``    a log receive 1 to 24 cycles after the claim of the oldest
                       entry, beside 4 or 8 probes on every bank, must return the
                       next entry and not the younger FIFO header of the same
                       context that takes the freed slot
``query-reread``       a source receive accepted 2 to 5 cycles after the last of
                       eight headers that wait for the claim of an anchor reads the
                       end of its chain, its match is linked behind that end after
                       0 to 6 other headers, and the log fills, so it must read the
                       end again before it asks the FIFO
``query-frozen``       an older source receive walking six entries and a younger tag
                       receive on an empty chain, 1 or 2 cycles apart and 1 to 16
                       cycles after a claim that frees one slot, meet on the FIFO
                       head, and the older must claim it
=====================  =============================================================

The empty-log query stream (``query-empty-log``) fills the log once more
behind a live anchor A, with a claimed entry M in its middle and eight
headers with contexts of their own in the FIFO. Tag probes of an absent key
are offered every cycle. Each ends on the FIFO, and while one waits there
the FIFO is frozen, so it still holds its eight headers after A is claimed
and the oldest end has reclaimed the whole log. A hop to the oldest slot
holds the oldest end, so the tag probes walk M's chain until the oldest end
has passed 32 entries, and from then on A's chain, whose stale head names
the slot of the FIFO head. Once STATUS shows an empty log, log searches are
offered every cycle for 2,000 cycles, every third a probe of a FIFO header
by context and the others misses. With the log empty, a log search asks the
FIFO in the cycle after it loads, and every walker is busy. The check fails
unless STATUS shows 8 FIFO headers when the log empties and still shows an
empty log and 8 FIFO headers at the end, and every probe returns its header
(227 probes at seed 1). It adds about 13,200 cycles to the run.

``log-walk-fifo`` fills the log once more behind a live anchor, so that it
ends at sequence 11,263 (bits 0 to 9 set) with eight headers of contexts of
their own in the FIFO. For each walker ``p`` from 0 to 9 the walkers below
``p`` are held as in the walker ladder, and a log probe of a FIFO header runs
on walker ``p``. It walks the 1,024 claimed and live entries, waits at the
log's end, asks the FIFO and must return its header within 6,000 cycles of
``res_ready`` returning. A walker that loses a set bit of its position when it
reaches the log's end hops back and walks to the end again, without ever
asking the FIFO. On an unanswered probe the check fails and ends the run,
because the walker stays busy.

The claimed-append sweep of the ``pending`` run fills the log behind 25 live
anchors, each with seven claimed entries behind it. In each of 24 rounds the
FIFO holds a header P, then a header Q with the same context, source and
chains, and six others. A receive claims P in the FIFO, so P is appended with
its tombstone set and is linked into no chain. With walkers 0 to 6 held, the
anchor's receive runs on walker 7, and a source receive for Q on walker 8 is
accepted 0 to 23 cycles after it. Reclaiming the anchor frees the eight slots
that P, Q and the six others take, and Q writes the head of its chain. The
receive must return Q (``claimed-append``), whether it meets Q in the FIFO,
at the head write or at the head. At least half of the rounds must be
placed.

A splice round places one source or tag chain behind a live anchor that
holds the oldest end. The chain has 1 to 4 claimed entries at its front, or
behind a live entry that is claimed after them, ahead of two live entries
with keys of their own. After 8 cycles for each claimed entry, a search for
the first live entry is held to 8 edges and one for the second to 10. Each
check covers 8 rounds, on source and tag chains. The rounds with traffic run
beside appends at full rate with claims and probes, which stop 64 cycles
before the wait.

The front-claim sweep covers the case in which a search starts before the
splice can be done. A receive claims the first entry of a source chain whose
next entry is live, and a receive for that next entry is accepted 0 to 9
edges after the claim's result transfer, with no other search in flight. The
next entry is then the first live entry of its chain, so the second receive
is held to 8 edges (``P4-front-claim``). The same is done on tag chains
(``P4-front-claim-tag``). Both receives search the same kind of chain, so
the sweep never searches the claimed entry's other chain. A first round on
each chain has no second receive and measures the claim's own latency, so
that the second receive can be placed at an exact edge after the transfer. A round whose receive is not
accepted at its planned edge fails. The ``compact`` run prints the latency at each
offset and ``front_claim_source_latency_cycles`` and
``front_claim_tag_latency_cycles``, the worst of each sweep.

The front claim beside a reclaim repeats the front-claim sweep on source
chains while the oldest end works rows of its own. Each round places the
oldest entry O, alone on its chains, a live anchor, and a chain of two
entries E and F on other rows. A receive claims O, and a receive for E is
accepted 3 to 1 edges before it or 1 to 4 edges after it. A receive for F is
accepted 0 to 4 edges after the transfer of E's claim and is held to 8
edges. The splicer then moves E's source head while the oldest end holds its
section on O's rows, which must not delay the move on another row. The run
prints F's latency at each offset for each spacing of the two claims.

An inner splice round places one source or tag chain behind a live anchor on
chains of its own. The anchor is needed because the predecessor's next
pointer is not rewritten while the predecessor is the oldest entry. The chain
holds a live entry L at its front, then 1 to 4 entries that are claimed, then
two live entries A and B, each with a key of its own. Between L and the
claimed entries stand 0 to 3 headers on other chains, so that L and the
claimed entries fall in different banks. Receives on the chain claim the
entries one by one, each accepted after the result of the one before, so
every claim's walker steps over L without a match and names it as the
predecessor. Once the requests have drained and 40 more cycles have passed, a
probe for A is held to 10 edges and one for B to 12, the limits for the live
entries in their way (L and A, then L, A and B). The check of each chain type
covers 16 rounds (four counts by four spacings), ``inner-splice-walked`` on
source chains and ``inner-splice-walked-tag`` on tag chains. In the rounds
with traffic (``inner-splice-walked-traffic`` and
``inner-splice-walked-tag-traffic``) the traffic of the splice rounds runs
from before the claims until 40 cycles after the last result. Then the probes
and claims stop, the requests in flight drain, and A and B are probed after 40
more cycles beside appends alone. A round in which a search returns the wrong
header ends its sweep, because a lost live header is never reclaimed.

The unwalked-chain rounds (``inner-splice-unwalked``, 16 rounds) cover the
chain that a claim's receive did not walk. One source chain S and one tag
chain T hold 3 to 6 entries on both, behind a live entry on each (Ls on S
alone, Lt on T alone). The entries are claimed in random order, 0 to 7
cycles apart, each by a source receive, which walks S past Ls, or by a tag
receive, which walks T past Lt. Each claimed entry is therefore spliced out of
one chain and stays linked on the other behind a live entry. After each claim
a header is appended on S and T, on S alone or on T alone, some with the
source or tag of the entry just claimed, so that new entries link behind
tails that may be claimed. Once the requests have drained and 40 cycles have
passed, every live entry of the round is probed by source and by tag, the
context is probed (a log walk), a key absent from the round is probed on S
and on T, and receives of random kinds (key, source, tag, context) then take
the round's headers one by one. Each of these searches is issued alone and
must return the oldest live match in the bench's own list of the round's
headers, besides the scoreboard's compare with the model. The check asserts
no latency, because a tombstone behind a live entry on the chain that its
receive did not walk is not spliced.

The ``splice`` run prints ``splice_traffic_tombstones_per_search`` over the 16
splice rounds with traffic and ``inner_splice_traffic_tombstones_per_search``
over the 32 inner splice rounds with traffic. Each is the count of tombstones
stepped over, counted as for the workload (Tombstones stepped over), divided
by the searches with a source or with only a tag, the traffic's own included.
The back-to-back rounds (``inner-splice-back-to-back``, 112 rounds) repeat
the walked-chain round, with 0 to 3 spacers by round, and with the claims
close together. The 1 to 4
receives are accepted 0 to 12 idle cycles apart, 0 meaning consecutive
edges, or each after the result of the one before, on source and on tag
chains. A receive then reads the entry ahead of it before that entry's claim
is broadcast and names it as its predecessor, so the splicer must step back
through the recent claims to L (Microarchitecture, Splicer). Once the
requests have drained and 40 cycles have passed, A is held to 10 edges and B
to 12. The spacing is measured from the first receive's acceptance, because
``req_ready`` may fall for an append that waits. A round whose receives are
not accepted at that spacing counts as a miss.

The queued-claim rounds (``inner-splice-queued`` and
``inner-splice-queued-other``) place a head splice behind eight inner
splices. Eight source chains each hold a live entry L, an entry C that is
the only entry of its tag chain, and a live entry after C. Chain Z holds E
and then the live entry F, and E also leads tag chain Y, whose next entry G
is live. Source receives for the eight C are accepted on consecutive edges,
and a source receive for E three edges after the last. E's result is
transferred after the other eight. A first round measures the edge of that
transfer, and each later round sends one probe, for F by source (Z, the
chain that E's receive walked) or for G by tag (Y, E's other chain), which
is accepted 0 to 28 cycles after E's transfer. The interface chapter
(Performance) gives 8 cycles for the one claimed entry ahead of F or G, and
each earlier claim that still waits in the splicer adds the cycles that it
holds the splicer, 2 for an inner claim. The testbench cannot see how many
of the eight still wait at the transfer, so it takes all eight, and the
bound is 8 + 2 x 8 = 24 cycles. Each check fails when a probe accepted 24
cycles or more after the transfer takes more than 8 edges, or when a round
is not placed. The run prints the latency at each offset and
``queued_splice_walked_held_from_cycles`` and
``queued_splice_other_held_from_cycles``, the first offset from which every
probe of the sweep took 8 edges.

The passed-predecessor rounds (``inner-splice-passed``, 12 rounds) put a
claim with a predecessor in the claim queue while the oldest end passes the
predecessor on a full log. The log holds a live oldest entry O, then L, two
entries P that are claimed, C and D on the walked chain behind L, eight
chain heads whose other chain has a next entry, their followers, and
fillers up to 1,024 entries, with eight headers in the FIFO. In half of the
rounds a live entry X stands between the P and C. Receives claim the P and
then O, so FIFO header 0 takes O's slot and L is the oldest entry. The eight
heads are then claimed on consecutive edges, and each claim reads its other
chain's head, so the claim queue holds about 30 cycles of work. A receive
walks past L to claim C, and L is claimed 2 to 4 edges later. The oldest end
reclaims L and the P, FIFO header 1 takes L's slot, and FIFO header 2, on
the same source and tag chains, is linked behind it. Without X the oldest
end also passes C, and C's claim is dropped when it reaches the front of
the queue. With X the claim's job starts after the reuse and hands its
rewrite to the bank, which must withdraw it. The rounds cover source and tag
chains. Every live header of the round is then probed by source and by tag,
and FIFO headers 1 and 2 and D by context. Each probe must return exactly
its header within 4,000 cycles.

The ``compact`` run repeats the inner splice rounds without traffic and adds
four inner splice rule checks, so that the sign-off runs and their mutation
check see the inner splice. ``inner-splice-in-log`` is one round of
``inner-splice-passed`` on source chains with X, L claimed 2 edges after C,
and probes of FIFO headers 1 and 2, D and X by source and by tag and of D by
context. A log walk to the reused slot takes about 2,000 cycles on the full
log, so the context probes of FIFO headers 1 and 2 are left out.
``inner-splice-link-merge`` places a live anchor, then L, C and E on one
chain, and N on L's other chain. A receive walks past L and claims C, so the
splicer rewrites L's next pointer to E, and N is offered 2 to 8 edges after
that receive, so that its link into L's word meets the rewrite's read,
capture and write. Four key probes of L hop L's bank and hold the rewrite's
write back, and at odd offsets 32 spacers push L's word out of the bank's
recent words, so that the rewrite reads the memory. The check covers 7
rounds on source chains and 7 on tag chains. In each, a probe of E must
answer within 10 edges, and the anchor, L, E and N must each be found by
source and by tag. ``inner-splice-restart`` uses the same chains without N
and claims L by key 2 to 10 edges after the receive, so that L's tombstone
meets the rewrite's read and write. L must then be found by no key, context
or other-chain probe, in 36 rounds. ``inner-splice-below-hops`` accepts a
lone probe of L on its other chain 0 to 8 edges after the receive's result,
while L's rewrite is due, and the probe must answer within 8 edges, in 36
rounds. Both run each offset with L's word in the bank's recent words and
evicted. The Protocol models chapter (Checks for the inner splice) gives the
four sequences in full. ``+test=compact +check=NAME`` runs any of them
alone.

``+check=NAME`` runs one sweep of the ``splice`` run alone
(``inner-splice-walked``, ``inner-splice-walked-traffic``,
``inner-splice-unwalked``, ``inner-splice-back-to-back``,
``inner-splice-queued``, ``inner-splice-passed`` or
``claim-queue-burst-traffic``), the first two with their
source and tag checks and ``inner-splice-queued`` with
``inner-splice-queued-other``.

Four checks in ``compact`` cover the splicer's claim path (Microarchitecture,
Splicer). They read no signal inside ``dut``, so the
sign-off bench runs them, and ``+test=compact +check=NAME`` runs each alone
(``claim-queue-burst`` with ``claim-queue-lone-receive``).

* ``claim-queue-burst`` (8 rounds) places 12 to 24 entries E, each at the
  front of a source chain and a tag chain, with a live entry behind it on
  each. Receives for every E are offered back to back, walking the source
  chain in half of the rounds and the tag chain in the others. Each claim
  reads its other chain's head, so the claims arrive faster than the
  splicer takes them. Once every result is in and 8 cycles have passed for
  each claim, the entry behind each E is probed alone on both chains and
  must answer within 8 edges. A claim dropped at a full claim queue leaves
  its E ahead of both.
* ``claim-queue-lone-receive`` accepts a receive of a fresh header 2 to 5
  edges after the last result of each burst. It meets no other search, so
  the claims still waiting in the splicer must not hold it past 8 edges.
* ``splice-front-claimed-path`` (36 rounds) places E1, E2 and a live F on
  one chain and X and a live Y on another of the same type. Receives claim
  E1, then X 0 to 2 edges later, and E2 1 to 6 edges after E1, on source
  and on tag chains. E2's walker finds E1 claimed, so E2 has no predecessor
  and was not loaded from the head, and X's head move has replaced the
  splicer's last head write. After the claims, F and Y are each probed alone
  and must answer within 8 edges.
* ``inner-splice-bank-rewrites`` (32 rounds) places a live entry L, with
  every L in one bank, then a claimed entry C and a live entry A on each of
  three chains. Receives walking past each L claim the three C on
  consecutive edges, so three rewrites go to a bank that keeps two, while 0,
  8, 16 or 24 key probes of the L, one an edge, hold that bank's writes
  back. Once the requests have drained and 40 cycles have passed, each A
  must answer within 10 edges. The rounds cover source and tag chains and
  every bank.

The ``splice`` run repeats the rounds of ``claim-queue-burst`` at its end in
``claim-queue-burst-traffic``, with the traffic of the splice rounds from
before the burst until its results are in. The traffic then drains, and
after 64 cycles and 8 more for each claim the entries behind the heads are
probed beside appends, with the same limit. The lone receive is left out,
because it would meet the traffic.

``splice-log-walk-front`` (6 rounds, in ``compact``) covers claims by
searches with both wildcards at a chain's front. A live header X of a key of
its own holds the oldest end, and 1 to 3 entries E of a key K stand ahead of
a fourth entry L of K, so that every E leads L on its source chain and on
its tag chain. Receives with both wildcards on K's context claim the E one
at a time, each after the result of the one before, and each walks the log
from X. After 500 idle cycles L is probed alone by source and then by tag,
and each probe must answer within 8 edges (Interface, Performance). Half of
the rounds put a header of another key after each E, so that the entries of
K fall in other banks. ``+test=compact +check=splice-log-walk-front`` runs
the check alone.

The append unit takes every tail by a swap of its chain's tail row and
decides liveness from the word's valid bit and 20 sequence bits
(Microarchitecture, Append). ``append-tail-table-blocks`` places a chain's
last tail at chosen distances from the oldest end and appends one entry N on
the chain. Live anchors hold the oldest end at a known entry, every other
header is a filler on chains 0 to 63 that a receive claims 20 cycles after
acceptance, and the oldest end's position is read from STATUS before N is
sent. At least eight appends lie between each tail and its N. The distances
and valid bits below are those that the run prints at seed 1.

=======================================  ===============  =========  ========
Last tail of N's chains                  From the oldest  Row valid  Live
=======================================  ===============  =========  ========
the oldest entry (anchor A1)             0                1          yes
claimed, behind in the oldest's block    -2               1          no
live, one entry ahead, next block        1                1          yes
live, 600 entries ahead                  600              1          yes
live, 1,000 entries ahead (log nearly    1,000            1          yes
full)
claimed, one entry behind, across a      -1               1          no
block boundary
claimed, 15 blocks behind                -956             1          no
claimed, 16 blocks behind                -1,020           1          no
dormant for 33 blocks                    -2,110           1          no
dormant for 32 blocks                    -2,046           1          no
source tail behind, tag tail on the      -3 and 0         1 and 1    no and
oldest entry (anchor A2)                                             yes
source tail on A2, tag tail behind       0 and -2         1 and 1    yes and
                                                                     no
=======================================  ===============  =========  ========

The dormant tails keep their valid bit, because the scrub reaches their
rows only after about 264,000 cycles, and the 20-bit compare alone takes
them as not live. Every live entry of the placed chains (anchors,
live tails and each N) is then probed alone by source and by tag, with keys
of its own, and must be found. A tail taken as live in error would link N
behind an entry that has left the log and lose it, and one taken as not live
in error would make N the chain's head and lose every entry before it. In the
simulator the check also compares the liveness that each N takes in both
memories with the table above. A part
in which an entry is lost ends the check, because the lost entry is never
reclaimed. The check runs in the sign-off build too, without the decision
compare.

``scrub-holds-append`` covers the holds that keep an append's write off a
word that the scrub holds, on both row kinds of both memories. The scrub
visits the 512 words of the two bucket memories in turn (bit 8 of the scrub
word selects the tag memory, bits 7 to 0 are the row), and its lock covers
the chain index (row bits 6 to 0) on that memory. It locks a word two edges
after its timer reaches 511, reads it, and writes it as zero when it is
stale. A write to that row between the read and the zero write would be
erased.

A round waits until the scrub has at least 200 cycles left on its timer,
takes the word that it will visit next, and works on that word's chain index
in both memories. Before each set of rounds an entry T is appended on each of
the set's chain indices and claimed, and fillers then move the oldest end a
block or more past it, so the head word and the tail row of each index name
a stale entry in both memories. The round's entry N is accepted -7 to 2
cycles from the lock. It swaps a tail that is not live and starts a chain, so
it writes the tail row and then the head word of its index.

* On a head word, N waits in the tail stage when it swapped its tails before
  the lock and reaches the tail stage while the scrub holds its index. It
  writes the head word after the scrub's zero write.
* On a tail row, N's swap of that row waits in the prepare stage while the
  scrub holds the index, and then returns the zero word as N's tail.

Each set runs its rounds twice, with the scrub's read in its usual rank and
then with the read first. For the second pass the testbench raises the
scrub's wait count to 8 as the scrub starts its read, as after 8 cycles on a
busy memory, so that the read ranks above N's write (Bucket controller in the
Microarchitecture chapter) and only the lock keeps the two apart.

Once the scrub has moved on, an entry M is appended on N's chains and links
behind N. An erased tail row makes M start the chain again without N, and an
erased head word loses both. The probes start once the append unit is idle.
N and M must each be found by source and by tag, and they are then claimed by
log walks on the round's own context, which reach them even when a chain has
lost them.

The scrub takes at least 513 cycles a word and reaches the source tail rows
on its own only after about 66,000 cycles, so only the first set takes the
words that the scrub visits on its own. For the other three sets the
testbench deposits the word (``scrub_word``) and the timer (``scrub_timer``)
of ``u_bucket`` while the scrub waits, so that it visits the chosen word 205
cycles later. The bucket controller changes both only at its own edges, so
the deposit stands until that visit. Each memory is met in both halves of
its index range.

=============  ===============  =================  =============  ===========
Set            Scrub words      Rows               Chain indices  Scrub moved
=============  ===============  =================  =============  ===========
source heads   next 20 visited  source head words  as visited     no
source tails   224 to 233       source tail rows   96 to 105      yes
tag heads      286 to 295       tag head words     30 to 39       yes
tag tails      474 to 483       tag tail rows      90 to 99       yes
=============  ===============  =================  =============  ===========

Each set has ten rounds in each pass, 80 in all, and the first set takes a
new word for each round. A head-word round counts as held when N stayed in
the tail stage with both tails while the scrub held its index, and took a
tail that was not live on the scrubbed memory. A tail-row round counts as
held when N's swap on the scrubbed memory was not offered while the scrub
held the index, and N then took a tail that was not valid. Both also need
the scrub's zero write of the round's word, and in the second pass a scrub
read that ranked first. The watch counts these holds from what the append
unit does, not from its hold terms, so a hold that the RTL lacks is not
counted. The check fails when a probe misses, when the watch's scrub race
check fires during a round, when an N is not accepted at its planned cycle,
or when a row kind of either memory lacks a held round in either pass. It
runs only in the simulator, because it reads and moves the scrub. At seeds 1
and 2 on commit b956922 the natural set visits words 37 to 57 or 36 to 56,
320 of 320 probes find their entry, each head-word set has one held round in
each pass, at offset -3, and each tail-row set has three, at offsets -2, -1
and 0. In 24 rounds the scrub's lock waited on N in the tail, write or drain
stage.

``empty-chain-head-write`` (8 rounds, in ``append``) covers a search that
waits for the head write of an empty chain. In each round a header G on a
source chain is received and reclaimed, so that the chain is empty and G is
still the last append. With the walkers below held by unread results, a
source receive on walker 8 (walker 7 at 8 walkers) is accepted 2 to 7 edges
after the next header F on that chain and must find F. The receive reads the
empty head before F's head write, so it must wait for that write and must not
take G, whose words lead nowhere, as the chain's start.

``R2-dense-chains`` at the end of the ``append`` run appends 400 headers on
4 source and 8 tag chains picked at random, with a receive for every header
4 to 39 cycles after it and a probe of one of the last six headers for 30%
of them, and holds the mean interval over headers 20 to 399 to 4 cycles. It
reads only the ports.

``waiting-tail`` (6 rounds, in ``compact``) covers the splicer's waiting
claims on a claimed tag tail. A, B and D share a tag chain behind a live
anchor, B is the tail and has C behind it on its source chain, a tag probe
of A is accepted a cycle before a source receive of B, A is then received
by tag, and a tag probe of D, appended behind B, must find it. A waiting
claim that records the tail's unset tag next pointer moves the tag head
ahead of the frontier, so the chain reads as empty and D is lost to tag
searches.

The ``wrap`` run is not in the signoff list, because it needs 2^20 appends
(5,997,830 cycles, 115 seconds in Verilator on commit 014404f). It leaves
eight chains idle from sequence numbers 0 to 7, revives each just after the
20-bit wrap, while its old sequence number is back inside the log's window,
and searches it. A live header accepted about 8 sequence numbers before the
wrap keeps the oldest end from passing those numbers. Each reviving header is
sent once no request is queued or in flight, and a probe of it goes ahead of
the queued requests as soon as it is accepted, so its head read comes before
the header's head write. Every probe must find the header
(``R8-wrap-revival``).
``make signoff`` runs it in the simulator among the project's own checks
(``check-wrap``) and fails when it fails. ``check-wrap-bad`` runs it with
``+wrap_wrong_key``, which searches the revived chains for a source and a tag
that were never sent, and passes only when the run ends in ``BENCH FAIL``
with ``R8-wrap`` failed.

The ``reset_core`` run ends with two sweeps of register reads across a core
reset alone. The testbench's clock generator takes ``csr_period`` on every
half cycle, so a run can change the register port clock, and
``csr_stretch`` lengthens one low phase of ``csr_clk`` to move it against
``core_clk``.

``reset-core-read-reload`` writes 0xA5A5A5A5 to SCRATCH and reads it at
800 MHz and 100 MHz. ``core_rst_n`` falls 200 ps after the edge that follows
the one that takes the offer, which at these clocks is the edge at which the
port side's first acknowledge flop captures the core's acknowledge
(Register port, Protocol), and it stays low for 13 to 16 ns in steps of
50 ps, 61 reads in all. The core has carried the read out when the reset
falls, so the Register port chapter (Resets) lets it complete within three
``csr_clk`` edges of the fall with the old value, or after the release with
the value after the reset, which is 0 for SCRATCH. Any other word, a mix of
the two among them, fails the check. In the watch build the check also fails
when the first acknowledge flop has not just captured the acknowledge at the
fall, or when the read hold check fires during a read. A simulation without
delays cannot show a mix at the ports when ``read_hold`` loads in one edge,
so on the RTL the port compare passes and the watch shows the reload inside
the capture window.

``reset-core-stale-acknowledge`` runs ``csr_clk`` at 2,630 ps against
``core_clk`` at 1,250 ps, a ratio above the two that the Crossing section
relies on. A read of ID is offered with a read of HEADERS behind it,
``csr_req`` held high, and ``core_rst_n`` is low for one core period,
falling 40 to 13,140 ps after the edge that takes the ID offer in steps of
100 ps. That edge lies 3 to 1,128 ps after a ``core_clk`` edge in steps of
125 ps, so the sweep has 1,320 trials. Neither grid is a multiple of 10 ps, so no edge of one clock
or of the reset meets another in a trial. Each access must return its own
register's value (ID, and HEADERS as the reference model counts it, 0 after
the reset) and complete at least four ``csr_clk`` edges after the first
edge at which it is offered. A full handshake takes that at the least,
because the request level rises on the first of these edges and the
acknowledge passes the port side's two-flop synchronizer before ``csr_ack``
is driven (Register port, Crossing). The run prints the missed reset delays
of each phase.

Running
-------

``tb/bench.f`` lists the testbench, the macro and clock-gate models, and the
RTL folder as a library, for Verilator and for the simulator alike. From the
project's root::

   verilator --binary --timing --timescale 1ns/1ps -f tb/bench.f \
       --top-module pleat_umq_tb -Mdir build/tb/obj
   build/tb/obj/Vpleat_umq_tb +test=workload
   build/tb/obj/Vpleat_umq_tb +test=random +seed=2
   build/tb/obj/Vpleat_umq_tb +test=wrap

Verilator takes about twenty minutes to build the testbench with the full
design, and all twelve listed runs then take a few seconds together. Each
run also prints ``FIGURE cycles``, its length in ``core_clk`` cycles.

Figures
-------

``append_interval_cycles`` is the worst of the workload run's append interval
parts. Each part is the mean interval between header acceptances over all of
its intervals, with headers offered back to back and every header matched and
reclaimed. The run prints each part on a line of its own.

=====================================  ==================================  ======================================================
Part                                   Headers                             Also printed as
=====================================  ==================================  ======================================================
steady state                           100 to 2,599 of the workload        ``append_interval_steady_cycles``
each of the five patterns              40 to 399 of its block of 400
each of the three one-entry rounds     16 to 127 of the round
one chain                              appends 500 to 4,000                ``append_interval_one_chain_cycles``
random keys                            appends 300 to 2,300                ``append_interval_random_keys_cycles``
16 keys                                appends 500 to 4,000                ``append_interval_16_keys_cycles``
16 keys on a second context            appends 500 to 2,500                ``append_interval_16_keys_second_context_cycles``
one key, receives 20 behind            appends 3,001 to 4,200              ``append_interval_one_key_queued_cycles``
33 keys, receives by key 900 behind    appends 1,001 to 2,200              ``append_interval_33_keys_cycles``
33 keys, receives by tag 900 behind    appends 1,001 to 2,200              ``append_interval_33_keys_tag_cycles``
random keys, receives 900 behind       appends 1,001 to 2,200              ``append_interval_random_keys_900_cycles``
new keys, receives by tag 8 behind     appends 3,001 to 4,200              ``append_interval_new_keys_tag_cycles``
128 keys, receives by key 60 behind    appends 3,001 to 4,200              ``append_interval_128_keys_cycles``
new keys after the 128 keys            appends 3,001 to 4,200              ``append_interval_new_keys_tag_after_128_keys_cycles``
2 keys, receives by tag 20 behind      appends 3,001 to 4,200              ``append_interval_2_keys_tag_cycles``
2 keys, receives by source 8 behind    appends 3,001 to 4,200              ``append_interval_2_keys_source_cycles``
=====================================  ==================================  ======================================================

Intervals in which the log was full count too, so the figure is the same in
the sign-off build and in the simulator. The pattern figures with room in the
log (below) leave those intervals out and do not enter it.

``hop_rate_per_bank`` comes from the
workload's hop phase, where no header is appended: sixteen chains, four in
each bank and each held in one bank, are probed at once for their last entry,
first with 16 entries and then with 40. The rate is the extra hops per bank
divided by the extra time, ``16 x 24 / 4 / (T40 - T16)``, where ``T`` runs from
the first acceptance to the last result.

``first_hit_latency_cycles`` is the worst latency of the latency run's
first-entry searches that are held to 8 edges, and ``extra_hop_cycles`` the
worst of ``(L(k) - L(0)) / k`` over each chain's probes at depth ``k``. Every
single search is also held to ``8 + 2k`` edges. The one exception is a search
whose first hop follows the first hops of two other searches into the same
bank in the two cycles before, which the interface allows one more edge. In
the claimed-bank sweep this is the search accepted one cycle after a claim
that is itself accepted one cycle after a probe. It is held to 9 edges and is
left out of ``first_hit_latency_cycles``. The workload run prints no latency
figure.

The latency run ends with receives behind an older receive of the same entry
(Interface, Performance), in an idle block. Each round logs entries of one
key, with a context of its own, and offers equal receives by key, by source
or by tag, so that they walk the source chain or, by tag, the tag chain.
``claim-behind-older`` (36 rounds) logs three entries and accepts the second
receive 1 to 6 edges after the first, twice for each kind and spacing, so
that the first entry lies in every bank at each spacing. The first receive is
held to 8 edges and the second, which matches the second entry, to 10.
``claim-behind-older-pile`` (12 rounds) logs seven entries and accepts six
receives on consecutive edges, the k-th held to ``8 + 2(k - 1)`` edges, with
the first entry in every bank for each kind. Latency is counted from each
receive's own acceptance, as in the latency figures. A round whose receives
are not accepted at the planned edges fails. The run prints the second
receive's worst latency at each spacing and the latencies of the first pile
of each kind and of every failing one. ``snapshot-behind-older`` (12 rounds)
logs a live entry, two or three tombstones (claimed by tag receives) and a
target on one source chain, then accepts a key receive of the target and, one
edge later, a key probe or receive of it, with a header of the same key
accepted 0 to 2 cycles after the younger search. The younger search must
answer from its own snapshot (the scoreboard's answer), so it must not claim
the later header from the read ahead that it keeps while the older claim is
broadcast. None of the three checks enters
``first_hit_latency_cycles`` or ``extra_hop_cycles``.

Append interval by pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pattern is held to 4 cycles an append while the log has room. The
interval between two header acceptances counts only if ``log_full`` was low
on every edge from the first acceptance up to and including the second, as
the internal watch records it. A pattern passes when it has room in at least
half of its intervals and their mean is at most 4 cycles. The workload's five
patterns are measured over headers 40 to 399 of each block of 400, the
one-entry rounds over headers 16 to 127 of each round, and the ``append``
run's patterns over their headers 20 to 299. These figures and checks exist
only in the simulator's runs, since the sign-off build has no watch.

The sparse pattern uses each chain index again after 128 headers, and in 83
of its appends the index's last entry was still in the log, so it does not
show one-entry chains alone. The one-entry rounds start from an empty log
with 128 different indices in each memory, and the check also requires that
every one of their appends starts a new chain in both memories.

The figures below come from the simulator, the ``workload`` and ``append``
runs on the RTL of a17571c at ``+seed=1``, with the range of the ``workload``
figures over ``+seed=1`` to 4. The intervals with room and the appends that
start both chains are those of ``+seed=1``.

=====================================================  ========  =======  ==============  ==========  =============
Figure                                                 Run       Seed 1   Seeds 1 to 4    Intervals   Appends
                                                                                          with room   starting both
                                                                                                      chains
=====================================================  ========  =======  ==============  ==========  =============
``append_interval_sparse_chains_cycles``               workload  3.022    2.936 to 3.084  359 of 359  360 of 360
``append_interval_dense_chains_cycles``                workload  2.916    2.696 to 2.925  359 of 359  0 of 360
``append_interval_same_bank_tails_cycles``             workload  2.961    2.760 to 2.961  359 of 359  0 of 360
``append_interval_equal_tails_cycles``                 workload  2.682    2.579 to 2.710  359 of 359  0 of 360
``append_interval_colliding_keys_cycles``              workload  2.682    2.655 to 2.763  359 of 359  0 of 360
``append_interval_one_entry_chains_cycles``            workload  3.051    3.036 to 3.087  333 of 333  336 of 336
``append_run_interval_same_bank_tails_cycles``         append    2.591                    279 of 279  0 of 280
``append_run_interval_equal_tails_cycles``             append    2.649                    279 of 279  0 of 280
``append_run_interval_beside_source_probes_cycles``    append    3.341                    279 of 279  158 of 280
=====================================================  ========  =======  ==============  ==========  =============

Every pattern passes at every seed. The steady-state part is 3.026 cycles at
``+seed=1`` (2.945 to 3.026 over the four seeds). Each append takes a swap
on both bucket memories, and the compactor's reads rank above appends at the
banks once they have waited, which sets these intervals.

The sign-off command's build in Verilator has no watch, so it gives
``append_interval_cycles`` and its parts but none of the figures with room.

Sustained receive workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained receive workload of the Specification (Budgets, Append rate)
has one search start per append, and every receive names a source and claims
the oldest entry of its chain. The workload run ends with thirteen parts
built on that input, with headers offered back to back. Each part starts
from an idle block, but for the two that follow another part (below).

* One chain: 4,000 headers of one key (context, source and tag equal, length
  and handle random). Every 4 cycles a receive of the key, with source and
  tag given so that it walks the source chain, is queued for the oldest
  header that no earlier receive named, once that header was accepted more
  than 12 cycles before, unless 4 receives already wait to be offered.
* Random keys: 2,300 headers, each with a random context, source and tag.
  When a header is accepted, an exact-key receive is queued for the header
  accepted 8 before it.
* 16 keys: the input of one chain with 16 keys in turn, key ``i`` on source
  chain ``b + i`` and tag chain ``b + 64 + i``, each receive by the source of
  the oldest header not yet named, 4,000 headers. Then 2,500 headers on a
  second context with the same chain indices, once every header of the first
  is claimed. The testbench picks ``b`` from the scrub's position so that the
  scrub visits the head words of these source chains while the first context
  runs, and the second context follows those visits under traffic.
* One key: 4,200 headers of one key, and every header from the 21st on owes a
  receive by key of the header accepted 20 before it, so that receives of one
  chain are always queued.
* 33 keys: 2,200 headers of one context on 33 keys in turn, each with a
  source and a tag of its own, and every header from the 901st on owes a
  receive of the header accepted 900 before it, which is then the oldest
  live entry of the log. The receives go by key in one part and by tag in
  another, and a third part draws a random key for each header and receives
  by key.
* New keys: 4,200 headers of one context, each with a tag that no other
  header of the context has, and every header from the 9th on owes a
  receive by tag of the header accepted 8 before it.
* 128 keys: 4,200 headers of one context on 128 keys in turn, key ``i`` on
  source chain ``i`` and tag chain ``i``, and every header from the 61st on
  owes a receive by key of the header accepted 60 before it.
* New keys after the 128 keys: the input of new keys again, on a context of
  its own.
* 2 keys: 4,200 headers of one context on 2 keys in turn, with receives by
  tag 20 headers behind in one part and by source 8 headers behind in
  another.

New keys, 128 keys and new keys after the 128 keys run in that order. Each of
the first two ends once every header is claimed and quiet, without waiting
for the compactor, so the next starts on its tombstones. From an idle block
the 128 keys keep the log almost empty, every chain holds one entry and
appends run at about 2 cycles. Started on the tombstones of the new keys,
every chain holds several entries, which the searches step over, and the
compactor's reads compete with those hops at the banks. Each receive of the
128 keys names its chain's newest entry, which is not spliced
(Microarchitecture, tombstones that are not spliced).

In the last nine parts the owed receives are offered as fast as
``req_ready`` takes them, a new one whenever fewer than two wait to be
offered and fewer than 240 request IDs are in use.

Each part's interval check holds the mean interval over the appends given
under Figures to 4 cycles: ``append-one-chain``, ``append-random-keys``,
``append-16-keys``, ``append-16-keys-second-context``, ``append-one-key``,
``append-33-keys``, ``append-33-keys-tag``, ``append-random-keys-900``,
``append-new-keys-tag``, ``append-128-keys``,
``append-new-keys-tag-after-128-keys``, ``append-2-keys-tag`` and
``append-2-keys-source``.
Receives every 4 cycles claim at most one header every 4 cycles, so in the
parts with such receives the log fills once appends outrun them, and the
oldest end then paces appends at the receives' rate.

The ``-receives`` checks require that the receives keep pace.

* ``append-16-keys-receives`` and ``append-16-keys-second-context-receives``
  require that every receive returns the header that it names and that no
  receive is held back because 4 already wait.
* ``append-one-key-receives`` and the ``-receives`` checks of the 33-key,
  random-900, new-key, 128-key and 2-key parts require that every receive
  returns the header that it names, and that the
  results come at least one every 4 cycles from the acceptance of the first
  measured header to that of the last, the rate that the appends need. The
  run prints the receives still to be offered when the last header is
  accepted.
* ``append-one-chain-receives`` requires that no receive is held back and
  that each returns its header within a bound taken from the Interface
  chapter (Performance). Its match is the first live entry of the chain once
  the entries claimed by older receives are passed. An older receive whose
  result was transferred by the edge after this one's acceptance costs
  nothing, because its entry is spliced or its pending move is given to the
  search start. Every other older receive claims an entry ahead, which this
  receive either steps over or shares, and behind the older claim of a
  shared entry it is granted in the next cycle. Each such receive therefore
  costs 2 edges. With ``j`` of them the bound is ``8 + 2j`` edges, and one
  edge more where ``j`` is 2 or more, because their hops then take the
  receive's bank pairs in the cycles before its own beside appends at full
  rate, where the interface allows a third search one more edge.

The run prints the range of the one-chain receives' latencies, the number
held back, the mean interval before and after the append at which 1,000
headers are unclaimed, and for random keys the most headers unclaimed.

``make bench-walkers`` runs the whole ``workload`` run in the simulator at
8, 16 and 24 walkers (``+define+UMQ_WALKERS=N``), which sets the testbench's
walker count and the block's together, and passes only when each
run ends in ``BENCH PASS``. It is in neither ``make test`` nor ``make
bench``. At ``+seed=1`` on the RTL of a17571c the parts measure as follows.

=======================================  =======  =======  =======  =======
Part (``append_interval_..._cycles``)    8        10       16       24
=======================================  =======  =======  =======  =======
``one_chain``                            3.116    3.107    3.099    3.115
``random_keys``                          3.307    3.300    3.313    3.246
``16_keys``                              3.080    3.080    3.080    3.080
``16_keys_second_context``               2.393    2.394    2.393    2.393
``one_key_queued``                       3.076    3.058    3.058    3.058
``33_keys``                              3.124    3.082    3.118    3.089
``33_keys_tag``                          3.130    3.018    3.067    3.127
``random_keys_900``                      3.527    3.485    3.520    3.556
``new_keys_tag``                         3.221    3.335    3.407    3.618
``128_keys``                             3.202    3.206    3.175    3.174
``new_keys_tag_after_128_keys``          3.284    3.299    3.515    3.519
``2_keys_tag``                           3.670    3.591    3.093    3.334
``2_keys_source``                        3.649    3.649    3.334    3.334
``steady``                               2.951    3.026    3.172    3.343
worst of the 22 parts                    3.670    3.649    3.520    3.708
=======================================  =======  =======  =======  =======

Every part passes at every walker count. The worst part at 24 walkers is the
dense chains pattern. Over ``+seed=1`` to 4 at 10 and 24 walkers, and
``+seed=2`` at 16 and ``+seed=3`` at 8, the worst part lies between 3.488 and
3.708 cycles.

Tombstones stepped over
~~~~~~~~~~~~~~~~~~~~~~~

``tombstones_stepped_per_search`` is the number of chain entries that walkers
evaluated with the tombstone bit set, divided by the searches loaded with a
source or with only a tag, over the workload's five patterns (from the first
header to the last result, before the one-entry rounds and the hop phase).
Log walks are not counted, because they step over every claimed entry in the
log whether or not chains are spliced. A held row reads as a tombstone and
counts. ``tombstones_stepped_worst`` is the most that one search stepped
over.

The figure is not checked against a limit. The present RTL's figures are
given in the Microarchitecture chapter (Open items), and those of earlier
RTL in the Verification record (Figures of earlier RTL).

Review coverage
---------------

======  ==============================================  ========================
ID      Test                                            Run and check
======  ==============================================  ========================
R1      equal-key receives 1 to 6 cycles apart, and     ``order``, ``R1``;
        the younger's latency behind the older one,     ``latency``,
        alone and in a pile one cycle apart             ``claim-behind-older``,
                                                        ``claim-behind-older-pile``
R2      both tails in the new slot's bank, and equal    ``append`` and
        tails, at one append every 4 cycles             ``workload``, ``R2``,
                                                        ``R2-equal-tails``
R3      receive and header on a one-entry chain         ``compact``, ``R3``
R4      first-entry and per-hop latency beside full     ``latency``,
        rate appends, a first entry in the bank of a    ``R4-first-hit``,
        claim just before, and the claim itself, also   ``R4-further-hops``,
        behind a probe of its entry                     ``R4-claimed-bank``
R5      oldest head claimed and reclaimed while every   ``full``, ``R5``
        walker is busy
R6      header and receive in the same and adjacent     ``pending``,
        cycles; receives of FIFO headers, at a full     ``R6-same-cycle``,
        log too                                         ``R6-fifo``; ``full``,
                                                        ``R6-full``
R7      resets at every phase of each port, first       ``reset_core``,
        access after release; register reads across a   ``R7-core``,
        core reset of 13 to 16 ns and of one cycle,     ``reset-core-read-reload``,
        at two ``csr_clk`` periods                      ``reset-core-stale-acknowledge``;
                                                        ``reset_csr``, ``R7-csr``
R8      over twice the log at one append every 4        ``workload``, ``R8``;
        cycles, all matched and reclaimed; the          ``workload``,
        sustained receive workload's thirteen parts,    ``append-one-chain``,
        at 10 walkers and in ``make bench-walkers`` at  ``append-random-keys``,
        8, 16 and 24; idle chain across the slot wrap   ``append-16-keys``,
        and the sequence wrap                           ``append-16-keys-second-context``,
                                                        ``append-one-key``,
                                                        ``append-33-keys``,
                                                        ``append-33-keys-tag``,
                                                        ``append-random-keys-900``,
                                                        ``append-new-keys-tag``,
                                                        ``append-128-keys``,
                                                        ``append-new-keys-tag-after-128-keys``,
                                                        ``append-2-keys-tag``,
                                                        ``append-2-keys-source``
                                                        and their ``-receives``
                                                        checks;
                                                        ``compact``,
                                                        ``R8-dormant-slots``;
                                                        ``wrap``, ``R8-wrap``,
                                                        ``R8-wrap-revival``
S1      chain extended while its only entry is          ``compact``, ``S1``
        retired
S2      older and younger searches meeting on a         ``full``, ``S2``
        pending header at a full log
S3      probe stream at a full log; a source probe      ``full``, ``S3``;
        every cycle beside appends                      ``append``, ``S3-buckets``
S4      search reaching a new slot through its link     ``append``, ``S4``
S5      lone walker in bank 0 beside appends with       ``latency``, ``S5``
        both tails in bank 0
P4      search for a chain's next live entry 0 to 9     ``compact``,
        edges after a claim of its first entry; the     ``P4-front-claim``,
        first live entry after claims by log walks      ``P4-front-claim-tag``,
                                                        ``splice-log-walk-front``
======  ==============================================  ========================

The checks that reproduce the counterexamples of the protocol models
(``retry-reread``, ``hold-reclaim``, ``guard-log-start``, ``query-reread``,
``query-frozen``, ``ages-wrap`` and the checks above) are listed by
counterexample in the Protocol models chapter.

Mutation results
----------------

The sign-off mutation check of run r19, on the RTL of a17571c (commit
872ecf6), drew 30 mutants over all modules and 20 in control logic, the
same draw in both configurations. It set one mutant aside by its own rule
and drew another in its place, and counted one that hung as caught.

================  ========  ====
Mutants           Caught    Bar
================  ========  ====
all modules       26 of 30  85%
control logic     16 of 20  70%
================  ========  ====

Eight mutants survived the draw. Mutant 10 is caught by the ``wrap`` run,
which ``make signoff`` runs and the sign-off command does not. None of the
other seven changes a result that the sign-off runs can see.

======  =======  ==============================================  ====================================
Mutant  Set      Change                                          Outcome
======  =======  ==============================================  ====================================
5       all      ``tag_live`` stuck at 1 in ``tag_on_oldest``    not shown at the ports, timing of an
                 of ``u_append`` (``umq_append.v``, line 219)    append at oldest sequence 0 only
6       all      ``!unlinked[1]`` stuck at 1 in ``tag_pending``  equivalent at the ports, argued
                 of ``u_compact`` (``umq_compact.v``, line 379)
10      all      bit 7 of ``u_bucket.scrub_word`` stuck at 1 at  caught by ``wrap``, shown only
                 the netlist's flop (``umq_bucket.v``)           after the 20-bit sequence wrap
29      all      ``entry_valid[5]`` stuck at 1 in the lock       equivalent, proved by
                 block ``link_tag_block`` of ``u_append``        ``make proof-link-pending``
                 (``umq_append.v``, line 535)
94      control  walker 9's ``query_found`` stuck at 1 in        equivalent at the ports, argued
                 ``query_match`` (``umq_walker.v``, line 416)
98      control  ``u_bank1.recent_valid[1]`` stuck at 0 at the   not shown at the ports, reads that a
                 netlist's flop (``umq_bank.v``)                 recent word would have saved
104     control  ``!eval_continue`` stuck at 0 in walker 9's     equivalent at the ports, argued
                 ``walk_done`` (``umq_walker.v``, line 433)
109     control  walker 7's ``query_found`` stuck at 1 in        equivalent at the ports, argued
                 ``capture_query`` (``umq_walker.v``, line 169)
======  =======  ==============================================  ====================================

Each survivor was applied to a copy of the RTL of a17571c outside the
repository. The walker mutants take a walker index parameter, so that only
the named walker changes, and mutant 98 takes a parameter of ``umq_bank``
set for ``u_bank1`` alone; the two flop mutants hold the flop's output, so
that its own next state reads the held bit too. The thirteen sign-off runs
and ``wrap`` were run on each copy and on the RTL in the simulator without
``UMQ_WATCH``, with the testbench of 872ecf6. A log equal to the RTL's is
equal line for line, cycle counts and rest times included.

======  ========================================================================
Mutant  Thirteen runs and ``wrap``
======  ========================================================================
5       seed 1: 14 logs equal to the RTL's
6       seed 1: 14 logs equal to the RTL's
10      seeds 1 to 3: the thirteen runs pass, 16 of their 39 logs differ from
        the RTL's in figures and rest times; ``wrap`` fails at each seed
29      seed 1: 14 logs equal to the RTL's
94      seed 1: 14 logs equal to the RTL's
98      seed 1: all pass, every log differs in figures and rest times
104     seed 1: 14 logs equal to the RTL's
109     seed 1: 14 logs equal to the RTL's
======  ========================================================================

Mutant 5. ``tag_on_oldest`` tells that the staged append's tag tail is the
log's oldest entry. It feeds only the compactor retry rule (``tag_retry``) and
the block on the compactor's lock (``stage_tag_block``), and the link decision
takes ``tag_live`` itself. With ``tag_live`` held at 1 the term is also true
for a tail word whose valid bit is clear and whose sequence bits equal the
oldest sequence number. Such a word is zero, because the sweep after reset
and the scrub write zero and every other tail write sets the valid bit, so
the case arises only while the oldest sequence number is 0, after a reset
and after each 2^20 wrap. A valid tail word that names the oldest entry
while the window is empty would be 2^20 appends old, and the scrub clears
such a word long before. Where the term differs, the staged append waits
while the compactor holds its tag index, or keeps the compactor's lock off
that index while it is staged. Neither waits for the other while it holds the index,
so the wait ends when the lock or the stage moves on, and the append then
writes the same head as on the RTL. With the oldest sequence number at 0 the
compactor locks only the chains of entry 0, whose tag tail is valid unless
it was claimed in the FIFO, and then the lock writes no head. Only the
timing of one append or one reclaim can move, which no interface bound
covers.

Mutant 6. Bits 23 and 24 of a pointer word (``unlinked``) are set only by
the append of a header that was claimed in the FIFO, together with its
tombstone bit, and that append writes both next pointers unset. Such an
entry is linked into no chain. An inner splice rewrites only a predecessor
that its walker read unclaimed, and the bank engine keeps both bits through
every read-modify-write. ``pointer[21]`` is therefore 0 whenever
``unlinked[1]`` is 1, and the tag head decision under the lock,
``pointer[21] && !tag_head_past``, is the same with the term stuck at 1.
The decision after the locked read (line 398) keeps the term.

Mutant 29. A pending bit of a link entry is set only in the edge that writes
the entry valid, and the entry is retired only when each pending bit is
clear or clears in that edge. A pending bit therefore implies a valid entry,
and both terms of the lock block take a pending bit, so the valid term
changes nothing in any reachable state. ``make proof-link-pending`` proves
that invariant by k-induction over the append unit with free inputs, and it
passes on the RTL of a17571c. The check's own proof does not show the mutant
equivalent.

Mutant 10. The scrub visits the 512 words of the two bucket memories in
turn, bit 8 choosing the memory and bits 0 to 7 the row, and zeroes a word
whose valid bit is set and whose sequence number lies outside the live
window (Microarchitecture, Bucket controller). With bit 7 held at 1 it
visits only rows 128 to 255, the tail rows, twice as often, and never a
head row. A head word left behind by its chain's last reclaim names a
sequence number behind the oldest end, which every search and append reads
as an empty chain until the 20-bit sequence number comes round again. In
the thirteen runs, which end long before that, only the scrub's timing
moves, at about one word every 513 cycles. In ``wrap``, receives of the
headers with sequence numbers 1 to 4 past the wrap miss (``id 0 op 1:
expected found 1 ... got found 0``) at seeds 1 to 3, which is what stale
head words that the wrap brings back into the live window would give. The sign-off runs cannot reach the wrap in their length, so the
mutant stays a survivor of the draw (Not covered).

Mutant 94. On a query that finds nothing, walker 9 loads its target and
position with the query's sequence number and marks its current entry fresh,
in the edge that moves it to the done state. The ordering check reads the
position of active walkers only, and a walker's target only for its own claim
request, which follows a reload of the target. The fresh mark lasts one
cycle and is read only in the claim state and in an evaluation. On the RTL
of 9b2d298 a probe in the mutated copy found walker 9 ending such queries in
``full`` at seeds 1 to 3.

Mutant 98. The valid bits of the recent pointer words shift up from bit 0,
so with bit 1 held at 0 bits 2 to 7 are filled from it and only the newest
word of bank 1 is ever valid. A link or tombstone on any other row of the
list then reads its pointer word and merges the update in the cycle after
the read, as for a row outside the list. The macro holds the same word as
the list (Microarchitecture, Bank controller), so every write carries the
same data and no result changes. Each such update costs one more port cycle
and two more engine cycles. Links and tombstones give at most three such updates
in bank 1 for every four appends, because a bank-1 entry takes at most one
source link, one tag link and one tombstone. That is six more engine cycles
of the sixteen that four appends have at the rate limit, and inner splice
rewrites add one update for each claim behind a live entry. The append rate checks stay within 4 cycles
on the mutant. At seed 1 ``R2-dense-chains`` gives 3.549 cycles against
3.050 on the RTL, and ``R2`` in ``workload`` gives 3.462 against 2.961. No check was written that
takes the mutant beyond the limit while the RTL stays well within it.

Mutant 104. ``walk_done`` stops the position load in the evaluation that
ends a chain walk. Held to load, the position takes the end position as the
walker moves to the done state, where it is not active. The ordering check
reads positions of active walkers only, and the next load of the walker
loads the position again, so the value is never used. On the RTL of
9b2d298 a probe in the mutated copy found the term differing in
``workload``, ``append``, ``compact`` and ``random``.

Mutant 109. On a query that finds nothing, walker 7 also loads its header
register, and its wildcard key fields, from the query's output. The walker
then finishes as a miss, and the result unit sends a zero header for a miss.
Every path to a match loads the header register again first, and the next
load of the walker loads the key fields. The upper sequence bits that the
same edge loads are read only for a pending claim, which loads them again.

The earlier draws and the faulty copies behind these arguments are given in
the Verification record (``runs/verification_record.rst``).

Checks seen failing
-------------------

The bad inputs on which the testbench's checks were seen failing, earlier
RTL or faulty copies of ``rtl/`` outside the repository, are given check by
check in the Verification record (``runs/verification_record.rst``).

Not covered
-----------

* The 20-bit sequence wrap and the scrub run only in ``wrap``, which
  ``make signoff`` runs but the sign-off command does not. A scrub that skips
  a word changes no result before the wrap (mutant 10 of run r19).
* ``scrub-holds-append`` meets the scrub on source indices 96 to 105 and in
  the tag memory only because the testbench deposits the scrub's word and
  timer. The scrub's own way from word 127 to 128 and from 255 to 0, and its
  timing after 66,000 or 132,000 cycles of traffic, are not reached, and the
  moved sets use the fixed chain indices 96 to 105, 30 to 39 and 90 to 99
  only. The check places its case in two or three offsets of its sweep of
  ten in each kind of round, so a change of the append pipeline's or the
  scrub's timing by a few cycles can move the case out of the sweep.
* ``scrub-holds-append``, the liveness compare of
  ``append-tail-table-blocks``, and the tail, chain limit and scrub race
  checks of the watch exist only in the simulator's runs. The sign-off
  build, its coverage and its mutants see the tail rows only through the
  probes of ``append-tail-table-blocks`` and the results of the other runs,
  and they do not see the scrub hold or the chain limit at all.
* The forced cases of the tail check fall on fillers ahead of the own
  cases of ``append-tail-table-blocks``, so they show the watch firing, not
  that check.
* No check reaches a tail word that a 20-bit sequence number wrap brings
  back into the live window, which the scrub's zero write of stale words
  rules out long before (Microarchitecture, Bucket controller).
* The append interval of each pattern with room in the log, the tombstones
  stepped over and the M5 check are measured only in the simulator, because
  they read signals inside ``dut``.
* The parts of the sustained receive workload start from an idle block or,
  for the 128 keys and the new keys after them, on the tombstones of the part
  before. No part starts with live headers of another part in the log.
* ``append-one-chain-receives`` counts the older receives by their result
  transfers, which the ports show. It does not see the splicer's claim
  queue, so a receive that meets a claim queue filled by the input itself,
  where the Interface chapter does not hold the latency limits, is held to
  the same bound.
* No inner splice check places the predecessor at the oldest end. The
  rewrite is then withheld, so a tombstone behind the oldest live entry of a
  chain stays until the oldest end passes it, and no check measures it.
* Claims close together on one chain are held to a latency only without
  traffic (``inner-splice-back-to-back``). With traffic the walked-chain
  checks accept each claim after the result of the one before.
* ``inner-splice-queued`` and ``inner-splice-queued-other`` count all eight
  inner claims as still waiting, because the ports do not show how many
  wait at the transfer. The interface chapter does not say at which moment
  a claim counts as waiting, so a bound counted from the claims still in
  the queue at the transfer (14 or 16 cycles at seed 1, by a trace of the
  claim queue, as the claim in progress counts or not) is not checked.
* ``inner-splice-passed`` reaches the reused predecessor slot only in its
  rounds with X, and only the trace on a scratch copy shows that the
  claim's job came after the reuse (Verification record, Inner splice
  checks). A change of the splicer's or the
  compactor's timing can move the job before the reuse without any check
  failing.
* The splice rounds beside traffic and most inner splice checks run only in
  ``make bench`` (the ``splice`` run). The sign-off bench, its coverage and
  its mutants see the splice rounds without traffic, the front-claim sweep,
  ``inner-splice-walked``, ``inner-splice-walked-tag``,
  ``inner-splice-in-log``, ``inner-splice-link-merge`` and the four claim
  path checks of ``compact`` only.
* The one-entry margin of the in-log check (rule M25) has no check that can
  fail, because a write that it stops would land in a freed slot that the
  next append overwrites. A takeover that only delays the rewrite's write
  behind a waiting link (the first form of M27) is not a fault at the ports
  either.
* ``inner-splice-in-log`` runs one round, on source chains, and like
  ``inner-splice-passed`` it relies on the claim's job coming after the
  reuse of L's slot. ``inner-splice-link-merge`` meets the relaxed copies at
  offsets 3 to 7 of its sweep of 2 to 8, so a change of the splicer's or the
  bank's timing by two edges can move the case out of the sweep.
* No check places a splice job's head access on the row that the oldest
  end is working. ``P4-front-claim-reclaim`` covers a section of the oldest
  end on other rows only, which is how it catches mutant 104 of the draw of
  rel1 (Verification record).
* The splice rule checks each meet their case in a narrow window of their
  sweep on the relaxed copies (``splice-forward-passed`` at offsets 16 to
  20 only, ``splice-forward-compare`` at offset 1 only, Verification record,
  Inner splice checks), so a change of
  the splicer's or the compactor's timing can move the case out of the
  sweep without any check failing.
* A search on the claimed entry's other chain just after a front claim is
  not checked (Verification record, Cases left open against the first-entry
  limit).
* The walker ladder's log walk on walker 0 passes up to 4 edges slow, and
  at seeds where ``res_ready`` returns after edge 56 it is seen only
  through the result port (Verification record, Walker ladder).
* Timing-dependent interleavings are reached by offset sweeps, not
  exhaustively. The message and pipeline models cover the protocol itself.
* The read hold check exists only in the watch build. The sign-off bench,
  its gate-level runs and its mutants see ``reset-core-read-reload``'s port
  compare alone, which no RTL that loads ``read_hold`` in one edge can fail,
  since the simulation has no delays.
* ``reset-core-stale-acknowledge`` runs one ``csr_clk`` period besides
  100 MHz, and its grid of 125 ps phases and 100 ps reset delays meets the
  miss of the RTL of 767cdbf in 5 to 15 delays of 8 phases. A window
  narrower than a step of either grid can fall between them.
* ``splice-log-walk-front`` claims with log walks only, one claim at a time,
  without traffic. Log-walk claims mixed with claims of other search kinds,
  or beside appends and searches, are not held to a latency.
* Scan shift is not simulated here, and ``scan_out`` is not checked, because
  the chains exist only in the netlist.
* Counters are not run to their 2^32 wrap.
* Walker counts other than 10 are simulated only in the ``workload`` run of
  ``make bench-walkers``, at 8, 16 and 24, and not in the sign-off build.
  The ``order`` run, given ``+define+UMQ_WALKERS=N`` by hand on the RTL of
  a17571c at seeds 1 to 4, passes at 16 and 24 walkers and fails at 8:
  ``probe-then-receive`` does not get its two receives accepted in
  consecutive cycles, and the watch part of ``ages-wrap`` finds no round
  that held a claim back on a position behind the oldest end. Both are
  checks whose offers are timed for 10 walkers; the run's result checks
  pass. This miss is listed, not mended.
* Register reads during traffic are held to bounds, not exact values, and
  RECLAIMED only to at most the headers accepted, since the compactor's
  timing is not specified.
