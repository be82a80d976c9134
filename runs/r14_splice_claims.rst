Run r14: the splicer beside traffic, netlist freeze
===================================================

Release 3 dropped 9.65% to 10.25% of the claims at the splicer's claim
queue in the ``splice`` run at seeds 1 to 8, and one traffic round of that
run missed at seeds 1, 2, 4, 6 and 7 (design review finding T1). This run
records the netlist that closes it, frozen at commit 767cdbf.

Cause
-----

Scratch monitors on the splicer of d04176c (the RTL of release 3) in the
``splice`` run at seed 1 found 20,905 claims in 278,705 cycles, 2,116 of
them dropped at a full queue. The drops came in bursts: 232 of them had a
claim in each of the 16 cycles before, and the queue was empty in 82% of
the cycles. A job with the other chain's head read took 3.5 to 3.8 cycles,
a job with a head write 4 to 6, and 11,703 other-chain head reads found the
claimed entry at the head only 943 times. Claims came one a cycle from the
ordering check, and no queue of a size that the area allows keeps up with
that for 16 cycles.

Three further causes showed once the drops were gone:

* Three inner splices on one bank within a few cycles took both rewrite
  registers, and the third rewrite was dropped (seed 5, round 76, bank 3).
* A claim whose walker passed only claimed entries from the head was spliced
  only if the splicer's last head write on that chain type named it, and the
  writes of other chains beside traffic overwrote that register (seed 4,
  round 18).
* Holding claims moved the walkers' hops against the append unit's links,
  and the ``append`` run's R2 pattern (limit 4.02 cycles) went from 3.896 to
  4.111, because its link throughput per bank is bound by hops at about 4
  cycles an append.

Fix
---

========================================================  =========  ===========================================
Change                                                    Commit     Reason
========================================================  =========  ===========================================
log claims wait at the ordering check while the claim     9c7b296    a claim in a burst is slowed, never lost
queue, with the claim granted last cycle, is full
an inner job waits for a free rewrite register; a claim   89bd714    no rewrite is dropped, and no register
whose predecessor has left starts no inner job                       holds a rewrite that will be withdrawn
a claim whose walker walked the chain with no             767cdbf    every entry ahead of it is claimed, so the
predecessor is spliced at that chain's front                         head is written past it unread
========================================================  =========  ===========================================

The last change also takes R2 to 2.333 cycles, because the searches that the
links meet step over fewer tombstones. Three other designs were built and
measured in scratch copies and not kept:

* A read probe for each chain type, so that the other chain's head reads ran
  beside the splicer's jobs (x19d): about 45 um2 more in the compactor, the queue
  still full in 8% of the cycles, R2 at 3.975, and with the head rule above
  no better than without it (all eight seeds passed without the probes).
* A splice rewrite that takes the bank engine from links after waiting 4 or
  16 cycles: R2 at 4.323 and 4.448 cycles, because links then wait.
* A bank engine that starts the next update in the cycle that ends a write:
  R2 at 3.283 cycles, but the compactor lost the idle cycle it used, and the
  workload's colliding-key part failed its check (fewer than half of its
  intervals with room) at four seeds; guarded to cycles without a compactor
  request it passed the workload but left ``splice`` failing at three seeds.

Area and freeze
---------------

