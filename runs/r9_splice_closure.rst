Run r9: base revision with the splicer, netlist freeze
======================================================

``make signoff`` from a fresh clone of commit 9ef72a6, on the frozen outline.
The target was started with ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refuses (a release compares its figures with the record, so
the record must come from a run of its own). Both of its sign-off runs
therefore stopped at once with ``SIGNOFF ERROR``, and the target failed. Its
build steps and the project's own checks ran to the end and passed. The two
sign-off runs were then made in the same clone on that build, as the
target's loop makes them, with ``--record`` only::

    signoff run signoff/pleat_umq.toml -j 4 --record --out build/signoff/rec_base
    signoff run signoff/pleat_umq_eco.toml -j 4 --record --out build/signoff/rec_eco

This record covers the base revision. The ECO revision built in the same run
is in ``runs/eco3_release.rst``.

Changes since r8
----------------

The compactor now splices chains around claimed entries (Microarchitecture,
Splicer). The design, its review findings P1 to P5 and the three steps that
led to it are in ``runs/splice_attempts.rst``. The RTL is that of commit
1fd0f0a. The testbench gained a FIGURE line and a 4-cycle check for every
append pattern, the front-claim sweep and splice rounds in the ``compact``
run, the claimed-append sweep in ``pending``, the M5 case in ``order``, and
the revival probes of the wrap run, which ``make signoff`` now runs
(``check-wrap``). The floorplan check reports a miss that stands in
``signoff/pending`` as open.

The splicer added 4,287 cells against r8's 55,616, so the netlist starts at
50.47% of the frozen core, outside the floorplan check's band of 47.5% to
48.5%. The band and the
outline are left as they are, and the miss stands in ``signoff/pending``
(``floorplan_utilization``).

================  ===========  ===========
Module            r8 (cells)   r9 (cells)
================  ===========  ===========
walkers (10)      23,590       22,689
``u_compact``     1,715        7,465
top level         6,972        6,772
``u_ingress``     5,020        5,067
``u_append``      4,037        4,183
``u_order``       3,772        3,519
bank controllers  7,345        7,450
``u_result``      1,439        965
other             1,724        1,781
by module         55,614       59,891
synthesis report  55,626       59,903
================  ===========  ===========

Both columns come from ``cells_by_module.txt`` and the synthesis report of
a build of their commit (3d8c764 synthesized again here for the r8 column,
which r8 itself recorded as 55,616 cells).

Flow
----

::

    outline: core 240.138 x 133.92 um, die 244.458 x 138.24 um
    start_utilization 0.5047
    GRT-9038 Overflow: 377 tracks on 367 gcell edges, 0 edges short of tracks
    detailed route: 0 violations
    eco before: worst hold 8.0 ps, worst setup 53.6 ps
    eco: 0 buffers

The global router's overflow rose from 31 to 377 tracks. It lies below the
macro row in the middle of the block, where the walkers and the compactor
meet (``r9_congestion.png``), and detailed routing cleared it. No hold
buffer was needed after the flow's own repair.

Before and after
----------------

================================  ==========================  ==========================
Figure                            r8 (3d8c764)                r9 (9ef72a6)
================================  ==========================  ==========================
cells after synthesis             55,616                      59,893 (sign-off count)
cells in the final layout         64,100                      70,121
setup, func                       +48.0 ps SS, +297.9 TT,     +66.9 ps SS, +294.0 TT,
                                  +399.3 FF                   +372.6 FF
hold, func and shift              +7.3 ps FF, +17.1 TT,       +4.5 ps FF, +11.0 TT,
                                  +29.2 SS                    +18.4 SS
setup, shift                      +4,652 ps SS                +4,640 ps SS
TNS                               0                           0 in every mode and corner
clock, own check (SS, derated)    skew 53.2, insertion 309.7  skew 70.9, insertion 324.0
clock, sign-off figures           skew 29.4, latency 252.6,   skew 34.6, latency 252.4,
                                  slew 28.1 ps                slew 27.3 ps
global route overflow             31 tracks on 31 edges       377 tracks on 367 edges
router violations, DRC            0 and 0                     0 and 0 (43,797 stock
                                                              markers not judged)
IR drop                           1.10% (7.7 mV)              1.16% (8.1 mV)
power, workload                   53.7 mW, SRAMs 41.4 mW      55.4 mW, SRAMs 41.4 mW
utilization, start and final      48.00% and 53.4%            50.47% and 56.4%
SLVT share                        0%                          0% of 70,121 cells
hold ECO buffers                  6 in 1 round                0
append interval (bench)           3.696 cycles                3.685 cycles
coverage, lines and branches      99.7% and 98.9% (r8b)       99.7% and 99.1%
mutants, all and control          27 of 30, 18 of 20 (r8b)    27 of 30, 18 of 20
================================  ==========================  ==========================

