Run rel6: release runs of both revisions of the RTL of a17571c
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
ed8fee4, with an empty build folder. The target builds both revisions, runs
the sign-off command on each configuration with ``--release``, side by side
at four threads each, and then the project's own checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit ed8fee4 holds the RTL of a17571c, the views of its layout (3befca4)
and the ``runs/signoff.csv`` that run r19 recorded. The sign-off command was
version 1.6d. The target ran from 03:53 to 05:47 (UTC, 25 December 2026)
and ended without an error. The routed DEF of each revision is
byte-identical to that of r19, so r19's pictures show this layout.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 2211 s
    PASS  bench        16 of 16 items passed, 2214 s
    PASS  gatesim      24 of 24 items passed, 3182 s
    PASS  drc          3 of 3 items passed, 3248 s
    PASS  mutants      2 of 2 items passed, 3705 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 297 s
    PASS  slack        42 of 42 items passed, 1015 s
    PASS  gatesim      24 of 24 items passed, 3292 s
    PASS  drc          3 of 3 items passed, 3312 s
    PASS  mutants      2 of 2 items passed, 3752 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2108 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc). Every figure lay within the record's tolerance of
r19 (``record``), and the figures below equal r19's.

==============================  ==================  ==================
Figure                          Base (rel6)         ECO (rel6)
==============================  ==================  ==================
setup slack, func, SS           +55.0 ps            +14.8 ps
hold slack, FF                  +11.0 ps            +11.0 ps
power on the workload (TT)      52.74 mW            52.76 mW
cells after synthesis           62,614              62,614
ECO changed share                                   0.56% (bar 2%)
wire length                     737,914 um          740,833 um
die area                        33,794 um2          33,794 um2
append interval, sustained      3.649 cycles        3.649 cycles
hops per pointer bank a cycle   1.011               1.011
first-hit latency               8 cycles            8 cycles
added cycles per further hop    2                   2
==============================  ==================  ==================

ECO revision
------------

The derate evidence of the ECO revision's worst paths (``make
eco-derates``)::

    derate setup_ss: res_ready to u_result.u_output.q[9]$_SDFF_PP0_/D at slow,            13.275   slack (MET)
    derate setup_ss launch_clock: 17 arcs, factors 1.049 to 1.050
    derate setup_ss capture_clock: 14 arcs, factors 0.950 to 0.950
    derate hold_ff: csr_wdata[5] to u_csr.hold_data[5]$_DFF_P_/D at fast,            11.049   slack (MET)
    derate hold_ff capture_clock: 7 arcs, factors 1.050 to 1.050
    derate sram_setup_ss: u_bucket.u_source_ram.u_macro to u_compact.u_splice.waiting_slot_data[0].u_data.u_clock_gate.u_cell/ENA at slow,            77.808   slack (MET)
    derate sram_setup_ss launch_data: 20 arcs, factors 1.050 to 1.100

The planted fault of the ECO configuration was caught, and the constraints
without derates were rejected (44 arcs off their derate).

Own checks
----------

Every own check of both revisions passed except the listed utilization,
and every bad-input trial failed as it must::

    FAIL utilization: 51.21% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    floorplan check: 0 failed, 1 open and listed
    PASS scan chains: 12038 flops on 8 chains (core_clk 7, csr_clk 1)
    PASS clock insertion: 340.2 ps against 350
    PASS clock skew: 74.2 ps against 80
    PASS scan shift: 8 chains shift 24140 cycles
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 340.6 ps against 350                                                             (ECO)
    PASS clock skew: 74.7 ps against 80                                                                    (ECO)

Not met: the starting utilization after the scan swap, 51.21% against the
band of 47.5% to 48.5%. The sign-off command does not judge it, and it is
listed in ``signoff/pending`` and the README. The release signs off the
sign-off command's checks; it does not close that target.