``make synth`` on 767cdbf gives 61,790 cells and 7,770.6 um2 of cells, 45
um2 more than d04176c (7,725.6 um2): the compactor 1,144.9 to 1,157.2, the
ordering check 414.0 to 416.7, and the walkers 2,346.4 to 2,370.6, where the
walker RTL did not change and synthesis spent the area on their timing. The
netlist starts at 48.19% of the frozen core (floorplan check's count 7,771.2
um2 of cells), inside the band of 47.5% to 48.5%, so no area was recovered.
The netlist of commit 767cdbf is frozen: 61,790 cells, 11,910 registers
(11,912 in r13; the compactor's registers are unchanged at 1,914) and
205 clock gates, as in r13.

Hold at the SRAM inputs
-----------------------

The hold ECO stage had read the log SRAMs' write data about 4 ps better than
the sign-off command, because the router's own extraction gives the SRAMs'
clock branches less resistance. The stage and the ECO rounds now extract as
sign-off does, with via resistances on the cut layers, and repair to 11 ps
(fba2b9c). On this netlist the flow's own hold repair also left 26 small
hold buffers over the 320 ps slew limit at SS on the header register's
nets, which the sign-off command's ``electrical`` check failed in a
pre-check, so the stage now repairs slew on the extracted wires first
(633d971).

=========================================  ============  ==========
Worst hold at FF                           r13           r14
=========================================  ============  ==========
hold ECO stage, any endpoint               +8.5 ps       +11.1 ps
sign-off, SRAM inputs                      +4.2 ps       +11.3 ps
sign-off, any endpoint                     +4.2 ps       +11.1 ps
=========================================  ============  ==========

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 633d971 ran
both configurations. Each passed every check but ``rebuilt`` (base 28
checks, ECO 30 with its planted fault for the base budgets caught by
``sdc``)::

   FAIL  rebuilt      0 of 7 items passed, 2 s
   PASS  slack        42 of 42 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 4648 s
   SIGNOFF FAIL pleat_umq (not signed off): 28 passed; failed: rebuilt; ...

The committed views were those of r13's netlist. The views of this run's
build are committed (3febba2), and ``rebuilt`` is left to the release run on
the commit that holds them.

The project's own checks of both revisions then failed on the scan chains
(chain 2 cut short, 889 scan flops on no chain). The hold ECO stage's slew
repair had put a CKINVDCx20 on a walker flop's output that also feeds the
next scan input, and the floorplan check's trace followed only BUF, INV and
HB cells. The sign-off command's structure and gate-level checks had passed.
With the trace following clock-class inverters and buffers (8f44b51),
``make -k checks checks-bad`` and ``make -k eco-checks eco-checks-bad
eco-derates-bad`` in the same build end with exit status 0: utilization
48.19%, 11,908 flops on 8 chains, every bad input rejected, and
``check-splice`` passing at seeds 1 to 8 with no claim dropped.

=====================================  ============  ============  ============
Figure                                 r13 / rel3    r14 base      r14 ECO
=====================================  ============  ============  ============
setup at SS, func                      +111.9 ps     +71.5 ps      +28.1 ps
hold at FF                             +4.2 ps       +11.1 ps      +11.0 ps at FF
clock insertion delay, SS              320.9 ps      326.0 ps      325.9 ps
clock skew, SS                         62.5 ps       65.9 ps     65.5 ps
power on the workload                  53.11 mW      52.84 mW      52.85 mW
IR drop, VDD                           1.10%         1.16%         1.16%
cells after synthesis                  61,243        61,790        61,790
wire length                            706,470 um    716,853 um    722,283 um
starting utilization                   48.13%        48.19%        the same
append interval (goal, at most 4)      3.635         3.386         3.386
hops per bank (goal, at least 1)       1.011         1.011         1.011
first hit, further hop (goals 8, 2)    8, 2          8, 2          8, 2
coverage, lines and branches           100.0, 99.4%  99.8, 99.2%   99.8, 99.2%
mutants caught, all and control        26/30, 17/20  27/30, 15/20  27/30, 15/20
ECO changed share                      0.45%                       0.43%
=====================================  ============  ============  ============

The ECO revision changed 322 of 74,783 frozen cells (64 added, 107 resized,
151 moved). Its derate evidence (``build/eco/derates_*.log``)::

   derate setup_ss: req_valid to u_dispatch.req_ready_q$_SDFF_PP0_/D at slow, 20.648 slack (MET)
   derate setup_ss launch_data: 13 arcs, factors 1.050 to 1.050
   derate hold_ff: u_bank2.recent_entry[5].u_word.q[14]$_DFF_P_ to u_bank2.recent_entry[4].u_word.q[14]$_DFF_P_/SI at fast, 11.027 slack (MET)
   derate hold_ff capture_clock: 16 arcs, factors 1.049 to 1.050

Worst paths of the base revision (sign-off ``timing/func``):

==========  ============================================================  =======================================
Slack       Path                                                          Where the delay lies
==========  ============================================================  =======================================
+71.5 ps    splicer ``tag_target[5]`` to ``tag_target[10]``, SS           the step over recent claims: 16 compares
                                                                          of the target, the next slot's select
                                                                          and the carry into the upper bits
+74.6 ps    the same to ``tag_target[11]``                                the same
+78.5 ps    walker 0 key to its frontier-read clock gate enable           key compare into the gate enable
+85.6 ps    splicer recent table to ``tag_target[17]``                    the recent table's next pointer, then
                                                                          the step's add
+86.5 ps    splicer recent table to ``source_target[17]``                 the same on the source target
+11.1 ps    bank 2 recent word to the next word's scan input, FF          scan stitch between neighbouring flops;
+11.1 ps    walker 2 key to walker 8 key scan input                       the same
+11.2 ps    header register to the result register's scan input           the same
+11.2 ps    ingress FIFO entry to the append unit's spare header, scan    the same
+11.2 ps    ordering check hold-back bits, scan                           the same
==========  ============================================================  =======================================

The worst SRAM input hold is +11.3 ps, on the header register's bit 47 to
log bank 3's write data. The new survivors of the mutation draw, 98 (bank
1's recent-word valid bit 1 stuck at 0) and 100 (the compactor's relock
term stuck at 0), were not analysed in this run.