Setup at SS gained 19 ps, and its worst paths are now the walkers' next-hop
cycle (below). Hold at FF fell to 4.5 ps, on a scan input. The splicer's 4,287
cells raised the final utilization by three points and the router's overflow
tenfold, and detailed routing still ended clean. Power rose by 1.7 mW, the
splicer's share.

Worst paths
-----------

Setup at SS, functional mode (``timing/func/SS/setup.rpt``):

=========  ========================================  =====================================  ==================================
Slack      Start                                     End                                    Delay
=========  ========================================  =====================================  ==================================
+66.9 ps   ``walker[7]`` ``pointer_q[11]``           ``walker[7]`` ``hop_slot[0]``          275 ps of clock tree, then about
                                                                                            40 cells of next-hop select
+67.3 ps   ``walker[7]`` ``pointer_q[11]``           ``walker[7]`` ``position[18]``         the same cone, into the position
+68.3 ps   ``walker[8]`` ``current_slot[0]``         ``walker[8]`` ``position[12]``         slot compare and position update
+69.0 ps   ``walker[9]`` ``pointer_q[11]``           ``walker[9]`` ``hop_slot[7]``          as the first
+69.1 ps   ``walker[9]`` ``pointer_q[11]``           ``walker[9]`` ``position[1]``          as the second
=========  ========================================  =====================================  ==================================

These are the walker's pointer-to-hop cycle that the specification names as
a known risk, in the walkers farthest from the clock pin. The splicer's own
paths are not among the worst.

Hold at FF, functional mode (``timing/func/FF/hold.rpt``):

=========  ========================================  =====================================  ==================================
Slack      Start                                     End                                    Delay
=========  ========================================  =====================================  ==================================
+4.5 ps    ``scan_in[0]`` (port)                     ``u_ingress.hdr_q[96]`` SI             port with 0 ps minimum input
                                                                                            delay and one buffer
+7.0 ps    ``u_result.u_spare.q[62]``                ``u_bank1.recent_word[181]`` SI        chain neighbours, one short wire
+9.0 ps    ``u_compact.u_splice.last_tag_row[6]``    ``walker[1]`` ``u_key.q[6]`` SI        chain neighbours
+9.0 ps    ``walker[4]`` ``u_key.q[1]``              ``walker[1]`` ``u_key.q[1]`` SI        chain neighbours
+9.4 ps    ``u_result.u_spare.q[76]``                ``walker[7]`` ``u_data.q[68]`` SI      chain neighbours
=========  ========================================  =====================================  ==================================

Every one of them ends on a scan input, where the chain stitch joins flops
that stand side by side.

Sign-off verdict
----------------

The base configuration ended in ``SIGNOFF PASS``::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the locked die area (33,793.9 um2 against 33,794) and the
four testbench goals (append interval 3.685 cycles, hop rate 1.011 per bank,
first hit 8 cycles, extra hop 2 cycles).

Own checks
----------

All of the project's own checks of the target passed on this build, and each
rejected its bad input::

    FAIL utilization: 50.48% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 324.0 ps against 350
    PASS clock skew: 70.9 ps against 80
    PASS slvt share: 0.0% of 70121 cells against 35%
    PASS scan shift: 8 chains shift 21866 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 3 cycles after the reviving header, find it
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it

Every other line of the floorplan check passed (outline, macros, channels,
pins and their order, routing layers, supply mesh, 10,901 scan flops on 8
chains). The utilization line is the listed miss. The floorplan check reads
the netlist's cell area against the core (50.48%), the flow's outline report
the cells before taps (50.47%).

Not run: ``signoff run --release`` on either configuration was not started
from this build before the stop (see the README). Antenna rules are not
checked, because the kit has none.

Netlist freeze
--------------

The base revision's netlist is frozen at this run: commit 9ef72a6 (RTL of
1fd0f0a), 59,903 cells after synthesis. ``make views`` rebuilds its routed
database, ``build/flow/results/asap7/pleat_umq/base/6_final.odb``, exactly
(the DEF of this run and of an earlier build of the same inputs have the same
checksum), and the ECO revision starts from it.

Pictures
--------

``r9_layout.png`` shows the routed layout without the supply nets, and
``r9_congestion.png`` the global router's overflow as markers.
