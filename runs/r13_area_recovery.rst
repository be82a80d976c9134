Run r13: area recovery to the 48% starting utilization, netlist freeze
=====================================================================

The netlist of r12 started at 54.61% of the frozen core (240.138 x 133.92
um), against the band of 47.5% to 48.5% that the floorplan check holds, so
the one target that the block missed was its starting utilization. At the
check's count the core held 9,837 um2 of cells and 7,724.6 um2 of macros,
and the band needed 7,551 to 7,872 um2 of cells.

Where the area was
------------------

``scripts/area_report.py`` splits a synthesized netlist by top-level unit and
cell class. For the netlist of 5870690 (the RTL of r12 and rel2)::

    unit                     flops       d-mux  clock-gate     buffers       logic      total   cells
    walker[*]               1313.6       369.7         5.2         3.6      1802.4     3494.5   23882
    u_append                 743.0       280.9         0.5         0.9       369.3     1394.6    9401
    u_compact                558.5       223.6         0.0         1.5       610.1     1393.7    9875
    u_ingress                424.3        10.3         2.1         0.7       417.3      854.8    5016
    (top)                      0.6         0.1         0.0        30.1       628.1      658.8    6899
    u_order                   75.1        23.1         0.0         2.3       387.4      487.9    3423
    u_bank0 to u_bank3       450.4       199.3         0.0         0.4       471.5     1121.3    7971
    u_result, u_csr, u_bucket, u_dispatch, synchronizers
                             225.9        45.1         2.6         0.1       158.0      431.4    2640
    total                   3790.2      1152.1        10.5        39.5      4844.1     9836.5   69104

``d-mux`` is a cell whose output drives only register D pins, the hold and
reset multiplexer in front of a flop. 6,826 registers had an enable and a
synchronous reset and 1,280 an enable alone, each with such a multiplexer.

Candidates were judged at synthesis (about a minute) and the testbench
(the thirteen runs in under 20 s side by side), then at placement.

============================================  ==============  ==========================================
Change (commit)                               Cells (um2)     Reason
============================================  ==============  ==========================================
fractional-drive cells free in synthesis      9,837 to 8,630  the compound AOI and OAI cells exist only
(bca9111)                                                     in the xp drives
splicer claim queue and recent table gated,   8,630 to 8,525  720 + 496 bits with a hold and a reset
no reset (bc4d810)                                            multiplexer each, which a count and valid
                                                              bits cover
bank recent rows and words gated, no reset    8,525 to 8,399  the same, 264 bits in each bank
(4ac683e)
result header's upper 72 bits from the        8,399 to 8,318  state held twice: a found entry equals
walker key (5d598bb)                                          the key but for wildcard fields
walker sequence numbers in 12 bits            8,318 to 7,961  every walker compare lies within the
(33b6cca)                                                     live window
walker single-source groups gated, no reset   7,961 to 7,849  pointer word, head word, snoop and
(cfc164b)                                                     frontier copies
walker hop, current and position registers    7,849 to 7,726  the state selects their sources, and the
gated, no reset (9e3c6a0)                                     valid bits and state guard the reads
============================================  ==============  ==========================================

Each commit's message gives its figures and reason. Every RTL commit
left every FIGURE line of the thirteen testbench runs equal to that of
5870690, cycle counts included, at seed 1, and ``full`` and ``random`` at
seeds 2 to 4. The append figures of the ``append`` and ``workload`` runs at
seeds 1 to 8 are equal as well, and so are the splicer's figures (below).

The fractional-drive cells were first tried on the netlist of 5870690
alone: placement gave a worst setup slack of -27.8 ps at SS against -180 ps
for the same netlist without them, the tree step +54.5 ps, global route
+48.0 ps and detailed routing no violation. The flow's and the ECO's repairs
then still barred those cells. That left the ECO revision at -44.7 ps on
``req_valid`` to ``u_dispatch.req_ready_q`` with its 680 ps budget, because
NAND4xp25 on that path has no whole-drive twin to be sized to. With the
cells free in the repairs too (5aeec3e) the ECO's second round ends at +17.8
ps and the base flow's finish estimate rose from +34.0 to +101.7 ps.

