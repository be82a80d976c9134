Run r10: base revision with inner splices, netlist freeze
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
beea2ab. The target builds both revisions from an empty build folder, runs
the sign-off command on each configuration with ``--record``, side by side at
four threads each, and then the project's own checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --record --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --record --out build/signoff/pleat_umq_eco

This record covers the base revision and the ECO revision built in the same
run.

Changes since r9
----------------

The compactor's splicer now also makes inner splices: a claimed entry is taken
out of the chain that its search walked, behind the last entry before it that
the search did not find claimed, by a rewrite of that entry's next pointer in
its bank's update engine, in bank cycles that nothing else asks for
(Microarchitecture, Splicer). The design, its review findings I1 to I10 and
the steps that led to it are in ``runs/splice_attempts.rst`` and the design
review chapter. The RTL is that of commit 646bdf6. It also lets a compactor
head write that is served in its own cycle no longer drop ``req_ready``, which
the interface chapter's rule asked for and which a full-log check of the
``full`` run met by chance. The testbench gained the inner splice checks of
the ``splice`` run. The hand-off views were rebuilt from this netlist and
committed before the run.

The inner splice added 5,043 cells against r9's 59,903, so the netlist starts
at 52.65% of the frozen core, further outside the floorplan check's band of
47.5% to 48.5%. The band and the outline are left as they are, and the miss
stands in ``signoff/pending`` (``floorplan_utilization``).

================  ===========  ===========
Module            r9 (cells)   r10 (cells)
================  ===========  ===========
walkers (10)      22,689       24,626
``u_compact``     7,465        10,017
top level         6,772        6,787
``u_ingress``     5,067        5,019
``u_append``      4,183        4,181
``u_order``       3,519        3,541
bank controllers  7,450        8,030
``u_result``      965          941
other             1,781        1,792
by module         59,891       64,934
synthesis report  59,903       64,946
================  ===========  ===========

Both columns come from ``cells_by_module.txt`` and the synthesis report of a
build of their commit (r9 from the release build of rel1, r10 from a build
of 646bdf6 in the working tree). The sign-off command counts 64,936 cells
after synthesis.

Flow
----

::

    outline: core 240.138 x 133.92 um, die 244.458 x 138.24 um
    start_utilization 0.5265
    GRT-9038 Overflow: 2492 tracks on 2371 gcell edges, 0 edges short of tracks
    detailed route: 0 violations
    eco before: worst hold 0.8 ps, worst setup 31.9 ps
    eco: 12 buffers
    eco after: worst hold 8.2 ps, worst setup 31.9 ps

The global router's overflow rose from 377 to 2,492 tracks, under the macro
row in the middle of the block as before, where the walkers and the
compactor meet (``r10_congestion.png``), and detailed routing cleared it. The
hold ECO stage added 12 buffers, in front of log macro data inputs and scan
inputs, against none in r9.

Before and after
----------------

================================  ==========================  ==========================
Figure                            r9 (9ef72a6)                r10 (beea2ab)
================================  ==========================  ==========================
cells after synthesis             59,893 (sign-off count)     64,936 (sign-off count)
setup, func                       +66.9 ps SS, +294.0 TT,     +40.1 ps SS, +296.5 TT,
                                  +372.6 FF                   +374.7 FF
hold, func and shift              +4.5 ps FF, +11.0 TT,       +3.3 ps FF, +8.7 TT,
                                  +18.4 SS                    +16.5 SS
setup, shift                      +4,640 ps SS                +4,646 ps SS
TNS                               0                           0 in every mode and corner
global route overflow             377 tracks on 367 edges     2,492 tracks on 2,371 edges
router violations, DRC            0 and 0                     0 and 0 (47,109 stock
                                                              markers not judged)
IR drop                           1.16% (8.1 mV)              1.32% (9.3 mV)
power, workload                   55.4 mW                     57.1 mW
utilization at start              50.47%                      52.65%
hold ECO buffers                  0                           12
append interval (bench)           3.685 cycles                3.689 cycles
coverage, lines and branches      99.7% and 99.1%             99.8% and 99.0%
mutants, all and control          27 of 30, 18 of 20          27 of 30, 17 of 20
tombstones per chain search       3.676                       3.372
(``workload``, simulator)
================================  ==========================  ==========================

Setup at SS lost 27 ps and hold at FF 1.2 ps, and both stay positive. The
inner splice raised the final utilization and the router's overflow, and
detailed routing still ended clean. Power rose by 1.7 mW.

Worst paths
-----------

Setup at SS, functional mode (``timing/func/SS/setup.rpt``):

=========  =========================================  =========================================  ==================================
Slack      Start                                      End                                        Delay
=========  =========================================  =========================================  ==================================
+40.1 ps   ``u_compact`` ``oldest_seq[0]``            ``walker[2]`` ``head_ok``                  271 ps of clock tree, then about
                                                                                                 45 cells of the head-window
                                                                                                 compare against the oldest end
+46.2 ps   ``walker[0]`` ``current_seq[0]``           ``walker[0]`` ``hop_valid``                the next entry's sequence number
                                                                                                 and its snapshot compare, about
                                                                                                 39 cells
+50.1 ps   ``walker[7]`` ``current_seq[0]``           ``walker[7]`` ``hop_valid``                as the second
+52.3 ps   ``walker[4]`` ``u_key.q[9]``               ``walker[4]`` ``hop_valid``                the snapshot from the key into the
                                                                                                 same compare
+52.8 ps   ``walker[2]`` ``u_key.q[7]``               ``walker[2]`` ``hop_slot[8]``              the key into the next-hop select
=========  =========================================  =========================================  ==================================

