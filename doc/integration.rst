Integration
===========

Pleat-UMQ is delivered as a hard macro, ``pleat_umq``, for placement in the
NIC's matching-slice partition. It is delivered in two revisions with the
same function and the same outline. The base revision keeps the port budgets
of the RTL freeze. The ECO revision is made from the routed base database by
an ECO for the re-floorplanned host-side receive engine (Pleat-UMQ block
implementation specification, Late change), and it tightens the request and
result budgets and moves the match-result pins to the north edge. The port
behaviour is given in the Interface chapter. This chapter gives what chip
integration needs to place, supply, clock and time the macro.

Views
-----

Each revision's views are written from its routed database into a folder of
its own, and the LEF, Liberty, SDC and pin order are also committed, so that
the level above can read them without building the block.

=========================  =========  ================================================
File                       Kept       Content
=========================  =========  ================================================
``pleat_umq.lef``          committed  abstract: outline, pins, supply straps,
                                      obstructions
``pleat_umq_ss.lib``       committed  timing view at the slow corner
``pleat_umq_tt.lib``       committed  timing view at the typical corner
``pleat_umq_ff.lib``       committed  timing view at the fast corner
``pleat_umq_func.sdc``     committed  constraints of the functional mode
``pleat_umq_shift.sdc``    committed  constraints of the scan shift mode
``pleat_umq.pins``         committed  signal pins by edge and order, with layer and
                                      position
``pleat_umq.gds``          built      layout, merged with the kit's cells and the
                                      macros
``pleat_umq.v``            built      netlist of the routed block, scan chains
                                      included
``pleat_umq.spef``         built      parasitics of the routed block
=========================  =========  ================================================

========  ===========================================  ======================  ===============
Revision  Routed database                              Built views             Committed views
========  ===========================================  ======================  ===============
base      ``build/flow/results/asap7/pleat_umq/base``  ``build/handoff/base``  ``views/base``
ECO       ``build/eco``                                ``build/handoff/eco``   ``views/eco``
========  ===========================================  ======================  ===============

``make views-base`` and ``make views-eco`` write every view of a revision
from its database and its constraints by mode. ``make views-commit-base``
and ``make views-commit-eco`` do the same and then copy the committed files
into ``views/``. The sign-off configuration of each revision lists the
committed files under ``[[rebuilt]]``, so its sign-off run fails if they
differ from the views of the database that it signs off. Two builds from one
database are byte-identical.

Each timing view is written in a session that loads its own corner only, and
from the functional constraints without the input driving cell, so that a
fast view carries fast clock-to-output delays and the driving cell is not
counted twice at the level above. The SPEF is written once for each
revision, because the kit's extraction rules have a single corner. Timing
through the SRAMs rests on the macros' typical-only views with a 10% derate,
so those arcs are estimates.

The committed views of both revisions were written from the routed builds
of the RTL of a17571c, and the sign-off run r19 (commit 872ecf6) found its
own builds equal to them (``rebuilt``). That run passed every check of the
sign-off command in both revisions.

Placement
---------

The die is 244.458 x 138.24 um, with its long side east-west, and its
outline is the same in both revisions. The macro is placed R0 or MX so that
the header pins stay on the west side, next to the receive pipeline, and the
request pins on the east side, next to the host-side receive engine. In the
ECO revision the match-result pins are on the north edge, so R0 turns them
north and MX turns them south. Signals
use M1 to M7, and M8 and M9 carry only the supply grid. The abstract
obstructs M1 to M9 over the whole outline, so the level above routes no
signal over the block.

Pins
----

The pin files list every signal pin counterclockwise from the southwest
corner, numbered from 0, with its edge, layer and position. Pins are on M5 on
the south edge and on M4 on the west and east edges. Within a group the
exact positions are chosen by the pin placer, except where an order is given
below, and are those of the revision's pin file.

Base revision:

