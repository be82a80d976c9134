Run r6: clean build and full sign-off at 10 walkers
===================================================

``make signoff`` from a fresh clone of commit f3b3da7, the first build of
the 10-walker RTL (54,785 cells after synthesis, 63,055 standard cells in the
final layout). The clone's build folder was empty, so synthesis, the flow to
GDS, the hand-off views, the sign-off command and the project's own checks all
ran from scratch. Synthesis to GDS took about 5 minutes, the views 2 and the
sign-off run 52.

Figures
-------

================================  ================================================
Figure                            r6
================================  ================================================
setup, func                       +63.3 ps SS, +301.4 ps TT, +392.2 ps FF
hold, func                        +30.8 ps SS, +14.6 ps TT, +8.4 ps FF
setup, shift                      +4,653 ps SS, +4,753 ps TT, +4,810 ps FF
hold, shift                       +30.8 ps SS, +14.6 ps TT, +8.4 ps FF
TNS                               0 in every mode and corner
clock, own check (SS, derated)    skew 60.4 ps, insertion 316.1 ps, SRAM pins
                                  281 to 316 ps
clock, sign-off figures           clock_skew_ns 0.031, clock_latency_ns 0.253
global route overflow             149 tracks on 142 gcell edges, all with free
                                  tracks
router markers, DRC               0 and 0 (41,757 stock markers not judged)
IR drop                           1.10% (7.7 mV), limit 3%
power, workload                   53.3 mW, of which SRAMs 41.3 mW
utilization                       47.95% at the floorplan, 53.3% final
SLVT share                        0% (LVT and RVT only)
================================  ================================================

Figures on paths through the SRAMs rest on their typical-only views with a
10% derate and are estimates.

Sign-off verdict
----------------

``SIGNOFF FAIL``, with 24 checks passed and these failed::

    FAIL  crossings    5 of 6 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_core_reset_sync.second_stage (core_clk) to u_csr.u_acknowledge_sync.first_stage (csr_clk)
    FAIL  bench        5 of 6 items passed
        fail pending/test=latency: nothing fails under the pending row pleat_umq:bench:test=latency
    ERROR mutants      0 of 1 items passed
        error run: with no mutant on, run test=workload of pleat_umq_tb does not pass on the RTL
        as Yosys reads it: ERROR cycle 4975 ... id 162 op 0: expected found 1 ..., got found 0
    ERROR goals        2 of 4 items passed
        error bench_first_hit_latency_cycles: this run measured no figure bench_first_hit_latency_cycles
        error bench_extra_hop_cycles: this run measured no figure bench_extra_hop_cycles
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for pleat_umq: run once with --record, and commit it

Timing, electrical rules, clocks, constraints, exceptions, placement, grid,
routing, DRC, LVS, equivalence, the RTL check, gate-level simulation, power,
IR drop and coverage passed.

Diagnosis and fixes
-------------------

The ``gated_by`` entry of r2's fix was not enough: the crossing check treats
the core's synchronized reset as a reset that enters the other clock, so it
is now listed as a reset crossing (commit 8638999). A second run on the same
build with ``--only crossings,slack --record`` (r6b) then read::

    PASS  crossings    7 of 7 items passed

The bench, mutant and goal failures come from the testbench and the RTL as
read by Yosys, not from the layout. The record needs a run with
``--record``.

The own checks all passed: layout (utilization, pins, order, layers, chains),
clock, SLVT share, scan shift (seven chains of 1,366 or 1,367 flops and one of
77) and the four-state reset check, and every bad input was rejected.

Pictures
--------

``r6_layout.png`` shows the routed layout without the supply nets, and
``r6_congestion.png`` the global router's overflow report as markers. The
overflow gathers under the east end of the macro row, where the walker band
meets the ordering check and dispatch.
