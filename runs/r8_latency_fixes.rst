Run r8: bank order and ordering check after freeze, full sign-off
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 3d8c764,
on the frozen outline. The function checks were then run again on the same
build with the testbench of commit 728efe4 (r8b, ``--only
lock,design,bench,coverage,mutants,goals --record``).

Changes after freeze
--------------------

Two RTL changes followed the freeze at e111272, each for a failing check.

========  =====================================  ======================================
Commit    Change                                 Reason
========  =====================================  ======================================
e52556b   tombstone accesses rank below hops,    the pipeline model's counterexample
          and an append, tombstone or compactor  ``pipeline_plan_arbiter`` (rules M9
          access ages only in cycles that a hop  and M10), and ``R4-claimed-bank``: a
          takes its bank                         search accepted 6 to 8 cycles after
                                                 a receive in its bank answered after
                                                 9 edges, its first hop taken by the
                                                 receive's tombstone access
f2daa7f   the ordering check ignores a walker    ``R4-claimed-bank``: a receive
          whose grant is broadcast in the        accepted one cycle after a probe of
          current or previous cycle              the same entry answered after 10
                                                 edges, waiting two cycles for the
                                                 probe to go inactive
========  =====================================  ======================================

The interface chapter now states the latency limits for a search that meets
no other search on its bank pairs, at the ordering check or at the result
port, with one extra edge for a third search that hops a bank pair in the
cycle after two others. An append access delayed by two hops ranks above the
third, because the append interval must hold under any search load.

The outline is held at the frozen core (``FLOORPLAN_CORE_SIZE``). The new
netlist would have needed 32,175 um2 of core at 48%, against the frozen
32,159 um2.

Hold ECO
--------

::

    eco before: worst hold -0.5 ps, worst setup 37.5 ps
    eco round 1: 6 endpoints under 8 ps of hold at the fast corner
    eco round 2: 0 endpoints under 8 ps of hold at the fast corner
    eco after: worst hold 8.5 ps, worst setup 37.5 ps

Figures
-------

================================  ==========================  ==========================
Figure                            r7 (1a572bb)                r8 (3d8c764)
================================  ==========================  ==========================
cells after synthesis             55,903                      55,616 (9,801 registers)
cells in the final layout         64,447                      64,100
setup, func                       +72.1 ps SS                 +48.0 ps SS, +297.9 TT,
                                                              +399.3 FF
hold, func and shift              +5.5 ps FF                  +7.3 ps FF, +17.1 TT,
                                                              +29.2 SS
setup, shift                      +4,634 ps SS                +4,652 ps SS
TNS                               0                           0 in every mode and corner
clock, own check (SS, derated)    skew 63.4, insertion 313.2  skew 53.2, insertion 309.7
clock, sign-off figures           skew 28.6, latency 243.4    skew 29.4 ps, latency
                                                              252.6 ps, slew 28.1 ps
global route overflow             352 tracks on 343 edges     31 tracks on 31 edges, all
                                                              with free tracks
router violations, DRC            0 and 0                     0 and 0 (43,345 stock
                                                              markers not judged)
IR drop                           1.10%                       1.10% (7.7 mV)
power, workload                   53.4 mW                     53.7 mW, of which SRAMs
                                                              41.4 mW
utilization, start and final      47.97% and 53.4%            48.00% and 53.4%
SLVT share                        0%                          0% of 64,100 cells
hold ECO buffers                  21 in 3 rounds              6 in 1 round
append interval (bench)           3.575 cycles                3.696 cycles
first-hit latency (bench)         8                           8, with ``R4-claimed-bank``
================================  ==========================  ==========================

Setup at SS fell by 24 ps and stays positive at every corner. The append interval
rose by 0.12 cycles because append accesses now age only while they lose to
hops, and it stays under the limit of 4 cycles. Paths through the SRAMs rest
on their typical-only views with a 10% derate, so their slack is an
estimate.

Sign-off verdict
----------------

r8 ended in ``SIGNOFF PASS``, the first full run to do so::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

r8b, the function checks of 728efe4 on the same build, with its five
directed checks for the protocol model's counterexamples::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed

Coverage there is 99.7% of lines and 98.9% of branches, and the mutation
check catches 27 of 30 mutants over all modules and 18 of 20 in control
logic. The figures of both runs are in ``runs/signoff.csv``.

The project's own checks all passed on the r8 layout (utilization 48.00% of
the frozen 240.14 x 133.92 um core, outline, macros, pins and their order,
routing layers, supply mesh, eight scan chains of 9,797 flops shifted in
19,658 cycles, clock skew 53.2 ps and insertion 309.7 ps, SLVT share 0%, no
control output unknown after reset), and each rejected its bad input.

Not checked here: the sequence-number wrap run (``make bench-wrap``), which is
outside the sign-off list, and antenna rules, which the kit does not have. The
record check only wrote its figures in these runs, so it compared nothing.

Pictures
--------

``r8_layout.png`` shows the routed layout without the supply nets, and
``r8_congestion.png`` the global router's overflow as markers. The overflow
left after global routing is in a few small patches below the macro row, the
largest in the southeast quarter, and detailed routing cleared it.
