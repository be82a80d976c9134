Run rel5: release runs of both revisions of the netlist frozen at 24be1dc
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
d0fe085, with an empty build folder. The target builds both revisions, runs
the sign-off command on each configuration with ``--release``, side by side
at four threads each, and then the project's own checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit d0fe085 holds the RTL of 24be1dc, the views of its layout (68b946c)
and the ``runs/signoff.csv`` that run r17 recorded (e5830c6). The sign-off
command was version 1.6d. The target ended with exit status 0 after about
1 h 38 min (08:06 to 09:44). The routed DEF of each revision is
byte-identical to those of r16 and r17, so r16's pictures and r17's ECO
pictures show this layout.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 1076 s
    PASS  bench        16 of 16 items passed, 1543 s
    PASS  drc          3 of 3 items passed, 2850 s
    PASS  gatesim      24 of 24 items passed, 2857 s
    PASS  mutants      2 of 2 items passed, 3286 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 263 s
    PASS  slack        42 of 42 items passed, 1034 s
    PASS  gatesim      24 of 24 items passed, 2665 s
    PASS  drc          3 of 3 items passed, 2825 s
    PASS  mutants      2 of 2 items passed, 3225 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1732 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, routing, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc). Every figure lay within the record's tolerance of
r17 (``record``), and each equals r17's.

==============================  ==================  ==================
Figure                          Base (rel5)         ECO (rel5)
==============================  ==================  ==================
setup slack, func, SS           +105.5 ps           +29.9 ps
hold slack, FF                  +9.6 ps             +10.6 ps
IR drop, VDD                    1.10%               1.10%
power on the workload (TT)      53.49 mW            53.51 mW
cells after synthesis           62,278              62,278
ECO changed share                                   0.47% (bar 2%)
wire length                     707,510 um          712,720 um
lines and branches covered      99.8% and 99.0%     99.8% and 99.0%
mutants caught, all             26 of 30            26 of 30
mutants caught, control         17 of 20            17 of 20
die area                        33,794 um2          33,794 um2
append interval, sustained      3.617 cycles        3.617 cycles
hops per pointer bank a cycle   1.011               1.011
first-hit latency               8 cycles            8 cycles
added cycles per further hop    2                   2
==============================  ==================  ==================

The survivors are those of r17: 5, 7, 10 and 30 over all modules and 94,
101 and 108 in control logic (Verification, Mutation results).

ECO revision
------------

The derate evidence of the ECO revision's worst paths (``make
eco-derates``)::

    derate setup_ss: u_core_reset_sync.second_stage$_DFF_PN0_ to res_valid at slow,             6.890   slack (MET)
    derate setup_ss launch_clock: 17 arcs, factors 1.050 to 1.050
    derate setup_ss capture_clock: 16 arcs, factors 0.949 to 0.950
    derate hold_ff: u_ingress.fifo_entry[5].u_entry.q[119]$_DFF_P_ to u_ingress.fifo_entry[7].u_entry.q[127]$_DFF_P_/SI at fast,            10.997   slack (MET)
    derate sram_setup_ss: u_bank0.u_pointer_ram.u_macro to u_compact.tag_next_seq[15]$_SDFFE_PP0P_/D at slow,           142.949   slack (MET)
    derate sram_setup_ss launch_data: 22 arcs, factors 1.050 to 1.100

The planted fault of the ECO configuration was caught, and the constraints
without derates were rejected (47 arcs off their derate).

Own checks
----------

Every own check of both revisions passed except the listed utilization,
and every bad-input trial failed as it must::

    FAIL utilization: 51.27% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    floorplan check: 0 failed, 1 open and listed
    PASS scan chains: 12267 flops on 8 chains (core_clk 7, csr_clk 1)
    PASS clock insertion: 339.0 ps against 350
    PASS clock skew: 57.5 ps against 80
    PASS scan shift: 8 chains shift 24598 cycles
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 339.2 ps against 350                                                             (ECO)
    PASS clock skew: 57.8 ps against 80                                                                    (ECO)

``check-splice`` passed at seeds 1 to 8, the splice and workload runs each.

Not met: the starting utilization after the scan swap, 51.27% against the
band of 47.5% to 48.5%. The sign-off command does not judge it, and it is
listed in ``signoff/pending`` and the README. The release signs off the
sign-off command's checks; it does not close that target.
