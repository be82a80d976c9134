Run r17: the recorded figures of the netlist frozen at 24be1dc
==============================================================

Run r16 laid out the netlist frozen at 24be1dc in both revisions, but its
ECO configuration had not finished its ``faults`` check, so its figures were
not recorded. This run repeats it to record them. No RTL, constraint, flow or
view changed between 68b946c (r16) and 777952e.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 777952e,
sign-off command version 1.6d, from 06:31 to 08:15. The routed DEF of each
revision is byte-identical to r16's (MD5 ``98da479e…`` base, ``73246ffa…``
ECO), so r16's pictures show this layout as well, and the rebuilt views of
both revisions equal the committed ones (``rebuilt``). The figures went into
``runs/signoff.csv`` (commit e5830c6).

Sign-off verdicts
-----------------

The base configuration (``build/signoff/pleat_umq.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 1494 s
    PASS  bench        16 of 16 items passed, 1515 s
    PASS  gatesim      24 of 24 items passed, 2816 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  mutants      2 of 2 items passed, 3345 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO configuration (``build/signoff/pleat_umq_eco.log``)::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 395 s
    PASS  slack        42 of 42 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 2842 s
    PASS  drc          3 of 3 items passed, 2996 s
    PASS  mutants      2 of 2 items passed, 3414 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1508 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

Every other check of each configuration passed as well (lock, size,
structure, placement, design, crossings, grid, lvs, equiv, rtl, macros,
coverage, routing, electrical, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc).

==============================  ==================  ==================
Figure                          Base (r17)          ECO (r17)
==============================  ==================  ==================
setup slack, SS                 +105.5 ps           +29.9 ps
hold slack, FF                  +9.6 ps             +10.6 ps
IR drop, VDD and VSS            1.10% and 1.04%     1.10% and 1.04%
power on the workload (TT)      53.49 mW            53.51 mW
cells after synthesis           62,278              62,278
cell area                       9,849.9 um2         9,857.8 um2
ECO changed share                                   0.47% (bar 2%)
wire length                     707,510 um          712,719 um
signal nets, open               75,350, 0           75,432, 0
lines and branches covered      99.8% and 99.0%     99.8% and 99.0%
mutants caught, all             26 of 30            26 of 30
mutants caught, control         17 of 20            17 of 20
append interval (sign-off)      3.617 cycles        3.617 cycles
hops per pointer bank a cycle   1.011               1.011
==============================  ==================  ==================

The ECO ``faults`` check planted the base revision's port budgets in the
ECO configuration and saw ``sdc`` fail on them::

    faults  eco_base_budgets  caught by sdc:input_delay/func: req_data[0], req_data[10], req_data[11] and 82 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.68)

The draw left the same survivors as r16: 5, 7, 10 and 30 over all modules
and 94, 101 and 108 in control logic.

Own checks
----------

The project's own checks of both revisions ran after the sign-off command
in the same ``make signoff`` and ended with status 0, every bad-input trial
failing as it must::

    FAIL utilization: 51.27% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 339.0 ps against 350
    PASS clock skew: 57.5 ps against 80
    PASS scan shift: 8 chains shift 24598 cycles
    PASS result pin order: 139 result pins west to east on the north edge from res_valid to res_data[136]   (ECO)
    PASS pins unchanged: 314 other pins on the frozen layer and place                                      (ECO)
    PASS clock insertion: 339.2 ps against 350                                                             (ECO)
    PASS clock skew: 57.8 ps against 80                                                                    (ECO)

The ECO revision's derate evidence on its worst paths::

    derate setup_ss: u_core_reset_sync.second_stage$_DFF_PN0_ to res_valid at slow,             6.890   slack (MET)
    derate setup_ss launch_clock: 17 arcs, factors 1.050 to 1.050
    derate setup_ss capture_clock: 16 arcs, factors 0.949 to 0.950
    derate hold_ff: u_ingress.fifo_entry[5].u_entry.q[119]$_DFF_P_ to u_ingress.fifo_entry[7].u_entry.q[127]$_DFF_P_/SI at fast,            10.997   slack (MET)
    derate sram_setup_ss launch_data: 22 arcs, factors 1.050 to 1.100

``check-splice`` passed at seeds 1 to 8 (tombstones per chain search 0.546
to 0.628 at the head and 1.160 to 1.230 inner, workload 0.721 to 0.963),
and the ``wrap`` run passed. ``make test`` on a fresh clone of 777952e
passed its four steps.

Not met: the starting utilization after the scan swap, 51.27% against the
band of 47.5% to 48.5%, listed in ``signoff/pending``.

Pictures
--------

The ECO revision, with the result pins moved to the north edge:

.. image:: r17_eco_placement.png

.. image:: r17_eco_layout.png

The base revision is r16's layout (``r16_placement.png``,
``r16_congestion.png``, ``r16_layout.png``).
