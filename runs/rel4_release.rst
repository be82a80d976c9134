Run rel4: release runs of both revisions of the netlist frozen at 767cdbf
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
07fda04, on a machine with an empty build folder. The target builds both
revisions, runs the sign-off command on each configuration with
``--release``, side by side at four threads each, and then the project's own
checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit 07fda04 holds the RTL of 767cdbf, the flow of 633d971 with the scan
trace fix of 8f44b51, the views of run r14 (3febba2), the
``runs/signoff.csv`` that r14 recorded (a62372f), and the testbench with
exact walker counts in the ``full`` and ``backpressure`` runs. The sign-off
command was version 1.6d. The target ended with exit status 0 after
1 h 37 min (00:28 to 02:05).

The rebuilt LEF, Liberty, SDC and pin-order views of both revisions are
byte-identical to the committed ones (``rebuilt`` passed), and the pictures
drawn from this build (``make pictures``) equal ``r14_layout.png``,
``r14_congestion.png`` and ``r14_placement.png`` byte for byte, so the
layout of this run is that of r14.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 1085 s
    PASS  bench        16 of 16 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2803 s
    PASS  gatesim      24 of 24 items passed, 2812 s
    PASS  mutants      2 of 2 items passed, 3272 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 232 s
    PASS  slack        42 of 42 items passed, 1146 s
    PASS  gatesim      24 of 24 items passed, 2682 s
    PASS  drc          3 of 3 items passed, 2868 s
    PASS  mutants      2 of 2 items passed, 3306 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1565 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, routing, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc). Every figure lay within the record's tolerance of
r14 (``record``).

==============================  ==================  ==================
Figure                          Base (rel4)         ECO (rel4)
==============================  ==================  ==================
setup slack, func, SS           +71.5 ps            +28.1 ps
hold slack, FF                  +11.1 ps            +11.0 ps
IR drop                         1.16%               1.16%
power on the workload           52.84 mW            52.85 mW
cells after synthesis           61,790              61,790
cells placed                    74,773              74,837
ECO changed share                                   0.43% (64 added,
                                                    107 resized, 151 moved)
wire length                     716,853 um          722,283 um
lines and branches covered      99.8% and 99.2%     99.8% and 99.2%
mutants caught, all             27 of 30            27 of 30
mutants caught, control         15 of 20            15 of 20
die area                        33,794 um2          33,794 um2
router and DRC violations       0 and 0             0 and 0
append interval, sustained      3.386 cycles        3.386 cycles
hops per pointer bank a cycle   1.011               1.011
first-hit latency               8 cycles            8 cycles
added cycles per further hop    2                   2
==============================  ==================  ==================

The survivors are those of r14: 7, 10 and 29 over all modules, and 94, 98,
100, 102 and 108 in control logic. 98 (``u_bank1.recent_valid[1]`` stuck at
0) and 100 (``state == STATE_LOCK`` stuck at 0 in the compactor's
``relock_done``) remain unanalysed. The global route of the base revision
ended with 2,015 tracks of overflow on 1,799 gcell edges, and detailed
routing with no violation.

ECO revision
------------

The derate evidence of the ECO revision's worst paths (``make
eco-derates``)::

    derate setup_ss: req_valid to u_dispatch.req_ready_q$_SDFF_PP0_/D at slow, 20.648 slack (MET)
    derate setup_ss launch_clock: 15 arcs, factors 1.049 to 1.050
    derate setup_ss capture_clock: 15 arcs, factors 0.950 to 0.950
    derate hold_ff: u_bank2.recent_entry[5].u_word.q[14]$_DFF_P_ to u_bank2.recent_entry[4].u_word.q[14]$_DFF_P_/SI at fast, 11.027 slack (MET)
    derate hold_ff launch_clock: 15 arcs, factors 0.950 to 0.950
    derate hold_ff capture_clock: 16 arcs, factors 1.049 to 1.050
    derate sram_setup_ss: u_bucket.u_source_ram.u_macro to u_bucket.scrub_word[7]$_SDFFE_PP0P_/D at slow, 87.364 slack (MET)
    derate sram_setup_ss launch_data: 27 arcs, factors 1.050 to 1.100

These are the flow's own timing of the ECO database. The planted fault of
the ECO configuration was caught, and the constraints without derates were
rejected (45 arcs off their derate).

Own checks
----------

Every own check of both revisions passed, and every bad-input trial failed
as it must::

    PASS utilization: 48.19% of a 240.14 x 133.92 um core, target 48%
    PASS scan chains: 11908 flops on 8 chains (core_clk 7, csr_clk 1)
    floorplan check: 0 failed, 0 open and listed
    PASS clock insertion: 326.0 ps against 350
    PASS clock skew: 65.9 ps against 80
    PASS slvt share: 0.0% of 74773 cells against 35%
    PASS scan shift: 8 chains shift 23880 cycles
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 325.9 ps against 350                                                             (ECO)
    PASS clock skew: 65.5 ps against 80                                                                    (ECO)

The utilization figure is that of the floorplan check at 07fda04, which
counted the cells before the scan swap. Counted after the swap, as the check
does from 6e4ea71, the same netlist starts at 50.89% of the frozen core,
outside the band of 47.5% to 48.5%. ``check-splice`` passed at seeds 1 to 8
with no claim dropped at a full queue.

Pictures
--------

The pictures of this build equal those of r14, byte for byte.

.. image:: r14_placement.png
