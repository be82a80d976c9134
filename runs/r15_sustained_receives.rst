Run r15: sustained receives, claims on one entry, log-walk splices and the register port across a core reset
=============================================================================================================

Tests at the ports and a review of the register port's crossing found five
faults in the RTL of release 4 (the netlist frozen at 767cdbf), and the
floorplan check counted the starting utilization before the scan swap. This
run records the netlist that mends the RTL faults, frozen at commit
7ed1489, laid out in both revisions.

Causes
------

* A receive one edge behind an older receive of the same first entry
  evaluated that entry live one cycle before the older grant was broadcast,
  entered the claim state and dropped the read of the next entry that its
  bank had already granted. The broadcast then killed its claim and it read
  the next entry again: 13 edges against 10, and a pile one edge apart took
  8, 13, 18, 23, 28 and 33 edges.
* The same step paced claims on one chain's first live entry at one every
  7.3 cycles, so with a receive of the oldest header every 4 cycles (input A)
  the log filled after about 1,500 appends and appends then ran at 7.0 to
  7.7 cycles each.
* With random keys and a receive of the header 8 before (input B), the
  oldest end's head writes ranked below search starts and appends at the
  source bucket memory, so reclaim lagged and the log held 230 to 490
  claimed entries. Nearly every chain then had a tail inside the tail
  filter's window, each append cost the source memory four accesses, and
  appends ran at 4.51 to 4.68 cycles.
* The splicer started a head read only for a claim whose walker walked one
  chain, so a claim by a search with both wildcards left the queue with no
  job and its entry stayed at both chains' fronts until the oldest end passed
  it: 10, 12 and 14 edges to the first live entry behind one, two and three
  such claims.
* A core reset cleared the request synchronizer and dropped the
  acknowledge, so an access that the core side had carried out and whose
  acknowledge the port side had already caught was carried out again after
  the release. ``read_hold`` could then change within a core period of the
  ``csr_clk`` edge that loads ``read_data`` (13 ns resets), and at 2,630 ps
  against 1,250 ps a read behind a reset read could complete on the stale
  acknowledge with the first read's value.

Fixes
-----

=====================================================  ==================  ====================================
Change                                                 Commits             Effect
=====================================================  ==================  ====================================
a walker keeps the next entry's read granted in the    81ac03d             a receive behind an older one on the
cycle it finds a live match, and goes on from it                           same entry answers in 10 edges, a
when the older claim is broadcast                                          pile in 8, 10, 12, 14, 16 and 18
a log-walk claim reads both chains' heads, except a    d291ccd, 22bf7f8    8 edges to the first live entry
claim of the oldest entry                                                  behind such claims on both chains
the core reset leaves the register port's request      330bb28, 89ec98e,   an access is carried out once;
synchronizer and acknowledge running                   39d0f14             ``read_hold`` is still for two core
                                                                           periods around the loading edge
oldest end and splicer share head rows; the last head  4a4e402, 1e3704b    reclaim and splices keep pace with
written covers the oldest end's writes; a backlog                          sustained receives
rule ranks the oldest end's head writes above appends
while the log holds more than 16 entries
eight waiting claims whose head read found an older    420eee3, 35613e0,   ``check-splice`` passes at seeds 1
live entry at the front; a claim behind a recent       cd7b7d2, f78bcf2    to 8
claim at the head is a head splice
the compactor reads a second entry ahead; the          3d85d61, c83b473,   input B at 3.60 to 3.84 cycles an
walkers' head window and the scrub's stale-word        3dc2a30             append at seeds 1 to 8, and timing
check use three parallel compares                                          back to positive slack at placement
=====================================================  ==================  ====================================

The testbench checks each fault (``append-one-chain``,
``append-one-chain-receives``, ``append-random-keys`` in ``workload``,
``claim-behind-older`` and ``claim-behind-older-pile`` in ``latency``,
``splice-log-walk-front`` in ``compact``, ``reset-core-read-reload`` and
``reset-core-stale-acknowledge`` in ``reset_core``, and the read-hold check
of the watch build), and each fails on the RTL of 767cdbf
(Verification chapter). ``append_interval_cycles``, the figure that sign-off
reads, is now the worst of eleven parts of the workload run.

