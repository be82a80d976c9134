Run r12: base revision with the append tail filter, netlist freeze
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
23dec6c. The target builds both revisions from an empty build folder, runs
the sign-off command on each configuration with ``--record``, side by side at
four threads each, and then the project's own checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --record --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --record --out build/signoff/pleat_umq_eco

This record covers the base revision and the ECO revision built in the same
run, and run r11, which failed.

Run r11
-------

Run r11 was the same target on a fresh clone of commit 7f4519b (the RTL of
16bdf49). Both configurations failed one check, and every other check whose
verdict was read before the session ended passed (``slack`` 42 of 42,
``lvs``, ``equiv``, ``rebuilt``)::

    FAIL  electrical   12 of 13: port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The cause was in the flow, not in the netlist. The scan stitching script
(``flow/scan_stitch.tcl``, run after global placement) connected each
``scan_in`` port's net straight to the first flop's shift input of its
chain. Later repair steps had put a buffer on some of those nets and not on
others, so a port without one was a matter of chance: in r10 every scan input
had one, in r11 ``scan_in[7]`` (the register port's chain, into
``u_csr.hold_data[19]``) did not. Commit 335daa3 gives each scan input a
buffer of its own next to its pin, placed and kept from repair the way each
scan output's gate and buffer already were, and 23dec6c renews the committed
hand-off views of both revisions built with it. The r11 figures that the
sign-off command wrote (setup +49.4 ps at SS, hold +6.5 ps at FF in the base
revision; +8.6 ps and +8.2 ps in the ECO revision) are not used below.

Changes since r10
-----------------

The append unit has a tail filter: it remembers bits 10 to 6 of the
sequence number of the last tail written for each chain of each bucket
memory, and skips the tail read of a header whose chain's last tail is 1 to
15 blocks of 64 entries behind the oldest entry's block, because that tail
has left the log (Microarchitecture, Append tail filter). Its block tables
have no reset and are cleared during the bucket sweep after reset. The scrub
now holds appends on the row that it is reading until it has written it,
which closes a race in which a forwarded stale tail let an append write the
row between the scrub's read and its zero write (Microarchitecture, Scrub
hold; the ``append`` run's ``scrub-holds-append``, which failed on the RTL of
r10). The RTL is that of commit 16bdf49. The testbench gained the tail filter
and scrub hold checks of the ``append`` run and their watch checks. The
flow gained the scan input buffers above.

The tail filter added 5,220 cells to the append unit, so the netlist starts
at 54.61% of the frozen core, further outside the floorplan check's band of
47.5% to 48.5%. The band and the outline are left as they are, and the miss
stands in ``signoff/pending`` (``floorplan_utilization``).

================  ===========  ===========
Module            r10 (cells)  r12 (cells)
================  ===========  ===========
walkers (10)      24,626       23,882
``u_compact``     10,017       9,875
``u_append``      4,181        9,401
top level         6,787        6,899
``u_ingress``     5,019        5,016
``u_order``       3,541        3,423
bank controllers  8,030        7,971
``u_result``      941          899
other             1,792        1,738
by module         64,934       69,104
================  ===========  ===========

Both columns come from ``cells_by_module.txt`` of a build of their commit
(r12 from this run's build). The sign-off command counts 69,106 cells after
synthesis. The walkers and the compactor did not change; their counts move
with synthesis of the whole block.

Flow
----

::

    outline: core 240.138 x 133.920 um for 9837.0 um2 of cells and 7724.6 um2 of macros
    start_utilization 0.5461
    GRT-9038 Overflow: 2424 tracks on 2282 gcell edges, 0 edges short of tracks
    detailed route: 0 violations
    eco before: worst hold 10.0 ps, worst setup 53.2 ps
    eco: 0 buffers
    eco after: worst hold 10.0 ps, worst setup 53.2 ps

The global router's overflow stayed where r10 had it (2,424 against 2,492
tracks), under the macro row in the middle of the block
(``r12_congestion.png``), and detailed routing cleared it. The hold ECO stage
found no endpoint under its 8 ps margin in the flow's timing and added no
buffer.

Before and after
----------------

================================  ==========================  ==========================
Figure                            r10 (beea2ab)               r12 (23dec6c)
================================  ==========================  ==========================
cells after synthesis             64,936 (sign-off count)     69,106 (sign-off count)
setup, func, SS                   +40.1 ps                    +66.3 ps
hold, func, FF                    +3.3 ps                     +9.4 ps
global route overflow             2,492 tracks on 2,371 edges 2,424 tracks on 2,282 edges
router violations, DRC            0 and 0                     0 and 0
utilization at start              52.65%                      54.61%
hold ECO buffers                  12                          0
append interval (bench)           3.689 cycles                3.635 cycles
power, workload                   57.1 mW                     58.4 mW
================================  ==========================  ==========================

Setup at SS gained 26 ps and hold at FF 6.1 ps with a new placement of a
larger netlist. Power rose by 1.3 mW with the append unit's new cells.

Worst paths
-----------

