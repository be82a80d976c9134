Splice attempts
===============

Three designs were built for splicing chains around tombstones. The first did
not meet the ``append`` run's R2 check. The second meets every bench check,
and with pending splices forwarded to search starts it also meets the
latency target for a search that starts just after a claim at its chain's
front, on the chain that the claim's search walked. The third adds inner
splices behind the predecessor that the claim's search read, and is
described near the end of this record. A head splice through leading
tombstones, tried once the tail filter had cut the append cost, closes it. Figures come from ``make bench`` (the simulator), from the sign-off
bench in Verilator (``signoff run signoff/pleat_umq.toml --only design,bench
-j 4``), from ``make synth``, and from the ``splice`` and ``workload`` runs of
the testbench branch (commit afdc313) built in the simulator against the
working RTL. Without a splicer that testbench measured 3.995 tombstones
stepped over per chain search.

First design
------------

Commits d6ec21d and 52ebe9f, described in 16985be. Claims went into a claim
queue of 4 with the granted walker's next pointers and a head flag. A slot
queue of 4 took links written behind a claimed tail, claims whose walker read
an unset next pointer, and each new head, and read their pointer words in
idle bank cycles. Each job read the head and wrote it only if it still named
the entry. The oldest end read a head before writing it, at first always and
then only for a chain whose flag (256 in all) said a splice had written it.

It closed every check but R2 (appends with both tails in one bank, different
slots, limit 4.02 cycles)::

   ERROR cycle 1475 time 1843750: CHECK R2 failed: appends with source and
   tag tails in one bank, different slots: 4.043 cycles

R2 was 4.136 on d6ec21d (head read on every reclaim) and 4.043 on 52ebe9f,
against 3.896 without a splicer. Synthesis grew from 55,626 to 59,555 cells,
and the worst slack before repair from -465 to -624 ps. The testbench's
``splice`` run on 16985be passed 8 of 8 rounds with claimed entries at a
chain's front, but only 3 of 8 with them behind a live entry, and 3 and 1 of 8
with traffic. Its ``workload`` run measured 4.013 tombstones stepped over per
chain search, more than without a splicer. The review of its plan found the
five faults listed as P1 to P5 in the design review chapter.

Where R2 went
-------------

Parts of the first splicer were switched off one at a time in uncommitted
copies of 16985be, and the ``append`` run was repeated in the simulator.

=================================================  ==========
Splicer in the working copy                        R2 cycles
=================================================  ==========
none, oldest end with chain flags                  4.143
none, oldest end writing heads unread              3.896
all, oldest end writing heads unread               4.097
all but link candidates                            4.190
all but the slot queue's own follow-ups            4.097
head writes from flagged claims only               3.896
flagged claims and tag-chain head reads            3.896
flagged claims and head reads on both chains       4.348
flagged claims and link or follow-up bank reads    4.036
=================================================  ==========

The bucket memories were not the limit in this pattern. Counters in a copy of
the bank showed that append accesses lost their bank to hops about 23% more
often with the splicer, and that the link table was full more often. The
bucket memories' append waits barely moved. Two things slowed appends. The
first was the splicer's pointer-bank reads and its head reads on the source
chain, which the walker had just walked. The second was the chain-flag
compactor, which cost R2 0.25 cycles with no splice at all.
Head writes from claims whose walker loaded the entry from the head cost
nothing measurable.

Second design
-------------

Commit 1988026. The splicer works from claims alone and reads no pointer
bank. A claim is at its chain's head if its walker loaded it from that head
or if the splicer's last head write on that chain named it. For the chain the
walker did not walk, the head is read and compared. The target steps over
claimed entries through a table of the last eight claims, and the head is
written unread. The oldest end writes heads unread again, with no flags and
no reads. The slot queue, link candidates and bank reads are gone.

========================================  ============  =============
Figure                                    First design  Second design
========================================  ============  =============
``append`` R2, cycles (limit 4.02)        4.043         3.896
bench runs passing, simulator             11 of 12      12 of 12
sign-off bench, Verilator                 15 of 16      16 of 16
``splice``, front, no traffic             8 of 8        8 of 8
``splice``, behind a live entry           3 of 8        8 of 8
``splice``, front, with traffic           3 of 8        6 of 8
``splice``, behind, with traffic          1 of 8        5 of 8
tombstones stepped per chain search       4.013         3.810
synthesis cells (55,626 without)          59,555        58,686
worst slack before repair (-465 without)  -624 ps       -633 ps
========================================  ============  =============

