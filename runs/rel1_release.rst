Run rel1: release runs of both revisions
========================================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
72e1711. The target builds both revisions from an empty build folder and
runs the sign-off command on each configuration with ``--release``, side by
side at four threads each, then the project's own checks of each revision::

    signoff run signoff/pleat_umq.toml -j 4 --release --out build/signoff/pleat_umq
    signoff run signoff/pleat_umq_eco.toml -j 4 --release --out build/signoff/pleat_umq_eco

Commit 72e1711 has the RTL, constraints, flow and ECO scripts of the netlist
freeze (9ef72a6) and the ``runs/signoff.csv`` of runs r9 and eco3, which the
release runs compare their figures with. Since 9ef72a6 it adds the splice
rule checks and ``P4-front-claim-reclaim`` to the ``compact`` run and runs
the two sign-off configurations side by side. The routed base DEF and the
ECO DEF of this build are byte-identical to those of r9 and eco3, so the
layout figures of those records stand for this run.

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  slack        42 of 42 items passed, 2056 s
    PASS  coverage     3 of 3 items passed, 2271 s
    PASS  bench        16 of 16 items passed, 2353 s
    PASS  gatesim      24 of 24 items passed, 3682 s
    PASS  drc          3 of 3 items passed, 4405 s
    PASS  mutants      2 of 2 items passed, 4693 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pleat_umq: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       6 of 6 items passed, 596 s
            note: pins: frozen.except allows 139 changes
            note: pin_order: frozen.except allows 139 changes
    PASS  slack        42 of 42 items passed, 1797 s
    PASS  gatesim      24 of 24 items passed, 3666 s
    PASS  drc          3 of 3 items passed, 4431 s
    PASS  mutants      2 of 2 items passed, 4766 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 3244 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pleat_umq_eco: 32 passed; not applicable: antenna, levels

Its fault run planted ``tests/faults/eco_base_budgets.patch`` and the
``sdc`` check failed that copy (``req_data`` and ``res_ready`` at
``[0, 0.5] ns`` against the ECO's 0.68 and 0.625 ns). The goals held
``eco_changed_share`` at 0.0057 (139 added, 116 resized, 147 moved, none
removed) and ``frozen`` found no change to logic, clock tree, outline or
the other pins. The base configuration lists no fault.

Each release run compares its figures with ``runs/signoff.csv``, and every
one lay within the record's tolerance (``record``, 22 of 22 in the base
configuration and 23 of 23 in the ECO configuration). The figures are those
of r9 and eco3.

==============================  ==================  ==================
Figure                          Base (rel1)         ECO (rel1)
==============================  ==================  ==================
setup slack, func, SS           +66.9 ps            +37.6 ps
hold slack, FF                  +4.5 ps             +4.4 ps
IR drop, VDD and VSS            1.16% and 1.13%     1.18% and 1.16%
power on the workload, TT       55.42 mW            55.43 mW
lines and branches covered      99.7% and 99.1%     99.7% and 99.1%
mutants caught, all             27 of 30            27 of 30
mutants caught, control         19 of 20            19 of 20
die area                        33,794 um2          33,794 um2
==============================  ==================  ==================

Mutant 104 (the splicer's source-row compare with the oldest end) is now
caught by ``P4-front-claim-reclaim`` in ``compact``, so the control draw
went from 18 to 19 of 20 caught against r9. The survivors are 7, 11, 17 and
105, as before (Verification record, Draws rel1, r10, fn6, rel2 and fn9).

Own checks
----------

The target's own checks ran after both verdicts and passed, apart from
the floorplan check's utilization line, which is the listed miss::

    FAIL utilization: 50.48% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    floorplan check: 0 failed, 1 open and listed
    PASS clock insertion: 324.0 ps against 350
    PASS clock skew: 70.9 ps against 80
    PASS slvt share: 0.0% of 70121 cells against 35%
    PASS scan shift: 8 chains shift 21866 cycles
    PASS reset: no control output unknown over 400 cycles after reset, ready risen
    CHECK R8-wrap-revival pass: probes of 8 chains revived after the wrap, accepted at most 3 cycles after the reviving header, find it
    CHECK R8-wrap pass: 8 chains dormant across the 20-bit sequence wrap are found after it

The ECO revision's checks found its 139 result pins west to east on the
north edge from ``res_valid`` to ``res_data[136]``, the 314 other pins on
their frozen layer and place, and the same clock insertion and skew (324.0
and 70.9 ps). Each bad-input trial failed as it must: a widened core, a
header pin moved east, swapped scan pins, a wire on M8, a late SRAM clock,
an all-SLVT netlist, a tied scan input, a cut reset, a wrong key in the wrap
run, the base layout given as the ECO revision, two swapped result pins, and
constraints without derates (39 arcs off their derate). The target ended
without an error.

Not run
-------

``make model`` is outside the target and was not part of this run (the
models were last run on commit 82329f4, Protocol models chapter). The
layouts are those of ``r9_layout.png``, ``r9_congestion.png`` and
``eco3_layout.png``, so no new pictures were made.