=====================================  =====================  =====================
Figure, simulator, seed 1              RTL of 767cdbf         RTL of 7ed1489
=====================================  =====================  =====================
input A, cycles an append              5.98                   3.115
input A, receives within their bound   6 of 4,000             4,000 of 4,000
input B, cycles an append              4.51 to 4.59 (1-8)     3.60 to 3.84 (1-8)
receive 1 edge behind an older one     13 edges               10 edges
pile of six, one edge apart            8 13 18 23 28 33       8 10 12 14 16 18
behind 3 log-walk claims, both chains  14 edges               8 edges
``append_interval_cycles``             5.98 (worst part)      3.609 (worst part)
steady workload append interval        3.423                  3.298
first-hit latency, extra hop           8, 2.00                8, 2.00
hops per pointer bank a cycle          1.011                  1.011
tombstones per chain search, workload  1.51 to 1.88 (1-8)     0.72 to 0.96 (1-8)
append run, same-bank tails            2.333                  3.591
cells, registers after synthesis       61,790, 11,912         62,430, 12,269
=====================================  =====================  =====================

The append run's same-bank and equal-tails patterns are slower (2.333 to
3.591 and 2.323 to 3.136 cycles), still under 4, because the backlog rule
and the second read-ahead give the oldest end's head writes and the
compactor more of the bucket and bank slots that those patterns use.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 514853c
(the netlist of 7ed1489, its views and the testbench with the checks
above), sign-off command version 1.6d, from 03:03. The base configuration
ended in SIGNOFF PASS (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1402 s
    PASS  bench        16 of 16 items passed, 1501 s
    PASS  gatesim      24 of 24 items passed, 3189 s
    PASS  drc          3 of 3 items passed, 3315 s
    PASS  mutants      2 of 2 items passed, 3813 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO configuration passed every check up to ``goals`` (rebuilt, frozen,
slack, gatesim, drc and mutants among them). Its ``faults`` check and the
project's own checks of both revisions were stopped unfinished, because the
mutation survivors' analysis (below) had found a fault in the walker, and
the netlist was frozen again at 24be1dc. The ``runs/signoff.csv`` of this
run is not committed.

==============================  ==================
Figure, base revision           r15
==============================  ==================
setup slack, func, SS           +69.9 ps
hold slack, FF                  +10.3 ps
IR drop                         1.10%
power on the workload           53.85 mW
cells after synthesis           62,432
cells placed                    73,978
wire length                     722,859 um
lines and branches covered      99.8% and 99.0%
mutants caught, all             26 of 30
mutants caught, control         14 of 20
append interval (sign-off)      3.617 cycles
hops per pointer bank a cycle   1.011
global-route overflow           2,014 tracks on 1,907 edges
==============================  ==================

The derate evidence of the ECO revision's worst paths::

    derate setup_ss: u_result.u_output.q[42]$_SDFF_PP0_ to res_data[42] at slow, 7.896 slack (MET)
    derate hold_ff: walker[6].u_walker.u_hop.q[8]$_DFF_P_ to walker[6].u_walker.u_key.q[1]$_DFF_P_/SI at fast, 11.016 slack (MET)
    derate sram_setup_ss: u_bank1.u_pointer_ram.u_macro to u_compact.tag_next_seq[15]$_SDFFE_PP0P_/D at slow, 103.360 slack (MET)

The congestion map shows the overflow in the band below log bank 2 and its
pointer banks, where the read-return crossbar runs, as in r14. Detailed
routing left no violation.

.. image:: r15_congestion.png

.. image:: r15_layout.png

Mutation survivors and the walker fault
---------------------------------------

The draw left 5, 7, 10 and 30 over all modules and 94, 98, 99, 101, 103 and
108 in control logic. Mutant 99 (the splicer's waiting tag term) is now
caught by ``waiting-tail`` in ``compact`` and mutant 98 (a recent-word
valid bit of bank 1) by ``R2-dense-chains`` in ``append``. Mutant 5 is
argued equivalent at the ports and mutant 101 to change only the timing of
a retried reclaim (Verification record, Draw of run r15 on 514853c). The new
dense-chain phase, run in a scratch copy with receives 4 to 11 cycles
behind their headers, returned to a probe at seed 3 a header accepted 7
cycles after it. The read ahead that 81ac03d keeps was evaluated without a
snapshot test, so a search one edge behind an older receive of the same
entry, behind tombstones, claimed an entry outside its snapshot once the
older claim was broadcast. Commit 24be1dc issues the read ahead only for a
next entry inside the snapshot, and ``snapshot-behind-older`` in the
``latency`` run fails on the RTL of 7ed1489 with 16 scoreboard errors and
passes on 24be1dc. The sign-off bench of this run did not contain that
check, so its ``bench`` verdict does not cover the fault.

Not checked
-----------

The ECO configuration's ``faults`` check and both revisions' own checks
(stopped). The protocol models hold none of the splicer's waiting claims,
the compactor's second read-ahead entry or the walkers' read ahead.
