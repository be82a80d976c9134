Verification
============

The block is verified at its top level by one self-checking testbench,
``pleat_umq_tb``. It drives the four interfaces as a host and a receive
pipeline would, and it checks every result, every port rule and every
register read against a transaction-level reference model. Both are written
from the Interface and Register port chapters alone. The testbench overrides
no parameter (it runs with the RTL's own ``WALKERS``), uses no DPI and writes
no file. As the sign-off command builds it, it reads no signal inside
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
``tb/umq_crossing_tests.svh``   the log-walk splice rounds of ``compact``, the
                                register reads across a core reset of ``reset_core``
                                and the read hold check of the watch, included after it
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
simulator. This changed the stimulus of every run, so figures measured
before it are not comparable draw for draw.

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
   * - tail lookup of ``u_append`` (``prepare_to_stage``,
       ``forward_source_hit``, ``source_passed``, tail reads issued,
       ``source_scrubbed``, and the same for tags) and the bucket
       memories' tail rows
     - the tail filter check (below), a count of skipped tail reads, and a
       record of each append's tail decision by sequence number for
       ``append-tail-filter-blocks`` and ``scrub-holds-append``
   * - walker sequence compares (``snap``, ``current_seq``, ``next_seq``,
       ``frontier_read``, ``position``, and the compare results
       ``log_next_ready``, ``next_in_snap``, ``snapshot_linked``,
       ``end_position`` and ``log_wait_hop``), ``oldest_seq`` and
       ``header_seq``
     - the live window check (below)
   * - scrub state of ``u_bucket`` (``scrub_locked``, ``scrub_state``,
       ``scrub_stale``, ``scrub_row``) and both memories' write ports
     - the scrub race check (below), a count of the scrub's zero writes,
       and a count of the races, which ``scrub-holds-append`` reads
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
checked. On the RTL none fails in the thirteen runs at seeds 1 to 8 (752,983
compares over the thirteen at seed 1) or in ``wrap`` at seed 1 (16,646,648
compares across the 20-bit wrap). The check was seen to fail on a copy of
``rtl/`` in the build folder, never committed, whose ``earlier`` function in
``umq_walker.v`` compares 10 bits instead of 12 (``$signed(a[9:0] -
b[9:0])``). The ``full`` run at seed 1 ends in ``BENCH FAIL``, and the check
fires two edges before the scoreboard's first error::

   live window: walker 0 compares next entry 57 with 582 (answer 0), window 0 to 583

It is part of the watch, because the sign-off command's bench may not reach
inside ``dut`` and is also built against the netlists, which have no walker
signals. It runs in every run in the simulator, ``wrap`` included. Verilator
accepts it in a lint of ``tb/bench.f``.

The tail filter check fails when an append takes its source or tag tail as
not live without a read (``source_passed`` or ``tag_passed`` set and no
forward hit) while the memory's tail row for that chain holds a live word.
A word is live when its valid bit is set and its sequence number lies less
than ``prepare_seq - oldest_seq`` above ``oldest_seq`` (modulo 2^20), which
is the append unit's own test, taken at the lookup. A tail row is written
only by appends, and a tail write still open at the lookup belongs to one
of the last eight appends, whose tail is forwarded and is not checked. The
check was seen to fire on two forced cases. ``+force=tail_filter`` sets
``source_passed`` for one lookup whose source tail is live, and
``+force=tail_filter_tag`` does the same with ``tag_passed``. The ``append``
run then ends in ``BENCH FAIL`` with, at seed 1::

   tail filter: append 619 skips the read of source tail 599, which is live
   tail filter: append 615 skips the read of tag tail 604, which is live

The scrub race check fails when a memory takes a write to the row that the
scrub holds, other than the scrub's own, from the cycle in which the scrub
checks a word that it has read as stale until its zero write is served. The
zero write would erase that write. It fails on the append unit of 003ce7e
and on a copy without the scrub hold (``scrub-holds-append``, below), and on
no run of the RTL.

The read hold check fails when ``read_hold`` changes less than one
``core_clk`` period before a ``csr_clk`` edge that loads ``read_data`` from
it (``finish`` high for a read, outside a port reset), or in that edge's own
time step, which the simulator may order after the edge. The path from
``read_hold`` to ``read_data`` is held to one core period with hold cut,
which is safe only for a word launched more than a period before the
capture. The watch prints the loading edges checked. On the RTL of 767cdbf
the check fires in the ``reset_core`` run alone, 31 times at seed 1, in
``reset-core-read-reload`` and ``reset-core-stale-acknowledge`` (below)::

   read hold: read_hold changed 208 ps before the csr_clk edge that loads read_data, within a core_clk period (1250 ps)

Runs
----

Each run starts with both resets and is selected by ``+test=NAME``.
Cycle counts are for ``core_clk``, rounded, from ``make bench`` on commit
d17497a at seed 1 (``FIGURE cycles``), except that of ``compact``, which is
from the testbench of 5356ff4 at seed 1, that of ``splice``, which is from
the testbench of 17e1482, that of ``append``, which is from the
testbench of c01fe82 at seed 1, that of ``full``, which is from the
testbench of 84cd5ef at seed 1, that of ``reset_core``, which is from the
testbench of b467aee at seed 1, and those of ``workload`` and ``latency``,
which are from the present testbench on the RTL of 03f1a94 at seed 1.
Without ``UMQ_WATCH`` the ``append`` run leaves out ``scrub-holds-append``
and takes 25,750 cycles. The check's
rounds on tail rows and on the tag memory (testbench of 27764c0) made the
run about 23,100 cycles longer, from 36,918 to 60,054 at seed 1.

================  ========  ===================================================================
Run               Cycles    Content
================  ========  ===================================================================
``workload``      64,100    2,600 headers offered back to back in five patterns of 400
                            (sparse chains, dense chains, both old tails in the new slot's
                            bank with different slots, equal source and tag tails, colliding
                            keys), each claimed by a receive 4 to 40 cycles after acceptance
                            with a random search kind, plus probes of recent headers and
                            reserved ops. Counter reads during traffic, exact counters and an
                            empty log at rest. Then three rounds of 128 headers into an empty
                            log with the same searches, each header on a source chain and a
                            tag chain of its own (one-entry chains), the hop phase (below),
                            and the sustained receive workload on one chain and on random
                            keys (below), in checks ``append-one-chain``,
                            ``append-one-chain-receives`` and ``append-random-keys``.
                            Prints ``append_interval_cycles``, its parts,
                            ``hop_rate_per_bank`` and, in the simulator, the append interval
                            of each pattern with room in the log and the tombstones stepped
                            over.
``latency``       16,300    Appends at full rate on chains 112 to 127 while single searches
                            run on other chains: 54 first-entry matches on fresh source and
                            tag chains and on the log's oldest entry, then probes at depths 0
                            to 7 of six chains, then a lone walker on a chain held in bank 0.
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
``order``         7,200     Two receives on one key 1 to 6 cycles apart on a busy bank, in
                            three pairings of search kinds, then a probe; a probe ahead of
                            a receive; a source search and a younger tag search on one entry;
                            the ``ages-wrap`` sweep of 64 rounds (Protocol models chapter).
``append``        60,100    300 appends with both tails in the new slot's bank, 300 with
                            equal tails, 300 beside a source probe every cycle, and a
                            search through a bank-0 tail to a new slot in bank 1 while bank 2
                            takes tombstone writes, at 10 offsets. Prints the append interval
                            of each of the three patterns in the simulator. Then the tail
                            filter check ``append-tail-filter-blocks`` and, in the
                            simulator, ``scrub-holds-append`` (below). Then 400 appends on
                            dense random chains beside searches, ``R2-dense-chains``
                            (Bank and compactor mutants on 514853c).
                            ``+test=append +check=NAME`` runs either alone.
``compact``       80,500    A receive emptying a one-entry chain and a header extending it at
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
                            ``waiting-tail`` (Mutation results on 514853c).
``pending``       18,700    A header and its receive a cycle apart either way and in the same
                            cycle, for three search kinds; receives of headers waiting behind
                            a FIFO backlog. Then the claimed-append sweep (below).
``full``          150,800   The log filled behind a live oldest header: 1,032 headers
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
                            (below) and ``log-walk-fifo`` (below). The cycle count is
                            from the testbench before ``log-walk-fifo``, which takes
                            the run to 187,206 cycles at seed 1.
``reset_core``    95,100    A core reset alone, with STATUS read during the bucket sweep
                            (ready bit clear), then in traffic at nine phases (each port
                            offered and ready, just transferred, and offered but not ready),
                            with a header and its receive offered from the first cycle after
                            release; register accesses across a core reset at six points.
                            Then a SCRATCH read across a core reset of 13 to 16 ns, in
                            check ``reset-core-read-reload``, and an ID read with a HEADERS
                            read behind it at ``csr_clk`` 2,630 ps across a one-cycle core
                            reset, in check ``reset-core-stale-acknowledge`` (both below).
``reset_csr``     2,400     A register reset alone with an access in the first cycle after
                            release and one offered during the reset, then during an access
                            (waiting, in the acknowledge cycle, just after), with core traffic
                            running.
``backpressure``  5,600     ``res_valid`` rising with ``res_ready`` low, requests stopping
                            while results are held (at most ``WALKERS`` + 2 accepted), then
                            random and long stalls in traffic.
``registers``     10,500    ID, STATUS, CONTROL, SCRATCH, unmapped addresses, writes to
                            read-only registers, five accesses back to back, counter bounds
                            during traffic, exact counters at rest and the counter clear.
``random``        18,000    Random headers and requests on a small key pool, up to four
                            requests queued, ``res_ready`` random and held low for long
                            stretches (so that every walker fills up), one core reset at a
                            random phase; ``+seed=N``.
``splice``        277,900   The 16 splice rounds beside traffic, in checks
                            ``splice-front-traffic`` and ``splice-behind-claimed-live-traffic``,
                            then the inner splice rounds (below) without and with traffic, the
                            unwalked-chain rounds, the back-to-back claims, the head claim
                            queued behind inner claims, the claims queued past their
                            predecessor and the claim bursts beside traffic, in check
                            ``claim-queue-burst-traffic`` (all below). Prints the tombstones
                            stepped over in the traffic rounds. Not in the sign-off list.
                            ``make bench`` runs it.
================  ========  ===================================================================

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
limit is counted from that transfer instead (Failing checks).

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
its header within 4,000 cycles. A trace of the splicer on a scratch copy of
the RTL (signals printed from ``umq_splice.v``, not committed) showed, in
round 3 at seed 1, C's job taken with the oldest end on X, its rewrite
offered for L's slot, and FIFO header 1 in that slot already linked to FIFO
header 2.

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

The inner splice checks were seen to fail on two copies of ``rtl/`` in the
build folder, made from the RTL of f95868d and never committed. On the first
the splicer makes no inner splice (``claim_source_inner`` and
``claim_tag_inner`` tied low in ``umq_splice.v``). On the second the bank
writes a spliced next pointer one slot too far (``splice_value`` plus 1 where
the update engine takes it in ``umq_bank.v``). The whole ``splice`` run was
run on the first copy, and each sweep alone on the second, in the simulator
as ``make bench`` runs it (the ``bench_run`` command of ``tools/tools.mk``) with
``+test=splice`` at seed 1, from a copy of ``tb/bench.f`` whose library folder
names the copy.

=====================================  ======================  =====================  ===========
Check                                  No inner splice         Pointer one slot on    RTL
=====================================  ======================  =====================  ===========
``inner-splice-walked``                0 of 16                 round 0 lost a header  16 of 16
``inner-splice-walked-tag``            0 of 16                 not reached            16 of 16
``inner-splice-walked-traffic``        0 of 16                 round 0 lost a header  9 of 16
``inner-splice-walked-tag-traffic``    0 of 16                 not reached            8 of 16
``inner-splice-unwalked``              360 of 360 (passes)     37 of 39 searches,     360 of 360
                                                               round 1 missed
=====================================  ======================  =====================  ===========

On the first copy A and B answer 2 edges late for each claimed entry, for
example::

   CHECK inner-splice-walked failed: 0 of 16 rounds on source chains, 1 to 4 entries claimed by receives that walked past a live front entry L, 0 to 3 spacers, 40 cycles after the last claim: the next live entry within 10 edges and the one after within 12

``inner-splice-unwalked`` passes on the first copy, as it must, since without
inner splices every next pointer is the one written by its append. On the
second copy source and tag searches behind a rewritten pointer miss::

   inner splice, unwalked chain: probe source search 23 returned found 0, expected entry 6
   CHECK inner-splice-unwalked failed: 37 of 39 searches by source, tag, key and context in 2 of 16 rounds, on a source and a tag chain whose entries were claimed behind a live front entry through either chain while headers were appended behind both, return the oldest live match

The three checks added with the testbench of 17e1482 were each run alone
(``+test=splice +seed=1 +check=NAME``) on copies of ``rtl/`` in the build
folder, made from the RTL of d63c309 (that of 646bdf6) and never committed,
and on the RTL of the parent of 646bdf6. The simulator ran as ``make bench``
runs it, held to one thread, from a copy of ``tb/bench.f`` whose library
folder names the copy.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Copy
     - Result on it
   * - ``inner-splice-back-to-back``
     - no predecessor step-back (``pred_hit`` held at 0 in ``umq_splice.v``)
     - 106 of 112: A 12 and B 14 edges with 2 to 4 claims on consecutive
       edges, on source and tag chains
   * - ``inner-splice-queued-other``
     - RTL of the parent of 646bdf6 (an inner job held the splicer until
       its rewrite was written)
     - passes, 8 edges from offset 16 on
   * - ``inner-splice-queued-other``
     - each take followed by 3 cycles in which no claim is taken
     - passes, 8 edges from offset 24 on
   * - ``inner-splice-queued-other``
     - each take followed by 4 cycles in which no claim is taken
     - fails, 10 edges at every offset from 0 to 28
   * - ``inner-splice-queued``
     - the same, with no queued claim forwarded (``queue_hit`` held at 0)
     - fails, 10 edges at every offset from 0 to 28
   * - ``inner-splice-passed``
     - the rewrite register's log test removed (``head_in_log`` set to
       ``head_valid``)
     - fails in round 3 (source chains, with X): the source probe and a
       later receive of FIFO header 2 return no match, the log never
       empties, and the watchdog ends the run