Pictures
--------

``runs/r14_placement.png`` (each bank controller in its own colour),
``runs/r14_layout.png``, ``runs/r14_congestion.png`` and
``runs/r14_eco_placement.png`` come from this run's build.

Not run
-------

The release run of this netlist, the model runs after the last model change
as a whole (doc/model.rst), and the splice run in Verilator at other seeds
than the sign-off bench's.

Simulator figures
-----------------

The splice and workload runs at seeds 1 to 8, as ``make check-splice`` runs
them, on d04176c (scratch monitors, since the committed monitor counts the
rewrite waits that d04176c does not have) and on 767cdbf. Ranges are
over the eight seeds.

==============================================  ==================  ==================
Figure                                          d04176c             767cdbf
==============================================  ==================  ==================
claims dropped at the claim queue, ``splice``   9.65% to 10.25%     0
claims dropped at the claim queue, ``workload``  245 to 360 of 3,624  0
rewrites dropped, ``splice``                    0 to 3 a run        0 (no drop path)
rewrites given up after 255 cycles              0                   0
tombstones per chain search, ``workload``       3.296 to 3.778      1.505 to 1.877
tombstones per chain search, head rounds        2.082 to 2.205      0.902 to 0.964
tombstones per chain search, inner rounds       2.818 to 2.935      1.450 to 1.535
``splice`` run                                  fails at 1, 2, 4,   passes at 1 to 8
                                                6 and 7
``append`` R2, same-bank tails (limit 4.02)     3.896               2.333
``append``, equal tails                         3.183               2.323
``append``, beside source probes                3.624 to 3.846      3.620 to 3.738
workload, whole run                             3.588 to 3.699      3.287 to 3.423
workload, sparse chains                         3.148 to 3.234      3.150 to 3.181
workload, dense chains                          2.897 to 3.181      2.930 to 3.095
workload, same-bank tails                       2.978 to 3.248      2.451 to 2.919
workload, equal tails                           2.379 to 2.451      2.279 to 2.379
workload, colliding keys                        2.332 to 2.568      2.289 to 2.496
workload, one-entry chains                      2.417 to 2.631      2.390 to 2.577
==============================================  ==================  ==================

Each append part stays under 4 cycles, but some move up at single seeds by
up to 0.12 cycles (dense chains at seed 3, one-entry chains at seed 5),
because the held claims move the searches against the appends. The other
ten runs, with the testbench of d04176c, give its FIGURE lines at seeds 1 to 8 but for the cycle
counts, so no latency figure changed: first hit 8 edges, 2 more a hop, hops
per bank 1.011. The testbench's new claim-path checks report one edge more
(9 against 8) for the third of three first hops in consecutive cycles in
``R4-claimed-bank`` at seeds 1 to 3, which the interface allows
(Interface, Performance). A job waited for a rewrite register for up to 71
cycles in a ``splice`` run and 103 in a ``workload`` run.

``random``, ``workload`` and ``splice`` at seeds 9 to 16 pass, except
``splice`` at seeds 9 and 14, which miss one round of
``splice-behind-claimed-live-traffic`` each (Verification record, Runs on
the RTL of 767cdbf).