=====  =======  ============================================  =================================
Edge   Order    Pins                                          Order along the edge
=====  =======  ============================================  =================================
south  0-1      ``core_clk``, ``core_rst_n``                  west to east, within 6 um of the
                                                              southwest corner
south  2-78     register port: ``csr_*`` with ``csr_clk``     pin placer's, in the west half
                and ``csr_rst_n`` (77)
south  79-95    ``scan_en``, ``scan_in[0]``,                  west to east as listed, in the
                ``scan_out[0]``, ..., ``scan_in[7]``,         east half
                ``scan_out[7]``
east   96-181   receive request: ``req_valid``,               pin placer's, in the south half
                ``req_ready``, ``req_data`` (86)
east   182-320  match result: ``res_valid``, ``res_ready``,   pin placer's, in the north half
                ``res_data`` (139)
west   321-450  header ingress: ``hdr_valid``,                pin placer's
                ``hdr_ready``, ``hdr_data`` (130)
=====  =======  ============================================  =================================

ECO revision:

=====  =======  ============================================  =================================
Edge   Order    Pins                                          Order along the edge
=====  =======  ============================================  =================================
south  0-95     as in the base revision                       as in the base revision, at the
                                                              same positions
east   96-181   receive request, as in the base revision      as in the base revision, at the
                                                              same positions
north  182-320  match result: ``res_valid``, ``res_ready``,   west to east as listed, in the
                ``res_data[0]``, ``res_data[1]``, ...,        east half. The pin file runs east
                ``res_data[136]``                             to west there, so it numbers
                                                              ``res_data[136]`` 182,
                                                              ``res_data[0]`` 318,
                                                              ``res_ready`` 319 and
                                                              ``res_valid`` 320.
west   321-450  header ingress, as in the base revision       as in the base revision, at the
                                                              same positions
=====  =======  ============================================  =================================

The north edge carries no pins in the base revision, and the north half of
the east edge carries none in the ECO revision.

In the ECO revision the match-result pins stand on the east half of the
north edge, over the strip east of the macro row, in this order from west to
east: ``res_valid``, ``res_ready``, ``res_data[0]``, ``res_data[1]`` and so
on up to ``res_data[136]``. They are on M5, one every 0.24 um, from
x = 204.876 um to x = 240.684 um in run r19, with the M5 supply straps
left clear. Every other pin keeps its layer, place and order from the base
revision. ``build/eco/checks/pleat_umq.pins`` gives the pin order of the ECO
revision by edge.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, eleven of each, 1.6 um wide
and 21.6 um apart over the whole outline. The level above must join every
strap. The specification's static drop limit of 3% holds per rail for the
block as fed by the chip's grid, so the two levels share it. The block's own
drop was 1.10% (7.7 mV) on VDD and 1.04% on VSS in each revision in run
r19, fed at its M9 pins, with 3 mW for each log bank and 1 mW for each
other SRAM, which leaves at most 1.90% for the grid above the block.

The block used 52.7 mW in the base revision and 52.8 mW in the ECO
revision in run r19. This is
the sign-off power figure at the typical corner in the functional mode,
with the activity of the testbench's ``workload`` run on the routed netlist
and ``core_clk`` at 800 MHz.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz and enters at the southwest corner, where the
clock spine of the NIC ends. The spine must balance the block's insertion
delay, which ``make check-clock`` measured at 340.2 ps in run r19, as the
latest arrival at a register or SRAM clock pin at the slow corner with the
5% late derate and extracted wires. The skew across those pins was 74.2 ps.
The latest pins are the SRAM clocks of banks 2 and 3. The ECO revision keeps
the tree, and its check read 340.6 ps and 74.7 ps in the same run.
The limits are 350 ps and 80 ps. The timing views carry the tree's latency
at each corner as the clock pin's clock-tree arcs.

``csr_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Each reset is
asynchronous and is synchronized inside the block in its own domain. Either
reset may be asserted alone, with the effects given in the Interface and
Register port chapters.

Budgets
-------