On the RTL ``inner-splice-queued`` answers in 8 edges at every offset and
``inner-splice-queued-other`` from offset 8 on. The walked chain is held at
every offset because a search that starts while a queued claim's head move
is pending is given the moved head (Microarchitecture, Splicer), so a slower
splicer alone cannot make ``inner-splice-queued`` fail. The parent of 646bdf6
and the copy with 3 idle cycles after each take also meet the bound of 24,
so the check shows the documented bound and not the RTL's margin under it,
which the two figures give. On the copy without the log test the corrupted
round prints::

   claim queued past its predecessor: FIFO header 2 source probe found 0, not the header
   ERROR cycle 55437 time 69295625: id 176 op 0: expected found 1 header 623b6514f593a94d797c31a5c132dcc0 (sequence 4122), got found 0 header 00000000000000000000000000000000

The splice rule checks and ``P4-front-claim-reclaim`` were each run alone
(``+check=NAME``) on a copy of ``rtl/`` in the build folder with one rule
relaxed in ``umq_splice.v``, or with mutant 104 in ``umq_compact.v``. Every
one ends in ``BENCH FAIL`` on its copy, and ``make bench`` on commit 21f6e01
passes on the RTL. The copies were made from the RTL of that commit and were
not committed. ``splice-forward-compare`` was run in the same way on a copy
of the RTL of 09eaf8d, and ``make bench`` on that commit passes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Relaxed copy
     - Result on it
   * - ``splice-walked-flag``
     - ``source_at_head`` and ``tag_at_head`` also true for the chain that
       the walker walked (head written for a claim loaded by a hop)
     - round 0 missed: the T1 receive returns nothing
   * - ``splice-other-compare``
     - ``source_check`` and ``tag_check`` set when the head read returns,
       without the compare
     - round 2 missed: the tag receive returns header 2
   * - ``splice-forward-compare``
     - ``job_hit`` without ``tag_match`` and ``source_match``, so
       ``forward_hit`` is set from a returning head read without the
       compare
     - offset 1 missed: the tag receive returns header 2
   * - ``splice-passed``
     - ``job_kept`` held at 1 and no claim dropped (``drop_claim`` 0)
     - round 5 (5 claims ahead) missed: the receive for T returns nothing
   * - ``splice-forward-passed``
     - queued claims forwarded without the distance check against the
       oldest end
     - round 16 missed: the receive for T returns nothing
   * - ``P4-front-claim-reclaim``
     - mutant 104 (``splice_source_row != source_index``)
     - 29 of 35 within 8 edges, worst 10, also in the whole ``compact`` run

On the copies the runs print, for example::

   CHECK splice-walked-flag failed: round 0 missed, 0 passed before it, of the receives for tag T1, 0 to 20 edges after a receive for T0 claimed the entry behind T1's on their shared tag chain, return the T1 header
   CHECK splice-other-compare failed: round 2 missed, 2 passed before it, of the tag receives, 0 to 20 edges after a source receive claimed the second entry of their tag chain, return the first
   CHECK splice-forward-compare failed: offset 1 missed, 3 passed before it, of the tag receives, -2 to 6 edges from the transfer of a source receive's claim of the second entry of their tag chain, return the first
   CHECK splice-passed failed: round 5 missed, 5 passed before it, of the rounds with 0 to 7 claims queued ahead of a claim that the oldest end passes: a later receive for its tag returns the header appended behind it
   CHECK splice-forward-passed failed: round 16 missed, 15 passed before it, of the receives for the tag of a claim queued behind 7 others, 1 to 24 edges after the next claim, return the header appended behind both
   front claim beside a reclaim, claim -1 edges after the oldest's: edges by offset 0 to 4: 8 8 10 10 10
   front claim beside a reclaim, claim 1 edges after the oldest's: edges by offset 0 to 4: 8 10 10 8 8
   front claim beside a reclaim, claim 2 edges after the oldest's: edges by offset 0 to 4: 8 10 8 8 8
   CHECK P4-front-claim-reclaim failed: 29 of 35 receives for the next live entry of a source chain, 0 to 4 edges after the transfer of a claim of its first entry made -3 to 4 edges from a claim of the oldest entry on other rows, answer within 8 edges, worst 10

Each was run in the simulator as one run of ``make bench`` is (the
``bench_run`` command of ``tools/tools.mk``) with ``+test=compact
+check=NAME``, from a copy of ``tb/bench.f`` whose library folder names the
relaxed copy. On the RTL all six
checks pass at every offset, and ``P4-front-claim-reclaim`` answers after 8
edges in all 35 rounds.

``splice-other-compare`` and ``splice-forward-compare`` also fail each
other's copy, made from the RTL of 09eaf8d. ``splice-other-compare`` misses
at offset 1 on the copy whose ``job_hit`` has no compare, and
``splice-forward-compare`` misses at offset 2 on the copy that sets
``source_check`` and ``tag_check`` without the compare.

The two inner splice rule checks were run alone in the same way
(``+test=compact +seed=1 +check=NAME``) on copies of ``rtl/`` in the build
folder made from the RTL of 646bdf6, which 6f68708 still has, and never
committed. Each copy relaxes one rule of the Protocol models chapter.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Relaxed copy
     - Result on it
   * - ``inner-splice-in-log``
     - ``head_in_log`` tied to 1 in ``umq_splice.v`` (M24)
     - fails: FIFO header 2's source probe finds nothing, and the log
       never empties
   * - ``inner-splice-in-log``
     - ``pred_distance != 10'd0`` removed from ``head_in_log`` (M25)
     - passes
   * - ``inner-splice-link-merge``
     - a splice rewrite in ``umq_bank.v`` merged into a zero word instead
       of the recent or read word (M26)
     - fails in round 0: N is not found by tag
   * - ``inner-splice-link-merge``
     - no takeover of a rewrite in its write phase, and ``select_splice``
       not held back by waiting tombstones and links (M27, first form)
     - passes
   * - ``inner-splice-link-merge``
     - a rewrite taken over in its write phase writes its old merged word
       when it starts again on the same row (M27, second form)
     - fails in round 1: N is not found by tag

On the M26 copy the run prints::

   inner-splice-link-merge: N tag probe found 0, not the header
   inner-splice-link-merge round 0 (source chain walked, N 2 edges from the claim, 4 probes) lost a header

Neither passing copy has a fault that the ports can show. Without the margin
the stale write lands in a slot that the oldest end has just freed, and the
append that reuses the slot writes the whole pointer word after it. In the
first form of M27 the rewrite is written before the link reads the word, so
the link still merges into it. The Protocol models chapter (Checks for the
inner splice) gives the reasons in full and the offsets at which each
failing copy loses N.

Four checks in ``compact`` cover the splicer's claim path as changed by
9c7b296, 89bd714 and 767cdbf. They read no signal inside ``dut``, so the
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

Each check was run alone at seed 1 on a copy of ``rtl/`` in the build folder
with one fault, made from the RTL of 767cdbf and never committed, in the
simulator as ``make bench`` runs it, held to one thread. On the RTL all four
pass in the whole ``compact`` run at seeds 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Copy
     - Result on it
   * - ``claim-queue-burst``
     - ``claim_room`` tied to 1 in ``umq_splice.v``, so a claim that finds
       the queue full is dropped again
     - fails, 164 of 288 probes within 8 edges, the rest after 10
   * - ``claim-queue-burst-traffic``
     - the same
     - fails, 112 of 288 probes within 8 edges, the rest after 10
   * - ``claim-queue-lone-receive``
     - a queue that has been full grants no claim until it has drained to
       four entries (a register that holds ``claim_room`` low)
     - fails, 6 of 8 receives within 8 edges, two after 16
   * - ``claim-queue-lone-receive``
     - ``claim_room`` only while the queue is empty
     - passes, because the burst itself is then held back and the queue
       is short at its end
   * - ``splice-front-claimed-path``
     - the no-predecessor terms removed from ``source_at_head`` and
       ``tag_at_head``
     - fails, 36 of 72 probes within 8 edges, F after 10 in every round
   * - ``inner-splice-bank-rewrites``
     - the job hold of 89bd714 taken out of the source and tag check
       states, so a rewrite that finds both registers taken is dropped
     - fails, 80 of 96 probes within 10 edges, the rest after 12

On the copies the runs print, for example::

   claim burst, round 0 (12 claims): source probe of the entry behind claim 10 found 1 after 10 edges (limit 8)
   CHECK claim-queue-burst failed: 164 of 288 probes of the entry behind each of 12 to 24 heads claimed by receives offered back to back, each claim reading its other chain's head, answer within 8 edges on both chains
   claim burst, round 3 (24 claims): lone receive 5 edges after the last result answered after 16 edges (limit 8)
   CHECK splice-front-claimed-path failed: 36 of 72 probes of F and Y, the first live entries of source or tag chains W and V after receives claimed E1 on W, X on V 0 to 2 edges later and E2 on W 1 to 6 edges after E1, answer within 8 edges, worst 10
   three rewrites on one bank, round 31 (tag chains, bank 3, 24 probes): A of chain 2 found 1 after 12 edges (limit 10)
   CHECK inner-splice-bank-rewrites failed: 80 of 96 probes of A, behind a live L on source or tag chains after three receives on consecutive edges claimed the entry behind each L, every L in one bank, with 0 to 24 key probes of the L holding that bank, answer within 10 edges, worst 12

A monitor of the splicer on a scratch build showed that the stimulus of
``inner-splice-bank-rewrites`` reaches its case: at seed 1 a job waited with
both of its bank's rewrite registers taken in 192 cycles on the RTL, and 16
rewrites were dropped on the copy. The four checks add about 24,600 cycles
to ``compact`` at seed 1 (103,710 against 79,134), and
``claim-queue-burst-traffic`` about 20,700 to ``splice`` (281,070 against
260,414).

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
the check alone. The RTL of 767cdbf starts no splice job for a claim from a
log walk (Microarchitecture, Splicer), and there the check fails at seed 1
with L after 10, 12 and 14 edges for 1, 2 and 3 claims, on both chains,
with and without spacers::

   log-walk claims with 0 spacers: edges by source and by tag for each count of claims: 1: 10 10 2: 12 12 3: 14 14
   CHECK splice-log-walk-front failed: 0 of 12 probes of L by source and by tag, behind 1 to 3 entries of its key claimed one at a time by receives with both wildcards while a live header of another key holds the oldest end, 500 idle cycles after the last claim, answer within 8 edges, worst 14

The check adds about 3,900 cycles to ``compact`` at seed 1 (107,630 against
103,710).

