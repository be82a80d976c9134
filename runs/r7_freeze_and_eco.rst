Run r7: RTL freeze, hold ECO and full sign-off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 1a572bb,
the first build with the hold ECO stage. The RTL is that of commit e111272,
which added the drain stage for head writes. Synthesis to GDS took about 5
minutes, the ECO stage 2, the views 2 and the sign-off run 70 on four
threads. The testbench of commit 88f7634 was then judged on the same build
with ``--only lock,design,bench,coverage,mutants,goals --record`` (r7b).

RTL freeze
----------

The RTL is frozen at commit e111272. Later RTL changes need a reason from a
report, a review finding or a failing test, and the outline below is kept for
them (``FLOORPLAN_CORE_SIZE`` in ``flow/config.mk``). The changes made since
are recorded with run r8.

=========================  ====================================================
Item                       Frozen value
=========================  ====================================================
``WALKERS``                10
cells after synthesis      55,903 (55,563 logic cells, 9,681 registers)
cells in the final layout  64,447
die                        244.458 x 138.24 um (33,794 um2)
core                       240.138 x 133.92 um (32,159 um2), 1.79:1, long
                           side east-west
starting utilization       47.97% of the core's free area, target 48%
=========================  ====================================================

Hold ECO
--------

A clean build of e111272 without the stage missed hold at the fast corner on
write-data pins of log banks 2 and 3 (the worst was
``u_bank3.u_log_ram.u_macro/wd_in[37]``, fed from
``u_append.u_prepare_header.q[37]``). The flow repairs hold at the tree with
a 10 ps margin on placement parasitics, and the routed wires of these short
paths came out faster than estimated. The new stage (``make eco``,
``flow/eco_hold.tcl``) reads the routed block, extracts it, and puts one
buffer at each pin under 8 ps of hold at the fast corner, rerouting only the
touched nets. It repeats on a new extraction until no pin is left::

    eco before: worst hold -2.9 ps, worst setup 45.5 ps
    eco round 1: 17 endpoints under 8 ps of hold at the fast corner
    eco round 2: 3 endpoints under 8 ps of hold at the fast corner
    eco round 3: 1 endpoints under 8 ps of hold at the fast corner
    eco round 4: 0 endpoints under 8 ps of hold at the fast corner
    eco after: worst hold 8.0 ps, worst setup 45.5 ps
    eco: 21 buffers

Detailed routing of each round ended with no violation. The stage's figures
use the flow's SDC, in which scan enable is free, so both modes' hold paths
are seen in one pass. Sign-off then read +5.5 ps of hold at FF in both modes.

Figures
-------

================================  ==========================  ==========================
Figure                            r6 (f3b3da7)                r7 (1a572bb)
================================  ==========================  ==========================
setup, func                       +63.3 ps SS                 +72.1 ps SS, +335.2 TT,
                                                              +411.7 FF
hold, func and shift              +8.4 ps FF                  +5.5 ps FF, +12.6 TT,
                                                              +16.5 SS
setup, shift                      +4,653 ps SS                +4,634 ps SS
TNS                               0                           0 in every mode and corner
clock, own check (SS, derated)    skew 60.4, insertion 316.1  skew 63.4, insertion 313.2
clock, sign-off figures           skew 31 ps, latency 253 ps  skew 28.6 ps, latency
                                                              243.4 ps, slew 28.2 ps
global route overflow             149 tracks on 142 edges     352 tracks on 343 edges,
                                                              all with free tracks
router violations, DRC            0 and 0                     0 and 0 (43,182 stock
                                                              markers not judged)
IR drop                           1.10%                       1.10% (7.7 mV)
power, workload                   53.3 mW                     53.4 mW, of which SRAMs
                                                              41.3 mW
utilization, final                53.3%                       53.4%
SLVT share                        0%                          0% of 64,447 cells
design area, flow report          17,069 um2                  17,177 um2 (before the ECO's
                                                              21 buffers)
wire length                                                   646 mm, 767,234 vias
================================  ==========================  ==========================

Paths through the SRAMs rest on their typical-only views with a 10% derate,
so their slack is an estimate.

Sign-off verdict
----------------

r7 ended in ``SIGNOFF OPEN``::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pleat_umq (not signed off): 27 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutation check, which was then pending at 25 of
30 caught. The testbench of 88f7634 catches 27 of 30, and r7b on the same
build reads::

    PASS  mutants      2 of 2 items passed
    all pass 90 % (at least 85), 27 of 30 caught
    control pass 85 % (at least 70), 17 of 20 caught

The project's own checks all passed on the r7 layout (utilization, outline,
macros, pins and their order, routing layers, supply mesh, eight scan chains
of 9,677 flops shifted in 19,418 cycles, clock skew and insertion, SLVT share,
and no control output unknown after reset), and each rejected its bad input.

Not checked here: the sequence-number wrap run (``make bench-wrap``), which is
outside the sign-off list, and antenna rules, which the kit does not have.

Pictures
--------

``r7_layout.png`` shows the routed layout without the supply nets, and
``r7_congestion.png`` the global router's overflow as markers. The overflow
gathers in one patch below the macro row, a little east of the middle, where
the walker band meets the ordering check and dispatch. Detailed routing
cleared it.