The port budgets are counted from the mean arrival of ``core_clk`` (or
``csr_clk``) at the block's registers. Inputs are registered at the pins and
the match result leaves from registers beside its pins, so the figures below
leave the rest of each cycle to the neighbouring blocks. Every minimum input
and output delay is 0.

========================================  ======================  ======================
Ports                                     Base revision           ECO revision
========================================  ======================  ======================
``hdr_valid``, ``hdr_data`` (in)          560 ps                  560 ps
``hdr_ready`` (out)                       560 ps                  560 ps
``req_valid``, ``req_data`` (in)          500 ps                  680 ps
``req_ready`` (out)                       500 ps                  680 ps
``res_valid``, ``res_data`` (out)         500 ps                  625 ps
``res_ready`` (in)                        500 ps                  625 ps
register port, both directions            5 ns                    5 ns
``scan_in``, ``scan_out``, ``scan_en``    half the period of the  half the period of the
                                          chain's clock           chain's clock
========================================  ======================  ======================

Hold margins at the fast corner are small. In run r19 the worst hold slack
was 11.0 ps in each revision. Flat timing at the level above can read hold inside a macro a few
picoseconds worse than the block's own analysis, so the scan inputs must not
arrive earlier than the clock's mean arrival at the block, and the level
above should time hold with the fast view rather than rely on these margins.

Hold inside the routed block is closed by the hold ECO stage (``make eco``),
which buffers every endpoint under 11 ps at the fast corner. The rounds of
the ECO revision mend the ends that they move to the same 11 ps. Where the
router leaves a marker, the stage and each round move the cells at it a
site away, with the cells that abut them on that side, and route their nets
again, for up to three passes of one more site each. Cells on clock nets
are never moved. The stage and the rounds time on parasitics from sign-off's
extractor, with the same via resistances, because the router's own
extraction reads the clock branches of the log SRAMs lighter than sign-off
does. In run r13 that left the SRAMs' write data at +8.5 ps in the stage and
+4.2 ps at sign-off. On the same parasitics the
router's timer still reads the SRAM clock buffer about 0.7 ps faster than
sign-off, so the stage repairs to 1 ps over the flow's margin of 10 ps.

Test
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``core_clk``
and chain 7 by ``csr_clk``, and ``scan_in[n]`` and ``scan_out[n]`` are the
ends of chain ``n``. ``scan_en`` is 0 in functional operation and 1 while
the chains shift at 100 MHz. The ``core_clk`` chains are balanced to within
one flop. In run r19 the eight chains hold 12,038 flops in all, which
``make check-scan`` shifted through.
``make check-scan`` prints the length of each chain of a build. Flip-flops on
the chains hold their data inverted between neighbours, because the kit's
scan flop has only an inverted output, so a pattern shifted in appears at
``scan_out`` inverted once for every flop in the chain. The two reset
synchronizers are the only flops off the chains. The SRAMs are idle while
``scan_en`` is 1. The ECO changes no function and adds no flop, so the ECO
revision has the chains of the base revision.

Differences between the revisions
---------------------------------

=====================  ==========================================================
Item                   ECO revision, against the base revision
=====================  ==========================================================
function               unchanged, and the netlist is equivalent to the frozen one
request budget         680 ps in place of 500 ps
result budget          625 ps in place of 500 ps
match-result pins      north edge, east half, in the fixed order above, in place
                       of the north half of the east edge
other pins             unchanged, at the same positions
cells                  data cells added, resized or moved, at most 2% of the
                       instances
clock tree             unchanged: no clock buffer or gate is added, moved or
                       resized
views                  LEF (result pins), SDC (budgets) and pin order differ, and
                       Liberty, GDS, netlist and SPEF follow the changed cells
=====================  ==========================================================

The ECO revision's insertion delay and skew are within 0.5 ps of the base
revision's (run r19), and the rules
above (budgets, pin edges, the 3% drop shared with the level above and the
350 ps insertion limit) apply to it as to the base revision.