With the splicer's claim monitor (``sim/splice_monitor.sv``, as ``make
splice-figures`` adds it), the ``splice`` and ``workload`` runs on the RTL of
767cdbf drop no claim at the claim queue at seeds 1 to 8, of 23,818 to
23,946 and 3,624 claims per run, and both end in ``BENCH PASS`` at every
seed. The held claims cost no latency figure. The ``latency`` and
``workload`` runs give the same figures at seeds 1 to 8 on the RTL of
d04176c and of 767cdbf, with the testbench of d04176c, except the append
interval and one case that the interface allows.

==================================  ==================  ==================
Figure, seeds 1 to 8                RTL of d04176c      RTL of 767cdbf
==================================  ==================  ==================
``first_hit_latency_cycles``        8                   8
``extra_hop_cycles``                2.00                2.00
``hop_rate_per_bank``               1.011               1.011
``append_interval_cycles``          3.588 to 3.699      3.287 to 3.423
``R4-claimed-bank``, third first    8                   8, and 9 at seeds
hop in consecutive cycles                               1 to 3
==================================  ==================  ==================

The third first hop in consecutive cycles can lose a cycle to an append
access that the first two delayed, which the interface chapter (Performance)
allows, and ``R4-claimed-bank`` holds it to 9.

The append unit skips the tail read of an append whose chain's last tail
write lies in a 64-entry block 1 to 15 blocks behind the oldest entry's
(sequence bits 10:6). ``append-tail-filter-blocks``
places a chain's last tail at chosen distances from the oldest end and
appends one entry N on the chain. Live anchors hold the oldest end at a
known entry, every other header is a filler on chains 0 to 63 that a
receive claims 20 cycles after acceptance, and the oldest end's position is
read from STATUS before N is sent. At least eight appends lie between each
tail and its N, so that no tail is forwarded.

=======================================  ======================  ===========
Last tail of N's chains                  Block lag (mod 32)      Tail read
=======================================  ======================  ===========
the oldest entry (anchor A1)             0                       made
claimed, one entry behind, same block    0                       made
live, one entry ahead, next block        31                      made
live, 600 entries ahead                  22                      made
live, 1,000 entries ahead (log nearly    16                      made
full)
claimed, one entry behind, across a      1                       skipped
block boundary
claimed, 15 blocks behind                15                      skipped
claimed, 16 blocks behind                16                      made
dormant for 2,122 appends                1 (33 blocks)           skipped
dormant for 2,058 appends                0 (32 blocks)           made
source tail one block behind, tag tail   1 and 0                 skipped and
on the oldest entry (anchor A2)                                  made
source tail on A2, tag tail one block    0 and 1                 made and
behind                                                           skipped
=======================================  ======================  ===========

Every live entry of the placed chains (anchors, live tails and each N) is
then probed alone by source and by tag, with keys of its own, and must be
found. A skipped live tail would make N the chain's head and lose every
entry before it, and a lost link would lose N. In the simulator the check
also compares each N's recorded decision in both memories with the rule
above: forwarded (never here), skipped or read, and linked behind a live
tail or not. A part in which an entry is lost ends the check, because the
lost entry is never reclaimed. The check runs in the sign-off build too,
without the decision compare.

``scrub-holds-append`` covers the hold of an append whose chain index the
scrub holds, on each of the four row kinds of the bucket memories. A round
waits until the scrub has at least 200 cycles left on its timer, takes the
word that it will visit next, and works on that word's chain index in both
memories. The scrub locks the word two edges after its timer reaches 511,
reads it, and writes it as zero when it is stale. The round's entry N is
accepted -7 to 2 cycles from that lock. In the forwarded rounds the chain's
last tail T is appended 150 cycles before the lock and claimed at once, so
that T is reclaimed but still in the forward table when N looks up its tail.
In the filtered rounds T was appended, with the tails of the round's other
words, before a padding that moves the oldest end into a later block, so
that the filter skips the read. Once the scrub has moved on, ten appends on
other chains take N out of the forward table, and a second entry M is
appended on N's chains. M so reads N's tail rows, and a tail row that the
scrub erased makes M a new head and loses N. The probes start once the
append unit is idle. N and M must each be found by source and by tag, and
they are then claimed by log walks on the round's own context, which reach
them even when a chain has lost them.

The scrub reaches the source tail rows only after about 66,000 cycles and
the tag memory after about 132,000, so only the source head rounds take the
words that the scrub visits on its own. For the other three row kinds the
testbench deposits the word (``scrub_word``) and the timer
(``scrub_timer``) of ``u_bucket`` while the scrub waits, so that it visits
the chosen word 205 cycles later. The bucket controller changes both only
at its own edges, so the deposit stands until that visit.

==============  =================  ==============  ======================
Row kind        Scrub words        Chain indices   Scrub moved
==============  =================  ==============  ======================
source head     next 20 visited    as visited      no
source tail     158 to 167         30 to 39        yes
tag head        316 to 325         60 to 69        yes
tag tail        474 to 483         90 to 99        yes
==============  =================  ==============  ======================

Each row kind has ten forwarded and ten filtered rounds, 80 in all. The
check fails when a probe misses, when the watch's scrub race check fires
during a round, when an N is not accepted at its planned cycle, or when a
row kind lacks a forwarded or a filtered round in which N stood in the tail
stage while the scrub held its index. It runs only in the simulator,
because it reads and moves the scrub. At seeds 1 to 3 the natural rounds
visit words 48 to 69, and in every row kind the rounds at offsets -3 to -1
meet the lock with both tail kinds.