The Verilator run (``build/signoff/splice2``) gave::

   PASS  bench        16 of 16 items passed, 115 s
   figures: bench_hop_rate_per_bank=1.011 bench_append_interval_cycles=3.695
   bench_cycles=21870 bench_first_hit_latency_cycles=8 bench_extra_hop_cycles=2

The four locked goals hold (append interval at most 4.0, hop rate at least
1.0, first hit 8, extra hop 2). Every other run of the testbench branch,
``wrap`` included, passes against commit 1988026 in the simulator, and so does
``random`` with seeds 2 to 16. In the ``workload`` run the append interval
is 3.655 cycles and the worst search stepped over 13 tombstones (15 without a
splicer).

The splicer takes 2,942 of the compactor's 4,663 cells, so the second design
is about 880 cells smaller than the first, not far smaller. Two larger sizes
were synthesized in uncommitted copies. An 8-entry claim queue gave 59,522
cells, passed the front check with traffic 8 of 8 and the behind check 5 of
8, and measured 3.587 tombstones per search. An 8-entry queue with 16 recent
claims gave 60,697 cells and passed all four ``splice`` checks. Neither was
taken, because the growth matches or exceeds the first design's.

Forwarding to search starts, taken out
--------------------------------------

Commit a18597d gave a search start the spliced head while a splice was still
pending. A head read whose chain had a queued claim that its walker loaded
from the head, or a job that knew its entry was the head, handed the walker
that claim's next entry or the job's target. A scratch probe in the build
folder (three entries on a fresh source chain, the first claimed by key, a
source search for the first live entry 0 to 11 cycles after the claim was
accepted, the claim's result transferred 8 cycles after acceptance) measured:

=====================================================  ========  ========
Search accepted                                        1988026   a18597d
=====================================================  ========  ========
1 cycle before to 1 cycle after the claim's transfer   10 edges  8 edges
2 or more cycles after the transfer                    8 edges   8 edges
=====================================================  ========  ========

With it all twelve ``make bench`` runs passed, the Verilator bench passed 16
of 16 (``build/signoff/splice2b``, append interval 3.684), R2 stayed at
3.896, the ``splice`` run gave 8, 8, 6 and 4 of 8 rounds, tombstones per
search fell to 3.782, and synthesis gave 59,334 cells. The ``random`` run
with seeds 3, 4 and 6 then failed::

   ERROR cycle 5114 time 6391875: id 242 op 0: expected found 1 header
   6ffdd1492758066fde274a343600f296 (sequence 198), got found 0 header 0...

A receive found nothing where the model expected a live header. The cause was
not found in the time available. A likely one is a forwarded head at or past
the snapshot of a search that rereads its head, which the walker takes as an
empty chain and then waits only for head writes. The change was taken out,
and the same seeds, with seeds 2 to 16, pass on the RTL of 1988026.

Forwarding to search starts, restored
-------------------------------------

Commit 9693ca3 brought the forwarding of a18597d back onto d124516 (claim
queue of 8, 16 recent claims) and b9d675f reshaped its last step. Before the
fix the ``random`` run failed with seeds 1, 3, 5, 6 and 7 of seeds 1 to 16. A
watch module in the build folder printed every forwarded head that lay 1,024
or more above the oldest end. Each failing seed had exactly one such head,
shortly before its first lost match, and none of the 11 passing seeds had
one::

   WRAP cycle 5485 head read 1000b3 forwarded 2227 oldest 160
   ERROR cycle 5552 time 6939375: id 9 op 0: expected found 1 header
   70643146775c426ba42ba6682965f151 (sequence 180), got found 0 header 0...

In seed 1 the claim queue held a claim of entry 159 on source chain 23,
loaded from the head, with its next entry at slot 179. The bucket word
already named 179. The claim passed the distance check against the oldest
end of the search start's cycle (159). The registered forward kept only the
claim's 11-bit sequence number and slot, and the full number was formed a
cycle later against an oldest end that had meanwhile reclaimed 159 and moved
to 160. The 11-bit distance from 160 back to 159 wrapped to 2,047, so the
walker was given 2,227 instead of 179. That head lies beyond the search's
snapshot, which the walker takes as an empty chain, and it answered with
nothing. Seeds 3 and 6 showed the same pattern (217 given as 2,265, 134 as
2,182). The head that the claim named was right in each case. The earlier
guess, a forwarded head past the snapshot read as an empty chain, was the
symptom, and the 11-bit distance against a moved oldest end was its cause.

The fix forms the full sequence number in the search start's cycle, from the
oldest end that the distance check used, and registers it. Commit b9d675f
then builds the upper bits by selecting the oldest end's upper bits or their
increment from one 11-bit compare, instead of two chained adds, which took
the forward register's estimated slack from -122 to -94 ps.

A scratch probe in the build folder (three entries on a fresh chain, a
receive claiming the first, a search for the second accepted 1 to 12 cycles
after the claim's acceptance, the claim's result transferred 8 cycles after
its acceptance) measured the edges below. It ran with the claim and the
search on one source chain, on one tag chain, and with the claim walking the
source chain and the search the tag chain (the other chain).

================================================  =======  =======
Search accepted, relative to the transfer         d124516  b9d675f
================================================  =======  =======
6 to 2 cycles before, either chain                10       10
1 cycle before to 1 after, walked chain           10       8
1 cycle before to 1 after, other chain            10       10
2 cycles after, other chain                       10       8
3 cycles after, walked chain                      8        8
3 cycles after, other chain                       10       8
================================================  =======  =======

The walked chain gives the same figures on source and tag chains. On
d124516 a search on the walked chain reached 8 edges from the second cycle
after the transfer, and on the other chain from the fourth.

=====================================================  ========  ========
Run                                                    d124516   b9d675f
=====================================================  ========  ========
``make bench``, 13 runs                                13 pass   13 pass
``random``, seeds 1 to 16                              16 pass   16 pass
``random``, seeds 17 to 64                             not run   48 pass
forwarded heads in ``random``, seeds 1 to 16           none      57 to 102
``append`` R2, cycles (limit 4.02)                     3.896     3.896
tombstones stepped per chain search, ``workload``      3.726     3.678
worst search, tombstones, ``workload``                 13        15
sign-off bench in Verilator                            not run   16 of 16
testbench branch ``splice``, P4 checks, seeds 1 to 8   fail      pass
testbench branch ``splice``, traffic rounds missed     4 of 128  7 of 128
testbench branch, other 13 runs with ``wrap``, seed 1  not run   13 pass
synthesis cells                                        60,697    59,958
worst slack before repair                              -460 ps   -112 ps
=====================================================  ========  ========

The Verilator run (``build/signoff/p4``) gave::

   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        16 of 16 items passed, 136 s
   figures: bench_hop_rate_per_bank=1.011 bench_append_interval_cycles=3.682
   bench_cycles=24230 bench_first_hit_latency_cycles=8 bench_extra_hop_cycles=2

The testbench branch (commit 1eada9d) adds ``P4-front-claim`` and
``P4-front-claim-tag`` to its ``splice`` run. Against d124516 both fail at 8
of 10 receives (worst 10 edges), and against b9d675f both pass 10 of 10
(worst 8) with seeds 1 to 8. Its two traffic rounds missed 4 of 128 rounds on
d124516 (seeds 2, 4 and 5) and 7 of 128 on b9d675f (seeds 1, 3, 4, 5 and 6).
In the one miss traced (seed 1, round 16) the round's claim met a full claim
queue after a burst of nine claims in nine cycles and was dropped. Over that
run the splicer dropped 364 of 1,623 claims with forwarding and 351 of 1,625
without, so the difference in misses was not traced to the forwarding. The
committed ``splice`` run, whose traffic rounds differ, passes on both.

Faster draining and the other chain's returning head
-----------------------------------------------------

With forwarding, the testbench branch's traffic rounds of ``splice`` missed 7
of 128 rounds at seeds 1 to 8. A counter on the splicer's queue and states, in
a scratch copy of the testbench, gave for seed 1 on fa499b2::

   claims 1,623, dropped at a full queue 364, queue full in 848 of 15,134 cycles
   taken 1,255, of which 631 moved no head
   other-chain head reads 574 (260 cycles waiting for a slot), 158 matched

Half of the taken claims moved no head (no set next pointer, or the walked
chain's entry not known to be at its head and the other chain's next pointer
unset), yet each held the splicer for two cycles, the take cycle and one busy
cycle. Every job also ended with a cycle in which both chains were idle and
nothing was taken. A claim whose other chain needed a head read cost at
least four cycles, and only about a quarter of those reads found the claimed
entry at the head. Claims arrive in bursts of up to one a cycle beside the
traffic, so the queue of 8 overflowed and the round's own claim was lost.

Commit 1fd0f0a takes the next claim in a job's last cycle, when both chains
are idle, and lets a claim that moves no head leave the queue in one cycle
without starting a job. Skipping the other chain's head read while the queue
held 4, 3 or 2 claims was also tried. It cut the drops over seeds 1 to 8 to
184, 132 and 110, but the rounds then missed 5, 12 and 17 times, because the
rounds on tag chains rely on those reads, so it was not kept.

The same commit forwards the job's head in the cycle in which its head read
returns, when the returned word names the job's entry. Before, a search on the
claimed entry's other chain whose start fell in that cycle took the old head.
The job's state alone selects the forwarded head, and the word compare gates
only the forward flag, so the memory's read data reaches one flip-flop and
no multiplexer select. A job whose read finds another entry at the head gives
no forward in that cycle, not even a queued claim's.

The first synthesis of these changes gave -323 ps, on the targets' sequence
numbers. Taking a claim in a busy cycle put the take decision ahead of the
three chained adds (distance, full number, target) on the targets' load.
The claim's full number and both targets are now selected from the oldest
end's upper bits and their increments by an 11-bit and two 10-bit compares,
which a random check of two million values showed equal to the adds. The
worst path is then again the claim's chain indices into the queue, from the
granted walker's state through the hash.

A bypass that took a claim in its own cycle when the queue was empty was
tried on top. It moved the other chain's 8-edge bound one cycle earlier, to a
search accepted in the transfer's cycle, and passed ``splice`` with seeds 1 to
8 and ``random`` with seeds 1 to 16. Its worst slack before repair was -170
ps, on the splicer's busy flag, because a claim reaches the splicer about 970
ps after the clock through the grant multiplexer, and the hash and the
last-head compare then follow. It was not committed.

The scratch probe gave the edges below (claim's result transferred 8 cycles
after its acceptance).

================================================  =======  =======  ======
Search accepted, relative to the transfer         fa499b2  1fd0f0a  bypass
================================================  =======  =======  ======
6 to 2 cycles before, either chain                10       10       10
1 cycle before, walked chain                      8        8        8
1 cycle before, other chain                       10       10       10
at the transfer, walked chain                     8        8        8
at the transfer, other chain                      10       10       8
1 cycle after, walked chain                       8        8        8
1 cycle after, other chain                        10       8        8
2 or more cycles after, either chain              8        8        8
================================================  =======  =======  ======

The walked chain gives the same figures on source and tag chains.

=====================================================  ===============  ===============
Run                                                    fa499b2          1fd0f0a
=====================================================  ===============  ===============
``make bench``, 13 runs                                13 pass          13 pass
``random``, seeds 1 to 16                              16 pass          16 pass
``random``, seeds 17 to 64                             48 pass          48 pass
``append`` R2, cycles (limit 4.02)                     3.896            3.896
tombstones stepped per chain search, ``workload``      3.678            3.676
worst search, tombstones, ``workload``                 15               15
sign-off bench in Verilator                            16 of 16         16 of 16
testbench branch ``splice``, seeds 1 to 8              3 of 8 pass      8 of 8 pass
testbench branch ``splice``, traffic rounds missed     7 of 128         0 of 128
claims dropped there (scratch counter)                 2,976 of 12,978  1,771 of 12,973
testbench branch, other 13 runs with ``wrap``, seed 1  13 pass          13 pass
synthesis cells                                        59,958           59,903
worst slack before repair                              -112 ps          -103 ps
=====================================================  ===============  ===============

The Verilator run on 1fd0f0a (``build/signoff/p4b``) gave::

   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 125 s
   figures: bench_hop_rate_per_bank=1.011 bench_append_interval_cycles=3.685
   bench_cycles=24238 bench_first_hit_latency_cycles=8 bench_extra_hop_cycles=2

On 1fd0f0a the testbench branch's ``splice`` run passes its ``P4-front-claim``
and ``P4-front-claim-tag`` checks (10 of 10, worst 8 edges) and both traffic
checks (8 of 8 rounds each) with seeds 1 to 8. The worst synthesis path
moved from the append unit's source tail (-112 ps) to the claim queue's
entries (-103 ps), fed from the granted walker through the hash.

What stays open
---------------

A search that starts before its chain's claim is broadcast still steps over
the claimed entry, and so does one on the claimed entry's other chain
accepted in the cycle of the transfer, because the splicer's head read has
not yet returned. The bypass above closes that case, but not within the
clock as synthesized. Claims are still dropped at a full claim queue with
traffic (1,771 of 12,973 over seeds 1 to 8), mostly behind other-chain head
reads, and their entries are then walked. The traffic rounds pass at seeds 1
to 8, and other seeds of ``splice`` were not run.

Not checked: the ``splice`` run in Verilator, the protocol models (which do
not contain the splicer or the forwarding), ``random`` seeds above 64, the
bypass beyond ``splice`` and ``random``, and any layout. The slack figures are
synthesis estimates before repair and moved between -103 and -633 ps across
the netlists of this record without a pattern.

Third design: inner splices
---------------------------

The second design splices only the front of a chain, so a claimed entry
behind a live entry stays in the way of every search until the live entry is
claimed. The third design keeps the head splices and adds inner splices on
the chain that the claim's search walked. The walker keeps its predecessor,
the last entry before the match that it did not find claimed, and the
splicer rewrites the predecessor's next pointer on that chain through the
bank's read-modify-write engine, in bank cycles that nothing else asks for
(Microarchitecture, Splicer). Figures come from the simulator with the
testbench's ``+seed`` option, from ``make synth`` and ``make route`` in the
working tree, and from scratch counters on the splicer in the build folder.

========================================  =========  =========  =========  =========
Workload run, ``+seed=1``                 f2ad766    f95868d    271c45a    646bdf6
========================================  =========  =========  =========  =========
tombstones stepped per chain search       3.676      3.306      3.305      3.372
worst search, tombstones                  15         16         15         16
claims dropped at a full queue, of 3,624  217        375        257        227
claims taken as inner splices             none       268        290        319
rewrites written                          none       128        154        195
append interval, cycles                   3.687      3.697      3.690      3.647
========================================  =========  =========  =========  =========

On f95868d the job waited on the bank for its rewrite, up to 16 cycles, and
126 of 268 rewrites were given up while it held the claim queue. Commit
271c45a hands the rewrite to a register of the predecessor's bank and ends
the job. Commit 646bdf6 steps the predecessor back through the recent claims,
keeps two rewrites per bank with a newer rewrite of the same word replacing
the waiting one, lets a rewrite wait up to 255 cycles, and offers it from the
check cycle. Over ``+seed=1`` to ``4`` the workload's tombstones per search
average 3.77 on f2ad766, 3.42 on 271c45a and 3.51 on 646bdf6, so the seeds
move the figure about as much as the last changes did. Inner splices are
about one claim in ten in the workload. Most tombstones that searches step
over lie on the chain that the claim's search did not walk, behind a live
entry, where the predecessor is not known.

The checks of the ``splice`` run built for the inner splice measure the case
that the design targets. Their traffic rounds missed on the serial job and
on one rewrite register per bank, and pass on 646bdf6 but for one round each.
The f95868d column was run on f5d63ed, whose RTL is the same.

======================================================  =========  =========  ==========
``splice`` run, rounds passed over ``+seed=1`` to 8      f95868d    271c45a    646bdf6
======================================================  =========  =========  ==========
``inner-splice-walked-traffic``                         71 of 128  67 of 128  127 of 128
``inner-splice-walked-tag-traffic``                     74 of 128  72 of 128  127 of 128
``splice-behind-claimed-live-traffic``                  61 of 64   63 of 64   64 of 64
======================================================  =========  =========  ==========

The round that each traffic check still misses at ``+seed=3`` lost a claim to
a full claim queue in a burst of traffic claims that needed the other chain's
head read. A scratch probe with claims on one chain 0 to 12 cycles apart
showed one tombstone left behind the live entry at spacings of 1 and 2
cycles on 271c45a (12 and 14 edges for the next two live entries, against 10
and 12). The predecessor step of 646bdf6 removes it.

A head splice for entries that a walker reached from the head word through
claimed entries only, not just for the first entry it read, was tried in a
scratch copy of f95868d. It took the workload's tombstones per search to
1.94 alone and to 1.76 with the inner splice. The ``append`` run's pattern
beside source probes then rose from 3.932 to 4.022 and 4.054 cycles an
append, over its limit of 4. That pattern is bound by the source bucket
memory: each filler header on a one-entry source chain costs a tail read, a
tail write and a head write, and its receive a search start, four accesses
in four cycles. Faster claims leave more chains empty, so more appends write
a head. The same pattern measures 4.032 cycles at ``+seed=3`` on the released
RTL (f2ad766), so it sits at its limit with or without the change, and better
splicing waits on a fix of that budget. The change was not kept.

The third design costs cells. ``make synth`` on 646bdf6 gives 64,946 cells
and 11,705 registers, against 59,903 and 10,905 on 1fd0f0a, and estimates the
clock met with 9 ps to spare. The compactor grew from 7,465 to 10,017 cells
and the walkers from 22,689 to 24,626, by ``cells_by_module.txt`` of each build. In the frozen core the design area is
16,933 um2 at floorplan, 53% of the core against 50.5% before. After
placement the worst slack before clock-tree synthesis is -17.6 ps (-98.4 ps
on the release's netlist), after global routing with repair +19.1 ps, and
detailed routing ends with no violations.

Not checked here: the protocol models (see the Protocol models chapter for
what they hold), the sign-off runs (see the run record of the next
sign-off), and seeds of ``splice`` above 8.

Head splice through leading tombstones, not kept
------------------------------------------------

With the tail filter of 037f301 the ``append`` run's pattern beside source
probes no longer sits at its limit, so the head splice for entries that a
walker reached from the head word through tombstones only was built again in
working copies of 037f301, whose filter differs from that of 16bdf49 only by
its reset and runs cycle for cycle the same. The walker carries a flag from its head load that
stays set while every entry it reads is a tombstone and reports it in the
claim as the head flag. A finished head job hands its write to a post
register for each memory, which a newer write of the same row replaces, and
ends. The post is forwarded to search starts and counts as the head for a
later claim, and it is dropped once the oldest end passes its claimed entry
or comes to its row. Figures are from the simulator at ``+seed=1`` unless a
row says otherwise, with scratch counters on the claim queue.

===============================================  ==========  ==========  ==============  ==============
Figure                                           037f301     Posts only  Posts and head  The same, post
                                                                         splice          replaced by
                                                                                         any newer write
===============================================  ==========  ==========  ==============  ==============
tombstones stepped per chain search (workload)   3.432       3.243       1.766           1.793
claims dropped at a full queue (``splice``)      2,116       1,847       5,341           3,940
of claims (``splice``)                           20,905      20,625      20,875          20,697
``splice`` seeds 1 to 8 in ``BENCH PASS``        3           2           0               0 of 4 run
===============================================  ==========  ==========  ==============  ==============

The head splice's writes take the idle bucket slots that the other chain's
head reads need, so jobs wait longer and the claim queue of 8 overflows more
often. Every seed then misses two to four rounds of the traffic checks. A
claim queue of 16 on 037f301 alone cut the drops to about 1,400 and left
misses at three of the eight seeds (one of them a traffic round), at the cost
of 496 flops and a 16-way compare on the search start's forward path. None of
these was kept. Better splicing beside traffic needs a splicer that takes
more than one job at a time, or that does not lose a claim when its queue is
full.