Measured and not taken
----------------------

The band was reached at 48.13%, and every further saving would have moved
the start towards the lower edge of 47.5% (7,551 um2). These were measured on
4ac683e and not taken:

* Gating the append unit's link, recent and block tables and stage fields,
  and rearranging the FIFO's query compare: the append unit fell from 1,221
  to 1,083 um2 and the FIFO unit from 786 to 555 um2, but the total fell only
  from 8,399 to 8,251 um2, because synthesis spent the time it gained on the
  top level and the walkers. One change reads the query key from the walker
  and rests on the walker keeping its key still while it queries.
* Gating the splicer's rewrite ports and job registers, the compactor's
  fetched words and the banks' engine registers, one oldest-end register in
  place of three in the compactor, and one age flop per pair of walkers in
  the ordering check: 2,429 to 2,321 um2 in those units, with the total
  rising to 8,585 um2 for the same reason. The pairwise age change gives
  other ``older`` values for walkers that are not both busy, which an
  equivalence check would not prove.
* High synthesis effort: 8,399 to 8,283 um2 (-1.4%).
* Register policy ``free``: 0.3% more area.

The synthesis totals move with its estimate of the clock: where the estimate
misses the clock by far, synthesis sizes for area, and where a change brings
it near, it spends area on timing. The unit figures above are therefore the
better guide to each change.

Freeze
------

The netlist of commit e5871d2 is frozen: 61,243 cells and 11,912 registers
by the sign-off command's count, 205 clock gates (40 before), and 7,752.8
um2 of cells at the floorplan check's count. It starts at 48.13% of the
frozen core. Area by unit after synthesis (``build/flow/synth/area.txt``)::

    unit                     flops       d-mux  clock-gate     buffers       logic      total   cells
    walker[*]                998.2       194.7        36.7         0.8      1116.0     2346.4   17725
    u_append                 743.2       212.9         0.5         0.8       265.8     1223.2    8421
    u_compact                559.2        69.8         2.4         0.2       513.3     1144.9    8839
    u_ingress                424.3        15.3         2.1         1.8       404.3      847.8    6227
    (top)                      0.6         0.0         0.0        11.5       450.0      462.1    6415
    u_order                   75.0        17.5         0.0         0.1       321.5      414.0    3841
    u_bank0 to u_bank3       450.4        94.6         9.6         0.0       347.3      901.6    7031
    u_result, u_csr, u_bucket, u_dispatch, synchronizers
                             225.0        35.6         2.6         0.1       122.3      385.6    2742
    total                   3475.7       640.4        53.8        15.4      3540.4     7725.6   61241

The area report counts 2 cells fewer than the sign-off command, which counts
the tie cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of e5871d2 built
both revisions, ran the sign-off command on each configuration with
``--record``, side by side at four threads each, and then the project's own
checks of each revision.

The target ended with exit status 0 after about 2 h 30 min, on a machine
shared with a test run. The base configuration::

    PASS  equiv        6 of 6 items passed, 994 s
    PASS  rtl          6 of 6 items passed, 1576 s
    PASS  gatesim      24 of 24 items passed, 3706 s
    PASS  drc          3 of 3 items passed, 4389 s
    PASS  mutants      2 of 2 items passed, 4791 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO configuration::

    PASS  frozen       6 of 6 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 1512 s
    PASS  slack        42 of 42 items passed, 1777 s
    PASS  gatesim      24 of 24 items passed, 3869 s
    PASS  faults       1 of 1 items passed, 3179 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

The ECO revision was remade on the new routed database by the scripts of
run eco3, with the cell list of 5aeec3e::

    eco round 1: 0 cells added, 0 resized, 139 moved, 139 in all against 1476 (2% of 73824)
    eco round 2 repaired: worst setup 13.9 ps, worst hold 7.7 ps (flow constraints, both corners)
    eco round 2: 94 cells added, 96 resized, 144 moved, 334 in all against 1476 (2% of 73824)
    eco round 2 routed: worst setup 17.8 ps, worst hold 8.7 ps (flow constraints, both corners)