The two checks were run alone (``+test=append +seed=1 +check=NAME``) on
copies of ``rtl/`` in the build folder, never committed, in the simulator as
``make bench`` runs it (the ``bench_run`` command of ``tools/tools.mk``),
held to one thread, from a copy of ``tb/bench.f`` whose library folder names
the copy. The copy of 003ce7e takes ``umq_append.v`` from that commit, with
two unused wires ``source_passed`` and ``tag_passed`` tied to 0 added so
that the watch compiles. The append unit of 003ce7e has no filter, so 0 is
its behaviour.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Copy
     - Result on it
   * - ``append-tail-filter-blocks``
     - sign bit removed from the tag lag test (``tag_passed =
       (tag_lag != 5'd0)``)
     - fails in the first part: 15 of 18 probes, 2 of 5 decisions
   * - ``append-tail-filter-blocks``
     - blocks of 32 entries (sequence bits 9:5) in the block table and the
       oldest block
     - fails in the first part: 16 of 18 probes, 4 of 5 decisions (the
       tail 600 entries ahead is skipped)
   * - ``append-tail-filter-blocks``
     - sign bit removed from both lag tests
     - run fails before the check ends (below)
   * - ``scrub-holds-append``, source head rows only (testbench of
       972fcc5)
     - ``umq_append.v`` of 003ce7e
     - fails: forwarded rounds at offsets -3 and -2 lose N and M, 76 of 80
       probes; filtered rounds read their tail and pass
   * - ``scrub-holds-append``, source head rows only (testbench of
       972fcc5)
     - RTL with ``!source_scrubbed`` and ``!tag_scrubbed`` removed from
       ``source_ready`` and ``tag_ready``
     - fails: both kinds lose N and M at offsets -3 and -2, 72 of 80
       probes
   * - ``scrub-holds-append``, four row kinds (testbench of 27764c0)
     - RTL with ``!source_scrubbed`` and ``!tag_scrubbed`` removed from
       ``source_ready`` and ``tag_ready``
     - fails on every row kind: with both tail kinds the rounds at offsets
       -3 and -2 race, 16 races in all, and lose probes, 296 of 320 (N
       and M by source or tag on head rows, N on tail rows)

On the copies the runs print, for example::

   CHECK append-tail-filter-blocks failed: 16 of 18 probes by source and by tag find their entry on chains whose last tail lies at, 1 behind, 1, 10 and 16 blocks ahead of, and 1, 15 and 16 blocks behind the oldest entry, or dormant 32 and 33 blocks; 4 of 5 appends take the planned tail decision in both memories, 0 tail reads skipped and 10 made
   ERROR cycle 2875 time 3593125: scrub race: source row 4 written with 0010000d between the scrub's read and its zero write
   ERROR cycle 2920 time 3649375: id 29 op 1: expected found 1 header 0d646f0c5448e61e0c1478211d7bc84e (sequence 13), got found 0 header 00000000000000000000000000000000
   scrub hold, forwarded tail: word 4, N accepted -3 cycles from the lock, looked up at 0, held 1 cycles: 2 probes missed
   CHECK scrub-holds-append failed: 76 of 80 probes by source and by tag find an entry appended -7 to 2 cycles from the scrub's lock of its chain's word (scrub words 0 to 20, 20 of 20 source head rows), and the entry after it; 3 of 10 appends with a forwarded stale tail and 3 of 10 with a filtered tail met the lock in the tail stage

So the race of the scrub hold is shown in simulation on the earlier RTL: an
append whose stale tail is forwarded writes the chain's head between the
scrub's read of the stale head word and its zero write, the zero write
erases it, and the new entry and the one linked after it are lost to source
searches.

The copy without the scrub hold was run in the same way with the check of
27764c0, alone (``bench_run`` with ``+test=append +seed=1
+check=scrub-holds-append``, the simulator's seed 1, one thread, from a copy
of ``tb/bench.f`` in the build folder whose library folder names the copy).
It ends in ``BENCH FAIL`` with 41 errors. One round of each row kind prints,
for example::

   ERROR cycle 2875 time 3593125: scrub race: source row 4 written with 00100035 between the scrub's read and its zero write
   scrub hold, forwarded tail: word 4, N accepted -3 cycles from the lock, looked up at 0, held 1 cycles: 2 probes missed, 1 scrub races
   ERROR cycle 13293 time 16615625: scrub race: source row 163 written with 00100182 between the scrub's read and its zero write
   scrub hold, forwarded tail: word 163, N accepted -2 cycles from the lock, looked up at 1, held 1 cycles: 1 probes missed, 1 scrub races
   ERROR cycle 24660 time 30824375: scrub race: tag row 64 written with 00100378 between the scrub's read and its zero write
   scrub hold, filtered tail: word 320, N accepted -3 cycles from the lock, looked up at 0, held 1 cycles: 2 probes missed, 1 scrub races
   ERROR cycle 32690 time 40861875: scrub race: tag row 223 written with 001004c4 between the scrub's read and its zero write
   scrub hold, filtered tail: word 479, N accepted -2 cycles from the lock, looked up at 1, held 1 cycles: 1 probes missed, 1 scrub races
   scrub hold, tag tail rows, filtered tail: by offset -7 to 2 from the lock, 1 in the tail stage while the scrub held its index, 2 lost: 0 0 0 0 2 2 1 0 0 0
   CHECK scrub-holds-append failed: 296 of 320 probes by source and by tag find an entry appended -7 to 2 cycles from the scrub's lock of its chain's word, and the entry after it, in rounds on 20 source head rows (words 0 to 20), 20 source tail rows (words 158 to 167), 20 tag head rows (words 316 to 325), 20 tag tail rows (words 474 to 483); 80 of 80 entries accepted as planned; appends with a forwarded/filtered stale tail that met the lock in the tail stage: 3/3 on source head rows, 3/3 on source tail rows, 3/3 on tag head rows, 3/3 on tag tail rows; 16 scrub races

On a head row the erased head write loses N and M to searches of that
memory. On a tail row the erased tail write is found by M, which reads the
row as empty and becomes the chain's new head, so N is lost. A draft of the
round with eight appends between N and M left N in the forward table at M's
lookup: M was linked behind N, the tail rows raced without a missed probe,
and only the race count failed those rounds. The probes also have to wait
for M's append, since acceptance runs ahead of the append unit by the FIFO.

On the copy with both lag tests without the sign bit, the filter
skips live tails of the check's own fillers first. Their receives miss, the
lost fillers are never reclaimed, and the run ends at cycle 23,892 in
``BENCH FAIL`` (2,216 errors, among them the tail filter check's and the
scoreboard's) before ``append-tail-filter-blocks`` prints its line::

   ERROR cycle 665 time 830625: tail filter: append 82 skips the read of source tail 69, which is live
   ERROR cycle 739 time 923125: id 92 op 0: expected found 1 header 0f0f9f2690daccb7816c8b8172acd3c1 (sequence 92), got found 0 header 00000000000000000000000000000000

On the RTL both checks pass at seeds 1 to 3 in the whole ``append`` run
(``bench_run`` with ``+test=append +seed=N`` and the simulator's seed set to
N, one thread, testbench of c01fe82), and the run ends in ``BENCH PASS``
after 60,054, 59,982 and 59,494 cycles::

   CHECK append-tail-filter-blocks pass: 34 of 34 probes by source and by tag find their entry on chains whose last tail lies at, 1 behind, 1, 10 and 16 blocks ahead of, and 1, 15 and 16 blocks behind the oldest entry, or dormant 32 and 33 blocks; 12 of 12 appends take the planned tail decision in both memories, 8 tail reads skipped and 16 made
   CHECK scrub-holds-append pass: 320 of 320 probes by source and by tag find an entry appended -7 to 2 cycles from the scrub's lock of its chain's word, and the entry after it, in rounds on 20 source head rows (words 49 to 69), 20 source tail rows (words 158 to 167), 20 tag head rows (words 316 to 325), 20 tag tail rows (words 474 to 483); 80 of 80 entries accepted as planned; appends with a forwarded/filtered stale tail that met the lock in the tail stage: 3/3 on source head rows, 3/3 on source tail rows, 3/3 on tag head rows, 3/3 on tag tail rows; 0 scrub races

The first line is the same at each seed. The second is the same at seed 2
and reads source head words 48 to 68 at seed 3, with the same counts.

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
the capture window. A copy of ``rtl/`` in the build folder, never committed,
whose ``read_hold`` loads its upper half one core cycle after its lower
half, fails the port compare in 36 of 61 reads with 0xA5A50000.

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

On the RTL of 767cdbf both checks fail at seed 1. A SCRATCH read returns 0
at reset lengths up to 14.55 ns and the old value from 14.6 ns, and from
13.35 to 14.55 ns the core's second execution of the read reloads
``read_hold`` 208 ps before the edge that loads ``read_data``. In 89 of the
1,320 pairs, in 8 of the 10 phases, HEADERS completes two edges after its
offer on the acknowledge of the core's second execution of the ID read,
mostly with 0x504C0001::

   read across a core reset: read_hold changed within a core_clk period before the edge that loads read_data at lengths (ps) 13350 13400 13450 13500 13550 13600 13650 13700 13750 13800 13850 13900 13950 14000 14050 14100 14150 14200 14250 14300 14350 14400 14450 14500 14550
   stale acknowledge, ID offer 753 ps after a core_clk edge, core reset 5340 ps after it: ID 504c0001 after 5 edges, HEADERS 504c0001 after 2 edges (expected 00000000, at least 4 edges each)
   stale acknowledge, ID offer 753 ps after a core_clk edge: 15 trials missed, core reset (ps after the offer) 5340 to 6740
   CHECK reset-core-stale-acknowledge failed: 1231 of 1320 pairs of an ID read and a HEADERS read right behind it, at csr_clk 2630 ps and core_clk 1250 ps, with the edge that takes the ID offer 3 to 1128 ps after a core_clk edge and core_rst_n low for one core period from 40 to 13140 ps after that edge, return their own register's value at least 4 csr_clk edges after their offer

The two sweeps take the ``reset_core`` run from 15,158 to 95,071 cycles at
seed 1 in the simulator, and from 0.3 s to about 1.8 s in Verilator, where
the twelve sign-off runs then take about 10 s together.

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

=====================================  ==================================  ==========================================
Part                                   Headers                             Also printed as
=====================================  ==================================  ==========================================
steady state                           100 to 2,599 of the workload        ``append_interval_steady_cycles``
each of the five patterns              40 to 399 of its block of 400
each of the three one-entry rounds     16 to 127 of the round
one chain                              appends 500 to 4,000                ``append_interval_one_chain_cycles``
random keys                            appends 300 to 2,300                ``append_interval_random_keys_cycles``
=====================================  ==================================  ==========================================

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
broadcast. It fails on the RTL of 7ed1489 (16 scoreboard errors at seed 1), where the read
ahead ignored the snapshot. None of the three checks enters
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

The figures below come from the simulator: ``make bench`` on commit d17497a,
and the ``workload`` and ``append`` runs on 16bdf49 (the tail filter) with
its testbench at ``+seed=1``, with the range over ``+seed=1`` to 8. The
intervals with room and the appends that start both chains are those of
16bdf49 at ``+seed=1``.

=====================================================  ========  =======  =======  ==============  ==========  =============
Figure                                                 Run       d17497a  16bdf49  16bdf49,        Intervals   Appends
                                                                                   seeds 1 to 8    with room   starting both
                                                                                                               chains
=====================================================  ========  =======  =======  ==============  ==========  =============
``append_interval_sparse_chains_cycles``               workload  3.515    3.178    3.148 to 3.234  359 of 359  204 of 360
``append_interval_dense_chains_cycles``                workload  2.950    2.930    2.897 to 3.181  359 of 359  0 of 360
``append_interval_same_bank_tails_cycles``             workload  3.223    2.978    2.978 to 3.248  359 of 359  0 of 360
``append_interval_equal_tails_cycles``                 workload  2.451    2.379    2.379 to 2.451  359 of 359  0 of 360
``append_interval_colliding_keys_cycles``              workload  2.497    2.332    2.332 to 2.568  202 of 359  0 of 360
``append_interval_one_entry_chains_cycles``            workload  3.465    2.508    2.417 to 2.631  333 of 333  336 of 336
``append_run_interval_same_bank_tails_cycles``         append    3.896    3.896    3.896           279 of 279  0 of 280
``append_run_interval_equal_tails_cycles``             append    3.183    3.183    3.183           279 of 279  0 of 280
``append_run_interval_beside_source_probes_cycles``    append    3.932    3.753    3.624 to 3.846  279 of 279  44 of 280
=====================================================  ========  =======  =======  ==============  ==========  =============

Every pattern passes on both. On d17497a the colliding keys fill the log,
and over all their intervals they measure 2.969 cycles. The steady-state
part, which was then the whole of ``append_interval_cycles``, is 3.687 there
and 3.688 on 16bdf49 at ``+seed=1`` (3.588 to 3.699 over the eight seeds).

The sign-off command's build in Verilator has no watch, so it gives
``append_interval_cycles`` and its parts but none of the figures with room.
The steady-state part was 3.685 on the RTL of 1fd0f0a (run record of the
splice attempts). The per-pattern figures were last compared with Verilator
on commit 566db48, before the splicer, and every pattern passed there too.

Sustained receive workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained receive workload of the Specification (Budgets, Append rate)
has one search start per append, and every receive names a source and claims
the oldest entry of its chain. The workload run ends with two inputs of that
kind, each from an idle block with headers offered back to back.

* One chain: 4,000 headers of one key (context, source and tag equal, length
  and handle random). Every 4 cycles a receive of the key, with source and
  tag given so that it walks the source chain, is queued for the oldest
  header that no earlier receive named, once that header was accepted more
  than 12 cycles before, unless 4 receives already wait to be offered.
* Random keys: 2,300 headers, each with a random context, source and tag.
  When a header is accepted, an exact-key receive is queued for the header
  accepted 8 before it.

``append-one-chain`` holds the interval over appends 500 to 4,000 of the
first input to 4 cycles, and ``append-random-keys`` the interval over
appends 300 to 2,300 of the second. Receives every 4 cycles claim at most one
header every 4 cycles, so on one chain the log fills once appends outrun
them, and the oldest end then paces appends at the receives' rate.

``append-one-chain-receives`` requires that the receives keep pace. No
receive may be held back because 4 already wait, and each must return the
header that it was queued for within a bound taken from the Interface chapter
(Performance). Its match is the first live entry of the chain once the
entries claimed by older receives are passed. An older receive whose result
was transferred by the edge after this one's acceptance costs nothing,
because its entry is spliced or its pending move is given to the search
start. Every other older receive claims an entry ahead, which this receive
either steps over or shares, and behind the older claim of a shared entry it
is granted in the next cycle. Each such receive therefore costs 2 edges. With
``j`` of them the bound is ``8 + 2j`` edges, and one edge more where ``j`` is
2 or more, because their hops then take the receive's bank pairs in the
cycles before its own beside appends at full rate, where the interface
allows a third search one more edge.

The run prints the range of the one-chain receives' latencies, the number
held back, the mean interval before and after the append at which 1,000
headers are unclaimed, and for random keys the most headers unclaimed.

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

===========================================  ==================  =====  ======================
RTL                                          Per chain search    Worst  Run
===========================================  ==================  =====  ======================
without a splicer                            3.995 (10,172 over  15     ``make bench``, 566db48
                                             2,546 searches)
splicer of 1fd0f0a                           3.676 (9,304 over   15     ``make bench``, d17497a
                                             2,531 searches)
f95868d with inner splices tied off          3.676 (9,304 over   15     ``workload``, 4c61d6d
(scratch copy)                               2,531 searches)
f95868d, inner splices                       3.306 (8,373 over   16     ``workload``, 4c61d6d
                                             2,533 searches)
646bdf6, inner splices as built              3.372               16     ``workload``, 003ce7e
16bdf49, tail filter                         3.432               14     ``workload``, 2f32459
===========================================  ==================  =====  ======================

All are from the simulator. The two rows of 4c61d6d are single ``workload``
runs at seed 1, on the first scratch copy described under Runs and on the
RTL. The rows of 646bdf6 and 16bdf49 are ``workload`` at ``+seed=1``. Over
``+seed=1`` to 8, 16bdf49 gives 3.296 to 3.778. The figure is not checked
against a limit.

The traffic rounds of the ``splice`` run give, at seed 1 with the testbench of
4c61d6d:

==============================================  ====================  ===========
Figure                                          Inner splices tied    RTL of
                                                off (scratch copy)    f95868d
==============================================  ====================  ===========
``splice_traffic_tombstones_per_search``        2.191                 2.164
``inner_splice_traffic_tombstones_per_search``  3.130                 2.843
==============================================  ====================  ===========

Over seeds 2 to 8 on the RTL they range from 2.056 to 2.195 and from 2.805
to 2.947.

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
        sustained receive workload on one chain and     ``append-one-chain``,
        on random keys; idle chain across the slot      ``append-one-chain-receives``,
        wrap and the sequence wrap                      ``append-random-keys``;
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

The sign-off mutation check was run in the sign-off runs of run r10
(``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of beea2ab, the
RTL of 646bdf6 with inner splices), in both configurations with the same
result, and again on commit 260634c, whose ``compact`` run adds the
``inner-splice-walked`` sweeps and the checks ``inner-splice-in-log`` and
``inner-splice-link-merge`` (``signoff run signoff/pleat_umq.toml --only
lock,design,bench,coverage,mutants -j 4`` on a fresh clone, run ``fn6``).
Coverage is 99.8% of lines and 99.0% of branches in both. The release runs
rel2 on commit 7185213 (the RTL of 16bdf49) drew the same mutants. Run
``fn9`` is the same command as fn6 on a fresh clone of commit 6eb6c05, whose
``full`` run adds ``query-empty-log``, and gives 100.0% of lines and 99.3%
of branches. The inner splice changed the RTL, so the mutants drawn differ
from those of rel1, and the numbers below are the check's own.

===================  ========  ========  ========  ========  ========  ====
Draw                 rel1      r10       fn6       rel2      fn9       Bar
===================  ========  ========  ========  ========  ========  ====
all modules          27 of 30  27 of 30  27 of 30  27 of 30  28 of 30  26
control logic        19 of 20  17 of 20  19 of 20  19 of 20  19 of 20  14
===================  ========  ========  ========  ========  ========  ====

Over all modules, mutant 21 (the register reset synchronizer's second stage
inverted) hung ``reset_csr`` and counts as caught, mutant 15 (the pointer
memory's chip enable stuck at 1 at the macro pin) was set aside by the check,
and mutant 23 (a bit of walker 9's predecessor on a snoop restart) was proved
equivalent by the check. In control logic the check's own proof showed
mutants 104 and 110 equivalent. Mutants 90 (the bank's ``splice_wants`` term
inverted, so a rewrite never gets the port) and 105 (a rewrite's leave
condition inverted, so every rewrite is dropped at once) survived r10,
because only the ``splice`` run, which the sign-off bench does not run, saw
the inner splice. Both fail the ``compact`` run's ``inner-splice-walked``
sweeps (0 of 16 rounds on each chain type on scratch copies of the RTL), and
fn6 counts them caught. Four mutants survived fn6 and rel2. In fn9 mutant 17
fails the ``full`` run, and three survive.

======  ============================================  ==========================================
Mutant  Change                                        Outcome
======  ============================================  ==========================================
7       ``umq_append`` link entry 5 valid stuck at 1  equivalent, proved by
        in the tag lock block                         ``make proof-link-pending``
11      ``umq_bucket`` scrub word bit 7 stuck at 1    caught only by ``wrap``,
                                                      ``R8-wrap-revival``, outside the sign-off
                                                      list
17      query arbiter, bit 9 of the first-masked      caught by ``full``, ``query-empty-log``
        term stuck at 0                               (fn9)
109     walker 7's query capture, query-found term    equivalent at the ports
        stuck at 1
======  ============================================  ==========================================

Mutant 7. The lock block of link entry ``e`` is the entry's valid bit ANDed
with terms that each contain one of the entry's pending bits. A pending bit is
set only in the edge that writes the entry valid. The entry is retired only
when each pending bit is clear or its link completes in that same edge, which
clears the bit. A pending bit therefore implies a valid entry, and the valid
term changes nothing in any reachable state. A retired entry keeps its slot
fields, but with both pending bits clear it blocks no lock, so a stale slot
equal to the oldest slot never holds up the compactor. ``make
proof-link-pending`` proves the invariant by induction over the append unit
with free inputs (SymbiYosys, inductive at step 1). The same set-up with a
false assertion fails at step 6, so the proof is not vacuous. The append unit
has not changed since the proof was added. The mutation check's own proof
does not show the mutant equivalent, so the check counts it as a survivor.

Mutant 11. With bit 7 of the scrub word held at 1 the scrub visits only tail
rows, each twice in a pass, and never a head row. Before the sequence wrap
this changes no result. A search compares its head word with the log's
window over all 20 bits, so a stale head reads as an empty chain just as a
zero word does, and the splicer's compare of a head word with a claimed entry
cannot match a number that has left the log. The append unit reads only tail
words, which are still scrubbed. What changes is only when the scrub holds
its lock and writes, because a tail that it has already cleared is not
written again. That can delay a tail read or a compactor lock by a cycle, and
the interface bounds neither, so no run of the sign-off list can catch the
mutant. After the wrap, a dormant chain's head word names a sequence number
that is back in the log. A probe whose head read comes before the reviving
header's head write then follows the stale head into the chain of the header
that now holds that slot, and misses. With the revival probes (commit
d24bc54), all eight probes of ``wrap`` missed on the mutant and all found
their header on the RTL of that commit. The trial was repeated on commit
7185213 (the RTL of 16bdf49, with the splicer and the tail filter), the bit
held at 1 in a scratch copy of ``umq_bucket`` and the word's increment taken
from the held value. ``wrap`` then ends in ``BENCH FAIL``, because
``R8-wrap-revival`` fails with all eight revival probes missing their header,
and on the unchanged RTL it ends in ``BENCH PASS`` (about a minute each in the
simulator). ``make signoff`` runs ``wrap`` and fails when it fails, so the
mutant is killed there. The sign-off bench does not run ``wrap``, which is far
beyond its time budget, so the mutation check counts the mutant as a
survivor.

Mutant 17. Bit 9 of the first-masked term is cleared, so when walker 9 is
the lowest requester above the arbiter's mask the grant is empty. The query
port still runs a round with index 0. It takes walker 0's key and snapshot
in the cycle of the empty grant and answers walker 0 two cycles later. The
mask then clears, and walker 9 is served only once it is the lowest
requester. While lower walkers keep asking it can wait for many rounds, and
the younger pending claims on FIFO headers that it holds back in the
ordering check wait with it. A walker 0 that is waiting in the query state
gets a correct answer for its own key. The answer is wrong when walker 0 is
loaded in the cycle of the empty grant and asks the FIFO in the next cycle,
because it then belongs to the key and snapshot of walker 0's previous
search. Only a log search gets to the query state that fast, and only while
the log is empty and the FIFO is frozen by a search that waits on it.

``query-empty-log`` in the ``full`` run (above) holds that state for 2,000
cycles with log searches offered every cycle. On the mutant, walker 9
starves, the probes behind it wait in pending claims, and walker 0 is
mostly the only walker that frees and loads again. A few of its loads fall
on an empty grant, and a probe of a FIFO header loaded there returns the
miss of the log search before it. The interface requires the probe to
return the oldest live matching header (Interface, Matching and order), so
the scoreboard and the check fail. The run was made with the ``bench_run``
command of ``tools/tools.mk`` with ``+test=full +seed=N`` and the
simulator's seed N, on the testbench of 84cd5ef, once on the RTL and once on
a scratch copy outside the repository in which only the instance
``u_query_arbiter`` has the bit cleared.

====  =====================  ==================================================
Seed  RTL                    Scratch copy with the mutant
====  =====================  ==================================================
1     227 of 227 probes      205 of 207, ``query-empty-log`` fails
2     227 of 227             203 of 209, fails
3     227 of 227             206 of 210, fails
4     227 of 227             203 of 209, fails
5     227 of 227             206 of 208, fails
6     227 of 227             203 of 209, fails
7     227 of 227             205 of 207, fails
8     227 of 227             203 of 209, fails
====  =====================  ==================================================

At seed 1 the scratch copy reports::

   id 152 op 1: expected found 1 header 0d56ed125d2cda4aff71c67d055e9e7d (sequence 9432), got found 0 header 00000000000000000000000000000000

The sign-off bench, built by the sign-off command in Verilator without the
watch (``signoff run signoff/pleat_umq.toml --only design,bench``), was run
on a clone of 84cd5ef with the same change in its ``rtl/``. Its ``full`` run
ends in ``BENCH FAIL`` with 205 of 207 probes returned, and the other eleven
runs pass. On the RTL no grant is empty, so the check
shows there only that the empty log and the frozen FIFO were held. That the
stream meets the mutant's case was seen on the scratch copy alone, and a
change to the stream's timing can move it off the case.

On the RTL ``query-empty-log`` passes at every seed. With that testbench
the ``full`` run ended in ``BENCH FAIL`` at seeds 2, 3, 5 and 8 on
``walker-ladder``, a fault of the check's bound that ea8926c corrects
(Failing checks). The sign-off bench runs ``full`` at seed 1, where both
checks pass, and took 150,670 cycles for it in Verilator. The mutation check
of run fn9 counts the mutant caught by ``full``.

Mutant 104 of rel1 (the draw of the RTL before inner splices). The compactor
keeps the splicer off the head rows that the oldest
end works, from the oldest end's lock request until its head writes are done,
and tells the splicer of a conflict so that it reads the head again
(Microarchitecture, Splicer). With the compare inverted, a splice job on the
source head row that the oldest end is working is neither held off the port
nor made to reread, while jobs on every other source row are restarted and
held off. In ``m_func`` no run placed a splice job beside the oldest end's
section at all, because the splice rounds and the front-claim sweep keep the
oldest end at a live anchor, so the mutant survived.

The mutant is caught through the other rows. A job whose walker loaded its
entry from the head writes that head unread and forwards the target to a
search start on the chain from the cycle after it takes the claim. On the
mutant, a section of the oldest end on another row turns that job back into
a head read, held off the port until the section ends, and nothing is
forwarded until the read returns. A search for the next live entry that
starts in that gap reads the old head, steps over the claimed entry and
answers after 10 edges. ``P4-front-claim-reclaim`` in the ``compact`` run
(above) places that case and holds the search to 8 edges, which the
Pleat-UMQ block implementation specification (Targets) requires for a
first live entry. On a copy of the RTL with the mutant the ``compact`` run
ends in ``BENCH FAIL`` with 6 of 35 searches at 10 edges, and on the RTL all
35 take 8. The other checks of the run pass on the mutant.

The same-row case, for which the draw describes the mutant, was not made
to fail. There the splicer's job on the oldest end's row reads or writes the
head during the section. A head read before the oldest end's unread write can
miss a compare that a reread would have matched, and a splicer write before
it is replaced by the oldest end's next entry. In both cases the head is left
on the oldest entry's next entry, which is still in the log, with only
claimed entries between it and the splice's target, so the cost is hops
until the oldest end passes them and no result changes. Whether such a
sequence also breaks the 8-edge limit was not tried, because the other-row
check already fails the mutant. The mutation check of ``rel1`` counts the
mutant as caught by ``compact``.

Mutant 109 (105 in rel1). Walker 7 with the query-found term stuck at 1 also loads its
header register after a query that finds nothing, with the FIFO head. The
walker then finishes as a miss, and the result unit sends a zero header for a
miss (found clear and no grant), so the loaded value never reaches
``res_data``. The claim key that the result unit passes to the splicer is
taken from the same zeroed word and is used only for a granted claim. Every
path to a match loads the register again first. The claim state follows the
evaluation of an entry whose return loaded it, and the pending-claim state
follows a query that found its header, which loads it in the RTL as well.
The mutant is therefore equivalent at the ports. The same change on the RTL
before the splicer (mutant 102 of mut4) was shown equivalent in the same way.
The twelve sign-off runs pass on it in ``m_func``, and the mutation check
counts it as a survivor because its own proof does not show it.

Mutation results on the recovered RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area recovery of run r13 changed the walker, splicer and bank RTL, so the
check draws other mutants there. ``signoff run signoff/pleat_umq.toml --only
lock,design,bench,coverage,mutants -j 4`` on a checkout of 9e3c6a0, whose RTL and
testbench are those of e5871d2 (run fn13),
gave 100.0% of lines and 99.4% of branches, 26 of 30 mutants caught over all
modules (bar 85%) and 17 of 20 in control logic (bar 70%), with one mutant
set aside by the check's rule and one shown equivalent by its proof. Each
survivor was applied by hand to a scratch copy of the RTL and run through the
thirteen runs at seeds 1 to 4 and ``wrap`` at seed 1, with the unchanged RTL
beside it.

======  ============================================  ==========================================
Mutant  Change                                        Outcome
======  ============================================  ==========================================
7       ``umq_append`` link entry 5 valid stuck at 1  equivalent, proved by
        in the tag lock block                         ``make proof-link-pending`` (above)
10      ``umq_bucket`` scrub word bit 7 stuck at 1    caught only by ``wrap``, outside the
                                                      sign-off list (mutant 11 above)
27      walker 8's position, bit 5 of the walk load   caught by ``full``, ``log-walk-fifo``
        stuck at 0                                    (added after the draw)
29      tag block table cleared to block 1 in the     caught only by ``splice``, outside the
        sweep                                         sign-off list, on timing alone
94      walker 9's target and position load, query-   equivalent at the ports
        found term stuck at 1
102     walker 9's walk-done term, ``!eval_continue`` equivalent at the ports
        stuck at 0
108     walker 7's query capture, query-found term    equivalent at the ports (mutant 109
        stuck at 1                                    above)
======  ============================================  ==========================================

Mutant 27 is a miss of the sign-off bench. In the watch build every run fails
on the position check M5 (``walker 8 in state 2 holds position 2, 30 behind
the oldest end`` in ``order`` at seed 1), but the sign-off bench is built
without the watch, and there only ``splice`` changes. At the ports the mutant
can hold a search for ever: with a full log of live headers that do not match,
the next sequence number having bit 5 set, walkers 0 to 7 busy and a log search
on walker 8 whose match waits in the FIFO, the walker steps back 32 entries
each time it reaches the log's end and never asks the FIFO. No run of the
sign-off list set up that case in the draw. ``log-walk-fifo`` in the ``full``
run (above) now does. The mutant was applied to a scratch copy of ``rtl/`` in
the build folder, never committed, with a parameter of ``umq_walker`` set for
instance 8 of the walker loop alone that clears bit 5 of the walk load mux's
output. The ``full`` run at seed 1, built without the watch as the sign-off
command builds it, ends in ``BENCH FAIL`` with that check as its only failure::

   log-walk-fifo: log probe on walker 8 unanswered 6000 cycles after res_ready returned, log full from sequence 10239
   CHECK log-walk-fifo failed: 8 of 10 log probes, one on each walker with the walkers below held, walk a full log ending at sequence 11263 and find their header in the FIFO

On the RTL the ``full`` run passes the check, 10 of 10 probes, and ends in
``BENCH PASS`` at seeds 1 to 8.

Mutant 10 has no test in the sign-off list. Before the 20-bit wrap a stale
head word is out of every search's window over all 20 bits, so the head rows
that the mutant never scrubs change no result, and only the timing of the
scrub's locks moves, which the interface does not bound. The first result
that it can change needs 2^20 appends, about 6,000,000 cycles in ``wrap``
(115 seconds in Verilator), against 40 seconds for all twelve sign-off runs
together. The bucket sweep of a core reset zeroes every word, so no stale
word outlives a reset.

Mutant 29 only changes which tail reads the tail filter skips for tag chains
that have had no append since reset. Their tail word is zero either way, so
no result changes, but the extra reads move the append and search timing, and
``splice`` then fails ``inner-splice-walked-traffic`` at seeds 1 to 4 where the
RTL passes it. No test at the ports was written for it. The tail word of such
a chain is zero, so a read and a skip give the same decision, and the mutant
only adds a tag tail read while the oldest entry is in block 1 and skips one
while it is in block 16, for each of the 128 tag chains until its first
append. No interface bound is near enough for that to break it: the append
interval is held to 4 cycles and the one-entry rounds, where every append
starts new chains, measure 2.417 to 2.631. Mutant 94 loads walker 9's target and position with the query's
sequence number on a miss, in the edge that ends the search, and the ordering
check reads neither for a walker that is not active. Mutant 102 loads walker
9's position on the edge that ends a chain walk, which the ordering check
also never sees. The logs of the thirteen runs at seeds 1 to 4 and of ``wrap``
on mutants 7, 94, 102 and 108 equal those of the RTL line for line.

The sign-off runs of r13 and of release 3 (run rel3 on d04176c, both
configurations) drew the same mutants and left the same survivors: 7, 10,
27 and 29 over all modules and 94, 102 and 108 in control logic.

Mutation results on 514853c
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutation check on commit 514853c left mutant 5 over all
modules and mutants 98, 99 and 101 in control logic among its survivors, with
the survivors 7, 10, 30 (29 of the earlier draws), 94 and 108 of the earlier
draws. Each of the four was applied by hand to a scratch copy of ``rtl/``
outside the repository, mutant 98 through a parameter of ``umq_bank`` set for
instance ``u_bank1`` alone.

======  ============================================  ==========================================
Mutant  Change                                        Outcome
======  ============================================  ==========================================
5       compactor, ``!unlinked[1]`` stuck at 1 in     equivalent at the ports
        the tag head decision under the lock
99      splicer, ``tag_returning`` inverted in the    caught by ``compact``, ``waiting-tail``
        waiting claim's tag term                      (added after the draw)
98      bank 1, bit 1 of ``recent_valid`` stuck at 0  caught by ``append``, ``R2-dense-chains``
                                                      (added after the draw)
101     compactor, ``state == STATE_LOCK`` stuck at   not shown at the ports, timing of a
        0 in ``relock_done``                          retried reclaim only
======  ============================================  ==========================================

Mutant 5. Bits 23 and 24 of a pointer word are set only by the append of a
header that was claimed in the FIFO, together with its tombstone bit, and
the append writes both next pointers unset. Such an entry is linked into no
chain, so no tail word names it and no link reaches its row. An inner
splice rewrites only a predecessor that its walker read and did not find
claimed, which an entry with its tombstone set from the start never is. The
bank engine keeps bits 23 and 24 through every read-modify-write. Both next
pointers of an entry with its unlinked bits set therefore stay unset until
the slot is appended again, and ``pointer[21]`` is 0 whenever
``unlinked[1]`` is 1. Such an entry is settled, so it never takes the locked
read. With the term stuck at 1 the tag head decision under the lock is
still ``pointer[21] && !tag_head_past``, which is 0 in every reachable case.
A scratch probe on the RTL counted, at each lock grant that decides the
heads, the grants with the tag chain unlinked and those where the mutant's
decision differs. Over the thirteen runs at seeds 1 and 2, 262 grants had
the tag chain unlinked (all in ``pending`` and ``full``), none differed, and
no unlinked entry held a set next pointer or unequal unlinked bits. The
check's own proof does not show the mutant equivalent, so the check counts
it as a survivor.

Mutant 99. The waiting claims record a claim whose tag head read found an
older entry at the front of its chain, with the claim's tag next pointer.
With the term inverted, the record is made in every other busy cycle of a
job in which the tag memory's output names an entry between the oldest end
and the claim, whatever that output was read for, and the head read's own
cycle records nothing. A claim at its tag chain's tail whose job works only
on its source chain then records its unset tag next pointer, which reads as
slot 0 of the next block of 1,024. When the claim of the entry ahead of it
on that tag chain is spliced, its target is stepped over the tail to that
slot, and the tag head is written with a sequence number ahead of the
frontier. The chain then reads as empty, and a header appended behind the
claimed tail is lost to tag searches. ``waiting-tail`` in the ``compact``
run places that case in 6 rounds: A, B and D share a tag chain behind a
live anchor, B is the tail and has C behind it on its source chain, a tag
probe of A is accepted a cycle before a source receive of B, A is then
received by tag, and a tag probe of D, appended behind B, must find it. On
the scratch copy a probe in the splicer showed the tail's job (sequence
6386 at seed 1) recording tag next 7168 and A's job writing that value to
the tag head. The run ends in ``BENCH FAIL``::

   ERROR cycle 103872 time 129840000: waiting-tail 0: tag probe of the header behind the claimed tail found 0
   CHECK waiting-tail failed: 0 of 6 tag probes find the header appended behind a tag tail that was claimed at its source head while the tag memory showed an older entry of its chain

====  ===============================  =================================
Seed  RTL                              Scratch copy with the mutant
====  ===============================  =================================
1     6 of 6, ``BENCH PASS``           0 of 6, ``BENCH FAIL``
2     6 of 6, ``BENCH PASS``           0 of 6, ``BENCH FAIL``
====  ===============================  =================================

The sweep adds about 1,600 cycles to ``compact`` (103,974 to 105,558 at
seed 1 in the simulator).

Mutant 98. The valid bits of the recent pointer words shift up from bit 0,
so with bit 1 held at 0 bits 2 to 7 are filled from it and only the newest
word of bank 1 is ever valid. A link or tombstone on any other row of the
list then reads its pointer word and merges the update in the cycle after
the read, as for a row outside the list. The macro holds the same word as
the list (Bank controller in the Microarchitecture chapter) and bits 25 to
31 of every pointer word are zero, so every write carries the same data and
no result changes. Each such update costs one more port cycle and two more
engine cycles, which moves the append rate. The sign-off runs hold the
same-bank pattern and the steady state of ``workload`` to 4 cycles, and
these stay below it on the mutant (3.791 and 3.557 at seed 1). The
dense-chain figure exceeds it (4.053), but the check on it,
``append-dense-chains``, needs the watch. The dense part of ``workload``
measured without the watch was 4.053, 4.042, 3.969 and 4.042 cycles at
seeds 1 to 4 on the mutant and 3.437 to 3.649 on the RTL, too close to the
target for a check.

``R2-dense-chains`` at the end of the ``append`` run appends 400 headers
on 4 source and 8 tag chains picked at random, with a receive for every
header 4 to 39 cycles after it and a probe of one of the last six headers
for 30% of them, and holds the mean interval over headers 20 to 399 to 4
cycles. It reads only the ports. In the simulator without ``UMQ_WATCH``:

======  ======================  ==========================================
Seed    RTL                     Scratch copy with the mutant
======  ======================  ==========================================
1       3.646, ``BENCH PASS``   4.201, ``BENCH FAIL``
2       3.623, passes           4.261, fails
3       3.755, passes           4.216, fails
4       3.580, passes           4.177, fails
5       3.652, passes           not run
6       3.683, passes           not run
7       3.786, passes           not run
8       3.612, passes           not run
======  ======================  ==========================================

The check is the only failure on the mutant. With the watch at seed 1 the
RTL gives 3.668 and the mutant 4.127. The phase adds about 1,800 cycles to
the ``append`` run.

Mutant 101. ``relock_done`` lets an entry whose heads were written before a
guard retry advance as soon as the lock is granted again. With it held at
0, the lock grant after the retry takes the path of a first lock. The entry
is settled, because only a settled entry records its heads as written, so
the pointer word is not read again and the heads are decided from the same
pointer and the same oldest sequence number as before the retry. The head
writes then repeat the values already written, or are skipped where the
splicer's last write on that chain type already moved the head past the
entry. Where a head write of another chain of that type came between, the
repeated write moves the head back to the entry's next entry, which is still
in the log with only tombstones before the spliced head (Compactor in the
Microarchitecture chapter), so it costs hops and loses no entry. The
mutant adds the head-write cycle, more while the bucket memories are busy,
to a reclaim that has already waited out the guard. No interface bound
covers that reclaim, because the append rate count takes no retry. On the
scratch copy the twelve sign-off runs, built with the watch, end in ``BENCH
PASS`` at seed 1, and their logs differ from the RTL's only in figures that
follow the timing: cycle counts, append intervals, rest times, the number of
requests that the streams which wait on results sent, and the watch's counts
(213 against 224 tombstones stepped over in ``latency``). No proof of
equivalence at the ports wa
Failing checks
--------------

The checks of the sustained receive workload fail on the RTL of 03f1a94 at
every seed from 1 to 8, in the simulator, and the ``workload`` run ends in
``BENCH FAIL`` from them alone. The checks of receives behind an older
receive pass there and failed on the RTL of 767cdbf, before the walker kept
the next entry's read on entering the claim state (81ac03d).

.. list-table::
   :header-rows: 1
   :widths: 24 30 30 16

   * - Check
     - RTL of 03f1a94, seeds 1 to 8
     - RTL of 767cdbf, seeds 1 to 8
     - Limit
   * - ``append-one-chain``
     - 5.980 to 5.988 cycles an append
     - 5.911 to 5.976
     - 4
   * - ``append-one-chain-receives``
     - 7 of 4,000 receives within the bound, 60 to 83 edges each, and
       3,394 to 3,457 held back
     - 6 of 4,000, 64 to 84 edges each, 3,311 to 3,381 held back
     - every receive, none held back
   * - ``append-random-keys``
     - 4.484 to 4.600 cycles an append
     - 4.510 to 4.588
     - 4
   * - ``claim-behind-older``
     - 36 of 36 rounds, the second receive after 10 edges at every spacing
     - 30 of 36, the second receive after 13 edges one edge behind the
       first
     - 10 edges
   * - ``claim-behind-older-pile``
     - 12 of 12 rounds, 8, 10, 12, 14, 16 and 18 edges
     - 0 of 12, 8, 13, 18, 23, 28 and 33 edges
     - 8 to 18 edges

On one chain, on the RTL of 03f1a94, appends run at 2.74 to 2.75 cycles
until 1,000 headers are unclaimed, at append 1,508 to 1,511, and at 7.30
cycles after it. With random keys at most 26 to 29 headers are unclaimed.
``append_interval_cycles`` reads 5.980 to 5.988, from the one-chain part,
against the goal of 4. The earlier checks of both runs keep their results,
and ``first_hit_latency_cycles`` and ``extra_hop_cycles`` stay 8 and 2.00 on
both RTL commits.

The sign-off build in Verilator, without the watch, was run on the RTL of
767cdbf with the twelve sign-off runs. ``workload`` and ``latency`` end in
``BENCH FAIL`` from the same five checks and the other ten pass. The
workload's parts read 3.386 for the steady state, 6.180 for one chain and
4.570 for random keys, so ``append_interval_cycles`` reads 6.180. The second
receive answers after 13 edges one edge behind the first, and the piles as
in the simulator. The twelve runs took 9.8 s together, ``workload`` 1.5 s
of them (64,766 cycles) and ``latency`` 0.3 s.

On commit 767cdbf, with the testbench of 07fda04, the thirteen runs end in
``BENCH PASS`` at seeds 1 to 8, ``splice`` and ``workload`` with no claim
dropped at the claim queue (``make check-splice``), and ``wrap`` at seed 1.
At seeds 9 to 16, ``random``, ``workload`` and ``splice`` pass except
``splice`` at seeds 9 and 14, where ``splice-behind-claimed-live-traffic`` passes 7 of 8 rounds
(round 30 or 31, a tag chain with 3 or 4 claimed entries behind the live
one, the first live entry after 14 or 16 edges against 8). The live entry's
claim waited about 40 cycles in a full claim queue, and the claimed entries
behind it had left the 16 recent claims by then (Microarchitecture, Open
items).

With the testbench of 36027b5 the RTL of 767cdbf fails three checks at
seed 1, ``splice-log-walk-front`` in ``compact`` and
``reset-core-read-reload`` and ``reset-core-stale-acknowledge`` in
``reset_core``, so these two runs end in ``BENCH FAIL`` in the simulator.
The figures are given with the checks (Runs and Internal watch). The other
eleven runs end in ``BENCH PASS`` with their cycle counts unchanged, and the
read hold check fires in none of them. Without the watch, as the sign-off
command builds the testbench, ``reset-core-read-reload`` passes and the other
two fail in the same way. The paragraphs below describe the failures of earlier commits.

The thirteen runs of ``make bench`` were run on commit 17e1482 (the RTL of
646bdf6) at seed 1, and ``splice`` at seeds 1 to 8, each as the
``bench_run`` command of ``tools/tools.mk`` runs it with ``+test=RUN`` and
``+seed=N`` added, the simulator's own seed set to the same N and held to
one thread, four runs at a time. Every run ends in
``BENCH PASS`` except ``splice`` at seed 3, where
``inner-splice-walked-traffic`` and ``inner-splice-walked-tag-traffic`` pass
15 of 16 rounds each (round 65, source chain with one claim, and round 91,
tag chain with three, each with one tombstone left: A after 12 edges and B
after 14). A trace of the splicer's claims on 646bdf6 found a claim of each
of these rounds dropped at the full claim queue, in a burst of traffic claims
that needed the other chain's head read (Microarchitecture, Open items). The
other checks of the existing runs keep their results, and the new checks
pass at every seed.

The ``full`` run failed ``walker-ladder`` at ``+seed=2``, 3, 5 and 8, on
commit 7185213 and with the testbench of 84cd5ef alike, and passed it at
seeds 1, 4, 6 and 7. In each failing seed the log walk that hits on walker
0, past 24 older headers with two results held ahead of it, took 61 edges
(seeds 2 and 3) or 62 (seeds 5 and 8) against the bench's bound of
8 + 2 x 24 + 2 x 2 = 60::

   ladder: walk of 24 entries on walker 0 took 61 cycles, limit 60 with 2 results ahead

The run had been recorded at seed 1 only. A trace of walker 0, the four
banks, the ordering check and the result port on a scratch copy of the
testbench shows the walk on the pipeline's schedule at every seed. It reads
the oldest entry in cycle 3 and the next entry every other cycle, and
evaluates the matching entry in cycle 53. The claim is granted in cycle 54
and broadcast in cycle 55. No other walker is busy, and no bank serves an
append, a tombstone, a compactor read or a splice before the search's own
tombstone write in cycle 57. The extra edges are spent at the result port,
while the testbench still holds ``res_ready`` low. The testbench releases
``res_ready`` when its STATUS read ends, and that read, on ``csr_clk``, ends
51 to 58 edges after the acceptance, as the phase of the two clocks falls.
The first held result leaves 2 edges after the release. Where that is by
edge 54, the held results have left when the grant is broadcast, and the
result is transferred at edge 56. Otherwise the granted walker waits in the
done state behind the full spare entry, and its result leaves after the two
held results, at one transfer an edge.

=====  =====================================  =====================================
Edge   Seed 1                                 Seed 2
=====  =====================================  =====================================
3      first hop, oldest entry, bank 0        the same
53     25th entry evaluated, live             the same
54     claim granted; first held result       claim granted
       leaves
55     grant broadcast; second held result    grant broadcast; output register and
       leaves and the walker's is loaded      spare full, the walker waits
56     result transferred
59                                            first held result leaves
60                                            second held result leaves and the
                                              walker's is loaded
61                                            result transferred
=====  =====================================  =====================================

Latency is counted with ``res_ready`` high (Interface, Performance), and
``res_ready`` may be held low for any time while finished searches wait
(Interface, Capacity and flow control). The search met no other search on
its bank pairs or at the ordering check, and the design spent no edge
beyond the limits while ``res_ready`` was high. The fault lay in the check,
whose bound took the held results as gone by the end of the walk. From
ea8926c the check notes the edge ``r`` of the first transfer after the
release, and the limit is ``max(8 + 2k, r) + 2(p + 2)`` for a walk of ``k``
entries on walker ``p``. At walkers 1 to 9 the first transfer comes 53 to
60 edges after the acceptance, the same at every seed and before the walk's
own limit, so their limits are as before. The ``full`` run with ea8926c
ends in ``BENCH PASS`` at seeds 1 to 16, and so does the sign-off bench
(``signoff run --only design,bench``, ``full`` at seed 1). The table gives
the log walk on walker 0, with the check before ea8926c run at the same
seeds.

=====  ===========  =======  ==================  =====================
Seed   First        Latency  Limit before,       Limit from ea8926c
       transfer r            result
=====  ===========  =======  ==================  =====================
1      54           56       60, pass            60
2      59           61       60, fail            63
3      59           61       60, fail            63
4      53           56       60, pass            60
5      60           62       60, fail            64
6      55           57       60, pass            60
7      58           60       60, pass            62
8      60           62       60, fail            64
9      58           60       60, pass            62
10     59           61       60, fail            63
11     53           56       60, pass            60
12     59           61       60, fail            63
13     59           61       60, fail            63
14     60           62       60, fail            64
15     53           56       60, pass            60
16     60           62       60, fail            64
=====  ===========  =======  ==================  =====================

The latency is ``max(56, r + 2)`` at every seed. The check stays weak on
walker 0. Where the held results leave during the walk, their four edges are
slack, so a walk up to 4 edges slow passes. Where ``r`` comes after edge 56,
at 9 of the 16 seeds, the walk is seen only through the result port. On
scratch copies of the walker, a log walk that passes through log wait after
every slot ending in 15 (4 edges more) returned in 60 edges at seed 1 (limit
60) and in 61 at seed 2 (limit 63), and passed. One that does so after every
slot of bank 3 (12 edges more) failed at seeds 1, 2, 5 and 6 with 68 edges.
A STATUS read that ends before the walk does, or an allowance of one edge a
held result, would close part of this. The output register and its spare
(Microarchitecture, Results) pass one result an edge, but the Interface
chapter states no rate for held results, so the allowance is left at two
edges.

On 646bdf6 and on the released RTL of f2ad766, ``append`` at ``+seed=3``
fails ``append-run-beside-source-probes`` with 4.032 cycles an append (limit
4), and passes at ``+seed=1`` (3.932) and ``+seed=2`` (3.950). The pattern
appends filler headers on one-entry source chains, each with a receive 20
cycles later, beside a source probe offered every cycle. The source bucket
memory then serves a tail read, a tail write and a head write for each
header and a search start for each receive. The tail filter of 037f301 takes
the tail read away where the chain's last tail lies 1 to 15 blocks of 64
behind the oldest entry's block. On
16bdf49 with its testbench (that of 2f32459) the pattern measures 3.753,
3.717, 3.796, 3.624, 3.713, 3.774, 3.846 and 3.817 cycles an append at
``+seed=1`` to 8, and ``append``, ``workload`` and ``compact`` end in
``BENCH PASS`` at every one of these seeds.

The ``splice`` run misses more often on the RTL with the tail filter. Run as
``bench_run`` with ``+test=splice +seed=N`` on 16bdf49, it ends in ``BENCH
PASS`` at seeds 3, 5 and 8 and misses one round at each of the others. With
the testbench of bc90315, seeds 1 to 8 give the same traffic misses and
``inner-splice-back-to-back`` passes 112 of 112 at seed 7.

=====  ============================================  ======================================
Seed   Check                                         Round
=====  ============================================  ======================================
1      ``splice-front-traffic``, 7 of 8              23, tag chain, 4 claimed, one
                                                     tombstone left
2      ``splice-behind-claimed-live-traffic``, 7     29, tag chain, 3 claimed, two left
       of 8
4      ``splice-front-traffic``, 7 of 8              20, tag chain, 1 claimed, one left
6      ``inner-splice-walked-tag-traffic``, 15 of    94, tag chain, 4 claimed behind L,
       16                                            one left
7      ``splice-behind-claimed-live-traffic``, 7     31, tag chain, 5 claimed, four left
       of 8
7      ``inner-splice-back-to-back``, 111 of 112     107, tag chain, the first claim
                                                     accepted 3 cycles late, so the round
                                                     was not placed as planned (A after 10
                                                     edges and B after 12, within limits);
                                                     a stimulus fault, passes from c01fe82
=====  ============================================  ======================================

A scratch trace of the splicer on 037f301 (the same filter with a reset,
which runs cycle for cycle as 16bdf49) shows the cause of the seed-1 miss:
the round's first three claims are spliced, and its fourth is dropped at
cycle 5,637 because the claim queue holds eight traffic claims. The other
rounds were not traced. The scratch counter gives about 2,100 of 20,900
claims dropped in the run at seed 1, the share of 646bdf6, and on 646bdf6
the same run ends in ``BENCH PASS`` at every seed but 3. The filter makes
the feeder's appends, and so their claims, come closer together, and the
rounds of these checks meet a full queue more often. These misses stay
open, with the splicer's throughput beside traffic as their cause
(Microarchitecture, Open items).

The late first claim of round 107 at seed 7 was traced on a scratch copy of
the testbench with ``req_ready``, the bucket controller's waits and
``starving``, the bank and compactor waits, the scrub state and the append
unit's bucket accesses. The round sends its eleven headers back to back and
waits 20 cycles after the last is accepted, but the appends lag the
acceptance by up to the FIFO's depth, so the append unit took the source
bucket memory on every cycle from 82,044 to 82,063. The scrub locked word
157 (source tail row 29) at cycle 82,046 and waited for that memory.
``scrub_wait`` reached 16 at cycle 82,062, ``starving`` rose, and
``req_ready`` was low on the edges 82,063 to 82,065, so the first claim,
planned for 82,063, was accepted at 82,066. The scrub's read was served at
82,064, and the word was stale and written as zero at 82,066. No bank or
compactor wait was set, and every walker was idle.

=======  =================  =================  ===========  ===========
Cycle    source memory      ``scrub_wait``     bucket       ``req_ready``
                                               starving
=======  =================  =================  ===========  ===========
82,046   append             0 (lock taken)     0            1
82,061   append             15                 0            1
82,062   append             16                 1            1
82,063   append             17                 1            0
82,064   scrub read         18                 1            0
82,065   idle               0                  0            0
82,066   scrub zero write   0                  0            1
=======  =================  =================  ===========  ===========

This is the behaviour that the Interface chapter asks for: ``req_ready`` is
low while a scrub access has waited 16 cycles for a bucket memory. The
stimulus was at fault, because it placed the later claims from the planned
first edge. From c01fe82 a round with idle cycles between its claims queues
the later claims once the first is accepted, at the planned spacing from
that acceptance, and a round without idle cycles queues them at once behind
the first as before. The check still needs every claim at its planned
spacing, the same limits and no lost entry, and its line now counts the
rounds whose first claim came late. With the testbench of c01fe82
(``bench_run`` with ``+test=splice +seed=N``, the simulator's seed N, one
thread) the check passes at seeds 1, 2, 3 and 7::

   claims back to back, round 107: first claim accepted 3 cycles late, the later ones planned from it
   CHECK inner-splice-back-to-back pass: 112 of 112 rounds on source and tag chains, 1 to 4 entries behind a live front entry L claimed by receives walking the chain 0 to 12 idle cycles apart or each after the last result, 40 cycles after the requests drain: the next live entry within 10 edges and the one after within 12; rounds with the first claim accepted late: 1

The first line and the count of 1 are those of seed 7. At seeds 1, 2 and 3
no first claim came late. The other misses of the table keep their results
at seeds 1, 2 and 7 (``splice-front-traffic`` 7 of 8 at seed 1,
``splice-behind-claimed-live-traffic`` 7 of 8 at seeds 2 and 7), and seed 3
ends in ``BENCH PASS``. Seeds 4 to 6 and 8 were not run on c01fe82.

=======================================  ====================  ==============
Check                                    Seed 1                Seeds 2 to 8
=======================================  ====================  ==============
``inner-splice-back-to-back``            112 of 112            112 of 112
``inner-splice-queued``                  8 edges from 0        the same
``inner-splice-queued-other``            8 edges from 8        the same
``inner-splice-passed``                  456 of 456 probes     456 of 456
=======================================  ====================  ==============

The misses below were found on the serial inner splice job and are fixed
on 646bdf6, which passes these checks at ``+seed=1`` to ``8`` but for the
two rounds above (run record of the splice attempts).

On the RTL of f95868d, the first with inner splices, ``make bench``'s
thirteen runs at seed 1 with the testbench of 4c61d6d end the twelve sign-off
runs in ``BENCH PASS`` and ``splice`` in ``BENCH FAIL``. They were run as
``make bench`` runs them, four at a time with the simulator held to one
thread, and ``splice`` again with ``+seed=2`` to ``+seed=8``. The seed is given
to the testbench as ``+seed=N``, which seeds its own generator. The
simulator's own seed option leaves the stimulus at seed 1, and eight runs of
``splice`` that differed only in it gave identical logs.

=====  ================  ================  ================  ================
Seed   ``splice-front-   ``splice-behind-  ``inner-splice-   ``inner-splice-
       traffic``         claimed-live-     walked-traffic``  walked-tag-
                         traffic``                           traffic``
=====  ================  ================  ================  ================
1      8 of 8            8 of 8            9 of 16           8 of 16
2      8 of 8            8 of 8            8 of 16           9 of 16
3      8 of 8            8 of 8            10 of 16          10 of 16
4      8 of 8            8 of 8            9 of 16           9 of 16
5      8 of 8            8 of 8            8 of 16           13 of 16
6      8 of 8            7 of 8            8 of 16           5 of 16
7      8 of 8            6 of 8            7 of 16           12 of 16
8      7 of 8            8 of 8            12 of 16          8 of 16
=====  ================  ================  ================  ================

``inner-splice-walked``, ``inner-splice-walked-tag`` and
``inner-splice-unwalked`` pass at every seed, with 16, 16 and 360 of 360.
No run has a scoreboard error, so no result is wrong. Every miss is a
search that answers 2 to 8 edges late, 2 for each tombstone left in its
chain.

The inner splice checks with traffic fail at every seed. The rewrite of the
predecessor's next pointer waits for a cycle that nothing else asks for in
the predecessor's pointer bank, and beside appends at full rate, their links
and tombstone writes and the probes' hops, such a cycle often does not come
within 16 cycles. The rewrite is then given up (Microarchitecture, Splicer).
A trace of the splicer's signals in the seed-1 run found a rewrite of the
round given up after 16 cycles in each of the 15 missed rounds, and none in
the rounds that passed. In two of the missed rounds a claim of the round was
also dropped at the full claim queue. The Microarchitecture chapter lists
both cases among the tombstones not spliced, but the requirement that
tombstones between a chain's head and its next live entry are spliced while
appends and searches run is not met in about half of these rounds.

``splice-front-traffic`` and ``splice-behind-claimed-live-traffic`` passed at
seeds 1 to 8 on the RTL of 1fd0f0a, and pass at seeds 6 to 8 with the
testbench of 4c61d6d on a scratch copy of the RTL of f2ad766, the commit
before the inner splice. On the RTL of f95868d they miss one round at seeds
6 and 8 and two at seed 7. The stimulus of these rounds is the one of the
older testbench, since the new sweeps run after them. In each missed round
traced (all four) a claim of the round was dropped at the full claim queue.
At seed 8, in round 17 (source chain, two claimed entries at the front), a
traffic claim of sequence number 94, whose walker had passed a live entry
(92), was taken as an inner splice at cycle 1,043 and held the splicer until
its rewrite was written at cycle 1,048. Meanwhile eight traffic claims (95 to
102) filled the queue, and the round's claims of 85 and 86, broadcast at
cycles 1,047 and 1,049, were dropped. The source head stayed on 85, so the
probe for the first live entry answered after 12 edges (limit 8) and the one
for the second after 14 (limit 10). Before the inner splice, a claim like
that of 94 left the queue in one cycle. An inner splice job so holds the
claim queue for up to 16 cycles and lets head splices behind it be dropped.

No check fails on the RTL of 1fd0f0a. ``make bench`` on commit d17497a, in
the simulator, ends all thirteen runs (the twelve sign-off runs and
``splice``) in ``BENCH PASS`` at seed 1, and the ``splice`` run passes with
``+seed=2`` to ``+seed=8`` as well. The sign-off bench of run ``m_func``
passes 16 of 16 items. ``make bench`` on commit 21f6e01, which adds the
splice rule checks and ``P4-front-claim-reclaim`` to ``compact``, again ends
all thirteen runs in ``BENCH PASS``. Run one after the other on the project
machine, the twelve sign-off runs took 22.6 s in the simulator with that
testbench and 23.5 s with the testbench of 11f82ea, compile included, so the
longer ``compact`` run (21,366 to 37,038 cycles) is lost in the spread of the
other runs' times. ``make test`` on commit 65680dd, whose testbench is that
of 21f6e01, was stopped during the mutation check of its first step, and
the sign-off command had then passed its lock, design, bench (16 of 16
items, in Verilator) and coverage groups. The release runs of ``rel1``, on
the testbench of 21f6e01, passed the bench (16 of 16), gate-level (24 of 24)
and mutation checks in both configurations. The front-claim sweep of the ``compact`` run gives::

   front claim on the source chain: edges by offset 0 to 9: 8 8 8 8 8 8 8 8 8 8
   FIGURE front_claim_source_latency_cycles 8
   front claim on the tag chain: edges by offset 0 to 9: 8 8 8 8 8 8 8 8 8 8
   FIGURE front_claim_tag_latency_cycles 8

On the RTL of d124516 the same sweep answered after 10 edges at offsets 0 and
1, and the traffic rounds failed at some seeds because claims were dropped at
a full claim queue. Forwarding pending splices to search starts (b9d675f)
brought the sweep to 8 edges, and the queue changes of 1fd0f0a stopped the
traffic rounds from missing (run record of the splice attempts).

``make bench`` on commit 09eaf8d, which adds ``splice-forward-compare`` to
``compact``, ends all thirteen runs in ``BENCH PASS`` (28.4 s for the
thirteen). The check adds 1,040 cycles to ``compact``. The ``compact`` run
was timed alone three times with each testbench, alternately, with its
compile and beside other jobs on the project machine, and the difference
lies within the spread.

=========================  ==============  ====================
Testbench                  ``compact``     ``compact`` time
                           cycles
=========================  ==============  ====================
129d46f                    37,038          2.20 to 2.69 s
09eaf8d                    38,078          2.28 to 2.69 s
=========================  ==============  ====================

The thirteen runs were run again on commit 6f68708, which adds
``inner-splice-in-log`` and ``inner-splice-link-merge`` to ``compact``, at
seed 1, and ``compact`` also at seeds 2 to 4, each as the ``bench_run``
command of ``tools/tools.mk`` runs it with ``+test=RUN`` and ``+seed=N``
added and the simulator's own seed set to the same N, held to one thread,
four runs at a time. Every run ends in
``BENCH PASS``, and every check of the earlier testbench keeps its result.
The two checks pass at each seed (9 of 9 and 112 of 112 probes, E within 10
edges in 14 of 14 rounds). The ``splice`` run at seed 3 and the ``append``
run at seed 3, whose misses are described above, were not run again.

=========  ============================  ==============
Seed       ``compact`` cycles            Result
=========  ============================  ==============
1          59,926 (45,646 on 97a2538)    ``BENCH PASS``
2          59,878                        ``BENCH PASS``
3          59,974                        ``BENCH PASS``
4          59,998                        ``BENCH PASS``
=========  ============================  ==============

The two checks add 14,280 cycles to ``compact`` at seed 1, of which the
full-log round of ``inner-splice-in-log`` takes about 9,200 and the 14
rounds of ``inner-splice-link-merge`` about 5,100. The sign-off command,
its coverage and its mutation check were not run on this testbench.

Commit 5356ff4 adds ``inner-splice-restart`` and ``inner-splice-below-hops``
to ``compact``. Run in the simulator as above, ``compact`` ends in ``BENCH
PASS`` at seeds 1 to 4, and both checks pass at each seed (252 of 252 probes
and 36 of 36 rounds). Run alone, they also pass at seeds 5 to 8. The two
checks add about 20,600 cycles at seed 1 (80,502 against 59,678 on the
testbench before them). The sign-off command with ``--only design,bench``
passes on this commit, and its twelve runs take 9.0 s in Verilator together,
``compact`` 2.0 s of them. Coverage and the mutation check were not run on
this testbench.

=========  ====================  ==============
Seed       ``compact`` cycles    Result
=========  ====================  ==============
1          80,502                ``BENCH PASS``
2          80,526                ``BENCH PASS``
3          80,470                ``BENCH PASS``
4          80,558                ``BENCH PASS``
=========  ====================  ==============

``make test`` on a fresh clone of commit 55fb6df, the first with
``splice-forward-compare``, ran the sign-off command's function checks on
that testbench. They passed the bench (16 of 16, in Verilator), coverage
(99.7% of lines, 99.1% of branches) and mutation checks (27 of 30 and 19 of
20, the same mutants as ``rel1``). The sign-off command's gate-level check (``signoff
run signoff/pleat_umq.toml --only gatesim -j 8`` on commit a8d3327, with the
netlists of ``rel1``) passed all 24 items with it. The check is not part of
the release runs of ``rel1``.

The Pleat-UMQ block implementation specification (Targets) holds every
request whose match is the first live entry of its chain to 8 cycles. The
following cases stay open against it, and no check covers them:

* A search on the claimed entry's other chain accepted in the cycle of the
  claim's result transfer takes 10 edges, because the splicer's head read
  for that chain has not yet returned. From the next cycle it takes 8. The
  front-claim sweep searches the walked chain only, so these figures come
  from a scratch probe (run record of the splice attempts).
* A search that starts before the claim is broadcast steps over the claimed
  entry, at 2 more edges for each claimed entry.
* The ``splice`` run has not been run in Verilator.

Claims dropped at a full claim queue were listed here until 9c7b296, which
holds them at the ordering check instead. ``claim-queue-burst`` and
``claim-queue-burst-traffic`` now cover that case. Only seeds 1 to 8 of
``splice`` were run.

``R4-claimed-bank`` failed before two RTL changes. With
tombstone accesses ranked above hops, the claimed head's tombstone read or
write took the first hop of a search accepted 6 to 8 cycles after the
receive, which then answered after 9 edges. Tombstone accesses now rank below
hops (Microarchitecture, Bank controller). Behind a probe of the claimed
head, the receive waited two cycles in the ordering check and answered after
10 edges, and a search accepted 2 cycles after it lost the single claim grant
to it and answered after 9. The ordering check now ignores a walker whose
grant is being or was just broadcast, so the receive is granted in the cycle
after the probe (Microarchitecture, Ordering check).

In signoff run ``h_al1``, and again in ``make bench`` on commit d17497a, the
``latency`` run ends with ``BENCH PASS``:

.. code-block:: text

   CHECK R4-claimed-bank pass: 48 claims of a head in bank 2 with a first-entry search of another head 1 to 8 cycles behind, worst 8 cycles, 9 for a third first hop in consecutive cycles
   FIGURE first_hit_latency_cycles 8

The 9 edges are those of the receive accepted one cycle after a claim behind
a probe, the case that the interface allows one more edge.

Not covered
-----------

* The 20-bit sequence wrap and the scrub run only in ``wrap``, which
  ``make signoff`` runs but the sign-off command does not. A scrub that skips
  a word changes no result before the wrap.
* ``scrub-holds-append`` meets the scrub on source tail rows and in the tag
  memory only because the testbench deposits the scrub's word and timer.
  The scrub's own way from word 127 to 128 and from 255 to 256, and its
  timing after 66,000 or 132,000 cycles of traffic, are not reached, and
  the moved rounds use the fixed chain indices 30 to 39, 60 to 69 and 90 to
  99 only. The check places its case in three offsets of its sweep of ten
  in every row kind, so a change of the append pipeline's or the scrub's
  timing by a few cycles can move the case out of the sweep.
* ``scrub-holds-append``, the tail decisions of
  ``append-tail-filter-blocks`` and the tail filter and scrub race checks of
  the watch exist only in the simulator's runs. The sign-off build, its
  coverage and its mutants see the filter only through the probes of
  ``append-tail-filter-blocks``. These do not fail on a filter that skips
  too few reads (for example with blocks of 128 entries), since a read is
  never wrong, and they do not see the scrub hold at all.
* With both lag tests lacking the sign bit, the ``append`` run fails on the
  fillers before ``append-tail-filter-blocks`` reaches its own cases, so
  that copy was caught by the watch and the scoreboard, not by the check's
  line.
* The append interval of each pattern with room in the log, the tombstones
  stepped over and the M5 check are measured only in the simulator, because
  they read signals inside ``dut``.
* The sustained receive workload runs on one chain and on random keys only.
  Keys taken in turn with a receive some hundreds of headers back, and two
  chains with a receive of the oldest entry every 4 cycles, are not run.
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
  claim's job came after the reuse. A change of the splicer's or the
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
  end on other rows only, which is how it catches mutant 104.
* The splice rule checks each meet their case in a narrow window of their
  sweep on the relaxed copies (``splice-forward-passed`` at offsets 16 to
  20 only, ``splice-forward-compare`` at offset 1 only), so a change of
  the splicer's or the compactor's timing can move the case out of the
  sweep without any check failing.
* A search on the claimed entry's other chain just after a front claim is
  not checked (Failing checks).
* The walker ladder's log walk on walker 0 passes up to 4 edges slow, and
  at seeds where ``res_ready`` returns after edge 56 it is seen only
  through the result port (Failing checks).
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
* Only the RTL's own ``WALKERS`` is simulated.
* Register reads during traffic are held to bounds, not exact values, and
  RECLAIMED only to at most the headers accepted, since the compactor's
  timing is not specified.