These are the walker's hop cycle again, now with the oldest end's fanout to
the ten walkers' head-window compare at the top. The splicer's own paths and
the banks' update engines are not among the worst.

Hold at FF, functional mode (``timing/func/FF/hold.rpt``):

=========  =========================================  =========================================  ==================================
Slack      Start                                      End                                        Delay
=========  =========================================  =========================================  ==================================
+3.3 ps    ``u_append`` ``u_prepare_header.q[22]``    ``u_bank3`` log macro ``wd_in[22]``        the macro's hold time against a
                                                                                                 short data path
+3.7 ps    ``u_append`` ``u_prepare_header.q[10]``    ``u_bank3`` log macro ``wd_in[10]``        as the first
+4.2 ps    ``u_append`` ``u_prepare_header.q[50]``    ``u_bank3`` log macro ``wd_in[50]``        as the first
+4.6 ps    ``u_append`` ``u_prepare_header.q[90]``    ``u_bank3`` log macro ``wd_in[90]``        as the first
+5.1 ps    ``u_append`` ``u_prepare_header.q[108]``   ``u_bank3`` log macro ``wd_in[108]``       as the first
=========  =========================================  =========================================  ==================================

The thinnest hold paths now end on bank 3's log macro data inputs. The hold
ECO stage buffers endpoints under 8 ps in the flow's own timing, which sees
these paths above that margin, and the sign-off timing, with its own
derates, puts them at 3.3 to 5.1 ps.

Sign-off verdicts
-----------------

The base configuration ended in ``SIGNOFF PASS``::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include the locked die area (33,794 um2) and the four testbench
goals (append interval 3.689 cycles, hop rate 1.011 per bank, first hit 8
cycles, extra hop 2 cycles).

ECO revision
------------

``make eco-revision`` applied the late change to the r10 netlist with the
scripts of run eco3, unchanged::

    eco round 1: 0 cells added, 0 resized, 139 moved, 139 in all against 1530 (2% of 76504)
    eco round 1 routed: worst setup -75.6 ps, worst hold 6.9 ps (flow constraints, both corners)
    eco round 2 repaired: worst setup 11.7 ps, worst hold 6.9 ps (flow constraints, both corners)
    eco round 2: 130 cells added, 111 resized, 160 moved, 401 in all against 1530 (2% of 76504)
    eco round 2 routed: worst setup 13.7 ps, worst hold 6.3 ps (flow constraints, both corners)
    eco timing round2_func slow: worst setup 13.7 ps, worst hold 20.0 ps
    eco timing round2_func fast: worst setup 245.7 ps, worst hold 6.3 ps

Round 1 moved the result pins and their buffers and left setup at -75.6 ps
on extracted wires, against -28.1 ps in eco3, and round 2 repaired it with
401 changes against eco3's 402. The derate tables of ``make eco-derates``
give the worst setup path at SS (``u_core_reset_sync.second_stage`` to
``res_valid``, +13.7 ps in the flow's timing), the worst hold path at FF
(``u_append`` ``u_prepare_header.q[21]`` to bank 1's log macro
``wd_in[21]``, +6.3 ps) and the worst SRAM setup path (+83.2 ps), each arc at
its expected factor (1.05 and 0.95 on the clock and cell arcs, 1.10 on the
SRAM's own arc).

The ECO configuration ended in ``SIGNOFF PASS`` with its planted fault
caught::

    PASS  frozen       6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

Its worst setup at SS is +19.8 ps (``res_ready`` to the result register,
with the 625 ps budget), its worst hold at FF +3.0 ps (``u_prepare_header``
to bank 1's log macro), the changed share 0.52% of the frozen instances
against 2%, IR drop 1.37% and power 57.2 mW. The fault run planted the base
budgets and was caught by ``sdc`` on the request and ``res_ready`` inputs.

Own checks
----------

All of the project's own checks of both revisions passed on this build,
and each rejected its bad input::

    FAIL utilization: 52.65% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 313.9 ps against 350
    PASS clock skew: 64.2 ps against 80
    PASS slvt share: 0.0% of 76494 cells against 35%
    PASS scan shift: 8 chains shift 23466 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 2 cycles after the reviving header, find it
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it

The ECO revision's checks gave 314.7 ps of insertion delay, 64.8 ps of skew,
the result pins west to east on the north edge from ``res_valid`` to
``res_data[136]``, and the 314 other pins unchanged. Every other line of the
floorplan check passed (outline, macros, channels, pins and their order,
routing layers, supply mesh, 11,701 scan flops on 8 chains). The utilization
line is the listed miss. The target exited with status 0.

Not run: ``signoff run --release`` on either configuration. Antenna rules
are not checked, because the kit has none. The testbench commits after
beea2ab (the ``compact`` run's inner splice checks) were run in the sign-off
command's function checks (run fn6, Verification record, Draws rel1, r10, fn6, rel2 and fn9) and in
its gate-level check on the netlists of this build, which passed 24 of 24
with the testbench of a03abc9 (``signoff run signoff/pleat_umq.toml --only
gatesim -j 6``).

Netlist freeze
--------------

The base revision's netlist is frozen at this run: commit beea2ab (RTL of
646bdf6), 64,946 cells after synthesis. ``make views`` rebuilds its routed
database, ``build/flow/results/asap7/pleat_umq/base/6_final.odb``, and the
ECO revision starts from it. The committed views of both revisions were
rebuilt from it before the run and passed the ``rebuilt`` check.

Pictures
--------

``r10_layout.png`` shows the routed layout without the supply nets, and
``r10_congestion.png`` the global router's overflow as markers.
