Run rel3: release runs of both revisions on the recovered netlist
=================================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
d04176c, on a machine with an empty build folder. The target builds both
revisions, runs the sign-off command on each configuration with
``--release``, side by side at four threads each, and then the project's own
checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit d04176c holds the RTL, flow, constraints, sign-off configuration and
views of e5871d2, the netlist freeze of run r13, and the
``runs/signoff.csv`` that r13 recorded (f95df5d); the commits between them
change documents only. The sign-off command was version 1.6d. The target
ended with exit status 0 after 2 h 15 min (06:41 to 08:56), most of it the
ECO configuration's ``faults`` check, which starts after its mutants.

The rebuilt hand-off views of both revisions are byte-identical to the
committed ones, and so are the pictures drawn from this build (``make
pictures`` and the placement picture of the ECO revision) against
``r13_layout.png``, ``r13_congestion.png``, ``r13_placement.png`` and
``r13_eco_placement.png``, so the layout of this run is that of r13.

An earlier release run on a fresh clone of f95df5d passed the base
configuration at release, and was stopped while the ECO configuration was
in its ``faults`` check; its ECO verdicts are unknown and it is not counted.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 2471 s
    PASS  bench        16 of 16 items passed, 1995 s
    PASS  gatesim      24 of 24 items passed, 3942 s
    PASS  drc          3 of 3 items passed, 4060 s
    PASS  mutants      2 of 2 items passed, 4533 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 361 s
            note: pins: frozen.except allows 139 changes
            note: pin_order: frozen.except allows 139 changes
    PASS  slack        42 of 42 items passed, 1630 s
    PASS  gatesim      24 of 24 items passed, 3394 s
    PASS  drc          3 of 3 items passed, 3974 s
    PASS  mutants      2 of 2 items passed, 4409 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2704 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, routing, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc). The fault run planted
``tests/faults/eco_base_budgets.patch``, and its copy was caught by ``sdc``
(``req_data`` and ``res_ready`` at ``[0, 0.5] ns`` against the ECO's 0.68
and 0.625 ns). Every figure lay within the record's tolerance of r13
(``record``), and the figures below equal those of r13 to the digits given.

==============================  ==================  ==================
Figure                          Base (rel3)         ECO (rel3)
==============================  ==================  ==================
setup slack, func, SS           +111.9 ps           +16.7 ps
hold slack, FF                  +4.2 ps             +4.9 ps
IR drop                         1.10%               1.12%
power on the workload           53.11 mW            53.11 mW
cells after synthesis           61,243              61,243
cells placed                    73,814              73,908
ECO changed share                                   0.45% (94 added,
                                                    96 resized, 144 moved)
lines and branches covered      100.0% and 99.4%    100.0% and 99.4%
mutants caught, all             26 of 30            26 of 30
mutants caught, control         17 of 20            17 of 20
die area                        33,794 um2          33,794 um2
router and DRC violations       0 and 0             0 and 0
append interval, sustained      3.635 cycles        3.635 cycles
hops per pointer bank a cycle   1.011               1.011
first-hit latency               8 cycles            8 cycles
added cycles per further hop    2                   2
==============================  ==================  ==================

The survivors are those of r13: 7, 10, 27 and 29 over all modules, and 94,
102 and 108 in control logic (Verification record, Draws fn13, r13 and
rel3 on the recovered RTL). Mutant 27 is the listed miss.

ECO revision
------------

The ECO revision was rebuilt by the same scripts from this run's routed base
database, with the same rounds as in r13. The derate evidence of its worst
paths (``make eco-derates``)::

    derate setup_ss: req_valid to u_dispatch.req_ready_q$_SDFF_PP0_/D at slow, 17.767 slack (MET)
    derate setup_ss launch_clock: 14 arcs, factors 1.050 to 1.050
    derate setup_ss launch_data: 12 arcs, factors 1.049 to 1.050
    derate setup_ss capture_clock: 14 arcs, factors 0.950 to 0.950
    derate hold_ff: u_append.u_prepare_header.q[28]$_DFF_P_ to u_bank1.u_log_ram.u_macro/wd_in[28] at fast, 8.697 slack (MET)
    derate hold_ff launch_clock: 14 arcs, factors 0.950 to 0.950
    derate hold_ff launch_data: 4 arcs, factors 0.950 to 0.950
    derate hold_ff capture_clock: 15 arcs, factors 1.050 to 1.050

These are the flow's own timing of the ECO database; the sign-off figures in
the table above are the command's own extraction.

Own checks
----------

Every own check of both revisions passed, and every bad-input trial failed
as it must (a widened core, a moved header pin, swapped scan pins, a wire on
M8, a late SRAM clock, an all-SLVT netlist, a tied scan input, a cut reset,
a wrong key in the wrap run, the base layout given as the ECO revision, two
swapped result pins, and constraints without derates)::

    PASS utilization: 48.13% of a 240.14 x 133.92 um core, target 48%
    floorplan check: 0 failed, 0 open and listed
    PASS clock insertion: 320.9 ps against 350
    PASS clock skew: 62.5 ps against 80
    PASS slvt share: 0.0% of 73814 cells against 35%
    PASS scan shift: 8 chains shift 23880 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 2 cycles after the reviving header, find it
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 321.0 ps against 350                                                             (ECO)
    PASS clock skew: 62.7 ps against 80                                                                    (ECO)

The clock tree check reads each revision's own routed database at SS.

Pictures
--------

The pictures of this build equal those of r13, byte for byte
(``r13_placement.png``, ``r13_eco_placement.png``, ``r13_layout.png``,
``r13_congestion.png``).

.. image:: r13_placement.png
