Run r2: first GDS and first full sign-off
=========================================

Commit 55d1edd, on the 16-walker trial netlist (67,386 cells after synthesis,
80,162 standard cells in the final layout). The flow ran from global placement
to GDS in 4 minutes 18 seconds, with routing on 8 threads and every other
stage on 4. ``signoff run signoff/pleat_umq.toml`` then ran in full, in both
modes and at every corner, on that build (not from a clean build).

Figures
-------

=================================  ==========================================
Figure                             r2
=================================  ==========================================
setup, func SS                     +59.4 ps
hold, func FF                      +6.3 ps
setup and hold, shift              +4,560 ps and +15.2 ps (SS)
clock skew, own check              50.5 ps (limit 80)
clock insertion, own check         334.8 ps (limit 350)
global route overflow              208 tracks on 202 gcell edges, all with
                                   free tracks
router markers                     3 (M4 spacing)
IR drop, flow's own analysis       1.27% (VDD)
standard-cell area                 19,110 um2 (54% of the core)
=================================  ==========================================

All 42 slack items of sign-off passed, as did placement, grid, LVS,
equivalence and macros. These failed::

    FAIL  crossings    4 of 5 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_core_reset_sync.second_stage (core_clk) to u_csr.u_acknowledge_sync.first_stage (csr_clk)
    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_out[3], scan_out[4], scan_out[7]
    FAIL  bench        0 of 1 items passed
        fail run/test=workload: BENCH FAIL, after: ERROR cycle 4392 ...
        bench ran out of request ids
    FAIL  gatesim      0 of 2 items passed
        fail synth/test=workload and final/test=workload: ERROR cycle 443 ...
        id 18 op 0: expected found 1 header 010034cd..., got found 1 header 0100e0f9...

Diagnosis and fixes
-------------------

The acknowledge level that crosses into the register port's clock is the
core acknowledge ANDed with the core's synchronized reset, so the crossing is
gated by that reset. The sign-off configuration now lists it with
``gated_by``.

The scan outputs were tied low until the stitch, and placement had put its
port buffers behind those tie cells. The stitch removed only the tie cells, so
three scan outputs were left on the last flop of their chain. The stitch now
removes the tie and its buffer and puts a gate and a buffer of its own, kept
from repair, in front of each scan output (r4 and r5).

The three router markers sat where the lowest read data pin of an upper
256x32 macro meets the lower macro of its stack. The stacked macros now stand
0.096 um apart (r3, no markers).

The bench and gate-level failures are the same on the synthesized and on the
final netlist, so they come from the RTL or the bench and not from the
layout. The RTL was being changed in the working tree while this run read
it.

Pictures
--------

``r2_layout.png`` is the routed layout without the supply nets, and
``r2_congestion.png`` shows the global router's overflow report as markers:
the crowded gcells lie east of log bank 3, between the walker band and the
ordering check.

Not judged
----------

The sign-off checks that had not reported when this record was written, and
the timing of the SRAM paths, which rests on the typical-only fakeram views
and is an estimate.