Its derate evidence (``make eco-derates``) shows the derates on every arc of
the worst setup path at SS and the worst hold path at FF::

    derate setup_ss: req_valid to u_dispatch.req_ready_q$_SDFF_PP0_/D at slow,            17.767   slack (MET)
    derate setup_ss launch_data: 12 arcs, factors 1.049 to 1.050
    derate setup_ss capture_clock: 14 arcs, factors 0.950 to 0.950
    derate hold_ff: u_append.u_prepare_header.q[28]$_DFF_P_ to u_bank1.u_log_ram.u_macro/wd_in[28] at fast,             8.697   slack (MET)
    derate hold_ff launch_data: 4 arcs, factors 0.950 to 0.950
    derate hold_ff capture_clock: 15 arcs, factors 1.050 to 1.050

Before and after
----------------

r12 and rel2 are the same netlist (rel2 rebuilt it byte for byte), so one
column stands for both.

=================================  ======================  ======================
Figure                             r12 and rel2            r13
=================================  ======================  ======================
cells after synthesis              69,106                  61,243
registers                          12,992                  11,912
clock gates                        40                      205
cell area, floorplan check         9,837 um2               7,753 um2
starting utilization               54.61%                  48.13%
cells placed, base                 80,452                  73,814
setup slack, func, SS, base        +66.3 ps                +111.9 ps
hold slack, FF, base               +9.4 ps                 +4.2 ps
setup slack, func, SS, ECO         +29.1 ps                +16.7 ps
hold slack, FF, ECO                +8.7 ps                 +4.9 ps
clock insertion, base and ECO      305.6 and 306.4 ps      320.9 and 321.0 ps
clock skew, base and ECO           52.7 and 53.3 ps        62.5 and 62.7 ps
power on the workload, base, ECO   58.37 and 58.38 mW      53.11 and 53.11 mW
IR drop, base and ECO              1.19% and 1.22%         1.10% and 1.12%
ECO changed share                  0.45%                   0.45%
append interval, sustained         3.635 cycles            3.635 cycles
hops per pointer bank per cycle    1.011                   1.011
first-hit latency                  8 cycles                8 cycles
added cycles per further hop       2                       2
router and DRC violations          0 and 0                 0 and 0
=================================  ======================  ======================

The clock gates add a stage to the gated branches, which raised the
insertion delay by 15 ps and the skew by 10 ps, both inside the limits of
350 and 80 ps. Power on the workload falls from 58.4 to 53.1 mW, of which
41.4 mW in r13 is the macros' own. The breakdown of r12 was not recorded, so
the share of the gated registers in the fall is not known. The clock insertion and skew are the
project's own check on each revision's routed database.

Area by unit after synthesis (um2 of cells, ``area_report.py``):

=====================  ==========  ==========
Unit                   r12         r13
=====================  ==========  ==========
walkers (10)           3,494.5     2,346.4
append unit            1,394.6     1,223.2
compactor and splicer  1,393.7     1,144.9
ingress                854.8       847.8
top level              658.8       462.1
ordering check         487.9       414.0
bank controllers (4)   1,121.3     901.6
others                 431.4       385.6
total                  9,836.5     7,725.6
=====================  ==========  ==========

Append figures by pattern in the simulator at seeds 1 to 8 (``append`` and
``workload`` runs) are the same on 5870690 and e5871d2, value for value:
the ``append`` run's patterns 3.896 (same-bank tails), 3.183 (equal tails)
and 3.624 to 3.846 (beside source probes), and the workload's parts between
2.332 and 3.248, with 3.588 to 3.699 sustained.

The splicer under traffic (``make splice-figures``) is also unchanged, seed
for seed: 9.65% to 10.25% of the claims are dropped at a full claim queue,
2.08 to 2.21 tombstones are stepped per chain search beside head splices and
2.82 to 2.94 beside inner splices, and the run fails at seeds 1, 2, 4, 6 and
7 as before. The workload steps 3.296 to 3.778 tombstones per chain search
at seeds 1 to 8 on both.