Setup at SS, functional mode (``timing/func/SS/setup.rpt``, the five worst
paths of the core clock; the register port's paths in the same report have
+443 ps and more):

=========  =========================================  =========================================  ==================================
Slack      Start                                      End                                        Delay
=========  =========================================  =========================================  ==================================
+66.3 ps   ``walker[3]`` ``u_key.q[10]``              ``walker[3]`` ``head_ok``                  274 ps of clock tree, then a
                                                                                                 carry chain of about 20 full
                                                                                                 adders in the head-window compare
+68.4 ps   ``u_compact`` ``oldest_seq[1]``            ``walker[0]`` ``head_ok``                  the oldest end's fanout to the
                                                                                                 walkers' head-window compare
+70.6 ps   ``walker[6]`` ``current_slot[0]``          ``walker[6]`` ``hop_slot[4]``              the current entry into the
                                                                                                 next-hop select
+71.4 ps   ``walker[8]`` ``u_key.q[7]``               ``walker[8]`` ``position[4]``              the key into the walker's hop
                                                                                                 decision
+72.2 ps   ``walker[8]`` ``u_key.q[7]``               ``walker[8]`` ``state[1]``                 as the fourth
=========  =========================================  =========================================  ==================================

These are the walker's hop cycle and head-window compare, as in r10. The
append unit's tail filter is not among the worst.

Hold at FF, functional mode (``timing/func/FF/hold.rpt``):

=========  =========================================  =========================================  ==================================
Slack      Start                                      End                                        Delay
=========  =========================================  =========================================  ==================================
+9.4 ps    ``u_dispatch`` ``req_q[52]``               ``walker[5]`` ``u_key.q[75]``              flop to flop with no gate, 40 ps,
                                                                                                 against a capture clock 28 ps
                                                                                                 later through the walker's clock
                                                                                                 gate, and 8 ps of uncertainty
+9.9 ps    ``u_append`` ``stage_seq[1]``              ``u_compact`` ``source_index[3]``          as the first
+10.1 ps   ``u_splice`` ``job_seq[11]``               ``u_result`` ``u_output.q[118]``           as the first
+10.2 ps   ``csr_addr[2]`` (input)                    ``u_csr`` ``hold_address[2]``              the input's zero minimum delay
+10.3 ps   ``csr_addr[6]`` (input)                    ``u_csr`` ``hold_address[6]``              as the fourth
=========  =========================================  =========================================  ==================================

The log macro data inputs, which held r10's thinnest hold paths, are no
longer among the worst.

Sign-off verdicts
-----------------

The base configuration ended in ``SIGNOFF PASS``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the locked die area (33,794 um2) and the four testbench
goals (append interval 3.635 cycles, hop rate 1.011 per bank, first hit 8
cycles, extra hop 2 cycles).

ECO revision
------------

``make eco-revision`` applied the late change to the r12 netlist with the
scripts of run eco3, unchanged::

    eco round 1: 0 cells added, 0 resized, 139 moved, 139 in all against 1609 (2% of 80462)
    eco round 1 routed: worst setup -86.1 ps, worst hold 9.9 ps (flow constraints, both corners)
    eco round 2 repaired: worst setup 13.8 ps, worst hold 9.9 ps (flow constraints, both corners)
    eco round 2: 111 cells added, 93 resized, 159 moved, 363 in all against 1609 (2% of 80462)
    eco round 2 routed: worst setup 15.3 ps, worst hold 8.2 ps (flow constraints, both corners)

The ECO configuration ended in ``SIGNOFF PASS`` with its planted fault
caught::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

Its worst setup at SS is +29.1 ps, its worst hold at FF +8.7 ps, the changed
share 0.45% of the frozen instances against 2%, and power 58.4 mW.

Own checks
----------

The target exited with status 0. The project's own checks of both revisions
passed but for the listed utilization line, and each rejected its bad
input::

    FAIL utilization: 54.61% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 306.4 ps and 305.6 ps against 350
    PASS clock skew: 53.3 ps and 52.7 ps against 80
    PASS slvt share: 0.0% of 80452 cells against 35%
    PASS scan chains: 12988 flops on 8 chains (core_clk 7, csr_clk 1)
    PASS scan shift: 8 chains shift 26040 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 2 cycles after the reviving header, find it

Which of the two insertion and skew figures belongs to which revision was
not separated in this record. ``make test`` on a fresh clone of 23dec6c
passed its four steps. Not run: ``signoff run --release`` on either
configuration. Antenna rules are not checked, because the kit has none.

Netlist freeze
--------------

The base revision's netlist is frozen at this run: commit 23dec6c (RTL of
16bdf49), 69,106 cells by the sign-off command's count. ``make views``
rebuilds its routed database,
``build/flow/results/asap7/pleat_umq/base/6_final.odb``, and the ECO
revision starts from it. The committed views of both revisions were rebuilt
from it before the run and passed the ``rebuilt`` check.

Pictures
--------

``r12_layout.png`` shows the routed layout without the supply nets, and
``r12_congestion.png`` the global router's overflow as markers.
