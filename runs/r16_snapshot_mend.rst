Run r16: the netlist with the walker's snapshot mend, both revisions
====================================================================

Run r15's netlist (frozen at 7ed1489) let a search one edge behind an older
receive of the same entry claim, from the read ahead it kept, a header
accepted after it (``runs/r15_sustained_receives.rst``). Commit 24be1dc
issues that read ahead only for a next entry inside the search's snapshot,
and this run lays out and signs off the netlist frozen there. Everything
else in the RTL is that of r15.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 68b946c,
which holds the RTL of 24be1dc, the views of its layout and the testbench
with ``snapshot-behind-older``, ``R2-dense-chains`` and ``waiting-tail``,
sign-off command version 1.6d, from 04:38. The rebuilt views of both
revisions were byte-identical to the committed ones (``rebuilt``).

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1242 s
    PASS  bench        16 of 16 items passed, 2281 s
    PASS  gatesim      24 of 24 items passed, 2990 s
    PASS  drc          3 of 3 items passed, 3223 s
    PASS  mutants      2 of 2 items passed, 3670 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 384 s
    PASS  slack        42 of 42 items passed, 1497 s
    PASS  gatesim      24 of 24 items passed, 3158 s
    PASS  drc          3 of 3 items passed, 3246 s
    PASS  mutants      2 of 2 items passed, 3691 s
    PASS  goals        7 of 7 items passed, 0 s
    (the faults check and the verdict had not ended when this record was written)

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, routing, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc).

==============================  ==================  ==================
Figure                          Base (r16)          ECO (r16)
==============================  ==================  ==================
setup slack, SS                 +105.5 ps           +29.9 ps
hold slack, FF                  +9.6 ps             +10.6 ps
IR drop                         1.10%               not written (run unfinished)
power on the workload           53.49 mW            not written (run unfinished)
cells after synthesis           62,278              62,278
cells placed                    74,099              not written (run unfinished)
ECO changes                                         82 added, 126 resized
                                                    in its rounds
wire length                     707,510 um          not written (run unfinished)
lines and branches covered      99.8% and 99.0%     not written (run unfinished)
mutants caught, all             26 of 30            passed
mutants caught, control         17 of 20            passed
append interval (sign-off)      3.617 cycles        3.617 cycles
hops per pointer bank a cycle   1.011               1.011
global-route overflow           1,616 tracks on     the base's wires
                                1,562 edges
==============================  ==================  ==================

The ECO revision's setup and hold figures are the worst slack of its
sign-off timing reports at SS and FF (``timing/*/SS/setup.rpt`` and
``FF/hold.rpt``). The base figures are the command's own. The worst ECO
path is the result port's budget, as in earlier runs::

    derate setup_ss: u_core_reset_sync.second_stage$_DFF_PN0_ to res_valid at slow, 6.890 slack (MET)
    derate setup_ss launch_clock: 17 arcs, factors 1.050 to 1.050
    derate setup_ss capture_clock: 16 arcs, factors 0.949 to 0.950
    derate hold_ff: u_ingress.fifo_entry[5].u_entry.q[119]$_DFF_P_ to u_ingress.fifo_entry[7].u_entry.q[127]$_DFF_P_/SI at fast, 10.997 slack (MET)
    derate sram_setup_ss: u_bank0.u_pointer_ram.u_macro to u_compact.tag_next_seq[15]$_SDFFE_PP0P_/D at slow, 142.949 slack (MET)
    derate sram_setup_ss launch_data: 22 arcs, factors 1.050 to 1.100

The draw left 5, 7, 10 and 30 over all modules and 94, 101 and 108 in
control logic. Mutants 98 and 99 of r15's draw are caught. Mutant 103 was
set aside by rule.

Own checks
----------

The project's own checks of both revisions were run on this run's build
while the sign-off command ran (``make -k checks checks-bad`` and ``make -k
eco-checks eco-checks-bad eco-derates-bad``), and both ended with status 0,
every bad-input trial failing as it must::

    FAIL utilization: 51.27% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 339.0 ps against 350
    PASS clock skew: 57.5 ps against 80
    PASS slvt share: 0.0% of 74099 cells against 35%
    PASS scan shift: 8 chains shift 24598 cycles
    splice seed 1: BENCH PASS; claims 23914, dropped at a full queue 0 (0.00%), passed by the oldest end 5222
    workload seed 1: BENCH PASS; claims 9924, dropped at a full queue 0 (0.00%), passed by the oldest end 506
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 339.2 ps against 350                                                             (ECO)
    PASS clock skew: 57.8 ps against 80                                                                    (ECO)

``check-splice`` passed at seeds 1 to 8 (splice tombstones per chain search
0.546 to 0.628 at the head and 1.160 to 1.230 inner, workload 0.721 to
0.963). The insertion delay rose from 326.0 ps (r14) to 339.0 ps, 11 ps
under the limit.

Pictures
--------

The congestion sits below log bank 2 and its pointer banks, where the
read-return crossbar runs, with less overflow than in r15 (1,616 tracks
against 2,014).

.. image:: r16_placement.png

.. image:: r16_congestion.png

.. image:: r16_layout.png
