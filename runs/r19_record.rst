Run r19: the netlist with tails in the bucket rows, the chain limit and the compactor's ranks
=============================================================================================

On the RTL of 03d0a3e (run r18) a receive could return an entry that
another receive had claimed, and the sustained append rate still missed
its 4 cycles on five inputs of the receive workload: 128 keys in turn with
each receive 60 headers behind (4.250 cycles at 10 and 24 walkers), a new
key for every header with receives by tag 8 behind (4.23 at 10, 4.56 at 24;
4.87 to 5.04 after the 128 keys), and 2 keys in turn by tag 20 behind and
by source 8 behind (up to 4.62 at 24). The tail table that had brought the
earlier inputs within 4 cycles had also raised the starting utilization
from 51.27% to 56.55%.

The causes:

* A claim given up to an older claim of the same entry is killed by the
  ordering check's registered finding, and that cycle can also broadcast a
  claim of the entry that the walker has read ahead. The walker folded only
  earlier broadcasts into the read-ahead entry's dead bit, took the entry as
  live and claimed it a second time.
* Chains that recur only after many appends are claimed at their tails, and
  a claimed tail is not spliced, so the claimed entries stayed on their
  chains until the oldest end reclaimed them. The compactor's reads waited
  behind hops and appends at the pointer banks, the log filled, and the
  oldest end paced the appends.
* On two keys every walker in flight walked the same chain and stepped over
  the entries that the older receives were claiming, so the hop cost of a
  claim grew with the walker count.

The fix, on commits b33951c to a17571c:

* the walker folds a claim of the next entry broadcast in the cycle of a
  give-up kill into that entry's dead bit (b33951c);
* tails back in rows 128 to 255 of both bucket memories, taken by one
  read-first swap a memory in the append unit's prepare stage, and the tail
  table gone; the append unit's head writes rank above its swaps (b956922,
  0151259);
* at most 6 searches on one chain, the next waiting in a wait register
  behind the dispatch's pin register with ``req_ready`` low while both are
  full (765bebe, a7fd078, 9b2d298);
* the compactor's reads ranked above tombstones after one waiting cycle
  and above appends after two, and its second read issued as the first
  returns (8b35877, 72f8406, 1471287);
* a tail still on its way from the memory, or held in the prepare stage on
  the oldest entry, blocks the compactor's lock on that chain like one in
  the tail stage (a17571c).

The cells went from 72,221 to 62,612 after synthesis and the starting
utilization from 56.55% to 51.21% of the frozen core (12,038 scan flops).

Before and after on the workload parts, ``+seed=1`` in the simulator, the
testbench of 872ecf6 on the RTL of b33951c (the double return mended, none
of the append changes; run without the internal watch, which names signals
that this RTL lacks) and of a17571c:

=================================================  ==========  ==========  ==========  ==========
Part                                               b33951c 10  a17571c 10  b33951c 24  a17571c 24
=================================================  ==========  ==========  ==========  ==========
128 keys in turn, by key 60 behind                 4.499       3.206       4.499       3.174
a new key for every header, by tag 8 behind        4.331       3.335       4.539       3.618
the same after the 128 keys                        4.883       3.299       5.018       3.519
2 keys in turn, by tag 20 behind                   3.856       3.591       4.623       3.334
2 keys in turn, by source 8 behind                 4.002       3.649       4.619       3.334
one key, receives from the 21st header             3.000       3.058       3.001       3.058
33 keys, by key, 900 behind                        2.812       3.082       2.711       3.089
random keys, 900 behind                            3.313       3.485       3.359       3.556
16 keys on a second context                        2.624       2.394       2.624       2.393
random keys, 8 behind                              3.726       3.300       3.890       3.246
dense chains                                       2.290       2.916       3.401       3.708
sparse chains                                      2.019       3.022       2.201       3.081
worst of the 22 parts                              4.883       3.649       5.018       3.708
=================================================  ==========  ==========  ==========  ==========

The new parts fail on b33951c at one walker count or both, and every part
holds 4 cycles on a17571c. The patterns with room in the log (dense,
sparse, one-entry chains and the rest) are slower than with the tail
table, since every append now takes a swap on both bucket memories, but
within the limit.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 872ecf6, which
holds the RTL of a17571c and the committed views of its layout, sign-off
command version 1.6d, from 01:41 to 03:42 (UTC, 25 December 2026). The
committed views equal the rebuilt ones (``rebuilt``). The figures went
into ``runs/signoff.csv``.

