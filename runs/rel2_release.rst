Run rel2: release runs of both revisions on the frozen netlist
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
7185213, on a machine with an empty build folder. The target builds both
revisions, runs the sign-off command on each configuration with
``--release``, side by side at four threads each, and then the project's own
checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit 7185213 holds the RTL of 16bdf49, the flow of 335daa3 and the views
of 23dec6c, which is the netlist freeze of run r12, and the
``runs/signoff.csv`` that r12 recorded. The rebuilt hand-off views of both
revisions are byte-identical to the committed ones, and so are the layout
and congestion pictures (``r12_layout.png``, ``r12_congestion.png``), so the
layout of this run is that of r12. The target ended with exit status 0
after about 2 h 50 min, longer than r12 because model and testbench runs
shared the machine.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  slack        42 of 42 items passed, 1889 s
    PASS  bench        16 of 16 items passed, 3436 s
    PASS  gatesim      24 of 24 items passed, 4283 s
    PASS  drc          3 of 3 items passed, 4731 s
    PASS  mutants      2 of 2 items passed, 5180 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  frozen       6 of 6 items passed, 728 s
            note: pins: frozen.except allows 139 changes
            note: pin_order: frozen.except allows 139 changes
    PASS  slack        42 of 42 items passed, 2364 s
    PASS  gatesim      24 of 24 items passed, 4044 s
    PASS  drc          3 of 3 items passed, 4759 s
    PASS  mutants      2 of 2 items passed, 5160 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3734 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

The fault run planted ``tests/faults/eco_base_budgets.patch``, whose copy
failed ``sdc`` (``req_data`` and ``res_ready`` at ``[0, 0.5] ns`` against the
ECO's 0.68 and 0.625 ns), and the clean copy passed it. Every figure lay
within the record's tolerance of r12 (``record``), and the figures below are
equal to those of r12 to the digits given.

==============================  ==================  ==================
Figure                          Base (rel2)         ECO (rel2)
==============================  ==================  ==================
setup slack, func, SS           +66.3 ps            +29.1 ps
hold slack, FF                  +9.4 ps             +8.7 ps
IR drop                         1.19%               1.22%
power on the workload           58.37 mW            58.38 mW
cells after synthesis           69,106              69,106
cells placed                    80,452              80,563
ECO changed share                                   0.45%
lines and branches covered      99.8% and 99.2%     99.8% and 99.2%
mutants caught, all             27 of 30            27 of 30
mutants caught, control         19 of 20            19 of 20
die area                        33,794 um2          33,794 um2
router and DRC violations       0 and 0             0 and 0
==============================  ==================  ==================

The mutants and coverage are those of the testbench of 7185213. The
survivors are 7, 11, 17 and 109 (Verification record, Draws rel1, r10, fn6, rel2 and fn9).

Own checks
----------

The own checks of each revision passed, apart from the floorplan check's
utilization line, which is the listed miss::

    FAIL utilization: 54.61% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    floorplan check: 0 failed, 1 open and listed
    PASS slvt share: 0.0% of 80452 cells against 35%
    PASS scan shift: 8 chains shift 26040 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 2 cycles after the reviving header, find it
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it

The clock tree check reads each revision's own routed database.

==============================  ==================  ==================
Own clock tree check, SS        Base (rel2)         ECO (rel2)
==============================  ==================  ==================
clock insertion (limit 350)     305.6 ps            306.4 ps
clock skew (limit 80)           52.7 ps            53.3 ps
==============================  ==================  ==================

Every bad-input trial of the checks failed as it must, among them a widened
core, a moved header pin, swapped scan pins, a wire on M8, a late SRAM clock
(486.6 ps of skew), an all-SLVT netlist, a tied scan input, a cut reset, a
wrong key in the wrap run, the base layout given as the ECO revision, two
swapped result pins, and constraints without derates (36 arcs off their
derate).

Testbench of 44c6fae on the same netlists
-----------------------------------------

The testbench gained ``query-empty-log`` in ``full``, the walker ladder's
bound and the checks ``inner-splice-restart`` and ``inner-splice-below-hops``
in ``compact`` after 7185213, while the RTL, flow, constraints and sign-off
configuration stayed as they were. In the same build folder, with the
checkout moved to 44c6fae, the gate-level runs of both configurations were
made again::

    signoff run signoff/pleat_umq.toml --only gatesim -j 6 --out build/signoff/gs_base
    PASS  gatesim      24 of 24 items passed, 817 s
    signoff run signoff/pleat_umq_eco.toml --only gatesim -j 6 --out build/signoff/gs_eco
    PASS  gatesim      24 of 24 items passed, 806 s

The function checks with that testbench passed in ``make test`` on 3b4697e
(coverage and mutation figures of fn9, Verification record, Draws rel1,
r10, fn6, rel2 and fn9).

Not run
-------

``make model`` is outside the target. No full sign-off run was made with the
testbench of 44c6fae, so its layout checks rest on this release's netlists,
which it did not change.
