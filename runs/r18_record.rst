Run r18: the netlist with the tail table, shared hops and the held read ahead
=============================================================================

The sustained append rate missed its 4 cycles on four inputs of the
receive workload: one key with a receive queued by every header from the
21st on (4.955 cycles at 10 walkers, 7.501 at 24 on 15a01b8), 33 keys in
turn with each receive naming the header 900 before (4.383, by tag 4.334),
a random key with the same lag (4.505) and 16 keys on a second context
(4.727). Two causes were found. Every receive in flight walked each entry
that older receives were claiming, about one hop per older receive, which
saturated the pointer banks at 24 walkers and serialised the claims. And
each append cost the busier bucket memory a tail read, a tail write, a
search start and the oldest end's head write, four accesses in four cycles
with no room for the splicer or scrub.

The fix, on commits f88b10c to 03d0a3e:

* a tail table of 12-bit tails in the append unit in place of the bucket
  tail rows, so that an append costs the bucket memory only the head write
  of a chain that it starts;
* shared hop reads, claims given up to an older claim of the same slot, and
  the read ahead of a claim held for a late kill, so that equal receives
  take successive entries at a hop or two each;
* the bank engine's next update picked in its write cycle, and splicer
  accesses that have waited 8 cycles ranked above appends at the banks and
  at the bucket memories.

The cells went from 62,278 to 72,221 after synthesis and the starting
utilization from 51.27% to 56.55% of the frozen core. On that layout the
ECO's second round came out of its reroute at -47.2 ps, and the ECO now takes
three rounds (7db6867).

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 7db6867, sign-off
command version 1.6d, from 18:10 to 20:13. The committed views equal the
rebuilt ones (``rebuilt``). The figures went into ``runs/signoff.csv``.

Sign-off verdicts
-----------------

Both configurations fail on one check, ``routing``::

    FAIL  routing      5 of 7 items passed, 3013 s
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: inst:u_append.u_spare_header.q[101]$_DFF_P_ and u_ingress._03091_ at 14.743 15.264 um, ...
            fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt: inst:u_append.u_spare_header.q[101]$_DFF_P_ and u_ingress._03091_ at 14.743 15.273 um
    SIGNOFF FAIL pleat_umq (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL pleat_umq_eco (not signed off): 30 passed; failed: routing; not applicable: antenna, levels, record

Every other check passed in both (lock, rebuilt, size, structure, design,
equiv, placement, crossings, lvs, grid, electrical, parasitics, slack,
corners, bench, coverage, rtl, macros, power, ir, exceptions, constrained,
clocks, sdc, gatesim, drc, mutants, goals, and in the ECO configuration
frozen and faults).

The markers lie between a wire of net ``u_ingress._03091_`` and the pin of
one flop on M2. The hold ECO stage's incremental route reports them as
left: ``[WARNING DRT-9910] 3 violations are left after 6 rounds``. A repair
pass added to that stage on a copy of the build, which ripped up the five
nets that the markers name and routed them again three times, left the same
three, so it was not kept. The miss is listed in ``signoff/pending``, and
the block is not signed off.

==============================  ==================  ==================
Figure                          Base (r18)          ECO (r18)
==============================  ==================  ==================
setup slack, SS                 +98.8 ps            +43.0 ps
hold slack, FF                  +10.2 ps            +11.1 ps
IR drop                         1.32%               1.35%
power on the workload (TT)      56.61 mW            56.62 mW
cells after synthesis           72,221              72,221
cell area                       11,947.6 um2        11,959.8 um2
ECO changed share                                   0.45% (bar 2%)
wire length                     816,271 um          819,187 um
router violations               4                   4
lines and branches covered      99.8% and 98.8%     99.8% and 98.8%
mutants caught, all             26 of 30            26 of 30
mutants caught, control         15 of 20            15 of 20
append interval (sign-off)      3.646 cycles        3.646 cycles
hops per pointer bank a cycle   1.011               1.011
==============================  ==================  ==================

Before and after on the workload parts, ``+seed=1`` at 10 walkers in the
simulator (15a01b8 with the new parts and without the internal watch, and
03d0a3e):

======================================  ========  ========
Part                                    15a01b8   03d0a3e
======================================  ========  ========
one key, receives from the 21st header  4.955     3.000
33 keys, by key, 900 behind             4.383     2.812
33 keys, by tag, 900 behind             4.334     2.931
random keys, 900 behind                 4.505     3.253
16 keys                                 4.087     3.213
16 keys on a second context             4.727     2.624
random keys, 8 behind                   3.609     3.726
worst of the parts                      4.955     3.726
======================================  ========  ========

At 24 walkers the worst part is 3.890 cycles and the one key 3.0, and at 16
walkers 3.726. At 8 walkers ``append-colliding-keys`` fails: the log fills
on that pattern and has room in 159 of its 359 intervals, under the half
that the check needs, while the pattern runs at 2.961 cycles over all of
them. The random-key part with a lag of 8 is slower than before (3.726
against 3.609) but under the limit.

Own checks
----------

The project's own checks of both revisions ran after the sign-off command
and passed, every bad-input trial failing as it must::

    FAIL utilization: 56.55% of a 240.14 x 133.92 um core, target 48% (open, listed as floorplan_utilization)
    PASS clock insertion: 322.3 ps against 350
    PASS clock skew: 53.8 ps against 80
    PASS scan shift: 8 chains shift 30448 cycles
    PASS clock insertion: 322.6 ps against 350        (ECO)
    PASS clock skew: 54.1 ps against 80               (ECO)

``check-splice`` passed at seeds 1 to 8 with no claim dropped, and the
``wrap`` run passed. The ECO revision's derate evidence on its worst hold
path::

    derate hold_ff: u_bank0.engine_kind[1]$_SDFFE_PP0P_ to u_append.prepare_seq[6]$_SDFFE_PP0P_/SI at fast,            11.074   slack (MET)
    derate hold_ff        launch_clock      ^      2.955      3.111   0.950    0.950  core_clk

``make test`` on a fresh clone of 18500f6, whose RTL, flow and views are
those of 7db6867, passed its four steps.

Not met: routing (4 markers, above) and the starting utilization, both
listed in ``signoff/pending``. ``make bench-walkers`` fails at 8 walkers.

Pictures
--------

The base revision, from ``make pictures`` on the run's build (the markers
lie near the west edge, at 14.7 um, 15.3 um):

.. image:: r18_placement.png

.. image:: r18_congestion.png

.. image:: r18_layout.png
