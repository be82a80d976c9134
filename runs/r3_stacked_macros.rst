Run r3: gap between the stacked macros
======================================

Commit df91641, same 16-walker netlist as r2, built from the floorplan in a
scratch build folder. The only change to the layout is the 0.096 um gap
between the two 256x32 macros of each column.

Sign-off's routing check on r2 had read::

    fail rules/Metal_Spacing/M4: 3 in routing/violations.txt:
    _07578_ and inst:u_bucket.u_tag_ram.u_macro at 206.104 100.584 um,
    _08111_ and inst:u_bank1.u_pointer_ram.u_macro at 62.686 100.584 um,
    _08161_ and inst:u_bank3.u_pointer_ram.u_macro at 148.604 100.584 um

Each marker is the wire to ``rd_out[0]`` of the upper macro, whose pin lies
0.048 um above that macro's south edge, against the obstruction of the lower
macro, which abutted it. The router had warned of it before routing::

    [WARNING DRT-9934] 3 pins can be entered only through a routing blockage or too near one
    (first: u_bucket.u_source_ram.u_macro/rd_out[0]).

The lower macro of each column now stands two M4 tracks lower, so its own
pins stay on track.

=========================  ========================  ========================
Figure                     r2                        r3
=========================  ========================  ========================
router markers             3                         0
global route overflow      208 tracks, 202 edges     181 tracks, 176 edges
setup at global route      +25 ps                    +37 ps
=========================  ========================  ========================

Sign-off was not run on r3. Its routing check was next run in r6.