Worst paths
-----------

The five worst setup paths of ``core_clk`` at SS in the base revision
(``timing/func/SS/setup.rpt``)::

    +111.9 ps  u_compact.oldest_seq[0] to walker[2].u_walker.head_ok
    +115.7 ps  u_compact.oldest_seq[0] to walker[9].u_walker.head_ok
    +116.9 ps  walker[2].u_walker.u_current.q[14] to walker[2].u_walker.u_frontier_read clock gate
    +117.1 ps  u_compact.oldest_seq[0] to walker[0].u_walker.head_ok
    +117.4 ps  walker[3].u_walker.u_key.q[7] to walker[3].u_walker.position[9]

The head check's delay lies in two 20-bit subtractions and their compare,
built as a ripple of 17 full adders (about 700 ps), after 160 ps of fan-out
buffering of ``oldest_seq`` to the ten walkers. The third path ends at a
clock gate's enable, which the gated frontier copy now has.

The five worst hold paths at FF (``timing/func/FF/hold.rpt``)::

    +4.2 ps  u_append.u_prepare_header.q[34] to u_bank1.u_log_ram wd_in[34]
    +5.6 ps  u_append.u_prepare_header.q[19] to u_bank1.u_log_ram wd_in[19]
    +6.2 ps  u_append.u_prepare_header.q[28] to u_bank1.u_log_ram wd_in[28]
    +6.8 ps  u_append.u_prepare_header.q[11] to u_bank1.u_log_ram wd_in[11]
    +6.9 ps  u_append.u_prepare_header.q[33] to u_bank2.u_log_ram wd_in[33]

Each runs from the append unit's header register, whose gate and subtree
clock it at 145 ps, to a log SRAM clocked at 194 ps through its own leaf copy,
against the SRAM's 50 ps hold time. The hold ECO stage added its buffers at
the log SRAM inputs that were under 8 ps in the flow's view (``eco before:
worst hold 5.6 ps``, ``eco after: worst hold 8.5 ps``), and the sign-off
extraction reads these paths 4 ps tighter than the flow.

Own checks
----------

Every own check of both revisions passed, and every bad-input trial failed
as it must::

    PASS utilization: 48.13% of a 240.14 x 133.92 um core, target 48%
    PASS clock insertion: 320.9 ps against 350
    PASS clock skew: 62.5 ps against 80
    PASS slvt share: 0.0% of 73814 cells against 35%
    PASS scan shift: 8 chains shift 23880 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 2 cycles after the reviving header, find it
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]
    PASS clock insertion: 321.0 ps against 350   (ECO)
    PASS clock skew: 62.7 ps against 80          (ECO)

Pictures
--------

``r13_placement.png`` shows the routed base revision with the standard cells
coloured by unit, the macro row and the pins, ``r13_eco_placement.png`` the
ECO revision with the result pins on the north edge, and ``r13_layout.png``
and ``r13_congestion.png`` the routing and the global router's overflow
(2,700 tracks on 2,494 gcell edges, which detailed routing cleared). They were
drawn from a build of e5871d2 in the working folder, whose views equal the
committed ones.

.. image:: r13_placement.png

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` was started on a fresh clone of
f95df5d, which holds the ``runs/signoff.csv`` of this run. The base
configuration ended::

    PASS  mutants      2 of 2 items passed, 3878 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration had passed 30 checks (``antenna`` and ``levels`` not
applicable) and was running its ``faults`` check, about 50 minutes in this
record, when this commit was made, so its ``faults`` and ``record`` verdicts at
release and the project's own checks of that build are not known; that run
was stopped there and is not counted. Release 3 is the complete release run
of this netlist on a fresh clone of d04176c, which passed both
configurations at release (run rel3, ``rel3_release.rst``).

Not run
-------

``make model`` was not run, since the protocol models did not change. The
gate-level runs are those of the sign-off command on this netlist. The
testbench is locked, so the survivors of the new mutation draw got no new
test (runs/verification_record.rst, Draws fn13, r13 and rel3 on the recovered RTL).