Sign-off verdicts
-----------------

Both configurations passed every check::

    PASS  routing      6 of 6 items passed, 2529 s
    PASS  drc          3 of 3 items passed, 3543 s
    PASS  mutants      2 of 2 items passed, 4035 s
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed, 352 s
    PASS  faults       1 of 1 items passed, 2044 s
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

The hold ECO stage met its 11 ps in two rounds of buffers (113 and 4
endpoints, the first ones on the SRAM write data of banks 1 and 3 at down
to -4.9 ps) and its marker repair found no router marker to move. The ECO
revision took three rounds: the result pins and their port buffers moved
to the north edge (139 moved, -692.9 ps after the reroute), timing repair
(134 cells added, 135 resized) and hold (10 more), 427 instances in all
against the 1,530 that 2% allows.

==============================  ==================  ==================
Figure                          Base (r19)          ECO (r19)
==============================  ==================  ==================
setup slack, SS                 +55.0 ps            +14.8 ps
hold slack, FF                  +11.0 ps            +11.0 ps
IR drop, VDD and VSS            1.10% and 1.04%     1.10% and 1.04%
power on the workload (TT)      52.74 mW            52.76 mW
cells after synthesis           62,614              62,614
cell area                       9,961.5 um2         9,975.2 um2
ECO changed share                                   0.56% (bar 2%)
wire length                     737,914 um          740,833 um
router violations               0                   0
lines and branches covered      99.6% and 98.4%     99.6% and 98.4%
mutants caught, all             26 of 30            26 of 30
mutants caught, control         16 of 20            16 of 20
append interval (sign-off)      3.649 cycles        3.649 cycles
hops per pointer bank a cycle   1.011               1.011
first hit, further hop          8 and 2 cycles      8 and 2 cycles
==============================  ==================  ==================

The worst setup path of the base revision runs from walker 3's state to a
claim entry of the splicer; that of the ECO revision from ``res_ready`` to
the result register, under the ECO's 625 ps result budget. The worst hold
paths are a walker's held read ahead (base) and ``csr_wdata[5]`` into the
register port's hold register (ECO).

Own checks
----------

The project's own checks of both revisions ran after the sign-off command
and passed, every bad-input trial failing as it must::

    FAIL utilization: 51.21% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS scan chains: 12038 flops on 8 chains (core_clk 7, csr_clk 1)
    PASS clock insertion: 340.2 ps against 350
    PASS clock skew: 74.2 ps against 80
    PASS scan shift: 8 chains shift 24140 cycles
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    PASS clock insertion: 340.6 ps against 350        (ECO)
    PASS clock skew: 74.7 ps against 80               (ECO)

The clock insertion delay and skew are larger than on the netlist of
03d0a3e (322.3 ps and 53.8 ps in run r18): the latest clock pins are the
SRAMs of banks 2 and 3 at 340 ps, and the earliest a flop of the append
unit at 266 ps. Both stay within their limits, with 9.8 ps and 5.8 ps to
spare.

The ECO revision's derate evidence on its worst paths::

    derate setup_ss: res_ready to u_result.u_output.q[9]$_SDFF_PP0_/D at slow,            13.275   slack (MET)
    derate setup_ss launch_clock: 17 arcs, factors 1.049 to 1.050
    derate hold_ff: csr_wdata[5] to u_csr.hold_data[5]$_DFF_P_/D at fast,            11.049   slack (MET)
    derate hold_ff capture_clock: 7 arcs, factors 1.050 to 1.050
    derate sram_setup_ss launch_data: 20 arcs, factors 1.050 to 1.100

``make test`` on a fresh clone of 872ecf6 passed its four steps (function
checks, flow through placement, equivalence, early sign-off).

Not met: the starting utilization (51.21% against 48%), listed in
``signoff/pending``.

Pictures
--------

The base revision, from ``make pictures`` on the run's build:

.. image:: r19_placement.png

.. image:: r19_congestion.png

.. image:: r19_layout.png
